#!/usr/bin/env python3
"""Metal fill packed in bands along the routing channels of a finished layout.

usage: fill_pack.py LAYOUT TOP_CELL OUT [--layers Metal2,Metal3] [--keepout FILE]
                    [--metal-space UM] [--lef FILE]... [--map FILE] [--macro PREFIX]

LAYOUT is the unfilled GDS, or a DEF read with the given LEF files and layer map.
OUT gets one fill rectangle a line, "LAYER x1 y1 x2 y2" in um. A keep-out file
holds rectangles in the same form that fill must not overlap. Fill that is
already in the layout counts as metal. Fill keeps --metal-space from the
layer's metal (0.42 um, the kit's least, by default) and the kit's least space
from the macros.
"""

import argparse
import bisect
import collections
import sys
import time

import klayout.db as db

# GDS layer and band direction. Bands run along each layer's routing direction.
LAYERS = {
    "Metal1": (8, "horizontal"),
    "Metal2": (10, "vertical"),
    "Metal3": (30, "horizontal"),
    "Metal4": (50, "vertical"),
    "Metal5": (67, "horizontal"),
}

# Drawing, pin, LEF obstruction and fill datatypes are all obstacles
OBSTACLE_DATATYPES = (0, 2, 4, 22)

# SG13G2 fill rules (MFil.a1, a2, b, c) on the 5 nm grid, and the outline margin
FILL_MIN = 1.0
FILL_MAX = 5.0
FILL_SPACE = 0.42
METAL_SPACE = 0.42
OUTLINE_SPACE = 0.5
GRID = 0.005

# The SRAM macros' obstructions cover Metal1 to Metal4 over their whole outline
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")


def fail(message):
    print(f"fill pack FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_layout(path, lefs, map_file):
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        config = options.lefdef_config
        config.lef_files = lefs
        config.map_file = map_file or ""
        config.read_lef_with_def = False
        config.produce_obstructions = True
        config.produce_blockages = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.produce_cell_outlines = False
        config.produce_labels = False
        config.produce_lef_labels = False
        config.macro_resolution_mode = 1
        options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def read_rectangles(path, dbu):
    rectangles = collections.defaultdict(db.Region)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or fields[0] not in LAYERS:
                fail(f"{path} line {number}: expected LAYER x1 y1 x2 y2")
            try:
                x1, y1, x2, y2 = (int(round(float(value) / dbu)) for value in fields[1:])
            except ValueError:
                fail(f"{path} line {number}: expected LAYER x1 y1 x2 y2")
            rectangles[fields[0]].insert(db.Box(x1, y1, x2, y2))
    return rectangles


def snap_up(value, grid):
    return -(-value // grid) * grid


def snap_down(value, grid):
    return value // grid * grid


def chop(start, end, space, most, grid):
    """Pieces of at most `most` along [start, end], `space` apart."""
    length = end - start
    count = -(-(length + space) // (most + space))
    width = snap_down((length - space * (count - 1)) // count, grid)
    return [(start + index * (width + space), start + index * (width + space) + width) for index in range(count)]


class CrossSection:
    """Free intervals along a vertical line, as sorted breakpoints."""

    def __init__(self):
        self.breakpoints = []

    def over(self, low, high):
        points = self.breakpoints
        index = bisect.bisect_left(points, low)
        if index % 2:
            index -= 1
        found = []
        while index < len(points) and points[index] <= high:
            found.append((points[index], points[index + 1]))
            index += 2
        return found

    def toggle(self, low, high):
        """Flips [low, high] and returns the intervals it touched before and after."""
        before = self.over(low, high)
        for y in (low, high):
            index = bisect.bisect_left(self.breakpoints, y)
            if index < len(self.breakpoints) and self.breakpoints[index] == y:
                del self.breakpoints[index]
            else:
                self.breakpoints.insert(index, y)
        after = self.over(low, high)
        return [interval for interval in before if interval not in after], \
            [interval for interval in after if interval not in before]

    def holds(self, low, high):
        index = bisect.bisect_right(self.breakpoints, low)
        return index % 2 == 1 and high <= self.breakpoints[index]


def sweep_changes(free):
    """Vertical edges of the region in sweep order, as (x, low, high).

    Edges where the region starts come first at each x, so that a band that goes
    on past a jog in the outline is never cut by a half-done cross-section.
    """
    events = collections.defaultdict(list)
    for edge in free.edges().each():
        if edge.p1.x == edge.p2.x:
            starts = edge.p2.y > edge.p1.y
            events[edge.p1.x].append((not starts, min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y)))
    for x in sorted(events):
        for _, low, high in sorted(events[x]):
            yield x, low, high


def pack_bands(free, space, least, most, grid):
    """Fill boxes in bands along x inside the free region.

    A sweep from left to right follows the region's vertical cross-section. Where
    an interval changes, the bands that no longer fit end, and its free part gets
    new bands of at most `most` each. Where the bands that go on would waste more
    of the new interval than starting afresh costs, they end too and the whole
    interval is banded again. A band that starts beside one that has just ended
    waits `space`. Every band is then cut into pieces of at most `most`.
    """
    changes = list(sweep_changes(free))

    # First pass: how long each interval of the cross-section lasts
    section = CrossSection()
    opened = {}
    lasts = {}
    for x, low, high in changes:
        gone, new = section.toggle(low, high)
        for interval in gone:
            lasts[opened.pop(interval), interval] = x
        for interval in new:
            opened[interval] = x
    if opened or section.breakpoints:
        fail("free region cross-section is not closed at its right edge")

    section = CrossSection()
    bucket_size = 4 * (most + space)
    band_bottoms = []
    bands = []
    ended = collections.defaultdict(list)
    boxes = []

    def buckets(bottom, top):
        return range((bottom - space) // bucket_size, (top + space) // bucket_size + 1)

    def finish(index, x):
        bottom, top, start = bands.pop(index)
        del band_bottoms[index]
        end = snap_down(x, grid)
        if end - start < least:
            return
        for left, right in chop(start, end, space, most, grid):
            boxes.append((left, bottom, right, top))
        for bucket in buckets(bottom, top):
            ended[bucket].append((bottom, top, end))

    def begin(bottom, top, x):
        start = snap_up(x, grid)
        for bucket in buckets(bottom, top):
            kept = []
            for other_bottom, other_top, end in ended[bucket]:
                if end + space <= x:
                    continue
                kept.append((other_bottom, other_top, end))
                if other_bottom < top + space and other_top > bottom - space:
                    start = max(start, snap_up(end + space, grid))
            ended[bucket] = kept
        index = bisect.bisect_left(band_bottoms, bottom)
        band_bottoms.insert(index, bottom)
        bands.insert(index, (bottom, top, start))

    def banded(low, high):
        low = snap_up(low, grid)
        high = snap_down(high, grid)
        return chop(low, high, space, most, grid) if high - low >= least else []

    for x, low, high in changes:
        gone, new = section.toggle(low, high)
        if not new and not gone:
            continue
        span_low = min(interval[0] for interval in gone + new)
        span_high = max(interval[1] for interval in gone + new)

        # Bands that leave the free region end here
        first = bisect.bisect_left(band_bottoms, span_low)
        while first > 0 and bands[first - 1][1] > span_low:
            first -= 1
        last = bisect.bisect_right(band_bottoms, span_high)
        for index in range(last - 1, first - 1, -1):
            if not section.holds(bands[index][0], bands[index][1]):
                finish(index, x)

        for interval_low, interval_high in new:
            length = lasts[x, (interval_low, interval_high)] - x
            first = bisect.bisect_left(band_bottoms, interval_low)
            last = bisect.bisect_right(band_bottoms, interval_high)

            # Bands of a neighbouring interval can be nearer than the fill space
            # where the opening or a keep-out left a thin obstacle between them
            if first > 0:
                interval_low = max(interval_low, bands[first - 1][1] + space)
            if last < len(bands):
                interval_high = min(interval_high, bands[last][0] - space)

            # Free parts beside the bands that go on
            planned = []
            cursor = interval_low
            for bottom, top, _ in bands[first:last]:
                planned += banded(cursor, bottom - space)
                cursor = top + space
            planned += banded(cursor, interval_high)

            # Banding afresh gains height over the interval's length, and costs the
            # space after every band that ends, or a band too short to keep
            if last > first:
                whole = banded(interval_low, interval_high)
                gain = sum(top - bottom for bottom, top in whole) - sum(top - bottom for bottom, top in planned) \
                    - sum(top - bottom for bottom, top, _ in bands[first:last])
                cost = sum((top - bottom) * (space if x - start >= least else max(x - start, 0))
                           for bottom, top, start in bands[first:last])
                if gain * length > cost:
                    for index in range(last - 1, first - 1, -1):
                        finish(index, x)
                    planned = whole
            for bottom, top in planned:
                begin(bottom, top, x)

    if bands:
        fail(f"{len(bands)} bands still open at the right edge of the free region")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--layers", default="Metal2,Metal3")
    parser.add_argument("--keepout")
    parser.add_argument("--metal-space", type=float, default=METAL_SPACE)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map")
    parser.add_argument("--macro", default="RM_IHPSG13_")
    arguments = parser.parse_args()

    names = arguments.layers.split(",")
    if arguments.metal_space < METAL_SPACE:
        fail(f"--metal-space {arguments.metal_space} is under the kit's {METAL_SPACE} um (MFil.c)")
    for name in names:
        if name not in LAYERS:
            fail(f"unknown layer {name}")

    started = time.time()
    layout = read_layout(arguments.layout, arguments.lef, arguments.map)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.layout}")
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    grid = um(GRID)

    outline = db.Region()
    for datatype in (0, 4):
        index = layout.find_layer(189, datatype)
        if index is not None:
            outline.insert(top.shapes(index))
    if outline.is_empty():
        outline.insert(top.bbox())
    outline.merge()

    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(arguments.macro):
            macros.insert(instance.bbox())
    keepouts = read_rectangles(arguments.keepout, dbu) if arguments.keepout else {}

    with open(arguments.out, "w") as stream:
        for name in names:
            layer, direction = LAYERS[name]
            metal = db.Region()
            for datatype in OBSTACLE_DATATYPES:
                index = layout.find_layer(layer, datatype)
                if index is None:
                    continue
                shapes = top.begin_shapes_rec(index)
                if name in MACRO_LAYERS:
                    shapes.unselect_cells(arguments.macro + "*")
                metal.insert(shapes)
            if metal.is_empty():
                fail(f"no shapes on {name} ({layer}/0)")

            # Free region: inside the outline margin, apart from metal and macros
            free = outline.sized(-um(OUTLINE_SPACE)) - metal.sized(um(arguments.metal_space))
            if name in MACRO_LAYERS:
                free -= macros.sized(um(METAL_SPACE))
            if name in keepouts:
                free -= keepouts[name]

            # Every fill shape is a union of squares of the least width, so parts
            # that no such square covers are taken out first. This drops the short
            # notches beside via pads, which would otherwise end bands for nothing.
            half = um(FILL_MIN) // 2
            free = free.sized(-half).sized(half) & free

            # Vertical layers are packed in the mirrored frame, where bands run along x
            mirror = db.Trans(db.Trans.M45)
            if direction == "vertical":
                free.transform(mirror)
            boxes = pack_bands(free, um(FILL_SPACE), um(FILL_MIN), um(FILL_MAX), grid)
            if not boxes:
                fail(f"no fill fits on {name}")

            area = 0
            for x1, y1, x2, y2 in boxes:
                if direction == "vertical":
                    x1, y1, x2, y2 = y1, x1, y2, x2
                area += (x2 - x1) * (y2 - y1)
                stream.write(f"{name} {x1 * dbu:.3f} {y1 * dbu:.3f} {x2 * dbu:.3f} {y2 * dbu:.3f}\n")
            print(f"fill pack: {name:<7} {len(boxes):8d} shapes, {area * dbu * dbu:10.0f} um2, "
                  f"{100.0 * area / outline.area():5.2f}% of the outline ({time.time() - started:.0f} s)",
                  flush=True)


if __name__ == "__main__":
    main()
