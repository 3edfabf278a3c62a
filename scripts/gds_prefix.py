#!/usr/bin/env python3
"""Give the block's own cells in a GDS the block prefix, so that a chip can merge it."""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds prefix FAIL: {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    return layout


def kit_cell_names(paths):
    names = set()
    for path in paths:
        layout = read_layout(path)
        names |= {cell.name for cell in layout.each_cell()}
    if not names:
        fail("no cells read from the kit's GDS files")
    return names


def take_kit_macros(layout, paths):
    """Give each macro the shapes of its top cell in the kit's own file."""
    taken = []
    for path in paths:
        kit = read_layout(path)
        tops = list(kit.top_cells())
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")
        kit_top = tops[0]
        if not layout.has_cell(kit_top.name):
            continue
        ours = layout.cell(kit_top.name)
        kit_children = sorted((kit.cell(inst.cell_index).name, str(inst.trans)) for inst in kit_top.each_inst())
        our_children = sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in ours.each_inst())
        if kit_children != our_children:
            fail(f"{kit_top.name} places other cells than the kit's own {path}")
        for layer in layout.layer_indexes():
            ours.shapes(layer).clear()
        for kit_layer in kit.layer_indexes():
            info = kit.get_info(kit_layer)
            ours.shapes(layout.layer(info)).insert(kit_top.shapes(kit_layer))
        taken.append(kit_top.name)
    return taken


def main():
    parser = argparse.ArgumentParser(description="Prefix every cell of a GDS that is neither the top nor a kit cell.")
    parser.add_argument("input_gds")
    parser.add_argument("output_gds")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--top", default="mvm")
    parser.add_argument("--kit", nargs="+", required=True, metavar="GDS")
    parser.add_argument("--kit-macros", nargs="*", default=[], metavar="GDS",
                        help="macros whose top cell takes its shapes from the kit's own file")
    args = parser.parse_args()

    kit = kit_cell_names(args.kit)
    layout = read_layout(args.input_gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.input_gds} has top cells {tops}, expected only {args.top}")

    # The platform's copy of a macro can differ from the kit's own layout
    taken = take_kit_macros(layout, args.kit_macros)

    # Rename
    names = {cell.name for cell in layout.each_cell()}
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name == args.top or cell.name in kit:
            continue
        new_name = args.prefix + cell.name
        if new_name in names:
            fail(f"{cell.name} can't be renamed, {new_name} exists already")
        cell.name = new_name
        renamed += 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output_gds)), exist_ok=True)
    layout.write(args.output_gds)
    kept = len(names) - renamed - 1
    print(f"gds prefix: {renamed} cells renamed with {args.prefix}, {kept} kit cells and the top {args.top} kept; "
          f"macro shapes from the kit's own layout: {', '.join(taken) or 'none'}")


if __name__ == "__main__":
    main()
