#!/usr/bin/env python3
"""Checks of the hand-off GDS against the kit and the block's abstract: cell names, kit cells, pins, obstructions, fill and TopMetal2."""

import argparse
import os
import sys
import time
from collections import Counter

import klayout.db as db

CHECKS = ("names", "kit", "pins", "obstructions", "fill", "topmetal2")
LISTED = 40

# Fill goes on these layers alone, and never on the lower four inside a macro.
# TopMetal2 belongs to the chip's straps, so the block draws nothing on it.
FILL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
MACRO_FILL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
CHIP_LAYER = "TopMetal2"


class Unreadable(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path} can't be read: {error}")
    return layout


def microns(value, dbu):
    return int(round(float(value) / dbu))


# Layer map of the flow

def read_layer_map(path):
    if not os.path.isfile(path):
        raise Unreadable(f"layer map {path} does not exist")
    layers = {}
    with open(path) as map_file:
        for number, line in enumerate(map_file, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
            if name == "NAME":
                layer_name, _, purpose = fields[1].partition("/")
                if purpose == "PIN":
                    layers.setdefault(layer_name, {}).setdefault("label", (layer, datatype))
                continue
            entry = layers.setdefault(name, {})
            entry.setdefault("metal", set())
            if "FILL" in purposes:
                entry["fill"] = (layer, datatype)
            if "LEFOBS" in purposes:
                entry["obstruction"] = (layer, datatype)
            else:
                entry["metal"].add((layer, datatype))
            # The pin datatype is the one that carries pins and no routing
            if "PIN" in purposes and "NET" not in purposes:
                entry["pin"] = (layer, datatype)
    return layers


# Abstract

def read_lef(path, top):
    if not os.path.isfile(path):
        raise Unreadable(f"LEF {path} does not exist")
    with open(path) as lef_file:
        tokens = []
        for line in lef_file:
            tokens += line.split("#")[0].replace(";", " ; ").split()

    pins = []
    obstructions = []
    found = False
    inside = False
    pin = None
    section = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            inside = tokens[index + 1] == top
            found |= inside
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if token == "PIN":
            pin = tokens[index + 1]
            index += 2
            continue
        if token in ("PORT", "OBS"):
            section = token
            layer = None
            index += 1
            continue
        if token == "END":
            if section:
                section = None
                index += 1
            elif pin is not None and tokens[index + 1] == pin:
                pin = None
                index += 2
            elif tokens[index + 1] == top:
                inside = False
                index += 2
            else:
                raise Unreadable(f"{path}: unexpected END {tokens[index + 1]}")
            continue

        try:
            end = tokens.index(";", index)
        except ValueError:
            raise Unreadable(f"{path}: {token} has no closing semicolon")
        statement = tokens[index:end]
        index = end + 1
        if statement[0] in ("ORIGIN", "FOREIGN") and any(float(value) != 0 for value in statement[-2:]):
            raise Unreadable(f"{path}: offset {' '.join(statement)} is not handled")
        if section is None:
            continue
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT" and len(statement) == 5 and layer:
            rect = tuple(float(value) for value in statement[1:])
            if section == "PORT":
                pins.append((pin, layer, rect))
            else:
                obstructions.append((layer, rect))
        else:
            raise Unreadable(f"{path}: unparsed statement in {section}: {' '.join(statement)}")
    if not found:
        raise Unreadable(f"{path} has no MACRO {top}")
    if not pins:
        raise Unreadable(f"{path} has no pins in MACRO {top}")
    return pins, obstructions


# Cell comparison

def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def own_shapes(cell, index):
    polygons = Counter()
    texts = Counter()
    if index is None:
        return polygons, texts
    for shape in cell.shapes(index).each():
        if shape.is_text():
            texts[(shape.text.string, str(shape.text.trans))] += 1
        elif shape.polygon is not None:
            polygons[str(shape.polygon)] += 1
        else:
            texts[("other", shape.to_s())] += 1
    return polygons, texts


def children(layout, cell):
    listed = Counter()
    for instance in cell.each_inst():
        array = ""
        if instance.is_regular_array():
            array = f"{instance.a} {instance.b} {instance.na} {instance.nb}"
        listed[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return listed


def flat_differences(layout, cell, kit_layout, kit_cell):
    indexes = layer_indexes(layout)
    kit_indexes = layer_indexes(kit_layout)
    differences = []
    for key in sorted(set(indexes) | set(kit_indexes)):
        region = db.Region(cell.begin_shapes_rec(indexes[key])) if key in indexes else db.Region()
        kit_region = db.Region(kit_cell.begin_shapes_rec(kit_indexes[key])) if key in kit_indexes else db.Region()
        area = (region ^ kit_region).area() * layout.dbu ** 2
        if area > 0:
            differences.append(f"{key[0]}/{key[1]} flat XOR {area:.4f} um2")
        texts = Counter((text.string, str(text.trans)) for text in
                        (db.Texts(cell.begin_shapes_rec(indexes[key])) if key in indexes else db.Texts()).each())
        kit_texts = Counter((text.string, str(text.trans)) for text in
                            (db.Texts(kit_cell.begin_shapes_rec(kit_indexes[key])) if key in kit_indexes
                             else db.Texts()).each())
        if texts != kit_texts:
            differences.append(f"{key[0]}/{key[1]} flat labels differ")
    return differences


def cell_differences(layout, cell, kit_layout, kit_cell):
    """Differences of a cell from the kit's cell of that name, and whether only subcell names differ."""
    indexes = layer_indexes(layout)
    kit_indexes = layer_indexes(kit_layout)
    differences = []
    for key in sorted(set(indexes) | set(kit_indexes)):
        polygons, texts = own_shapes(cell, indexes.get(key))
        kit_polygons, kit_texts = own_shapes(kit_cell, kit_indexes.get(key))
        name = f"{key[0]}/{key[1]}"
        if polygons != kit_polygons:
            # Shapes that are cut differently but cover the same area are the same
            region = db.Region(cell.shapes(indexes[key])) if key in indexes else db.Region()
            kit_region = db.Region(kit_cell.shapes(kit_indexes[key])) if key in kit_indexes else db.Region()
            area = (region ^ kit_region).area() * layout.dbu ** 2
            if area > 0:
                differences.append(f"{name} XOR {area:.4f} um2")
        if texts != kit_texts:
            differences.append(f"{name} labels differ")
    if differences or children(layout, cell) == children(kit_layout, kit_cell):
        return differences, False

    # Children of other names can still draw the kit's geometry
    differences = flat_differences(layout, cell, kit_layout, kit_cell)
    if not differences:
        return [], True
    ours = children(layout, cell)
    kit = children(kit_layout, kit_cell)
    extra = sum((ours - kit).values())
    missing = sum((kit - ours).values())
    return [f"instances differ ({extra} not in the kit, {missing} missing)"] + differences, False


# Checks

def check_names(layout, top, prefix, kit_names):
    bad = [cell.name for cell in layout.each_cell()
           if cell.name != top and cell.name not in kit_names and not cell.name.startswith(prefix)]
    tops = [cell.name for cell in layout.top_cells()]
    lines = []
    if tops != [top]:
        lines.append(f"top cells are {' '.join(tops)}, expected {top} alone")
    lines += [f"cell {name} is neither a kit cell nor prefixed {prefix}" for name in sorted(bad)]
    total = sum(1 for _ in layout.each_cell())
    prefixed = sum(1 for cell in layout.each_cell() if cell.name.startswith(prefix))
    summary = f"{total} cells: the top, {prefixed} prefixed {prefix}, {total - prefixed - 1 - len(bad)} kit cells"
    return lines, summary, []


def check_kit(layout, kit):
    lines = []
    renamed = []
    compared = 0
    for cell in layout.each_cell():
        definitions = kit.get(cell.name)
        if not definitions:
            continue
        compared += 1
        matches = []
        reasons = []
        for path, kit_layout, kit_cell in definitions:
            differences, flat_only = cell_differences(layout, cell, kit_layout, kit_cell)
            if differences:
                reasons.append(f"{os.path.basename(path)}: {', '.join(differences[:6])}")
            else:
                matches.append(path)
                if flat_only:
                    renamed.append(cell.name)
        if not matches:
            lines.append(f"cell {cell.name} differs from the kit's own, {'; '.join(reasons)}")
    summary = f"{compared} cells compared with the kit's GDS"
    notes = []
    if renamed:
        summary += f", {len(renamed)} of them equal to a kit file's cell only when flattened"
        notes = [f"cell {name} draws the kit's geometry with subcells of other names" for name in sorted(renamed)]
    return lines, summary, notes


def pin_boxes(cell, index):
    boxes = Counter()
    odd = []
    if index is None:
        return boxes, odd
    for shape in cell.shapes(index).each():
        if shape.is_text():
            continue
        polygon = shape.polygon
        if polygon is not None and polygon.is_box():
            boxes[polygon.bbox()] += 1
        else:
            odd.append(shape.to_s())
    return boxes, odd


def labels_on(cell, index):
    if index is None:
        return []
    return [(shape.text.string, shape.text.trans.disp) for shape in cell.shapes(index).each() if shape.is_text()]


def check_pins(layout, top_cell, layer_map, pins, kit_names, top):
    dbu = layout.dbu
    indexes = layer_indexes(layout)
    lines = []

    # LEF ports by layer
    ports = {}
    for pin, layer, rect in pins:
        entry = layer_map.get(layer)
        if not entry or "pin" not in entry or "label" not in entry:
            raise Unreadable(f"the layer map gives no pin or label datatype for {layer}")
        box = db.Box(*(microns(value, dbu) for value in rect))
        ports.setdefault(layer, []).append((pin, box))
    names = {pin for pin, _, _ in pins}

    used = []
    for layer, entry in sorted(layer_map.items()):
        if "pin" not in entry or "label" not in entry:
            continue
        pin_index = indexes.get(entry["pin"])
        label_index = indexes.get(entry.get("label"))
        boxes, odd = pin_boxes(top_cell, pin_index)
        labels = labels_on(top_cell, label_index)
        layer_ports = ports.get(layer, [])
        if layer_ports or boxes or labels:
            used.append((f"{layer} pins on {entry['pin'][0]}/{entry['pin'][1]}, labels on "
                         f"{entry['label'][0]}/{entry['label'][1]}", len(layer_ports)))

        # Shapes
        expected = Counter(box for _, box in layer_ports)
        for box, count in (expected - boxes).items():
            owner = next(pin for pin, port in layer_ports if port == box)
            lines.append(f"pin {owner} on {layer} at {box.to_dtype(dbu)} has no GDS pin shape")
        for box, count in (boxes - expected).items():
            lines.append(f"GDS pin shape on {layer} at {box.to_dtype(dbu)} is no LEF port")
        lines += [f"GDS pin shape on {layer} is not a rectangle: {text}" for text in odd]

        # Labels
        for pin, box in layer_ports:
            if not any(text == pin and box.contains(point) for text, point in labels):
                lines.append(f"pin {pin} on {layer} at {box.to_dtype(dbu)} has no label {pin} inside")
        for text, point in labels:
            if text not in names:
                lines.append(f"label {text} on {layer} at {point.to_dtype(dbu)} names no LEF pin")
            elif not any(text == pin and box.contains(point) for pin, box in layer_ports):
                lines.append(f"label {text} on {layer} at {point.to_dtype(dbu)} lies in no LEF port of {text}")

    # Pins belong to the top alone
    pin_layers = {entry[key] for entry in layer_map.values() if "pin" in entry and "label" in entry
                  for key in ("pin", "label")}
    for cell in layout.each_cell():
        if cell.name == top or cell.name in kit_names:
            continue
        for key in pin_layers:
            if key in indexes and not cell.shapes(indexes[key]).is_empty():
                lines.append(f"generated cell {cell.name} holds pin or label shapes on {key[0]}/{key[1]}")

    summary = f"{len(pins)} LEF port rectangles of {len(names)} pins"
    notes = [f"{layer}: {count} ports" for layer, count in used]
    return lines, summary, notes


def check_obstructions(layout, top_cell, layer_map, pins, obstructions, threads):
    dbu = layout.dbu
    indexes = layer_indexes(layout)
    lines = []
    reports = []
    store = db.DeepShapeStore()
    store.threads = threads

    cover = {}
    for layer, rect in obstructions:
        if layer not in layer_map or "obstruction" not in layer_map[layer]:
            raise Unreadable(f"LEF obstruction on {layer}, which the layer map has no metal entry for")
        cover.setdefault(layer, db.Region()).insert(db.Box(*(microns(value, dbu) for value in rect)))
    pin_cover = {}
    for _, layer, rect in pins:
        pin_cover.setdefault(layer, db.Region()).insert(db.Box(*(microns(value, dbu) for value in rect)))

    for layer, entry in sorted(layer_map.items(), key=lambda item: min(item[1].get("metal") or {(0, 0)})):
        if "obstruction" not in entry:
            continue
        keys = [key for key in sorted(entry["metal"]) if key in indexes]
        if not keys:
            continue
        datatypes = ", ".join(str(key[1]) for key in sorted(entry["metal"]))
        rectangles = cover[layer].count() if layer in cover else 0

        # Metal whose bounding box lies in one covering rectangle needs no boolean
        extent = db.Box()
        for key in keys:
            extent += top_cell.bbox(indexes[key])
        if extent.empty():
            continue
        allowed = cover.get(layer, db.Region()) + pin_cover.get(layer, db.Region())
        if any(polygon.is_box() and extent.inside(polygon.bbox()) for polygon in allowed.each()):
            reports.append(f"{layer} (datatypes {datatypes}): all metal, {extent.to_dtype(dbu)}, "
                           f"inside one of {rectangles} OBS rectangles")
            continue

        metal = db.Region(top_cell.begin_shapes_rec(indexes[keys[0]]), store)
        for key in keys[1:]:
            metal += db.Region(top_cell.begin_shapes_rec(indexes[key]), store)
        if metal.is_empty():
            continue
        outside = metal - allowed
        if outside.is_empty():
            reports.append(f"{layer} (datatypes {datatypes}): all metal inside {rectangles} OBS rectangles and the pins")
        else:
            area = outside.area() * dbu ** 2
            box = outside.bbox().to_dtype(dbu)
            if layer in cover:
                lines.append(f"{layer}: {area:.4f} um2 of metal outside the OBS and pins, within {box}")
            else:
                lines.append(f"{layer}: the LEF has no OBS here, and {area:.4f} um2 of metal lies outside its pins, within {box}")
    return lines, f"{len(reports) + len(lines)} metal layers", reports


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def shape_count(cell, index):
    count = 0
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        if not iterator.shape().is_text():
            count += 1
        iterator.next()
    return count


def fill_counts(layout, top_cell, layer_map):
    """Fill shapes of each layer, through the whole hierarchy, keyed by (layer, datatype)."""
    datatypes = {entry["fill"][1] for entry in layer_map.values() if "fill" in entry}
    if not datatypes:
        raise Unreadable("the layer map gives no FILL datatype")
    counts = {}
    for key, index in layer_indexes(layout).items():
        if key[1] in datatypes:
            count = shape_count(top_cell, index)
            if count:
                counts[key] = count
    return counts


def check_fill(layout, top_cell, layer_map, macros, reference, top):
    dbu = layout.dbu
    indexes = layer_indexes(layout)
    names = {}
    for name, entry in layer_map.items():
        for key in entry.get("metal", set()):
            names.setdefault(key[0], name)
    lines = []
    notes = []

    # Fill datatype, and only on the fill layers
    wanted = {}
    for name in FILL_LAYERS:
        if name not in layer_map or "fill" not in layer_map[name]:
            raise Unreadable(f"the layer map gives no FILL datatype for {name}")
        wanted[layer_map[name]["fill"]] = name
    counts = fill_counts(layout, top_cell, layer_map)
    for key, count in sorted(counts.items()):
        if key not in wanted:
            name = names.get(key[0], f"layer {key[0]}")
            lines.append(f"{counted(count, 'fill shape')} on {name} ({key[0]}/{key[1]}), which takes no fill")
    for key, name in wanted.items():
        if key not in counts:
            lines.append(f"no fill on {name} ({key[0]}/{key[1]})")

    # None inside a macro's outline on the lower metals
    outlines = db.Region()
    placed = 0
    for instance in top_cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in macros:
            outlines.insert(instance.bbox())
            placed += instance.size()
    if macros and not placed:
        lines.append(f"no instance of {', '.join(sorted(macros))} in {top}")
    for name in MACRO_FILL_LAYERS:
        key = layer_map[name]["fill"]
        if key not in indexes or outlines.is_empty():
            continue
        inside = db.Region(top_cell.begin_shapes_rec(indexes[key])) & outlines
        if not inside.is_empty():
            lines.append(f"{name}: {counted(inside.count(), 'piece')} of fill, {inside.area() * dbu ** 2:.4f} um2, inside macro "
                         f"outlines, within {inside.bbox().to_dtype(dbu)}")

    # The same fill as the other GDS of the block, layer by layer
    other = read_layout(reference)
    other_top = other.cell(top)
    if other_top is None:
        raise Unreadable(f"{reference} has no cell {top}")
    other_counts = fill_counts(other, other_top, layer_map)
    for key in sorted(set(counts) | set(other_counts)):
        name = names.get(key[0], f"{key[0]}")
        if counts.get(key, 0) != other_counts.get(key, 0):
            lines.append(f"{name} ({key[0]}/{key[1]}): {counted(counts.get(key, 0), 'fill shape')} here, "
                         f"{other_counts.get(key, 0)} in {reference}")
        else:
            notes.append(f"{name} ({key[0]}/{key[1]}): {counts[key]} fill shapes in both")

    total = sum(counts.values())
    summary = f"{counted(total, 'fill shape')} on {len(counts)} layers, {counted(placed, 'macro')}, compared with {os.path.basename(reference)}"
    return lines, summary, notes


def check_chip_layer(layout, top_cell, layer_map):
    if CHIP_LAYER not in layer_map:
        raise Unreadable(f"the layer map has no {CHIP_LAYER}")
    number = min(layer_map[CHIP_LAYER]["metal"])[0]
    dbu = layout.dbu
    lines = []
    for key, index in sorted(layer_indexes(layout).items()):
        if key[0] != number:
            continue
        count = 0
        extent = db.Box()
        iterator = top_cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            extent += iterator.shape().bbox().transformed(iterator.trans())
            iterator.next()
        if count:
            lines.append(f"{counted(count, 'shape')} on {CHIP_LAYER} ({key[0]}/{key[1]}), within {extent.to_dtype(dbu)}")
    return lines, f"{CHIP_LAYER} ({number}/*) is the chip's and must be empty", []


def report(check, lines, summary, notes, seconds):
    if lines:
        problems = f"{len(lines)} problem" + ("s" if len(lines) > 1 else "")
        print(f"gds {check} FAIL: {problems} ({summary}, {seconds:.1f} s)")
        for line in lines[:LISTED]:
            print(f"  {line}")
        if len(lines) > LISTED:
            print(f"  ... {len(lines) - LISTED} more")
    else:
        print(f"gds {check} PASS: {summary} ({seconds:.1f} s)")
    for note in notes:
        print(f"    {note}")
    return not lines


def main():
    parser = argparse.ArgumentParser(description="Check a block GDS against the kit's GDS and the block's LEF.")
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--top", default="mvm")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--kit", nargs="+", required=True, metavar="GDS")
    parser.add_argument("--map", required=True, help="layer map of the DEF to GDS translation")
    parser.add_argument("--macros", nargs="+", default=[], metavar="CELL",
                        help="cells whose instances take no fill on the lower metals")
    parser.add_argument("--fill-reference", metavar="GDS", help="the other GDS of the block, which must hold the same fill")
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    checks = args.checks.split(",")
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        print(f"gds checks FAIL: unknown checks {' '.join(unknown)}")
        sys.exit(1)
    try:
        layer_map = read_layer_map(args.map)
        pins, obstructions = read_lef(args.lef, args.top)
        kit = {}
        for path in args.kit:
            kit_layout = read_layout(path)
            for cell in kit_layout.each_cell():
                kit.setdefault(cell.name, []).append((path, kit_layout, cell))
        layout = read_layout(args.gds)
        top_cell = layout.cell(args.top)
        if top_cell is None:
            raise Unreadable(f"{args.gds} has no cell {args.top}")
    except (Unreadable, ValueError, IndexError) as error:
        print(f"gds checks FAIL: {error}")
        sys.exit(1)
    print(f"gds checks: read in {time.time() - started:.1f} s")

    failed = []
    for check in checks:
        began = time.time()
        try:
            if check == "names":
                lines, summary, notes = check_names(layout, args.top, args.prefix, set(kit))
            elif check == "kit":
                lines, summary, notes = check_kit(layout, kit)
            elif check == "pins":
                lines, summary, notes = check_pins(layout, top_cell, layer_map, pins, set(kit), args.top)
            elif check == "fill":
                if not args.fill_reference:
                    raise Unreadable("no --fill-reference GDS to compare the fill with")
                lines, summary, notes = check_fill(layout, top_cell, layer_map, set(args.macros), args.fill_reference,
                                                   args.top)
            elif check == "topmetal2":
                lines, summary, notes = check_chip_layer(layout, top_cell, layer_map)
            else:
                lines, summary, notes = check_obstructions(layout, top_cell, layer_map, pins, obstructions, args.threads)
        except Exception as error:
            # A check that stops on its input has not passed
            lines, summary, notes = [f"{type(error).__name__}: {error}"], "the check could not run", []
        if not report(check, lines, summary, notes, time.time() - began):
            failed.append(check)

    if failed:
        print(f"gds checks FAIL: {' '.join(failed)} ({time.time() - started:.1f} s)")
        sys.exit(1)
    print(f"gds checks PASS: {' '.join(checks)} ({time.time() - started:.1f} s)")


if __name__ == "__main__":
    main()
