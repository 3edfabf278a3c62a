# Trunk rule: double width and spacing on every clock net above the leaves.
# Returns the nets that had no such rule before.

proc rule_trunks {lead_pattern} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width *2 -spacing *2
    }
    set rule [$block findNonDefaultRule clock_trunk]
    set ruled {}
    set frontier [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ring_clk] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set feeds_only_tree 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]] \
                        || [string match $lead_pattern [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    set feeds_only_tree 0
                }
            }
            if {$feeds_only_tree && [$net getSigType] ne "POWER"} {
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
