#!/usr/bin/env python3
"""Area that metal fill can reach in an unfilled block, by layer.

usage: fill_reach.py GDS TOP_CELL REPORT [--space LAYER=UM]...

Fill can go where a square of the kit's least fill width (1 um) fits at the
fill-to-metal space from every drawn shape and pin, outside the SRAM outlines
on the layers that their obstructions close, and inside the outline less its
margin. Metal1 is also counted over the filler cells alone, where its fill
stands between the rails. The spacing between fill shapes is not taken off, so
the figures are upper bounds. --space counts a layer at another space to metal,
as a wider distance to signal wires would leave it.
"""

import argparse
import sys

import klayout.db as db

# GDS layer, space to metal in um, closed over the SRAMs
LAYERS = {
    "Metal1": (8, 0.42, True),
    "Metal2": (10, 0.42, True),
    "Metal3": (30, 0.42, True),
    "Metal4": (50, 0.42, True),
    "Metal5": (67, 0.42, False),
    "TopMetal1": (126, 3.0, False),
}
LEAST_WIDTH = {"TopMetal1": 5.0}
DRAWN, PIN = 0, 2
OUTLINE_SPACE = 0.5
SRAM_PREFIX = "RM_IHPSG13_"
FILLER_PREFIX = "sg13g2_fill_"


def fail(message):
    print(f"fill reach FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("report")
    parser.add_argument("--space", action="append", default=[])
    arguments = parser.parse_args()
    gds, top_name, report = arguments.gds, arguments.top, arguments.report
    spaces = {}
    for setting in arguments.space:
        name, _, value = setting.partition("=")
        if name not in LAYERS or not value:
            fail(f"--space {setting}: expected LAYER=UM with a layer of {', '.join(LAYERS)}")
        spaces[name] = float(value)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name} in {gds}")
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    outline = db.Region(top.bbox())
    area = outline.area()
    inside = outline.sized(-um(OUTLINE_SPACE))

    # SRAM outlines and filler cells from the top cell's instances
    srams = db.Region()
    fillers = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(SRAM_PREFIX):
            srams.insert(instance.bbox())
        elif name.startswith(FILLER_PREFIX):
            fillers.insert(instance.bbox())
    if srams.is_empty():
        fail("no SRAM instance found")
    fillers.merge()

    lines = [f"fill reach of {top_name} in {gds}",
             f"outline {outline.bbox().width() * dbu:.2f} x {outline.bbox().height() * dbu:.2f} um, "
             f"upper bounds in percent of the outline",
             "",
             f"{'layer':10s} {'space um':>8s} {'drawn %':>8s} {'reachable %':>12s} {'drawn + reachable %':>20s}"]
    for name, (number, space, closed) in LAYERS.items():
        space = spaces.get(name, space)
        metal = db.Region()
        for datatype in (DRAWN, PIN):
            index = layout.find_layer(number, datatype)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        metal.merge()
        if metal.is_empty():
            fail(f"no {name} shapes")
        free = inside - metal.sized(um(space))
        if closed:
            free -= srams
        half = um(LEAST_WIDTH.get(name, 1.0) / 2)
        reach = free.sized(-half).sized(half) & free
        lines.append(f"{name:10s} {space:8.2f} {100 * metal.area() / area:8.2f} {100 * reach.area() / area:12.2f} "
                     f"{100 * (metal.area() + reach.area()) / area:20.2f}")
        if name == "Metal1":
            over_fillers = reach & fillers
            lines.append(f"{'  over filler cells':39s} {100 * over_fillers.area() / area:12.2f}")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
