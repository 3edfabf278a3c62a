# Slow and fast corners as sign-off times them

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $line_macro $col_macro] {
    read_liberty -corner slow $sram_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${macro}_fast_1p32V_m55C.lib
}

# Routed parasitics at both corners
# The kit's extraction is nominal. Sign-off reads it with 12% more capacitance at
# the slow corner and 12% less at the fast one, and the repairs must see the same
# wires, so the nominal SPEF is read back under both scales.
proc extract_corners {folder} {
    global platform
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $folder/nominal.spef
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
