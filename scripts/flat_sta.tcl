# Flat timing of the routed netlist at one corner and in one mode, with a slack table per port
# usage: FLAT_CORNER=slow FLAT_MODE=func FLAT_NETLIST=V FLAT_SPEF=SPEF FLAT_SDC=SDC FLAT_OUT=TSV FLAT_WORST=TSV
#        [FLAT_SPEF_MIN=SPEF] [FLAT_COMMITTED=1] openroad -threads N -exit scripts/flat_sta.tcl
# comparison with sign-off: FLAT_COMPARE="MODE CORNER WORST STA_TSV PORTS ..." FLAT_COMPARE_OUT=TXT
#        [FLAT_TOLERANCE=0.005] tclsh scripts/flat_sta.tcl

proc fail {message} {
    puts "flat sta FAIL: $message"
    exit 1
}

# Comparison of finished sessions with sign-off's reports of the same layout
proc signoff_lines {path pattern} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    if {[catch {exec grep -P $pattern $path} text]} {
        fail "$path has no line matching $pattern"
    }
    return [split $text \n]
}

proc worst_figures {path} {
    set figures [dict create]
    foreach line [signoff_lines $path {^(worst|seconds)\t}] {
        set fields [split $line \t]
        set value [lindex $fields end]
        if {![string is double -strict $value]} {
            fail "$path: no number in '$line'"
        }
        dict set figures [join [lrange $fields 0 end-1]] $value
    }
    foreach key {"worst max" "worst min"} {
        if {![dict exists $figures $key]} {
            fail "$path has no line '$key'"
        }
    }
    return $figures
}

# Sign-off lists the worst path at each endpoint. An output port is an
# endpoint, so its slack must agree. An input port is only seen where it starts
# an endpoint's worst path, which bounds its slack from above. The counts are
# of slack figures, setup and hold.
proc compare_ports {table signoff tolerance} {
    set bound [dict create]
    foreach line [signoff_lines $signoff {^slack\t(max|min)\t}] {
        lassign [split $line \t] - side role top slack end start
        foreach key [list "$end $side" "$start $side"] {
            if {![dict exists $bound $key] || $slack < [dict get $bound $key]} {
                dict set bound $key $slack
            }
        }
    }
    if {![file exists $table]} {
        fail "$table is missing"
    }
    set file [open $table]
    set counts [dict create output 0 input 0 equal 0]
    set faults {}
    while {[gets $file line] >= 0} {
        if {[string index $line 0] eq "#" || [string match port\t* $line]} {
            continue
        }
        lassign [split $line \t] port direction clock setup hold
        foreach side {max min} slack [list $setup $hold] {
            set key "$port $side"
            if {$slack eq "-"} {
                continue
            }
            if {$direction eq "output"} {
                if {![dict exists $bound $key] || abs($slack - [dict get $bound $key]) > $tolerance} {
                    lappend faults "$port $side $slack ns, sign-off [expr {[dict exists $bound $key] ? [dict get $bound $key] : "none"}]"
                }
                dict incr counts output
            } elseif {[dict exists $bound $key]} {
                if {$slack > [dict get $bound $key] + $tolerance} {
                    lappend faults "$port $side $slack ns, above sign-off's [dict get $bound $key] ns at an endpoint"
                } elseif {abs($slack - [dict get $bound $key]) <= $tolerance} {
                    dict incr counts equal
                }
                dict incr counts input
            }
        }
    }
    close $file
    if {[dict get $counts output] + [dict get $counts input] == 0} {
        lappend faults "$table and $signoff share no port"
    }
    return [list $counts $faults]
}

if {[info exists ::env(FLAT_COMPARE)]} {
    set tolerance 0.005
    if {[info exists ::env(FLAT_TOLERANCE)]} {
        set tolerance $::env(FLAT_TOLERANCE)
    }
    set entries $::env(FLAT_COMPARE)
    if {![llength $entries] || [llength $entries] % 5} {
        fail "FLAT_COMPARE needs groups of mode, corner, worst file, sign-off table and port table"
    }
    # Half the spread of early and late clock arrival at core_clk's reference
    # register, in ps, for each corner: FLAT_SPREAD="CORNER TSV ..."
    set spreads [dict create]
    if {[info exists ::env(FLAT_SPREAD)]} {
        foreach {spread_corner path} $::env(FLAT_SPREAD) {
            foreach line [signoff_lines $path {^core_clk\t}] {
                set value [lindex [split $line \t] 4]
                if {![string is double -strict $value]} {
                    fail "$path: no half spread in '$line'"
                }
                dict set spreads $spread_corner $value
            }
        }
    }

    # A range bound is a number of ps, or spread or -spread: the corner's half
    # spread and 0.5 ps for the rounding of sign-off's figures
    proc range_bound {bound spreads corner} {
        if {[string is double -strict $bound]} {
            return $bound
        }
        if {![dict exists $spreads $corner]} {
            fail "a stated cause's range needs the $corner corner's reference spread, and FLAT_SPREAD gives none"
        }
        set value [expr {[dict get $spreads $corner] + 0.5}]
        return [expr {$bound eq "-spread" ? -$value : $value}]
    }

    # Differences with a stated cause: mode and corner patterns, max or min,
    # the range in ps that the cause explains, and the cause
    set causes {}
    set stated {}
    if {[info exists ::env(FLAT_CAUSES)]} {
        if {![file exists $::env(FLAT_CAUSES)]} {
            fail "$::env(FLAT_CAUSES) is missing"
        }
        set file [open $::env(FLAT_CAUSES)]
        set number 0
        while {[gets $file line] >= 0} {
            incr number
            if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
                continue
            }
            set fields [split $line \t]
            set bounds_parsed 1
            foreach bound [lrange $fields 3 4] {
                if {![string is double -strict $bound] && $bound ni {spread -spread}} {
                    set bounds_parsed 0
                }
            }
            if {[llength $fields] != 6 || [lindex $fields 2] ni {max min} || !$bounds_parsed} {
                fail "$::env(FLAT_CAUSES):$number: unparsed line: $line"
            }
            lappend causes $fields
        }
        close $file
    }
    proc stated_cause {causes spreads mode corner side difference} {
        foreach entry $causes {
            lassign $entry modes corners check lower upper cause
            if {![string match $modes $mode] || ![string match $corners $corner] || $check ne $side} {
                continue
            }
            set lower [range_bound $lower $spreads $corner]
            set upper [range_bound $upper $spreads $corner]
            if {$difference >= $lower && $difference <= $upper} {
                return [format "%s (range %.1f to %.1f ps)" $cause $lower $upper]
            }
        }
        return ""
    }
    # The name of the tables compared with, for the header
    set against signoff
    if {[info exists ::env(FLAT_AGAINST)]} {
        set against $::env(FLAT_AGAINST)
    }
    set lines [list [format "%-6s %-5s %10s %10s %8s %10s %10s %8s %8s" \
        mode corner setup $against diff hold $against diff seconds]]
    set failures {}
    foreach {mode corner ours theirs ports} $entries {
        set flat [worst_figures $ours]
        set signoff [worst_figures $theirs]
        set row [format "%-6s %-5s" $mode $corner]
        foreach key {"worst max" "worst min"} {
            set difference [expr {[dict get $flat $key] - [dict get $signoff $key]}]
            append row [format " %10.6f %10.6f %8.1f" [dict get $flat $key] [dict get $signoff $key] [expr {$difference * 1000}]]
            if {abs($difference) > $tolerance} {
                set cause [stated_cause $causes $spreads $mode $corner [lindex $key 1] [expr {$difference * 1000}]]
                if {$cause eq ""} {
                    lappend failures "$mode $corner [lindex $key 1] differs by [format %.1f [expr {$difference * 1000}]] ps"
                } else {
                    lappend stated "$mode $corner [lindex $key 1] differs by [format %.1f [expr {$difference * 1000}]] ps: $cause"
                }
            }
        }
        append row [format " %8s" [expr {[dict exists $flat seconds] ? [dict get $flat seconds] : "-"}]]
        if {$ports ne "-"} {
            lassign [compare_ports $ports $theirs $tolerance] counts faults
            append row [format "  outputs %d, inputs %d (%d equal), off %d" [dict get $counts output] \
                [dict get $counts input] [dict get $counts equal] [llength $faults]]
            foreach fault [lrange $faults 0 4] {
                lappend failures "$mode $corner $fault"
            }
            if {[llength $faults] > 5} {
                lappend failures "$mode $corner and [expr {[llength $faults] - 5}] more ports"
            }
        }
        lappend lines $row
    }
    lappend lines "" "Slack in ns, differences in ps, tolerance [expr {$tolerance * 1000}] ps"
    foreach item $stated {
        lappend lines "stated cause: $item"
    }
    foreach failure $failures {
        lappend lines "flat sta FAIL: $failure"
    }
    set text [join $lines \n]
    puts $text
    if {[info exists ::env(FLAT_COMPARE_OUT)]} {
        set file [open $::env(FLAT_COMPARE_OUT) w]
        puts $file $text
        close $file
    }
    exit [expr {[llength $failures] > 0}]
}

foreach variable {FLAT_CORNER FLAT_MODE FLAT_NETLIST FLAT_SPEF FLAT_SDC FLAT_OUT FLAT_WORST} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set committed [expr {[info exists ::env(FLAT_COMMITTED)] && $::env(FLAT_COMMITTED)}]
set started [clock milliseconds]

# Libraries of the corner. The SRAM models have no -40 C view, so the fast
# corner takes the -55 C one, as sign-off does.
set corner_names [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ {typ_1p20V_25C typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_names $corner]} {
    fail "FLAT_CORNER is $corner, not slow, typ or fast"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
source flow/settings.tcl
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $cell_liberty_dir/sg13g2_stdcell_$cell_corner.lib \
    $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib \
    $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
set spef_files [list $::env(FLAT_SPEF)]
if {[info exists ::env(FLAT_SPEF_MIN)]} {
    lappend spef_files $::env(FLAT_SPEF_MIN)
}
foreach path [concat $libraries [list $::env(FLAT_NETLIST)] $spef_files $::env(FLAT_SDC)] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# The abstracts only give the netlist its masters
set lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $lef_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $lef_dir/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $lef_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
puts "liberty: [lindex $libraries 0]"
read_verilog $::env(FLAT_NETLIST)
link_design mvm

# With FLAT_SPEF_MIN, late analysis reads the fill-aware FLAT_SPEF and early
# analysis the fill-blind FLAT_SPEF_MIN
proc read_parasitics {} {
    if {[info exists ::env(FLAT_SPEF_MIN)]} {
        read_spef -max $::env(FLAT_SPEF)
        read_spef -min $::env(FLAT_SPEF_MIN)
    } else {
        read_spef $::env(FLAT_SPEF)
    }
}
read_parasitics

# Timer settings of sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_crpr_enabled 1

# Constraints. The project's own files find the mean clock arrival in the
# layout, so they are sourced from the checkout with the tree marked as built.
# A stand-alone file is read as the chip reads it, with the corner named.
set_cmd_units -time ns -capacitance pF
if {$committed} {
    set ::clock_tree_built 1
    foreach file $::env(FLAT_SDC) {
        if {[catch {uplevel #0 [list source $file]} message]} {
            fail "$file: $message"
        }
    }
    set_propagated_clock [all_clocks]

    # The timer keeps the reduced nets of the first arrival query, which a later
    # load does not reach. Sign-off reads the parasitics again here, and so do we.
    read_parasitics
} else {
    set ::mvm_corner $corner
    foreach file $::env(FLAT_SDC) {
        if {[catch {read_sdc $file} message]} {
            fail "$file: $message"
        }
    }
}

# Worst slack
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat sta: %s %s worst setup %.6f ns, worst hold %.6f ns" $mode $corner $worst_setup $worst_hold]

# Slack at each port. The slack of a port pin is the worst over every path that
# starts or ends there, which one backward pass gives for all ports at once.
# Clock ports and ports held by case analysis start no data path and are left
# out. An input that drives nothing gets a slack against a required time of
# zero, so it is written without one.
proc port_slack {port side} {
    set pin [sta::get_port_pin_error port $port]
    if {[get_property $port direction] eq "input"} {
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        set driving [$edges has_next]
        $edges finish
        if {!$driving} {
            return "-"
        }
    }
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return "-"
    }
    return [format %.6f $slack]
}

# Clock of the worst path, the fourth word of its tag
proc port_clock {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_slack_path $vertex $side]
    if {$path eq "NULL"} {
        return "-"
    }
    set clock [lindex [split [$path tag]] 3]
    return [expr {$clock in {"" unclocked} ? "-" : $clock}]
}

set rows {}
set skipped 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set pin [sta::get_port_pin_error port $object]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
        continue
    }
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr skipped
        continue
    }
    set setup [port_slack $object max]
    set hold [port_slack $object min]
    set clock "-"
    if {$setup ne "-"} {
        set clock [port_clock $pin max]
    }
    if {$clock eq "-" && $hold ne "-"} {
        set clock [port_clock $pin min]
    }
    lappend rows [list $port $direction $clock $setup $hold]
}

# A few ports timed again by a path search, which must give the same slack
proc searched_slack {port direction side} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.6f $worst]}]
}

set samples {}
foreach direction {input output} {
    foreach column {3 4} {
        set timed [lsearch -all -inline -exact -index 1 [lsearch -all -inline -not -exact -index $column $rows -] $direction]
        set timed [lsort -real -index $column $timed]
        foreach row [list [lindex $timed 0] [lindex $timed end] [lindex $timed [expr {[llength $timed] / 2}]]] {
            if {$row ne ""} {
                lappend samples [list [lindex $row 0] $direction $column [lindex $row $column]]
            }
        }
    }
}
if {![llength $samples]} {
    fail "no port has a timed path"
}
foreach sample $samples {
    lassign $sample port direction column expected
    set side [expr {$column == 3 ? "max" : "min"}]
    set found [searched_slack [get_ports $port] $direction $side]
    puts "flat sta: $port $side slack $expected ns, path search $found ns"
    if {$found eq "-" || abs($found - $expected) > 0.0005} {
        fail "$port $side slack is $expected ns by the pin, $found ns by a path search"
    }
}

set file [open $out w]
puts $file "# Generated by scripts/flat_sta.tcl, $mode mode at the $corner corner, from [join $::env(FLAT_SDC)]"
puts $file "port\tdirection\tclock\tsetup_slack_ns\thold_slack_ns"
foreach row $rows {
    puts $file [join $row \t]
}
close $file
set seconds [expr {([clock milliseconds] - $started) / 1000}]
set file [open $::env(FLAT_WORST) w]
puts $file [format "worst\tmax\t%.6f" $worst_setup]
puts $file [format "worst\tmin\t%.6f" $worst_hold]
puts $file "seconds\t$seconds"
close $file
puts [format "flat sta: %d ports, %d clock or constant ports left out, %d samples checked by path search, %d s" \
    [llength $rows] $skipped [llength $samples] $seconds]
