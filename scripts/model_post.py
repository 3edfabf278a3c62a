#!/usr/bin/env python3
"""Post-processing of the block's timing model after the writer.

Every clock tree path table of a clock pin is set to the clock's reference
arrival (the mean arrival at the block's registers, counted from the block's
pin), because a chip's clock tree builder balances to that figure and an
ideal-clock timer takes it back out. Arcs that the comparison with the block's
own timing found optimistic are moved by the amount given for them.
"""

import argparse
import re
import sys

CHECK_TYPES = {
    "setup": ("setup_rising", "setup_falling"),
    "hold": ("hold_rising", "hold_falling"),
}
EDGE_TYPES = ("rising_edge", "falling_edge")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class ModelError(Exception):
    pass


def read_reference(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 5:
                raise ModelError(f"{path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
            clock, _pin, reference, _mean, port_arrival = fields
            try:
                figures[clock] = float(reference) - float(port_arrival)
            except ValueError:
                raise ModelError(f"{path}:{number}: {reference!r} or {port_arrival!r} is no number")
            if not 0.0 < figures[clock] < 20.0:
                raise ModelError(f"{path}:{number}: reference {figures[clock]} ns for {clock} is out of range")
    if not figures:
        raise ModelError(f"{path} gives no reference")
    return figures


def read_corrections(path):
    """Lines: pin, check (setup, hold, output_setup, output_hold), ns to move."""
    corrections = {}
    if path is None:
        return corrections
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) < 3:
                raise ModelError(f"{path}:{number}: expected pin, check and amount")
            pin, check, amount = fields[:3]
            if check not in ("setup", "hold", "output_setup", "output_hold"):
                raise ModelError(f"{path}:{number}: unknown check {check!r}")
            try:
                value = float(amount)
            except ValueError:
                raise ModelError(f"{path}:{number}: {amount!r} is no number")
            if value < 0.0 or value > 1.0:
                raise ModelError(f"{path}:{number}: correction {value} ns is out of range")
            corrections[(pin, check)] = max(value, corrections.get((pin, check), 0.0))
    return corrections


def format_number(value):
    text = f"{value:.5f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def map_values(text, function):
    """Apply function to every number of every values(...) statement in text."""

    def replace(match):
        inner = match.group(1)
        return "values(" + re.sub(
            r'"([^"]*)"',
            lambda row: '"' + ",".join(format_number(function(float(item))) for item in row.group(1).split(",")) + '"',
            inner) + ")"

    return re.sub(r"values\((.*?)\)\s*(?=;)", replace, text, flags=re.S)


def group_attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def split_pins(lines):
    """Yield (pin name, start, end) for the cell's pin groups, in buses too."""
    depth = 0
    cell_depth = None
    pin = None
    start = 0
    for index, line in enumerate(lines):
        if cell_depth is None and re.match(r'\s*cell\s*\(\s*"?mvm"?\s*\)\s*\{', line):
            cell_depth = depth
        elif cell_depth is not None and pin is None:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
            if match:
                pin = match.group(1)
                start = index
                pin_depth = depth
        depth += line.count("{") - line.count("}")
        if pin is not None and depth == pin_depth:
            yield pin, start, index
            pin = None
        if cell_depth is not None and depth <= cell_depth:
            cell_depth = None
    if depth != 0:
        raise ModelError("unbalanced braces")


def split_groups(lines):
    """Yield (start, end) of every timing() group inside a pin's lines."""
    depth = 0
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            start = index
            group_depth = depth
        depth += line.count("{") - line.count("}")
        if start is not None and depth == group_depth:
            yield start, index
            start = None


def process(model_text, references, corrections):
    lines = model_text.splitlines(keepends=True)
    if not any(re.match(r'\s*cell\s*\(\s*"?mvm"?\s*\)', line) for line in lines):
        raise ModelError("the model has no cell mvm")
    pins = list(split_pins(lines))
    if not pins:
        raise ModelError("the cell mvm has no pins")
    pin_names = {name for name, _, _ in pins}
    for clock in references:
        if clock not in pin_names:
            raise ModelError(f"reference for {clock}, which is no pin of the model")
    for pin, check in corrections:
        if pin not in pin_names:
            raise ModelError(f"correction for {pin}, which is no pin of the model")

    tree_groups = {clock: 0 for clock in references}
    moved = {}
    output = []
    cursor = 0
    for pin, start, end in pins:
        output.extend(lines[cursor:start])
        pin_lines = lines[start:end + 1]
        pin_output = []
        inner = 0
        for group_start, group_end in split_groups(pin_lines):
            pin_output.extend(pin_lines[inner:group_start])
            group = "".join(pin_lines[group_start:group_end + 1])
            timing_type = group_attribute(group, "timing_type")
            early = group_attribute(group, "sdf_cond") is not None
            if timing_type in TREE_TYPES:
                if pin not in references:
                    raise ModelError(f"{pin} has a clock tree path but no reference is given for it")
                figure = references[pin]
                group = map_values(group, lambda value: figure)
                tree_groups[pin] += 1
            else:
                amount = 0.0
                for check, types in CHECK_TYPES.items():
                    if timing_type in types:
                        amount = corrections.get((pin, check), 0.0)
                if timing_type in EDGE_TYPES:
                    if early:
                        amount = -corrections.get((pin, "output_hold"), 0.0)
                    else:
                        amount = corrections.get((pin, "output_setup"), 0.0)
                if amount:
                    group = re.sub(
                        r"((?:rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*\})",
                        lambda table: map_values(table.group(1), lambda value: value + amount), group)
                    moved[(pin, timing_type, early)] = amount
            pin_output.append(group)
            inner = group_end + 1
        pin_output.extend(pin_lines[inner:])
        output.extend(pin_output)
        cursor = end + 1
    output.extend(lines[cursor:])

    for clock, count in tree_groups.items():
        if count == 0:
            raise ModelError(f"clock pin {clock} has no clock tree path in the model")
    for pin, check in corrections:
        kinds = {"setup": CHECK_TYPES["setup"], "hold": CHECK_TYPES["hold"],
                 "output_setup": EDGE_TYPES, "output_hold": EDGE_TYPES}[check]
        if corrections[(pin, check)] and not any(key[0] == pin and key[1] in kinds for key in moved):
            raise ModelError(f"correction {check} for {pin}, which has no such arc")
    return "".join(output), tree_groups, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--reference", required=True, help="reference_<corner>.tsv of the views")
    parser.add_argument("--corrections", help="pin, check and amount in ns, tab-separated")
    parser.add_argument("--margin", type=float, default=0.0, help="ns added to every correction")
    arguments = parser.parse_args()
    try:
        references = read_reference(arguments.reference)
        corrections = read_corrections(arguments.corrections)
        corrections = {key: amount + arguments.margin for key, amount in corrections.items() if amount > 0.0}
        with open(arguments.model) as file:
            text = file.read()
        result, tree_groups, moved = process(text, references, corrections)
    except (ModelError, OSError) as error:
        print(f"model post FAIL: {arguments.model}: {error}")
        return 1
    note = (f"/* Post-processed by scripts/model_post.py: clock tree paths at the reference arrival "
            + ", ".join(f"{clock} {references[clock]:.4f} ns" for clock in sorted(references))
            + f"; {len(moved)} timing groups moved by the comparison with the block's own timing. */\n")
    with open(arguments.output, "w") as file:
        file.write(note + result)
    summary = ", ".join(f"{clock} {references[clock]:.4f} ns in {tree_groups[clock]} groups" for clock in sorted(references))
    print(f"model post: {arguments.output}: clock tree paths {summary}; {len(moved)} groups corrected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
