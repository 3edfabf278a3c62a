# Deletes every fill shape on the layers that a metal-only change will route.
# The change then routes, and the fill stage fills those layers again with
# FILL_LAYERS set to them, so every other layer keeps its fill exactly.
source flow/settings.tcl
set_thread_count $thread_count

read_db $::env(FILL_FROM)
set block [ord::get_db_block]
set layers $::env(FILL_LAYERS)

set deleted 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $layers} {
        odb::dbFill_destroy $fill
        incr deleted
    }
}
puts "fill clear: $deleted shapes deleted on [join $layers {, }]"
write_db $::env(FILL_OUT)
