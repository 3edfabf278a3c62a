#!/usr/bin/env python3
"""Small blocks for the layer density check: one that meets every rule, and copies with one fault each.

usage: write_cases.py OUT_DIR
"""

import os
import sys

import klayout.db as db

TOP = "mvm"
WIDTH = 1700.0
HEIGHT = 1000.0
PITCH = 20.0

# Stripes of each layer: GDS layer, share of the pitch drawn, and the share of
# those stripes drawn on the filler datatype
GOOD = {
    "Activ": (1, 0.45, 0.0),
    "GatPoly": (5, 0.20, 0.0),
    "Metal1": (8, 0.45, 0.25),
    "Metal2": (10, 0.55, 0.5),
    "Metal3": (30, 0.45, 0.5),
    "Metal4": (50, 0.45, 0.5),
    "Metal5": (67, 0.45, 0.5),
    "TopMetal1": (126, 0.40, 0.25),
}
FILLER = 22


def stripes(cell, layout, number, share, fill_share, skip_below=0.0):
    width = PITCH * share
    count = int(WIDTH / PITCH)
    fill_every = round(1 / fill_share) if fill_share else 0
    for column in range(count):
        x = column * PITCH
        if x < skip_below:
            continue
        datatype = FILLER if fill_every and column % fill_every == 0 else 0
        box = db.DBox(x, 0.0, x + width, HEIGHT).to_itype(layout.dbu)
        cell.shapes(layout.layer(number, datatype)).insert(box)


def write(out_dir, case, changes=None, extra=None):
    layers = dict(GOOD)
    skips = {}
    for name, change in (changes or {}).items():
        share, skip_below = change
        layers[name] = (layers[name][0], share, layers[name][2])
        skips[name] = skip_below
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for name, (number, share, fill_share) in layers.items():
        stripes(top, layout, number, share, fill_share, skips.get(name, 0.0))
    top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT).to_itype(layout.dbu))
    if extra:
        extra(layout, top)
    layout.write(os.path.join(out_dir, f"{case}.gds"))


def topmetal2_pin(layout, top):
    # A pin shape without drawn metal, which a fill run on the chip's layer would also leave
    top.shapes(layout.layer(134, 2)).insert(db.DBox(100.0, 990.0, 110.0, 1000.0).to_itype(layout.dbu))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write(out_dir, "good")
    # Metal3 at 33% over the block
    write(out_dir, "global_low", {"Metal3": (0.33, 0.0)})
    # Metal2 left out of the first 500 um: 20.6% in the south-west window, 38.8% over the block
    write(out_dir, "window_low", {"Metal2": (0.55, 500.0)})
    # Metal4 at 59.5%, within 1 point of the 60% maximum
    write(out_dir, "near_max", {"Metal4": (0.595, 0.0)})
    write(out_dir, "topmetal2", extra=topmetal2_pin)
