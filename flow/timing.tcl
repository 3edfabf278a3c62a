# Timing of a saved stage in one mode at the slow corner
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
set out $::env(FLOW_OUT)
set stage $::env(STAGE)
set mode $::env(MODE)

read_db $out/$stage.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $out/${stage}_timing_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} >> $report
