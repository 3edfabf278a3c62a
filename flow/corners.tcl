# Slow and fast corners as sign-off times them

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $line_macro $col_macro] {
    read_liberty -corner slow $sram_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${macro}_fast_1p32V_m55C.lib
}

# Routed parasitics at both corners
# Sign-off reads the nominal SPEF with 12% more capacitance at the slow corner and
# 12% less at the fast one, and the repairs must see the same wires, so the nominal
# SPEF is read back under both scales.
source flow/extract.tcl
proc extract_corners {folder} {
    set text [extract_nominal $folder]
    set unit [string first "*C_UNIT 1 PF" $text]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $folder/$corner.spef w]
        puts -nonewline $file [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $folder/$corner.spef
    }
    output_budgets_against_clock
}

# Output budgets from the reference pin
# The SDC counts port budgets from a register's clock pin (-reference_pin). On an
# output, the place-and-route tool's timer takes that pin's early arrival for setup
# and its late one for hold, with a reconvergence credit, where sign-off takes the
# late arrival for setup and the early one for hold. Outputs then read 0.13 to
# 0.15 ns worse for setup and up to 0.065 ns worse for hold than in sign-off. So the
# output delays are recorded as the SDC sets them, and once the parasitics are
# read each is set again against its clock, less the pin's late arrival at the slow
# corner for -max and its early arrival at the fast corner for -min.
set ::output_budgets {}
if {[info commands ::sdc_set_output_delay] eq ""} {
    rename ::set_output_delay ::sdc_set_output_delay
    proc ::set_output_delay {args} {
        lappend ::output_budgets $args
        ::sdc_set_output_delay {*}$args
    }
}

proc output_budgets_against_clock {} {
    set count 0
    foreach call $::output_budgets {
        set reference [lsearch -exact $call -reference_pin]
        if {$reference < 0} {
            continue
        }
        set pin [lindex $call $reference+1]
        set words [lreplace $call $reference $reference+1]
        set positional {}
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {$word eq "-clock"} {
                incr index
            } elseif {![string match -* $word]} {
                lappend positional $index
            }
        }
        if {[llength $positional] != 2} {
            error "output budgets: cannot read set_output_delay $call"
        }
        if {"-max" in $words && "-min" ni $words} {
            set arrival [get_property $pin arrival_max_rise]
        } elseif {"-min" in $words && "-max" ni $words} {
            set arrival [get_property $pin arrival_min_rise]
        } else {
            error "output budgets: set_output_delay without one of -max and -min: $call"
        }
        set delay [lindex $words [lindex $positional 0]]
        ::sdc_set_output_delay {*}[lreplace $words [lindex $positional 0] [lindex $positional 0] \
            [expr {$delay - $arrival}]]
        incr count
    }
    puts "output budgets: $count output delays set again against their clock"
}
