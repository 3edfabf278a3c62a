# A slew limit far below what any tree cell gives. The timer applies no
# -clock_path limit to clock pins, so the limit is set on the design.
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_max_transition 0.010 [current_design]
set_input_delay -clock core_clk 1.0 [get_ports in_data]
set_output_delay -clock core_clk 1.0 [get_ports out_data]
