# Scan enable tree
# Left to repair, scan_en became a chain of about 30 small buffers and 16.5 ns
# from the pin to the farthest flop. Here it gets a tree of clusters of at most
# eight loads, built level by level from the scan enable pins up, and a trunk of
# strong buffers from the pin to the tree's root. Tree nets and buffers are marked
# don't-touch, so that no later repair rebuilds them into a chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm scan_en]
set scan_root [$scan_port getNet]

# Loads behind the buffers and inverter pairs that repair may have added
set loads {}
set stale {}
set pending [list [list $scan_root 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch -glob -- [[$inst getMaster] getName] {
            sg13g2_buf_* { set inverting 0 }
            sg13g2_inv_* { set inverting 1 }
            default {
                if {$inversions % 2} {
                    error "scan enable: [$inst getName] takes an inverted scan_en"
                }
                lappend loads $iterm
                continue
            }
        }
        lappend stale $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend pending [list [$output getNet] [expr {$inversions + $inverting}]]
            }
        }
    }
}
foreach inst $stale {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            set net [$output getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc scan_enable_groups {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {$size * int(ceil([llength $points] / (2.0 * $size)))}]
    concat [scan_enable_groups [lrange $sorted 0 $half-1] $size] \
        [scan_enable_groups [lrange $sorted $half end] $size]
}

proc scan_enable_buffer {name cell x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Tree levels from the loads up
set points {}
foreach iterm $loads {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
}
set load_count [llength $points]
set tree_buffers {}
set level 0
set radius 0.0
proc scan_enable_level_fanout {level} {
    if {$level <= 2} {
        return $::scan_enable_fanout
    } elseif {$level <= 4} {
        return $::scan_enable_upper_fanout
    }
    return $::scan_enable_top_fanout
}
while {[llength $points] > [scan_enable_level_fanout [expr {$level + 1}]]} {
    set cell [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells] - 1)}]]
    incr level
    set next {}
    set index 0
    foreach group [scan_enable_groups $points [scan_enable_level_fanout $level]] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
        set buffer [scan_enable_buffer scan_enable_${level}_$index $cell $x $y]
        incr index
        set net [[$buffer findITerm X] getNet]
        foreach point $group {
            [lindex $point 0] connect $net
            if {$level == 1} {
                set radius [expr {max($radius, hypot([lindex $point 1] - $x, [lindex $point 2] - $y) / $dbu)}]
            }
        }
        lappend next [list [$buffer findITerm A] $x $y]
        lappend tree_buffers $buffer
    }
    puts "scan enable: level $level, $index $cell"
    set points $next
}

# Root at the centre of the top level
set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points])}]
set root [scan_enable_buffer scan_enable_root $scan_enable_trunk_cell $x $y]
foreach point $points {
    [lindex $point 0] connect [[$root findITerm X] getNet]
}
lappend tree_buffers $root

# Trunk from the pin, down from the north edge and then across to the root, with a
# buffer at the pin and one every trunk step
set core [$block getCoreArea]
set pin_box [$scan_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 5 * $dbu)}]
set down [expr {abs($pin_y - $y)}]
set across [expr {abs($pin_x - $x)}]
set trunk_length [expr {$down + $across}]
set step [expr {$scan_enable_trunk_step * $dbu}]
set stages [expr {int(ceil($trunk_length / $step))}]
set driven [$root findITerm A]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set along [expr {$stage * $trunk_length / $stages}]
    if {$along <= $down} {
        set trunk_x $pin_x
        set trunk_y [expr {$pin_y + ($y < $pin_y ? -$along : $along)}]
    } else {
        set trunk_x [expr {$pin_x + ($x < $pin_x ? -1 : 1) * ($along - $down)}]
        set trunk_y $y
    }
    set buffer [scan_enable_buffer scan_enable_trunk_$stage $scan_enable_trunk_cell $trunk_x $trunk_y]
    $driven connect [[$buffer findITerm X] getNet]
    set driven [$buffer findITerm A]
    lappend tree_buffers $buffer
}
$driven connect $scan_root

set_dont_touch [get_cells [lmap buffer $tree_buffers {$buffer getName}]]
set_dont_touch [get_nets [concat [list [$scan_root getName]] [lmap buffer $tree_buffers {[[$buffer findITerm X] getNet] getName}]]]
global_connect
puts [format "scan enable: %d loads, %d levels and a trunk of %d over %.0f um, %d buffers, %d old buffers removed,\
    widest leaf %.0f um" $load_count $level $stages [expr {$trunk_length / $dbu}] [llength $tree_buffers] \
    [llength $stale] $radius]
