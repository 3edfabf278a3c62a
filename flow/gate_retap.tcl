# Taps of clock gates
# The tree builder takes a small gated branch for a plain sink and clocks the
# gate at leaf level, so that its registers come 0.6 ns after the others (3.7 ns
# of insertion in r13). Each split gate is moved to the net of the register
# tree, outside any gated branch and with room under the fanout limit, whose
# arrival lets its registers meet the mean arrival of all registers, the
# nearest such net first. Any other gate of the core clock whose registers
# miss that mean by more than the tolerance moves the same way (in run r23 the
# write-back gate hung from a leaf, and its 257 registers came 0.9 ns late). The
# proc returns the names of the clock nets that it changed.
proc gate_registers {gate} {
    set pins {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

proc retap_gates {given fanout_limit tolerance estimate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$estimate} {
        estimate_parasitics -placement
    }
    set target_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]

    # Nets of the register tree with room for one more load
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_core_clk [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} {
            continue
        }
        lassign [[$inst findITerm X] getAvgXY] found x y
        lappend taps [list $net [get_property [get_pins "[$inst getName]/X"] arrival_max_rise] $x $y]
    }

    # Gates of the core clock that drive registers, the macros' own gates aside
    set gates $given
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell || [$inst getName] in $gates} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
            continue
        }
        set clocks_macro 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set clocks_macro 1
            }
        }
        if {$clocks_macro} {
            continue
        }
        set registers [gate_registers $inst]
        if {[llength $registers] == 0} {
            continue
        }
        if {abs([mean_arrival $registers] - $target_mean) > $tolerance} {
            lappend gates [$inst getName]
        }
    }

    set moved 0
    set touched {}
    foreach name $gates {
        set gate [$block findInst $name]
        set clock_pin [get_pins "$name/CLK"]
        set branch [expr {[mean_arrival [gate_registers $gate]] - [get_property $clock_pin arrival_max_rise]}]
        set wanted [expr {$target_mean - $branch}]
        lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
        set best {}
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net arrival x y
            if {[llength [$net getITerms]] > $fanout_limit} {
                continue
            }
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            set cost [expr {abs($arrival - $wanted) + 0.0002 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        set old_net [[$gate findITerm CLK] getNet]
        if {$best ne "" && $best ne $old_net} {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $best
            lappend touched [$old_net getName] [$best getName]
            incr moved
        }
    }
    if {$estimate} {
        estimate_parasitics -placement
    }
    set late 0.0
    foreach name $gates {
        set late [expr {max($late, [mean_arrival [gate_registers [$block findInst $name]]] - $target_mean)}]
    }
    puts [format "clock gates: %d of %d split or off-mean gates moved to new taps, registers mean %.3f ns, their registers at most %.3f ns after it" \
        $moved [llength $gates] $target_mean $late]
    return [lsort -unique $touched]
}
