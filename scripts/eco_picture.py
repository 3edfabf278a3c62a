#!/usr/bin/env python3
"""Area of the metal-only ECO: its changed nets, the spare cells it used and the gates it reconnected."""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import FILL_MASTER, MACRO_MASTER, SPARE_PREFIX, Annotation, glyph_size, macro_label  # noqa: E402

MARGIN = 12.0
MINIMUM_ASPECT = 0.22
WIRE_LAYERS = ("Metal2", "Metal3")
VIA_CELL = re.compile(r"^VIA_(Via[12])_")

# Drawing order, bottom first: name, fill, frame, frame width in pixels, dither
# pattern (0 solid, 1 hollow). Wires of 0.2 um are under a pixel wide at this
# scale, so the changed ones get a frame of three pixels. The marked cells are
# framed again above the wires, which would hide them otherwise.
LAYERS = [
    ("cells", 0x2a2a2a, 0x707070, 1, 1),
    ("macros", 0x1f3a66, 0xc8d4ec, 2, 0),
    ("other", 0x3a3a3a, 0x3a3a3a, 0, 0),
    ("cluster", 0xff3ed0, 0xff3ed0, 2, 1),
    ("spare", 0xff3ed0, 0xff3ed0, 1, 0),
    ("moved", 0xffc21a, 0xffc21a, 1, 0),
    ("old", 0x9d7cff, 0x9d7cff, 2, 1),
    ("metal2", 0xff4b3a, 0xff4b3a, 3, 0),
    ("metal3", 0x2fe0ff, 0x2fe0ff, 3, 0),
    ("via", 0xffffff, 0xffffff, 3, 0),
    ("spare_edge", 0xff3ed0, 0xff3ed0, 2, 1),
    ("moved_edge", 0xffc21a, 0xffc21a, 2, 1),
    ("leader", 0xb0b0b0, 0xb0b0b0, 1, 0),
    ("halo", 0x010101, 0x010101, 0, 0),
    ("text", 0xffffff, 0xffffff, 0, 0),
]


def fail(message):
    raise RuntimeError(message)


def plain(name):
    return name.replace("\\", "")


def read_record(path):
    """Cluster, spare cells, moved pins and changed nets from the ECO's record."""
    record = {"cluster": None, "spares": [], "pins": [], "nets": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cluster" and len(fields) == 2:
            record["cluster"] = fields[1]
        elif fields[0] == "spare" and len(fields) == 5:
            record["spares"].append(fields[1])
        elif fields[0] == "pin" and len(fields) == 6 and fields[2] == "from" and fields[4] == "to":
            instance, _, pin = fields[1].rpartition("/")
            record["pins"].append((plain(instance), pin, plain(fields[3]), plain(fields[5])))
        elif fields[0] == "net" and len(fields) == 2:
            record["nets"].append(plain(fields[1]))
        else:
            fail(f"{path} line {number} not understood: {line}")
    if not record["cluster"] or not record["spares"] or not record["nets"]:
        fail(f"{path} names no cluster, spare cell or net")
    return record


def net_connections(path, names):
    """Instance pins of the named nets, read from the NETS section of the DEF."""
    wanted = set(names)
    connections = {}
    current = None
    in_nets = False
    with open(path) as text:
        for line in text:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                current = name if name in wanted else None
                if current:
                    connections[current] = []
            if current is None:
                continue
            # Connections come before the first property of the net
            head = stripped.split(" +")[0] if " +" in stripped else stripped
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections[current].append((plain(instance), pin))
            if " +" in stripped or stripped.rstrip().endswith(";"):
                current = None
    missing = sorted(wanted - connections.keys())
    if missing:
        fail(f"net not in {path}: {', '.join(missing)}")
    return connections


def pin_directions(lefs):
    """Direction of every pin of every macro in the LEF files."""
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                pin = fields[1]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = fields[1]
    return directions


def read_def(path, lefs):
    """Instances and signal routing of the DEF, each wire with its net name."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = True
    config.produce_via_geometry = True
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_fills = False
    config.produce_cell_outlines = True
    config.produce_regions = False
    config.instance_property_name = "name"
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def layer_index(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    fail(f"the DEF gives no {name} layer")


def wires(layout, nets, window=None):
    """Wires of the given nets and, inside the window, of all others, by layer."""
    top = layout.top_cell()
    changed = {}
    others = {}
    for name in WIRE_LAYERS:
        index = layer_index(layout, name)
        changed[name] = db.Region()
        others[name] = db.Region()
        shapes = top.shapes(index)
        found = shapes.each_overlapping(window) if window else shapes.each()
        for shape in found:
            net = shape.property("net")
            if net is not None and plain(net) in nets:
                changed[name].insert(shape.polygon)
            elif window:
                others[name].insert(shape.polygon)
    return changed, others


def vias(layout, metal, window):
    """Via cuts whose metal touches the given wires, by via layer."""
    top = layout.top_cell()
    cuts = {"Via1": db.Region(), "Via2": db.Region()}
    touching = metal["Metal2"] + metal["Metal3"]
    for instance in top.each_overlapping_inst(window):
        match = VIA_CELL.match(layout.cell(instance.cell_index).name)
        if not match:
            continue
        cell = layout.cell(instance.cell_index)
        cut = layer_index(layout, match.group(1))
        enclosure = db.Region()
        for name in WIRE_LAYERS:
            enclosure.insert(db.Region(cell.begin_shapes_rec(layer_index(layout, name))).transformed(instance.cplx_trans))
        if not (enclosure & touching).is_empty():
            cuts[match.group(1)].insert(db.Region(cell.begin_shapes_rec(cut)).transformed(instance.cplx_trans))
    return cuts


def outline(box, width, dbu):
    """Frame of the box, width um wide, as a region."""
    return db.Region(box.to_itype(dbu)) - db.Region(box.enlarged(-width, -width).to_itype(dbu))


def place_labels(annotation, labels, frame, row_pitch, sides=("above", "below")):
    """Instance names in rows beside the frame, each with a leader to its cell.

    Returns the number of rows used above and below the frame.
    """
    scale = annotation.scale
    character = annotation.glyph[0] * scale
    rows = {side: [] for side in sides}
    for name, box in sorted(labels, key=lambda item: item[1].center().x):
        width = annotation.text_width(name) + 2 * character
        left = min(max(box.center().x - width / 2, frame.left), frame.right - width)
        placed = False
        for depth in range(8):
            for side in sides:
                while len(rows[side]) <= depth:
                    rows[side].append(frame.left)
                if left < rows[side][depth]:
                    continue
                rows[side][depth] = left + width
                if side == "above":
                    y = frame.top + (depth + 0.8) * row_pitch
                    target = box.top
                else:
                    y = frame.bottom - (depth + 0.8) * row_pitch
                    target = box.bottom
                annotation.swatch("leader", db.DBox(box.center().x - 0.5 * scale, min(target, y),
                                                    box.center().x + 0.5 * scale, max(target, y)))
                annotation.write(name, left + width / 2, y)
                placed = True
                break
            if placed:
                break
        if not placed:
            fail(f"no room for the label of {name}")
    return [sum(1 for end in rows.get(side, []) if end > frame.left) for side in ("above", "below")]


def draw(arguments):
    started = time.monotonic()
    record = read_record(arguments.record)
    nets = set(record["nets"])
    connections = net_connections(arguments.def_file, record["nets"])
    source = read_def(arguments.def_file, arguments.lef)
    top = source.top_cell()
    dbu = source.dbu

    # Instances by name
    instances = {}
    for instance in top.each_inst():
        name = instance.property("name")
        if name:
            instances[plain(name)] = instance

    # Everything the record names must be in the DEF
    cluster_prefix = record["cluster"] + "_"
    cluster = [name for name in instances if name.startswith(cluster_prefix)]
    if not cluster:
        fail(f"no cell of cluster {record['cluster']} in the DEF")
    missing = [name for name in record["spares"] if name not in instances]
    missing += [instance for instance, *_ in record["pins"] if instance not in instances]
    if missing:
        fail(f"cell not in the DEF: {', '.join(sorted(set(missing)))}")
    for instance, pin, _, new in record["pins"]:
        if new != "none" and (instance, pin) not in connections.get(new, []):
            fail(f"{instance}/{pin} is not on {new} in the DEF")

    # Gates whose pins moved, from the record's pin lines where it has them,
    # else every load of a changed net that is not a spare cell
    spares = set(record["spares"])
    if record["pins"]:
        moved = {instance for instance, *_ in record["pins"]} - spares
        moved_label = "gate with a moved pin"
        moved_count = "gates with a moved pin"
    else:
        directions = pin_directions(arguments.lef)
        moved = set()
        for net, pins in connections.items():
            for instance, pin in pins:
                if instance == "PIN" or instance.startswith(SPARE_PREFIX):
                    continue
                master = source.cell(instances[instance].cell_index).name
                if directions.get((master, pin)) == "INPUT":
                    moved.add(instance)
        moved_label = "load of a changed net"
        moved_count = "loads of changed nets"

    # Window around the changed pins, wires and the cluster
    changed, _ = wires(source, nets)
    extent = db.Box()
    for pins in connections.values():
        for instance, _ in pins:
            if instance != "PIN":
                extent += instances[instance].bbox()
    for name in cluster:
        extent += instances[name].bbox()
    for region in changed.values():
        extent += region.bbox()
    window = extent.to_dtype(dbu).enlarged(MARGIN, MARGIN)
    if window.height() < MINIMUM_ASPECT * window.width():
        grow = (MINIMUM_ASPECT * window.width() - window.height()) / 2
        window = window.enlarged(0, grow)
    search = db.DBox(window).to_itype(dbu)
    changed, others = wires(source, nets, search)
    cuts = vias(source, changed, search)

    layout = db.Layout(True)
    layout.dbu = dbu
    picture = layout.create_cell(top.name)
    layers = {name: layout.layer(db.LayerInfo(name)) for name, *_ in LAYERS}

    # Cells and macros in the window
    labels = []
    macros = []
    for instance in top.each_overlapping_inst(search):
        master = source.cell(instance.cell_index).name
        name = plain(instance.property("name") or "")
        box = instance.bbox() & search
        if not name or master.startswith(FILL_MASTER):
            continue
        if master.startswith(MACRO_MASTER):
            picture.shapes(layers["macros"]).insert(box)
            macros.append((macro_label(name), box.to_dtype(dbu)))
        elif name in spares:
            picture.shapes(layers["spare"]).insert(box)
            picture.shapes(layers["spare_edge"]).insert(box)
            labels.append((name, instance.dbbox()))
        elif name in moved:
            picture.shapes(layers["moved"]).insert(box)
            picture.shapes(layers["moved_edge"]).insert(box)
            labels.append((name, instance.dbbox()))
        elif name.startswith(cluster_prefix):
            picture.shapes(layers["cluster"]).insert(box)
        else:
            picture.shapes(layers["cells"]).insert(box)

    # Wires, the changed ones above the rest
    picture.shapes(layers["other"]).insert((others["Metal2"] + others["Metal3"]) & db.Region(search))
    if arguments.base_def:
        base = read_def(arguments.base_def, arguments.lef)
        old, _ = wires(base, nets)
        picture.shapes(layers["old"]).insert((old["Metal2"] + old["Metal3"]).merged() & db.Region(search))
    picture.shapes(layers["metal2"]).insert(changed["Metal2"].merged())
    picture.shapes(layers["metal3"]).insert(changed["Metal3"].merged())
    picture.shapes(layers["via"]).insert(cuts["Via1"] + cuts["Via2"])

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
    font_size = 0 if arguments.width < 1200 else 2
    view.set_config("default-font-size", str(font_size))

    scale = window.width() / arguments.width
    annotation = Annotation(picture, layers, scale, glyph_size(font_size))
    character = annotation.glyph[0] * scale
    line = annotation.line_height()
    row_pitch = 1.6 * line

    # Cluster enlarged under the window, since its cells are a few pixels wide
    # at the scale of the whole window
    cluster_box = db.DBox()
    for name in cluster:
        cluster_box += instances[name].dbbox()
    cluster_box = cluster_box.enlarged(3.0, 3.0)
    magnification = min(0.6 * window.width() / cluster_box.width(), 0.8 * window.height() / cluster_box.height())
    detail = layout.create_cell("detail")
    clip = db.Region(cluster_box.to_itype(dbu))
    for name, *_ in LAYERS:
        detail.shapes(layers[name]).insert((db.Region(picture.shapes(layers[name])) & clip).moved(-clip.bbox().p1.to_v()))
    picture.shapes(layers["leader"]).insert(outline(cluster_box, scale, dbu))

    # Names in the window: the reconnected gates and the cluster
    marked = [(name, box) for name, box in labels if name not in spares]
    marked.append((f"{record['cluster']}, enlarged below", cluster_box))
    above, below = place_labels(annotation, marked, window, row_pitch)
    for label, box in macros:
        annotation.write(label, box.center().x, box.center().y)

    # The enlarged cluster, framed, with the names of its used cells above it
    detail_width = magnification * cluster_box.width()
    detail_height = magnification * cluster_box.height()
    inner = [(name, box) for name, box in labels if cluster_box.contains(box.center())]
    label_rows = 1 + len(inner)
    detail_top = window.bottom - (below + label_rows + 0.5) * row_pitch
    detail_left = window.right - detail_width
    origin = db.DVector(detail_left, detail_top - detail_height)
    placement = db.DCplxTrans(magnification, 0, False, origin)
    picture.insert(db.DCellInstArray(detail.cell_index(), placement))
    detail_frame = db.DBox(detail_left, detail_top - detail_height, window.right, detail_top)
    annotation.insert("leader", outline(detail_frame, scale, dbu))
    enlarged = [(name, placement * box.moved(-cluster_box.p1.to_v())) for name, box in inner]
    place_labels(annotation, enlarged, detail_frame, row_pitch, sides=("above",))
    annotation.write(f"{record['cluster']} enlarged {magnification:.1f} times", detail_left,
                     detail_frame.bottom - 0.8 * row_pitch, anchor="left")
    below = (window.bottom - detail_frame.bottom) / row_pitch + 1

    # Legend under the labels, the scale bar at the right of the first row
    legend = [
        ("metal2", "Metal2, changed net"),
        ("metal3", "Metal3, changed net"),
        ("via", "Via1 and Via2, changed net"),
    ]
    if arguments.base_def:
        legend.append(("old", "release 1.1 wire of a changed net"))
    legend += [
        ("other", "other Metal2 and Metal3 wires"),
        ("spare", "spare cell used"),
        ("moved", moved_label),
        ("cluster", f"rest of {record['cluster']}"),
        ("cells", "standard cell"),
    ]
    if macros:
        legend.append(("macros", "SRAM macro"))
    decade = 10.0 ** int(f"{window.width() / 8:e}".split("e")[1])
    bar = max(step * decade for step in (1, 2, 5) if step * decade <= window.width() / 8)
    bar_text = f"{bar:g} um"
    swatch = 2.5 * character
    x = window.left
    y = window.bottom - (below + 1) * row_pitch
    bar_y = y
    for name, label in legend:
        entry = swatch + character + annotation.text_width(label)
        right = window.right - (bar + annotation.text_width(bar_text) + 4 * character if y == bar_y else 0)
        if x > window.left and x + entry > right:
            x = window.left
            y -= row_pitch
        thickness = 0.6 * line
        annotation.swatch(name, db.DBox(x, y - thickness / 2, x + swatch, y + thickness / 2))
        annotation.write(label, x + swatch + character, y, anchor="left")
        x += entry + 3 * character
    annotation.swatch("text", db.DBox(window.right - bar, bar_y - 1.5 * scale, window.right, bar_y + 1.5 * scale))
    annotation.write(bar_text, window.right - bar - character - annotation.text_width(bar_text), bar_y, anchor="left")
    y -= row_pitch
    annotation.write(arguments.title, window.left, y, anchor="left")

    area = db.DBox(window.left - 2 * character, y - row_pitch / 2, window.right + 2 * character,
                   window.top + (above + 0.5) * row_pitch)
    width = round(area.width() / scale)
    height = round(area.height() / scale)
    view.max_hier()
    Path(arguments.out).unlink(missing_ok=True)
    view.save_image_with_options(arguments.out, width, height, 0, 1, 0, area, False)
    if not Path(arguments.out).is_file():
        fail(f"{arguments.out} was not written")
    print(f"eco picture: window {window.left:.1f} {window.bottom:.1f} {window.right:.1f} {window.top:.1f} um, "
          f"{len(nets)} nets, {len(spares)} spare cells, {len(moved)} {moved_count}, "
          f"{len(cluster) - len(spares)} other cells of {record['cluster']}")
    print(f"eco picture: {arguments.out}, {width} x {height} pixels, {scale:.3f} um a pixel, "
          f"{time.monotonic() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the ECO")
    parser.add_argument("record", help="record of the ECO: cluster, spare, pin and net lines")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, the technology LEF first")
    parser.add_argument("--base-def", help="final DEF before the ECO, whose wires of the changed nets are outlined")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="width of the window in pixels")
    parser.add_argument("--title", required=True, help="title line under the legend, such as the run")
    arguments = parser.parse_args()

    try:
        draw(arguments)
    except RuntimeError as error:
        sys.exit(f"eco picture: {error}")


if __name__ == "__main__":
    main()
