#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan_levels.py
# Floorplan and scan targets of the engine and three-engine top
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as base  # noqa: E402

ENGINE_MASTER = "gd_engine"
SRAM_MASTER = "fakeram_256x64"
ENGINE_COUNT = 3
ENGINE_CHAINS = 4
ENGINE_ORIENTATION = "N"
ALPHA_MACROS = 2
TOP_SRAMS = 14
KEEP_OUT_UM = 3.0
POWER_LAYERS = ["M8", "M9"]

# Reserved M7 bands, as the top's floorplan lays them
M7_PITCH_UM = 0.064
M7_OFFSET_UM = 0.016
BAND_PERIOD_UM = 40.0

# M7 supply pairs, as the top's grid lays them
PAIR_STRAP_UM = 0.544
PAIR_SPACING_UM = 0.480
PAIR_STEP_UM = 6.75
PAIR_TOLERANCE_UM = 0.005

# Engine pins from north to south, buses bit 0 first
ENGINE_WEST = ["scan_en", "scan_in", "fwd_samples", "levels", "cyc", "fwd_tag", "llr_shift", "rst", "fwd_valid", "clk"]
ENGINE_EAST = ["run", "fwd_ibits", "llr_valid", "llr_window", "llr_step", "llr_value", "llr_tag", "scan_out"]

ROUTE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
Unreadable = base.Unreadable


# ============================================================================
# Geometry
# ============================================================================

def tcl_round(value):
    """Rounds half away from zero, as Tcl's round() does."""
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def m7_bands(die_left, die_width):
    """(left, right) of each reserved band in microns, by the arithmetic of flow/m7_reserve.tcl."""
    tracks = int(math.floor((die_width - M7_OFFSET_UM) / M7_PITCH_UM)) + 1
    bands = max(1, tcl_round(die_width / BAND_PERIOD_UM))
    width = int(math.ceil(tracks / 3.0 / bands))
    found = []
    for band in range(bands):
        first = tcl_round((band + 0.5) * tracks / bands) - width // 2
        left = die_left + M7_OFFSET_UM + (first - 0.5) * M7_PITCH_UM
        found.append((left, left + width * M7_PITCH_UM))
    return found


def m7_pairs(bands, core_left, core_right):
    """Centre of each pair's power strap in microns, by the arithmetic of the top's grid."""
    pair = 2 * PAIR_STRAP_UM + PAIR_SPACING_UM
    found = []
    column_left = core_left
    for band_left, band_right in list(bands) + [(core_right, core_right)]:
        width = band_left - column_left - 1.0
        count = max(1, tcl_round(width / PAIR_STEP_UM))
        pitch = width / count
        first = column_left + 0.5 + (pitch - pair) / 2
        found += [first + index * pitch for index in range(count)]
        column_left = band_right
    return found


def orient_point(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def placed_box(box, place, size, orientation):
    """A macro's own rectangle (microns) placed in a layout (database units) at its lower left corner."""
    x, y = place
    width, height = size
    corners = [orient_point(cx, cy, orientation) for cx, cy in ((box[0], box[1]), (box[2], box[3]))]
    spans = [orient_point(cx, cy, orientation) for cx, cy in ((0, 0), (width, height))]
    low_x, low_y = min(cx for cx, _ in spans), min(cy for _, cy in spans)
    xs = [cx - low_x for cx, _ in corners]
    ys = [cy - low_y for _, cy in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def union_area(boxes, clip):
    """Area covered by the boxes inside clip, in square database units."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += (right - left) * covered
    return area


def covers(boxes, strip):
    """Whether the boxes that span the strip's width cover its whole height."""
    spans = sorted((b[1], b[3]) for b in boxes if b[0] <= strip[0] and b[2] >= strip[2])
    reach = strip[1]
    for low, high in spans:
        if low > reach:
            break
        reach = max(reach, high)
    return reach >= strip[3]


def box_um(layout, box):
    return " ".join(f"{layout.um(value):.3f}" for value in box)


# ============================================================================
# LEF geometry
# ============================================================================

class Technology:
    """Layer widths and fixed vias of the technology LEF, and the pins and obstructions of chosen macros."""

    def __init__(self, paths, macros):
        self.widths = {}
        self.vias = {}
        self.pins = defaultdict(dict)
        self.obstructions = defaultdict(lambda: defaultdict(list))
        for path in paths:
            self.read(path, macros)

    def read(self, path, macros):
        layer = via = macro = pin = None
        in_obstruction = False
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO":
                    macro = words[1] if words[1] in macros else None
                    layer = via = pin = None
                    in_obstruction = False
                elif head == "VIA" and macro is None:
                    via = words[1]
                    self.vias[via] = defaultdict(list)
                elif head == "LAYER" and len(words) >= 2 and macro is None and via is None:
                    layer = words[1]
                elif head == "WIDTH" and layer and macro is None and via is None and layer not in self.widths:
                    self.widths[layer] = float(words[1])
                elif head == "PIN" and macro:
                    pin = words[1]
                    self.pins[macro][pin] = {"use": "SIGNAL", "shapes": []}
                elif head == "USE" and macro and pin:
                    self.pins[macro][pin]["use"] = words[1]
                elif head == "OBS" and macro:
                    in_obstruction = True
                elif head == "LAYER" and (via or macro):
                    layer = words[1]
                elif head == "RECT" and (via or macro):
                    values = [float(value) for value in words[1:] if value not in ("MASK",)][-4:]
                    box = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                    if via:
                        self.vias[via][layer].append(box)
                    elif in_obstruction:
                        self.obstructions[macro][layer].append(box)
                    elif pin:
                        self.pins[macro][pin]["shapes"].append((layer, box))
                elif head == "END" and len(words) >= 2:
                    if via and words[1] == via:
                        via = None
                    elif pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
                        in_obstruction = False
                elif head == "END" and in_obstruction:
                    in_obstruction = False
                    layer = None

    def pin_sides(self, macro, size):
        """Edges of a macro that hold its signal pins, unplaced."""
        sides = set()
        width, height = size
        for pin in self.pins.get(macro, {}).values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, (x1, y1, x2, y2) in pin["shapes"]:
                gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
                sides.add(min(gaps.items(), key=lambda item: item[1])[0])
        return sides


def placed_side(side, orientation):
    flips = {"N": {}, "FN": {"west": "east", "east": "west"},
             "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
             "FS": {"south": "north", "north": "south"}}
    return flips[orientation].get(side, side)


# ============================================================================
# DEF with routing geometry
# ============================================================================

class Level(base.Layout):
    """A DEF as check_floorplan reads it, with placement blockages, supply pins, and the shapes on kept layers."""

    def __init__(self, path, technology, kept_layers=("M7", "M8", "M9")):
        self.technology = technology
        self.kept_layers = set(kept_layers)
        self.placement_blockages = []
        self.def_vias = {}
        self.shapes = []
        self.special_layers = defaultdict(lambda: defaultdict(int))
        self.supply = {}
        super().__init__(path)

    def read(self):
        for section, words in base.statements(self.path):
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.scale = int(words[3])
                elif head == "DIEAREA":
                    corners = base.points(words)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self.rows.append(words)
                elif head == "TRACKS":
                    for layer in words[words.index("LAYER") + 1:]:
                        self.tracks[(layer, words[1])].append((int(words[2]), int(words[4]), int(words[6])))
            elif head != "-":
                continue
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
                self.read_pin_shapes(words)
            elif section == "BLOCKAGES":
                self.read_blockage(words)
            elif section == "VIAS":
                self.read_via(words)
            elif section == "NETS":
                self.read_net(words)
                self.read_routing(words, special=False)
            elif section == "SPECIALNETS":
                self.read_routing(words, special=True)
        if self.scale is None or self.die is None:
            raise Unreadable(f"{self.path}: no UNITS or DIEAREA")

    def read_blockage(self, words):
        if words[1] == "LAYER":
            self.blockages[words[2]] += [tuple(p for pair in base.points(words[at + 1:at + 9]) for p in pair)
                                         for at, word in enumerate(words) if word == "RECT"]
        elif words[1] == "PLACEMENT":
            for at, word in enumerate(words):
                if word == "RECT":
                    (x1, y1), (x2, y2) = base.points(words[at + 1:at + 9])
                    self.placement_blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def read_pin_shapes(self, words):
        """Each shape of a pin, placed, as (layer, box); supply pins are kept apart."""
        shapes = []
        port = []
        for at, word in enumerate(words):
            if word == "PORT":
                port = []
            elif word == "LAYER":
                end = next((later for later in range(at, len(words)) if words[later] == "+"), len(words))
                (x1, y1), (x2, y2) = base.points(words[at:end])[:2]
                port.append((words[at + 1], (x1, y1, x2, y2)))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                for layer, (x1, y1, x2, y2) in port:
                    corners = [orient_point(cx, cy, orientation) for cx, cy in ((x1, y1), (x2, y2))]
                    shapes.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                           x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
        use = self.pins[words[1]]["use"]
        if use in ("POWER", "GROUND") or "SPECIAL" in words:
            self.supply.setdefault(words[1], {"use": use, "shapes": []})["shapes"] += shapes
        for layer, box in shapes:
            if layer in self.kept_layers:
                self.shapes.append((layer, box, f"pin {words[1]}"))

    def read_via(self, words):
        shapes = defaultdict(list)
        options = {}
        at = 2
        while at < len(words):
            if words[at] == "+" and words[at + 1] == "RECT":
                (x1, y1), (x2, y2) = base.points(words[at + 3:at + 11])
                shapes[words[at + 2]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                at += 11
            elif words[at] == "+":
                key = words[at + 1]
                values = []
                at += 2
                while at < len(words) and words[at] != "+":
                    values.append(words[at])
                    at += 1
                options[key] = values
            else:
                at += 1
        if "LAYERS" in options:
            # A generated via: its cut array with each metal's enclosure
            cut_x, cut_y = map(int, options["CUTSIZE"])
            space_x, space_y = map(int, options["CUTSPACING"])
            rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = map(int, options["ENCLOSURE"])
            origin_x, origin_y = map(int, options.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, options.get("OFFSET", ["0", "0", "0", "0"])))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, _, top = options["LAYERS"]
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                    (bottom, (bottom_x, bottom_y), offsets[:2]), (top, (top_x, top_y), offsets[2:])):
                half_x, half_y = width / 2 + enclose_x, height / 2 + enclose_y
                centre_x, centre_y = origin_x + offset_x, origin_y + offset_y
                shapes[layer].append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        self.def_vias[words[1]] = shapes

    def via_shapes(self, name):
        """{layer: [box]} of a via, in database units about its origin."""
        if name in self.def_vias:
            return self.def_vias[name]
        if name in self.technology.vias:
            return {layer: [tuple(round(value * self.scale) for value in box) for box in boxes]
                    for layer, boxes in self.technology.vias[name].items()}
        raise Unreadable(f"{self.path}: via {name} is in neither the DEF nor the LEF")

    def read_routing(self, words, special):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        starts = [at for at, word in enumerate(words[:-1])
                  if word in ROUTE_STARTS and (word == "NEW" or words[at - 1] == "+")]
        for start, end in zip(starts, starts[1:] + [len(words)]):
            self.read_element(name, use, words, start, end, special)

    def read_element(self, net, use, words, start, end, special):
        layer = words[start + 1]
        at = start + 2
        width = None
        if special and at < end and re.fullmatch(r"\d+", words[at]):
            width = int(words[at])
            at += 1
        if width is None:
            width = round(self.technology.widths.get(layer, 0.0) * self.scale)
        half = width / 2
        last = None
        chain = []
        label = f"{'special net' if special else 'net'} {net}"

        def wire(points_, on_layer):
            for (x1, y1), (x2, y2) in zip(points_, points_[1:]):
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                self.keep(on_layer, box, label, special, use)

        while at < end:
            word = words[at]
            if word == "(":
                closing = words.index(")", at)
                x, y = words[at + 1], words[at + 2]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                chain.append(last)
                at = closing + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) for value in words[at + 2:at + 6])
                self.keep(layer, (last[0] + min(x1, x2), last[1] + min(y1, y2), last[0] + max(x1, x2),
                                  last[1] + max(y1, y2)), label, special, use)
                at += 7
            elif word == "VIRTUAL":
                wire(chain, layer)
                chain = []
                at += 1
            elif word == "+":
                if at + 1 < end and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                else:
                    break
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif word in ("TAPER", ) or word in ORIENTATIONS:
                at += 1
            else:
                # a via at the last point, perhaps an array of them
                repeat = (1, 1, 0, 0)
                if at + 6 < end and words[at + 1] == "DO" and words[at + 3] == "BY" and words[at + 5] == "STEP":
                    repeat = (int(words[at + 2]), int(words[at + 4]), int(words[at + 6]), int(words[at + 7]))
                    skip = 8
                else:
                    skip = 1
                shapes = self.via_shapes(word)
                if last is None:
                    raise Unreadable(f"{self.path}: via {word} of {label} has no point")
                count_x, count_y, step_x, step_y = repeat
                for via_layer, boxes in shapes.items():
                    for box in boxes:
                        self.keep(via_layer, (last[0] + box[0], last[1] + box[1],
                                              last[0] + box[2] + (count_x - 1) * step_x,
                                              last[1] + box[3] + (count_y - 1) * step_y), label, special, use)
                wire(chain, layer)
                chain = [last]
                metals = [name for name in shapes if name.startswith("M") and name != layer]
                if len(metals) == 1:
                    layer = metals[0]
                at += skip
        wire(chain, layer)

    def keep(self, layer, box, label, special, use):
        if special:
            self.special_layers[layer][use] += 1
        if layer in self.kept_layers:
            self.shapes.append((layer, box, label))


class PinsOnly(base.Layout):
    """The die and pins of a DEF, read no further than its PINS section."""

    def read(self):
        for section, words in base.statements(self.path):
            if section is None and words[0] == "UNITS":
                self.scale = int(words[3])
            elif section is None and words[0] == "DIEAREA":
                corners = base.points(words)
                self.die = (min(x for x, _ in corners), min(y for _, y in corners),
                            max(x for x, _ in corners), max(y for _, y in corners))
            elif section == "PINS" and words[0] == "-":
                self.read_pin(words)
            elif section in ("NETS", "SPECIALNETS") or (section is None and words[0] in ("NETS", "SPECIALNETS")):
                break
        if self.scale is None or self.die is None or not self.pins:
            raise Unreadable(f"{self.path}: no UNITS, DIEAREA or PINS")


# ============================================================================
# Settings
# ============================================================================

def numbers(settings, key, count):
    value = settings.get(key)
    if value is None:
        raise Unreadable(f"the settings give no {key}")
    try:
        found = [float(word) for word in value.split()]
    except ValueError:
        raise Unreadable(f"{key} = {value} is not a plain value")
    if len(found) != count:
        raise Unreadable(f"{key} = {value} holds {len(found)} numbers, not {count}")
    return found


def dbu(layout, microns):
    return round(microns * layout.scale)


# ============================================================================
# Items of both levels
# ============================================================================

def area_of(layout, masters):
    """Cell area and macro area by master, in square microns, physical cells aside."""
    cells = 0.0
    macros = defaultdict(float)
    for name, (master_name, _) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            raise Unreadable(f"{layout.path}: {name} is a {master_name}, which no LEF holds")
        if master.cls in base.PHYSICAL_CLASSES or master.cls.startswith("CORE SPACER"):
            continue
        if master.cls.startswith("BLOCK"):
            macros[master_name] += master.width * master.height
        else:
            cells += master.width * master.height
    return cells, macros


def macro_boxes(layout, masters, kind):
    """{name: (master, box, orientation)} of the placed macros of one master."""
    found = {}
    for name, (master_name, place) in layout.components.items():
        if master_name != kind:
            continue
        if place is None:
            found[name.replace("\\", "")] = (master_name, None, None)
            continue
        master = masters[master_name]
        x, y, orientation = place
        width, height = dbu(layout, master.width), dbu(layout, master.height)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        found[name.replace("\\", "")] = (master_name, (x, y, x + width, y + height), orientation)
    return found


def keep_outs(layout, masters, technology, kinds):
    """A placement blockage at least KEEP_OUT_UM deep along every pin edge of every macro."""
    depth = dbu(layout, KEEP_OUT_UM)
    checked = 0
    bad = []
    for kind in kinds:
        master = masters[kind]
        sides = technology.pin_sides(kind, (master.width, master.height))
        if not sides:
            return False, f"{kind} has no signal pin in the LEF"
        for name, (_, box, orientation) in sorted(macro_boxes(layout, masters, kind).items()):
            if box is None or orientation not in ("N", "FN", "S", "FS"):
                bad.append(f"{name} unplaced or rotated")
                continue
            for side in sorted(placed_side(side, orientation) for side in sides):
                strip = {"west": (box[0] - depth, box[1], box[0], box[3]),
                         "east": (box[2], box[1], box[2] + depth, box[3]),
                         "south": (box[0], box[1] - depth, box[2], box[1]),
                         "north": (box[0], box[3], box[2], box[3] + depth)}[side]
                checked += 1
                if not covers(layout.placement_blockages, strip):
                    bad.append(f"{name} {side}")
    text = f"{checked} pin edges of {', '.join(kinds)} with a blockage {KEEP_OUT_UM:g} um deep over their length"
    if bad:
        return False, f"{len(bad)} of {checked} pin edges without a {KEEP_OUT_UM:g} um keep-out: {', '.join(bad[:4])}"
    return True, text


def band_intrusions(layout, bands, extra=()):
    """M7 shapes of a layout, and any extra ones, that enter the bands, given in database units."""
    found = []
    for layer, box, label in list(layout.shapes) + list(extra):
        if layer != "M7":
            continue
        for left, right in bands:
            if box[0] < right and box[2] > left:
                found.append(f"{label} at x {layout.um(box[0]):.3f} to {layout.um(box[2]):.3f}")
                break
    return found


def walk_chains(layout, netlist, count, clocks, block_lengths=None):
    """Follows chain k from scan_in[k] to scan_out[k] through scan flops and, at the top, the blocks' chains.

    Returns the problems, the length of each chain, the blocks' chains that each passes, and the chained flops."""
    chained = {}
    lengths = []
    passes = []
    bad = []
    roots = {}
    for chain in range(count):
        net = layout.pins.get(f"scan_in[{chain}]", {}).get("net")
        if net is None:
            bad.append(f"scan_in[{chain}] missing")
            lengths.append(0)
            passes.append([])
            continue
        length = 0
        through = []
        seen_clocks = set()
        while True:
            links = netlist.next_links(net)
            if len(links) != 1:
                bad.append(f"chain {chain} " + ("breaks" if not links else "forks") + f" after {length} flops")
                break
            link = links[0]
            if link.startswith("PIN "):
                if link[4:] != f"scan_out[{chain}]":
                    bad.append(f"chain {chain} ends at {link[4:]}")
                break
            if link.startswith("BLOCK "):
                _, instance, pin = link.split(" ", 2)
                bit = int(re.fullmatch(r"scan_in\[(\d+)\]", pin)[1])
                key = (instance.replace("\\", ""), bit)
                if key in chained:
                    bad.append(f"{key[0]} chain {bit} in chains {chained[key]} and {chain}")
                    break
                chained[key] = chain
                through.append(key)
                length += (block_lengths or {}).get(bit, 0)
                seen_clocks.add(netlist.clock_root_of(instance, "clk"))
                net = netlist.net_of.get((instance, f"scan_out[{bit}]"))
                if net is None:
                    bad.append(f"chain {chain} stops at {key[0]} scan_out[{bit}], which is open")
                    break
                continue
            if link in chained:
                bad.append(f"{link} in chains {chained[link]} and {chain}")
                break
            chained[link] = chain
            length += 1
            seen_clocks.add(netlist.clock_root(link, roots))
            net = netlist.net_of.get((link, netlist.scan_output(link)))
            if net is None:
                bad.append(f"chain {chain} stops at {link}, whose output is open")
                break
        if length and seen_clocks != {clocks(chain)}:
            bad.append(f"chain {chain} clocked by {', '.join(sorted(map(str, seen_clocks)))}, not {clocks(chain)}")
        lengths.append(length)
        passes.append(through)
    flops = {name for name in layout.components if netlist.is_scan_flop(name)}
    loose = len(flops - set(chained))
    if loose:
        bad.append(f"{loose} scan flops in no chain")
    return bad, lengths, passes, chained


class ChainNetlist(base.Netlist):
    """check_floorplan's netlist, which also follows a chain into a hardened block's scan_in pin."""

    def __init__(self, layout, masters, blocks=()):
        self.blocks = set(blocks)
        super().__init__(layout, masters)

    # Repair strings up to 16 buffers between a south scan port and the
    # first flop of its chain at the far side of the top, beyond the 12 that
    # check_floorplan follows.
    def next_links(self, net, depth=64):
        found = []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            current, level = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.sinks.get(current, []):
                if pin == "SI" and self.is_scan_flop(instance):
                    found.append(instance)
                elif self.master(instance).name in self.blocks and pin.startswith("scan_in["):
                    found.append(f"BLOCK {instance} {pin}")
                elif level < depth and (self.is_repeater(instance) or self.scan_gated(instance, pin)):
                    output = self.signal_pins(instance, "OUTPUT")[0]
                    following = self.net_of.get((instance, output))
                    if following:
                        waiting.append((following, level + 1))
            found += [f"PIN {pin}" for instance, pin in self.layout.nets.get(current, []) if instance == "PIN"
                      and pin.startswith("scan_out")]
        return found

    def scan_gated(self, instance, pin):
        """A two-input AND whose other input comes from scan_en, which holds a block's chain input low outside shift."""
        if not self.master(instance).name.startswith("AND2x"):
            return False
        others = [other for other in self.signal_pins(instance, "INPUT") if other != pin]
        return len(others) == 1 and self.from_port(self.net_of.get((instance, others[0])), "scan_en")

    def from_port(self, net, port):
        """Whether the net comes from the input port through repeaters only."""
        for _ in range(64):
            if net is None:
                return False
            if ("PIN", port) in self.layout.nets.get(net, []):
                return True
            driver = self.driver.get(net)
            if driver is None or not self.is_repeater(driver[0]):
                return False
            net = self.net_of.get((driver[0], self.signal_pins(driver[0], "INPUT")[0]))
        return False

    def clock_root_of(self, instance, pin):
        """The port that clocks a block's clock pin, through buffers and clock gates."""
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            ports = [port for owner, port in self.layout.nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            driver = self.driver.get(net)
            if driver is None:
                return None
            inputs = self.signal_pins(driver[0], "INPUT")
            source = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            net = self.net_of.get((driver[0], source)) if source else None
        return None


def chain_summary(lengths):
    return f"{sum(lengths)} flops, chains of {min(lengths, default=0)} to {max(lengths, default=0)}"


# ============================================================================
# Engine level
# ============================================================================

def engine_outline(layout, settings, site_sizes):
    die = numbers(settings, "DIE_AREA", 4)
    core = numbers(settings, "CORE_AREA", 4)
    top_x = numbers(settings, "ENGINE_TOP_X", 1)[0]
    top_core = numbers(settings, "TOP_CORE_AREA", 4)
    wanted = tuple(dbu(layout, value) for value in die)
    rows = layout.core(site_sizes)
    width, height = layout.um(layout.die[2] - layout.die[0]), layout.um(layout.die[3] - layout.die[1])
    text = f"die {width:.3f} x {height:.3f} um, rows within {box_um(layout, rows)}"
    bad = []
    if layout.die != wanted:
        bad.append(f"the settings' die is {' '.join(f'{value:.3f}' for value in die)}")
    if not inside(rows, tuple(dbu(layout, value) for value in core)):
        bad.append(f"rows leave the settings' core {' '.join(f'{value:.3f}' for value in core)}")
    if top_x + width > top_core[2] + 1e-6 or top_x < top_core[0] - 1e-6:
        bad.append(f"at x {top_x:.3f} the engine leaves the top's core ({top_core[0]:.3f} to {top_core[2]:.3f})")
    if bad:
        return False, f"{text}; {'; '.join(bad)}"
    return True, f"{text}, as set, and inside the top's core at x {top_x:.3f}"


def engine_utilization(floorplan, masters, settings):
    core = tuple(dbu(floorplan, value) for value in numbers(settings, "CORE_AREA", 4))
    cells, macros = area_of(floorplan, masters)
    boxes = [box for kind in macros for _, box, _ in macro_boxes(floorplan, masters, kind).values() if box]
    taken = floorplan.um(floorplan.um(union_area(boxes + floorplan.placement_blockages, core)))
    core_area = floorplan.um(core[2] - core[0]) * floorplan.um(core[3] - core[1])
    free = core_area - taken
    return (f"{100.0 * cells / free:.1f}% of the {free:.0f} um2 that macros and keep-outs leave of a "
            f"{core_area:.0f} um2 core ({cells:.0f} um2 of cells with scan flops, "
            f"{sum(macros.values()):.0f} um2 of macros); no target, the outline follows from the top")


def alpha_pair(layout, masters, site_sizes):
    found = macro_boxes(layout, masters, SRAM_MASTER)
    others = sorted(name.replace("\\", "") for name, (master, _) in layout.components.items()
                    if masters[master].cls.startswith("BLOCK") and master != SRAM_MASTER)
    bad = []
    if len(found) != ALPHA_MACROS:
        bad.append(f"{len(found)} SRAMs, not {ALPHA_MACROS}")
    if others:
        bad.append(f"other macros: {', '.join(others[:3])}")
    core = layout.core(site_sizes)
    placed = []
    for name, (_, box, orientation) in sorted(found.items()):
        if "u_alpha_store" not in name:
            bad.append(f"{name} belongs to no alpha store")
        if box is None:
            bad.append(f"{name} unplaced")
            continue
        if orientation not in base.MACRO_ORIENTATIONS:
            bad.append(f"{name} {orientation}")
        if not inside(box, core):
            bad.append(f"{name} leaves the core")
        for other, other_box in placed:
            if overlap(box, other_box):
                bad.append(f"{name} overlaps {other}")
        placed.append((name, box))
    text = ", ".join(f"{name} {orientation}" for name, (_, _, orientation) in sorted(found.items()))
    if bad:
        return False, f"{'; '.join(bad[:4])} ({text})"
    return True, f"{len(found)} alpha macros ({text}), unrotated, inside the core, apart"



def pin_list(layout, stems):
    """The pins of the stems in order, bit 0 first, and the stems with no pin."""
    by_stem = defaultdict(list)
    for name in layout.pins:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            by_stem[found[1]].append((int(found[2]), name))
        else:
            by_stem[name].append((-1, name))
    ordered = []
    missing = []
    for stem in stems:
        if stem not in by_stem:
            missing.append(stem)
        ordered += [name for _, name in sorted(by_stem[stem])]
    return ordered, missing


def edge_order(layout, names, side):
    """Pins off their side, and each pair of neighbours along the side that stands in the wrong order."""
    off = [name for name in names
           if layout.pins[name]["place"] is None or base.side_of(layout, *layout.pins[name]["place"]) != side]
    rank = {name: index for index, name in enumerate(names) if name not in off}
    along = 1 if side in ("west", "east") else 0
    actual = sorted(rank, key=lambda name: layout.pins[name]["place"][along], reverse=side in ("west", "east"))
    swapped = [(first, second) for first, second in zip(actual, actual[1:]) if rank[first] > rank[second]]
    return off, swapped


def order_text(side, swapped, reference):
    word = {"west": "north of", "east": "north of", "south": "west of", "north": "west of"}[side]
    first, second = swapped[0]
    return (f"{len(swapped)} {side} pins stand {word} a pin that comes before them in {reference}, "
            f"first {first} {word} {second}")


def engine_pins(layout):
    west, missing_west = pin_list(layout, ENGINE_WEST)
    east, missing_east = pin_list(layout, ENGINE_EAST)
    signal = {name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    bad = []
    if missing_west or missing_east:
        bad.append(f"no pin {', '.join(missing_west + missing_east)}")
    extra = sorted(signal - set(west) - set(east))
    if extra:
        bad.append(f"{len(extra)} pins in neither list, such as {', '.join(extra[:3])}")
    for side, names in (("west", west), ("east", east)):
        off, swapped = edge_order(layout, names, side)
        if off:
            bad.append(f"{len(off)} {side} pins off the {side} edge, such as {', '.join(off[:3])}")
        if swapped:
            bad.append(order_text(side, swapped, "the list"))
    if bad:
        return False, "; ".join(bad)
    return True, f"{len(west)} pins on the west edge and {len(east)} on the east edge, in order from north to south"


def engine_bands(settings, die_width):
    top_die = numbers(settings, "TOP_DIE_AREA", 4)
    shift = -numbers(settings, "ENGINE_TOP_X", 1)[0]
    shifted = []
    for left, right in m7_bands(top_die[0], top_die[2] - top_die[0]):
        left, right = max(0.0, left + shift), min(die_width, right + shift)
        if right > left:
            shifted.append((left, right))
    return shifted


def engine_m7(floorplan, layout, settings):
    width = layout.um(layout.die[2] - layout.die[0])
    bands = engine_bands(settings, width)
    if not bands:
        return False, "no band of the top falls on the engine"
    in_dbu = [(dbu(layout, left), dbu(layout, right)) for left, right in bands]
    blocked = []
    for left, right in in_dbu:
        blocked.append(covers([(x1, y1, x2, y2) for x1, y1, x2, y2 in
                               ((min(b[0], b[2]), min(b[1], b[3]), max(b[0], b[2]), max(b[1], b[3]))
                                for b in floorplan.blockages.get("M7", []))],
                              (left, floorplan.die[1], right, floorplan.die[3])))
    intruders = band_intrusions(layout, in_dbu)
    shapes = sum(1 for layer, _, _ in layout.shapes if layer == "M7")
    text = (f"{len(bands)} bands of the top at x {', '.join(f'{left:.3f}' for left, _ in bands)} "
            f"({bands[0][1] - bands[0][0]:.3f} um)")
    bad = []
    if not all(blocked):
        bad.append(f"{blocked.count(False)} not blocked on M7 over the whole height at the floorplan")
    if intruders:
        bad.append(f"{len(intruders)} M7 shapes in them, such as {'; '.join(intruders[:3])}")
    if bad:
        return False, f"{text}; {'; '.join(bad)}"
    return True, f"{text}, blocked at the floorplan, none of {shapes} M7 shapes in them"


def engine_supply(layout, settings):
    top_die = numbers(settings, "TOP_DIE_AREA", 4)
    top_core = numbers(settings, "TOP_CORE_AREA", 4)
    core = numbers(settings, "CORE_AREA", 4)
    shift = -numbers(settings, "ENGINE_TOP_X", 1)[0]
    pair = 2 * PAIR_STRAP_UM + PAIR_SPACING_UM
    places = [centre + shift for centre in m7_pairs(m7_bands(top_die[0], top_die[2] - top_die[0]),
                                                    top_core[0], top_core[2])]
    places = [centre for centre in places if centre >= core[0] and centre + pair <= core[2]]

    def place_of(centre):
        return next((index for index, place in enumerate(places) if abs(centre - place) <= PAIR_TOLERANCE_UM), None)

    bad = []
    used = {}
    for name, use, offset in (("VDD", "POWER", 0.0), ("VSS", "GROUND", PAIR_STRAP_UM + PAIR_SPACING_UM)):
        pin = layout.supply.get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            bad.append(f"no {use.lower()} pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != ["M7"]:
            bad.append(f"{name} on {', '.join(layers)}")
        centres = [layout.um(box[0] + box[2]) / 2 - offset for layer, box in pin["shapes"] if layer == "M7"]
        stray = [centre + offset for centre in centres if place_of(centre) is None]
        if stray:
            bad.append(f"{len(stray)} {name} straps off the top's pair places, such as x {stray[0]:.3f}")
        used[name] = {place_of(centre) for centre in centres} - {None}
    if not bad and used["VDD"] != used["VSS"]:
        alone = sorted(used["VDD"] ^ used["VSS"])
        bad.append(f"{len(alone)} of the top's pair places hold a VDD or a VSS strap alone, such as x "
                   f"{places[alone[0]]:.3f} with {'VDD' if alone[0] in used['VDD'] else 'VSS'} only")
    if bad:
        return False, "; ".join(bad)
    unused = [f"{places[index]:.3f}" for index in range(len(places)) if index not in used["VDD"]]
    return True, (f"VDD and VSS on M7 only, in pairs at {len(used['VDD'])} of the {len(places)} places of the "
                  f"top's grid over the engine" + (f" (none at x {', '.join(unused)})" if unused else ""))


def engine_chains(layout, masters, settings):
    if settings.get("SCAN_CHAINS") != str(ENGINE_CHAINS):
        return False, f"the flow stitches {settings.get('SCAN_CHAINS', 'an unset number of')} chains", []
    if not layout.nets:
        return False, "the layout has no NETS section", []
    netlist = ChainNetlist(layout, masters)
    if not any(netlist.is_scan_flop(name) for name in layout.components):
        return False, "no scan flops", []
    bad, lengths, _, _ = walk_chains(layout, netlist, ENGINE_CHAINS, lambda chain: "clk")
    summary = chain_summary(lengths)
    if bad:
        return False, f"{'; '.join(bad[:4])} ({summary})", lengths
    return True, f"{ENGINE_CHAINS} chains from scan_in[k] to scan_out[k] on clk, {summary}", lengths


# ============================================================================
# Top level
# ============================================================================

def top_outline(layout, settings, site_sizes):
    ok, text = base.outline(layout)
    die = tuple(dbu(layout, value) for value in numbers(settings, "DIE_AREA", 4))
    core = tuple(dbu(layout, value) for value in numbers(settings, "CORE_AREA", 4))
    rows = layout.core(site_sizes)
    bad = []
    if layout.die != die:
        bad.append(f"the settings' die is {box_um(layout, die)}")
    if rows != core:
        bad.append(f"rows span {box_um(layout, rows)}, the settings' core {box_um(layout, core)}")
    if bad:
        return False, f"{text}; {'; '.join(bad)}"
    return ok, f"{text}, core {box_um(layout, core)} as set"


def top_utilization(floorplan, engine_floorplan, masters, site_sizes, at_most=None):
    core = floorplan.core(site_sizes)
    cells, macros = area_of(floorplan, masters)
    engines = len(macro_boxes(floorplan, masters, ENGINE_MASTER))
    engine_cells, engine_macros = area_of(engine_floorplan, masters)
    srams = macros.get(SRAM_MASTER, 0.0) + engines * engine_macros.get(SRAM_MASTER, 0.0)
    others = sorted(set(macros) - {SRAM_MASTER, ENGINE_MASTER}) + sorted(set(engine_macros) - {SRAM_MASTER})
    if others:
        return False, f"macros of no known kind: {', '.join(others)}"
    total = cells + engines * engine_cells + srams
    core_area = floorplan.um(core[2] - core[0]) * floorplan.um(core[3] - core[1])
    share = 100.0 * total / core_area
    text = (f"{share:.2f}% of a {core_area:.0f} um2 core ({cells:.0f} um2 of top cells, {engines} engines of "
            f"{engine_cells:.0f} um2 of cells, {srams:.0f} um2 of SRAMs), target {base.UTILIZATION_PCT:g} +/- "
            f"{base.UTILIZATION_TOLERANCE_PCT:g}")
    if at_most is None:
        ok = abs(share - base.UTILIZATION_PCT) <= base.UTILIZATION_TOLERANCE_PCT
    else:
        text = text.split(", target ")[0] + f", at most {at_most:g} in an earlier release's outline"
        ok = share <= at_most
    ok = ok and engines == ENGINE_COUNT
    return ok, text if engines == ENGINE_COUNT else f"{engines} engines; {text}"


def top_srams(layout, masters, site_sizes):
    core = layout.core(site_sizes)
    found = macro_boxes(layout, masters, SRAM_MASTER)
    bad = []
    if len(found) != TOP_SRAMS:
        bad.append(f"{len(found)} SRAMs, not {TOP_SRAMS}")
    for name, (_, box, orientation) in sorted(found.items()):
        if box is None or orientation not in base.MACRO_ORIENTATIONS:
            bad.append(f"{name} {orientation or 'unplaced'}")
        elif not inside(box, core):
            bad.append(f"{name} leaves the core")
    if bad:
        return False, "; ".join(bad[:4])
    kinds = defaultdict(int)
    for _, _, orientation in found.values():
        kinds[orientation] += 1
    return True, f"{len(found)} SRAMs inside the core, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))


def top_engines(layout, masters, settings, engine_settings):
    core = tuple(dbu(layout, value) for value in numbers(settings, "CORE_AREA", 4))
    engine_x = numbers(settings, "ENGINE_X", 1)[0]
    built_x = numbers(engine_settings, "ENGINE_TOP_X", 1)[0]
    engine_die = numbers(engine_settings, "DIE_AREA", 4)
    master = masters[ENGINE_MASTER]
    engines = macro_boxes(layout, masters, ENGINE_MASTER)
    wanted = [f"g_engine[{index}].u_engine" for index in range(ENGINE_COUNT)]
    bad = []
    if abs(engine_x - built_x) > 1e-6:
        bad.append(f"the top places the engines at x {engine_x:.3f}, the engine was built for {built_x:.3f}")
    if (abs(master.width - (engine_die[2] - engine_die[0])) > 1e-6
            or abs(master.height - (engine_die[3] - engine_die[1])) > 1e-6):
        bad.append(f"the engine's LEF is {master.width:.3f} x {master.height:.3f} um, its settings' die "
                   f"{engine_die[2] - engine_die[0]:.3f} x {engine_die[3] - engine_die[1]:.3f}")
    if sorted(engines) != wanted:
        bad.append(f"engines {', '.join(sorted(engines)) or 'none'}, not {', '.join(wanted)}")
    others = [(name, box) for kind in (SRAM_MASTER,) for name, (_, box, _) in macro_boxes(layout, masters, kind).items()
              if box]
    placed = []
    for name, (_, box, orientation) in sorted(engines.items()):
        if box is None:
            bad.append(f"{name} unplaced")
            continue
        if orientation != ENGINE_ORIENTATION:
            bad.append(f"{name} {orientation}")
        if box[0] != dbu(layout, engine_x):
            bad.append(f"{name} at x {layout.um(box[0]):.3f}")
        if not inside(box, core):
            bad.append(f"{name} leaves the core")
        for other, other_box in placed + others:
            if overlap(box, other_box):
                bad.append(f"{name} overlaps {other}")
        placed.append((name, box))
    rows = ", ".join(f"{layout.um(box[1]):.3f}" for _, box in placed)
    if bad:
        return False, "; ".join(bad[:4])
    return True, (f"{len(placed)} engines R0 at x {engine_x:.3f} (as built), y {rows}, inside the core, "
                  f"apart from each other and the SRAMs")


def reserved_bands(floorplan):
    """x spans of the M7 blockages that run the whole die height, in database units."""
    spans = []
    for x1, y1, x2, y2 in floorplan.blockages.get("M7", []):
        if min(y1, y2) <= floorplan.die[1] and max(y1, y2) >= floorplan.die[3]:
            spans.append((min(x1, x2), max(x1, x2)))
    return sorted(spans)


def top_m7(floorplan, layout, masters, technology):
    ok, text = base.m7_reserve(floorplan, layout)
    bands = reserved_bands(floorplan)
    engine_shapes = []
    for name, (_, box, orientation) in macro_boxes(layout, masters, ENGINE_MASTER).items():
        if box is None or orientation not in ("N", "FN", "S", "FS"):
            continue
        size = (masters[ENGINE_MASTER].width, masters[ENGINE_MASTER].height)
        local = [("obstruction", rect) for rect in technology.obstructions[ENGINE_MASTER].get("M7", [])]
        local += [(f"pin {pin}", rect) for pin, about in technology.pins[ENGINE_MASTER].items()
                  for layer, rect in about["shapes"] if layer == "M7"]
        for label, rect in local:
            placed = placed_box(tuple(dbu(layout, value) for value in rect), box[:2],
                                (dbu(layout, size[0]), dbu(layout, size[1])), orientation)
            engine_shapes.append(("M7", placed, f"{name} {label}"))
    if not engine_shapes and macro_boxes(layout, masters, ENGINE_MASTER):
        return False, f"{text}; the engine's LEF has no M7 shape"
    intruders = band_intrusions(layout, bands, engine_shapes)
    if intruders:
        return False, (f"{text}; in all {len(intruders)} M7 shapes of the top or the engines' views lie in the "
                       f"bands, such as {'; '.join(intruders[:3])}")
    own = sum(1 for layer, _, _ in layout.shapes if layer == "M7")
    return ok, (f"{text}; none of {own} M7 shapes of the top and {len(engine_shapes)} of the engines' views "
                f"in the {len(bands)} bands")


def power_only(layout, settings):
    ok, text = base.layers(layout, settings)
    bad = []
    for layer in POWER_LAYERS:
        for use, count in layout.special_layers.get(layer, {}).items():
            if use not in ("POWER", "GROUND"):
                bad.append(f"{count} {layer} shapes of {use} special nets")
    signal = [(layer, label) for layer, _, label in layout.shapes if layer in POWER_LAYERS and label.startswith("net ")]
    if signal:
        bad.append(f"{len(signal)} {'/'.join(POWER_LAYERS)} shapes of signal nets, such as {signal[0][1]}")
    power = sum(layout.special_layers.get(layer, {}).get(use, 0) for layer in POWER_LAYERS for use in ("POWER", "GROUND"))
    if bad:
        return False, f"{text}; {'; '.join(bad)}"
    return ok, f"{text}; {power} shapes on {' and '.join(POWER_LAYERS)}, all of supply nets"


def top_pins(layout, reference):
    signal = {name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wanted = {name for name, pin in reference.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    bad = []
    if signal - wanted:
        bad.append(f"{len(signal - wanted)} pins not in the reference, such as {', '.join(sorted(signal - wanted)[:3])}")
    if wanted - signal:
        bad.append(f"{len(wanted - signal)} of the reference's pins missing, such as "
                   f"{', '.join(sorted(wanted - signal)[:3])}")
    by_side = defaultdict(list)
    for name in sorted(wanted & signal):
        pin = reference.pins[name]
        if pin["place"] is None:
            raise Unreadable(f"{reference.path}: pin {name} is unplaced")
        by_side[base.side_of(reference, *pin["place"])].append(name)
    counts = []
    for side in ("west", "east", "south", "north", "inside"):
        names = by_side.get(side)
        if not names:
            continue
        along = 1 if side in ("west", "east") else 0
        names.sort(key=lambda name: reference.pins[name]["place"][along], reverse=side in ("west", "east"))
        off, swapped = edge_order(layout, names, side)
        if off:
            bad.append(f"{len(off)} {side} pins off the {side} edge, such as {', '.join(off[:3])}")
        if swapped:
            bad.append(order_text(side, swapped, "the reference"))
        layers = [name for name in names
                  if sorted(layer for layer, _ in layout.pins[name]["shapes"])
                  != sorted(layer for layer, _ in reference.pins[name]["shapes"])]
        if layers:
            bad.append(f"{len(layers)} {side} pins on other layers than the reference's, such as {layers[0]}")
        counts.append(f"{len(names)} {side}")
    if bad:
        return False, "; ".join(bad[:4])
    return True, f"{', '.join(counts)}, on the reference's sides and layers and in its order"


def top_chains(layout, masters, settings, engine_lengths):
    if settings.get("SCAN_CHAINS") != str(base.SCAN_CHAINS):
        return False, f"the flow stitches {settings.get('SCAN_CHAINS', 'an unset number of')} chains"
    if not layout.nets:
        return False, "the layout has no NETS section"
    netlist = ChainNetlist(layout, masters, blocks=[ENGINE_MASTER])
    lengths_by_bit = dict(enumerate(engine_lengths)) if engine_lengths else None
    bad, lengths, passes, chained = walk_chains(
        layout, netlist, base.SCAN_CHAINS, lambda chain: "pclk" if chain == base.APB_CHAIN else "clk",
        block_lengths=lengths_by_bit)
    for chain, through in enumerate(passes):
        wanted = ([(f"g_engine[{chain // ENGINE_CHAINS}].u_engine", chain % ENGINE_CHAINS)]
                  if chain < ENGINE_COUNT * ENGINE_CHAINS else [])
        if through != wanted and lengths[chain]:
            found = ", ".join(f"{name} chain {bit}" for name, bit in through) or "no engine"
            bad.append(f"chain {chain} passes {found}, not "
                       + (f"{wanted[0][0]} chain {wanted[0][1]}" if wanted else "no engine"))
    engines = len(macro_boxes(layout, masters, ENGINE_MASTER))
    used = sum(1 for key in chained if isinstance(key, tuple))
    if used != engines * ENGINE_CHAINS:
        bad.append(f"{used} of the engines' {engines * ENGINE_CHAINS} chains in a chain of the top")
    top_flops = sum(1 for key in chained if not isinstance(key, tuple))
    inside_text = "the engines' chains included" if engine_lengths else "the engines' chains not counted"
    summary = (f"{top_flops} top flops, chains 0-14 of {min(lengths[:base.APB_CHAIN], default=0)} to "
               f"{max(lengths[:base.APB_CHAIN], default=0)} flops ({inside_text}), chain 15 of "
               f"{lengths[base.APB_CHAIN] if len(lengths) > base.APB_CHAIN else 0}")
    if bad:
        return False, f"{'; '.join(bad[:4])} ({summary})"
    return True, (f"{base.SCAN_CHAINS} chains, chain 4e+k through chain k of engine e, chain 15 on pclk and "
                  f"the rest on clk; {summary}")


# ============================================================================
# Main
# ============================================================================

def technology_lef():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the kit's technology LEF can't be found (give --tech-lef)")
    return os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")


def report(results, pending, prefix):
    rows = base.pending_rows(None if pending == "none" else pending, prefix)
    passed = failed = 0
    for key, ok, text in results:
        if ok is None:
            print(f"INFO  {key}  {text}")
        elif ok and key in rows:
            print(f"FAIL  {key}  passes, so its pending row must go: {text}")
            failed += 1
        elif ok:
            print(f"PASS  {key}  {text}")
            passed += 1
        elif key in rows:
            print(f"OPEN  {key}  {text} (pending: {rows[key]})")
            passed += 1
        else:
            print(f"FAIL  {key}  {text}")
            failed += 1
    for key in sorted(set(rows) - {key for key, ok, _ in results if ok is not None}):
        print(f"FAIL  {key}  the pending row names no item of this check")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed layout of the engine or the three-engine "
                                                 "top, and its flow settings, to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["engine", "top"])
    parser.add_argument("--def", dest="placed", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--config", required=True, help="the level's flow settings (make syntax)")
    parser.add_argument("--lef", nargs="*", help="LEF files; the kit's by default")
    parser.add_argument("--tech-lef", help="technology LEF, for layer widths and vias; the kit's by default")
    parser.add_argument("--engine-lef", help="the engine's LEF view (top)")
    parser.add_argument("--engine-config", help="the engine's flow settings (top)")
    parser.add_argument("--engine-floorplan", help="the engine's DEF at the floorplan (top)")
    parser.add_argument("--engine-def", help="the engine's placed or routed DEF, for the length of its chains (top)")
    parser.add_argument("--reference", help="release 1.0's DEF, whose pin sides and order the top keeps (top)")
    parser.add_argument("--utilization-at-most", type=float,
                        help="starting utilization limit (%%) of a top that keeps an earlier release's outline (top)")
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' for none")
    options = parser.parse_args()

    prefix = "gd_engine/floorplan/" if options.level == "engine" else "gonzalesa_det_3e/floorplan/"
    results = []
    try:
        lef_paths = options.lef or base.default_lefs()
        if options.level == "top":
            for needed in ("engine_lef", "engine_config", "engine_floorplan", "reference"):
                if not getattr(options, needed):
                    raise Unreadable(f"the top's check needs --{needed.replace('_', '-')}")
            lef_paths = lef_paths + [options.engine_lef]
        masters = base.read_lefs(lef_paths)
        site_sizes = base.sites(lef_paths)
        technology = Technology([options.tech_lef or technology_lef()] + lef_paths, {SRAM_MASTER, ENGINE_MASTER})
        settings = base.read_settings(options.config)
        floorplan = Level(options.floorplan, technology)
        placed = Level(options.placed, technology)

        def add(item, *outcome):
            results.append((prefix + item, *outcome))

        if options.level == "engine":
            add("outline", *engine_outline(placed, settings, site_sizes))
            add("utilization", None, engine_utilization(floorplan, masters, settings))
            add("macros", *alpha_pair(placed, masters, site_sizes))
            add("keep_outs", *keep_outs(floorplan, masters, technology, [SRAM_MASTER]))
            add("pins", *engine_pins(placed))
            add("m7_bands", *engine_m7(floorplan, placed, settings))
            add("supply_pins", *engine_supply(placed, settings))
            add("layers", *base.layers(placed, settings))
            ok, text, _ = engine_chains(placed, masters, settings)
            add("scan_chains", ok, text)
        else:
            engine_settings = base.read_settings(options.engine_config)
            engine_floorplan = base.Layout(options.engine_floorplan)
            reference = PinsOnly(options.reference)
            engine_lengths = []
            if options.engine_def:
                ok, text, engine_lengths = engine_chains(Level(options.engine_def, technology, kept_layers=()),
                                                         masters, engine_settings)
                if not ok:
                    raise Unreadable(f"the engine's chains can't be counted: {text}")
            add("outline", *top_outline(placed, settings, site_sizes))
            add("utilization", *top_utilization(floorplan, engine_floorplan, masters, site_sizes, options.utilization_at_most))
            add("macros", *top_srams(placed, masters, site_sizes))
            add("engines", *top_engines(placed, masters, settings, engine_settings))
            add("keep_outs", *keep_outs(floorplan, masters, technology, [SRAM_MASTER, ENGINE_MASTER]))
            add("pins", *top_pins(placed, reference))
            add("m7_bands", *top_m7(floorplan, placed, masters, technology))
            add("layers", *power_only(placed, settings))
            add("scan_chains", *top_chains(placed, masters, settings, engine_lengths))
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {prefix}read  {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1
    return report(results, options.pending, prefix)


if __name__ == "__main__":
    sys.exit(main())
