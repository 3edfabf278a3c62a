# Timing and limit ECO on the routed database: repair, then reroute only what changed
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

# Both corners
define_corners slow fast
set cell_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
read_liberty -corner slow $cell_views/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_views/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $line_macro $col_macro] {
    read_liberty -corner slow $sram_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${macro}_fast_1p32V_m55C.lib
}

set out $::env(BACKEND_OUT)
read_db $out/routed.odb
set ::clock_tree_built 1
# Scan enable stays free so that hold repair also sees the shift paths
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# The slow corner's extraction counts 12% more capacitance than these rules
set limit_margin 20

# Parasitics of the routed wires, from the sign-off's extraction where given
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
}
report_worst_slack -max > $out/eco_timing.rpt
report_worst_slack -min >> $out/eco_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/eco_timing.rpt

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

# Wires go on every net of a new, resized or moved cell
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
    detailed_route -output_drc $drc_report -verbose 1
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Round 1: slew and load, setup, hold, then slew and load again, because setup
# repair sizes cells down and hold repair adds load
remove_fillers
set before [cell_places]
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement
check_placement
global_connect
reroute_changed $before $out/eco_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
puts "eco: round 1 leaves [limit_violations] slew and load violations"

# Further rounds on the new routes
# Nets of the first round are repaired on estimates, and some of them are then
# routed around a bank strip or a congested channel, so they are checked again on
# their extracted wires.
for {set round 2} {$round <= 3 && [limit_violations] > 0} {incr round} {
    set before [cell_places]
    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    detailed_placement
    check_placement
    global_connect
    reroute_changed $before $out/eco_drc.rpt
    extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
    puts "eco: round $round leaves [limit_violations] slew and load violations"
}

report_worst_slack -max >> $out/eco_timing.rpt
report_worst_slack -min >> $out/eco_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/eco_timing.rpt
write_db $out/eco.odb
