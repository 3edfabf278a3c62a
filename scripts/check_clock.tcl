# Clock and cell targets of the final layout
# usage: CHECK_DEF=.. CHECK_SDC="MODE_SDC ..." CHECK_SPEF_DIR=.. CHECK_OUT=.. openroad -no_init -exit scripts/check_clock.tcl

set name "clock and cells"
proc fail {message} {
    puts "$::name FAIL: $message"
    exit 1
}

foreach variable {CHECK_DEF CHECK_SDC CHECK_SPEF_DIR CHECK_OUT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
foreach path [list $::env(CHECK_DEF) {*}$::env(CHECK_SDC)] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
file mkdir $::env(CHECK_OUT)

source flow/settings.tcl
set insertion_limit 3.0
set hold_share_limit 0.08
set trunk_factor 2.0
set register_slew_limit 0.150
set libraries [dict create \
    slow [list $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
        $sram_views/lib/${line_macro}_slow_1p08V_125C.lib $sram_views/lib/${col_macro}_slow_1p08V_125C.lib] \
    typ [list $cell_liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
        $sram_views/lib/${line_macro}_typ_1p20V_25C.lib $sram_views/lib/${col_macro}_typ_1p20V_25C.lib] \
    fast [list $cell_liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $sram_views/lib/${line_macro}_fast_1p32V_m55C.lib $sram_views/lib/${col_macro}_fast_1p32V_m55C.lib]]

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $cell_views/lef/sg13g2_stdcell.lef
foreach macro [list $line_macro $col_macro] {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $sram_views/lef/$macro.lef
    }
}

# One corner and mode: latencies at every register clock pin and at the port
# registers, and the slew at every pin of the clock network
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    foreach library [dict get $libraries $corner] {
        read_liberty $library
    }
    puts "liberty: [lindex [dict get $libraries $corner] 0]"
    read_def $::env(CHECK_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_MODE_SDC)

    # Late arrivals and slews read the fill-aware parasitics, early ones the fill-blind
    set spef $::env(CHECK_SPEF_DIR)/mvm_$corner.spef
    set spef_unfilled $::env(CHECK_SPEF_DIR)/mvm_${corner}_unfilled.spef
    foreach path [list $spef $spef_unfilled] {
        if {![file exists $path]} {
            fail "$path is missing"
        }
    }
    read_spef -max $spef
    read_spef -min $spef_unfilled
    set_propagated_clock [all_clocks]

    # A register on the falling edge sees the clock half a period late, which is
    # taken off, since every latency here is far below half a period
    proc latency {pin clock side} {
        set arrival [get_property $pin arrival_${side}_rise]
        set half [expr {[get_property $clock period] / 2.0}]
        if {$arrival > $half} {
            set arrival [expr {$arrival - $half}]
        }
        return $arrival
    }

    # The budgets count from the mean of every register, each midway between its
    # early and late arrival, which is the arrival without the 5% derates
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set latest 0.0
        set earliest 1e9
        set total 0.0
        set count 0
        foreach pin [get_pins -hierarchical */CLK] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            if {[lsearch -exact [get_name [get_property $pin clocks]] $clock_name] < 0} {
                continue
            }
            set late [latency $pin $clock max]
            set early [latency $pin $clock min]
            if {$late > $latest} {
                set latest $late
            }
            if {$early < $earliest} {
                set earliest $early
            }
            set total [expr {$total + ($late + $early) / 2.0}]
            incr count
        }
        puts [format "INSERTION %s %s %d %.4f %.4f" $corner $clock_name $count $earliest $latest]
        if {$count} {
            puts [format "MEAN %s %s %d %.4f" $corner $clock_name $count [expr {$total / $count}]]
        }
    }

    # Port registers: those that a port reaches, or that reach a port
    set port_registers {}
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(core_rst_n|ring_rst_n|test_mode|scan_en|scan_in.*)$} [get_name $port]]} {
            lappend data_inputs $port
        }
    }
    foreach pin [get_fanout -from $data_inputs -endpoints_only] {
        lappend port_registers [get_name [get_cells -of_objects $pin]]
    }
    set data_outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} {
            lappend data_outputs $port
        }
    }
    foreach pin [get_fanin -to $data_outputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend port_registers [get_name [get_cells -of_objects $pin]]
        }
    }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set arrivals {}
        foreach register [lsort -unique $port_registers] {
            set pin [get_pins -quiet $register/CLK]
            if {$pin eq "" || ![get_property $pin is_register_clock]
                    || [lsearch -exact [get_name [get_property $pin clocks]] $clock_name] < 0} {
                continue
            }
            lappend arrivals [expr {([latency $pin $clock max] + [latency $pin $clock min]) / 2.0}]
        }
        if {[llength $arrivals]} {
            puts [format "PORTS %s %s %d %.4f %.4f" $corner $clock_name [llength $arrivals] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }

    # Clock pin slews: the worst pin of each clock net against its limit, the
    # library's unless the constraints set a tighter one
    set nets [lmap net [sta::find_all_clk_nets] {$net getName}]
    set worst_slack 1e9
    set worst_line ""
    set violations 0
    foreach net $nets {
        sta::redirect_string_begin
        report_check_types -max_slew -net [get_nets $net] -no_line_splits -digits 4
        set text [sta::redirect_string_end]
        set rows [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text]
        if {[llength $rows] != 6} {
            puts "FAIL: no slew check read on clock net $net: [string trim $text]"
            continue
        }
        lassign $rows - pin limit slew slack state
        if {$state eq "VIOLATED"} {
            incr violations
            puts [format "SLEW_OVER %s %s %.4f %.4f" $corner $pin $slew $limit]
        }
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_line [format "%s %.4f %.4f %.4f" $pin $slew $limit $slack]
        }
    }
    if {![llength $nets]} {
        puts "FAIL: no clock net found"
    }
    puts [format "SLEW %s %d %d %s" $corner [llength $nets] $violations $worst_line]

    # Register clock pin slews, which sign-off's clock check holds to 150 ps at
    # the typical corner
    set worst_register_slew 0.0
    set worst_register ""
    set registers 0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [sta::time_sta_ui [$vertex slew $edge max]]
            if {$slew > $worst_register_slew} {
                set worst_register_slew $slew
                set worst_register [get_full_name $pin]
            }
        }
        incr registers
    }
    if {!$registers} {
        puts "FAIL: no register clock pin"
    }
    puts [format "REGISTER_SLEW %s %d %.4f %s" $corner $registers $worst_register_slew $worst_register]
    exit 0
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}
set report [open $::env(CHECK_OUT)/clock_cells.rpt w]
proc note {line} {
    puts $line
    puts $::report $line
}

# Hold cells against cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    fail "the DEF holds no standard cell"
}
set hold_share [expr {$hold_area / $cell_area}]
note [format "hold cells: %d, %.1f um2 of %.1f um2 cell area, %.2f%% (limit %.0f%%)" \
    $hold_count $hold_area $cell_area [expr {100 * $hold_share}] [expr {100 * $hold_share_limit}]]
if {$hold_share >= $hold_share_limit} {
    lappend problems [format "hold cells take %.2f%% of cell area" [expr {100 * $hold_share}]]
}

# Core utilization, macros included
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    }
}
note [format "core utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Trunks: every clock net that feeds a tree cell carries a rule of at least
# double the width and spacing of each layer. Clock gates are tree cells, and
# the walk goes on from their GCLK, so gated branches are checked too.
set tree_cells {sg13g2_buf* sg13g2_inv* sg13g2_dlygate* sg13g2_slgcp* sg13g2_lgcp*}
proc tree_cell {master} {
    foreach pattern $::tree_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}
proc gate_cell {master} {
    return [expr {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]}]
}
set frontier {}
foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    lappend frontier [list [$bterm getNet] 0]
}
set trunks 0
set gate_trunks 0
set gated_trunks 0
set leaves 0
set seen [dict create]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net below_gate
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set feeds_tree 0
        set feeds_gate 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![tree_cell $master]} {
                continue
            }
            set feeds_tree 1
            set gate [gate_cell $master]
            if {$gate} {
                set feeds_gate 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] [expr {$below_gate || $gate}]]
                }
            }
        }
        if {!$feeds_tree} {
            incr leaves
            continue
        }
        if {[llength [$net getITerms]] == 0} {
            continue
        }
        incr trunks
        if {$feeds_gate} {
            incr gate_trunks
        }
        if {$below_gate} {
            incr gated_trunks
        }
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            lappend problems "trunk net [$net getName] has no non-default rule"
            continue
        }
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            if {[$layer_rule getWidth] < $trunk_factor * [$layer getWidth] - 1 \
                    || [$layer_rule getSpacing] < $trunk_factor * [$layer getSpacing] - 1} {
                lappend problems "trunk net [$net getName] rule [$rule getName] is under double on [$layer getName]"
                break
            }
        }
        if {[$net getWire] eq "NULL"} {
            lappend problems "trunk net [$net getName] is not routed"
        }
    }
    set frontier $next
}
note "clock trunks: $trunks nets checked for double width and spacing ($gate_trunks carry a clock gate,\
    $gated_trunks lie below one), $leaves leaf nets"
if {$trunks == 0} {
    lappend problems "no clock trunk found"
}

# Latencies and clock pin slews, one corner and mode a session, which this
# script starts itself so that no corner's library or mode's constraints leak
# into another's figures
foreach corner {slow typ fast} {
    foreach sdc $::env(CHECK_SDC) {
        set mode [file rootname [file tail $sdc]]
        set ::env(CHECK_CORNER) $corner
        set ::env(CHECK_MODE_SDC) $sdc
        if {[catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output]} {
            set errors [lsearch -all -inline -regexp [split $output \n] {ERROR|Error|FAIL}]
            lappend problems "$mode at the $corner corner could not be timed: [join [lrange $errors 0 1] {; }]"
            continue
        }
        unset ::env(CHECK_CORNER) ::env(CHECK_MODE_SDC)
        set seen 0
        set slews 0
        foreach line [split $output \n] {
            if {[string match "liberty: *" $line]} {
                puts $line
            }
            if {[regexp {^INSERTION (\S+) (\S+) (\d+) (\S+) (\S+)} $line -> _ clock count earliest latest]} {
                incr seen
                note [format "insertion delay %s %s %s: %.3f to %.3f ns over %d registers" $mode $corner $clock \
                    $earliest $latest $count]
                if {$corner eq "slow" && $latest > $insertion_limit} {
                    lappend problems [format "%s reaches %.3f ns at the slow corner in %s" $clock $latest $mode]
                }
                if {$count == 0} {
                    lappend problems "$clock clocks no register at the $corner corner in $mode"
                }
            }
            if {[regexp {^MEAN (\S+) (\S+) (\d+) (\S+)} $line -> _ clock count mean]} {
                note [format "mean arrival %s %s %s: %.3f ns over %d registers, midway between early and late" \
                    $mode $corner $clock $mean $count]
            }
            if {[regexp {^PORTS (\S+) (\S+) (\d+) (\S+) (\S+)} $line -> _ clock count earliest latest]} {
                note [format "port registers %s %s %s: %d, midway %.3f to %.3f ns" $mode $corner $clock $count \
                    $earliest $latest]
            }
            if {[regexp {^SLEW (\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)} $line -> _ nets over pin slew limit slack]} {
                incr slews
                note [format "clock pin slew %s %s: worst %s at %.3f ns against %.3f ns, %d of %d clock nets over" \
                    $mode $corner $pin $slew $limit $over $nets]
                if {$over > 0} {
                    lappend problems "$over clock nets over their slew limit at the $corner corner in $mode"
                }
            }
            if {[regexp {^REGISTER_SLEW (\S+) (\d+) (\S+) (\S+)} $line -> _ count slew pin]} {
                note [format "register clock pin slew %s %s: worst %.3f ns at %s over %d pins" $mode $corner $slew \
                    $pin $count]
                if {$corner eq "typ" && $slew > $register_slew_limit} {
                    lappend problems [format "register clock pin slew %.3f ns at %s in %s, over %.3f ns at the typical corner" \
                        $slew $pin $mode $register_slew_limit]
                }
            }
            if {[regexp {^SLEW_OVER (\S+) (\S+) (\S+) (\S+)} $line -> _ pin slew limit]} {
                puts [format "  %s %s: %s slew %.3f ns, limit %.3f ns" $mode $corner $pin $slew $limit]
            }
            if {[string match "*FAIL*" $line]} {
                lappend problems "$mode at the $corner corner: $line"
            }
        }
        if {$seen == 0} {
            lappend problems "$mode at the $corner corner gave no clock latency"
        }
        if {$slews == 0} {
            lappend problems "$mode at the $corner corner gave no clock pin slew"
        }
    }
}
close $report

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts $problem
    }
    fail "[llength $problems] clock or cell targets missed"
}
puts "$name PASS: hold cells, insertion delay, clock pin slews and trunk rules within their targets"
