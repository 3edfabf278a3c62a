# Functional mode with a slew limit on ports rather than on clocks
set core_period 7.518
set ring_period 50.0
source constraints/clocks.sdc

set_max_transition 0.6 [all_inputs]
