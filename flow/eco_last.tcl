# Last violations of the ECO, mended in place on its routed database
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

source flow/corners.tcl

set out $::env(BACKEND_OUT)
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_max_transition $data_slew_limit [current_design]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set parasitics $out/parasitics_last
file mkdir $parasitics
extract_corners $parasitics
set timing_report $out/eco_last_timing.rpt
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report

source flow/route_clean.tcl
source flow/trunk_rule.tcl

# Routed path of a net
# The wire's segments make a graph of points, split where another segment
# starts on them. The path from the driver to a load is the shortest one in it.
proc wire_segments {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set previous {}
    set junctions [dict create]
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
                || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set previous {}
            set value [$decoder getJunctionValue]
            if {[dict exists $junctions $value]} {
                set previous [dict get $junctions $value]
            }
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set junctions [$decoder getJunctionId] $point
            if {$previous ne "" && $previous ne $point} {
                lappend segments [list $previous $point]
            }
            set previous $point
        }
    }
    return $segments
}

proc route_graph {segments} {
    set points [dict create]
    foreach segment $segments {
        foreach point $segment {
            dict set points $point 1
        }
    }
    set graph [dict create]
    foreach segment $segments {
        lassign $segment start end
        lassign $start x0 y0
        lassign $end x1 y1
        set inner [list $start $end]
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                lappend inner $point
            } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                lappend inner $point
            }
        }
        set inner [lsort -command [list compare_along $start] $inner]
        foreach a [lrange $inner 0 end-1] b [lrange $inner 1 end] {
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend graph $a [list $b $length]
            dict lappend graph $b [list $a $length]
        }
    }
    return $graph
}

proc compare_along {start a b} {
    set da [expr {abs([lindex $a 0] - [lindex $start 0]) + abs([lindex $a 1] - [lindex $start 1])}]
    set db [expr {abs([lindex $b 0] - [lindex $start 0]) + abs([lindex $b 1] - [lindex $start 1])}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
}

proc nearest_point {graph x y} {
    set best {}
    set best_distance 1e18
    foreach point [dict keys $graph] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc shortest_path {graph from to} {
    set distance [dict create $from 0]
    set previous [dict create]
    set open [list $from]
    set done [dict create]
    while {[llength $open]} {
        set current {}
        set current_distance 1e18
        foreach point $open {
            if {[dict get $distance $point] < $current_distance} {
                set current $point
                set current_distance [dict get $distance $point]
            }
        }
        set open [lsearch -all -inline -not -exact $open $current]
        dict set done $current 1
        if {$current eq $to} {
            break
        }
        foreach edge [dict get $graph $current] {
            lassign $edge next length
            if {[dict exists $done $next]} {
                continue
            }
            set through [expr {$current_distance + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set previous $next $current
            }
        }
    }
    if {![dict exists $done $to]} {
        return {}
    }
    set path [list $to]
    while {[lindex $path 0] ne $from} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    return $path
}

# Point at a fraction of a path's length, in database units
proc point_along {path fraction} {
    set total 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    set wanted [expr {$total * $fraction}]
    set walked 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$walked + $length >= $wanted && $length > 0} {
            set part [expr {double($wanted - $walked) / $length}]
            return [list [expr {round([lindex $a 0] + $part * ([lindex $b 0] - [lindex $a 0]))}] \
                [expr {round([lindex $a 1] + $part * ([lindex $b 1] - [lindex $a 1]))}] $total]
        }
        set walked [expr {$walked + $length}]
    }
    return [concat [lindex $path end] $total]
}

# Macros and their halo, where no cell can stand
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Where a repeater halves a net's routed path to a load, nearest the middle
# off the macros. Without a path, the middle of the straight line.
proc repeater_place {net driver load} {
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set graph [route_graph [wire_segments $net]]
    set path {}
    if {[dict size $graph]} {
        set path [shortest_path $graph [nearest_point $graph $driver_x $driver_y] [nearest_point $graph $load_x $load_y]]
    }
    if {[llength $path] < 2} {
        return [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}] 0]
    }
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
        lassign [point_along $path $fraction] x y total
        if {![over_macro $x $y]} {
            return [list $x $y $total]
        }
    }
    return [list {*}[lrange [point_along $path 0.5] 0 1] $total]
}

# Pins over the slew limit less the repair margin, from the timer's report
set limit_margin 10
set slew_target [expr {$data_slew_limit * (1.0 - $limit_margin / 100.0)}]
proc slow_pins {} {
    set_max_transition $::slew_target [current_design]
    set report [file join $::out eco_last_slew.rpt]
    report_check_types -max_slew -violators > $report
    set_max_transition $::data_slew_limit [current_design]
    set file [open $report]
    set pins [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} {
            if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} {
                dict set pins $pin $slew
            }
        }
    }
    close $file
    return $pins
}

proc iterm_of {pin_name} {
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

# Legal places for new cells, and routes for their nets around the wires in
# place. Every other cell is held where it is.
proc place_and_route {new_names report {nets {}}} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    set touched [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    foreach name [dict keys $new_names] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco last: [dict size $new_names] new cells, [dict size $touched] nets routed again"
    route_clean $report "eco last"
    extract_corners $::parasitics
}

# Late gated branches
# The builder's gated branches reach their registers up to 0.45 ns after the
# ungated ones on the routed wires, since their gates hang from leaf buffers
# and three buffer levels follow each gate. A gate whose latest register is
# over the target moves to the register tree's net whose arrival brings its
# registers to the mean, as the clock tree stage places the gates on its
# estimates; a tap aimed at the target itself lies far off, and its new wire
# makes the registers later. Hold of the paths that this moves is mended
# below. A leaf buffer left with no load by the moves is taken out, so that
# it neither toggles nor loads the tree.
source flow/gate_retap.tcl
set insertion_target 2.9
set late_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set latest 0.0
    foreach pin [gate_registers $inst] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {$latest > $insertion_target} {
        lappend late_gates [$inst getName]
        puts [format "eco last: gate %s reaches its latest register at %.3f ns" [$inst getName] $latest]
    }
}
if {[llength $late_gates]} {
    global_route -start_incremental
    set clock_nets [retap_gates $late_gates 8 1e9 0]
    foreach net [remove_idle_tree_cells] {
        if {![catch {$net getName} name]} {
            lappend clock_nets $name
        }
    }
    place_and_route [dict create] $out/eco_last_drc.rpt [lsort -unique $clock_nets]
}
# A register on the falling edge is counted without the half period
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $half_period} {
        set arrival [expr {$arrival - $half_period}]
    }
    set latest [expr {max($latest, $arrival)}]
}
puts [format "eco last: core_clk reaches its latest register at %.3f ns, setup %.3f ns, hold %.3f ns" \
    $latest [sta::worst_slack -max] [sta::worst_slack -min]]

# Nets over the slew limit
# A data net that is over at its loads is cut by a repeater halfway along its
# routed path to the slowest load, and the repeater drives the loads that are
# over. These nets run around a bank strip, two to five times their span,
# which the repair's straight estimate does not see. A short net is left to
# the repair, since its slew is not the wire's. A clock net over the limit
# itself gives its slowest load a repeater of the driver's cell and the trunk
# rule, and its other loads keep their clock.
set repeater_path_least 300.0
global_route -start_incremental
set nets [dict create]
dict for {pin slew} [slow_pins] {
    set iterm [iterm_of $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict lappend nets [$net getName] [list $iterm $slew]
}
set new_names [dict create]
set repeaters 0
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $nets {
    set net [$block findNet $name]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
        puts "eco last: net $name has no driver or wire, left as it is"
        continue
    }
    set loads {}
    set slowest NULL
    set slowest_slew 0.0
    foreach entry $pins {
        lassign $entry iterm slew
        if {$iterm eq $driver} {
            continue
        }
        lappend loads $iterm
        if {$slew > $slowest_slew} {
            set slowest $iterm
            set slowest_slew $slew
        }
    }
    # A driver over the limit slows every load
    if {![llength $loads]} {
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                lappend loads $iterm
                set slowest $iterm
            }
        }
    }
    if {$clock} {
        if {$slowest_slew <= $data_slew_limit} {
            continue
        }
        set loads [list $slowest]
    }
    lassign [repeater_place $net $driver $slowest] x y length
    if {!$clock && $length < $repeater_path_least * $dbu} {
        puts [format "eco last: %s left to the repair, routed path %.0f um, slowest %.3f ns" $name [expr {double($length) / $dbu}] $slowest_slew]
        continue
    }
    set cell [expr {$clock ? [[[$driver getInst] getMaster] getName] : "sg13g2_buf_8"}]
    set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    incr repeaters
    set repeater [insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_last_$repeaters -net_name slew_last_net_$repeaters]
    dict set new_names [$repeater getName] 1
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        assign_ndr -ndr [$rule getName] -net [[[$repeater findITerm X] getNet] getName]
    }
    puts [format "eco last: %s (%s) repeater %s %s at (%.1f, %.1f) for %d loads, routed path %.0f um, slowest %.3f ns" \
        $name [$net getSigType] [$repeater getName] $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [llength $loads] [expr {double($length) / $dbu}] $slowest_slew]
}
if {[dict size $new_names]} {
    place_and_route $new_names $out/eco_last_drc.rpt
} else {
    global_route -end_incremental
}
puts [format "eco last: after the repeaters, setup %.3f ns, hold %.3f ns, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

global_route -start_incremental
source flow/output_paths.tcl
if {[dict size $resized]} {
    place_and_route $resized $out/eco_last_drc.rpt
} else {
    global_route -end_incremental
}
puts [format "eco last: after the output paths, the worst of them at %.3f ns, setup %.3f ns, hold %.3f ns, %d slew violations" \
    [worst_of $short_outputs] [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Hold endpoints short of the margin at the fast corner
# The fill takes about 20 ps more off hold than this extraction shows, so the
# margin covers it.
# An endpoint takes a delay cell only where setup has room for it.
set hold_margin 0.05
set hold_cell sg13g2_dlygate4sd1_1
set setup_room 0.5
global_route -start_incremental
set new_names [dict create]
set delays 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set hold [get_property $path slack]
    set setup_paths [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
    if {$setup < $setup_room} {
        puts [format "eco last: hold %.3f ns at %s, setup %.3f ns leaves no room for a delay cell" $hold [get_full_name $endpoint] $setup]
        continue
    }
    incr delays
    set delay_cell [insert_buffer -buffer_cell $hold_cell -load_pins [list $endpoint] \
        -buffer_name hold_last_$delays -net_name hold_last_net_$delays]
    dict set new_names [$delay_cell getName] 1
    puts [format "eco last: hold %.3f ns at %s takes %s" $hold [get_full_name $endpoint] $hold_cell]
}
if {[dict size $new_names]} {
    place_and_route $new_names $out/eco_last_drc.rpt
} else {
    global_route -end_incremental
}

set_max_transition $data_slew_limit [current_design]
puts [format "eco last: ends at setup %.3f ns, hold %.3f ns, %d slew and %d load violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report
write_db $out/eco_last.odb
