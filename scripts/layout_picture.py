#!/usr/bin/env python3
"""Final layout with its SRAM macros, standard-cell area and supply straps, drawn by KLayout."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

MACRO_MASTER = "RM_IHPSG13_1P_"
FILL_MASTER = "sg13g2_fill_"
SPARE_PREFIX = "spare_"
SCALE_BAR = 200.0
MARGIN = 40.0

# Drawing order, bottom first: name, fill, frame, frame width in pixels, dither
# pattern (0 solid, 1 hollow, 5 sparse hatch). A frame of one pixel keeps the
# 2 um Metal5 straps visible at README size, where they are under a pixel wide.
# Texts get no frame, since the viewer marks each text's origin with a dot of it.
LAYERS = [
    ("cells", 0x474747, 0x474747, 0, 0),
    ("spares", 0xff3ed0, 0xff3ed0, 2, 0),
    ("capture", 0x6a8f4e, 0x8fc06a, 1, 5),
    ("macros", 0x1f3a66, 0xc8d4ec, 2, 0),
    ("metal5", 0xff8c1a, 0xff8c1a, 1, 0),
    ("topmetal1", 0x3fa9f5, 0x3fa9f5, 1, 0),
    ("die", 0xa0a0a0, 0xa0a0a0, 1, 1),
    ("taps", 0xffe14d, 0xffe14d, 1, 0),
    ("halo", 0x010101, 0x010101, 0, 0),
    ("text", 0xffffff, 0xffffff, 0, 0),
]

LEGEND = [
    ("metal5", "Metal5 supply strap"),
    ("topmetal1", "TopMetal1 supply strap"),
    ("macros", "SRAM macro"),
    ("cells", "standard cells"),
    ("spares", "spare cell cluster"),
    ("capture", "capture register region"),
    ("taps", "supply tap, VDD and VSS"),
]


def read_def(path, lefs):
    """Instances, supply wires and regions of the DEF, without signal routing."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_fills = False
    config.produce_special_routing = True
    config.special_routing_suffix = ".SUPPLY"
    config.produce_cell_outlines = True
    config.produce_regions = True
    config.instance_property_name = "name"
    # The kit's LEF names a foreign GDS cell for every macro. Taking the LEF
    # geometry instead gives each instance its outline.
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def shapes_on(layout, name, required=True):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return db.Region(layout.top_cell().begin_shapes_rec(index))
    if required:
        raise RuntimeError(f"the DEF gives no {name} shapes")
    return db.Region()


def macro_label(name):
    """Instance path of the macro without its wrapper levels."""
    name = name.replace("\\", "")
    name = re.sub(r"(\.u_bank\.u_sram)?\.u_macro$", "", name)
    return re.sub(r"^u_xbar\.", "", name)


def glyph_size(font_size):
    """Advance and capital height in pixels of the viewer's bitmap font."""
    layout = db.Layout()
    cell = layout.create_cell("probe")
    texts = cell.shapes(layout.layer(db.LayerInfo("text")))
    texts.insert(db.DText("M" * 10, db.DTrans(db.DVector(10, 70))))
    texts.insert(db.DText("M" * 20, db.DTrans(db.DVector(10, 30))))
    # A cell of texts alone has no extent and is drawn as a dot
    cell.shapes(layout.layer(db.LayerInfo("extent"))).insert(db.DBox(0, 0, 200, 100))
    probe = lay.LayoutView()
    probe.show_layout(layout, False)
    probe.max_hier()
    probe.set_config("background-color", "#000000")
    probe.set_config("text-color", "#ffffff")
    probe.set_config("grid-visible", "false")
    probe.set_config("default-font-size", str(font_size))
    pixels = probe.get_pixels_with_options(400, 200, 0, 1, 0, db.DBox(0, 0, 200, 100))
    spans = []
    for rows in (range(0, 100), range(100, 200)):
        lit = [(x, y) for y in rows for x in range(400) if pixels.pixel(x, y) == 0xffffffff]
        if not lit:
            raise RuntimeError(f"the viewer draws no text at font size {font_size}")
        columns = [x for x, _ in lit]
        heights = [y for _, y in lit]
        spans.append((max(columns) - min(columns), max(heights) - min(heights) + 1))
    return (spans[1][0] - spans[0][0]) / 10, spans[0][1]


def triangle(x, tip, base):
    """A triangle pointing from its base at height base to its tip at height tip."""
    half = abs(base - tip) / 2
    return db.DPolygon([db.DPoint(x, tip), db.DPoint(x - half, base), db.DPoint(x + half, base)])


class Annotation:
    """Texts and legend swatches of one image, removed again once it is saved."""

    def __init__(self, top, layers, scale, glyph):
        self.top = top
        self.layers = layers
        self.dbu = top.layout().dbu
        self.scale = scale
        self.glyph = glyph
        self.shapes = []

    def insert(self, name, shape):
        self.shapes.append((self.layers[name], self.top.shapes(self.layers[name]).insert(shape)))

    def text_width(self, string):
        return len(string) * self.glyph[0] * self.scale

    def line_height(self):
        # The probe measures capitals, so descenders add a third
        return 1.35 * self.glyph[1] * self.scale

    def write(self, string, x, y, anchor="center"):
        """Text centred at (x, y) um, or starting there for anchor left."""
        width = self.text_width(string)
        left = x - width / 2 if anchor == "center" else x
        text = db.DText(string, db.DTrans(db.DVector(left + width / 2, y)))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        self.insert("text", text.to_itype(self.dbu))
        pad = 2 * self.scale
        self.swatch("halo", db.DBox(left - pad, y - self.line_height() / 2 - pad,
                                    left + width + pad, y + self.line_height() / 2 + pad))
        return width

    def swatch(self, name, box):
        self.insert(name, box.to_itype(self.dbu))

    def remove(self):
        for layer, shape in self.shapes:
            self.top.shapes(layer).erase(shape)
        self.shapes = []


def draw(arguments):
    source = read_def(arguments.def_file, arguments.lef)
    source_top = source.top_cell()
    die_outline = db.Region()
    for index in source.layer_indexes():
        if source.get_info(index).name == "OUTLINE":
            die_outline.insert(source_top.shapes(index))
    if die_outline.is_empty():
        raise RuntimeError("the DEF has no die area")

    # Macros by master, and the cells other than fill
    macros = []
    cells = db.Region()
    spares = db.Region()
    for instance in source_top.each_inst():
        master = source.cell(instance.cell_index).name
        name = instance.property("name") or ""
        if master.startswith(MACRO_MASTER):
            macros.append((macro_label(name or master), instance.dbbox()))
        elif name.startswith(SPARE_PREFIX):
            spares.insert(instance.bbox())
        elif not master.startswith(FILL_MASTER):
            cells.insert(instance.bbox())
    if not macros:
        raise RuntimeError(f"no {MACRO_MASTER} macro in the DEF")

    # A layout of its own, one layer for each kind of shape drawn. It is editable,
    # so that the texts of one image can be erased before the next.
    layout = db.Layout(True)
    layout.dbu = source.dbu
    top = layout.create_cell(source_top.name)
    layers = {name: layout.layer(db.LayerInfo(name)) for name, *_ in LAYERS}
    top.shapes(layers["cells"]).insert(cells.merged())
    # A cluster is about 40 x 8 um, a few pixels at README size, so it is drawn
    # grown by 6 um to stay visible
    top.shapes(layers["spares"]).insert(spares.merged().sized(round(6.0 / source.dbu)))
    for _, box in macros:
        top.shapes(layers["macros"]).insert(box.to_itype(layout.dbu))
    top.shapes(layers["die"]).insert(die_outline)
    top.shapes(layers["capture"]).insert(shapes_on(source, "REGIONS", required=False))
    top.shapes(layers["metal5"]).insert(shapes_on(source, "Metal5.SUPPLY"))
    top.shapes(layers["topmetal1"]).insert(shapes_on(source, "TopMetal1.SUPPLY"))

    # Supply taps: the pins on TopMetal1, marked by a triangle outside the edge
    # they enter from, since the pins themselves are a few pixels
    dbu = layout.dbu
    die = die_outline.bbox().to_dtype(dbu)
    for pin in shapes_on(source, "TopMetal1.PIN").each():
        box = pin.bbox().to_dtype(dbu)
        size = 0.6 * MARGIN
        if box.center().y > die.center().y:
            marker = triangle(box.center().x, die.top, die.top + size)
        else:
            marker = triangle(box.center().x, die.bottom, die.bottom - size)
        top.shapes(layers["taps"]).insert(marker.to_itype(dbu))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, width, dither in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = name
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#ffffff")

    # Regions of the floorplan, from the bank rows: the upper half of the banks
    # forms the upper group
    banks = sorted((box for name, box in macros if "g_bank" in name), key=lambda box: box.center().y)
    others = [box for name, box in macros if "g_bank" not in name]
    regions = []
    if len(banks) >= 2 and others:
        half = len(banks) // 2
        upper_top = max(box.top for box in banks[half:])
        upper_bottom = min(box.bottom for box in banks[half:])
        lower_top = max(box.top for box in banks[:half])
        lower_bottom = min(box.bottom for box in banks[:half])
        regions = [
            ("north band", (upper_top + die.top) / 2),
            ("upper bank group", (upper_top + upper_bottom) / 2),
            ("middle band", (upper_bottom + lower_top) / 2),
            ("lower bank group", (lower_top + lower_bottom) / 2),
            ("south", (max(box.top for box in others) + min(box.bottom for box in others)) / 2),
        ]

    for path, width in arguments.out:
        width = int(width)
        scale = (die.width() + 2 * MARGIN) / width
        font_size = 0 if width < 1200 else 2
        view.set_config("default-font-size", str(font_size))
        annotation = Annotation(top, layers, scale, glyph_size(font_size))
        character = annotation.glyph[0] * scale
        line = annotation.line_height()

        # Macro names, one line per hierarchy level where the whole name is too long
        for label, box in macros:
            lines = [label]
            if annotation.text_width(label) > 0.9 * box.width():
                lines = label.split(".")
            for number, text in enumerate(lines):
                annotation.write(text, box.center().x, box.center().y + ((len(lines) - 1) / 2 - number) * 1.3 * line)
        for label, y in regions:
            annotation.write(label, die.center().x, y)

        # Legend rows under the die, the scale bar at the right of the first
        swatch = 2.5 * character
        row_pitch = 2.2 * line
        x = die.left
        y = die.bottom - MARGIN - row_pitch
        bar_y = y
        for name, label in LEGEND:
            entry = swatch + character + annotation.text_width(label)
            right = die.right - (SCALE_BAR + 3 * character if y == bar_y else 0)
            if x > die.left and x + entry > right:
                x = die.left
                y -= row_pitch
            thickness = 3 * scale if name in ("metal5", "topmetal1") else 0.6 * line
            if name == "taps":
                middle = x + swatch / 2
                annotation.insert(name, triangle(middle, y - thickness / 2, y + thickness / 2).to_itype(dbu))
            else:
                annotation.swatch(name, db.DBox(x, y - thickness / 2, x + swatch, y + thickness / 2))
            annotation.write(label, x + swatch + character, y, anchor="left")
            x += entry + 3 * character
        annotation.swatch("text", db.DBox(die.right - SCALE_BAR, bar_y - 1.5 * scale, die.right, bar_y + 1.5 * scale))
        annotation.write(f"{SCALE_BAR:.0f} um", die.right - SCALE_BAR / 2, bar_y + 1.2 * line)
        y -= row_pitch
        note = "Signal routing and fill cells are not drawn."
        annotation.write(f"{arguments.title}. {note}" if arguments.title else note, die.left, y, anchor="left")

        area = db.DBox(die.left - MARGIN, y - row_pitch / 2, die.right + MARGIN, die.top + MARGIN)
        height = round(area.height() / scale)
        view.max_hier()
        Path(path).unlink(missing_ok=True)
        view.save_image_with_options(path, width, height, 0, 1, 0, area, False)
        if not Path(path).is_file():
            raise RuntimeError(f"{path} was not written")
        annotation.remove()
        print(f"layout picture: {path}, {width} x {height} pixels, {scale:.2f} um a pixel")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, the technology LEF first")
    parser.add_argument("--out", nargs=2, action="append", metavar=("PNG", "WIDTH"), required=True,
                        help="image and its width in pixels")
    parser.add_argument("--title", default="", help="what the layout is, such as its run, under the legend")
    arguments = parser.parse_args()

    try:
        draw(arguments)
    except RuntimeError as error:
        sys.exit(f"layout picture: {error}")


if __name__ == "__main__":
    main()
