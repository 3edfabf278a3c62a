#!/usr/bin/env python3
"""Chip-level slack at each of the block's pins against the block's own slack.

The chip may read a pin at most 5 ps better than the block's own timing, a
pin that meets its budget in the block must meet it at the chip, and a pin
read more than 30 ps worse is listed with its cause.
"""

import argparse
import fnmatch
import sys

CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or line.startswith("port\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise TableError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            port, direction, clock, setup, hold = fields
            if direction not in ("input", "output"):
                raise TableError(f"{path}:{number}: direction {direction!r}")
            values = {}
            for check, text in zip(CHECKS, (setup, hold)):
                if text == "-":
                    values[check] = None
                    continue
                try:
                    values[check] = float(text)
                except ValueError:
                    raise TableError(f"{path}:{number}: {text!r} is no number")
            rows[port] = (direction, clock, values)
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def read_causes(path):
    causes = []
    if path is None:
        return causes
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise TableError(f"{path}:{number}: expected pin pattern, check, mode-corner pattern and cause")
            if fields[1] not in ("setup", "hold", "output_setup", "output_hold", "*"):
                raise TableError(f"{path}:{number}: unknown check {fields[1]!r}")
            causes.append(fields)
    return causes


def cause_of(causes, port, check, case):
    for pattern, cause_check, case_pattern, cause in causes:
        if fnmatch.fnmatchcase(port, pattern) and cause_check in (check, "*") and fnmatch.fnmatchcase(case, case_pattern):
            return cause
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", required=True, help="mode and corner, e.g. func_slow")
    parser.add_argument("--block", required=True, help="per-pin slack of the block's own timing")
    parser.add_argument("--chip", action="append", required=True, metavar="CLOCKS=TABLE",
                        help="chip-level table with its clocking, e.g. propagated=FILE")
    parser.add_argument("--causes", help="listed causes: pin pattern, check, case pattern, cause")
    parser.add_argument("--corrections", help="write pin, check and the amount by which the chip reads better")
    parser.add_argument("--better", type=float, default=0.005)
    parser.add_argument("--worse", type=float, default=0.030)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        block = read_table(arguments.block)
        causes = read_causes(arguments.causes)
        chips = []
        for item in arguments.chip:
            if "=" not in item:
                raise TableError(f"--chip {item}: expected CLOCKS=TABLE")
            clocking, path = item.split("=", 1)
            chips.append((clocking, read_table(path)))
    except (TableError, OSError) as error:
        print(f"chip compare FAIL: {error}")
        return 1

    failures = []
    worse = []
    unmatched = []
    corrections = {}
    compared = 0
    lines = [f"# Chip-level slack against the block's own, {arguments.case}; ns, chip minus block",
             "# clocks\tport\tcheck\tblock\tchip\tdifference\tverdict"]
    worst = {}
    for clocking, chip in chips:
        for port, (direction, clock, values) in sorted(chip.items()):
            if port not in block:
                if any(value is not None for value in values.values()):
                    unmatched.append(f"{clocking} {port}: timed at the chip, not in the block's table")
                continue
            block_direction, _, block_values = block[port]
            if block_direction != direction:
                failures.append(f"{clocking} {port}: {direction} at the chip, {block_direction} in the block")
                continue
            for check in CHECKS:
                own = block_values[check]
                read = values[check]
                if own is None and read is None:
                    continue
                if own is None or read is None:
                    unmatched.append(f"{clocking} {port} {check}: block {own if own is not None else '-'}, "
                                     f"chip {read if read is not None else '-'}")
                    if own is not None and read is None:
                        failures.append(f"{clocking} {port} {check}: timed in the block ({own:.4f}), not at the chip")
                    continue
                compared += 1
                difference = read - own
                verdict = "ok"
                if difference > arguments.better:
                    verdict = "better"
                    failures.append(f"{clocking} {port} {check}: chip {read:.4f} reads {difference * 1000:.1f} ps "
                                    f"better than the block's {own:.4f}")
                    kind = check if direction == "input" else f"output_{check}"
                    corrections[(port, kind)] = max(difference, corrections.get((port, kind), 0.0))
                elif difference > 0.0:
                    kind = check if direction == "input" else f"output_{check}"
                    corrections[(port, kind)] = max(difference, corrections.get((port, kind), 0.0))
                if own >= 0.0 and read < 0.0:
                    verdict = "missed"
                    failures.append(f"{clocking} {port} {check}: meets its budget in the block ({own:.4f}), "
                                    f"misses at the chip ({read:.4f})")
                if difference < -arguments.worse:
                    kind = check if direction == "input" else f"output_{check}"
                    cause = cause_of(causes, port, kind, arguments.case)
                    worse.append((clocking, port, check, own, read, difference, cause))
                    if verdict == "ok":
                        verdict = "worse"
                key = (clocking, direction, check)
                if key not in worst or read < worst[key][1]:
                    worst[key] = (port, read, own)
                lines.append(f"{clocking}\t{port}\t{check}\t{own:.4f}\t{read:.4f}\t{difference * 1000:+.1f} ps\t{verdict}")

    uncaused = [item for item in worse if item[6] is None]
    for clocking, port, check, own, read, difference, _ in uncaused:
        failures.append(f"{clocking} {port} {check}: {-difference * 1000:.1f} ps worse at the chip with no cause listed")

    summary = [f"chip compare {arguments.case}: {compared} pin checks compared"]
    for (clocking, direction, check), (port, read, own) in sorted(worst.items()):
        summary.append(f"  worst {check:5s} at {direction:6s} pins, {clocking:10s} clocks: {read:8.4f} ns at {port} "
                       f"(block {own:.4f})")
    if worse:
        summary.append(f"  {len(worse)} pin checks read more than {arguments.worse * 1000:.0f} ps worse at the chip:")
        for clocking, port, check, own, read, difference, cause in sorted(worse, key=lambda item: item[5])[:40]:
            summary.append(f"    {clocking} {port} {check}: {difference * 1000:+.1f} ps ({cause or 'no cause listed'})")
        if len(worse) > 40:
            summary.append(f"    and {len(worse) - 40} more in the report")
    for item in unmatched[:20]:
        summary.append(f"  unmatched: {item}")
    if len(unmatched) > 20:
        summary.append(f"  and {len(unmatched) - 20} more unmatched in the report")
    if not compared:
        failures.append("no pin was compared")

    with open(arguments.report, "w") as file:
        file.write("\n".join(summary + [""] + lines + [""] + [f"unmatched: {item}" for item in unmatched]
                             + [f"FAIL: {item}" for item in failures]) + "\n")
    if arguments.corrections:
        with open(arguments.corrections, "w") as file:
            file.write(f"# Amounts by which the chip read each pin better than the block's own timing, {arguments.case}\n")
            for (port, kind), amount in sorted(corrections.items()):
                file.write(f"{port}\t{kind}\t{amount:.4f}\n")
    print("\n".join(summary))
    if failures:
        for item in failures[:30]:
            print(f"  {item}")
        if len(failures) > 30:
            print(f"  and {len(failures) - 30} more in {arguments.report}")
        print(f"chip compare FAIL: {arguments.case}: {len(failures)} failures")
        return 1
    print(f"chip compare PASS: {arguments.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
