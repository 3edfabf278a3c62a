# Global and detailed routing
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

source flow/corners.tcl

set out $::env(BACKEND_OUT)
read_db $out/cts.odb
set ::clock_tree_built 1
# Scan enable stays free so that hold repair also sees the shift paths
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_max_transition $data_slew_limit [current_design]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Global route
# Metal2 and Metal3 carry the cell pins and the bus channels beside the macros, so
# they keep most of their tracks free for the detailed router.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -congestion_report_file $out/congestion.rpt -verbose

# Timing at global route, then the routes of what the repair changed
# Slew and load are repaired on the global routes, because only these show the
# detours around the bank strips. A pin across a strip from its driver is about
# 130 um away in a straight line but 900 um by wire. The margin covers the
# extraction at the slow corner, which counts 12% more capacitance.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1
source flow/pin_side.tcl
hold_pin_side
detailed_placement
check_placement
global_route -end_incremental

# Antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement

estimate_parasitics -global_routing
report_worst_slack -max > $out/route_timing.rpt
report_worst_slack -min >> $out/route_timing.rpt
report_tns >> $out/route_timing.rpt

detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_db $out/route.odb
