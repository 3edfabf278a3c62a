#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of the block for a metal-only ECO.

usage: compare_layers.py BASE_GDS ECO_GDS REPORT [--top CELL] [--kit-layers LYP] [--masks NAME,...]
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ET
from collections import Counter

import klayout.db as db

# Only the kit's metal stack may change, every datatype of it. Every other
# layer, front end or marker (MIM, Passiv, prBoundary), is a base layer.
METAL_STACK = re.compile(r"(Top)?(Metal|Via)\d")
# A metal's mask is its drawn and its fill shapes together, so fill on Metal2's
# filler datatype is Metal2's mask
MASK_PURPOSES = ("drawing", "filler")


def fail(message):
    print(f"layer comparison FAIL: {message}")
    sys.exit(1)


def kit_layer_names(path):
    names = {}
    for entry in ET.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        fail(f"no layers read from {path}")
    return names


def layer_class(kit_name):
    if kit_name and METAL_STACK.fullmatch(kit_name.split(".")[0]):
        return "metal/via"
    return "base"


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_text():
        return ("text", (shape.text.string, shape.text.trans))
    return ("other", shape.to_s())


def instance_key(instance, names):
    if instance.is_complex():
        trans = instance.cplx_trans
    else:
        trans = instance.trans
    array = None
    if instance.is_regular_array():
        array = (instance.a, instance.b, instance.na, instance.nb)
    return (names[instance.cell_index], trans, array)


def own_shapes(cell, index):
    return Counter(shape_key(shape) for shape in cell.shapes(index).each())


class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            fail(f"{path} has no cell {top_name}")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.index_of = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.index_of[(info.layer, info.datatype)] = index
        self.flat_cache = {}

        # Layers each cell holds, with its children
        self.covers = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            layers = {key for key, index in self.index_of.items() if not cell.shapes(index).is_empty()}
            for child in cell.each_child_cell():
                layers |= self.covers[self.names[child]]
            self.covers[cell.name] = layers

    def cell(self, name):
        return self.layout.cell(name)

    def children(self, name):
        return Counter(instance_key(instance, self.names) for instance in self.cell(name).each_inst())

    def flat(self, cell_name, layer):
        key = (cell_name, layer)
        if key not in self.flat_cache:
            cell = self.cell(cell_name)
            index = self.index_of[layer]
            self.flat_cache[key] = (db.Region(cell.begin_shapes_rec(index)), db.Texts(cell.begin_shapes_rec(index)))
        return self.flat_cache[key]

    def placed(self, instance, layer):
        name, trans, array = instance
        region, texts = self.flat(name, layer)
        if isinstance(trans, db.Trans):
            trans = db.ICplxTrans(trans)
        placements = [trans]
        if array is not None:
            step_a, step_b, count_a, count_b = array
            placements = [db.ICplxTrans(db.Vector(step_a * i + step_b * j)) * trans
                          for i in range(count_a) for j in range(count_b)]
        placed = db.Region()
        labels = Counter()
        for placement in placements:
            placed += region.transformed(placement)
            labels.update(("text", (text.string, text.trans)) for text in texts.transformed(placement).each())
        return placed, labels

    def window(self, layer, window):
        index = self.index_of.get(layer)
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, window, False)
        return db.Region(shapes) & window


def differing_cells(base, eco, top_name):
    # Cells of one name must hold the same shapes and children in both files,
    # or every placement of them is compared as changed on the layers they differ
    own = {}
    for name in sorted(set(base.covers) & set(eco.covers) - {top_name}):
        layers = set()
        if base.children(name) != eco.children(name):
            layers = base.covers[name] | eco.covers[name]
        for layer in base.covers[name] | eco.covers[name]:
            base_index = base.index_of.get(layer)
            eco_index = eco.index_of.get(layer)
            base_shapes = own_shapes(base.cell(name), base_index) if base_index is not None else Counter()
            eco_shapes = own_shapes(eco.cell(name), eco_index) if eco_index is not None else Counter()
            if base_shapes != eco_shapes:
                layers.add(layer)
        if layers:
            own[name] = layers

    # A parent differs wherever one of its children does
    changed = {}
    for side in (base, eco):
        for cell_index in side.layout.each_cell_bottom_up():
            name = side.names[cell_index]
            layers = set(own.get(name, set()))
            for child in side.layout.cell(cell_index).each_child_cell():
                layers |= changed.get(side.names[child], set())
            if layers and name != top_name:
                changed[name] = changed.get(name, set()) | layers
    return changed


def compare_layer(layer, base, eco, base_instances, eco_instances):
    own = {}
    for side in (base, eco):
        index = side.index_of.get(layer)
        own[side] = own_shapes(side.top, index) if index is not None else Counter()
    differing = {base: own[base] - own[eco], eco: own[eco] - own[base]}

    # Geometry and labels of what differs, one side at a time. The two files
    # share nearly every shape, so we take the XOR of the whole layer only
    # around these, which is much faster than a flat XOR of the block.
    regions = {}
    texts = {}
    count = 0
    for side, instances in ((base, base_instances), (eco, eco_instances)):
        region = db.Region()
        labels = Counter()
        for (kind, shape), number in differing[side].items():
            count += number
            if kind in ("text", "other"):
                labels[(kind, shape)] += number
            else:
                for _ in range(number):
                    region.insert(shape)
        for instance, number in instances.items():
            if layer not in side.covers[instance[0]]:
                continue
            count += number
            placed, placed_labels = side.placed(instance, layer)
            for _ in range(number):
                region += placed
                labels.update(placed_labels)
        regions[side] = region
        texts[side] = labels
    text_changes = sum(((texts[base] - texts[eco]) + (texts[eco] - texts[base])).values())

    # Both files in full, but only around what differs
    difference = regions[base] ^ regions[eco]
    area = 0.0
    window = db.Region()
    if not difference.is_empty():
        for polygon in difference.merged().each():
            window.insert(polygon.bbox().enlarged(1, 1))
        window.merge()
        xor = base.window(layer, window) ^ eco.window(layer, window)
        area = xor.area() * base.layout.dbu ** 2
    return count, area, text_changes, window


def compare_mask(layers, base, eco, window):
    """XOR area in um2 of the union of a mask's layers, around what differs on any of them."""
    if window.is_empty():
        return 0.0
    window = window.merged()
    sides = []
    for side in (base, eco):
        region = db.Region()
        for layer in layers:
            region += side.window(layer, window)
        sides.append(region.merged())
    return (sides[0] ^ sides[1]).area() * base.layout.dbu ** 2


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of the block layer by layer.")
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("report")
    parser.add_argument("--top", default="mvm")
    parser.add_argument("--kit-layers")
    parser.add_argument("--masks", help="metal and via masks that the change may touch, such as Metal2,Via1; "
                                        "any other mask that changes fails")
    args = parser.parse_args()

    started = time.time()
    kit_layers = args.kit_layers
    if kit_layers is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set, so the kit's layer list can't be found")
        kit_layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(kit_layers):
        fail(f"the kit's layer list {kit_layers} does not exist")
    names = kit_layer_names(kit_layers)

    base = Side(args.base_gds, args.top)
    eco = Side(args.eco_gds, args.top)
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        fail(f"database units differ: {base.layout.dbu} and {eco.layout.dbu}")
    read_seconds = time.time() - started

    # Placements in the top cell
    base_placed = Counter(instance_key(instance, base.names) for instance in base.top.each_inst())
    eco_placed = Counter(instance_key(instance, eco.names) for instance in eco.top.each_inst())
    base_moved = base_placed - eco_placed
    eco_moved = eco_placed - base_placed

    # Placements of cells whose content differs count on both sides
    changed_cells = differing_cells(base, eco, args.top)
    lines = []
    for name in sorted(changed_cells):
        layer_text = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(changed_cells[name]))
        lines.append(f"cell {name} differs between the files on {layer_text}")

    base_of_cell = {}
    eco_of_cell = {}
    if changed_cells:
        for placed, of_cell in ((base_placed, base_of_cell), (eco_placed, eco_of_cell)):
            for key, number in placed.items():
                if key[0] in changed_cells:
                    of_cell.setdefault(key[0], Counter())[key] = number

    layers = sorted(base.covers[args.top] | eco.covers[args.top])
    rows = []
    windows = {}
    for layer in layers:
        base_extra = Counter(base_moved)
        eco_extra = Counter(eco_moved)
        for of_cell, extra in ((base_of_cell, base_extra), (eco_of_cell, eco_extra)):
            for name, keys in of_cell.items():
                if layer in changed_cells[name]:
                    for key, number in keys.items():
                        extra[key] = number
        count, area, texts, windows[layer] = compare_layer(layer, base, eco, base_extra, eco_extra)
        kit_name = names.get(layer)
        label = kit_name.replace(".", " ") if kit_name else "not in the kit"
        in_both = layer in base.covers[args.top] and layer in eco.covers[args.top]
        changed = area > 0 or texts > 0 or not in_both
        rows.append((label, layer, layer_class(kit_name), changed, count, area))

    lines.append(f"{'layer':<22} {'GDS':>7}  {'class':<9}  {'status':<9}  {'shapes':>7}  {'XOR um2':>12}")
    for label, (layer, datatype), kind, changed, count, area in rows:
        status = "changed" if changed else "unchanged"
        lines.append(f"{label:<22} {f'{layer}/{datatype}':>7}  {kind:<9}  {status:<9}  {count:>7}  {area:>12.4f}")
    lines.append("")
    lines.append("The shapes column counts the top cell's own shapes and placed cells that differ, "
                 "on both sides. A layer whose shapes differ with no XOR area keeps its geometry.")

    changed_rows = [row for row in rows if row[3]]
    listed = ", ".join(f"{row[0]} ({row[1][0]}/{row[1][1]})" for row in changed_rows) or "none"
    lines.append(f"changed layers: {listed}")

    # Masks of the metal stack
    masks = {}
    for label, layer, kind, changed, _, _ in rows:
        mask, _, purpose = names.get(layer, "").partition(".")
        if kind == "metal/via" and purpose in MASK_PURPOSES:
            masks.setdefault(mask, []).append((layer, purpose, changed))
    lines.append("")
    lines.append(f"{'mask':<10} {'datatypes':<26} {'status':<9}  {'XOR um2':>12}")
    changed_masks = {}
    for mask, members in sorted(masks.items(), key=lambda item: min(layer for layer, _, _ in item[1])):
        window = db.Region()
        for layer, _, _ in members:
            window += windows[layer]
        area = compare_mask([layer for layer, _, _ in members], base, eco, window)
        moved = [f"{purpose} {layer[0]}/{layer[1]}" for layer, purpose, changed in members if changed]
        if area > 0 or moved:
            changed_masks[mask] = moved
        datatypes = ", ".join(f"{layer[0]}/{layer[1]}" for layer, _, _ in members)
        status = "changed" if mask in changed_masks else "unchanged"
        lines.append(f"{mask:<10} {datatypes:<26} {status:<9}  {area:>12.4f}")
    lines.append("")
    lines.append("A mask counts its drawing and filler datatypes together, and changes where either does.")
    listed = ", ".join(f"{mask} ({', '.join(moved)})" for mask, moved in changed_masks.items()) or "none"
    lines.append(f"changed masks: {listed}")
    lines.append(f"run time: {read_seconds:.1f} s to read, {time.time() - started:.1f} s in all")

    allowed = set(args.masks.split(",")) if args.masks else None
    base_changed = [row for row in changed_rows if row[2] == "base"]
    beyond = [mask for mask in changed_masks if allowed is not None and mask not in allowed]
    failures = []
    if base_changed:
        listed = ", ".join(f"{row[0]} ({row[1][0]}/{row[1][1]})" for row in base_changed)
        failures.append(f"base layers changed: {listed}")
    if beyond:
        listed = ", ".join(f"{mask} ({', '.join(changed_masks[mask])})" for mask in beyond)
        failures.append(f"masks changed beyond {', '.join(sorted(allowed))}: {listed}")
    if failures:
        verdict = f"layer comparison FAIL: {'; '.join(failures)}"
    else:
        verdict = f"layer comparison: {len(changed_rows)} layers changed, metal and via only"
        if allowed is not None:
            verdict += f", masks within {', '.join(sorted(allowed))}"
    lines.append(verdict)

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"base {args.base_gds}\neco {args.eco_gds}\n\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
