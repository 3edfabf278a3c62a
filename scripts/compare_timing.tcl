# Routed timing of the layout flow against sign-off's, endpoint by endpoint
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

# Timing set up as the ECO stage sets it up
set corners_script flow/corners.tcl
if {[info exists ::env(CORNERS_SCRIPT)]} {
    set corners_script $::env(CORNERS_SCRIPT)
}
source $corners_script
set out $::env(COMPARE_OUT)
file mkdir $out
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_corners $out

set limit 0.010
set count 20
set signoff_dir $::env(SIGNOFF_DIR)
set signoff_corner(slow) slow_1p08V_125C
set signoff_corner(fast) fast_1p32V_m40C

# A path counts as a port path where it starts or ends at a port
proc port_path {endpoint startpoint} {
    expr {[string first / $endpoint] < 0 || [string first / $startpoint] < 0}
}

proc worst_ends {slacks paths kind count} {
    set chosen {}
    foreach {endpoint slack} [lsort -real -stride 2 -index 1 $slacks] {
        if {[llength $chosen] == $count} {
            break
        }
        set startpoint [dict get $paths $endpoint]
        if {[port_path $endpoint $startpoint] == ($kind eq "port")} {
            lappend chosen $endpoint
        }
    }
    return $chosen
}

set report [open $out/compare_timing.txt w]
set failures 0
foreach {side corner check} {max slow setup min fast hold} {
    set facts $signoff_dir/timing/func/$signoff_corner($corner)/sta.tsv
    if {![file exists $facts]} {
        puts $report "$check: no sign-off timing in $facts"
        incr failures
        continue
    }

    # Sign-off's slack at each endpoint
    set signoff_slack [dict create]
    set signoff_start [dict create]
    set file [open $facts]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
            dict set signoff_slack [lindex $fields 5] [lindex $fields 4]
            dict set signoff_start [lindex $fields 5] [lindex $fields 6]
        }
    }
    close $file

    # The flow's slack at each endpoint
    set flow_slack [dict create]
    set flow_start [dict create]
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        dict set flow_slack $endpoint [get_property $end slack]
        dict set flow_start $endpoint [get_full_name [get_property $end startpoint]]
    }

    set only_signoff [lmap endpoint [dict keys $signoff_slack] {
        if {[dict exists $flow_slack $endpoint]} continue
        set endpoint
    }]
    set only_flow [lmap endpoint [dict keys $flow_slack] {
        if {[dict exists $signoff_slack $endpoint]} continue
        set endpoint
    }]
    puts $report [format "%s at the %s corner: %d endpoints in sign-off, %d in the flow, %d only in sign-off, %d only in the flow" \
        $check $corner [dict size $signoff_slack] [dict size $flow_slack] [llength $only_signoff] [llength $only_flow]]
    foreach endpoint [lrange [concat $only_signoff $only_flow] 0 9] {
        puts $report "  missing on one side: $endpoint"
    }
    incr failures [expr {[llength $only_signoff] + [llength $only_flow]}]

    # The worst paths of either side, by kind
    foreach kind {port internal} {
        set ends [lsort -unique [concat \
            [worst_ends $signoff_slack $signoff_start $kind $count] \
            [worst_ends $flow_slack $flow_start $kind $count]]]
        set rows {}
        foreach endpoint $ends {
            if {![dict exists $flow_slack $endpoint] || ![dict exists $signoff_slack $endpoint]} {
                continue
            }
            set flow [dict get $flow_slack $endpoint]
            set signoff [dict get $signoff_slack $endpoint]
            lappend rows [list $signoff $flow [expr {$flow - $signoff}] $endpoint [dict get $signoff_start $endpoint]]
        }
        set differences [lmap row $rows { lindex $row 2 }]
        set worst [tcl::mathfunc::max {*}[lmap difference $differences { expr {abs($difference)} }]]
        set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
        puts $report [format "\n%s, %s paths: %d endpoints, worst difference %.1f ps, mean %.1f ps (flow less sign-off)" \
            $check $kind [llength $rows] [expr {$worst * 1000}] [expr {$mean * 1000}]]
        puts $report [format "%10s %10s %8s  %s" sign-off flow ps endpoint]
        foreach row [lsort -real -index 0 $rows] {
            lassign $row signoff flow difference endpoint startpoint
            set mark ""
            if {abs($difference) > $limit} {
                set mark "  OVER"
                incr failures
            }
            puts $report [format "%10.4f %10.4f %8.1f  %s (from %s)%s" $signoff $flow [expr {$difference * 1000}] $endpoint $startpoint $mark]
        }
    }
    puts $report ""
}
close $report

set file [open $out/compare_timing.txt]
puts [read $file]
close $file
if {$failures} {
    puts "timing comparison: FAIL, $failures endpoints missing or more than [expr {$limit * 1000}] ps apart"
    exit 1
}
puts "timing comparison: PASS, every compared endpoint within [expr {$limit * 1000}] ps of sign-off"
