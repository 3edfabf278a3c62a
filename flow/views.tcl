# Hand-off views of one corner: parasitics, timing model, and the abstract
#
# One corner is loaded a session. With several corners loaded, the fast model
# takes the slow corner's clock-to-output, which hides hold misses at the chip.
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_library macro_corner
read_liberty $platform/lib/$cell_library.lib
foreach macro [list $line_macro $col_macro] {
    read_liberty $sram_views/lib/${macro}_$macro_corner.lib
}

set out $::env(BACKEND_OUT)
set views $out/views
file mkdir $views
read_db $out/final.odb

# The model is written from the layout's own SDC less its set_driving_cell lines,
# because a driving cell on the clock port would be counted into every arc.
set sdc_in [open $out/final.sdc]
set sdc_out [open $views/mvm_model.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
read_sdc $views/mvm_model.sdc
set_propagated_clock [all_clocks]

# The nominal extraction is scaled as sign-off scales it, 12% more capacitance at
# the slow corner and 12% less at the fast one, in the capacitance unit
source flow/extract.tcl
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
file mkdir $views/extract_$corner
set parasitics [extract_nominal $views/extract_$corner]
set unit [string first "*C_UNIT 1 PF" $parasitics]
set spef_out [open $views/mvm_$corner.spef w]
puts -nonewline $spef_out [string replace $parasitics $unit [expr {$unit + 11}] "*C_UNIT $capacitance_scale PF"]
close $spef_out
unset parasitics
read_spef $views/mvm_$corner.spef

write_timing_model -library_name mvm_$corner $views/mvm_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/mvm.lef
}
report_worst_slack -max > $views/timing_$corner.rpt
report_worst_slack -min >> $views/timing_$corner.rpt
