#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_strips.py
# Pin strips opened in a block's LEF obstructions
# ----------------------------------------------------------------------------

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


# ============================================================================
# Inputs
# ============================================================================

def read_strips(path):
    units = None
    strips = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "strip" and len(fields) == 6:
                strips.append((fields[1], tuple(int(value) for value in fields[2:])))
            else:
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
    if units is None or not strips:
        sys.exit(f"{path}: units or strips missing")
    return units, strips


def lef_units(lines, path):
    for line in lines:
        fields = line.split()
        if fields[:2] == ["DATABASE", "MICRONS"]:
            return int(fields[2])
    sys.exit(f"{path}: no DATABASE MICRONS")


# The outline and the pin shapes by layer, from the lines ahead of OBS
def read_pins(lines, units, path):
    size = None
    pins = {}
    layer = None
    for line in lines:
        fields = line.split()
        if fields == ["OBS"]:
            break
        if fields[:1] == ["SIZE"]:
            size = (round(float(fields[1]) * units), round(float(fields[3]) * units))
        elif fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            pins.setdefault(layer, []).append(tuple(round(float(value) * units) for value in fields[1:5]))
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins


# ============================================================================
# Geometry
# ============================================================================

# A rectangle less a hole: up to four pieces, the full-width slabs below and
# above the hole and the parts beside it.
def cut(box, hole):
    left, bottom, right, top = box
    if hole[0] >= right or hole[2] <= left or hole[1] >= top or hole[3] <= bottom:
        return [box]
    pieces = []
    if hole[1] > bottom:
        pieces.append((left, bottom, right, hole[1]))
    if hole[3] < top:
        pieces.append((left, hole[3], right, top))
    low, high = max(bottom, hole[1]), min(top, hole[3])
    if hole[0] > left:
        pieces.append((left, low, hole[0], high))
    if hole[2] < right:
        pieces.append((hole[2], low, right, high))
    return pieces


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


# ============================================================================
# Abstract
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--strips", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, strips = read_strips(arguments.strips)
    with open(arguments.lef) as handle:
        lines = handle.read().splitlines()
    if lef_units(lines, arguments.lef) != units:
        sys.exit(f"{arguments.lef}: database units differ from the strips' {units}")

    holes = {}
    for layer, box in strips:
        holes.setdefault(layer, []).append(box)

    # A layer whose pins all lie in its strips is closed everywhere else:
    # the holes round its pins that the abstract had are no longer needed.
    size, pins = read_pins(lines, units, arguments.lef)
    die = (0, 0, size[0], size[1])
    closed = {}
    for layer, boxes in holes.items():
        if all(any(inside(pin, box) for box in boxes) for pin in pins.get(layer, [])):
            pieces = [die]
            for hole in boxes:
                pieces = [piece for box in pieces for piece in cut(box, hole)]
            closed[layer] = pieces

    output = []
    section = "head"
    layer = None
    opened = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if section == "head" and fields == ["OBS"]:
            section = "obs"
        elif section == "obs" and fields == ["END"]:
            section = "tail"
        elif section == "obs" and fields[:1] == ["LAYER"]:
            layer = fields[1]
            if layer in closed:
                output.append(line)
                indent = " " * (len(line) - len(line.lstrip()) + 1)
                for box in closed[layer]:
                    output.append(indent + "RECT  " + " ".join(microns(value, units) for value in box) + " ;")
                opened.add(layer)
                continue
        elif section == "obs" and fields[:1] == ["RECT"] and layer in holes:
            if len(fields) != 6 or fields[5] != ";" or not all(NUMBER.match(value) for value in fields[1:5]):
                sys.exit(f"{arguments.lef}:{number}: unread RECT: {line}")
            if layer in closed:
                continue
            pieces = [tuple(round(float(value) * units) for value in fields[1:5])]
            for hole in holes[layer]:
                pieces = [piece for box in pieces for piece in cut(box, hole)]
            indent = line[:len(line) - len(line.lstrip())]
            for box in pieces:
                output.append(indent + "RECT  " + " ".join(microns(value, units) for value in box) + " ;")
            opened.add(layer)
            continue
        output.append(line)

    if section != "tail":
        sys.exit(f"{arguments.lef}: no complete OBS section")
    missing = sorted(set(holes) - opened)
    if missing:
        sys.exit(f"{arguments.lef}: no obstruction on {' '.join(missing)}, where the strips should be opened")

    with open(arguments.out, "w") as lef:
        lef.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
