# Pins of the hand-off views against each other: abstract, timing model, netlist and pin order
# usage: TECH_LEF=.. PIN_LEF=.. PIN_LIB=.. PIN_NETLIST=.. PIN_LIST=.. openroad -no_init -exit scripts/compare_pins.tcl

set name "pin comparison"
set block mvm
set supply_layer TopMetal1
set supply_ports_per_edge 5
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set chip_layers {TopMetal2}

proc fail {message} {
    puts "$::name FAIL: $message"
    exit 1
}

foreach variable {TECH_LEF PIN_LEF PIN_LIB PIN_NETLIST PIN_LIST} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
    if {![file exists $::env($variable)]} {
        fail "$::env($variable) is missing"
    }
}

set problems {}
proc disagree {message} {
    lappend ::problems $message
}

# Bits of a port from its range, msb first
proc bits {port msb lsb} {
    if {$msb eq ""} {
        return [list $port]
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set names {}
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

# Netlist: the module header and its port declarations
set netlist_ports [dict create]
set file [open $::env(PIN_NETLIST)]
set in_header 0
set header_done 0
while {[gets $file line] >= 0} {
    if {!$in_header} {
        if {[regexp "^\\s*module\\s+$block\\s*\\(" $line]} {
            set in_header 1
        }
        continue
    }
    if {!$header_done} {
        if {[string first ");" $line] >= 0} {
            set header_done 1
        }
        continue
    }
    if {[string trim $line] eq ""} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$} $line \
        -> direction msb lsb port]} {
        break
    }
    dict set netlist_ports $port [list $direction $msb $lsb]
}
close $file
if {![dict size $netlist_ports]} {
    fail "$::env(PIN_NETLIST) has no module $block with port declarations"
}

# Timing model: ports, buses and their member order
read_liberty $::env(PIN_LIB)
set cells [get_lib_cells -quiet */$block]
if {[llength $cells] != 1} {
    fail "$::env(PIN_LIB) holds [llength $cells] cells named $block"
}
set library_ports [dict create]
set library_supplies [dict create]
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {[$port is_pwr_gnd]} {
        dict set library_supplies [$port name] $direction
        continue
    }
    set msb ""
    set lsb ""
    if {[$port is_bus]} {
        if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb]} {
            disagree "[$port name]: timing model gives the bus as [$port bus_name]"
        }
        set members {}
        set iterator [$port member_iterator]
        while {[$iterator has_next]} {
            lappend members [[$iterator next] name]
        }
        $iterator finish
        if {$members ne [bits [$port name] $msb $lsb]} {
            disagree "[$port name]: timing model's members do not run from bit $msb to bit $lsb"
        }
    }
    dict set library_ports [$port name] [list $direction $msb $lsb]
}
$ports finish

# Abstract: pins, their shapes on the outline and the obstructions
read_lef $::env(TECH_LEF)
read_lef $::env(PIN_LEF)
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    fail "$::env(PIN_LEF) has no macro $block"
}
set width [$master getWidth]
set height [$master getHeight]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc shape_edge {box} {
    set touching {}
    if {[$box yMin] == 0} {
        lappend touching south
    }
    if {[$box xMax] == $::width} {
        lappend touching east
    }
    if {[$box yMax] == $::height} {
        lappend touching north
    }
    if {[$box xMin] == 0} {
        lappend touching west
    }
    return $touching
}

set abstract_bits [dict create]
set abstract_supply_shapes [dict create]
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set edges [shape_edge $box]
            if {[llength $edges] != 1} {
                disagree "$pin: a shape on [[$box getTechLayer] getName] touches [llength $edges] edges of the outline"
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            lappend shapes [list [lindex $edges 0] [[$box getTechLayer] getName] $x $y]
        }
    }
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
        dict set abstract_supply_shapes $pin [list $use [$mterm getIoType] $shapes]
        continue
    }
    if {[llength $shapes] != 1} {
        disagree "$pin: abstract gives [llength $shapes] shapes on the outline, not one"
    }
    dict set abstract_bits $pin [list [string tolower [$mterm getIoType]] [lindex $shapes 0]]
}

# Names, directions and bus order of the three views
dict for {port entry} $netlist_ports {
    lassign $entry direction msb lsb
    if {![dict exists $library_ports $port]} {
        disagree "$port: in the netlist, not in the timing model"
    } else {
        lassign [dict get $library_ports $port] library_direction library_msb library_lsb
        if {$library_direction ne $direction} {
            disagree "$port: $direction in the netlist, $library_direction in the timing model"
        }
        if {$library_msb ne $msb || $library_lsb ne $lsb} {
            disagree "$port: \[$msb:$lsb\] in the netlist, \[$library_msb:$library_lsb\] in the timing model"
        }
    }
    foreach bit [bits $port $msb $lsb] {
        if {![dict exists $abstract_bits $bit]} {
            disagree "$bit: in the netlist, not in the abstract"
            continue
        }
        set abstract_direction [lindex [dict get $abstract_bits $bit] 0]
        if {$abstract_direction ne $direction} {
            disagree "$bit: $direction in the netlist, $abstract_direction in the abstract"
        }
    }
}
dict for {port entry} $library_ports {
    if {![dict exists $netlist_ports $port]} {
        disagree "$port: in the timing model, not in the netlist"
    }
}
set netlist_bits [dict create]
dict for {port entry} $netlist_ports {
    lassign $entry direction msb lsb
    foreach bit [bits $port $msb $lsb] {
        dict set netlist_bits $bit $direction
    }
}
dict for {bit entry} $abstract_bits {
    if {![dict exists $netlist_bits $bit]} {
        disagree "$bit: in the abstract, not in the netlist"
    }
}

# Supply pins: five ports of each net on the north and on the south edge
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $abstract_supply_shapes $net]} {
        disagree "$net: no supply pin in the abstract"
        continue
    }
    lassign [dict get $abstract_supply_shapes $net] abstract_use direction shapes
    if {$abstract_use ne $use || $direction ne "INOUT"} {
        disagree "$net: abstract gives USE $abstract_use DIRECTION $direction"
    }
    foreach edge {north south} {
        set count 0
        foreach shape $shapes {
            lassign $shape shape_edge layer
            if {$layer ne $supply_layer} {
                disagree "$net: a port on $layer, not $supply_layer"
            } elseif {$shape_edge eq $edge} {
                incr count
            }
        }
        if {$count != $supply_ports_per_edge} {
            disagree "$net: $count ports on the $edge edge, not $supply_ports_per_edge"
        }
    }
    if {[llength $shapes] != 2 * $supply_ports_per_edge} {
        disagree "$net: [llength $shapes] ports in all"
    }
    if {[dict exists $library_supplies $net]} {
        set expected [string tolower $use]
        if {[dict get $library_supplies $net] ne $expected} {
            disagree "$net: [dict get $library_supplies $net] in the timing model"
        }
    }
}

# Obstructions over the whole outline on the block's layers, none on the chip's
set covered [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $chip_layers} {
        disagree "obstruction on $layer, which the chip routes over the block"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered $layer 1
    }
}
foreach layer $obstructed_layers {
    if {![dict exists $covered $layer]} {
        disagree "no obstruction over the outline on $layer"
    }
}

# Pin order file: every shape of the abstract at its edge, layer and position
set listed [dict create]
set file [open $::env(PIN_LIST)]
while {[gets $file line] >= 0} {
    if {[string index [string trim $line] 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 8} {
        fail "$::env(PIN_LIST): unparsed line: $line"
    }
    lassign $line edge order pin direction use layer x y
    dict lappend listed $pin [list $edge $layer $x $y]
}
close $file
proc near {a b} {
    expr {abs([lindex $a 2] - [lindex $b 2]) < 0.001 && abs([lindex $a 3] - [lindex $b 3]) < 0.001}
}
set abstract_shapes [dict create]
dict for {bit entry} $abstract_bits {
    dict set abstract_shapes $bit [lrange $entry 1 end]
}
dict for {net entry} $abstract_supply_shapes {
    dict set abstract_shapes $net [lindex $entry 2]
}
dict for {pin shapes} $abstract_shapes {
    if {![dict exists $listed $pin]} {
        disagree "$pin: in the abstract, not in the pin order"
        continue
    }
    set rows [dict get $listed $pin]
    if {[llength $rows] != [llength $shapes]} {
        disagree "$pin: [llength $shapes] shapes in the abstract, [llength $rows] lines in the pin order"
        continue
    }
    foreach shape $shapes {
        set found 0
        foreach row $rows {
            if {[lrange $row 0 1] eq [lrange $shape 0 1] && [near $row $shape]} {
                set found 1
            }
        }
        if {!$found} {
            disagree "$pin: abstract shape [lindex $shape 0] [lindex $shape 1] at [lindex $shape 2] [lindex $shape 3] is not in the pin order"
        }
    }
}
dict for {pin rows} $listed {
    if {![dict exists $abstract_shapes $pin]} {
        disagree "$pin: in the pin order, not in the abstract"
    }
}

foreach problem $problems {
    puts "$name: $problem"
}
set summary "[dict size $netlist_ports] ports ([dict size $netlist_bits] bits) in the netlist,\
    [dict size $library_ports] in [file tail $::env(PIN_LIB)], [dict size $abstract_bits] signal pins and\
    [dict size $abstract_supply_shapes] supply pins in [file tail $::env(PIN_LEF)]"
if {[llength $problems]} {
    fail "[llength $problems] [expr {[llength $problems] == 1 ? "disagreement" : "disagreements"}]; $summary"
}
puts "$name PASS: $summary, all alike"
