# Clock tree, early macro clocks, timing and hold repair
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

source flow/corners.tcl

set sdc_file $::env(SDC)
read_db $::env(PLACED_DB)
# Scan enable stays free so that hold repair also sees the shift paths
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set block [ord::get_db_block]
set out $::env(BACKEND_OUT)

# Tree settings
set leaf_fanout 8
set clock_max_skew 0.25
set macro_max_skew 0.5
set clock_root_cell sg13g2_buf_16
set side_buffer_cell sg13g2_buf_8
set clock_buffer_cells {sg13g2_buf_8 sg13g2_buf_16}

# Every picosecond of lead is insertion delay. In r51 one delay cell overshot
# a target of 1.15 ns by 113 ps and took the latest register to 3.086 ns. The
# macros' data pins kept +0.60 ns of hold there at the slow corner, and the
# read path from A_DOUT +0.17 ns of setup, so the target is 1.10 ns, and a
# size that overshoots by more than 0.05 ns is taken back for a smaller cell
# and another after it (1.140 ns on r51's placement, run r52).
set lead_target 1.10
set lead_overshoot 0.05
set lead_cells_most 8
set hold_margin 0.1
set limit_margin 10

# Macro clock gates leave the tree
# Each SRAM is clocked through a clock gate of its own, whose clock pin is taken
# off the tree here. The gates get a branch of their own from the clock port after
# the tree, and the register tree is delayed behind them, so that each macro is
# clocked ahead of the registers that launch into it (hold of A_DIN).
set macro_gates {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate NULL
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL" || [[$gate getMaster] getName] ne $clock_gate_cell} {
        error "macro [$inst getName] is not clocked through a clock gate"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {[$clock_net getName] ne "core_clk"} {
        error "clock gate [$gate getName] is not on core_clk"
    }
    lappend macro_gates $gate
    lappend macro_pins [$inst getName]
    [$gate findITerm CLK] disconnect

    # The gate alone drives the macro's clock pins, so it stands right at them
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set macro_box [$inst getBBox]
    set clearance [expr {round(($macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set gate_y [expr {[$macro_box yMin] - $clearance - [[$gate getMaster] getHeight]}]
    } else {
        set gate_y [expr {[$macro_box yMax] + $clearance}]
    }
    $gate setLocation [$pin_box xMin] $gate_y
}
detailed_placement
puts "cts: [llength $macro_gates] macro clock gates held out of the tree"

source flow/gate_split.tcl

# Register tree, leaves of at most eight sinks (the kit's fanout limit)
# Strong buffers only: with the 0.1.4 cells the builder's own choice put buf_1
# and buf_4 stages of about 0.3 ns each on the way to the response ports'
# registers, the latest at 3.17 ns against the 3.0 ns limit
clock_tree_synthesis -sink_clustering_size $leaf_fanout -apply_ndr none -max_skew $clock_max_skew \
    -buf_list $clock_buffer_cells
set_propagated_clock [all_clocks]

# A clock of a few registers may be left without a tree
foreach clock_port {core_clk ring_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master getName] eq $clock_gate_cell} {
            set unbuffered 1
        }
    }
    if {$unbuffered} {
        insert_buffer -net $clock_port -buffer_cell $clock_root_cell \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "cts: $clock_port had no tree, so it got a root buffer"
    }
}

retap_gates $::split_gate_names $leaf_fanout 0.1 1

# Leaf buffers
# A leaf drives at most eight clock pins, and a buf_4 drives them with about
# 0.19 ns of slew at the slow corner where a buf_8 gave 0.16 ns, for half the
# energy an edge. The register tree arrives about 0.09 ns later for it, which the
# lead cells below take back. A leaf whose pins would see more slew than the
# bound keeps its strong cell.
set leaf_cell sg13g2_buf_4
set leaf_slew_most 0.20
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set sinks_only 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![$master isSequential] && [$master getName] ne $clock_gate_cell} {
            set sinks_only 0
        }
    }
    if {$driver ne "NULL" && $sinks_only && [[$driver getMaster] getName] in $clock_buffer_cells} {
        lappend leaves [list $driver [[$driver getMaster] getName] $net]
    }
}
foreach leaf $leaves {
    [lindex $leaf 0] swapMaster [[ord::get_db] findMaster $leaf_cell]
}
estimate_parasitics -placement
set kept 0
foreach leaf $leaves {
    lassign $leaf driver master net
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst > $leaf_slew_most} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        incr kept
    }
}
estimate_parasitics -placement
puts "cts: [expr {[llength $leaves] - $kept}] of [llength $leaves] leaves take $leaf_cell, $kept keep their cell for slew"

# Macro branch from the clock port
set port_net [[$block findBTerm core_clk] getNet]
set branch_net [odb::dbNet_create $block macro_clk]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] macro_clk_root]
[$branch_root findITerm A] connect $port_net
[$branch_root findITerm X] connect $branch_net
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$branch_root setLocation [$port_box xMin] [expr {[$port_box yMin] - round(20.0 * [$block getDbUnitsPerMicron])}]
$branch_root setPlacementStatus PLACED
foreach gate $macro_gates {
    [$gate findITerm CLK] connect $branch_net
}
detailed_placement
clock_tree_synthesis -clk_nets macro_clk -sink_clustering_size $leaf_fanout -apply_ndr none \
    -max_skew $macro_max_skew -buf_list $clock_buffer_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lead of every macro clock over its launching registers: late arrivals give the
# slow corner, early ones the fast corner
proc worst_lead {macros {side max}} {
    set worst 1e9
    foreach macro $macros {
        set inputs {}
        foreach pin [get_pins -filter "direction == input" $macro/*] {
            if {![string match *CLK [get_full_name $pin]]} {
                lappend inputs $pin
            }
        }
        set clock [get_property [get_pins $macro/A_CLK] arrival_${side}_rise]
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            set lead [expr {[get_property $pin arrival_${side}_rise] - $clock}]
            if {$lead < $worst} {
                set worst $lead
            }
        }
    }
    return $worst
}

# Delay cells ahead of the register tree until the lead is reached
set lead [worst_lead $macro_pins]
foreach macro $macro_pins {
    puts [format "cts: %s clocked at %.3f ns" $macro [get_property [get_pins $macro/A_CLK] arrival_max_rise]]
}
puts [format "cts: worst macro lead %.3f ns before delay cells" $lead]
set lead_cells 0
while {$lead < $lead_target && $lead_cells < $lead_cells_most} {
    set loads {}
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        if {[$iterm getInst] ne $branch_root} {
            lappend loads [$iterm getName]
        }
    }
    incr lead_cells
    set delay_cell [insert_buffer -buffer_cell [lindex $lead_sizes 0] -load_pins [get_pins $loads] \
        -load_pins_on_diff_nets -buffer_name clock_lead_$lead_cells -net_name clock_lead_$lead_cells]
    if {[catch {$delay_cell getName}]} {
        set delay_cell [sta::sta_to_db_inst $delay_cell]
    }
    detailed_placement
    estimate_parasitics -placement
    set lead [worst_lead $macro_pins]

    # The shortest delay cell that reaches the lead, since every picosecond of it
    # adds to the insertion delay
    foreach size [lrange $lead_sizes 1 end] {
        if {$lead >= $lead_target} {
            break
        }
        set smaller [[$delay_cell getMaster] getName]
        $delay_cell swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set lead [worst_lead $macro_pins]
        # A size that overshoots by more than a small buffer's delay is taken
        # back, and another cell follows: the step from the second delay cell
        # to the third was 0.25 ns over the target with the 0.1.4 cells
        if {$lead > $lead_target + $lead_overshoot} {
            $delay_cell swapMaster [[ord::get_db] findMaster $smaller]
            estimate_parasitics -placement
            set lead [worst_lead $macro_pins]
            break
        }
    }
    puts [format "cts: %d delay cells ahead of the register tree, the last a %s, worst macro lead %.3f ns" \
        $lead_cells [[$delay_cell getMaster] getName] $lead]
}
if {$lead < $lead_target} {
    puts [format "cts: worst macro lead %.3f ns stays under %.2f ns" $lead $lead_target]
}
puts [format "cts: worst macro lead at the fast corner %.3f ns" [worst_lead $macro_pins min]]

# Leaves across a bank strip
# The tree groups sinks by distance alone, so a leaf can take registers on both
# sides of a strip, and its wire then runs round the strip's end (172 ps of clock
# slew at the typical corner for registers 200 um apart). Such a register moves
# to the nearest leaf of the same clock branch on its own side that has room.
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend strips [$inst getBBox]
    }
}
proc across_strip {x1 y1 x2 y2 strips} {
    foreach box $strips {
        if {max($x1, $x2) > [$box xMin] && min($x1, $x2) < [$box xMax]
                && max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax]} {
            return 1
        }
    }
    return 0
}
# Leaves are the tree's buffers that drive no other buffer, grouped by the net at
# the top of their branch (the clock port or a clock gate's output)
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_tree_cell {inst} {
    string match {sg13g2_[bi][un][fv]*} [[$inst getMaster] getName]
}
proc drives_tree {inst} {
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}
proc branch_top {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_tree_cell $driver]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
proc tree_depth {inst} {
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_tree_cell $driver]} {
            return $depth
        }
        incr depth
        set net [[$driver findITerm A] getNet]
    }
}
# A leaf that also clocks gates sits higher in the tree than the register leaves
# beside it (a register moved to one in run r23 came 0.8 ns early), so a register
# moves only to a leaf of the same depth.
set branches [dict create]
set depths [dict create]
foreach leaf [$block getInsts] {
    if {[string match clkbuf_* [$leaf getName]] && [is_tree_cell $leaf] && ![drives_tree $leaf]} {
        dict lappend branches [branch_top $leaf] $leaf
        dict set depths $leaf [tree_depth $leaf]
    }
}
# A register moves at most 100 um, so that its new leaf stays as early as the old
set leaf_reach [expr {round(100.0 * [$block getDbUnitsPerMicron])}]
set moved 0
set stuck [dict create]
dict for {branch leaves} $branches {
    foreach leaf $leaves {
        set leaf_net [[output_iterm $leaf] getNet]
        lassign [[output_iterm $leaf] getAvgXY] found leaf_x leaf_y
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found sink_x sink_y
            if {![across_strip $leaf_x $leaf_y $sink_x $sink_y $strips]} {
                continue
            }
            set best_net NULL
            set best_distance 1e12
            foreach other $leaves {
                set other_net [[output_iterm $other] getNet]
                lassign [[output_iterm $other] getAvgXY] found other_x other_y
                if {$other eq $leaf || [llength [$other_net getITerms]] > $leaf_fanout
                        || [dict get $depths $other] != [dict get $depths $leaf]
                        || [across_strip $other_x $other_y $sink_x $sink_y $strips]} {
                    continue
                }
                set distance [expr {abs($other_x - $sink_x) + abs($other_y - $sink_y)}]
                if {$distance < $best_distance && $distance <= $leaf_reach} {
                    set best_distance $distance
                    set best_net $other_net
                }
            }
            if {$best_net eq "NULL"} {
                dict lappend stuck $leaf $iterm
                continue
            }
            $iterm disconnect
            $iterm connect $best_net
            incr moved
        }
    }
}
# Registers with no such neighbour get a leaf of their own on their side, driven
# from the same net as the leaf that they leave, so that they stay at its level
set split 0
dict for {leaf sinks} $stuck {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
    }
    incr split
    # The leaf's own input net takes it while the kit's fanout limit allows,
    # else the leaf drives it
    set side_master [$leaf getMaster]
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > $leaf_fanout} {
        set parent [[output_iterm $leaf] getNet]
        # Behind an inverting leaf the side leaf must not invert again, or its
        # registers would take the falling edge
        if {[string match sg13g2_inv* [$side_master getName]]} {
            set side_master [[ord::get_db] findMaster $side_buffer_cell]
        }
    }
    set side_leaf [odb::dbInst_create $block $side_master [$leaf getName]_side]
    set side_net [odb::dbNet_create $block [[[output_iterm $leaf] getNet] getName]_side]
    $side_net setSigType CLOCK
    [$side_leaf findITerm A] connect $parent

    # That net now reaches across the strip, so its driver gets the strongest cell
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
                $driver swapMaster [[ord::get_db] findMaster sg13g2_inv_16]
            } elseif {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
                $driver swapMaster [[ord::get_db] findMaster $clock_root_cell]
            }
        }
    }
    [output_iterm $side_leaf] connect $side_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $side_net
    }
    $side_leaf setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $side_leaf setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "cts: $moved registers moved to a leaf on their side of a strip, $split leaves added for the rest"

source flow/trunk_rule.tcl
remove_idle_tree_cells
puts "cts: [llength [rule_trunks $lead_pattern]] trunk nets at double width and spacing"

report_cts -out_file $out/cts.rpt
report_clock_latency > $out/cts_latency.rpt

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_max_transition $data_slew_limit [current_design]
estimate_parasitics -placement

# Timing, slew and load, and hold repair at both corners
# Setup repair sizes cells down where paths have slack, and it left some of them
# over the libraries' load limits, so the limits are repaired before hold.
source flow/pin_side.tcl
hold_pin_side
repair_timing -setup
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -hold -hold_margin $hold_margin
hold_pin_side
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_latency >> $out/cts_latency.rpt
report_worst_slack -max > $out/cts_timing.rpt
report_worst_slack -min >> $out/cts_timing.rpt
report_tns >> $out/cts_timing.rpt
report_checks -path_delay min_max -group_path_count 5 >> $out/cts_timing.rpt
write_db $out/cts.odb
