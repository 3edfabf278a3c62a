#!/usr/bin/env python3
"""Small filled blocks for the fill rule check: one within the rules, and one with a narrow shape and a close pair.

usage: write_cases.py OUT_DIR
"""

import os
import sys

import klayout.db as db

TOP = "mvm"
FILLER = 22

# GDS layer, shape size and space between shapes in um, each at its rule's limit
LAYERS = {
    "Metal1": (8, 1.00, 0.42),
    "Metal2": (10, 1.00, 0.42),
    "Metal3": (30, 2.50, 0.42),
    "Metal4": (50, 5.00, 0.42),
    "Metal5": (67, 1.00, 0.42),
    "TopMetal1": (126, 5.00, 3.00),
}
SIZE = 40.0


def write(path, faults):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, SIZE, SIZE + 10.0).to_itype(layout.dbu))
    for number, size, space in LAYERS.values():
        layer = layout.layer(number, FILLER)
        steps = int((SIZE - 2.0) // (size + space))
        for column in range(steps):
            for row in range(steps):
                x = 1.0 + column * (size + space)
                y = 1.0 + row * (size + space)
                top.shapes(layer).insert(db.DBox(x, y, x + size, y + size).to_itype(layout.dbu))
    for number, box in faults:
        top.shapes(layout.layer(number, FILLER)).insert(box.to_itype(layout.dbu))
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write(os.path.join(out_dir, "good.gds"), [])
    # A Metal2 shape 0.80 um wide and a Metal3 pair 0.30 um apart, above the grid
    write(os.path.join(out_dir, "bad.gds"), [
        (10, db.DBox(1.0, 41.0, 1.8, 44.0)),
        (30, db.DBox(1.0, 41.0, 3.5, 43.5)),
        (30, db.DBox(3.8, 41.0, 6.3, 43.5)),
    ])
