#!/usr/bin/env python3
"""Compares the fill shapes of two DEF files on the given layers.

usage: compare_fill.py FIRST.def SECOND.def LAYER...
Exits 1 when a layer's shapes differ or a file has no FILLS section.
"""
import collections
import re
import sys


def fills(path):
    shapes = collections.defaultdict(set)
    seen = False
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("FILLS "):
                seen = inside = True
                continue
            if line.startswith("END FILLS"):
                inside = False
                continue
            if not inside:
                continue
            match = re.match(r"\s*- LAYER (\S+)(?: \+ \S+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if not match:
                sys.exit(f"fill comparison FAIL: unread line in {path}: {line.strip()}")
            shapes[match.group(1)].add(tuple(int(value) for value in match.groups()[1:]))
    if not seen:
        sys.exit(f"fill comparison FAIL: no FILLS section in {path}")
    return shapes


first_path, second_path, layers = sys.argv[1], sys.argv[2], sys.argv[3:]
if not layers:
    sys.exit("fill comparison FAIL: no layers named")
first = fills(first_path)
second = fills(second_path)
differing = []
for layer in layers:
    same = first[layer] == second[layer]
    print(f"{layer:10s} {len(first[layer]):8d} {len(second[layer]):8d}  {'same' if same else 'DIFFERENT'}")
    if not same or not first[layer]:
        differing.append(layer)
if differing:
    print(f"fill comparison FAIL: {', '.join(differing)} differ or hold no fill")
    sys.exit(1)
print(f"fill comparison PASS: {', '.join(layers)} hold the same fill")
