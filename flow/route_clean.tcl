# Detailed routes that must close clean

# Faults in a report of detailed_route -output_drc, which is empty when none
# are left
proc route_faults {report} {
    if {![file exists $report]} {
        error "no route report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Every signal net routed again from a new global route, with the route
# stage's layers and reserves. Guides renewed around the old wires send the
# detailed router off with ten times the faults of a first route.
proc route_fresh {report stage} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr nets
    }
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$::max_routing_layer 0.15
    global_route

    # Slew, load and setup on the new global routes, as in the route stage,
    # because a new route takes other detours than the old one
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup
    detailed_placement
    check_placement
    global_connect
    global_route -end_incremental

    detailed_route -output_drc $report -verbose 1
    puts "$stage: $nets nets routed again from a new global route, [route_faults $report] router faults left"
}

# A small change is routed around the wires in place. Where that leaves
# faults, the wires it keeps fence them in, so every net is routed again.
# Only the first ECO round of the gated layout needed that (and its own
# repairs of what the new routes changed).
proc route_clean {report stage} {
    detailed_route -output_drc $report -verbose 1
    set faults [route_faults $report]
    if {$faults > 0} {
        puts "$stage: $faults router faults left around the kept wires"
        route_fresh $report $stage
    }
}
