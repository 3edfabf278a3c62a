# Stand-alone constraints of one mode for the chip, at the block's ports
# usage: SDC_IN=constraints/MODE.sdc SDC_OUT=FILE openroad -no_init -exit scripts/handoff_sdc.tcl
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
    set text $command
    set previous ""
    foreach word $args {
        if {$word eq "-reference_pin"} {
            error "$command has -reference_pin, an inner pin"
        }
        if {$previous in {-from -to -through -rise_from -fall_from -rise_to -fall_to} \
            && ![dict exists $::queries $word]} {
            error "$command $previous $word is no port or clock query"
        }
        append text " " [render $word]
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
# registers. At the block's boundary the chip gets them as plain delays on the
# clock, so the helper that finds that arrival in a layout is not followed.
proc at_mean_arrival {clock} {
    return [list -clock $clock]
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
foreach command {at_mean_arrival mean_clock_arrival} {
    interp alias constraints $command {} $command
}
interp alias constraints source {} read_constraints

read_constraints $mode_file

# Header: the generator and the mode's own title line
set file [open $mode_file]
set title [string trim [gets $file]]
close $file
set header [list \
    "# Generated by scripts/handoff_sdc.tcl from $mode_file. Do not edit." \
    $title \
    "# Port delays count from the mean clock arrival at the block's registers. Times in ns, loads in pF." \
    ""]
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
