# Global route and its congestion figures
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
set out $::env(FLOW_OUT)

read_db $out/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-Metal5 $grt_adjustment

global_route -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $out/grt_timing.rpt
report_tns >> $out/grt_timing.rpt
report_checks -group_path_count 20 >> $out/grt_timing.rpt
write_db $out/grt.odb
write_def $out/grt.def
write_guides $out/grt.guide
