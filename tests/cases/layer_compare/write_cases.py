#!/usr/bin/env python3
"""Small filled blocks for the layer comparison of a metal-only change: the base, a change routed on Metal3, and
the same change with one Metal2 fill square moved.

usage: write_cases.py OUT_DIR
"""

import os
import sys

import klayout.db as db

TOP = "mvm"
FILL = 22


def block(route=False, refill_metal2=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    def add(number, datatype, rect):
        top.shapes(layout.layer(number, datatype)).insert(db.DBox(*rect).to_itype(layout.dbu))

    # Wires and a Via2 cut
    add(10, 0, (0.0, 5.0, 40.0, 5.4))
    add(30, 0, (10.0, 0.0, 10.4, 30.0))
    add(29, 0, (10.01, 5.01, 10.39, 5.39))
    add(189, 4, (0.0, 0.0, 40.0, 30.0))

    # Fill on both metals, a row of 2 um squares each
    metal3_fill = [(x, 20.0, x + 2.0, 22.0) for x in (14.0, 18.0, 22.0, 26.0)]
    metal2_fill = [(x, 12.0, x + 2.0, 14.0) for x in (14.0, 18.0, 22.0, 26.0)]

    # The change: a Metal3 wire and its Via2 cut, with the Metal3 fill on its path deleted and none put back
    if route:
        add(30, 0, (22.8, 0.0, 23.2, 30.0))
        add(29, 0, (22.81, 5.01, 23.19, 5.39))
        metal3_fill = [square for square in metal3_fill if square[2] < 22.8 - 0.42 or square[0] > 23.2 + 0.42]
    if refill_metal2:
        metal2_fill[-1] = (30.0, 12.0, 32.0, 14.0)
    for square in metal3_fill:
        add(30, FILL, square)
    for square in metal2_fill:
        add(10, FILL, square)
    return layout


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    block().write(os.path.join(out_dir, "base.gds"))
    block(route=True).write(os.path.join(out_dir, "metal3.gds"))
    block(route=True, refill_metal2=True).write(os.path.join(out_dir, "metal3_metal2_fill.gds"))
