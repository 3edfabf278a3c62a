# Arcs of the scan ports in a shift-mode timing model
# tclsh scripts/scan_arcs.tcl MODEL REPORT PORT...
lassign $argv model report_file
set ports [lrange $argv 2 end]
if {![llength $ports]} {
    puts "scan arcs: FAIL, no scan ports named"
    exit 1
}

# Pin name to the text of its group
set handle [open $model]
set pins [dict create]
set pin ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
        set pin $name
    }
    if {$pin ne ""} {
        dict append pins $pin "$line\n"
    }
}
close $handle

set report [open $report_file w]
puts $report "# Arcs of the scan ports in $model, written by scripts/scan_arcs.tcl"
set total 0
set faults 0
foreach port [lsort -dictionary $ports] {
    if {![dict exists $pins $port]} {
        puts $report [format "%-14s missing" $port]
        incr faults
        continue
    }
    set text [dict get $pins $port]
    set count [regexp -all {timing\s*\(\s*\)} $text]
    set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {related_pin : "([^"]+)"} $text] {set clock}]]
    puts $report [format "%-14s %2d  %s" $port $count $clocks]
    incr total $count

    # Shift runs both clocks at 25 MHz, and every scan port is timed against one
    if {$count == 0 || [llength [lsearch -all -inline -not -regexp $clocks {^(core|ring)_clk$}]]} {
        incr faults
    }
}
puts $report "scan arcs $total"
close $report

if {$faults} {
    puts "scan arcs: FAIL, $faults of [llength $ports] scan ports have no arc or one not at a shift clock, see $report_file"
    exit 1
}
puts "scan arcs: $total on [llength $ports] scan ports, PASS"
