#!/usr/bin/env python3
"""Capacitance of the signal and clock nets and the worst slacks of several
extractions of one routing, corner by corner."""

import argparse
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
MODES = ["func", "mbist", "shift"]
UNITS_IN_PF = {"PF": 1.0, "FF": 1e-3}


def fail(message):
    sys.exit(f"fill parasitics FAIL: {message}")


def plain(name):
    return name.replace("\\", "")


def clock_nets(def_path):
    """Names of the nets that the DEF marks USE CLOCK."""
    nets = set()
    inside = False
    name = None
    try:
        source = open(def_path)
    except OSError as error:
        fail(f"{def_path}: {error}")
    with source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = plain(match.group(1))
            if "+ USE CLOCK" in line and name is not None:
                nets.add(name)
    if not nets:
        fail(f"{def_path} marks no net USE CLOCK")
    return nets


def capacitance(spef_path, clocks):
    """Total capacitance in pF of the clock nets and of the other nets."""
    names = {}
    scale = None
    totals = {"clock": 0.0, "signal": 0.0}
    counts = {"clock": 0, "signal": 0}
    try:
        source = open(spef_path)
    except OSError as error:
        fail(f"{spef_path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS_IN_PF:
                    fail(f"{spef_path}:{number}: unit not understood: {line.strip()}")
                scale = float(fields[1]) * UNITS_IN_PF[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if scale is None or len(fields) != 3:
                    fail(f"{spef_path}:{number}: net line not understood: {line.strip()}")
                net = plain(names.get(fields[1], fields[1]))
                kind = "clock" if net in clocks else "signal"
                totals[kind] += float(fields[2]) * scale
                counts[kind] += 1
            elif re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if counts["clock"] == 0 or counts["signal"] == 0:
        fail(f"{spef_path}: {counts['clock']} clock and {counts['signal']} signal nets")
    return totals, counts


def worst(table_paths):
    """Worst setup and hold slack over the modes' timing tables."""
    found = {}
    for path in table_paths:
        try:
            source = open(path)
        except OSError as error:
            fail(f"{path}: {error}")
        with source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
                    value = float(fields[2])
                    found[fields[1]] = min(value, found.get(fields[1], value))
                    found[fields[1] + "_seen_" + path] = True
        for side in ("max", "min"):
            if side + "_seen_" + path not in found:
                fail(f"{path} has no worst {side} slack")
    return found["max"], found["min"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="DEF of the routing, for the clock nets")
    parser.add_argument("report", help="table to write")
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "SPEF", "TABLE"),
                        help="an extraction: SPEF and timing table paths with {corner}, {signoff_corner} and {mode}")
    arguments = parser.parse_args()

    clocks = clock_nets(arguments.def_path)
    lines = [f"{'corner':<6} {'extraction':<12} {'signal pF':>10} {'clock pF':>9} {'setup ns':>9} {'hold ns':>9}"]
    for corner, signoff_corner in CORNERS:
        first = None
        for name, spef, table in arguments.case:
            fill = {"corner": corner, "signoff_corner": signoff_corner}
            totals, counts = capacitance(spef.format(**fill, mode=""), clocks)
            setup, hold = worst([table.format(**fill, mode=mode) for mode in MODES])
            row = f"{corner:<6} {name:<12} {totals['signal']:>10.2f} {totals['clock']:>9.3f} {setup:>9.4f} {hold:>9.4f}"
            if first is None:
                first = (totals, setup, hold)
            else:
                row += "  ({:+.2f}% signal, {:+.2f}% clock, {:+.1f} ps setup, {:+.1f} ps hold)".format(
                    100 * (totals["signal"] / first[0]["signal"] - 1), 100 * (totals["clock"] / first[0]["clock"] - 1),
                    1000 * (setup - first[1]), 1000 * (hold - first[2]))
            lines.append(row)
        lines.append(f"{'':<6} {counts['signal']} signal and {counts['clock']} clock nets")
    lines += ["", "Worst slack over the func, mbist and shift modes; differences against the first extraction"]
    text = "\n".join(lines)
    print(text)
    with open(arguments.report, "w") as target:
        target.write(text + "\n")


if __name__ == "__main__":
    main()
