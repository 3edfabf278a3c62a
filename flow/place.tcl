# Placement: global placement, scan chains, repair and legal placement
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
set out $::env(FLOW_OUT)

read_db $out/floorplan.odb
read_sdc $::env(SDC)

# The constraints give the data slew limit on the clocks, which OpenROAD's
# repair_design does not read (it checks slew without clock limits), so the
# repair sessions also set it on the design. The clock nets are left to the tree.
set_max_transition $data_slew_limit [current_design]

source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $layout_dont_use

# Scan enable is left free here, so that hold repair later sees the shift paths.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Scan enable gets its own tree once the flops have settled, so the timing-driven
# placement must not buffer it first. The spare flops are joined to it in between.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

source flow/capture.tcl
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
source flow/spares.tcl
source flow/scan_stitch.tcl
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -density $place_density -incremental
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
source flow/scan_enable.tcl

# Buffers that timing-driven placement left on port nets
# The port buffer command skips a port whose net already ends in a buffer, which
# can stand far from its pin. On the first 2.0 layout md_wb_data[137] met a
# sg13g2_buf_1 over 336 fF of wire, and the chip read it 47 ps worse through the
# model than the block did. These buffers are taken out, so every port gets one
# at its pin.
set port_net_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq "scan_en" || [sta::is_clock_src [sta::get_port_pin_error port [get_ports [$bterm getName]]]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    # Only inputs: a constant output's buffer taken out merged the port into
    # the tie net of other ports, and two AW length bits lost their driver in a
    # trial layout
    if {[[[lindex $iterms 0] getMTerm] getName] eq "A"} {
        lappend port_net_buffers [$inst getName]
    }
}
puts "place: [llength $port_net_buffers] buffers taken off port nets"
if {[llength $port_net_buffers]} {
    remove_buffers [get_cells $port_net_buffers]
}

# A buffer at every port that switches, strong enough for the wire to its logic
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
# Repair takes out buffers that it finds idle, port buffers too (two write-back
# inputs met their register directly on the first 0.1.4 layout), so they are kept,
# sized for their loads since repair can no longer size them
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            # A ready input fans out to a whole response beat's selects
            set loads [llength [[[$inst findITerm X] getNet] getITerms]]
            if {$loads > 17} {
                $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
            }
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers kept"
source flow/reset_tree.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/reset_nets.tcl
keep_reset_nets place
detailed_placement
check_placement

report_worst_slack -max > $out/place_timing.rpt
report_tns >> $out/place_timing.rpt
report_checks -sort_by_slack -group_path_count 20 -endpoint_path_count 1 >> $out/place_timing.rpt
report_design_area > $out/place_area.rpt
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# Scan enable arrival, estimated from placement
set_input_delay 0.0 -clock core_clk [get_ports scan_en]
set latest -1.0
set reached 0
foreach pin [get_pins -hierarchical */SCE] {
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 4 $pin}
    foreach {match late} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $text] {
        if {$late > $latest} {
            set latest $late
            set farthest [get_full_name $pin]
        }
    }
    incr reached
}
set report [open $out/scan_enable_place.txt w]
puts $report "# Latest scan_en arrival at a scan enable pin, slow corner, placement estimate. Written by flow/place.tcl."
puts $report [format "farthest flop pin   %s" $farthest]
puts $report [format "latest arrival      %.3f ns" $latest]
puts $report [format "scan flops          %d" $reached]
close $report
puts [format "scan enable: %s at %.3f ns, placement estimate" $farthest $latest]
