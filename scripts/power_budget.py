#!/usr/bin/env python3
"""Power budget tables of one sign-off power folder, as reStructuredText.

usage: power_budget.py [--run NAME] SIGNOFF_OUT [ACCESS_LOG]
       power_budget.py --before BEFORE_OUT SIGNOFF_OUT

SIGNOFF_OUT is a sign-off output folder with power/instances.tsv,
activity/activity.tcl and layout/final.v of its power check. ACCESS_LOG is the
log of make macro-access, whose counted macro power goes beside sign-off's.
"""

import csv
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORT = "core_clk"
FLOP = re.compile(r"sg13g2_s?df")
GATE = "sg13g2_slgcp"
MACRO = "RM_"
SEQUENTIAL_CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
INDEX = re.compile(r"\[\d+\]")

# Units of the block and the planned gating groups
UNITS = {
    "u_xbar": "crossbar and line store",
    "u_builder": "candidate builder",
    "u_col_fetch": "collocated fetch",
    "u_compressor": "collocated compressor",
    "u_control": "control, ring and BIST",
}


def fail(message):
    sys.exit(f"power budget: {message}")


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_power(folder):
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no {table}")
    power = {}
    split = {}
    with open(table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            fail(f"{table} has no total_w column")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            split[row["instance"]] = (float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3)
    if not power:
        fail(f"{table} lists no instance")
    return power, split


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no {path}")
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if CLOCK_PORT not in activity:
        fail(f"{path} gives no activity for {CLOCK_PORT}")
    return activity


def liberty_outputs(folder):
    script = (folder / "power" / "power.tcl").read_text() if (folder / "power" / "power.tcl").is_file() else ""
    libraries = re.findall(r'"([^"]+\.lib)"', script)
    if not libraries:
        fail(f"{folder}/power/power.tcl names no Liberty")
    outputs = defaultdict(set)
    for library in libraries:
        cell = None
        pin = None
        with open(library) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(folder):
    path = folder / "layout" / "final.v"
    if not path.is_file():
        fail(f"no {path}")
    instances = {}
    text = path.read_text()
    body = text[text.find(");") + 2:]
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "assign", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))}
        instances[clean(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def clock_tree(instances, outputs):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                loads[net].append((name, pin))

    # Walk from the port: a cell on a clock net that is not a sink passes the clock on
    level = {}
    branch = {}
    sinks = {}
    frontier = [(CLOCK_PORT, 0, None)]
    while frontier:
        net, depth, gate = frontier.pop()
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if FLOP.match(cell) or cell.startswith(MACRO):
                if pin in SEQUENTIAL_CLOCK_PINS:
                    sinks[name] = gate
                continue
            if cell.startswith(GATE) and pin != "CLK":
                continue
            if name in level:
                continue
            level[name] = depth + 1
            branch[name] = gate
            below = name if cell.startswith(GATE) else gate
            for out in outputs.get(cell, ()):
                if out in pins:
                    frontier.append((pins[out], depth + 1, below))
    if not level:
        fail(f"no cell on the {CLOCK_PORT} net")
    return level, branch, sinks


def gate_group(name):
    return INDEX.sub("[n]", re.sub(r"\.u_cell(_copy\d+)?$", "", name))


def register_group(name):
    if name.startswith("spare_"):
        return "spare flops"
    if name.startswith(("u_core_reset.", "u_ring_reset.")):
        return "reset synchronizers"
    path = name.split(".")[:-1]
    return INDEX.sub("[n]", ".".join(path[:3])) if path else "(top)"


def unit_of(name):
    return UNITS.get(name.split(".")[0])


def table(header, rows, note=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(items):
        return " ".join(item.ljust(width) for item, width in zip(items, widths)).rstrip()
    text = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    if note:
        text += ["", note]
    return "\n".join(text) + "\n"


def milliwatts(value):
    return f"{value:.3f}"


def summary(folder):
    power, _ = read_power(folder)
    classes = defaultdict(float)
    for name, (cell, value) in power.items():
        if cell.startswith(MACRO):
            classes["macros"] += value
        elif FLOP.match(cell):
            classes["flops"] += value
        elif cell.startswith(GATE) and not name.startswith("spare_"):
            classes["clock gates"] += value
        elif name.startswith(("clkbuf_", "clock_lead_", "macro_clk_root")):
            classes["clock tree buffers"] += value
        else:
            classes["other cells"] += value
        unit = unit_of(name)
        if unit and FLOP.match(cell):
            classes[f"flops of the {unit}"] += value
    classes["total"] = sum(value for _, value in power.values())

    # A [power] macro_mw setting reaches the report's figures but not the instance table
    figures = report_figures(folder)
    if figures:
        classes["macros"] = figures["macro_power_mw"]
        classes["total"] = figures["power_mw"]
    return classes


def report_figures(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        return {}
    return json.loads(report.read_text()).get("figures", {})


def compare(before, after):
    old = summary(Path(before))
    new = summary(Path(after))
    rows = []
    for key in ["total", "flops", "clock tree buffers", "clock gates", "macros", "other cells"] + sorted(
            key for key in new if key.startswith("flops of the")):
        change = f"{100 * (new[key] / old[key] - 1):+.1f}" if old[key] else ""
        rows.append([key, milliwatts(old[key]), milliwatts(new[key]), change])
    print(table(["Figure", "Before mW", "After mW", "Change %"], rows, f"(before: {before}, after: {after})"))


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--before"] and len(arguments) == 3:
        compare(arguments[1], arguments[2])
        return
    run = None
    if arguments[:1] == ["--run"] and len(arguments) > 1:
        run = arguments[1]
        arguments = arguments[2:]
    if len(arguments) not in (1, 2):
        sys.exit(__doc__)
    folder = Path(arguments[0])
    access = arguments[1] if len(arguments) == 2 else None
    run = run or str(folder)
    power, split = read_power(folder)
    activity = read_activity(folder)
    outputs = liberty_outputs(folder)
    instances = read_netlist(folder)
    level, branch, sinks = clock_tree(instances, outputs)
    full_rate = activity[CLOCK_PORT][0]
    total = sum(value for _, value in power.values())
    print(f".. tables of {folder}: {total:.2f} mW in {len(power)} instances\n")

    # Flops by clock
    flops = {name: cell for name, (cell, _) in power.items() if FLOP.match(cell)}
    if not flops:
        fail("no flop in instances.tsv")
    missing = [name for name in flops if f"{name}.CLK" not in activity]
    if missing:
        fail(f"{len(missing)} flops without CLK activity, the first {missing[0]}")

    def clock_kind(name):
        rate = activity[f"{name}.CLK"][0]
        if name not in sinks:
            return "ring clock"
        if sinks[name] is None:
            return "free-running"
        return "gated, stopped" if rate == 0 else "gated"

    # Power by unit, with the leaf buffers shared out by their sinks
    unit_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    drives = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if name in level:
            for out in outputs.get(cell, ()):
                if out in pins:
                    drives[pins[out]].append(name)
    sink_net = {}
    for name in sinks:
        cell, pins = instances[name]
        for pin in SEQUENTIAL_CLOCK_PINS & pins.keys():
            sink_net.setdefault(pins[pin], []).append(name)
    for name, (cell, value) in power.items():
        unit = unit_of(name)
        if unit and (FLOP.match(cell) or cell.startswith(MACRO) or cell.startswith(GATE)):
            unit_power[unit][0] += 1 if FLOP.match(cell) else 0
            unit_power[unit][1 if not cell.startswith(MACRO) else 3] += value
    leaf_share = defaultdict(float)
    leaf_internal = defaultdict(float)
    for name in level:
        cell, pins = instances[name]
        if cell.startswith(GATE):
            continue
        leaves = [sink for out in outputs.get(cell, ()) if out in pins for sink in sink_net.get(pins[out], [])]
        for sink in leaves:
            leaf_share[sink] += power.get(name, ("", 0.0))[1] / len(leaves)
            leaf_internal[sink] += split.get(name, (0.0, 0.0))[0] / len(leaves)
    for sink, value in leaf_share.items():
        unit = unit_of(sink)
        if unit:
            unit_power[unit][2] += value
    rows = []
    shared = 0.0
    for unit in UNITS.values():
        count, own, leaves, macros = unit_power[unit]
        shared += own + leaves + macros
        rows.append([unit, count, milliwatts(own), milliwatts(leaves), milliwatts(macros), milliwatts(own + leaves + macros)])
    rows.append(["upper clock tree, logic and buffers", "", "", "", "", milliwatts(total - shared)])
    rows.append(["total", "", "", "", "", milliwatts(total)])
    print("Power by unit\n")
    print(table(["Unit", "Flops", "Flops and gates mW", "Leaf buffers mW", "Macros mW", "Total mW"], rows,
                f"(sign-off's power check, {run}; a leaf buffer is shared out over the units of the sinks it drives)"))

    # Register groups
    groups = defaultdict(lambda: [Counter(), 0.0, 0.0, 0.0, 0.0])
    for name in flops:
        key = register_group(name)
        entry = groups[key]
        entry[0][clock_kind(name)] += 1
        entry[1] += activity[f"{name}.CLK"][0] / full_rate
        entry[2] += min(1.0, activity.get(f"{name}.Q", (0.0, 0.0))[0] / (full_rate / 2))
        entry[3] += power[name][1]
    small = [key for key, entry in groups.items() if sum(entry[0].values()) < 20 and key.startswith("u_")]
    for key in small:
        unit = key.split(".")[0]
        merged = groups[f"other groups of {unit}"]
        entry = groups.pop(key)
        merged[0].update(entry[0])
        for index in (1, 2, 3):
            merged[index] += entry[index]
    rows = []
    for key, (kinds, running, loading, value, _) in sorted(groups.items(), key=lambda item: -item[1][3]):
        count = sum(kinds.values())
        kind = ", ".join(f"{number} {label}" for label, number in kinds.most_common())
        rows.append([key, count, kind, f"{100 * running / count:.1f}", f"{100 * loading / count:.1f}", milliwatts(value)])
    print("Power by register group\n")
    print(table(["Register group", "Flops", "Clock", "Clock runs %", "Q changes %", "Power mW"], rows,
                f"(sign-off's power check, {run}; clock runs is the mean CLK toggle rate over the free-running one, "
                "Q changes the mean fraction of cycles in which a flop's output changes)"))

    # Clock tree by level
    levels = defaultdict(lambda: [Counter(), 0.0, 0.0, 0.0])
    for name, depth in level.items():
        cell = instances[name][0]
        levels[depth][0][cell] += 1
        levels[depth][1] += split.get(name, (0.0, 0.0))[0]
        levels[depth][2] += split.get(name, (0.0, 0.0))[1]
        levels[depth][3] += power.get(name, ("", 0.0))[1]
    rows = []
    for depth in sorted(levels):
        cells, internal, switching, value = levels[depth]
        rows.append([depth, sum(cells.values()), ", ".join(f"{number} {cell.removeprefix('sg13g2_')}" for cell, number in cells.most_common()),
                     milliwatts(internal), milliwatts(switching), milliwatts(value)])
    rows.append(["all", len(level), "", milliwatts(sum(entry[1] for entry in levels.values())),
                 milliwatts(sum(entry[2] for entry in levels.values())), milliwatts(sum(entry[3] for entry in levels.values()))])
    print("Clock tree by level\n")
    print(table(["Level", "Cells", "Cell types", "Internal mW", "Switching mW", "Power mW"], rows,
                f"(sign-off's power check, {run}; level 1 is driven by the {CLOCK_PORT} port, clock gates are counted at their level)"))

    leaf_cells = set()
    for name in level:
        cell, pins = instances[name]
        if not cell.startswith(GATE) and any(pins[out] in sink_net for out in outputs.get(cell, ()) if out in pins):
            leaf_cells.add(name)
    upper = [name for name in level if name not in leaf_cells and not instances[name][0].startswith(GATE)]
    gates = [name for name in level if instances[name][0].startswith(GATE)]
    print(f"Leaf buffers, which drive flops or macros: {len(leaf_cells)} cells, "
          f"{sum(power.get(name, ('', 0.0))[1] for name in leaf_cells):.3f} mW. Buffers above them: {len(upper)} cells, "
          f"{sum(power.get(name, ('', 0.0))[1] for name in upper):.3f} mW. Clock gates: {len(gates)} cells, "
          f"{sum(power.get(name, ('', 0.0))[1] for name in gates):.3f} mW.\n")

    # Clock tree by gate branch
    branches = defaultdict(lambda: [set(), 0, 0.0, 0, 0.0, 0.0])
    for name in level:
        cell = instances[name][0]
        value = power.get(name, ("", 0.0))[1]
        if cell.startswith(GATE):
            key = gate_group(name) if not name.startswith("spare_") else "spare gates"
            branches[key][0].add(name)
            branches[key][2] += value
        else:
            gate = branch[name]
            key = "free-running part" if gate is None else gate_group(gate)
            branches[key][1] += 1
            branches[key][2] += value
    for name, gate in sinks.items():
        key = "free-running part" if gate is None else gate_group(gate)
        branches[key][3] += 1
        branches[key][4] += power[name][1]
        branches[key][5] += activity.get(f"{name}.CLK", activity.get(f"{name}.A_CLK", (0.0, 0.0)))[0] / full_rate
    rows = []
    for key, (gates, buffers, tree, count, sink_power, running) in sorted(branches.items(), key=lambda item: -item[1][2]):
        rows.append([key, len(gates), buffers, milliwatts(tree), count, f"{100 * running / count:.1f}" if count else "",
                     milliwatts(sink_power)])
    print("Clock tree by gate branch\n")
    print(table(["Branch", "Gates", "Buffers", "Tree mW", "Sinks", "Clock runs %", "Sinks mW"], rows,
                f"(sign-off's power check, {run}; a branch holds the gates of one wrapper, the buffers below them and their flops and macros)"))

    # Macros
    macros = defaultdict(lambda: [0, 0.0])
    for name, (cell, value) in power.items():
        if cell.startswith(MACRO):
            macros[cell][0] += 1
            macros[cell][1] += value
    counted = {}
    if access:
        libraries = [library for library in re.findall(r'"([^"]+\.lib)"', (folder / "power" / "power.tcl").read_text())
                     if "sg13g2_stdcell" not in library]
        result = subprocess.run([sys.executable, str(Path(__file__).with_name("macro_power.py")), access, *libraries],
                                capture_output=True, text=True)
        if result.returncode:
            fail(result.stderr.strip() or result.stdout.strip())
        for line in result.stdout.splitlines():
            found = re.match(r"(RM_\w+): (\d+) macros, ([0-9.]+) pJ a read, ([0-9.]+) pJ a write, ([0-9.]+) mW", line)
            if found:
                counted[found.group(1)] = found.groups()[2:]
    rows = []
    for cell, (count, value) in sorted(macros.items()):
        read, write, figure = counted.get(cell, ("", "", ""))
        rows.append([cell.removeprefix("RM_IHPSG13_1P_"), count, read, write, figure, f"{value:.4f}"])
    savings(folder, flops, sinks, power, leaf_share, leaf_internal, activity, full_rate, run)

    print("Macros\n")
    print(table(["Macro", "Count", "Read pJ", "Write pJ", "Counted mW, all", "Sign-off mW, all"], rows,
                f"(sign-off's figure from its power check, {run}, per instance; the counted figure from make macro-access)"))
    figures = report_figures(folder)
    if figures:
        print(f"Sign-off's report gives {figures['power_mw']:.3f} mW in all and {figures['macro_power_mw']:.4f} mW for the macros, "
              "with any [power] macro_mw setting.\n")


PLANNED = [
    ("candidate builder", lambda name: name.startswith("u_builder.") and not name.startswith("u_builder.complete.")),
    ("completion stage", lambda name: name.startswith("u_builder.complete.")),
    ("crossbar", lambda name: name.startswith("u_xbar.")),
    ("collocated fetch", lambda name: name.startswith("u_col_fetch.")),
    ("collocated compressor", lambda name: name.startswith("u_compressor.")),
    ("BIST", lambda name: name.startswith("u_control.u_bist.")),
]
FRACTIONS = (0.25, 0.5)


def savings(folder, flops, sinks, power, leaf_share, leaf_internal, activity, full_rate, run):
    rows = []
    totals = [0, 0.0, 0.0]
    for label, member in PLANNED:
        names = [name for name in flops if member(name) and name in sinks and sinks[name] is None]
        own = sum(power[name][1] for name in names)
        leaves = sum(leaf_share[name] for name in names)
        changes = sum(min(1.0, activity.get(f"{name}.Q", (0.0, 0.0))[0] / (full_rate / 2)) for name in names)
        totals[0] += len(names)
        totals[1] += own
        totals[2] += leaves
        rows.append([label, len(names), milliwatts(own), milliwatts(leaves), f"{100 * changes / max(1, len(names)):.2f}",
                     *(milliwatts((own + leaves) * (1 - fraction)) for fraction in FRACTIONS)])
    rows.append(["all planned groups", totals[0], milliwatts(totals[1]), milliwatts(totals[2]), "",
                 *(milliwatts((totals[1] + totals[2]) * (1 - fraction)) for fraction in FRACTIONS)])
    free = [name for name, gate in sinks.items() if gate is None]
    resize = sum(leaf_internal[name] for name in free) * 0.5
    rows.append(["leaf buf_8 and buf_16 halved in size", "", "", milliwatts(sum(leaf_share[name] for name in free)), "",
                 milliwatts(resize), milliwatts(resize)])
    header = ["Change", "Flops", "Flops mW", "Leaf buffers mW", "Q changes %"] + [f"Saving, open {int(100 * fraction)}% mW" for fraction in FRACTIONS]
    print("Expected savings\n")
    print(table(header, rows,
                f"(from sign-off's power check, {run}; a group's free-running flops and the leaf buffers that drive them "
                "draw their clock power only on the cycles that its gate opens, taken as 25% and 50%, with the gate "
                "above the leaves; Q changes is the lower bound of that fraction. Resizing takes half the internal "
                "power of the free-running leaves, as buf_4 has half the internal energy of buf_8 in the kit's Liberty, "
                "and overlaps the gating rows)"))
    total = report_figures(folder).get("power_mw", sum(value for _, value in power.values()))
    gated = totals[1] + totals[2]
    print(f"Gating the planned groups alone brings {total:.2f} mW to 70% when their gates open on at most "
          f"{100 * (1 - 0.3 * total / gated):.0f}% of cycles.\n")


if __name__ == "__main__":
    main()
