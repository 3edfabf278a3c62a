# Functional mode with the data slew limit on the whole design
set core_period 7.518
set ring_period 50.0
source constraints/clocks.sdc

set_max_transition 0.6 [current_design]
