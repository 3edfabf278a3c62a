#!/usr/bin/env python3
"""Verdict of the density sign-off run: its DRC ran the kit's density rules, and TM2.c is the one item left open.

usage: density_signoff.py REPORT_JSON [--name CONFIGURATION]
"""

import argparse
import json
import sys

# TopMetal2 carries the chip's straps, so its global minimum is the chip's to meet
LEFT_OPEN = "rule/TM2.c"


def main():
    parser = argparse.ArgumentParser(description="Hold the density sign-off run to its one open item.")
    parser.add_argument("report")
    parser.add_argument("--name", default="mvm_density")
    args = parser.parse_args()

    problems = []
    try:
        with open(args.report) as stream:
            report = json.load(stream)
        checks = report["checks"]
        drc = checks["drc"]
        items = drc["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"density sign-off FAIL: {args.report} can't be read as a sign-off report with a drc check: {error!r}")
        sys.exit(1)

    if report.get("name") != args.name:
        problems.append(f"the report is of {report.get('name')}, not {args.name}")
    if report.get("verdict") not in ("OPEN", "PARTIAL"):
        problems.append(f"sign-off's verdict is {report.get('verdict')}")
    deck = next((item for item in items if item.get("name") == "deck"), None)
    # The deck item reads "ran N KLayout rules, density; markers in FOLDER"
    ran = deck.get("text", "").split(";")[0].split(", ") if deck else []
    if deck is None or deck.get("status") != "pass" or "density" not in ran:
        problems.append("the drc check did not run the density rules" + (f" ({deck.get('text')})" if deck else ""))

    missed = [item for item in items if item.get("status") != "pass"]
    open_item = [item for item in missed if item.get("name") == LEFT_OPEN and "pending" in item]
    if len(open_item) != 1:
        problems.append(f"{LEFT_OPEN} is not an open item of the drc check, which is {drc.get('status')}")
    for item in missed:
        if item not in open_item:
            problems.append(f"drc {item.get('status')} {item.get('name')}: {item.get('text')}")
    for name, result in checks.items():
        if name != "drc" and result.get("status") not in ("pass", "n/a"):
            problems.append(f"{name} is {result.get('status')}")

    if problems:
        print(f"density sign-off FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {args.report}")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)
    print(f"density sign-off PASS: drc {' and '.join(ran)}, and {LEFT_OPEN} alone is open: {open_item[0]['pending']}")


if __name__ == "__main__":
    main()
