# Antennas and filler cells of a routed database
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count

source flow/corners.tcl
source flow/route_clean.tcl

set out $::env(BACKEND_OUT)
set in_db $out/route.odb
if {[info exists ::env(FINISH_FROM)]} {
    set in_db $::env(FINISH_FROM)
}
read_db $in_db
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Antennas on the detailed routes, up to three rounds
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $out/antenna_$round.rpt]
    if {$violations == 0} {
        break
    }
    puts "finish: round $round, $violations antenna violations"
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    global_connect
    route_clean $out/finish_drc_$round.rpt finish
}
if {[check_antennas -report_file $out/antenna.rpt] != 0} {
    puts "finish: antenna violations remain, see antenna.rpt"
}

# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b)
# beside some neighbours
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The route's finish keeps its database for the ECO round, and the ECO's finish
# hands an unfilled database to the fill stage, which writes the final views
if {[info exists ::env(FINISH_FROM)]} {
    write_db $out/unfilled.odb
    write_def $out/unfilled.def
} else {
    write_db $out/routed.odb
}
