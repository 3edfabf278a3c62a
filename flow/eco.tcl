# Timing ECO on the routed database: repair, then reroute only what changed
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
read_db $out/final.odb
set ::clock_tree_built 1
# Scan enable stays free so that hold repair also sees the shift paths
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# Cells as they stand, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

# Wires go on every net of a new, resized or moved cell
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
detailed_route -output_drc $out/eco_drc.rpt -verbose 1

extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_worst_slack -max >> $out/eco_timing.rpt
report_worst_slack -min >> $out/eco_timing.rpt
write_db $out/eco.odb
