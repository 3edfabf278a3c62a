#!/usr/bin/env python3
"""Pin order of the block from its final DEF: edge, order, layer and position of every pin.

usage: pin_order.py FINAL_DEF OUT_FILE
"""

import re
import sys

NAME = "pin order"
EDGES = ("south", "east", "north", "west")

# Pin shapes turned by the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class PinError(Exception):
    pass


def read_pins_section(path):
    units = None
    die = None
    statements = []
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", stripped)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"PINS \d+ ;", stripped):
                    inside = True
                    expected = int(stripped.split()[1])
                continue
            if stripped == "END PINS":
                break
            text += " " + stripped
            if stripped.endswith(";"):
                statements.append(text.strip())
                text = ""
        else:
            raise PinError(f"{path} has no complete PINS section")
    if units is None or die is None:
        raise PinError(f"{path} gives no UNITS or no rectangular DIEAREA ahead of its pins")
    if text.strip():
        raise PinError(f"unfinished pin statement: {text.strip()[:80]}")
    if len(statements) != expected:
        raise PinError(f"PINS announces {expected} pins and holds {len(statements)}")
    return units, die, statements


def parse_pin(statement):
    tokens = statement.rstrip(";").split()
    if tokens[0] != "-":
        raise PinError(f"unparsed pin statement: {statement[:80]}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise PinError(f"{pin['name']}: unparsed word {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[index]
            rest = tokens[index + 1:index + 11]
            if rest[0] != "(" or rest[3] != ")" or rest[4] != "(" or rest[7] != ")":
                raise PinError(f"{pin['name']}: unparsed shape on {layer}")
            port["shapes"].append((layer, int(rest[1]), int(rest[2]), int(rest[5]), int(rest[6])))
            index += 9
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or tokens[index] != "(" or tokens[index + 3] != ")":
                raise PinError(f"{pin['name']}: unparsed placement")
            port["origin"] = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
            index += 5
        else:
            raise PinError(f"{pin['name']}: unparsed keyword {keyword}")
    if not pin["ports"]:
        raise PinError(f"{pin['name']} has no shape")
    return pin


def place_port(name, port, die, units):
    if port["origin"] is None or len(port["shapes"]) != 1:
        raise PinError(f"{name}: a port needs exactly one shape and a placement")
    layer, x1, y1, x2, y2 = port["shapes"][0]
    x, y, orientation = port["origin"]
    if orientation not in ORIENTATIONS:
        raise PinError(f"{name}: unknown orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    low_x = x + min(c[0] for c in corners)
    high_x = x + max(c[0] for c in corners)
    low_y = y + min(c[1] for c in corners)
    high_y = y + max(c[1] for c in corners)
    touching = []
    if low_y == die[1]:
        touching.append("south")
    if high_x == die[2]:
        touching.append("east")
    if high_y == die[3]:
        touching.append("north")
    if low_x == die[0]:
        touching.append("west")
    if len(touching) != 1:
        raise PinError(f"{name} on {layer} touches {len(touching)} edges of the die")
    edge = touching[0]
    centre_x = (low_x + high_x) / 2 / units
    centre_y = (low_y + high_y) / 2 / units
    along = centre_x if edge in ("south", "north") else centre_y
    return {"edge": edge, "layer": layer, "x": centre_x, "y": centre_y, "along": along}


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    def_path, out_path = sys.argv[1:]
    try:
        units, die, statements = read_pins_section(def_path)
        rows = []
        for statement in statements:
            pin = parse_pin(statement)
            for port in pin["ports"]:
                row = place_port(pin["name"], port, die, units)
                row.update(name=pin["name"], direction=pin["direction"].lower(), use=pin["use"].lower())
                rows.append(row)
    except (OSError, PinError, ValueError, IndexError) as error:
        print(f"{NAME} FAIL: {error}")
        sys.exit(1)

    lines = [
        f"# Generated by scripts/pin_order.py from {def_path}. Do not edit.",
        "# Pins of mvm along each edge: south and north from west to east, east and west from south to north.",
        "# Positions are pin centres in um from the lower left corner of the block.",
        f"# {'edge':<6} {'order':>5}  {'pin':<24} {'direction':<9} {'use':<7} {'layer':<10} {'x':>9} {'y':>9}",
    ]
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["along"], row["name"]))
        for order, row in enumerate(on_edge, start=1):
            lines.append(f"  {edge:<6} {order:>5}  {row['name']:<24} {row['direction']:<9} {row['use']:<7} "
                         f"{row['layer']:<10} {row['x']:>9.3f} {row['y']:>9.3f}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{sum(1 for row in rows if row['edge'] == edge)} {edge}" for edge in EDGES)
    print(f"{NAME}: {len(rows)} pins and supply ports ({counts}) in {out_path}")


if __name__ == "__main__":
    main()
