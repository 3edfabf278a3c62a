#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file and write them in picofarads."""

import argparse
import re
import sys

UNITS_IN_PF = {"PF": 1.0, "FF": 1e-3}


def fail(message):
    sys.exit(f"scale spef: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal", help="SPEF of the nominal extraction")
    parser.add_argument("scaled", help="SPEF to write")
    parser.add_argument("factor", type=float, help="capacitance factor of the corner")
    # Ten digits hold the exact product of the extraction's six and the factor, so
    # the timer sees the capacitance that a fractional unit would have given
    parser.add_argument("--digits", type=int, default=10, help="significant digits of a capacitance")
    arguments = parser.parse_args()

    scale = None
    section = "header"
    nets = 0
    with open(arguments.nominal) as source, open(arguments.scaled, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()

            # Header up to the first net
            if section == "header" and fields[:1] == ["*C_UNIT"]:
                if len(fields) != 3 or fields[2].upper() not in UNITS_IN_PF:
                    fail(f"{arguments.nominal}:{number}: unit not understood: {line.strip()}")
                scale = float(fields[1]) * UNITS_IN_PF[fields[2].upper()] * arguments.factor
                target.write("*C_UNIT 1 PF\n")
                continue

            if fields[:1] == ["*D_NET"]:
                if scale is None:
                    fail(f"{arguments.nominal}: no *C_UNIT before the first net")
                if len(fields) != 3:
                    fail(f"{arguments.nominal}:{number}: net line not understood: {line.strip()}")
                fields[2] = format_value(fields[2], scale, arguments.digits)
                target.write(" ".join(fields) + "\n")
                section = "net"
                nets += 1
                continue

            if section != "header" and fields[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*INDUC"], ["*END"]):
                section = fields[0][1:].lower()
                target.write(line)
                continue

            # Ground (id node value) and coupling (id node node value) capacitances
            if section == "cap" and fields:
                if len(fields) not in (3, 4):
                    fail(f"{arguments.nominal}:{number}: capacitance not understood: {line.strip()}")
                fields[-1] = format_value(fields[-1], scale, arguments.digits)
                target.write(" ".join(fields) + "\n")
                continue

            if section != "header" and fields[:1] and fields[0].startswith("*") and section not in ("conn", "end", "res"):
                fail(f"{arguments.nominal}:{number}: line not understood: {line.strip()}")
            target.write(line)

    if nets == 0:
        fail(f"{arguments.nominal}: no nets")
    print(f"scale spef: {nets} nets of {arguments.nominal} scaled by {arguments.factor} into {arguments.scaled}")


def format_value(text, scale, digits):
    if not re.fullmatch(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", text):
        fail(f"capacitance not a number: {text}")
    value = float(text) * scale
    return "0" if value == 0 else f"{value:.{digits}g}"


if __name__ == "__main__":
    main()
