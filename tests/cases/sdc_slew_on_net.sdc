# Functional mode with a slew limit on one net inside the block
set core_period 7.518
set ring_period 50.0
source constraints/clocks.sdc

set_max_transition 0.4 [get_nets u_xbar.grant_md]
