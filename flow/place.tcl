# Placement: global placement, scan chains, repair and legal placement
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
set out $::env(FLOW_OUT)

read_db $out/floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $layout_dont_use

# Scan enable is left free here, so that repair builds its buffer tree and hold
# repair later sees the shift paths. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

source flow/capture.tcl
global_placement -timing_driven -density $place_density
source flow/spares.tcl
source flow/scan_stitch.tcl
global_placement -timing_driven -density $place_density -incremental

# A buffer at every port that switches, strong enough for the wire to its logic
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
source flow/reset_tree.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

report_worst_slack -max > $out/place_timing.rpt
report_tns >> $out/place_timing.rpt
report_checks -sort_by_slack -group_path_count 20 -endpoint_path_count 1 >> $out/place_timing.rpt
report_design_area > $out/place_area.rpt
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
