#!/usr/bin/env python3
"""Layer densities of a block's GDS against the SG13G2 density rules.

usage: layer_density.py GDS TOP_CELL REPORT [--undrawn LAYER]... [--check]

Each layer that the rules govern must hold shapes, unless it is named with
--undrawn. Without --check the figures are for integration and check nothing.
With --check the block fails on any kit minimum that it misses, on any
figure within 1 point of its maximum, and on any TopMetal2 shape.
"""

import sys

import klayout.db as db

# Layers as the kit's density deck counts them: drawing and filler shapes,
# the Activ mask too, less the metal slits
LAYERS = {
    "Activ": (1, [0, 20, 22], None),
    "GatPoly": (5, [0, 22], None),
    "Metal1": (8, [0, 22], 24),
    "Metal2": (10, [0, 22], 24),
    "Metal3": (30, [0, 22], 24),
    "Metal4": (50, [0, 22], 24),
    "Metal5": (67, [0, 22], 24),
    "TopMetal1": (126, [0, 22], 24),
    "TopMetal2": (134, [0, 22], 24),
}
FILLER = 22
FILL_DATATYPES = {22: "filler", 23: "nofill", 24: "slit"}

# Global and 800 um window limits in percent, from the SG13G2 layout rules
GLOBAL_RULES = {
    "Activ": ("AFil.g/g1", 35, 55),
    "GatPoly": ("GFil.g", 15, None),
    "Metal1": ("M1.j/k", 35, 60),
    "Metal2": ("Mn.j/k", 35, 60),
    "Metal3": ("Mn.j/k", 35, 60),
    "Metal4": ("Mn.j/k", 35, 60),
    "Metal5": ("Mn.j/k", 35, 60),
    "TopMetal1": ("TM1.c/d", 25, 70),
    "TopMetal2": ("TM2.c/d", 25, 70),
}
WINDOW_RULES = {
    "Activ": ("AFil.g2/g3", 25, 65),
    "Metal1": ("MFil.h/k", 25, 75),
    "Metal2": ("MFil.h/k", 25, 75),
    "Metal3": ("MFil.h/k", 25, 75),
    "Metal4": ("MFil.h/k", 25, 75),
    "Metal5": ("MFil.h/k", 25, 75),
}
WINDOW_UM = 800.0
STEP_UM = 400.0

# The check keeps every figure this many points under its maximum
MAX_MARGIN = 1.0
# TopMetal2 belongs to the chip's straps, so the block draws nothing on it
CHIP_LAYER = "TopMetal2"


def fail(message):
    print(f"layer density FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def window_starts(low, high, size, step):
    # Stepped from the low edge, plus one window ending at the high edge when
    # the steps stop short of it, as the kit's deck places its backup windows
    if high - low <= size:
        return [low]
    starts = []
    start = low
    while start + size <= high:
        starts.append(start)
        start += step
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def limit_text(rule):
    name, low, high = rule
    if high is None:
        return f"{name} >= {low}"
    return f"{name} {low} to {high}"


def fill_verdict(global_density, window_low, window_high, layer):
    _, low, high = GLOBAL_RULES[layer]
    window_rule = WINDOW_RULES.get(layer)
    if (high is not None and global_density > high) or (window_rule and window_high > window_rule[2]):
        return "over max"
    if global_density < low or (window_rule and window_low < window_rule[1]):
        return "add fill"
    return "none"


def rule_names(rule):
    # "Mn.j/k" names the minimum Mn.j and the maximum Mn.k
    low_name, _, high_suffix = rule.partition("/")
    return low_name, low_name.rsplit(".", 1)[0] + "." + high_suffix


def problems(name, global_density, window_low, window_high):
    found = []
    for kind, rules, low_figure, high_figure in (("global", GLOBAL_RULES, global_density, global_density),
                                                 ("window", WINDOW_RULES, window_low, window_high)):
        if name not in rules:
            continue
        rule, low, high = rules[name]
        low_name, high_name = rule_names(rule)
        if low_figure < low:
            found.append(f"{name} {kind} {low_figure:.2f}% is under the {low}% minimum ({low_name})")
        if high is not None and high_figure > high - MAX_MARGIN:
            found.append(f"{name} {kind} {high_figure:.2f}% is within {MAX_MARGIN:g} point of the {high}% maximum ({high_name})")
    return found


arguments = sys.argv[1:]
check = "--check" in arguments
arguments = [argument for argument in arguments if argument != "--check"]
undrawn = set()
while "--undrawn" in arguments:
    index = arguments.index("--undrawn")
    undrawn.add(arguments[index + 1])
    del arguments[index:index + 2]
if len(arguments) != 3:
    fail(__doc__.splitlines()[2])
gds, top_name, report = arguments
unknown = undrawn - LAYERS.keys()
if unknown:
    fail("unknown layer " + ", ".join(sorted(unknown)))

# Layout and outline
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {gds}")
dbu = layout.dbu

outline = db.Region()
for datatype in (0, 4):
    index = layout.find_layer(189, datatype)
    if index is not None:
        outline.insert(top.shapes(index))
outline_source = "prBoundary of the top cell"
if outline.is_empty():
    outline.insert(top.bbox())
    outline_source = "extent of the top cell"
outline.merge()
box = outline.bbox()
outline_area = outline.area()

# Fill datatypes anywhere in the hierarchy
present = {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}
fill_pairs = sorted((layer, datatype) for layer, datatype in present
                    if datatype in FILL_DATATYPES and layer in {entry[0] for entry in LAYERS.values()})

# Windows, clipped to the outline
size = int(round(WINDOW_UM / dbu))
step = int(round(STEP_UM / dbu))
windows = []
for x in window_starts(box.left, box.right, size, step):
    for y in window_starts(box.bottom, box.top, size, step):
        window = db.Box(x, y, min(x + size, box.right), min(y + size, box.top))
        area = (outline & db.Region(window)).area()
        if area > 0:
            windows.append((window, area))

# Densities, flattened through the cells and macros
rows = []
for name, (layer, datatypes, slit) in LAYERS.items():
    shapes = db.Region()
    fill = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
            if datatype == FILLER:
                fill.insert(top.begin_shapes_rec(index))
    if slit is not None and layout.find_layer(layer, slit) is not None:
        slits = db.Region(top.begin_shapes_rec(layout.find_layer(layer, slit)))
        shapes -= slits
        fill -= slits
    shapes = (shapes & outline).merged()
    if shapes.is_empty() and name not in undrawn:
        fail(f"no shapes on {name} ({layer}/{datatypes[0]})")
    global_density = 100.0 * shapes.area() / outline_area
    fill_density = 100.0 * (fill & outline).merged().area() / outline_area
    window_densities = [100.0 * shapes.area(window) / area for window, area in windows]
    rows.append((name, global_density, fill_density, min(window_densities), max(window_densities)))

# Report
lines = [
    f"layer densities of {top_name} in {gds}",
    f"outline {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um ({outline_source}), "
    f"{len(windows)} windows of {WINDOW_UM:.0f} um stepped {STEP_UM:.0f} um",
    "fill datatypes present: " + (", ".join(f"{layer}/{datatype} ({FILL_DATATYPES[datatype]})"
                                            for layer, datatype in fill_pairs) or "none"),
    "",
    f"{'layer':<10} {'global rule %':<20} {'global %':>8} {'fill %':>7}  {'window rule %':<20} {'window min %':>12} "
    f"{'window max %':>12}  fill over block",
]
for name, global_density, fill_density, window_low, window_high in rows:
    window_rule = limit_text(WINDOW_RULES[name]) if name in WINDOW_RULES else "-"
    verdict = fill_verdict(global_density, window_low, window_high, name)
    lines.append(f"{name:<10} {limit_text(GLOBAL_RULES[name]):<20} {global_density:8.2f} {fill_density:7.2f}  "
                 f"{window_rule:<20} {window_low:12.2f} {window_high:12.2f}  {verdict}")
lines.append("")
lines.append(f"The fill column is the share of the outline drawn on the filler datatype ({FILLER}).")

# Check: every rule but TopMetal2's minimum, which the chip's straps meet
status = 0
if check:
    found = []
    for name, global_density, _, window_low, window_high in rows:
        if name != CHIP_LAYER:
            found += problems(name, global_density, window_low, window_high)
    chip_layer = LAYERS[CHIP_LAYER][0]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != chip_layer:
            continue
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            found.append(f"{CHIP_LAYER} holds {count} shape{'s' if count > 1 else ''} on {info.layer}/{info.datatype}, and the block must leave it empty")
    lines.append("")
    lines += [f"  {line}" for line in found]
    if found:
        lines.append(f"layer density check FAIL: {len(found)} problem{'s' if len(found) > 1 else ''}")
        status = 1
    else:
        lines.append(f"layer density check PASS: every minimum met but {CHIP_LAYER}'s, every figure at least "
                     f"{MAX_MARGIN:g} point under its maximum, no {CHIP_LAYER} shape")
text = "\n".join(lines) + "\n"
with open(report, "w") as stream:
    stream.write(text)
print(text, end="")
sys.exit(status)
