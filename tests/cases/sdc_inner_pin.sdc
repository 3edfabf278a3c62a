# Functional mode with a budget taken at a register inside the block
set core_period 7.518
set ring_period 50.0
source constraints/clocks.sdc

set_input_delay -clock core_clk -max 3.4 [get_pins {u_xbar.u_cs_request.valid_q$_DFF_PP0_/D}]
