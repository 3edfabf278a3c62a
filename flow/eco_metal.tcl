# Metal-only ECO of release 1.2 on the finished database of release 1.1
#
# Done on the ring side of the memory BIST is taken from done_seen, which the
# edge that loads the fail bits sets, and busy is widened by done_ring and not
# done_seen to cover the edge in between. One existing NAND input moves, and an
# inverter and an AOI gate come from the spare cluster nearest the gates.
# No cell is added, removed, moved or resized, and fill stays as it is.
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

source flow/corners.tcl

set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
file mkdir $out
read_db $base/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lookups by name and by connection
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc only {items what} {
    if {[llength $items] != 1} {
        error "eco: expected one $what, found [llength $items]"
    }
    return [lindex $items 0]
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ring-side BIST status nets
set done_ring [net_named u_control.u_bist_ring.u_done_sync.q]
set done_seen [net_named u_control.u_bist_ring.done_seen]
set busy_ring [net_named u_control.u_bist_ring.u_busy_sync.q]
set acknowledge [net_named u_control.u_bist_ring.u_acknowledge_sync.q]
set request [net_named u_control.u_bist_ring.start_request]

# done = done_ring & ~starting, as a NAND of done_ring and the NOR of the
# start request and the synchronized acknowledge
set done_pin {}
foreach iterm [loads_of $done_ring] {
    if {[string match sg13g2_nand2_* [master_of $iterm]]} {
        set gate [$iterm getInst]
        set other [expr {[$iterm getMTerm] eq [[pin_of $gate A] getMTerm] ? "B" : "A"}]
        set not_starting [[pin_of $gate $other] getNet]
        set starting_gate [[driver_of $not_starting] getInst]
        set inputs [lsort [list [[[pin_of $starting_gate A] getNet] getName] [[[pin_of $starting_gate B] getNet] getName]]]
        if {[string match sg13g2_nor2_* [[$starting_gate getMaster] getName]] &&
            $inputs eq [lsort [list [$acknowledge getName] [$request getName]]]} {
            lappend done_pin $iterm
        }
    }
}
set done_pin [only $done_pin "NAND of done_ring and not starting"]
set done_gate [$done_pin getInst]

# not busy = NOR of busy_ring, the acknowledge and the request
set busy_gates {}
foreach iterm [loads_of $busy_ring] {
    set inst [$iterm getInst]
    if {[string match sg13g2_nor3_* [[$inst getMaster] getName]]} {
        set inputs {}
        foreach pin {A B C} {
            lappend inputs [[[pin_of $inst $pin] getNet] getName]
        }
        if {[lsort $inputs] eq [lsort [list [$busy_ring getName] [$acknowledge getName] [$request getName]]]} {
            lappend busy_gates $inst
        }
    }
}
set busy_gate [only $busy_gates "NOR of the busy terms"]
set not_busy [[pin_of $busy_gate Y] getNet]
set not_busy_loads [loads_of $not_busy]

# not done_seen, from the inverter that the fail load already uses
set inverters {}
foreach iterm [loads_of $done_seen] {
    if {[string match sg13g2_inv_* [master_of $iterm]]} {
        lappend inverters [$iterm getInst]
    }
}
set not_done_seen [[pin_of [only $inverters "inverter of done_seen"] Y] getNet]

# Nearest spare cluster with a free inverter and AOI gate
set touched_insts [list $done_gate $busy_gate]
foreach iterm $not_busy_loads {
    lappend touched_insts [$iterm getInst]
}
set sum_x 0
set sum_y 0
foreach inst $touched_insts {
    lassign [inst_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $touched_insts]}]
set centre_y [expr {$sum_y / [llength $touched_insts]}]
set best {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_\d+)_a21oi_1$} $name -> cluster]} {
        continue
    }
    set inverter [$block findInst ${cluster}_inv_1]
    set low [$block findNet ${cluster}_low]
    if {$inverter eq "NULL" || $low eq "NULL"} {
        continue
    }
    if {[[[pin_of $inst A1] getNet] getName] ne [$low getName] || [[pin_of $inst Y] getNet] ne "NULL"} {
        continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cluster $inst $inverter $low]
    }
}
if {$best eq {}} {
    error "eco: no free spare cluster"
}
lassign $best distance cluster spare_aoi spare_inverter spare_low
puts [format "eco: spare cluster %s, %.1f um from the gates" $cluster [expr {double($distance) / $dbu}]]

# Slack through the nets that change, before the edit, on the extracted wires
set parasitics $out/parasitics
file mkdir $parasitics
proc report_touched {nets file_name} {
    set file [open $file_name w]
    foreach net $nets {
        foreach {kind corner} {max slow min fast} {
            set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $kind -scene $corner]
            if {[llength $paths] == 0} {
                puts $file [format "%-44s %s %s none" [$net getName] $kind $corner]
            } else {
                puts $file [format "%-44s %s %s %.3f" [$net getName] $kind $corner [get_property [lindex $paths 0] slack]]
            }
        }
    }
    close $file
}
extract_corners $parasitics
set watched [list $done_ring $done_seen $not_done_seen $not_busy]
report_touched $watched $out/eco_metal_before.rpt

# The edit
global_route -start_incremental
set changed [dict create]
foreach net [list $done_ring $done_seen $not_done_seen $not_busy $spare_low] {
    dict set changed [$net getName] $net
}
foreach inst [list $spare_aoi $spare_inverter] {
    $inst setDoNotTouch 0
}
$spare_low setDoNotTouch 0

proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    set line [format "%s/%s from %s to %s" [$inst getName] [[$iterm getMTerm] getName] $old_name [$net getName]]
    lappend ::moved_pins $line
    puts "eco: $line"
}
set ::moved_pins {}

# done from done_seen
reconnect $done_pin $done_seen

# busy = starting | busy_ring | (done_ring & ~done_seen): the spare inverter
# turns not busy into busy, and the spare AOI gives not busy again with the
# new term
set busy_net [odb::dbNet_create $block u_control.u_bist_ring.eco_busy]
set not_busy_new [odb::dbNet_create $block u_control.u_bist_ring.eco_busy_n]
dict set changed [$busy_net getName] $busy_net
dict set changed [$not_busy_new getName] $not_busy_new
reconnect [pin_of $spare_inverter A] $not_busy
reconnect [pin_of $spare_inverter Y] $busy_net
reconnect [pin_of $spare_aoi A1] $done_ring
reconnect [pin_of $spare_aoi A2] $not_done_seen
reconnect [pin_of $spare_aoi B1] $busy_net
reconnect [pin_of $spare_aoi Y] $not_busy_new
foreach iterm $not_busy_loads {
    reconnect $iterm $not_busy_new
}

# Only the nets whose pins changed lose their wires
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The new wires keep to Metal2 and Metal3, one layer in each direction, so
# that only those two metal masks and the first two via masks change
set_routing_layers -signal Metal2-Metal3
global_route -end_incremental
detailed_route -output_drc $out/eco_metal_drc.rpt -verbose 1 -first_nets [lsort [dict keys $changed]]
puts "eco: [dict size $changed] nets routed again: [lsort [dict keys $changed]]"

# Record of the change
set record [open $out/eco_metal.txt w]
puts $record "# Metal-only ECO of release 1.2: spare cells used and nets changed. Written by flow/eco_metal.tcl."
puts $record "cluster $cluster"
foreach inst [list $spare_inverter $spare_aoi] {
    lassign [$inst getLocation] x y
    puts $record [format "spare %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach line $::moved_pins {
    puts $record "pin $line"
}
foreach name [lsort [dict keys $changed]] {
    puts $record "net $name"
}
close $record

# Timing on the new wires
extract_corners $parasitics
report_touched [concat $watched [list $busy_net $not_busy_new]] $out/eco_metal_after.rpt
set report [open $out/eco_metal_timing.rpt w]
puts $report [format "setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
report_check_types -max_slew -max_capacitance -violators >> $out/eco_metal_timing.rpt

write_db $out/eco_metal.odb
