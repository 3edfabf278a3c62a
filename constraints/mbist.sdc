# Memory BIST at speed, through the macros' BIST ports
set core_period 7.518
set ring_period 50.0
source constraints/clocks.sdc

# BIST runs from the ring with the scan muxes on their data inputs and the reset
# synchronizers in use, as in functional mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

set search_budget 3.4
set decision_budget 4.9
set axi_budget 3.0
source constraints/ports.sdc
source constraints/resets.sdc
