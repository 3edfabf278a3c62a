# GDS merge of a DEF with the kit's cell and SRAM layouts
proc merge_gds {def_file gds_file folder} {
    global platform cell_views sram_views line_macro col_macro
    # The cells and SRAMs come from the kit's GDS. The LEF files are named here with
    # full paths, because the layer map's technology would look for them beside the
    # DEF. Pins go on the pin datatype and get labels, which LVS reads as ports.
    set lef_files [list $platform/lef/sg13g2_tech.lef $cell_views/lef/sg13g2_stdcell.lef]
    set gds_files [list $cell_views/gds/sg13g2_stdcell.gds]
    foreach macro [list $line_macro $col_macro] {
        if {[file exists $platform/lef/$macro.lef]} {
            lappend lef_files $platform/lef/$macro.lef
            lappend gds_files $platform/gds/$macro.gds
        } else {
            lappend lef_files $sram_views/lef/$macro.lef
            lappend gds_files $sram_views/gds/$macro.gds
        }
    }
    set merge_script $folder/merge_gds.py
    set merge [open $merge_script w]
    puts $merge {import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.map_file = map_file
lefdef.read_lef_with_def = False
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_fills = True
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.each_child_cell()}

# Cell views from the kit replace the LEF abstracts of the same name, and
# the kit's cells that the design does not use are dropped again
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
top_index = top.cell_index()
for gds in gds_files.split():
    layout.read(gds, gds_options)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_index:
        layout.prune_cell(cell.cell_index(), -1)
top = layout.cell(top_index)

missing = [name for name in masters if layout.cell(name).bbox().empty()]
if missing:
    raise RuntimeError("no GDS for: " + " ".join(sorted(missing)[:20]))

top.name = top_name
layout.write(gds_file)
}
    close $merge
    exec klayout -zz -r $merge_script \
        -rd def_file=$def_file \
        -rd lef_files=[join $lef_files " "] \
        -rd gds_files=[join $gds_files " "] \
        -rd map_file=$platform/sg13g2.map \
        -rd top_name=mvm \
        -rd gds_file=$gds_file >@ stdout 2>@ stderr
}
