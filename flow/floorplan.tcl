# Floorplan: outline, macros, pins, scan flops and power grid
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count

read_verilog $::env(NETLIST)
link_design mvm
read_sdc $::env(SDC)
source $platform/setRC.tcl

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

set out $::env(FLOW_OUT)
report_design_area > $out/floorplan_area.rpt
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
