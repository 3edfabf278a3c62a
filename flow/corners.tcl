# Slow and fast corners as sign-off times them

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $line_macro $col_macro] {
    read_liberty -corner slow $sram_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${macro}_fast_1p32V_m55C.lib
}

# Routed parasitics at both corners
# The routed layout is extracted in OpenROAD with OpenRCX, the kit's rules and the
# via resistances of the technology LEF, as sign-off extracts it. The place-and-route
# tool's own extraction gave 3% more capacitance and half again as much coupling on
# r18's layout, and the database carries via resistances a tenth of the LEF's, left
# there by the estimate settings (setRC.tcl), so the layout goes over as DEF and the
# extraction runs in its own session.
# Sign-off reads the nominal SPEF with 12% more capacitance at the slow corner and
# 12% less at the fast one, and the repairs must see the same wires, so the nominal
# SPEF is read back under both scales.
proc extract_corners {folder} {
    global platform sram_views line_macro col_macro thread_count
    write_def $folder/routed.def
    set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach macro [list $line_macro $col_macro] {
        if {[file exists $platform/lef/$macro.lef]} {
            lappend lef_files $platform/lef/$macro.lef
        } else {
            lappend lef_files $sram_views/lef/$macro.lef
        }
    }
    set script [open $folder/extract.tcl w]
    foreach lef $lef_files {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $folder/routed.def]
    puts $script "define_process_corner -ext_model_index 0 nominal"
    puts $script [list extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules]
    puts $script [list write_spef $folder/nominal.spef]
    close $script
    file delete $folder/nominal.spef
    exec openroad -no_splash -no_init -threads $thread_count -exit $folder/extract.tcl > $folder/extract.log 2>@1
    if {![file exists $folder/nominal.spef]} {
        error "extract_corners: no SPEF from the extraction, see $folder/extract.log"
    }

    set file [open $folder/nominal.spef]
    set text [read $file]
    close $file
    set unit [string first "*C_UNIT 1 PF" $text]
    if {$unit < 0} {
        error "extract_corners: no capacitance unit of 1 PF in $folder/nominal.spef"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $folder/$corner.spef w]
        puts -nonewline $file [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $folder/$corner.spef
    }
}
