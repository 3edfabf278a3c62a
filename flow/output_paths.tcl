# Outputs short of the chip's margin
# The chip times an output through the hand-off model's clock-to-output arc,
# derated as one arc with the block's clock tree in it, from its own register
# at the reference arrival, and so reads every output about 0.21 ns worse than
# the block's own timing does (scripts/chip_causes.tsv; run r84). The
# mode-decision response's output stage stands about 1,450 um west of its pins
# on the east edge, and its routes there are driven by the size-2 and size-4
# cells that the ECO's repair left on them. The margin is the chip's 0.21 ns
# with room for the fill (about 20 ps) and for the router's changes to the
# nets that this routes again. Each output under it has the drivers of its
# worst path sized up, one at a time, each to the size of its own cell that
# leaves the output the most slack, while no other path of the block falls
# under the setup margin nor any endpoint under the hold margin. A cell that
# changes size may move to the nearest legal place, and its nets are routed
# again (place_and_route).
set chip_output_margin 0.30
set output_setup_floor 0.05
set output_hold_floor 0.05
set output_sizes {1 2 4 8 16}

proc output_slack {port} {
    set paths [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Cells on the data path of an output's worst path that drive a net of it,
# the launching register included; the port buffers are kept as they are
proc output_path_drivers {port} {
    set paths [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1]
    set drivers {}
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![$inst isDoNotTouch] && $inst ni $drivers} {
            lappend drivers $inst
        }
    }
    return $drivers
}

# Larger sizes of a cell, from the library's names
proc larger_masters {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $name -> stem size]} {
        return {}
    }
    set masters {}
    foreach larger $::output_sizes {
        if {$larger > $size && [[ord::get_db] findMaster ${stem}_$larger] ne "NULL"} {
            lappend masters ${stem}_$larger
        }
    }
    return $masters
}

proc worst_of {ports} {
    set worst 1e9
    foreach port $ports {
        set worst [expr {min($worst, [output_slack $port])}]
    }
    return $worst
}

set short_outputs {}
foreach port [all_outputs] {
    set slack [output_slack $port]
    if {$slack < $chip_output_margin} {
        lappend short_outputs $port
        puts [format "eco last: output %s at %.3f ns, under the chip's margin of %.2f ns" \
            [get_full_name $port] $slack $chip_output_margin]
    }
}
set resized [dict create]
set setup_floor [expr {min($output_setup_floor, [sta::worst_slack -max])}]
set hold_floor [expr {min($output_hold_floor, [sta::worst_slack -min])}]
foreach port [lsort -command {apply {{a b} {
        expr {[output_slack $a] < [output_slack $b] ? -1 : 1}}}} $short_outputs] {
    for {set step 0} {$step < 12} {incr step} {
        set before [output_slack $port]
        if {$before >= $chip_output_margin} {
            break
        }
        set others [lsearch -all -inline -not -exact $short_outputs $port]
        set others_before [worst_of $others]
        set best_gain 0.005
        set best {}
        foreach inst [output_path_drivers $port] {
            set master [[$inst getMaster] getName]
            foreach larger [larger_masters $inst] {
                replace_cell [$inst getName] $larger
                set gain [expr {[output_slack $port] - $before}]
                if {$gain > $best_gain && [worst_of $others] >= $others_before - 0.002
                        && [sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor} {
                    set best_gain $gain
                    set best [list $inst $larger $master]
                }
                replace_cell [$inst getName] $master
            }
        }
        if {![llength $best]} {
            break
        }
        lassign $best inst larger master
        replace_cell [$inst getName] $larger
        dict set resized [$inst getName] 1
        puts [format "eco last: %s, %s from %s to %s, %.3f to %.3f ns" [get_full_name $port] \
            [$inst getName] $master $larger $before [output_slack $port]]
    }
}
puts [format "eco last: %d cells sized up on %d outputs, the worst of them now at %.3f ns, setup %.3f ns, hold %.3f ns" \
    [dict size $resized] [llength $short_outputs] [worst_of $short_outputs] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
