# Timing of the nets beside the wires that the metal-only ECO changed
#
# A session loads one layout at one corner in one mode and writes, for every
# changed net and every net coupled to one in either release's parasitics, its
# coupling to the changed nets and the worst slack of any path through it.
# With NEIGHBOURS_BEFORE and NEIGHBOURS_AFTER set instead, the session tables of
# both releases are joined and sorted by the change in slack.

proc fail {message} {
    puts "eco neighbours FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        fail "$name names no file: $path"
    }
    return $path
}

# Slack as written in a table
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e10} {
        return none
    }
    format %.4f $value
}

# Join of both releases
proc read_session {path} {
    set header [dict create]
    set rows [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^# (\w+) (.*)$} $line -> key value]} {
            dict set header $key $value
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            close $file
            fail "$path: cannot read the line '$line'"
        }
        dict set rows [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
    foreach key {layout corner mode check worst} {
        if {![dict exists $header $key]} {
            fail "$path has no '$key' line, so its session did not finish"
        }
    }
    if {![dict size $rows]} {
        fail "$path lists no nets"
    }
    list $header $rows
}

proc join_sessions {} {
    set sessions [dict create]
    foreach side {before after} variable {NEIGHBOURS_BEFORE NEIGHBOURS_AFTER} {
        foreach path [setting $variable] {
            if {![file isfile $path]} {
                fail "$variable names no file: $path"
            }
            lassign [read_session $path] header rows
            set key [list [dict get $header corner] [dict get $header mode]]
            if {[dict exists $sessions $side $key]} {
                fail "$variable has two tables of [join $key {, }]"
            }
            dict set sessions $side $key [list $header $rows]
        }
    }
    set keys [lsort [dict keys [dict get $sessions before]]]
    if {$keys ne [lsort [dict keys [dict get $sessions after]]]} {
        fail "the releases were timed in different corners or modes: $keys against [lsort [dict keys [dict get $sessions after]]]"
    }

    set table {}
    set summary {}
    foreach key $keys {
        lassign [dict get $sessions before $key] before_header before_rows
        lassign [dict get $sessions after $key] after_header after_rows
        lassign $key corner mode
        if {[lsort [dict keys $before_rows]] ne [lsort [dict keys $after_rows]]} {
            fail "$corner, $mode: the two sessions list different nets"
        }
        set worst_before ""
        set worst_after ""
        dict for {net before} $before_rows {
            lassign $before role before_coupling nearest before_slack before_shared
            lassign [dict get $after_rows $net] - after_coupling after_nearest after_slack after_shared
            if {$nearest eq "-"} {
                set nearest $after_nearest
            }
            set change ""
            if {[string is double -strict $before_slack] && [string is double -strict $after_slack]} {
                set change [expr {$after_slack - $before_slack}]
            }
            foreach value [list $before_slack $after_slack] name {worst_before worst_after} {
                if {[string is double -strict $value] && ([set $name] eq "" || $value < [set $name])} {
                    set $name $value
                }
            }
            set shared [expr {"yes" in [list $before_shared $after_shared] ? "yes" : $after_shared}]
            lappend table [list $change $mode $net $role $before_coupling $after_coupling $nearest $before_slack $after_slack $shared]
        }
        lappend summary [list $corner $mode [dict get $before_header check] \
            [dict get $before_header worst] [dict get $after_header worst] $worst_before $worst_after]
    }

    # Largest loss first, and nets without a slack on both sides last
    set timed [lsort -real -index 0 [lmap row $table { if {[lindex $row 0] eq ""} continue; set row }]]
    set untimed [lsort -index 2 [lmap row $table { if {[lindex $row 0] ne ""} continue; set row }]]
    set check [lindex $summary 0 2]
    set out [open [setting NEIGHBOURS_OUT] w]
    set lines {}
    lappend lines [format "%-5s %-9s %-52s %9s %9s %9s %9s %9s %6s  %s" mode role net \
        "fF 1.1" "fF 1.2" "slack 1.1" "slack 1.2" "change ps" "via" "nearest changed net"]
    foreach row [concat $timed $untimed] {
        lassign $row change mode net role before_coupling after_coupling nearest before_slack after_slack shared
        set change_text -
        if {$change ne ""} {
            set change_text [format %.1f [expr {$change * 1000}]]
        }
        lappend lines [format "%-5s %-9s %-52s %9s %9s %9s %9s %9s %6s  %s" $mode $role $net \
            $before_coupling $after_coupling $before_slack $after_slack $change_text $shared $nearest]
    }
    lappend lines ""
    foreach entry $summary {
        lassign $entry corner mode check design_before design_after nets_before nets_after
        lappend lines [format "%s %s, %s: design worst %s ns on 1.1, %s ns on 1.2; worst of these nets %s ns on 1.1, %s ns on 1.2" \
            $corner $mode $check $design_before $design_after $nets_before $nets_after]
    }
    set nets [llength [lsort -unique [lmap row $table { lindex $row 2 }]]]
    set moved [llength [lmap row $timed { if {abs([lindex $row 0]) < 0.0005} continue; set row }]]
    lappend lines [format "%d nets, %d rows with a slack on both sides, %d of them changed by 0.5 ps or more, %d rows without a path on a side" \
        $nets [llength $timed] $moved [llength $untimed]]
    if {[llength $timed]} {
        lassign [lindex $timed 0] change mode net
        lappend lines [format "worst change %.1f ps: %s in %s" [expr {$change * 1000}] $net $mode]
        lassign [lindex $timed end] change mode net
        lappend lines [format "largest gain %.1f ps: %s in %s" [expr {$change * 1000}] $net $mode]
    }
    set apart [lmap row $timed { if {[lindex $row 9] ne "no"} continue; set row }]
    set unread [llength [lmap row $table { if {[lindex $row 9] ne "unread"} continue; set row }]]
    lappend lines "$unread rows whose worst path could not be read back"
    if {[llength $apart]} {
        lassign [lindex $apart 0] change mode net
        lappend lines [format "worst change where the worst path avoids every changed net: %.1f ps, %s in %s" \
            [expr {$change * 1000}] $net $mode]
    }
    foreach line $lines {
        puts $out $line
    }
    close $out
    foreach line [concat [lrange $lines 0 15] [lrange $lines [lsearch -exact $lines ""] end]] {
        puts $line
    }
}

if {[info exists ::env(NEIGHBOURS_BEFORE)] || [info exists ::env(NEIGHBOURS_AFTER)]} {
    join_sessions
    exit 0
}

# Session on one layout
source flow/settings.tcl
set def [input_file NEIGHBOURS_DEF]
set spef [input_file NEIGHBOURS_SPEF]
set other_spef [input_file NEIGHBOURS_OTHER_SPEF]
set record [input_file NEIGHBOURS_RECORD]
set corner [setting NEIGHBOURS_CORNER]
set mode [setting NEIGHBOURS_MODE]
set out [setting NEIGHBOURS_OUT]
set sdc constraints/$mode.sdc
if {![file isfile $sdc]} {
    fail "no constraints for the mode '$mode' ($sdc)"
}
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max setup} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min hold}]
if {![dict exists $corner_files $corner]} {
    fail "NEIGHBOURS_CORNER is '$corner', not one of [dict keys $corner_files]"
}
lassign [dict get $corner_files $corner] cell_library macro_corner side check

# Changed nets from the ECO record
set changed {}
set file [open $record]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        lappend changed [lindex $line 1]
    }
}
close $file
if {![llength $changed]} {
    fail "$record names no changed net"
}

# Coupling to the changed nets in one SPEF. Each coupling capacitor is looked
# for in the changed net's own section and in the other net's, because a writer
# need not list it under both. Returns {net {changed farads}} and the changed
# nets that the SPEF holds.
proc coupling_to {spef changed} {
    set file [open $spef]
    set section ""
    set net ""
    set scale ""
    array set name {}
    array set owner {}
    array set nets {}
    set changed_index [dict create]
    set from_changed {}
    set into_changed {}
    while {[gets $file line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set words [split $line]
            set keyword [lindex $words 0]
            switch -- $keyword {
                *NAME_MAP - *CONN - *CAP - *RES - *END {
                    set section $keyword
                }
                *D_NET {
                    set net [lindex $words 1]
                    set nets($net) 1
                    set section ""
                }
                *P - *I {
                    if {$section eq "*CONN"} {
                        set owner([lindex $words 1]) $net
                    }
                }
                *C_UNIT {
                    set scale [expr {[lindex $words 1] * [dict get {PF 1e-12 FF 1e-15} [lindex $words 2]]}]
                }
                default {
                    if {$section eq "*NAME_MAP"} {
                        set text [string map {\\ ""} [lindex $words 1]]
                        set name($keyword) $text
                        if {$text in $changed} {
                            dict set changed_index $keyword $text
                        }
                    }
                }
            }
            continue
        }
        if {$section ne "*CAP"} {
            continue
        }
        set words [split [string trim $line]]
        if {[llength $words] != 4} {
            continue
        }
        lassign $words - first second value
        if {$value == 0} {
            continue
        }
        if {[dict exists $changed_index $net]} {
            lappend from_changed $net $second $value
        } else {
            set prefix [lindex [split $second :] 0]
            if {[dict exists $changed_index $prefix]} {
                lappend into_changed $prefix $net $value
            }
        }
    }
    close $file
    if {$scale eq "" || ![array size nets]} {
        fail "$spef has no capacitance unit or no net"
    }

    # The net of a node: a pin or port by its net's connections, an inner node by its prefix
    set found [dict create]
    foreach {changed_net node value} $from_changed {
        if {[info exists owner($node)]} {
            set other $owner($node)
        } elseif {[regexp {^(\*\d+):\d+$} $node -> prefix] && [info exists nets($prefix)]} {
            set other $prefix
        } else {
            fail "$spef: the node $node beside [dict get $changed_index $changed_net] belongs to no net"
        }
        dict lappend found [list $other [dict get $changed_index $changed_net]] own $value
    }
    foreach {changed_net other value} $into_changed {
        dict lappend found [list $other [dict get $changed_index $changed_net]] other $value
    }

    # Each pair's coupling, as the larger of the two sections' sums
    set coupling [dict create]
    dict for {pair values} $found {
        lassign $pair other changed_name
        set sums [dict create own 0.0 other 0.0]
        foreach {where value} $values {
            dict set sums $where [expr {[dict get $sums $where] + $value}]
        }
        set other_name [expr {[info exists name($other)] ? $name($other) : [string map {\\ ""} $other]}]
        if {$other_name in $changed} {
            continue
        }
        dict set coupling $other_name $changed_name \
            [expr {max([dict get $sums own], [dict get $sums other]) * $scale}]
    }
    list $coupling [dict values $changed_index]
}

set scan_start [clock milliseconds]
lassign [coupling_to $spef $changed] coupling held
lassign [coupling_to $other_spef $changed] other_coupling other_held
foreach net $changed {
    if {$net ni $held && $net ni $other_held} {
        fail "the changed net $net is in neither release's parasitics"
    }
}
set neighbours [lsort -unique [concat [dict keys $coupling] [dict keys $other_coupling]]]
if {![llength $neighbours]} {
    fail "no net is coupled to the changed nets"
}
puts [format "eco neighbours: %d changed nets, %d neighbours, parasitics read in %.1f s" \
    [llength $changed] [llength $neighbours] [expr {([clock milliseconds] - $scan_start) / 1000.0}]]

# Layout and parasitics at one corner
set thread_count 1
if {[info exists ::env(NEIGHBOURS_THREADS)]} {
    set thread_count $::env(NEIGHBOURS_THREADS)
}
set_thread_count $thread_count
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $line_macro $col_macro] {
    read_lef $sram_views/lef/$macro.lef
}
read_liberty $platform/lib/$cell_library.lib
foreach macro [list $line_macro $col_macro] {
    read_liberty $sram_views/lib/${macro}_$macro_corner.lib
}
read_def $def
read_spef $spef

# The SDC is read once the wires are annotated, as sign-off reads it, because
# its port budgets count from the mean clock arrival on the extracted layout.
# It also sets the 5% derates on cells and nets.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
file mkdir [file dirname $out]
write_sdc [file rootname $out].sdc
set written [open [file rootname $out].sdc]
set derates [regexp -all -line {^set_timing_derate -(early 0\.95|late 1\.05)0*$} [read $written]]
close $written
if {$derates != 2} {
    fail "the constraints of $mode do not set the 5% early and late derates"
}
set timing_start [clock milliseconds]
set design_worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]

# Nets by their name as the ECO record writes it
set block [ord::get_db_block]
set layout_nets [dict create]
foreach net [$block getNets] {
    dict set layout_nets [string map {\\ ""} [$net getName]] $net
}

# Worst slack through a net, at its driver or at the port that drives it, and
# whether the worst path there also runs through a changed net, in which case
# the change comes from the new logic rather than from coupling
proc net_slack {net side changed} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend pins [get_ports [$bterm getName]]
        }
    }
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    set shared -
    if {$worst_pin ne ""} {
        foreach end [find_timing_paths -through $worst_pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set shared no
            # The timer hands back a null object on some paths, so such a path is
            # marked unread rather than counted as apart.
            if {[catch {
                foreach point [get_property $end points] {
                    set point_net [get_nets -quiet -of_objects [get_property $point pin]]
                    if {$point_net ne "" && [string map {\\ ""} [get_full_name $point_net]] in $changed} {
                        set shared yes
                    }
                }
            }]} {
                set shared unread
            }
        }
    }
    list $worst $shared
}

set rows {}
foreach role {changed neighbour} names [list $changed $neighbours] {
    foreach name $names {
        set in_spef [expr {$role eq "changed" ? $name in $held : [dict exists $coupling $name]}]
        set in_layout [dict exists $layout_nets $name]
        if {$role eq "changed" && $in_spef != $in_layout} {
            fail "the changed net $name is [expr {$in_layout ? {in the DEF but not in its parasitics} : {in the parasitics but not in the DEF}}]"
        }
        if {$role eq "neighbour" && [dict exists $coupling $name] && !$in_layout} {
            fail "the net $name is in the parasitics but not in the DEF"
        }
        if {!$in_layout} {
            lappend rows [list $name $role - - absent -]
            continue
        }
        set farads 0.0
        set nearest -
        set largest -1.0
        foreach pairs [list $coupling $other_coupling] own {1 0} {
            if {$role ne "neighbour" || $nearest ne "-" || ![dict exists $pairs $name]} {
                continue
            }
            dict for {changed_name value} [dict get $pairs $name] {
                if {$own} {
                    set farads [expr {$farads + $value}]
                }
                if {$value > $largest} {
                    set largest $value
                    set nearest $changed_name
                }
            }
        }
        set coupling_text -
        if {$role eq "neighbour"} {
            set coupling_text [format %.3f [expr {$farads * 1e15}]]
        }
        lassign [net_slack [dict get $layout_nets $name] $side $changed] slack shared
        if {$role eq "changed"} {
            set shared -
        }
        lappend rows [list $name $role $coupling_text $nearest [slack_text $slack] $shared]
    }
}

set file [open $out w]
puts $file "# layout $def"
puts $file "# parasitics $spef"
puts $file "# corner $corner"
puts $file "# mode $mode"
puts $file "# check $check"
foreach row $rows {
    puts $file [join $row \t]
}
puts $file "# worst [slack_text $design_worst]"
close $file
puts [format "eco neighbours: %s %s %s, design worst %s ns, %d nets timed in %.1f s" $corner $mode $check \
    [slack_text $design_worst] [llength $rows] [expr {([clock milliseconds] - $timing_start) / 1000.0}]]
