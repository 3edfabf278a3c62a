# Fill-aware timing of the final layout at one corner and in one mode
# usage: FILL_CORNER=slow FILL_MODE=func FILL_NETLIST=V FILL_SPEF_MAX=SPEF FILL_SPEF_MIN=SPEF FILL_OUT=DIR
#        openroad -threads 4 -exit scripts/fill_timing.tcl
# table and limits: FILL_TABLE="MODE CORNER FACTS BLIND_FACTS ..." FILL_TABLE_OUT=TXT
#        [FILL_SETUP_MARGIN=0.050] tclsh scripts/fill_timing.tcl

proc fail {message} {
    puts "fill timing FAIL: $message"
    exit 1
}

# Worst slack, total negative slack and endpoint slacks of a table in
# sign-off's format
proc read_facts {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    set figures [dict create tns_max 0.0 tns_min 0.0 endpoints_max 0 endpoints_min 0]
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            worst {
                lassign $fields - side value
                if {$side ni {max min} || ![string is double -strict $value]} {
                    close $file
                    fail "$path:$number: unparsed line: $line"
                }
                dict set figures worst_$side $value
            }
            slack {
                lassign $fields - side role top value end start
                if {$side ni {max min} || ![string is double -strict $value] || $end eq ""} {
                    close $file
                    fail "$path:$number: unparsed line: $line"
                }
                dict incr figures endpoints_$side
                if {$value < 0} {
                    dict set figures tns_$side [expr {[dict get $figures tns_$side] + $value}]
                }
                dict set figures slack_$side $end $value
            }
        }
    }
    close $file
    foreach side {max min} {
        if {![dict exists $figures worst_$side]} {
            fail "$path has no worst $side slack"
        }
        if {[dict get $figures endpoints_$side] == 0} {
            fail "$path lists no $side endpoint"
        }
    }
    return $figures
}

# The endpoints whose setup slack the fill takes most from
proc losses {aware blind path mode corner} {
    set ranked {}
    dict for {end slack} $aware {
        if {[dict exists $blind $end]} {
            lappend ranked [list [expr {[dict get $blind $end] - $slack}] $end $slack [dict get $blind $end]]
        }
    }
    set file [open $path w]
    puts $file "# Setup slack lost to fill, $mode mode at the $corner corner, written by scripts/fill_timing.tcl"
    puts $file "loss_ps\tendpoint\tfill_aware_ns\tfill_blind_ns"
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
        lassign $entry loss end slack blind_slack
        puts $file [format "%.1f\t%s\t%.6f\t%.6f" [expr {1000 * $loss}] $end $slack $blind_slack]
    }
    close $file
}

# Table of finished sessions against the fill-blind ones, and the limits
if {[info exists ::env(FILL_TABLE)]} {
    set margin 0.050
    if {[info exists ::env(FILL_SETUP_MARGIN)]} {
        set margin $::env(FILL_SETUP_MARGIN)
    }
    set entries $::env(FILL_TABLE)
    if {![llength $entries] || [llength $entries] % 4} {
        fail "FILL_TABLE needs groups of mode, corner, fill-aware table and fill-blind table"
    }
    set lines [list [format "%-6s %-5s %10s %10s %8s %10s %10s %10s %8s" \
        mode corner setup blind diff tns blind hold blind]]
    set failures {}
    foreach {mode corner ours theirs} $entries {
        set aware [read_facts $ours]
        set blind [read_facts $theirs]
        set setup [dict get $aware worst_max]
        set hold [dict get $aware worst_min]
        lappend lines [format "%-6s %-5s %10.4f %10.4f %8.1f %10.4f %10.4f %10.4f %8.4f" $mode $corner \
            $setup [dict get $blind worst_max] [expr {1000 * ($setup - [dict get $blind worst_max])}] \
            [dict get $aware tns_max] [dict get $blind tns_max] $hold [dict get $blind worst_min]]
        if {[info exists ::env(FILL_TABLE_OUT)]} {
            losses [dict get $aware slack_max] [dict get $blind slack_max] \
                [file dirname $::env(FILL_TABLE_OUT)]/setup_loss_${mode}_$corner.tsv $mode $corner
        }
        if {$corner eq "slow" && $setup < $margin} {
            lappend failures [format "%s %s setup %.4f ns is under the margin of %+.3f ns" $mode $corner $setup $margin]
        } elseif {$setup < 0} {
            lappend failures [format "%s %s setup %.4f ns" $mode $corner $setup]
        }
        if {$hold < 0} {
            lappend failures [format "%s %s hold %.4f ns" $mode $corner $hold]
        }
    }
    lappend lines "" "Worst and total negative slack in ns, fill-aware against fill-blind, setup difference in ps"
    foreach failure $failures {
        lappend lines "fill timing FAIL: $failure"
    }
    if {![llength $failures]} {
        lappend lines [format "fill timing PASS: setup at least %+.3f ns at the slow corner and 0 elsewhere, hold at least 0" $margin]
    }
    set text [join $lines \n]
    puts $text
    if {[info exists ::env(FILL_TABLE_OUT)]} {
        set file [open $::env(FILL_TABLE_OUT) w]
        puts $file $text
        close $file
    }
    exit [expr {[llength $failures] > 0}]
}

foreach variable {FILL_CORNER FILL_MODE FILL_NETLIST FILL_SPEF_MAX FILL_SPEF_MIN FILL_OUT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set out $::env(FILL_OUT)
set started [clock milliseconds]

# Libraries of the corner; the SRAMs have no -40 C view, so the fast corner takes
# the -55 C one, as sign-off does
set corner_names [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ {typ_1p20V_25C typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_names $corner]} {
    fail "FILL_CORNER is $corner, not slow, typ or fast"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
source flow/settings.tcl
set sram_dir $sram_views/lib
set libraries [list $cell_liberty_dir/sg13g2_stdcell_$cell_corner.lib \
    $sram_dir/${line_macro}_$sram_corner.lib $sram_dir/${col_macro}_$sram_corner.lib]
set sdc constraints/$mode.sdc
foreach path [concat $libraries [list $::env(FILL_NETLIST) $::env(FILL_SPEF_MAX) $::env(FILL_SPEF_MIN) $sdc]] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
file mkdir $out

read_lef $cell_views/lef/sg13g2_tech.lef
read_lef $cell_views/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$line_macro.lef
read_lef $sram_views/lef/$col_macro.lef
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
puts "liberty: [lindex $libraries 0]"
read_verilog $::env(FILL_NETLIST)
link_design mvm

# Late analysis (data and launch clock in setup, capture clock in hold) reads
# the fill-aware parasitics, early analysis the fill-blind ones
proc read_pair {} {
    read_spef -max $::env(FILL_SPEF_MAX)
    read_spef -min $::env(FILL_SPEF_MIN)
}
read_pair

# Timer settings and constraints as sign-off sets them. The constraints find the
# mean clock arrival in the layout, so the tree is marked as built, and the
# parasitics are read again afterwards, because the timer keeps the reduced nets
# of the first arrival query.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_crpr_enabled 1
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
read_pair

# The worst setup endpoints with the nets of their data paths, which the fill
# stage may keep its fill farther from
proc worst_setup_paths {ends path} {
    set ranked [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] $end}]]
    set file [open $path w]
    puts $file "# Worst setup endpoints, $::mode mode at the $::corner corner, fill-aware, written by scripts/fill_timing.tcl"
    puts $file "slack_ns\tendpoint\tstartpoint\tnets"
    foreach entry [lrange $ranked 0 19] {
        lassign $entry slack end
        set nets {}
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} {
                set net [get_full_name $pin]
            } else {
                set net [get_full_name [get_nets -of_objects $pin]]
            }
            if {$net ni $nets} {
                lappend nets $net
            }
        }
        puts $file [join [list [format %.6f $slack] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]] [join $nets " "]] \t]
    }
    close $file
}

# Every endpoint's worst slack, in sign-off's table format. The path ends of
# one search are freed by the next search or worst slack query, so the worst
# setup paths are written first.
set_cmd_units -time ns -capacitance fF -resistance kohm
proc ns {value} {
    format %.6f [sta::time_sta_ui $value]
}
set facts [open $out/sta.tsv w]
set counts {}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    lappend counts [llength $ends]
    foreach end $ends {
        set pin [$end pin]
        puts $facts [join [list slack $side [$end check_role] [$pin is_top_level_port] [ns [$end slack]] \
            [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
    }
    if {$side eq "max"} {
        worst_setup_paths $ends $out/worst_setup.tsv
    }
    set worst_$side [ns [sta::worst_slack_cmd $side]]
    puts $facts "worst\t$side\t[set worst_$side]"
}
close $facts
puts [format "fill timing: %s %s worst setup %s ns, worst hold %s ns, %d and %d endpoints" $mode $corner \
    $worst_max $worst_min {*}$counts]

set seconds [expr {([clock milliseconds] - $started) / 1000}]
set file [open $out/worst.tsv w]
puts $file "worst\tmax\t$worst_max"
puts $file "worst\tmin\t$worst_min"
puts $file "seconds\t$seconds"
close $file
puts "fill timing: $mode $corner done in $seconds s"
