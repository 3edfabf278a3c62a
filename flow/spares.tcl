# Spare cells for metal-only changes
#
# Every cluster has a tie pair of its own, so a metal change that frees an input
# cuts only a short wire. The clusters are fixed here, ahead of the incremental
# placement, so the logic settles round them and no legalization moves them later.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep-outs round the macros
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set keepouts {}
set strip_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    if {[[$inst getMaster] getName] eq $line_macro} {
        lappend strip_rows [list [$box yMin] [$box yMax]]
    }
}
set strip_rows [lsort -integer -index 0 -unique $strip_rows]
if {[llength $strip_rows] != 4} {
    error "spares: expected four rows of line store strips, found [llength $strip_rows]"
}

# The bank channels carry the buses from the pins to the central gap and round the
# strips' outer ends, so they stay free over the whole width of the core, mouths
# included. The capture regions lie inside them.
set mouth [expr {round($spare_mouth * $dbu)}]
foreach {lower upper} {0 1 2 3} {
    lappend keepouts [list [$core xMin] [expr {[lindex $strip_rows $lower 1] - $clearance}] \
        [$core xMax] [expr {[lindex $strip_rows $upper 0] + $clearance}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Bands of the floorplan, south to north
set bands [list \
    south [$core yMin] [lindex $strip_rows 0 0] \
    lower_group [lindex $strip_rows 0 0] [lindex $strip_rows 1 1] \
    middle [lindex $strip_rows 1 1] [lindex $strip_rows 2 0] \
    upper_group [lindex $strip_rows 2 0] [lindex $strip_rows 3 1] \
    north [lindex $strip_rows 3 1] [$core yMax]]

proc band_of {y bands} {
    foreach {name low high} $bands {
        if {$y >= $low && $y < $high} {
            return $name
        }
    }
    return ""
}

# Cluster outline from its cells, in rows of the spare row width
set masters {}
set cluster_width 0
foreach cell $spare_cluster {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell in the library"
    }
    lappend masters $master
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
}
foreach tie {sg13g2_tielo sg13g2_tiehi} {
    set cluster_width [expr {$cluster_width + [[[ord::get_db] findMaster $tie] getWidth]}]
}
set row_width [expr {round($spare_row_width * $dbu)}]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_base_x [[$first_row getBBox] xMin]
set row_base_y [[$first_row getBBox] yMin]
set cluster_height [expr {int(ceil(double($cluster_width) / $row_width) + 1) * $row_height}]

# Registers of the units most likely to change, counted in bins of the grid
set grid [expr {round($spare_grid * $dbu)}]
set bins [dict create]
set band_targets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [$inst getName]
    set likely 0
    foreach unit $spare_units {
        set length [string length $unit]
        if {[string equal -length $length $unit $name] && [string index $name $length] in {. [ \\}} {
            set likely 1
        }
    }
    if {!$likely} {
        continue
    }
    lassign [$inst getLocation] x y
    dict incr bins "[expr {($x - [$core xMin]) / $grid}],[expr {($y - [$core yMin]) / $grid}]"
    dict incr band_targets [band_of $y $bands]
}

# Candidate sites on the grid, scored by the registers within reach
set reach [expr {int($spare_reach / $spare_grid)}]
set candidates [dict create]
set band_sites [dict create]
for {set y [$core yMin]} {$y + $cluster_height <= [$core yMax]} {incr y $grid} {
    for {set x [$core xMin]} {$x + $row_width <= [$core xMax]} {incr x $grid} {
        set band [band_of $y $bands]
        if {$band ne [band_of [expr {$y + $cluster_height - 1}] $bands]} {
            continue
        }
        set free 1
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 && $x + $row_width > $x0 && $y < $y1 && $y + $cluster_height > $y0} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        set column [expr {($x - [$core xMin]) / $grid}]
        set row [expr {($y - [$core yMin]) / $grid}]
        set score 0
        for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
            for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                if {[dict exists $bins $i,$j]} {
                    incr score [dict get $bins $i,$j]
                }
            }
        }
        dict lappend candidates $band [list $score $x $y]
        dict incr band_sites $band
    }
}

# Clusters by band, half by free area and half by the likely registers, at least
# two in every band
set total_sites 0
set total_targets 0
foreach {band low high} $bands {
    if {![dict exists $band_sites $band]} {
        error "spares: band $band has no free site"
    }
    incr total_sites [dict get $band_sites $band]
    if {[dict exists $band_targets $band]} {
        incr total_targets [dict get $band_targets $band]
    }
}
set quotas [dict create]
set assigned 0
foreach {band low high} $bands {
    set targets [expr {[dict exists $band_targets $band] ? [dict get $band_targets $band] : 0}]
    set share [expr {0.5 * [dict get $band_sites $band] / double($total_sites) + 0.5 * $targets / double($total_targets)}]
    set quota [expr {max(2, round($spare_clusters * $share))}]
    dict set quotas $band $quota
    incr assigned $quota
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $quotas] 0]
dict incr quotas $largest [expr {$spare_clusters - $assigned}]

# Highest scores first, no two clusters of a band closer than a spacing that
# shrinks until the band has its quota
set sites {}
foreach {band low high} $bands {
    set quota [dict get $quotas $band]
    set ranked [lsort -integer -index 0 -decreasing [lsort -integer -index 2 [lsort -integer -index 1 [dict get $candidates $band]]]]
    set area [expr {[dict get $band_sites $band] * double($grid) * $grid}]
    set spacing [expr {0.7 * sqrt($area / $quota)}]
    set floor [expr {1.5 * $row_width}]
    while {1} {
        set chosen {}
        foreach candidate $ranked {
            lassign $candidate score x y
            set near 0
            foreach site $chosen {
                if {hypot($x - [lindex $site 1], $y - [lindex $site 2]) < $spacing} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend chosen [list $band $x $y $score]
                if {[llength $chosen] == $quota} {
                    break
                }
            }
        }
        if {[llength $chosen] == $quota || $spacing <= $floor} {
            break
        }
        set spacing [expr {max($floor, 0.85 * $spacing)}]
    }
    if {[llength $chosen] < $quota} {
        error "spares: band $band holds [llength $chosen] of its $quota clusters"
    }
    lappend sites {*}$chosen
}

# Rows by their lower edge, for the orientation
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Cells, ties and their connections
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_names {}
set spare_flops {}
set listing {}
set index 0
foreach site [lsort -integer -index 2 [lsort -integer -index 1 $sites]] {
    lassign $site band x y score
    set prefix [format spare_%02d $index]
    incr index
    set origin_x [expr {$row_base_x + (($x - $row_base_x) / $site_width) * $site_width}]
    set origin_y [expr {$row_base_y + (($y - $row_base_y + $row_height - 1) / $row_height) * $row_height}]

    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set cells [list [[ord::get_db] findMaster sg13g2_tielo] [[ord::get_db] findMaster sg13g2_tiehi] {*}$masters]
    set cursor_x $origin_x
    set cursor_y $origin_y
    set count [dict create]
    foreach master $cells {
        if {$cursor_x + [$master getWidth] > $origin_x + $row_width} {
            set cursor_x $origin_x
            incr cursor_y $row_height
        }
        set kind [regsub {^sg13g2_(.*?)(_1)?$} [$master getName] {\1}]
        dict incr count $kind
        set name ${prefix}_${kind}_[dict get $count $kind]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $row_orient $cursor_y]
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus FIRM
        incr cursor_x [$master getWidth]
        lappend spare_names $name
        lappend listing [format "%-28s %-18s %9.2f %9.2f %s" $name [$master getName] \
            [expr {$cursor_x / double($dbu) - [$master getWidth] / double($dbu)}] [expr {$cursor_y / double($dbu)}] $band]

        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "L_LO"} {
                $iterm connect $low
            } elseif {$pin eq "L_HI"} {
                $iterm connect $high
            } elseif {[$iterm isOutputSignal]} {
                continue
            } elseif {![$master isSequential]} {
                $iterm connect $low
            } else {
                # Spare flops are clocked with the registers, held out of reset, and
                # join the scan chains, so a metal change can use one as it stands.
                switch -- $pin {
                    CLK { $iterm connect $clock_net }
                    RESET_B { $iterm connect $high }
                    SCE { $iterm connect $scan_enable }
                    SCD { }
                    default { $iterm connect $low }
                }
            }
        }
        if {[$master isSequential]} {
            lappend spare_flops $name
        }
    }
}
global_connect

# Flops stay free, because the tree builder stops at a flop that it must not touch
set untouched {}
foreach name $spare_names {
    if {$name ni $spare_flops} {
        lappend untouched $name
    }
}
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets spare_*_low]
set_dont_touch [get_nets spare_*_high]

set file [open $::env(FLOW_OUT)/spare_cells.txt w]
puts $file "# Spare cells: instance, cell, lower left x and y in um, band. Written by flow/spares.tcl."
puts $file [join $listing \n]
close $file
set area 0.0
foreach name $spare_names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "spares: %d clusters, %d cells, %.0f um2" $index [llength $spare_names] $area]
foreach {band low high} $bands {
    puts "spares: $band [dict get $quotas $band] clusters"
}
