# Drivers of kept nets
# The reset and scan enable trees are kept from placement on, so no repair
# touches them. A tree buffer whose net is over the data slew limit on the
# routed wires, less the repair's 10% margin, takes the next stronger cell,
# which keeps the tree's shape and only speeds the recovery paths (26 pins up
# to 0.89 ns on the first gated 2.2 layout, run r64). A net whose driver is
# already the strongest cell usually runs round a bank strip, so the half of
# its loads away from the driver gets a strong buffer of its own at their
# middle, driven from the same net.
set kept_slew_most [expr {$data_slew_limit * (1.0 - $limit_margin / 100.0)}]
set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 \
    sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set strongest sg13g2_buf_16
set splits 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    set split_nets {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] || [$net getSigType] ni {SIGNAL RESET SCAN}} {
            continue
        }
        set driver NULL
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver eq "NULL" || $worst <= $kept_slew_most} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[dict exists $stronger $master]} {
            lappend drivers $driver
        } elseif {$master eq $strongest} {
            lappend split_nets [list $net $driver]
        }
    }
    puts [format "eco: kept nets, pass %d, %d drivers over %.2f ns take a stronger cell, %d nets split" \
        $pass [llength $drivers] $kept_slew_most [llength $split_nets]]
    if {[llength $drivers] == 0 && [llength $split_nets] == 0} {
        break
    }
    set before [cell_places]
    global_route -start_incremental
    foreach driver $drivers {
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster [dict get $stronger [[$driver getMaster] getName]]]
        $driver setDoNotTouch $kept
    }
    foreach item $split_nets {
        lassign $item net driver
        lassign [[$driver findITerm A] getAvgXY] found driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            }
        }
        set far [lrange [lsort -real -decreasing -index 3 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        if {[llength $far] == 0} {
            continue
        }
        incr splits
        # The database refuses a new connection to a kept net or a kept cell,
        # so the net and the loads that move are opened for the split and kept
        # again after it
        $net setDoNotTouch 0
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $strongest] kept_split_$splits]
        set far_net [odb::dbNet_create $block kept_split_net_$splits]
        $far_net setSigType [$net getSigType]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $far_net
        set sum_x 0
        set sum_y 0
        foreach load $far {
            lassign $load iterm x y
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $far_net
            $inst setDoNotTouch $kept
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 1
        $far_net setDoNotTouch 1
    }
    detailed_placement
    check_placement
    global_connect
    reroute_changed $before $out/eco_drc.rpt
    extract_corners $parasitics
}

