# Technology, cells and macros at the slow corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The platform's macro views come before the kit's, as in sign-off
foreach macro [list $line_macro $col_macro] {
    set views $sram_views
    if {[file exists $platform/lef/$macro.lef]} {
        set views $platform
    }
    read_lef $views/lef/$macro.lef
    read_liberty $views/lib/${macro}_slow_1p08V_125C.lib
}
