#!/usr/bin/env python3
"""Pins of the block's timing models that carry no arc, each against its listed reason."""

import argparse
import fnmatch
import re
import sys

from model_post import ModelError, split_pins

CLOCK_ONLY = {"min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width"}


def pins_without_arcs(path):
    with open(path) as file:
        lines = file.read().splitlines(keepends=True)
    pins = list(split_pins(lines))
    if not pins:
        raise ModelError(f"{path} has no pins in cell mvm")
    found = []
    for pin, start, end in pins:
        body = "".join(lines[start:end + 1])
        if re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M):
            continue
        types = set(re.findall(r"timing_type\s*:\s*(\w+)", body))
        if not types - CLOCK_ONLY:
            found.append(pin)
    return found


def read_list(path):
    entries = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ModelError(f"{path}:{number}: expected pin pattern, modes and reason")
            pattern, modes, reason = fields
            entries.append((pattern, modes.split(","), reason))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="pin pattern, modes (comma-separated) and reason")
    parser.add_argument("--report", required=True)
    parser.add_argument("models", nargs="+", metavar="MODE=MODEL")
    arguments = parser.parse_args()
    failures = []
    lines = ["# Pins with no arc in the timing models, and why\n# mode\tpins\treason"]
    try:
        entries = read_list(arguments.list)
        for item in arguments.models:
            mode, path = item.split("=", 1)
            pins = pins_without_arcs(path)
            used = set()
            groups = {}
            for pin in pins:
                reason = None
                for index, (pattern, modes, text) in enumerate(entries):
                    if mode in modes and fnmatch.fnmatchcase(pin, pattern):
                        reason = text
                        used.add(index)
                        break
                if reason is None:
                    failures.append(f"{mode}: {pin} has no arc in {path} and no listed reason")
                    continue
                groups.setdefault(reason, []).append(pin)
            for index, (pattern, modes, text) in enumerate(entries):
                if mode in modes and index not in used:
                    failures.append(f"{mode}: {pattern} is listed without arcs, but has arcs in {path}")
            for reason, members in groups.items():
                lines.append(f"{mode}\t{' '.join(members)}\t{reason}")
    except (ModelError, OSError, ValueError) as error:
        print(f"model ports FAIL: {error}")
        return 1
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines + [f"FAIL: {item}" for item in failures]) + "\n")
    if failures:
        for item in failures:
            print(f"  {item}")
        print(f"model ports FAIL: {len(failures)} pins")
        return 1
    print(f"model ports PASS: every pin with no arc has its listed reason ({arguments.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
