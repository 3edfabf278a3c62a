#!/usr/bin/env python3
"""Least width and space of the metal fill in a block's GDS, by the SG13G2 layout rules.

usage: check_fill_rules.py GDS TOP_CELL REPORT

Every fill shape (datatype 22) must be at least the rule's width across, and
shapes must keep the rule's space from one another. The kit's KLayout deck as
sign-off runs it checks neither rule, and it reads the fill's greatest width
and its space to metal itself.
"""

import sys

import klayout.db as db

FILLER = 22

# GDS layer, least width and least space in um (SG13G2 Layout Rules,
# Metal(n=1-5):filler and TopMetal1:filler)
RULES = {
    "Metal1": (8, "MFil.a1", 1.00, "MFil.b", 0.42),
    "Metal2": (10, "MFil.a1", 1.00, "MFil.b", 0.42),
    "Metal3": (30, "MFil.a1", 1.00, "MFil.b", 0.42),
    "Metal4": (50, "MFil.a1", 1.00, "MFil.b", 0.42),
    "Metal5": (67, "MFil.a1", 1.00, "MFil.b", 0.42),
    "TopMetal1": (126, "TM1Fil.a", 5.00, "TM1Fil.b", 3.00),
}

# Places listed per rule in the report
LISTED = 20


def fail(message):
    print(f"fill rules FAIL: {message}")
    sys.exit(1)


def place(pair, dbu):
    box = pair.bbox()
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    if len(sys.argv) != 4:
        fail("usage: check_fill_rules.py GDS TOP_CELL REPORT")
    gds, top_name, report = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")
    dbu = layout.dbu

    lines = []
    problems = []
    filled = 0
    for name, (number, width_rule, width, space_rule, space) in RULES.items():
        index = layout.find_layer(number, FILLER)
        fill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        shapes = fill.count()
        if shapes == 0:
            lines.append(f"{name:<9} no fill")
            continue
        filled += 1
        fill.merge()

        # Euclidian, as the kit's decks measure
        narrow = fill.width_check(round(width / dbu), False, db.Metrics.Euclidian)
        close = fill.space_check(round(space / dbu), False, db.Metrics.Euclidian)
        lines.append(f"{name:<9} {shapes:7d} shapes, {narrow.count():5d} under {width:.2f} um ({width_rule}), "
                     f"{close.count():5d} under {space:.2f} um apart ({space_rule})")
        for rule, value, pairs in ((width_rule, width, narrow), (space_rule, space, close)):
            if pairs.is_empty():
                continue
            problems.append(f"{name} {rule}: {pairs.count()} markers under {value:.2f} um")
            for pair in list(pairs.each())[:LISTED]:
                lines.append(f"    {rule} at {place(pair, dbu)}, {pair.distance() * dbu:.3f} um")

    if filled == 0:
        problems.append(f"{gds} holds no fill on datatype {FILLER}")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
        for problem in problems:
            stream.write(f"FAIL {problem}\n")
    print("\n".join(line for line in lines if not line.startswith("    ")))
    if problems:
        for problem in problems:
            print(f"fill rules FAIL: {problem}")
        sys.exit(1)
    print(f"fill rules PASS: {filled} layers")


if __name__ == "__main__":
    main()
