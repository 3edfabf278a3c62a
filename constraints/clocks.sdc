# Clocks, margins and the crossings between them

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Data slew, from the fill's effect on long nets and the macros' input tables.
# It is given on the clocks' data paths, the form that the hand-off SDC carries.
set data_slew_limit 0.6
set_max_transition -data_path $data_slew_limit [get_clocks {core_clk ring_clk}]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ring and the core are asynchronous. Configuration moves to the core by a
# request and acknowledge handshake through two-stage synchronizers, and the bound
# of one functional core period keeps the held data ahead of its request.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status and the acknowledge return to the ring through two-stage synchronizers,
# under the same bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Hold has no meaning between asynchronous clocks, and the synchronizers take the
# metastability.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same holds for the way back to the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
