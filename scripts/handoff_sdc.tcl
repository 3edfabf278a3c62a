# Stand-alone constraints of one mode for the chip, at the block's ports
# usage: SDC_IN=constraints/MODE.sdc SDC_OUT=FILE SDC_REFERENCE_SLOW=TSV SDC_REFERENCE_TYP=TSV SDC_REFERENCE_FAST=TSV
#        openroad -no_init -exit scripts/handoff_sdc.tcl
#
# The mode's files are run in an interpreter of their own, in which the SDC
# commands only record themselves, so that every variable, expression and helper
# comes out as a number. Comments that stand with written commands are kept.

proc fail {message} {
    puts "handoff sdc FAIL: $message"
    exit 1
}

foreach variable {SDC_IN SDC_OUT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set mode_file $::env(SDC_IN)
if {![file exists $mode_file]} {
    fail "$mode_file is missing"
}

set written_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_drive
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
}
set port_queries {get_ports get_clocks all_inputs all_outputs all_clocks}
set inner_queries {get_pins get_cells get_nets all_registers all_fanin all_fanout}

set output {}
set pending_comments {}
set queries [dict create]

proc emit_line {line} {
    lappend ::output $line
}

proc close_group {} {
    set ::pending_comments {}
    if {[llength $::output] && [lindex $::output end] ne ""} {
        emit_line ""
    }
}

# Object queries return a token, which the written command shows as the query
proc port_query {command args} {
    set token "query[dict size $::queries]@"
    dict set ::queries $token [concat [list $command] $args]
    return $token
}

proc inner_query {command args} {
    error "$command $args names objects inside the block, and the chip sees only its ports"
}

proc design_query {args} {
    error "current_design names the whole block, and a limit in the hand-off goes on the mode's clocks"
}

# Only a slew limit on the mode's clocks, with -data_path or -clock_path, is
# recorded. On the design it would bind the whole chip, and on ports it would
# miss every net inside the block.
proc check_slew_limit {words} {
    set path ""
    set values {}
    set clocks {}
    foreach word $words {
        if {$word in {-data_path -clock_path}} {
            set path $word
        } elseif {$word in {-rise -fall}} {
            continue
        } elseif {[dict exists $::queries $word]} {
            set query [lindex [dict get $::queries $word] 0]
            if {$query ni {get_clocks all_clocks}} {
                error "set_max_transition on \[$query\], where the hand-off takes a slew limit only on clocks"
            }
            lappend clocks $word
        } elseif {[string is double -strict $word]} {
            lappend values $word
        } else {
            error "set_max_transition has $word, which is no limit or clock query"
        }
    }
    if {$path eq ""} {
        error "set_max_transition without -data_path or -clock_path"
    }
    if {[llength $values] != 1 || ![llength $clocks]} {
        error "set_max_transition needs one limit and the mode's clocks"
    }
}

proc render {word} {
    if {[dict exists $::queries $word]} {
        set query [dict get $::queries $word]
        set text [lindex $query 0]
        foreach part [lrange $query 1 end] {
            append text " " [list $part]
        }
        return "\[$text\]"
    }
    return [list $word]
}

proc record {command args} {
    if {$command eq "set_max_transition"} {
        check_slew_limit $args
    }
    set mean_clock ""
    if {[set at [lsearch -exact $args -mean_arrival]] >= 0} {
        if {$command ni {set_input_delay set_output_delay}} {
            error "$command counts from the mean clock arrival, which only port delays can"
        }
        set mean_clock [lindex $args $at+1]
        set args [lreplace $args $at $at+1]
    }
    set text $command
    set previous ""
    set delay_written 0
    foreach word $args {
        if {$word eq "-reference_pin"} {
            error "$command has -reference_pin, an inner pin"
        }
        if {$previous in {-from -to -through -rise_from -fall_from -rise_to -fall_to} \
            && ![dict exists $::queries $word]} {
            error "$command $previous $word is no port or clock query"
        }
        if {$mean_clock ne "" && !$delay_written && [string index $word 0] ne "-" && $previous ne "-clock"} {
            append text " " [shifted_delay $command $word $mean_clock]
            set delay_written 1
        } else {
            append text " " [render $word]
        }
        set previous $word
    }
    foreach line $::pending_comments {
        emit_line $line
    }
    set ::pending_comments {}
    emit_line $text
    return ""
}

# Budgets in the project's files count from the mean clock arrival at the
# registers, which the helper finds in the layout through a reference pin, the
# register nearest that mean. The chip sees no inner pin, so the written delay counts from the clock edge at the
# port and adds the arrival of the corner that the reader names. An output's
# outside needs its setup time before the registers' edge, so there the arrival
# is subtracted.
proc at_mean_arrival {clock} {
    lappend ::mean_clocks $clock
    return [list -clock $clock -mean_arrival $clock]
}

proc shifted_delay {command delay clock} {
    if {![string is double -strict $delay]} {
        error "$command has the delay $delay, which is no number"
    }
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    return "\[expr {$delay $sign \$::mvm_reference($clock)}\]"
}

proc mean_clock_arrival {args} {
    error "mean_clock_arrival needs a layout, and the hand-off gives budgets as numbers"
}

# Project files are read one command at a time, so that comments keep their place
proc read_constraints {path} {
    if {[file pathtype $path] ne "relative" || ![file exists $path]} {
        puts "handoff sdc: $path is outside the project and not followed"
        return
    }
    set file [open $path]
    set text [read $file]
    close $file
    close_group
    set command ""
    foreach line [split $text \n] {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                close_group
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend ::pending_comments $trimmed
                continue
            }
        }
        append command $line \n
        if {[info complete $command]} {
            if {[catch {constraints eval $command} message]} {
                fail "$path: $message"
            }
            set command ""
        }
    }
    if {$command ne ""} {
        fail "$path ends inside a command"
    }
    close_group
}

interp create constraints
foreach command $written_commands {
    interp alias constraints $command {} record $command
}
foreach command $port_queries {
    interp alias constraints $command {} port_query $command
}
foreach command $inner_queries {
    interp alias constraints $command {} inner_query $command
}
interp alias constraints current_design {} design_query
foreach command {at_mean_arrival mean_clock_arrival} {
    interp alias constraints $command {} $command
}
interp alias constraints source {} read_constraints

set mean_clocks {}
read_constraints $mode_file

# Mean clock arrival of each corner, from the views' reference tables
set corners {slow typ fast}
set references [dict create]
foreach corner $corners {
    set variable SDC_REFERENCE_[string toupper $corner]
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
    set path $::env($variable)
    if {![file exists $path]} {
        fail "$path is missing"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set number 0
    foreach line $lines {
        incr number
        if {[string index $line 0] eq "#" || [string match "clock\treference_pin\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            fail "$path:$number has [llength $fields] fields, not 5"
        }
        lassign $fields clock pin reference mean port_arrival
        foreach value [list $reference $mean $port_arrival] {
            if {![string is double -strict $value]} {
                fail "$path:$number: $value is no number"
            }
        }
        if {$reference <= 0.0} {
            fail "$path:$number: $clock has a reference arrival of $reference ns, as if it had no tree"
        }
        if {[dict exists $references $corner $clock]} {
            fail "$path:$number: $clock is given twice"
        }
        dict set references $corner $clock [format %.6f $reference]
    }
    foreach clock [lsort -unique $mean_clocks] {
        if {![dict exists $references $corner $clock]} {
            fail "$path gives no reference arrival for $clock"
        }
    }
}

# The clock tree is built, so clocks propagate once they are defined
set last_clock [lindex [lsearch -all -regexp $output {^create_(generated_)?clock }] end]
if {$last_clock eq ""} {
    fail "$mode_file defines no clock"
}
set output [linsert $output $last_clock+1 "set_propagated_clock \[all_clocks\]"]

# Header: the generator, the mode's own title line and the corner's arrivals
set file [open $mode_file]
set title [string trim [gets $file]]
close $file
set header [list \
    "# Generated by scripts/handoff_sdc.tcl from $mode_file. Do not edit." \
    $title \
    "# Port delays count from the clock edge at the clock port and include the reference clock" \
    "# arrival at the block's registers in the corner that mvm_corner names (slow, typ or fast)." \
    "# Times in ns, loads in pF." \
    "" \
    "# Reference arrival: the register nearest the mean clock arrival, midway between early and late," \
    "# counted from the clock edge at the port" \
    "if {!\[info exists ::mvm_corner\]} {" \
    "    error \"set mvm_corner to slow, typ or fast before reading this file\"" \
    "}" \
    "switch -- \$::mvm_corner \{"]
foreach corner $corners {
    lappend header "    $corner {array set ::mvm_reference {[dict get $references $corner]}}"
}
lappend header \
    "    default {error \"mvm_corner is \$::mvm_corner, and must be slow, typ or fast\"}" \
    "\}" \
    ""
while {[llength $output] && [lindex $output 0] eq ""} {
    set output [lrange $output 1 end]
}
if {![llength $output]} {
    fail "$mode_file gave no constraints"
}

set out [open $::env(SDC_OUT) w]
puts $out [join [concat $header $output] \n]
close $out
puts "handoff sdc: wrote $::env(SDC_OUT) from $mode_file"
