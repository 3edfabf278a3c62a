# Capture and launch registers beside their macros. The SRAM's clock-to-output
# leaves about 1.5 ns of the core period, so every register that a macro output
# reaches through at most a few cells is held to a strip along the macro's pin edge,
# in the channel. The registers that drive its inputs go there too, because one left
# across the strip drives its pin through a wire round the strip's end.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fenced 0

# Macros that a register's output reaches through at most a few cells
proc launch_macros {register} {
    set macros {}
    set front {}
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < $::capture_depth && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    lappend macros [$inst getName]
                } elseif {![$master isSequential]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    llength [lsort -unique $macros]
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }

    # Registers within a few cells of the data outputs
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set captures {}
    for {set depth 0} {$depth < $capture_depth && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set captures [$inst getName] $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }

    # Registers that launch into the macro's inputs through at most a few cells.
    # One that also reaches another macro stays free, since its pins get a buffer
    # of their own on each side.
    set front {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
                && ![string match *CLK [[$iterm getMTerm] getName]]} {
            lappend front $net
        }
    }
    for {set depth 0} {$depth < $capture_depth && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[launch_macros $inst] == 1} {
                        dict set captures [$inst getName] $inst
                    }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    foreach name [dict keys $captures] {
        if {[info exists held($name)]} {
            dict unset captures $name
        } else {
            set held($name) 1
        }
    }
    if {![dict size $captures]} {
        continue
    }

    # A strip along the pin edge, deep enough for the registers at half density
    set area 0.0
    foreach inst [dict values $captures] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set box [$macro getBBox]
    set row_height [expr {round(3.78 * $dbu)}]
    set rows [expr {max(2, int(ceil($area / $capture_density / [$box dx] / $row_height)))}]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$macro getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $rows * $row_height}]
    } else {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $rows * $row_height}]
    }
    set region [odb::dbRegion_create $block "capture.[$macro getName]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    foreach inst [dict values $captures] {
        $region addInst $inst
    }
    incr fenced [dict size $captures]
}
puts "capture: $fenced capture and launch registers held beside their macros"
