# Nominal extraction of the routed layout, returned as SPEF text
# The routed layout is extracted in OpenROAD with OpenRCX, the kit's rules and the
# via resistances of the technology LEF, as sign-off extracts it. The place-and-route
# tool's own extraction gave 3% more capacitance and half again as much coupling on
# r18's layout, and the database carries via resistances a tenth of the LEF's, left
# there by the estimate settings (setRC.tcl), so the layout goes over as DEF and the
# extraction runs in its own session.
proc extract_nominal {folder {def_name routed.def}} {
    global platform cell_views sram_views line_macro col_macro thread_count
    write_def $folder/$def_name
    set lef_files [list $platform/lef/sg13g2_tech.lef $cell_views/lef/sg13g2_stdcell.lef]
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
    puts $script [list read_def $folder/$def_name]
    puts $script "define_process_corner -ext_model_index 0 nominal"
    puts $script [list extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules]
    puts $script [list write_spef $folder/nominal.spef]
    close $script
    file delete $folder/nominal.spef
    set extractor openroad
    if {[info exists ::env(EXTRACTOR)]} {
        set extractor $::env(EXTRACTOR)
    }
    exec {*}$extractor -no_splash -no_init -threads $thread_count -exit $folder/extract.tcl > $folder/extract.log 2>@1
    if {![file exists $folder/nominal.spef]} {
        error "extract: no SPEF from the extraction, see $folder/extract.log"
    }
    set file [open $folder/nominal.spef]
    set text [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "extract: no capacitance unit of 1 PF in $folder/nominal.spef"
    }
    return $text
}
