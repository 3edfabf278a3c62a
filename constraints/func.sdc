# Functional mode
set core_period 7.518
set ring_period 50.0
source constraints/clocks.sdc

# Functional traffic runs with the scan muxes on their data inputs, the clock gates
# under their enables and the reset synchronizers in use.
set_case_analysis 0 [get_ports {test_mode scan_en}]

set search_budget 3.4
set decision_budget 4.9
set axi_budget 3.0
source constraints/ports.sdc
source constraints/resets.sdc
