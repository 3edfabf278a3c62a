#!/usr/bin/env python3
"""Small block GDS and LEF for the hand-off GDS checks, and bad copies of it with one fault each.

usage: write_cases.py base KIT_GDS OUT_DIR
       write_cases.py bad GOOD_GDS OUT_DIR
"""

import os
import sys

import klayout.db as db

TOP = "mvm"
WIDTH = 40.0
HEIGHT = 30.0
CELLS = ("sg13g2_inv_1", "sg13g2_buf_1")

# Pins as the abstract gives them: name, layer, GDS layer, rectangle in um
PINS = (
    ("din[0]", "Metal3", 30, (0.0, 10.0, 0.5, 10.2)),
    ("dout", "Metal4", 50, (20.0, 0.0, 20.2, 0.6)),
    ("VDD", "TopMetal1", 126, (5.0, 0.0, 11.0, 4.0)),
    ("VSS", "TopMetal1", 126, (25.0, 0.0, 31.0, 4.0)),
)
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

# Fill on the kit's fill datatype, two squares on each filled layer. The
# checks take the buffer as a macro, whose outline must stay free of fill.
FILL_LAYERS = (8, 10, 30, 50, 67, 126)
FILL_DATATYPE = 22
FILL_SQUARES = ((2.0, 20.0, 4.0, 22.0), (26.0, 24.0, 28.0, 26.0))
MACRO = "sg13g2_buf_1"


def box(layout, rect):
    return db.DBox(*rect).to_itype(layout.dbu)


def shift(layout, x, y):
    return db.Trans(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))


def write_base(kit_gds, out_dir):
    layout = db.Layout()
    layout.read(kit_gds)
    top = layout.create_cell(TOP)
    layer = lambda number, datatype=0: layout.layer(number, datatype)

    # Two kit cells in a row
    for column, name in enumerate(CELLS):
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"{kit_gds} has no cell {name}")
        top.insert(db.CellInstArray(cell.cell_index(), shift(layout, 10.0 + 10.0 * column, 10.08)))

    # Via cell as the DEF reader writes it, placed along a Metal2 wire
    via = layout.create_cell("VIA_Via1_XY")
    via.shapes(layer(8)).insert(box(layout, (-0.13, -0.19, 0.13, 0.19)))
    via.shapes(layer(19)).insert(box(layout, (-0.095, -0.095, 0.095, 0.095)))
    via.shapes(layer(10)).insert(box(layout, (-0.19, -0.13, 0.19, 0.13)))
    for x in (12.0, 18.0, 24.0):
        top.insert(db.CellInstArray(via.cell_index(), shift(layout, x, 15.0)))
    top.shapes(layer(10)).insert(box(layout, (11.8, 14.9, 24.2, 15.1)))

    # Pins with their wires and labels
    for name, _, number, rect in PINS:
        shape = box(layout, rect)
        top.shapes(layer(number)).insert(shape)
        top.shapes(layer(number, PIN_DATATYPE)).insert(shape)
        top.shapes(layer(number, LABEL_DATATYPE)).insert(db.Text(name, db.Trans(shape.center() - db.Point())))
    top.shapes(layer(189, 4)).insert(box(layout, (0.0, 0.0, WIDTH, HEIGHT)))

    # Fill
    for number in FILL_LAYERS:
        for square in FILL_SQUARES:
            top.shapes(layer(number, FILL_DATATYPE)).insert(box(layout, square))

    for cell in list(layout.top_cells()):
        if cell.name != TOP:
            layout.prune_cell(cell.cell_index(), -1)
    os.makedirs(out_dir, exist_ok=True)
    layout.write(os.path.join(out_dir, "plain.gds"))

    # Abstract
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {TOP}", f"  FOREIGN {TOP} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for name, layer_name, _, rect in PINS:
        use = "POWER" if name == "VDD" else "GROUND" if name == "VSS" else "SIGNAL"
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer_name} ;",
                  "        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer_name in OBSTRUCTED:
        lines += [f"    LAYER {layer_name} ;", f"     RECT  0 0 {WIDTH:g} {HEIGHT:g} ;"]
    lines += ["  END", f"END {TOP}", "END LIBRARY", ""]
    with open(os.path.join(out_dir, "mvm.lef"), "w") as lef:
        lef.write("\n".join(lines))


def edited(good_gds, out_dir, case, edit):
    layout = db.Layout()
    layout.read(good_gds)
    edit(layout, layout.cell(TOP))
    layout.write(os.path.join(out_dir, f"{case}.gds"))


def first_shape(cell, index):
    return next(iter(cell.shapes(index).each()))


def move_kit_shape(layout, top):
    # One Metal1 shape of the inverter 50 nm to the right
    cell = layout.cell("sg13g2_inv_1")
    shape = first_shape(cell, layout.layer(8, 0))
    shape.transform(shift(layout, 0.05, 0.0))


def move_label(layout, top, name="din[0]"):
    index = layout.layer(30, LABEL_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.text.string == name:
            shape.transform(shift(layout, 2.0, 0.0))


def rename_label(layout, top):
    index = layout.layer(50, LABEL_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.text.string == "dout":
            text = shape.text
            text.string = "dout_n"
            shape.text = text


def metal_outside(layout, top):
    # A Metal5 bar that runs 5 um past the east edge
    top.shapes(layout.layer(67, 0)).insert(box(layout, (30.0, 20.0, WIDTH + 5.0, 20.4)))


def fill_on_drawing(layout, top):
    # Metal3's fill streamed to the drawing datatype
    fill = layout.layer(30, FILL_DATATYPE)
    top.shapes(layout.layer(30, 0)).insert(top.shapes(fill))
    top.shapes(fill).clear()


def fill_on_gatpoly(layout, top):
    top.shapes(layout.layer(5, FILL_DATATYPE)).insert(box(layout, FILL_SQUARES[0]))


def fill_in_macro(layout, top):
    # A Metal2 square inside the buffer that stands in for a macro
    macro = next(instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == MACRO)
    centre = macro.bbox().center()
    top.shapes(layout.layer(10, FILL_DATATYPE)).insert(db.Box(centre, centre).enlarged(200, 200))


def fill_dropped(layout, top):
    # One Metal4 square fewer than the unprefixed GDS
    shapes = top.shapes(layout.layer(50, FILL_DATATYPE))
    shapes.erase(first_shape(top, layout.layer(50, FILL_DATATYPE)))


def topmetal2_blockage(layout, top):
    # A TopMetal2 shape on the abstract's obstruction datatype, which no other check reads
    top.shapes(layout.layer(134, 4)).insert(box(layout, (0.0, 0.0, WIDTH, HEIGHT)))


def write_bad(good_gds, out_dir):
    edited(good_gds, out_dir, "kit_shape_moved", move_kit_shape)
    edited(good_gds, out_dir, "label_moved", move_label)
    edited(good_gds, out_dir, "label_renamed", rename_label)
    edited(good_gds, out_dir, "metal_outside", metal_outside)
    edited(good_gds, out_dir, "fill_on_drawing", fill_on_drawing)
    edited(good_gds, out_dir, "fill_on_gatpoly", fill_on_gatpoly)
    edited(good_gds, out_dir, "fill_in_macro", fill_in_macro)
    edited(good_gds, out_dir, "fill_dropped", fill_dropped)
    edited(good_gds, out_dir, "topmetal2_blockage", topmetal2_blockage)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("base", "bad"):
        raise SystemExit(__doc__)
    if sys.argv[1] == "base":
        write_base(sys.argv[2], sys.argv[3])
    else:
        write_bad(sys.argv[2], sys.argv[3])
