# Timing and limit ECO on the routed database: repair, then route again
#
# This round runs before the fill stage, on a database without fill. A later
# metal-only change on the filled database deletes all fill on the layers that
# it routes first (flow/fill_clear.tcl), because the router does not avoid
# fill, routes, and then runs the fill stage with FILL_LAYERS set to those
# layers, so that every other layer keeps its fill.
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

source flow/corners.tcl

set out $::env(BACKEND_OUT)
read_db $out/routed.odb
set ::clock_tree_built 1
# Scan enable stays free so that hold repair also sees the shift paths
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_max_transition $data_slew_limit [current_design]

# Outputs are repaired as the chip times them. The constraints count an
# output's budget from the reference register's late arrival, and the chip's
# registers stand at its mean, up to half the spread earlier (155 ps at the
# slow corner in r51, where two mode-decision outputs met sign-off by 106 and
# 128 ps and missed at the chip). This session only, since the finish reads
# the constraints again.
set output_margin 0.17
foreach {outputs budget} [list $search_outputs $search_budget $decision_outputs $decision_budget \
        $axi_outputs $axi_budget] {
    set_output_delay {*}$core_outside -max [expr {$budget + $output_margin}] $outputs
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set limit_margin 10
source flow/pin_side.tcl

# Parasitics of the routed wires
set parasitics $out/parasitics
file mkdir $parasitics
extract_corners $parasitics
report_worst_slack -max > $out/eco_timing.rpt
report_worst_slack -min >> $out/eco_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/eco_timing.rpt

# Idle clock cells and trunk rules
# The tree is not tuned again on the routed wires. The router's own tuning judged
# the tree on its own extraction, and in run r22 it cost 0.05 ns of setup at the
# end of the rounds against run r23 without it. Moving the gates whose registers
# were off the mean, as the clock tree stage does, took the second round to -2.4 ns
# in run r24, so that is not done here either.
source flow/trunk_rule.tcl
source flow/route_clean.tcl
remove_fillers
global_route -start_incremental
# Removing idle cells can take out a net that an earlier removal listed, so the
# nets are found again by name
set names {}
foreach net [remove_idle_tree_cells] {
    if {![catch {$net getName} name]} {
        lappend names $name
    }
}
foreach net [rule_trunks $lead_pattern] {
    lappend names [$net getName]
}
set ruled {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend ruled $net
    }
}
foreach net $ruled {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[llength $ruled]} {
    route_clean $out/eco_drc.rpt eco
    extract_corners $parasitics
}
puts "eco: [llength $ruled] clock nets routed again for the trunk rule or a removed cell"
report_worst_slack -max >> $out/eco_timing.rpt

# Cells as they stand, to find what a repair touched
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $places
}

# A round that touches many nets routes every net again, globally and in
# detail. After the first round of the gated layout, which touches about 6,700
# nets, the incremental detailed route left faults over the upper west bank
# strip that no later round cleared. A fresh route of every round costs up to
# 0.8 ns of setup that the next round must win back, so later rounds, of a few
# hundred nets, are routed around the wires in place.
set fresh_route_nets 2000
proc reroute_changed {before drc_report} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set removed 0
    dict for {name before_cell} $before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets rerouted, $removed cells removed"

    global_route -end_incremental
    if {[dict size $touched] > $::fresh_route_nets} {
        route_fresh $drc_report eco
    } else {
        route_clean $drc_report eco
    }
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

source flow/reset_nets.tcl

# Settings of the place-and-route tool's repair, where the tools name them
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# Rounds on the extracted routes: slew and load, setup, hold, then slew and load
# again, because setup repair sizes cells down and hold repair adds load. Nets that
# a round repairs on estimates can be routed round a strip or a congested channel,
# so each round is judged on its own extracted wires.
remove_fillers
# The target is the releases' margin. Aiming 15 ps higher did not help: the
# second round then took setup from +0.027 to +0.020 ns, and it ended there (r47).
set setup_margin 0.05
for {set round 1} {$round <= 6} {incr round} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [limit_violations]
    puts [format "eco: round %d starts at setup %.3f ns, hold %.3f ns, %d slew and load violations" \
        $round $setup $hold $limits]
    if {$setup >= $setup_margin && $hold >= 0.05 && $limits == 0} {
        break
    }
    set before [cell_places]
    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $setup_margin
    # Hold is repaired only where it falls short, because the repair also pads
    # every endpoint near zero, about 1,900 buffers a round with the 0.1.4 cells
    if {$hold < 0.05} {
        repair_timing -hold -hold_margin 0.1
    }
    # Drivers of macro inputs move to their pins before the last limit repair,
    # which else left the shared write bus over its load limit after each round
    hold_pin_side
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    # The first round's reset buffers are kept. Later rounds buffered the same
    # reset nets again for their neighbours' coupling, until a chain of 70
    # buffers missed recovery by 1.66 ns (the first trial on the 0.1.4 cells).
    if {$round == 1} {
        keep_reset_nets eco
    }
    detailed_placement
    check_placement
    global_connect
    reroute_changed $before $out/eco_drc.rpt
    extract_corners $parasitics
}

# Reserve for the fill
# The fill stage after this round slows the worst paths by up to about 20 ps
# under fill-aware timing, which this extraction cannot see, and left three
# paths 4 ps short of the margin once filled (run r66, +0.068 ns here). One
# pass of sizing, without new buffers or moved cells, takes the paths under
# twice the margin as far as sizes alone allow. A full round aimed at twice the
# margin added buffers and ended at +0.028 ns after six rounds (run r67).
set before [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin [expr {2 * $setup_margin}] -skip_buffering -skip_cell_moves
detailed_placement
check_placement
global_connect
reroute_changed $before $out/eco_drc.rpt
extract_corners $parasitics
puts [format "eco: after the fill reserve, setup %.3f ns, hold %.3f ns, %d slew and load violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]]

source flow/kept_nets.tcl

puts [format "eco: ends at setup %.3f ns, hold %.3f ns, %d slew and load violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]]

report_worst_slack -max >> $out/eco_timing.rpt
report_worst_slack -min >> $out/eco_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/eco_timing.rpt
write_db $out/eco.odb
