# Scan shift at 25 MHz on both clocks
set core_period 40.0
set ring_period 40.0
source constraints/clocks.sdc

# Shift selects the scan inputs, opens every clock gate and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Every port gets half of its clock's period
set search_budget [expr {0.5 * $core_period}]
set decision_budget [expr {0.5 * $core_period}]
set axi_budget [expr {0.5 * $core_period}]
source constraints/ports.sdc
source constraints/resets.sdc
