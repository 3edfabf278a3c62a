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
set lef_files [list $platform/lef/sg13g2_tech.lef $cell_views/lef/sg13g2_stdcell.lef]
foreach macro [list $line_macro $col_macro] {
    if {[file exists $platform/lef/$macro.lef]} {
        lappend lef_files $platform/lef/$macro.lef
    } else {
        lappend lef_files $sram_views/lef/$macro.lef
    }
}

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
set packed_layers [lmap layer $fill_layers {expr {$layer in $fill_packed_layers ? $layer : [continue]}}]
set command_layers [lmap layer $fill_layers {expr {$layer in $fill_packed_layers ? [continue] : $layer}}]
foreach layer $command_layers {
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

# Deletes the fill within space um of the nets' wires and vias on each wire's
# own layer, and within side_space um on reach layers below and above it, and
# returns the number of shapes deleted
proc clear_fill_near {nets space reach side_space} {
    global bin dbu fill_bins
    set doomed [dict create]
    foreach net $nets {
        foreach box [wire_boxes $net $reach] {
            lassign $box layer x1 y1 x2 y2 own
            set layer [$layer getName]
            set margin [expr {round(($own ? $space : $side_space) * $dbu)}]
            set x1 [expr {$x1 - $margin}]
            set y1 [expr {$y1 - $margin}]
            set x2 [expr {$x2 + $margin}]
            set y2 [expr {$y2 + $margin}]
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
    foreach fill [dict keys $doomed] {
        odb::dbFill_destroy $fill
    }
    return [dict size $doomed]
}

# Wire and via rectangles of a net as {layer x1 y1 x2 y2 own}, with each wire's
# rectangle repeated on reach routing layers below and above its own (own 0)
proc wire_boxes {net reach} {
    global tech
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                continue
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
            set layer [$shape getTechLayer]
            set layers [list $layer]
            set level [$layer getRoutingLevel]
            for {set step 1} {$step <= $reach} {incr step} {
                foreach other [list [$tech findRoutingLayer [expr {$level - $step}]] [$tech findRoutingLayer [expr {$level + $step}]]] {
                    if {$other ne "NULL"} {
                        lappend layers $other
                    }
                }
            }
        }
        set own 1
        foreach layer $layers {
            lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $own]
            if {![$shape isVia]} {
                set own 0
            }
        }
    }
    return $boxes
}

# Fills the layers anew around keep-away corridors. The fill command takes its
# obstacles from wires, supply wires and cell shapes, not from blockages, so each
# corridor stands as a temporary VSS wire for the fill command, grown so that the
# command's own space to metal makes up its distance. Each entry of keepaways is
# {nets distance reach side_distance}: reach counts the layers below and above
# each wire's own, where the corridor is side_distance wide.
proc fill_layout {keepaways} {
    global block tech dbu fill_layers fill_rules fill_outline_space rules_file die_width die_height \
        packed_layers command_layers out lef_files
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] in $fill_layers} {
            odb::dbFill_destroy $fill
        }
    }

    # Packed layers: the corridors go to the packer as a keep-out file
    if {[llength $packed_layers]} {
        set folder $out/fill_pack
        file mkdir $folder
        write_def $folder/layout.def
        set handle [open $folder/keepout.txt w]
        foreach keepaway $keepaways {
            lassign $keepaway nets distance reach side_distance
            foreach net $nets {
                foreach box [wire_boxes $net $reach] {
                    lassign $box layer x1 y1 x2 y2 own
                    set grow [expr {round(($own ? $distance : $side_distance) * $dbu)}]
                    if {[$layer getName] in $packed_layers} {
                        puts $handle [format "%s %.3f %.3f %.3f %.3f" [$layer getName] \
                            [expr {double($x1 - $grow) / $dbu}] [expr {double($y1 - $grow) / $dbu}] \
                            [expr {double($x2 + $grow) / $dbu}] [expr {double($y2 + $grow) / $dbu}]]
                    }
                }
            }
        }
        close $handle
        set python python3
        foreach variable {KLAYOUT_PYTHON PYTHON_EXE} {
            if {[info exists ::env($variable)] && $::env($variable) ne ""} {
                set python $::env($variable)
                break
            }
        }
        set lefs {}
        foreach lef $lef_files {
            lappend lefs --lef $lef
        }
        # One packer a layer, side by side
        set commands {}
        foreach layer $packed_layers {
            set metal_space [lindex [dict get $fill_rules $layer] 3]
            lappend commands [join [list $python scripts/fill_pack.py $folder/layout.def mvm $folder/fill_$layer.txt \
                --layers $layer --keepout $folder/keepout.txt --metal-space $metal_space {*}$lefs --map $::platform/sg13g2.map \
                > $folder/pack_$layer.log 2>&1 || echo $layer > $folder/failed_$layer] " "]
        }
        file delete {*}[glob -nocomplain $folder/failed_*]
        exec sh -c "[join [lmap command $commands {format "( %s ) &" $command}] " "] wait"
        if {[llength [glob -nocomplain $folder/failed_*]]} {
            error "fill: the packer failed, see $folder/pack_*.log"
        }
        foreach layer $packed_layers {
            set handle [open $folder/fill_$layer.txt]
            set shapes 0
            foreach line [split [read $handle] \n] {
                if {[llength $line] != 5} {
                    continue
                }
                lassign $line name x1 y1 x2 y2
                odb::dbFill_create $block 0 0 [$tech findLayer $name] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
                incr shapes
            }
            close $handle
            if {$shapes == 0} {
                error "fill: the packer wrote no $layer fill, see $folder/pack_$layer.log"
            }
        }
    }
    if {![llength $command_layers]} {
        return
    }

    # Layers of the fill command: the corridors stand as supply wires
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set die_x [expr {round($die_width * $dbu)}]
    set die_y [expr {round($die_height * $dbu)}]
    foreach keepaway $keepaways {
        lassign $keepaway nets distance reach side_distance
        foreach net $nets {
            foreach box [wire_boxes $net $reach] {
                lassign $box layer x1 y1 x2 y2 own
                set name [$layer getName]
                if {$name ni $command_layers} {
                    continue
                }
                set grow [expr {round((($own ? $distance : $side_distance) - [lindex [dict get $fill_rules $name] 3]) * $dbu)}]
                if {$grow <= 0} {
                    continue
                }
                odb::dbSBox_create $swire $layer [expr {max(0, $x1 - $grow)}] [expr {max(0, $y1 - $grow)}] \
                    [expr {min($die_x, $x2 + $grow)}] [expr {min($die_y, $y2 + $grow)}] STRIPE
            }
        }
    }
    # The whole outline, core margin too, less the outline space
    set edge $fill_outline_space
    density_fill -rules $rules_file -area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
    odb::dbSWire_destroy $swire
}

# Clock trunks: the nets under the trunk rule. Fill over and under a trunk delays
# the launch clock of every path below it, so the layers next to a trunk's are
# cleared too.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $trunk_rule ? $net : [continue]}}]
set keepaways [list [list $trunks $fill_trunk_space $fill_trunk_reach $fill_trunk_side_space]]
fill_layout $keepaways
bin_fills
set cleared [clear_fill_near $trunks $fill_trunk_space $fill_trunk_reach $fill_trunk_side_space]
puts "fill: [llength $trunks] clock trunk nets kept $fill_trunk_space um from fill on their layers and $fill_trunk_side_space um on $fill_trunk_reach each side,\
    $cleared shapes deleted after insertion"

# Worst paths under fill-aware timing
# The extractor takes no notice of the DEF's fill, so the fill is extracted as
# VSS wires in a copy and read for late analysis, with the plain extraction for
# early analysis. Data and launch clocks then see the fill for setup while the
# capture clock does not. The nets of every slow setup path under a tier's
# slack join that tier's keep-away corridors, on the wire's layer and on the
# layers below and above it, since fill over and under a wire adds more to its
# capacitance than fill beside it. The layers are filled again and timed again.
proc fill_aware_timing {folder plain_folder} {
    global block
    file mkdir $folder/ground
    if {![file exists $plain_folder/nominal.spef]} {
        file mkdir $plain_folder
        extract_nominal $plain_folder
    }
    set handle [open $plain_folder/nominal.spef]
    set plain [read $handle]
    close $handle
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    # A supply wire must be even in one direction, so a packed shape that is odd
    # in both loses 1 nm in x
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set x2 [$rect xMax]
        if {[$rect dx] % 2 && [$rect dy] % 2} {
            incr x2 -1
        }
        odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] $x2 [$rect yMax] STRIPE
    }
    set ground [extract_nominal $folder/ground]
    odb::dbSWire_destroy $swire
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach {kind text side} [list plain $plain -min ground $ground -max] {
            set unit [string first "*C_UNIT 1 PF" $text]
            set file [open $folder/${kind}_$corner.spef w]
            puts -nonewline $file [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
            close $file
            read_spef -corner $corner $side $folder/${kind}_$corner.spef
        }
    }
    port_budgets_against_clock
}

if {$fill_path_rounds > 0 && [llength $fill_path_tiers]} {
    set folder $out/fill_timing
    file delete -force $folder
    set tier_nets [lrepeat [llength $fill_path_tiers] {}]
    set loosest [tcl::mathfunc::max {*}[lmap tier $fill_path_tiers {lindex $tier 0}]]
    for {set round 1} {1} {incr round} {
        fill_aware_timing $folder/round_$round $folder/plain
        set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
        set ends [find_timing_paths -path_delay max -slack_max $loosest -group_path_count 100000 -endpoint_path_count 1]
        puts [format "fill: round %d, fill-aware slow setup %.4f ns, %d endpoints under %.2f ns" \
            $round $worst [llength $ends] $loosest]
        if {$round > $fill_path_rounds} {
            break
        }

        # Each tier takes the nets of the paths under its slack, the second one
        # from the second round on, once the first tier's corridors are in place
        set added 0
        foreach end $ends {
            set slack [get_property $end slack]
            set nets {}
            foreach point [get_property $end points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net ne ""} {
                    set db_net [$block findNet [get_full_name $net]]
                    if {$db_net ne "NULL"} {
                        lappend nets $db_net
                    }
                }
            }
            for {set index 0} {$index < [llength $fill_path_tiers] && $index < $round} {incr index} {
                if {$slack >= [lindex $fill_path_tiers $index 0]} {
                    continue
                }
                set chosen [lindex $tier_nets $index]
                foreach db_net $nets {
                    if {$db_net ni $chosen} {
                        lappend chosen $db_net
                        incr added
                    }
                }
                lset tier_nets $index $chosen
            }
        }
        if {$added == 0} {
            break
        }
        set corridors $keepaways
        foreach tier $fill_path_tiers chosen $tier_nets {
            lassign $tier slack space reach side_space
            lappend corridors [list $chosen $space $reach $side_space]
        }
        fill_layout $corridors
        set cleared 0
        foreach corridor $corridors {
            bin_fills
            incr cleared [clear_fill_near {*}$corridor]
        }
        set counts [lmap chosen $tier_nets {llength $chosen}]
        puts "fill: round $round, nets of the paths in each tier so far: [join $counts {, }], $cleared shapes deleted after insertion"
    }
}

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
