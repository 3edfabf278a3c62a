# Port drivers, loads and budgets by interface

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Search clients, west edge
set search_inputs [get_ports -filter "direction == input" {cs_* fs_*}]
set search_outputs [get_ports -filter "direction == output" {cs_* fs_*}]
set_input_delay {*}$core_outside -max $search_budget $search_inputs
set_input_delay {*}$core_outside -min 0.0 $search_inputs
set_output_delay {*}$core_outside -max $search_budget $search_outputs
set_output_delay {*}$core_outside -min 0.0 $search_outputs

# Mode decision, east edge
set decision_inputs [get_ports -filter "direction == input" md_*]
set decision_outputs [get_ports -filter "direction == output" md_*]
set_input_delay {*}$core_outside -max $decision_budget $decision_inputs
set_input_delay {*}$core_outside -min 0.0 $decision_inputs
set_output_delay {*}$core_outside -max $decision_budget $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs

# AXI read and write masters, south edge
set axi_inputs [get_ports -filter "direction == input" {axr_* axw_*}]
set axi_outputs [get_ports -filter "direction == output" {axr_* axw_*}]
set_input_delay {*}$core_outside -max $axi_budget $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max $axi_budget $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# Register ring and test access port, north edge
set ring_inputs [get_ports {ring_in_* tap_tms tap_tdi}]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# tap_tdo leaves on the falling edge and is sampled on the next rising one, so the
# outside keeps a quarter period.
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports tap_tdo]
set_output_delay {*}$ring_outside -min 0.0 [get_ports tap_tdo]

# Scan data, chains 0 to 6 on the core clock and chain 7 on the ring clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
