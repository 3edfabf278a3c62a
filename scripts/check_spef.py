#!/usr/bin/env python3
"""Check a corner's SPEF against the nominal extraction it was scaled from."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from itertools import zip_longest

UNITS_IN_PF = {"PF": Decimal(1), "FF": Decimal("0.001")}


class Unreadable(Exception):
    pass


def number(text, where):
    if not re.fullmatch(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", text):
        raise Unreadable(f"{where}: not a number: {text}")
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: not a number: {text}")


def half_step(text):
    """Half a unit of the last printed digit; zero for an exact 0."""
    value = Decimal(text)
    if value == 0:
        return Decimal(0)
    return Decimal(1).scaleb(value.as_tuple().exponent) / 2


def statements(lines):
    """Numbered lines less blank ones and SPEF comments."""
    for number, line in enumerate(lines, 1):
        if line.strip() and not line.lstrip().startswith("//"):
            yield number, line


def unit_of(fields, where):
    if len(fields) != 3 or fields[2].upper() not in UNITS_IN_PF:
        raise Unreadable(f"{where}: unit not understood: {' '.join(fields)}")
    return number(fields[1], where) * UNITS_IN_PF[fields[2].upper()]


def compare(nominal_path, scaled_path, factor):
    factor = Decimal(factor)
    nominal_unit = scaled_unit = None
    section = "header"
    nets = values = 0
    worst = Decimal(0)
    worst_at = ""
    faults = []

    def check(nominal_text, scaled_text, where):
        nonlocal values, worst, worst_at
        nominal = number(nominal_text, f"{nominal_path}:{where}") * nominal_unit * factor
        scaled = number(scaled_text, f"{scaled_path}:{where}") * scaled_unit
        allowed = half_step(nominal_text) * nominal_unit * factor + half_step(scaled_text) * scaled_unit
        values += 1
        error = abs(scaled - nominal)
        relative = error / nominal if nominal else (Decimal(0) if scaled == 0 else Decimal(1))
        if relative > worst:
            worst, worst_at = relative, where
        if error > allowed:
            faults.append(f"line {where}: {scaled_text} against {nominal_text} times {factor}")

    with open(nominal_path) as nominal_file, open(scaled_path) as scaled_file:
        pairs = zip_longest(statements(nominal_file), statements(scaled_file))
        for nominal_entry, scaled_entry in pairs:
            if nominal_entry is None or scaled_entry is None:
                raise Unreadable("one file ends before the other")
            (nominal_number, nominal_line), (line_number, scaled_line) = nominal_entry, scaled_entry
            nominal_fields = nominal_line.split()
            scaled_fields = scaled_line.split()
            key = nominal_fields[:1]

            if section == "header" and key == ["*C_UNIT"]:
                if scaled_fields[:1] != ["*C_UNIT"]:
                    raise Unreadable(f"line {line_number}: no *C_UNIT in {scaled_path}")
                nominal_unit = unit_of(nominal_fields, f"{nominal_path}:{nominal_number}")
                scaled_unit = unit_of(scaled_fields, f"{scaled_path}:{line_number}")
                if scaled_fields[1:] != ["1", "PF"]:
                    faults.append(f"line {line_number}: {' '.join(scaled_fields)}, not *C_UNIT 1 PF")
                continue

            if key == ["*D_NET"]:
                if nominal_unit is None:
                    raise Unreadable("no *C_UNIT before the first net")
                if len(nominal_fields) != 3 or len(scaled_fields) != 3 or scaled_fields[:2] != nominal_fields[:2]:
                    raise Unreadable(f"line {line_number}: nets differ or not understood")
                check(nominal_fields[2], scaled_fields[2], line_number)
                nets += 1
                section = "net"
                continue

            if section != "header" and key in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
                if scaled_fields != nominal_fields:
                    raise Unreadable(f"line {line_number}: sections differ")
                section = key[0][1:].lower()
                continue

            if section == "cap" and nominal_fields:
                if len(nominal_fields) not in (3, 4) or scaled_fields[:-1] != nominal_fields[:-1]:
                    raise Unreadable(f"line {line_number}: capacitance not understood or nodes differ")
                check(nominal_fields[-1], scaled_fields[-1], line_number)
                continue

            if section == "res" and nominal_fields:
                if len(nominal_fields) != 4 or scaled_fields[:3] != nominal_fields[:3]:
                    raise Unreadable(f"line {line_number}: resistance not understood or nodes differ")
                where = f"line {line_number}"
                if number(scaled_fields[3], where) != number(nominal_fields[3], where):
                    faults.append(f"line {line_number}: resistance {scaled_fields[3]}, nominal {nominal_fields[3]}")
                continue

            if section in ("cap", "res") or (section == "end" and nominal_fields):
                raise Unreadable(f"line {line_number}: not understood: {nominal_line.strip()}")

            # Header and connections are the nominal's, word for word
            if scaled_fields != nominal_fields:
                faults.append(f"line {line_number}: {scaled_line.strip()} differs from {nominal_line.strip()}")

    if nets == 0:
        raise Unreadable("no nets")
    return nets, values, worst, worst_at, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal")
    parser.add_argument("scaled")
    parser.add_argument("factor")
    arguments = parser.parse_args()

    label = f"spef check {arguments.scaled} (x{arguments.factor})"
    try:
        nets, values, worst, worst_at, faults = compare(arguments.nominal, arguments.scaled, arguments.factor)
    except (Unreadable, OSError, UnicodeDecodeError) as problem:
        print(f"{label}: FAIL, {problem}")
        sys.exit(1)

    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")
    verdict = "FAIL" if faults else "PASS"
    where = f" (line {worst_at})" if worst else ""
    print(f"{label}: {nets} nets, {values} capacitances compared, largest relative error {float(worst):.2e}{where},"
          f" {len(faults)} faults, {verdict}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
