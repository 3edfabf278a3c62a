"""Maps of the supply check, with a colour scale, axes in um and the worst point, drawn by KLayout."""

import math
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_picture import glyph_size

WIDTH = 1000
FONT_SIZE = 1
BINS = 180
LEVELS = 48
NO_DATA = 0xe4e4e4

# Colour scale from low to high: dark blue, blue, green, yellow, red
SCALE_COLOURS = [(0.0, 0x1b2a6b), (0.25, 0x1f78c8), (0.5, 0x2bb07f), (0.75, 0xf2c12e), (1.0, 0xd7301f)]

# Margins around the map in pixels: left, right (colour bar), bottom, top
MARGINS = (70, 170, 60, 70)


def scale_colour(share):
    share = max(0.0, min(1.0, share))
    for (low, low_colour), (high, high_colour) in zip(SCALE_COLOURS, SCALE_COLOURS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            channels = [round((low_colour >> shift & 255) * (1 - weight) + (high_colour >> shift & 255) * weight)
                        for shift in (16, 8, 0)]
            return channels[0] << 16 | channels[1] << 8 | channels[2]
    return SCALE_COLOURS[-1][1]


def nice_step(span, count):
    """A step of 1, 2, 2.5 or 5 times a power of ten that gives about count ticks."""
    raw = span / count
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def macro_outlines(def_path, sizes):
    """Placed boxes of the macros whose size is known, from the DEF's components."""
    boxes = []
    units = None
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- \S+ (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                if found.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(found.group(2)) / units
                y = int(found.group(3)) / units
                boxes.append((x, y, x + width, y + height))
    return boxes


def draw_map(path, points, extent, title, unit, limit, point_name, decimals, outlines=()):
    """A map of the largest value of points (x, y, value) in each bin of extent.

    The colour scale ends at the limit, or at a round figure above the worst value
    when that is under half the limit, so that a map well within its limit still
    shows where it is highest.
    """
    x_low, y_low, x_high, y_high = extent
    columns = BINS
    rows = max(1, round(BINS * (y_high - y_low) / (x_high - x_low)))
    bin_size = (x_high - x_low) / columns
    grid = {}
    for x, y, value in points:
        column = min(columns - 1, max(0, int((x - x_low) / bin_size)))
        row = min(rows - 1, max(0, int((y - y_low) / bin_size)))
        if grid.get((column, row), -math.inf) < value:
            grid[(column, row)] = value
    worst = max(points, key=lambda point: point[2])
    top_value = limit
    if 0 < worst[2] < limit / 2 or worst[2] > limit:
        step = nice_step(worst[2], 8)
        top_value = step * math.ceil(worst[2] / step)

    # Plot coordinates are the layout's um, and the image is scaled to fit WIDTH
    map_width = WIDTH - MARGINS[0] - MARGINS[1]
    scale = (x_high - x_low) / map_width
    map_height = (y_high - y_low) / scale
    height = round(map_height + MARGINS[2] + MARGINS[3])
    area = db.DBox(x_low - MARGINS[0] * scale, y_low - MARGINS[2] * scale,
                   x_high + MARGINS[1] * scale, y_high + MARGINS[3] * scale)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", str(FONT_SIZE))
    character, capital = glyph_size(FONT_SIZE)

    def layer(name, fill, frame, width=1, dither=0):
        index = layout.layer(db.LayerInfo(name))
        node = lay.LayerPropertiesNode()
        node.source = name
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = dither
        layers.append(node)
        return cell.shapes(index)

    def text(string, x, y, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = valign
        texts.insert(label)

    layers = []
    no_data = layer("nodata", NO_DATA, NO_DATA, 0)
    no_data.insert(db.DBox(x_low, y_low, x_high, y_high))
    levels = [layer(f"level{level}", scale_colour((level + 0.5) / LEVELS), scale_colour((level + 0.5) / LEVELS), 0)
              for level in range(LEVELS)]
    bins = [db.Region() for _ in range(LEVELS)]
    for (column, row), value in grid.items():
        level = min(LEVELS - 1, max(0, int(value / top_value * LEVELS)))
        x = x_low + column * bin_size
        y = y_low + row * bin_size
        bins[level].insert(db.DBox(x, y, x + bin_size, y + bin_size).to_itype(layout.dbu))
    for level, region in enumerate(bins):
        levels[level].insert(region.merged())
    macros = layer("macros", 0x000000, 0x000000, 1, 1)
    for box in outlines:
        macros.insert(db.DBox(*box))
    frame = layer("frame", 0x000000, 0x000000, 1, 1)
    frame.insert(db.DBox(x_low, y_low, x_high, y_high))
    ink = layer("ink", 0x000000, 0x000000, 1, 0)
    marker = layer("marker", 0xffffff, 0x000000, 2, 1)
    plate = layer("plate", 0xffffff, 0x000000, 1, 0)
    texts = layer("text", 0x000000, 0x000000, 0, 0)

    # Axes in um
    tick = 5 * scale
    step = nice_step(max(x_high - x_low, y_high - y_low), 6)
    value = step * math.ceil(x_low / step)
    while value <= x_high + 1e-6:
        ink.insert(db.DBox(value - scale / 2, y_low - tick, value + scale / 2, y_low))
        text(f"{value:g}", value, y_low - tick - 3 * scale, valign=db.VAlign.VAlignTop)
        value += step
    value = step * math.ceil(y_low / step)
    while value <= y_high + 1e-6:
        ink.insert(db.DBox(x_low - tick, value - scale / 2, x_low, value + scale / 2))
        text(f"{value:g}", x_low - tick - 4 * scale, value, halign=db.HAlign.HAlignRight)
        value += step
    text("x (um)", (x_low + x_high) / 2, y_low - 40 * scale)
    text("y (um)", x_low - 8 * scale, y_high + 12 * scale, halign=db.HAlign.HAlignRight)
    text(title, x_low, y_high + 48 * scale, halign=db.HAlign.HAlignLeft)
    worst_text = (f"worst {worst[2]:.{decimals}f} {unit} at the {point_name} ({worst[0]:.1f}, {worst[1]:.1f}) um, "
                  f"limit {limit:g} {unit}")
    text(worst_text, x_low, y_high + 28 * scale, halign=db.HAlign.HAlignLeft)

    # Worst point: a ring with a cross, and its value beside it
    radius = 9 * scale
    ring = db.DPolygon.ellipse(db.DBox(worst[0] - radius, worst[1] - radius, worst[0] + radius, worst[1] + radius), 32)
    marker.insert(ring)
    ink.insert(db.DBox(worst[0] - radius, worst[1] - scale / 2, worst[0] + radius, worst[1] + scale / 2))
    ink.insert(db.DBox(worst[0] - scale / 2, worst[1] - radius, worst[0] + scale / 2, worst[1] + radius))
    label = f"{worst[2]:.{decimals}f} {unit}"
    label_width = len(label) * character * scale
    label_height = 1.4 * capital * scale
    right_half = worst[0] > (x_low + x_high) / 2
    label_x = worst[0] - radius - 4 * scale - label_width if right_half else worst[0] + radius + 4 * scale
    label_y = min(max(worst[1], y_low + label_height), y_high - label_height)
    plate.insert(db.DBox(label_x - 3 * scale, label_y - label_height / 2 - 2 * scale,
                         label_x + label_width + 3 * scale, label_y + label_height / 2 + 2 * scale))
    text(label, label_x, label_y, halign=db.HAlign.HAlignLeft)

    # Colour bar with its ticks, and the swatch for bins without a value
    bar_left = x_high + 30 * scale
    bar_right = bar_left + 22 * scale
    for level in range(LEVELS):
        bottom = y_low + (y_high - y_low) * level / LEVELS
        levels[level].insert(db.DBox(bar_left, bottom, bar_right, y_low + (y_high - y_low) * (level + 1) / LEVELS))
    frame.insert(db.DBox(bar_left, y_low, bar_right, y_high))
    step = nice_step(top_value, 6)
    value = 0.0
    while value <= top_value + 1e-9:
        y = y_low + (y_high - y_low) * value / top_value
        ink.insert(db.DBox(bar_right, y - scale / 2, bar_right + tick, y + scale / 2))
        text(f"{value:g}", bar_right + tick + 4 * scale, y, halign=db.HAlign.HAlignLeft)
        value += step
    if limit < top_value:
        y = y_low + (y_high - y_low) * limit / top_value
        ink.insert(db.DBox(bar_left - tick, y - scale, bar_right + tick, y + scale))
        text("limit", bar_right + tick + 45 * scale, y, halign=db.HAlign.HAlignLeft)
    text(unit, (bar_left + bar_right) / 2, y_high + 14 * scale)
    no_data.insert(db.DBox(bar_left, y_low - 45 * scale, bar_right, y_low - 30 * scale))
    frame.insert(db.DBox(bar_left, y_low - 45 * scale, bar_right, y_low - 30 * scale))
    text("no value", bar_right + tick + 4 * scale, y_low - 37.5 * scale, halign=db.HAlign.HAlignLeft)

    view.show_layout(layout, False)
    view.clear_layers()
    for node in layers:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    Path(path).unlink(missing_ok=True)
    view.save_image_with_options(str(path), WIDTH, height, 0, 1, 0, area, False)
    if not Path(path).is_file():
        raise OSError(f"{path} was not written")
