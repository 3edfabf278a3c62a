#!/usr/bin/env python3
"""Macro power from counted clock edges and the macros' own Liberty energies.

usage: macro_power.py ACCESS_LOG LIBERTY [LIBERTY ...]

ACCESS_LOG is the workload log of make macro-access, with one ACCESS line per
macro and the CYCLES line of the core. Each edge takes the rise energy of the
A_CLK internal_power group whose when condition it meets.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

MACROS = 12
CONDITIONS = {
    "reads": "A_MEN & !A_WEN & A_REN",
    "writes": "A_MEN & A_WEN & !A_REN",
    "read_writes": "A_MEN & A_WEN & A_REN",
}


def fail(message):
    sys.exit(f"macro power: {message}")


def clock_energies(path):
    text = Path(path).read_text()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pin = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not cell or not pin:
        fail(f"{path} has no cell with an A_CLK pin")
    end = text.find("pin(", pin.end())
    block = text[pin.end():end if end > 0 else len(text)]
    energies = {}
    for when, rise in re.findall(r"when\s*:\s*\"([^\"]+)\"\s*;\s*rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([0-9.eE+-]+)", block):
        energies[" ".join(when.replace("&", " & ").split())] = float(rise)
    missing = [name for name, condition in CONDITIONS.items() if condition not in energies]
    if missing:
        fail(f"{path}: no A_CLK energy for {', '.join(missing)}")
    return cell.group(1), {name: energies[condition] for name, condition in CONDITIONS.items()}


def read_log(path):
    lines = Path(path).read_text().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"{path}: the workload run did not pass")
    cycles = [line.split() for line in lines if line.startswith("CYCLES ")]
    if len(cycles) != 1:
        fail(f"{path}: no CYCLES line of the core")
    fields = cycles[0]
    count = int(fields[fields.index("core_clk") + 1])
    window_ns = float(fields[fields.index("to_ns") + 1]) - float(fields[fields.index("from_ns") + 1])
    macros = []
    for line in lines:
        if line.startswith("ACCESS "):
            fields = line.split()
            counts = dict(zip(fields[3::2], map(int, fields[4::2])))
            macros.append((fields[1].removeprefix("mvm_tb.dut.").removesuffix(".u_access"), fields[2], counts))
    if len(macros) != MACROS:
        fail(f"{path}: {len(macros)} macros counted, {MACROS} expected")
    return count, window_ns, macros


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    cycles, window_ns, macros = read_log(sys.argv[1])
    energies = dict(clock_energies(path) for path in sys.argv[2:])

    print(f"# {sys.argv[1]}: {cycles} core cycles, window {window_ns:.3f} ns")
    print(f"{'macro':44} {'reads':>7} {'writes':>7} {'energy nJ':>10} {'mW':>8}")
    masters = defaultdict(list)
    for instance, cell, counts in sorted(macros):
        if cell not in energies:
            fail(f"no Liberty for {cell}")
        joules = sum(counts[name] * energies[cell][name] for name in CONDITIONS) * 1e-12
        milliwatts = joules / (window_ns * 1e-9) * 1e3
        masters[cell].append(milliwatts)
        print(f"{instance:44} {counts['reads']:7d} {counts['writes']:7d} {joules * 1e9:10.2f} {milliwatts:8.4f}")

    print()
    for cell, figures in masters.items():
        read, write = energies[cell]["reads"], energies[cell]["writes"]
        print(f"{cell}: {len(figures)} macros, {read} pJ a read, {write} pJ a write, "
              f"{sum(figures):.4f} mW, {sum(figures) / len(figures):.4f} mW each")
    print(f"total {sum(sum(figures) for figures in masters.values()):.4f} mW")
    print("macro_mw = { " + ", ".join(f'{cell} = {sum(figures) / len(figures):.4f}' for cell, figures in masters.items()) + " }")


if __name__ == "__main__":
    main()
