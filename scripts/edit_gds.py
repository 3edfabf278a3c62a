#!/usr/bin/env python3
"""Small edits of the block's GDS that the layer comparison is tried on.

usage: edit_gds.py move-cell GDS OUT [--cell NAME] [--dx UM]
       edit_gds.py add-metal GDS OUT
"""

import argparse
import sys

import klayout.db as db

METAL2 = (10, 0)
VIA1 = (19, 0)


def fail(message):
    print(f"edit_gds: {message}", file=sys.stderr)
    sys.exit(1)


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def move_cell(layout, top, cell_name, dx_um):
    if "fill" in cell_name or "decap" in cell_name:
        fail(f"{cell_name} is not a logic cell")
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"no cell {cell_name} in the layout")

    # The placement nearest the middle of the block, so the pick is repeatable
    centre = top.bbox().center()
    placements = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not placements:
        fail(f"{cell_name} is not placed in {top.name}")
    chosen = min(placements, key=lambda instance: db.Point(instance.trans.disp).sq_distance(centre))
    before = chosen.trans.disp
    chosen.transform(db.Trans(db.Vector(round(dx_um / layout.dbu), 0)))
    print(f"moved {cell_name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) by {dx_um} um in x")


def is_clear(layout, top, box):
    for layer in (METAL2, VIA1):
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, box.enlarged(500, 500), False)
        if not shapes.at_end():
            return False
    return True


def add_metal(layout, top):
    # A Metal2 bar with one Via1 cut in it, where neither layer has shapes
    bar = db.Box(0, 0, 200, 1000)
    outline = top.bbox()
    step = 5000
    for y in range(outline.bottom + step, outline.top - step, step):
        for x in range(outline.left + step, outline.right - step, step):
            placed = bar.moved(x, y)
            if is_clear(layout, top, placed):
                cut = db.Box(x + 5, y + 405, x + 195, y + 595)
                top.shapes(layout.layer(*METAL2)).insert(placed)
                top.shapes(layout.layer(*VIA1)).insert(cut)
                print(f"added Metal2 {placed} and Via1 {cut} in dbu")
                return
    fail("no clear place for the Metal2 bar")


def main():
    parser = argparse.ArgumentParser(description="Edit the block's GDS for a comparison case.")
    parser.add_argument("edit", choices=["move-cell", "add-metal"])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="mvm")
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--dx", type=float, default=0.48)
    args = parser.parse_args()

    layout, top = read(args.gds, args.top)
    if args.edit == "move-cell":
        move_cell(layout, top, args.cell, args.dx)
    else:
        add_metal(layout, top)
    layout.write(args.out)


if __name__ == "__main__":
    main()
