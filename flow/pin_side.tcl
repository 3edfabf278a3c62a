# Macro input drivers on the pin side
# A macro strip blocks Metal1 to Metal4, so a driver or repair buffer that lands
# on the far side of the strip from the pins it drives has its wire routed round
# the strip's end (0.61 ns of slew at bank 0 A_DIN[39]). Every driver of a macro
# input, and the buffers and inverters in front of it, is moved to the pin side.

proc pin_side_move {inst macro_box pin_y side} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round(($::macro_halo + 3.0) * $dbu)}]
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {$side eq "below"} {
        if {$y + $height <= [$macro_box yMin]} {
            return 0
        }
        set new_y [expr {[$macro_box yMin] - $gap - $height}]
    } else {
        if {$y >= [$macro_box yMax]} {
            return 0
        }
        set new_y [expr {[$macro_box yMax] + $gap}]
    }
    set new_x [expr {min(max($x, [$macro_box xMin]), [$macro_box xMax] - [[$inst getMaster] getWidth])}]
    $inst setLocation $new_x $new_y
    return 1
}

# A macro input whose net also runs elsewhere (a bus shared by two banks, or a
# repair buffer on the way to another strip) is routed round at least one strip,
# so it gets a buffer of its own on its side. Repair may not take these out.
set ::pin_buffers 0
proc split_shared_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round(($::macro_halo + 3.0) * $dbu)}]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set split 0
    set pin_buffers {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend pins $iterm
                }
            }
        }
        if {[llength $pins] == 0 || $loads < 2} {
            continue
        }
        foreach pin $pins {
            set macro_box [[$pin getInst] getBBox]
            lassign [$pin getAvgXY] found pin_x pin_y
            if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
                set y [expr {[$macro_box yMin] - $gap - [$master getHeight]}]
            } else {
                set y [expr {[$macro_box yMax] + $gap}]
            }
            while {[$block findInst pin_buffer_$::pin_buffers] ne "NULL"} {
                incr ::pin_buffers
            }
            set buffer [odb::dbInst_create $block $master pin_buffer_$::pin_buffers]
            set pin_net [odb::dbNet_create $block pin_net_$::pin_buffers]
            incr split
            $pin disconnect
            $pin connect $pin_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            $buffer setLocation [expr {round($pin_x)}] $y
            $buffer setPlacementStatus PLACED
            lappend pin_buffers [$buffer getName]
        }
    }
    global_connect
    if {[llength $pin_buffers]} {
        set_dont_touch [get_cells $pin_buffers]
    }
    puts "pin side: $split macro pins on shared nets given a buffer of their own"
    return $split
}

proc hold_pin_side {} {
    set block [ord::get_db_block]
    split_shared_pins
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} {
                continue
            }
            if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
                set side below
            } else {
                set side above
            }

            # The driver, then each buffer or inverter in front of it
            # A net that reaches more than one macro, or one that fans out ahead of
            # the pin, is left to buffering
            set visited {}
            set first 1
            while {$net ne "NULL"} {
                set driver NULL
                set loads 0
                set macros 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    } else {
                        incr loads
                        if {[[[$other getInst] getMaster] isBlock]} {
                            incr macros
                        }
                    }
                }
                if {($first && $macros > 1) || (!$first && $loads > 1)} {
                    break
                }
                set first 0
                if {$driver eq "NULL" || [[$driver getMaster] isBlock] || $driver in $visited
                        || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
                    break
                }
                lappend visited $driver
                incr moved [pin_side_move $driver $box $pin_y $side]
                if {![string match {sg13g2_buf*} [[$driver getMaster] getName]]
                        && ![string match {sg13g2_inv*} [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    puts "pin side: $moved drivers of macro inputs moved to the pin side"
    return $moved
}
