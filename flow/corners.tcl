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
    port_budgets_against_clock
}

# Port budgets from the reference register
# The SDC counts port budgets from the clock pin of the register nearest the mean
# arrival (-reference_pin). Sign-off picks that register in each corner's own
# session, on the extracted wires, and takes its late arrival for setup and its
# early one for hold. Here the SDC is read before the parasitics, so its register
# came 15 ps off the mean once they were read (run r26), and on an output the
# place-and-route tool's timer takes the early arrival for setup and the late one
# for hold, with a reconvergence credit, 0.13 to 0.15 ns away from sign-off. So
# the port delays are recorded as the SDC sets them, and once the parasitics are
# read each is set again against its clock alone, moved by the arrival of the
# register that sign-off would pick: the slow corner's late arrival for -max and
# the fast corner's early arrival for -min.
set ::port_budgets {}
foreach command {set_input_delay set_output_delay} {
    if {[info commands ::sdc_$command] eq ""} {
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            lappend ::port_budgets [list COMMAND $args]
            ::sdc_COMMAND {*}$args
        }]
    }
}

# Early and late arrival of a rising clock edge at a pin, in one corner
proc corner_arrival {pin clock corner} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "port budgets: no arrival of [get_name $clock] at [get_full_name $pin] in corner $corner"
    }
    list $early $late
}

# The register nearest the mean arrival of a clock in one corner, as sign-off
# picks it, with its early and late arrival
proc reference_register {clock corner} {
    set pins [dict get [::clock_arrival::sinks $clock] $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set ranked {}
    dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    corner_arrival $pin $clock $corner
}

proc port_budgets_against_clock {} {
    set references [dict create]
    set count 0
    foreach entry $::port_budgets {
        lassign $entry command call
        set reference [lsearch -exact $call -reference_pin]
        if {$reference < 0} {
            continue
        }
        set words [lreplace $call $reference $reference+1]
        set clock_name [lindex $words [lsearch -exact $words -clock]+1]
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
            error "port budgets: cannot read $command $call"
        }
        if {"-max" in $words && "-min" ni $words} {
            set corner slow
            set side 1
        } elseif {"-min" in $words && "-max" ni $words} {
            set corner fast
            set side 0
        } else {
            error "port budgets: $command without one of -max and -min: $call"
        }
        if {![dict exists $references $clock_name $corner]} {
            dict set references $clock_name $corner [reference_register [get_clocks $clock_name] $corner]
        }
        set arrival [lindex [dict get $references $clock_name $corner] $side]
        set delay [lindex $words [lindex $positional 0]]
        if {$command eq "set_output_delay"} {
            set delay [expr {$delay - $arrival}]
        } else {
            set delay [expr {$delay + $arrival}]
        }
        ::sdc_$command {*}[lreplace $words [lindex $positional 0] [lindex $positional 0] $delay]
        incr count
    }
    dict for {clock_name corners} $references {
        dict for {corner times} $corners {
            puts [format "port budgets: %s at %s from %.4f ns (early) and %.4f ns (late)" $clock_name $corner {*}$times]
        }
    }
    puts "port budgets: $count port delays set again against their clock"
}
