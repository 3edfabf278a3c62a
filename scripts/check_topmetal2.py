#!/usr/bin/env python3
"""TopMetal2 spacing of the kit's rule TM2.bR, measured on the GDS.

usage: check_topmetal2.py LAYOUT [TOP_CELL]

LAYOUT is the GDS, or for tests a text file of TopMetal2 rectangles, "x1 y1 x2 y2"
in um a line.
"""

import sys
from pathlib import Path

import klayout.db as db

NAME = "TopMetal2 spacing"

# Beside a line wider than 5 um, lines that run along it for over 50 um keep 5 um
# away. The block leaves TopMetal2 to the chip, so finding none is the normal case.
TOPMETAL2 = [(134, 0), (134, 2)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"{NAME} FAIL: {message}")
    sys.exit(1)


def load(path, top_name):
    layout = db.Layout()
    if path.suffix == ".txt":
        layout.dbu = 0.001
        top = layout.create_cell(top_name or "mvm")
        layer = layout.layer(*TOPMETAL2[0])
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            values = [float(value) for value in line.split()]
            if len(values) != 4:
                fail(f"{path}:{number}: expected x1 y1 x2 y2")
            top.shapes(layer).insert(db.DBox(*values))
        return layout, top
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name the block's")
        top = tops[0]
    return layout, top


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_topmetal2.py LAYOUT [TOP_CELL]")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} is missing")
    layout, top = load(path, sys.argv[2] if len(sys.argv) == 3 else None)
    if top.bbox().empty():
        fail(f"cell {top.name} of {path} is empty")

    metal = db.Region()
    for layer_datatype in TOPMETAL2:
        index = layout.find_layer(*layer_datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    shapes = metal.count()

    scale = round(1.0 / layout.dbu)
    half_wide = round(WIDE_UM * scale / 2)
    wide = metal.sized(-half_wide).sized(half_wide) & metal
    pairs = metal.space_check(round(SPACE_UM * scale), False, db.Metrics.Projection, None, round(RUN_UM * scale))
    close = []
    for pair in pairs.each():
        first = db.Region(pair.first.bbox().enlarged(1, 1))
        second = db.Region(pair.second.bbox().enlarged(1, 1))
        if (first & wide).is_empty() and (second & wide).is_empty():
            continue
        close.append(pair)

    print(f"{shapes} merged TopMetal2 shapes in {top.name}, {wide.count()} of them with parts wider than {WIDE_UM:g} um")
    if close:
        for pair in close[:20]:
            box = pair.bbox()
            print(f"lines {pair.distance() * layout.dbu:.3f} um apart over a run beside a wide line, "
                  f"at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
        fail(f"{len(close)} places under {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um (TM2.bR)")
    print(f"{NAME} PASS: no TopMetal2 lines closer than {SPACE_UM:g} um beside a wide line over {RUN_UM:g} um")


if __name__ == "__main__":
    main()
