#!/usr/bin/env python3
"""Map of one metal's density over the block in small windows, drawn and fill shapes together, with a colour scale."""

import argparse
import math
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_picture import glyph_size
from supply_map import nice_step, scale_colour

# GDS layer of each metal; drawing and filler datatypes count, less the slits
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DATATYPES = (0, 22)
FILLER = 22
SLIT = 24

LEVELS = 50
FONT_SIZE = 1
# Margins around the map in pixels: left, right (colour bar), bottom, top
MARGINS = (70, 130, 60, 90)


def fail(message):
    print(f"density map FAIL: {message}")
    sys.exit(1)


def read_metal(layout, top, number):
    shapes = db.Region()
    fill = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
            if datatype == FILLER:
                fill.insert(top.begin_shapes_rec(index))
    index = layout.find_layer(number, SLIT)
    if index is not None:
        slits = db.Region(top.begin_shapes_rec(index))
        shapes -= slits
        fill -= slits
    return shapes.merged(), fill.merged()


def outline_of(layout, top):
    outline = db.Region()
    for datatype in (0, 4):
        index = layout.find_layer(189, datatype)
        if index is not None:
            outline.insert(top.shapes(index))
    if outline.is_empty():
        outline.insert(top.bbox())
    return outline.merged()


def draw(path, width, densities, extent, window, title, notes, outlines, sparsest):
    x_low, y_low, x_high, y_high = extent
    map_width = width - MARGINS[0] - MARGINS[1]
    scale = (x_high - x_low) / map_width
    height = round((y_high - y_low) / scale + MARGINS[2] + MARGINS[3])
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
    glyph_size(FONT_SIZE)
    nodes = []

    def layer(name, fill, frame, width=1, dither=0):
        index = layout.layer(db.LayerInfo(name))
        node = lay.LayerPropertiesNode()
        node.source = name
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = dither
        nodes.append(node)
        return cell.shapes(index)

    def text(string, x, y, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = valign
        texts.insert(label)

    # Windows by level of the scale, 0 to 100%
    levels = [layer(f"level{level}", scale_colour((level + 0.5) / LEVELS), scale_colour((level + 0.5) / LEVELS), 0)
              for level in range(LEVELS)]
    bins = [db.Region() for _ in range(LEVELS)]
    for row, values in enumerate(densities):
        for column, value in enumerate(values):
            level = min(LEVELS - 1, max(0, int(value / 100.0 * LEVELS)))
            x = x_low + column * window
            y = y_low + row * window
            box = db.DBox(x, y, min(x + window, x_high), min(y + window, y_high))
            bins[level].insert(box.to_itype(layout.dbu))
    for level, region in enumerate(bins):
        levels[level].insert(region.merged())
    macros = layer("macros", 0x000000, 0xffffff, 1, 1)
    for box in outlines:
        macros.insert(box)
    frame = layer("frame", 0x000000, 0x000000, 1, 1)
    frame.insert(db.DBox(x_low, y_low, x_high, y_high))
    ink = layer("ink", 0x000000, 0x000000, 1, 0)
    marker = layer("marker", 0xffffff, 0x000000, 2, 1)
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
    text(title, x_low, y_high + 66 * scale, halign=db.HAlign.HAlignLeft)
    for number, note in enumerate(notes):
        text(note, x_low, y_high + (48 - 16 * number) * scale, halign=db.HAlign.HAlignLeft)

    # Sparsest window, ringed
    x, y = sparsest
    radius = max(window, 9 * scale)
    marker.insert(db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 32))

    # Colour bar
    bar_left = x_high + 30 * scale
    bar_right = bar_left + 22 * scale
    for level in range(LEVELS):
        bottom = y_low + (y_high - y_low) * level / LEVELS
        levels[level].insert(db.DBox(bar_left, bottom, bar_right, y_low + (y_high - y_low) * (level + 1) / LEVELS))
    frame.insert(db.DBox(bar_left, y_low, bar_right, y_high))
    for value in range(0, 101, 10):
        y = y_low + (y_high - y_low) * value / 100.0
        ink.insert(db.DBox(bar_right, y - scale / 2, bar_right + tick, y + scale / 2))
        text(f"{value}", bar_right + tick + 4 * scale, y, halign=db.HAlign.HAlignLeft)
    text("%", (bar_left + bar_right) / 2, y_high + 14 * scale)

    view.show_layout(layout, False)
    view.clear_layers()
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    Path(path).unlink(missing_ok=True)
    view.save_image_with_options(str(path), width, height, 0, 1, 0, area, False)
    if not Path(path).is_file():
        fail(f"{path} was not written")


def main():
    parser = argparse.ArgumentParser(description="Draw one metal's density over the block in small windows.")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("png")
    parser.add_argument("--layer", default="Metal2", choices=sorted(METALS))
    parser.add_argument("--window", type=float, default=20.0, help="window edge in um")
    parser.add_argument("--macros", nargs="*", default=[], metavar="CELL", help="cells whose outlines are drawn")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--title")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    outline = outline_of(layout, top)
    box = outline.bbox()
    shapes, fill = read_metal(layout, top, METALS[args.layer])
    if shapes.is_empty():
        fail(f"no shapes on {args.layer}")
    shapes &= outline
    fill &= outline

    # Windows from the south-west corner; the last column and row may be cut short
    step = int(round(args.window / dbu))
    columns = math.ceil(box.width() / step)
    rows = math.ceil(box.height() / step)
    areas = shapes.rasterize(box.p1, db.Vector(step, step), columns, rows)
    densities = []
    for row in range(rows):
        values = []
        for column in range(columns):
            window = db.Box(box.left + column * step, box.bottom + row * step,
                            min(box.left + (column + 1) * step, box.right), min(box.bottom + (row + 1) * step, box.top))
            values.append(100.0 * areas[row][column] / window.area())
        densities.append(values)
    low, low_row, low_column = min((value, row, column) for row, values in enumerate(densities)
                                   for column, value in enumerate(values))
    high = max(max(values) for values in densities)
    sparsest = ((box.left + (low_column + 0.5) * step) * dbu, (box.bottom + (low_row + 0.5) * step) * dbu)

    outlines = [instance.dbbox() for instance in top.each_inst() if layout.cell(instance.cell_index).name in args.macros]
    if args.macros and not outlines:
        fail(f"no instance of {', '.join(args.macros)} in {args.top}")

    global_density = 100.0 * shapes.area() / outline.area()
    fill_density = 100.0 * fill.area() / outline.area()
    title = args.title or f"{args.layer} density of {args.top}, drawn and fill shapes, in {args.window:g} um windows"
    notes = [f"global {global_density:.2f}% ({fill_density:.2f} points of fill); windows {low:.1f} to {high:.1f}%, "
             f"the sparsest ringed",
             "outlined: macros" if outlines else ""]
    extent = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    draw(args.png, args.width, densities, extent, args.window, title, [note for note in notes if note],
         outlines, sparsest)
    print(f"density map: {args.layer} global {global_density:.2f}%, fill {fill_density:.2f}%, "
          f"{columns} x {rows} windows of {args.window:g} um from {low:.1f} to {high:.1f}%, "
          f"sparsest at ({sparsest[0]:.0f}, {sparsest[1]:.0f}) um; wrote {args.png}")


if __name__ == "__main__":
    main()
