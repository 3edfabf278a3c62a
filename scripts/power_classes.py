#!/usr/bin/env python3
"""Power of sign-off's power check split by class of cell, for one or more runs.

usage: power_classes.py [--cells CLASS] SIGNOFF_OUT [SIGNOFF_OUT ...]

SIGNOFF_OUT is a sign-off output folder whose power/instances.tsv the power
check wrote. A class is found from the instance name that the flow stage
gave the cell, and from its library cell. --cells also lists the library
cells of one class.
"""

import csv
import json
import re
import sys
from pathlib import Path

# Class, sign-off's group, and how an instance is recognized. Spare clock gates
# drive no clock, so sign-off counts them as combinational.
CLASSES = [
    ("macros", "macro", lambda name, cell: cell.startswith("RM_")),
    ("flops", "sequential", lambda name, cell: re.match(r"sg13g2_s?df", cell)),
    ("spare gates and logic", "combinational", lambda name, cell: name.startswith("spare_")),
    ("clock gates", "clock", lambda name, cell: "lgcp" in cell),
    ("clock tree buffers", "clock",
     lambda name, cell: name.startswith(("clkbuf_", "clock_lead_", "macro_clk_root"))),
    ("scan_en tree", "combinational", lambda name, cell: name.startswith(("scan_en", "scan_enable"))),
    ("hold cells", "combinational", lambda name, cell: re.match(r"hold\d+$", name)),
    ("port buffers", "combinational", lambda name, cell: re.match(r"(input|output)\d+$", name)),
    ("repair and reset buffers", "combinational",
     lambda name, cell: re.match(r"(rebuffer|fanout|load_slew|max_cap|wire|split|pin_buffer_|reset_buffer)", name)),
    ("fill, decap and antenna", None,
     lambda name, cell: re.search(r"_(fill|decap|antennanp)", cell)),
    ("synthesized logic", "combinational", lambda name, cell: True),
]


def classify(instance, cell):
    name = instance.split(".")[-1].split("/")[-1]
    for label, group, test in CLASSES:
        if test(name, cell):
            return label
    raise AssertionError(instance)


def add(entry, row):
    entry[0] += 1
    entry[1] += float(row["internal_w"]) * 1e3
    entry[2] += float(row["switching_w"]) * 1e3
    entry[3] += float(row["total_w"]) * 1e3


def read_run(folder, listed):
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power classes: no {table}")
    totals = {label: [0, 0.0, 0.0, 0.0] for label, _, _ in CLASSES}
    cells = {}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            label = classify(row["instance"], row["cell"])
            add(totals[label], row)
            if label == listed:
                add(cells.setdefault(row["cell"], [0, 0.0, 0.0, 0.0]), row)
    return totals, cells


def signoff_groups(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        return "no report.json"
    figures = json.loads(report.read_text())["figures"]
    names = ("macro", "sequential", "combinational", "clock", "")
    return ", ".join(f"{name or 'total'} {figures[(name + '_' if name else '') + 'power_mw']:.3f}" for name in names)


def main():
    arguments = sys.argv[1:]
    listed = None
    if arguments[:1] == ["--cells"] and len(arguments) > 1:
        listed = arguments[1]
        arguments = arguments[2:]
        if listed not in [label for label, _, _ in CLASSES]:
            sys.exit(f"power classes: no class {listed}")
    if not arguments:
        sys.exit(__doc__)

    for folder in arguments:
        totals, cells = read_run(folder, listed)
        print(f"# {folder}")
        print(f"{'class':28} {'group':14} {'cells':>8} {'internal':>9} {'switching':>9} {'total mW':>9}")
        groups = {}
        for label, group, _ in CLASSES:
            count, internal, switching, total = totals[label]
            print(f"{label:28} {group or '-':14} {count:8d} {internal:9.3f} {switching:9.3f} {total:9.3f}")
            groups[group] = groups.get(group, 0.0) + total
        print("groups: " + ", ".join(f"{group} {total:.3f}" for group, total in groups.items() if group))
        print(f"total: {sum(entry[3] for entry in totals.values()):.3f} mW")
        print(f"sign-off's figures: {signoff_groups(folder)}")
        for cell, (count, internal, switching, total) in sorted(cells.items(), key=lambda item: -item[1][3]):
            print(f"  {listed}: {cell:26} {count:8d} {internal:9.3f} {switching:9.3f} {total:9.3f}")
        print()


if __name__ == "__main__":
    main()
