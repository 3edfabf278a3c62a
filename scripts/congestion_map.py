#!/usr/bin/env python3
"""Congestion map: congestion_map.py REPORT DEF PNG, gcells over their capacity in red over the macros."""
import re
import struct
import sys
import zlib

report, def_file, png = sys.argv[1:4]
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
width, height = (int(value) / units for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
scale = 2.0
columns, rows = int(width / scale) + 1, int(height / scale) + 1
image = [[(0, 0, 40)] * columns for _ in range(rows)]

# Macros in grey
sizes = {"RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36), "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78)}
for master, x, y, orientation in re.findall(r"- \S+ (RM_\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
    dx, dy = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        dx, dy = dy, dx
    x0, y0 = int(x) / units, int(y) / units
    for row in range(int(y0 / scale), int((y0 + dy) / scale)):
        for column in range(int(x0 / scale), int((x0 + dx) / scale)):
            image[row][column] = (90, 90, 90)

# Each gcell edge over its capacity, brighter the more tracks it lacks
for cap, usage, over, x0, y0, x1, y1 in re.findall(
        r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read()):
    level = min(255, 80 + 35 * int(over))
    for row in range(int(float(y0) / scale), min(rows, int(float(y1) / scale) + 1)):
        for column in range(int(float(x0) / scale), min(columns, int(float(x1) / scale) + 1)):
            red = max(level, image[row][column][0]) if image[row][column][0] > 90 else level
            image[row][column] = (red, 30, 30)

raw = b"".join(b"\x00" + bytes(value for pixel in image[row] for value in pixel) for row in range(rows - 1, -1, -1))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
