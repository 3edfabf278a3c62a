# Trunk rule: double width and spacing on every clock net above the leaves.
# Returns the nets that had no such rule before.

# Buffers, inverters, the lead delay cells and clock gates carry the clock on,
# so a net that feeds one of them lies above a leaf. The walk follows a gate's
# GCLK like a buffer's output.
proc clock_tree_cell {master lead_pattern} {
    foreach pattern [list sg13g2_buf* sg13g2_inv* sg13g2_slgcp* sg13g2_lgcp* $lead_pattern] {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc rule_trunks {lead_pattern} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width *2 -spacing *2
    }
    set rule [$block findNonDefaultRule clock_trunk]
    set ruled {}
    set seen [dict create]
    set frontier [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ring_clk] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set feeds_tree 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {![clock_tree_cell [[[$iterm getInst] getMaster] getName] $lead_pattern]} {
                    continue
                }
                set feeds_tree 1
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$feeds_tree && [$net getSigType] ne "POWER"} {
                if {[$net getNonDefaultRule] ne $rule} {
                    lappend ruled $net
                }
                assign_ndr -ndr clock_trunk -net [$net getName]
            }
        }
        set frontier $next
    }
    return $ruled
}

# Clock buffers left with no load, as a leaf whose registers all moved to
# other leaves, are taken out. Returns the nets that lost a load.
proc remove_idle_tree_cells {} {
    set block [ord::get_db_block]
    set touched {}
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
                continue
            }
            set output NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1
                    || [llength [$output getBTerms]] > 0} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            if {$input ne "NULL"} {
                lappend touched $input
            }
            incr removed
            set found 1
        }
    }
    puts "clock cells with no load removed: $removed"
    return [lsort -unique $touched]
}
