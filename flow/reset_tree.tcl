# Reset distribution trees
# Each synchronized reset reaches about 13,000 reset pins. Left to slew repair and
# setup repair, its buffers form chains of up to 60 cells (recovery missed by
# 0.27 ns), so the buffers behind each reset root are replaced by a tree of
# clusters of at most eight loads, built level by level from the loads up.

proc reset_is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

# Loads of a net behind its buffers, and the buffers themselves
proc reset_loads {net loads_name buffers_name} {
    upvar 1 $loads_name loads $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        # A buffer that drives a port is a load: removing it would leave the
        # port without a driver
        if {[reset_is_buffer $inst] && [llength [[[$inst findITerm X] getNet] getBTerms]] == 0} {
            lappend buffers $inst
            reset_loads [[$inst findITerm X] getNet] loads buffers
        } else {
            lappend loads $iterm
        }
    }
}

# Groups of at most eight, split along the longer side of their box
proc reset_groups {points {size 8}} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {$size * int(ceil([llength $points] / (2.0 * $size)))}]
    concat [reset_groups [lrange $sorted 0 $half-1] $size] [reset_groups [lrange $sorted $half end] $size]
}

proc build_reset_tree {root} {
    set block [ord::get_db_block]
    set loads {}
    set buffers {}
    reset_loads $root loads buffers
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }

    set points {}
    foreach iterm $loads {
        $iterm disconnect
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    # Leaves of eight loads, and above them groups of four buffers on strong cells:
    # these nets are kept from placement on, and with eight buf_8 loads a net
    # between leaf buffers reached 0.75 ns of slew on the routed 2.2 layout,
    # over the 0.6 ns data limit
    set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
    set upper_master [[ord::get_db] findMaster sg13g2_buf_16]
    set level 0
    set cells 0
    while {[llength $points] > ($level == 0 ? 8 : 4)} {
        incr level
        set next {}
        set index 0
        set master [expr {$level == 1 ? $leaf_master : $upper_master}]
        foreach group [reset_groups $points [expr {$level == 1 ? 8 : 4}]] {
            set name ${level}_$index
            incr index
            set buffer [odb::dbInst_create $block $master reset_buffer_[$root getName]_$name]
            set net [odb::dbNet_create $block reset_net_[$root getName]_$name]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point iterm x y
                $iterm connect $net
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {round($sum_x / [llength $group])}]
            set y [expr {round($sum_y / [llength $group])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr cells
        }
        set points $next
    }
    foreach point $points {
        [lindex $point 0] connect $root
    }
    puts "reset tree: [$root getName] drives [llength $loads] loads through $cells buffers in $level levels,\
        [llength $buffers] old buffers removed"
}

# Roots are the nets of the reset synchronizers' outputs, found from a register's
# reset pin back through its buffers
proc reset_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        set net [$pin getNet]
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![reset_is_buffer $driver]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ni $roots} {
            lappend roots $net
        }
    }
    return $roots
}

foreach root [reset_roots] {
    # Registers without a reset have their reset pins tied high, and that tie
    # net, shared with constant outputs, is no reset to build a tree for
    set tied 0
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        continue
    }
    set loads {}
    set buffers {}
    reset_loads $root loads buffers
    if {[llength $loads] > 64} {
        build_reset_tree $root
    }
}
global_connect
