# Hand-off views and clock figures of one corner, a session at a time
#
# One corner is loaded a session. With several corners loaded, the fast model
# takes the slow corner's clock-to-output, which hides hold misses at the chip.
# Each mode's model is written in a session of its own, so that no constraint of
# one mode stays behind in the next.
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
set session func
if {[info exists ::env(VIEW_SESSION)]} {
    set session $::env(VIEW_SESSION)
}
if {$session ni {func mbist shift reference scan_enable}} {
    error "views: no session $session"
}
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_library macro_corner
read_liberty $cell_liberty_dir/$cell_library.lib
puts "liberty: $cell_liberty_dir/$cell_library.lib"
foreach macro [list $line_macro $col_macro] {
    read_liberty $sram_views/lib/${macro}_$macro_corner.lib
}

set out $::env(BACKEND_OUT)
set views $out/views
file mkdir $views

# Late analysis reads the fill-aware parasitics and early analysis the fill-blind
# ones, so data and launch clock see the fill in setup and the capture clock
# does not, and the reverse in hold (flow/fill_ground.tcl writes both)
set spef $views/mvm_$corner.spef
set spef_unfilled $views/mvm_${corner}_unfilled.spef
foreach path [list $spef $spef_unfilled] {
    if {![file exists $path]} {
        error "views: no parasitics $path"
    }
}
proc read_pair {} {
    read_spef -max $::spef
    read_spef -min $::spef_unfilled
}

# The reference session runs in OpenROAD, which reads the layout as DEF
if {$session eq "reference"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $cell_views/lef/sg13g2_stdcell.lef
    foreach macro [list $line_macro $col_macro] {
        if {[file exists $platform/lef/$macro.lef]} {
            read_lef $platform/lef/$macro.lef
        } else {
            read_lef $sram_views/lef/$macro.lef
        }
    }
    read_def $out/final.def
} else {
    read_db $out/final.odb
}

# A Liberty model pin by pin: pin name to its text, and the library's own
# groups under "header" less its name
proc model_pins {file} {
    set handle [open $file]
    set pins [dict create]
    set pin header
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
            set pin $name
        }
        if {$pin ne "header" || ![regexp {^\s*library\s*\(|generated-by} $line]} {
            dict append pins $pin "$line\n"
        }
    }
    close $handle
    return $pins
}

proc arc_count {text} {
    regexp -all {timing\s*\(\s*\)} $text
}

# Mode constraints without their driving cells, which would be counted into
# every arc of the model
proc read_mode_sdc {mode} {
    rename set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    source constraints/$mode.sdc
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell set_driving_cell
}

switch $session {
    func {
        # The model is written from the layout's own SDC less its set_driving_cell lines
        set sdc_in [open $out/final.sdc]
        set sdc_out [open $views/mvm_model.sdc w]
        foreach line [split [read $sdc_in] \n] {
            if {![string match set_driving_cell* [string trim $line]]} {
                puts $sdc_out $line
            }
        }
        close $sdc_in
        close $sdc_out
        read_sdc $views/mvm_model.sdc
        set_propagated_clock [all_clocks]

        read_pair

        write_timing_model -library_name mvm_$corner $views/mvm_$corner.lib
        if {$corner eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $views/mvm.lef
        }
        report_worst_slack -max > $views/timing_$corner.rpt
        report_worst_slack -min >> $views/timing_$corner.rpt
        puts "views: func model of $corner written on the fill-aware and fill-blind parasitics"
    }

    mbist -
    shift {
        # Parasitics before the constraints, so that at_mean_arrival picks its
        # registers on the wires, and again after them, as sign-off reads them
        read_pair
        set ::clock_tree_built 1
        read_mode_sdc $session
        set_propagated_clock [all_clocks]
        read_pair
        set model $views/mvm_${session}_$corner.lib
        write_timing_model -library_name mvm_${session}_$corner $model
        set pins [model_pins $model]

        # Shift must time the chains at their ports
        if {$session eq "shift"} {
            set scan_ports [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]
            set result [exec tclsh scripts/scan_arcs.tcl $model $views/scan_arcs_$corner.txt {*}$scan_ports]
            puts "views: $corner, $result"
        }

        # The mbist model beside the func one, pin by pin
        if {$session eq "mbist"} {
            set func_model $views/mvm_$corner.lib
            if {![file exists $func_model]} {
                error "views: no func model $func_model to compare with"
            }
            set func_pins [model_pins $func_model]
            set differing {}
            foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $func_pins]]] {
                if {![dict exists $pins $pin] || ![dict exists $func_pins $pin]
                    || [dict get $pins $pin] ne [dict get $func_pins $pin]} {
                    lappend differing $pin
                }
            }
            set report [open $views/mbist_vs_func_$corner.txt w]
            puts $report "# Timing model of mbist mode against func mode at the $corner corner, written by flow/views.tcl"
            puts $report "func arcs [arc_count [join [dict values $func_pins]]] on [expr {[dict size $func_pins] - 1}] pins"
            puts $report "mbist arcs [arc_count [join [dict values $pins]]] on [expr {[dict size $pins] - 1}] pins"
            if {[llength $differing] == 0} {
                puts $report "result: same arcs and values"
            } else {
                puts $report "result: [llength $differing] pins differ"
                foreach pin $differing {
                    set in_func [expr {[dict exists $func_pins $pin] ? [arc_count [dict get $func_pins $pin]] : "none"}]
                    set in_mbist [expr {[dict exists $pins $pin] ? [arc_count [dict get $pins $pin]] : "none"}]
                    puts $report "  $pin: func $in_func arcs, mbist $in_mbist arcs"
                }
            }
            close $report
            puts "views: mbist against func at $corner: [expr {[llength $differing] ? "[llength $differing] pins differ" : "same arcs and values"}]"
        }
    }

    reference {
        # Sign-off's order: parasitics, constraints after the tree, parasitics again,
        # because once the SDC has asked for an arrival a later set_load is not seen
        read_pair
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
        source $::env(SDC)
        foreach clock [all_clocks] {
            set_propagated_clock $clock
        }
        read_pair

        # Midway between early and late, from the rising edge, as sign-off's helper finds it
        proc rise_arrival {pin clock} {
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $found $clock]} {
                error "views: no arrival of $clock at [get_full_name $pin]"
            }
            sta::time_sta_ui [lindex [dict get $found $clock] 1]
        }

        # The budgets count from the register that sign-off's helper takes as the
        # reference, the one nearest the mean; the mean itself is written beside it
        # The clock's arrival at the block's side of its port: the driving cell
        # and the wire to the first cells, midway between early and late, which
        # a chip's tree delivers in the block pin's place
        proc port_arrival {port} {
            set net [get_nets [get_full_name $port]]
            set sinks [get_pins -of_objects $net -filter "direction == input"]
            if {![llength $sinks]} {
                error "views: the clock port [get_full_name $port] drives no pin"
            }
            set total 0.0
            foreach sink $sinks {
                sta::redirect_string_begin
                report_arrival -digits 6 $sink
                set text [sta::redirect_string_end]
                if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    error "views: no rising arrival at [get_full_name $sink]: $text"
                }
                set total [expr {$total + ($early + $late) / 2}]
            }
            expr {$total / [llength $sinks]}
        }

        # Early and late rising arrival at the reference register. Sign-off counts
        # port budgets from the late one in setup and the early one in hold, and
        # the stand-alone constraints from their mean, so half their spread is
        # how far the views' port slacks may stand from sign-off's.
        proc rise_spread {pin} {
            sta::redirect_string_begin
            report_arrival -digits 6 $pin
            set text [sta::redirect_string_end]
            if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "views: no rising arrival at [get_full_name $pin]: $text"
            }
            list $early $late
        }

        set spread [open $views/reference_spread_$corner.tsv w]
        puts $spread "# Generated by flow/views.tcl: early and late clock arrival at each clock's reference register, $corner corner"
        puts $spread "clock\treference_pin\tearly_ns\tlate_ns\thalf_spread_ps"

        set table [open $views/reference_$corner.tsv w]
        puts $table "# clock\treference_pin\treference_ns\tmean_ns\tport_arrival_ns"
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set mean [mean_clock_arrival $clock]
            set reference [lindex [at_mean_arrival $clock] 3]
            set reference_arrival [rise_arrival $reference $clock]
            set port_arrival [port_arrival [lindex [[get_clocks $clock] sources] 0]]
            puts $table [format "%s\t%s\t%.6f\t%.6f\t%.6f" $clock [get_full_name $reference] $reference_arrival \
                $mean $port_arrival]
            puts [format "views: %s mean %.6f ns, reference %s at %.6f ns" $clock $mean [get_full_name $reference] \
                $reference_arrival]
            lassign [rise_spread $reference] early late
            puts $spread [format "%s\t%s\t%.6f\t%.6f\t%.1f" $clock [get_full_name $reference] $early $late \
                [expr {($late - $early) * 500.0}]]
            puts [format "views: %s reference arrival %.6f to %.6f ns" $clock $early $late]
        }
        close $table
        close $spread
    }

    scan_enable {
        # Shift constraints whole, with the case analysis on scan_en removed so
        # that its transition is timed from the port through the enable tree
        read_pair
        source constraints/shift.sdc
        set_propagated_clock [all_clocks]
        unset_case_analysis [get_ports scan_en]
        set_input_delay 0.0 -clock core_clk [get_ports scan_en]

        set latest -1.0
        set reached 0
        set unreached 0
        foreach pin [get_pins -hierarchical */SCE] {
            # Clock gates name their test enable SCE too
            if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            with_output_to_variable text {report_arrival -digits 6 $pin}
            set times [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $text]
            if {![llength $times]} {
                incr unreached
                continue
            }
            incr reached
            foreach {match late} $times {
                if {$late > $latest} {
                    set latest $late
                    set farthest [get_full_name $pin]
                }
            }
        }
        if {!$reached} {
            error "views: no scan flop reached from scan_en"
        }
        set period [get_property [get_clocks core_clk] period]
        set report [open $views/scan_enable_$corner.txt w]
        puts $report "# Latest arrival of a scan_en transition at a scan enable pin, $corner corner, written by flow/views.tcl"
        puts $report [format "farthest flop pin   %s" $farthest]
        puts $report [format "latest arrival      %.3f ns" $latest]
        puts $report [format "shift period        %.3f ns" $period]
        puts $report [format "scan flops reached  %d (%d not reached)" $reached $unreached]
        close $report
        puts [format "views: scan_en reaches %s at %.3f ns of the %.3f ns shift period" $farthest $latest $period]
    }
}
