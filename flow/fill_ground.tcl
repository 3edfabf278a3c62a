# Parasitics of the filled layout, fill-blind and fill-aware
#
# The extractor takes its surroundings from signal wires, supply wires and cell
# shapes and skips the DEF's fill, so the final layout extracts as if unfilled.
# A copy in which every fill shape is a VSS supply wire gives the fill-aware
# extraction. The copy stays in its own folder, and sign-off never reads it.
source flow/settings.tcl
if {[info exists ::env(BACKEND_THREADS)]} {
    set thread_count $::env(BACKEND_THREADS)
}
set_thread_count $thread_count
source flow/extract.tcl

set out $::env(BACKEND_OUT)
set views $out/views
read_db $out/final.odb
set block [ord::get_db_block]

# Fill-blind extraction of the final layout
file mkdir $views/unfilled
extract_nominal $views/unfilled
puts "fill ground: fill-blind extraction of $out/final.odb in $views/unfilled"

# Fill as ground
set vss [$block findNet VSS]
if {$vss eq "NULL" || [$vss getSigType] ne "GROUND"} {
    error "fill ground: no ground net VSS"
}
set fills [$block getFills]
if {![llength $fills]} {
    error "fill ground: $out/final.odb holds no fill"
}
# The DEF writer draws a supply wire as a path on its centre line, which needs
# one side of even length in database units, so a shape odd in both loses one
# unit (1 nm) at its right edge
set swire [odb::dbSWire_create $vss ROUTED]
set counts [dict create]
set trimmed 0
foreach fill $fills {
    set layer [$fill getTechLayer]
    set box [$fill getRect]
    set x_max [$box xMax]
    if {([$box dx] % 2) && ([$box dy] % 2)} {
        incr x_max -1
        incr trimmed
    }
    odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] $x_max [$box yMax] STRIPE
    dict incr counts [$layer getName]
    odb::dbFill_destroy $fill
}
if {[llength [$block getFills]]} {
    error "fill ground: [llength [$block getFills]] fill shapes left after the copy"
}
dict for {layer count} $counts {
    puts [format "fill ground: %-10s %7d fill shapes as VSS supply wires" $layer $count]
}
puts "fill ground: $trimmed shapes odd in both sides trimmed by one database unit"

# Fill-aware extraction of the copy
file mkdir $views/ground
extract_nominal $views/ground fill_ground.def
puts "fill ground: fill-aware extraction of $views/ground/fill_ground.def"

# Corner scales of sign-off, 12% more capacitance at the slow corner and 12% less
# at the fast one. The fill-aware SPEF is the hand-off one.
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    exec python3 scripts/scale_spef.py $views/ground/nominal.spef $views/mvm_$corner.spef $scale >@ stdout
    exec python3 scripts/scale_spef.py $views/unfilled/nominal.spef $views/mvm_${corner}_unfilled.spef $scale >@ stdout
}
