#!/usr/bin/env python3
"""Static drop and supply current density at 1.25 times the sustained run's power.

usage: check_supply.py DEF TECH_LEF IR_DIR OUT_DIR [--macro-lef LEF].. [--supply VOLTS] [--nets VDD,VSS]
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from supply_map import draw_map, macro_outlines

NAME = "supply"

# IR_DIR holds the sign-off's NET.voltage.csv and NET.current.csv at the sustained
# run's power. Static drop and current scale with power, so both are multiplied
# by 1.25. A rail may drop 2% of the slow corner's 1.08 V, and a wire or via may
# carry half the DC limit of its layer in the technology LEF (mA per um of width,
# or mA per cut), for the 15-year life at 125 C.
SCALE = 1.25
DROP_LIMIT_MV = 21.6
DERATE = 0.5


class CheckError(Exception):
    pass


def fail(message):
    print(f"{NAME} FAIL: {message}")
    sys.exit(1)


def read_lef_limits(path):
    """DC current limits and layer order from the technology LEF."""
    limits = {}
    order = []
    layer = None
    kind = None
    vias = {}
    via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and via is None:
            layer = words[1]
            kind = None
        elif words[0] == "TYPE" and layer:
            kind = words[1]
            if kind in ("ROUTING", "CUT"):
                order.append((layer, kind))
        elif words[0] == "DCCURRENTDENSITY" and layer and "AVERAGE" in words:
            limits[layer] = float(words[words.index("AVERAGE") + 1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {}
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT" and via_layer:
            vias[via][via_layer] = vias[via].get(via_layer, 0) + 1
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
            via_layer = None
    between = {}
    last_routing = None
    pending_cut = None
    for name, kind in order:
        if kind == "CUT":
            pending_cut = name
            continue
        if last_routing and pending_cut:
            between[(last_routing, name)] = pending_cut
        last_routing = name
        pending_cut = None
    tech_cuts = {name: layers for name, layers in vias.items()}
    return limits, between, tech_cuts


def read_macro_pins(paths):
    """Supply pin rectangles of each macro in its own LEF, by layer."""
    macros = {}
    for path in paths:
        macro = None
        supply = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                supply = False
            elif words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and supply:
                macro["pins"].append((layer, tuple(float(value) for value in words[1:5])))
    return macros


def place_box(box, origin, size, orientation):
    x1, y1, x2, y2 = box
    width, height = size
    if orientation == "N":
        corners = (x1, y1, x2, y2)
    elif orientation == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orientation == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        corners = (width - x2, y1, width - x1, y2)
    else:
        raise CheckError(f"macro orientation {orientation} is not handled")
    return (origin[0] + corners[0], origin[1] + corners[1], origin[0] + corners[2], origin[1] + corners[3])


def read_def_supply(path, nets, tech_cuts, macros):
    """Supply wires (layer, box, width) and vias (cut layer, cuts, box) of the DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise CheckError(f"{path} has no DIEAREA")
    die = tuple(int(value) / units for value in die.groups())
    via_cuts = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if layers:
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()]
                spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups()]
                enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
                array_x = columns * size[0] + (columns - 1) * spacing[0]
                array_y = rows * size[1] + (rows - 1) * spacing[1]
                pads = {layers.group(1): (array_x + 2 * enclosure[0], array_y + 2 * enclosure[1]),
                        layers.group(3): (array_x + 2 * enclosure[2], array_y + 2 * enclosure[3])}
                via_cuts[name.group(1)] = (layers.group(2), rows * columns, pads)
            else:
                counts = defaultdict(int)
                for layer in re.findall(r"\+ RECT (\S+)", entry):
                    counts[layer] += 1
                via_cuts[name.group(1)] = dict(counts)
    # Macro supply pins, on every net, since shapes of two nets never overlap
    macro_shapes = []
    for name, master, x, y, orientation in re.findall(
            r"\n\s*- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if master in macros and macros[master]["size"]:
            for layer, box in macros[master]["pins"]:
                placed = place_box(box, (int(x) / units, int(y) / units), macros[master]["size"], orientation)
                macro_shapes.append((layer, placed))
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        raise CheckError(f"{path} has no SPECIALNETS")
    wires = defaultdict(list)
    vias = defaultdict(list)
    for block in special.group(1).split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) / units
            points = []
            via_name = None
            index = 2
            while index < len(words):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 4
                    continue
                if words[index] == "+":
                    index += 3 if index + 1 < len(words) and words[index + 1] == "SHAPE" else 2
                    continue
                if words[index] in via_cuts or words[index] in tech_cuts:
                    via_name = words[index]
                index += 1
            if via_name and points:
                x, y = points[-1]
                cuts = via_cuts.get(via_name, tech_cuts.get(via_name))
                if isinstance(cuts, tuple):
                    pad_x, pad_y = max(cuts[2].values())
                    vias[net].append((cuts[0], cuts[1], ((x - pad_x / 2) / units, (y - pad_y / 2) / units,
                                                         (x + pad_x / 2) / units, (y + pad_y / 2) / units)))
                    for pad_layer, (pad_x, pad_y) in cuts[2].items():
                        box = ((x - pad_x / 2) / units, (y - pad_y / 2) / units,
                               (x + pad_x / 2) / units, (y + pad_y / 2) / units)
                        wires[(net, pad_layer)].append((box, min(pad_x, pad_y) / units))
                else:
                    for cut_layer, count in cuts.items():
                        vias[net].append((cut_layer, count, (x / units - 0.5, y / units - 0.5, x / units + 0.5, y / units + 0.5)))
            elif len(points) >= 2 and width > 0:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width / 2
                    box = (min(x1, x2) / units - half, min(y1, y2) / units - half,
                           max(x1, x2) / units + half, max(y1, y2) / units + half)
                    wires[(net, layer)].append((box, width))
    for net in nets:
        for layer, box in macro_shapes:
            wires[(net, layer)].append((box, min(box[2] - box[0], box[3] - box[1])))
    return wires, vias, die


def find_width(index, x1, y1, x2, y2):
    """Width across the current of the widest shape that holds the segment."""
    best = None
    for box, _ in index.get((int(x1 // 50), int(y1 // 50)), []):
        if box[0] - 1e-3 <= min(x1, x2) and max(x1, x2) <= box[2] + 1e-3 \
                and box[1] - 1e-3 <= min(y1, y2) and max(y1, y2) <= box[3] + 1e-3:
            across = box[3] - box[1] if abs(x2 - x1) >= abs(y2 - y1) else box[2] - box[0]
            best = across if best is None else max(best, across)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("ir_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, for its supply pins")
    arguments = parser.parse_args()
    try:
        nets = arguments.nets.split(",")
        for path in [arguments.def_file, arguments.tech_lef] + arguments.macro_lef + [
                Path(arguments.ir_dir) / f"{net}.{kind}.csv" for net in nets for kind in ("voltage", "current")]:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        limits, between, tech_cuts = read_lef_limits(arguments.tech_lef)
        if not limits:
            raise CheckError(f"{arguments.tech_lef} gives no DCCURRENTDENSITY")
        macros = read_macro_pins(arguments.macro_lef)
        wires, vias, die = read_def_supply(arguments.def_file, nets, tech_cuts, macros)
        out = Path(arguments.out_dir)
        out.mkdir(parents=True, exist_ok=True)
        outlines = macro_outlines(arguments.def_file, {name: macro["size"] for name, macro in macros.items()
                                                       if macro["size"]})

        problems = []
        summary = []
        for net in nets:
            # Drop at 1.25 times the power
            with open(Path(arguments.ir_dir) / f"{net}.voltage.csv") as stream:
                rows = list(csv.DictReader(stream))
            if not rows:
                raise CheckError(f"{net}.voltage.csv holds no node")
            ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
            drops = []
            for row in rows:
                volts = float(row["Voltage"])
                drop = volts if ground else arguments.supply - volts
                drops.append((float(row["X location"]), float(row["Y location"]), 1e3 * SCALE * drop))
            worst_drop = max(drops, key=lambda item: item[2])
            summary.append(f"{net} drop {worst_drop[2]:.2f} mV at ({worst_drop[0]:.1f}, {worst_drop[1]:.1f})")
            if worst_drop[2] > DROP_LIMIT_MV:
                problems.append(f"{net} drops {worst_drop[2]:.2f} mV at ({worst_drop[0]:.1f}, {worst_drop[1]:.1f}), "
                                f"over {DROP_LIMIT_MV} mV")

            # Current density at 1.25 times the power
            index = defaultdict(dict)
            minimum_width = {}
            for (wire_net, layer), entries in wires.items():
                if wire_net != net:
                    continue
                for box, width in entries:
                    minimum_width[layer] = min(width, minimum_width.get(layer, width))
                    for column in range(int(box[0] // 50), int(box[2] // 50) + 1):
                        for row in range(int(box[1] // 50), int(box[3] // 50) + 1):
                            index[layer].setdefault((column, row), []).append((box, width))
            # The solver splits a via array into a few parallel vias, which share its cuts
            with open(Path(arguments.ir_dir) / f"{net}.current.csv") as stream:
                segments = [row for row in csv.reader(stream)][1:]
            via_index = defaultdict(dict)
            for number, (cut_layer, cuts, box) in enumerate(vias.get(net, [])):
                for column in range(int(box[0] // 50), int(box[2] // 50) + 1):
                    for row in range(int(box[1] // 50), int(box[3] // 50) + 1):
                        via_index[cut_layer].setdefault((column, row), []).append((number, box, cuts))
            nodes_in_via = defaultdict(int)

            def via_at(cut_layer, x, y):
                for number, box, cuts in via_index[cut_layer].get((int(x // 50), int(y // 50)), []):
                    if box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3:
                        return number, cuts
                return None, None

            for row in segments:
                if len(row) >= 7 and row[0] != row[3]:
                    cut_layer = between.get((row[0], row[3])) or between.get((row[3], row[0]))
                    number, _ = via_at(cut_layer, float(row[1]), float(row[2]))
                    if number is not None:
                        nodes_in_via[number] += 1

            worst = (0.0, "")
            guessed = defaultdict(int)
            density_points = []
            if True:
                count = 0
                for row in segments:
                    if len(row) < 7:
                        continue
                    count += 1
                    layer_a, xa, ya, layer_b, xb, yb = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                    milliamps = abs(float(row[6])) * 1e3 * SCALE
                    if layer_a == layer_b:
                        limit = limits.get(layer_a)
                        if limit is None:
                            raise CheckError(f"the technology LEF gives {layer_a} no DC current limit")
                        width = find_width(index[layer_a], xa, ya, xb, yb)
                        if width is None:
                            width = minimum_width.get(layer_a)
                            guessed[layer_a] += 1
                        if width is None:
                            raise CheckError(f"{net} has current on {layer_a}, where the DEF draws no supply wire")
                        ratio = milliamps / width / (DERATE * limit)
                        where = f"{layer_a} {milliamps / width:.3f} mA/um at ({xa:.1f}, {ya:.1f})"
                    else:
                        cut_layer = between.get((layer_a, layer_b)) or between.get((layer_b, layer_a))
                        limit = limits.get(cut_layer)
                        if cut_layer is None or limit is None:
                            raise CheckError(f"no DC current limit for the cut between {layer_a} and {layer_b}")
                        number, array_cuts = via_at(cut_layer, xa, ya)
                        if number is None:
                            cuts = 1
                            guessed[cut_layer] += 1
                        else:
                            cuts = array_cuts / nodes_in_via[number]
                        ratio = milliamps / cuts / (DERATE * limit)
                        where = f"{cut_layer} {milliamps / cuts:.3f} mA a cut ({cuts:g} cuts) at ({xa:.1f}, {ya:.1f})"
                    density_points.append(((xa + xb) / 2, (ya + yb) / 2, ratio))
                    if ratio > worst[0]:
                        worst = (ratio, where)
                    if ratio > 1.0 and len(problems) < 40:
                        problems.append(f"{net} {where}, {100 * ratio:.0f}% of half the LEF limit")
            if count == 0:
                raise CheckError(f"{net}.current.csv holds no segment")
            summary.append(f"{net} worst current density {100 * worst[0]:.0f}% of half the LEF limit ({worst[1]})")
            if guessed:
                layers = ", ".join(f"{count_on} on {layer}" for layer, count_on in sorted(guessed.items()))
                summary.append(f"{net}: segments that match no DEF shape, such as macro pins, judged at the "
                               f"narrowest wire of their layer or at one cut: {layers}")

            try:
                draw_map(out / f"{net}_drop.png", drops, die,
                         f"{net} static drop at {SCALE} times the sustained run's power", "mV", DROP_LIMIT_MV,
                         "supply pin", 2, outlines)
                draw_map(out / f"{net}_current.png", [(x, y, 100 * ratio) for x, y, ratio in density_points], die,
                         f"{net} current density at {SCALE} times the power, in % of half the LEF DC limit", "%",
                         100.0, "segment centre", 1, outlines)
            except (OSError, RuntimeError) as error:
                raise CheckError(f"the {net} maps were not drawn: {error}")

        for line in summary:
            print(line)
        print(f"maps: {out}/<net>_drop.png and <net>_current.png")
        if problems:
            for problem in problems:
                print(problem)
            fail(f"{len(problems)} items over their limit at {SCALE} times the power")
        print(f"{NAME} PASS: drop and current density of {', '.join(nets)} within limits at {SCALE} times the power")
    except CheckError as error:
        fail(str(error))
    except (KeyError, ValueError) as error:
        fail(f"unreadable input: {error}")


if __name__ == "__main__":
    main()
