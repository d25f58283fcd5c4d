#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py
# Bump feed points on the M9 straps for sign-off
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

BUMP_PITCH_UM = 40.0
PAD_UM = 16.0
POINT_STEP_UM = 4.0
LAYER = "M9"
# Both rails share four rows of bumps 40 um apart. Along a row the rails
# alternate every 20 um, so each rail has its own 40 um grid and the ground
# grid is offset by half a pitch in x. The bumps are centred on the die.
RAIL_PHASES = {"VDD": 0, "VSS": 1}


class Unreadable(Exception):
    pass


def read_def(path):
    """Die box and each rail's straps on LAYER, in um."""
    with open(path, errors="replace") as text:
        code = text.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", code, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", code, re.M)
    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", code, re.M | re.S)
    if not (units and die and special):
        raise Unreadable(f"{path}: no UNITS, rectangular DIEAREA or SPECIALNETS")
    scale = float(units[1])
    box = tuple(int(value) / scale for value in die.groups())
    straps = defaultdict(list)
    for net in re.split(r"^\s*-\s+", special[1], flags=re.M)[1:]:
        name = net.split()[0]
        if name not in RAIL_PHASES:
            continue
        for layer, width, body in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|;|$)", net, re.S):
            if layer != LAYER:
                continue
            corners = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", body)
            if len(corners) != 2:
                continue
            (x1, y1), (x2, y2) = corners
            x2, y2 = x1 if x2 == "*" else x2, y1 if y2 == "*" else y2
            straps[name].append(tuple(int(value) / scale for value in (x1, y1, x2, y2)) + (int(width) / scale,))
    return box, straps


def bump_sites(low, high, step):
    """Bump centres along one axis, step apart and centred, each pad inside."""
    count = int((high - low - PAD_UM) // step) + 1
    start = low + (high - low - step * (count - 1)) / 2
    return [start + step * index for index in range(count)]


def bump_map(box):
    """Bump columns, alternating between the rails, and rows shared by both."""
    return bump_sites(box[0], box[2], BUMP_PITCH_UM / 2), bump_sites(box[1], box[3], BUMP_PITCH_UM)


def rst_table(box, found):
    """The bump map as a table for the documents."""
    columns, rows = bump_map(box)
    lines = [f".. Written by scripts/power_sources.py from the final layout; do not edit.",
             "",
             f"Each rail has {len(rows)} rows of {len(columns) // 2} bumps, {BUMP_PITCH_UM:.0f} um apart in x and y.",
             f"Every pad is {PAD_UM:.0f} um square, and the sign-off model feeds it as points {POINT_STEP_UM:.0f} um apart",
             f"along the rail's {LAYER} strap that passes under it.",
             "",
             "======  ============================  ===========================  =====  ============",
             "Rail    Bump columns x (um)           Bump rows y (um)             Bumps  Feed points",
             "======  ============================  ===========================  =====  ============"]
    for rail, phase in RAIL_PHASES.items():
        xs = columns[phase::2]
        step = xs[1] - xs[0]
        lines.append(f"{rail:<6}  {xs[0]:.2f} + {step:.0f} i, i = 0 to {len(xs) - 1:<5}  "
                     f"{rows[0]:.2f} + {rows[1] - rows[0]:.0f} j, j = 0 to {len(rows) - 1:<4}  "
                     f"{len(found[rail]):<5}  {sum(map(len, found[rail])):<12}".rstrip())
    lines.append("======  ============================  ===========================  =====  ============")
    return "\n".join(lines) + "\n"


def feed_points(box, straps):
    """{rail: [[(layer, x, y)] for each bump]}, and the bumps that no strap passes under."""
    found, missed = {}, []
    half = PAD_UM / 2
    columns, rows = bump_map(box)
    for rail, phase in RAIL_PHASES.items():
        bumps = []
        for bump_y in rows:
            for bump_x in columns[phase::2]:
                points = set()
                for x1, y1, x2, y2, _ in straps.get(rail, []):
                    upright = x1 == x2
                    across, along = (x1, (y1, y2)) if upright else (y1, (x1, x2))
                    centre_across, centre_along = (bump_x, bump_y) if upright else (bump_y, bump_x)
                    if abs(across - centre_across) > half:
                        continue
                    step = -half
                    while step <= half + 1e-9:
                        position = centre_along + step
                        if min(along) <= position <= max(along):
                            x, y = (across, position) if upright else (position, across)
                            points.add((LAYER, round(x, 3), round(y, 3)))
                        step += POINT_STEP_UM
                if points:
                    bumps.append(sorted(points, key=lambda point: (point[1], point[2])))
                else:
                    missed.append(f"{rail} bump at ({bump_x:.2f}, {bump_y:.2f})")
        if not bumps:
            raise Unreadable(f"no {LAYER} strap of {rail} passes under any bump")
        found[rail] = bumps
    return found, missed


def toml_block(found):
    lines = []
    for rail, bumps in found.items():
        lines.append(f"sources.{rail} = [")
        lines += ["  " + " ".join(f'["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in bump) for bump in bumps]
        lines.append("]")
    return "\n".join(lines) + "\n"


def current_block(text):
    match = re.search(r"^sources\.VDD = \[\n.*?^\]\n(?:sources\.VSS = \[\n.*?^\]\n)", text, re.M | re.S)
    return match


def main():
    parser = argparse.ArgumentParser(description="Feed points of the bumps on each rail's M9 straps, for [power] sources.")
    parser.add_argument("def_file", help="DEF with the power grid")
    parser.add_argument("--toml", help="sign-off configuration whose [power] sources are checked or written")
    parser.add_argument("--write", action="store_true", help="replace the sources in --toml")
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' for none")
    parser.add_argument("--rst", help="also write the bump map as a table to this file")
    options = parser.parse_args()

    try:
        box, straps = read_def(options.def_file)
        found, missed = feed_points(box, straps)
    except (Unreadable, OSError) as error:
        print(f"FAIL  power_sources  {error}")
        return 1
    for bump in missed:
        print(f"note: no {LAYER} strap under the {bump}")
    block = toml_block(found)
    if options.rst:
        with open(options.rst, "w") as text:
            text.write(rst_table(box, found))
    counts = ", ".join(f"{len(bumps)} bumps and {sum(map(len, bumps))} points on {rail}" for rail, bumps in found.items())
    if not options.toml:
        sys.stdout.write(block)
        return 0

    with open(options.toml) as text:
        config = text.read()
    match = current_block(config)
    if options.write:
        if match:
            config = config[:match.start()] + block + config[match.end():]
        elif re.search(r"^\[power\]\n", config, re.M):
            config = re.sub(r"^\[power\]\n", lambda head: head[0] + block, config, count=1, flags=re.M)
        else:
            config += "\n[power]\n" + block
        with open(options.toml, "w") as text:
            text.write(config)
        print(f"wrote {counts} into {options.toml}")
        return 0
    reason = pending_reason(options.pending, "power_sources")
    if match and match[0] == block:
        if reason is not None:
            print(f"FAIL  power_sources  passes, so its pending row must go: {counts}, as {options.toml} states")
            return 1
        print(f"PASS  power_sources  {counts}, as {options.toml} states")
        return 0
    text = f"{options.toml} does not hold the {counts} of this die (run with --write)"
    if reason is not None:
        print(f"OPEN  power_sources  {text} (pending: {reason})")
        return 0
    print(f"FAIL  power_sources  {text}")
    return 1


def pending_reason(path, key):
    if path != "none":
        try:
            with open(path) as text:
                for line in text:
                    words = line.split(None, 1)
                    if words and words[0] == key:
                        return words[1].strip() if len(words) > 1 else ""
        except FileNotFoundError:
            pass
    return None


if __name__ == "__main__":
    sys.exit(main())
