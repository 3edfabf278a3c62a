# Trunk rule: double width and spacing on every clock net above the leaves.
# Returns the nets that had no such rule before.

proc rule_trunks {lead_cell} {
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
                        || [$master getName] eq $lead_cell} {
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
