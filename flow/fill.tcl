# Metal fill of the finished layout, then the final database, DEF, netlists and GDS
source flow/settings.tcl
source flow/fill_rules.tcl
source flow/gds.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

source flow/corners.tcl

set out $::env(BACKEND_OUT)
set in_db $out/unfilled.odb
if {[info exists ::env(FILL_FROM)]} {
    set in_db $::env(FILL_FROM)
}
read_db $in_db
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Layers to fill: all of the rules, or only those that a metal-only change routed
set fill_layers [dict keys $fill_rules]
if {[info exists ::env(FILL_LAYERS)]} {
    set fill_layers $::env(FILL_LAYERS)
}
foreach layer $fill_layers {
    if {![dict exists $fill_rules $layer]} {
        error "fill: no fill rules for $layer"
    }
}

# The fill command neither deletes nor avoids fill that is already there, and new
# shapes beside kept ones can merge past the kit's 5 um, so a layer that holds
# fill is refused
set filled_layers {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer in $fill_layers && $layer ni $filled_layers} {
        lappend filled_layers $layer
    }
}
if {[llength $filled_layers]} {
    puts "fill: REFUSED, $in_db already holds fill on [join $filled_layers {, }]"
    exit 1
}

# Rules file of the fill command, for the layers asked for
set entries {}
foreach layer $fill_layers {
    lassign [dict get $fill_rules $layer] gds_layer shapes fill_space metal_space
    set widths [join [lmap shape $shapes {lindex $shape 0}] ", "]
    set heights [join [lmap shape $shapes {lindex $shape 1}] ", "]
    lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
      "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $gds_layer $layer $fill_datatype $widths $heights $fill_space $metal_space]
}
set rules_file $out/fill_rules.json
set handle [open $rules_file w]
puts $handle "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
close $handle

# The whole outline, core margin too, less the outline space
set edge $fill_outline_space
density_fill -rules $rules_file -area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]

# New fill shapes by layer, in bins of 20 um, for the keep-away searches below
set bin [expr {round(20.0 * $dbu)}]
proc bin_fills {} {
    global block bin fill_bins fill_layers
    set fill_bins [dict create]
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        if {$layer ni $fill_layers} {
            continue
        }
        for {set x [expr {[$rect xMin] / $bin}]} {$x <= [$rect xMax] / $bin} {incr x} {
            for {set y [expr {[$rect yMin] / $bin}]} {$y <= [$rect yMax] / $bin} {incr y} {
                dict lappend fill_bins "$layer $x $y" $fill
            }
        }
    }
}

# Deletes the fill within space um of the nets' wires and vias on each wire's own
# layer, and returns the number of shapes deleted
proc clear_fill_near {nets space} {
    global bin dbu fill_bins
    set margin [expr {round($space * $dbu)}]
    set doomed [dict create]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set x1 [expr {[$shape xMin] - $margin}]
            set y1 [expr {[$shape yMin] - $margin}]
            set x2 [expr {[$shape xMax] + $margin}]
            set y2 [expr {[$shape yMax] + $margin}]
            foreach layer $layers {
                for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
                    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
                        if {![dict exists $fill_bins "$layer $x $y"]} {
                            continue
                        }
                        foreach fill [dict get $fill_bins "$layer $x $y"] {
                            set rect [$fill getRect]
                            if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
                                dict set doomed $fill 1
                            }
                        }
                    }
                }
            }
        }
    }
    foreach fill [dict keys $doomed] {
        odb::dbFill_destroy $fill
    }
    return [dict size $doomed]
}

# Clock trunks: the nets under the trunk rule
bin_fills
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? $net : [continue]}}]
set cleared [clear_fill_near $trunks $fill_trunk_space]
puts "fill: $cleared shapes deleted within $fill_trunk_space um of [llength $trunks] clock trunk nets"

# Count by layer
set counts [dict create]
set areas [dict create]
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    dict incr counts $layer
    if {![dict exists $areas $layer]} {
        dict set areas $layer 0.0
    }
    dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}
set die_area [expr {$die_width * $die_height}]
foreach layer $fill_layers {
    set count [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
    set area [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0.0}]
    puts [format "fill: %-9s %7d shapes, %10.0f um2, %5.2f%% of the outline" $layer $count $area [expr {100.0 * $area / $die_area}]]
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_sdc $out/final.sdc
merge_gds $out/final.def $out/mvm.gds $out
puts "fill: wrote $out/mvm.gds"
