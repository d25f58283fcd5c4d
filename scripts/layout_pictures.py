#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_pictures.py
# Placement, routing and IR-drop pictures of the layouts
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import deque

import numpy as np

# ============================================================================
# Page
# ============================================================================

WIDTH      = 1000
MARGIN     = 20
SUPPLY_MV  = 700.0
FONT       = "DejaVu-Sans"
BOLD       = "DejaVu-Sans-Bold"

# ============================================================================
# Units and colours
# ============================================================================

# Engine parts are drawn light for engine 0 and dark for engine 1.
ENGINE_PARTS = [
    ("forward_bm",   "forward branch metrics",  "#fdae6b", "#d94801"),
    ("backward_bm",  "backward branch metrics", "#f2d160", "#9a7500"),
    ("forward_acs",  "forward recursion",       "#9ecae1", "#2171b5"),
    ("backward_acs", "backward recursion",      "#c6b8e6", "#6a51a3"),
    ("reversal",     "reversal buffer",         "#a1d99b", "#238b45"),
    ("llr",          "LLR unit",                "#fa9fb5", "#c51b8a"),
    ("control",      "alpha store, control",    "#d9b38c", "#7f5430"),
]
TOP_UNITS = [
    ("samples",   "sample buffer",               "#17becf"),
    ("store",     "reliability store",           "#d62728"),
    ("output",    "output unit, drain",          "#a6a600"),
    ("writer",    "input writer",                "#253494"),
    ("sequencer", "sequencer",                   "#ff00ff"),
    ("regs",      "registers",                   "#7a0177"),
    ("apb",       "APB slave",                   "#67000d"),
    ("clock",     "clock tree",                  "#000000"),
    ("buffers",   "repair, scan-enable buffers", "#8c8c8c"),
    ("fill",      "fill, tap, end cells",        "#e3e3e3"),
    ("other",     "unattributed",                "#00ff00"),
]
ENGINE_KEYS  = {key for key, *_ in ENGINE_PARTS}
UNIT_CLASSES = {"samples", "store", "writer", "sequencer", "regs", "apb", "output"}
BUFFER_NAME  = re.compile(r"(hold|rebuffer|remap|load_slew|input|output)\d+$|scan_en_buffer_")
ENGINE_NAME  = re.compile(r"g_engine\[(\d+)\]\.u_engine\.(?:u_(\w+?)[.\[])?")

# Cells added by the erasure ECO; the first pattern that matches names the group.
ECO_GROUPS = [
    ("registers", "erasure registers",   "#e41a1c", r"u_regs\.erase_"),
    ("logic",     "register-side logic", "#1f5fd1",
     r"erasure_(decode_|access|write|read|writing|reading|pending|error|data_|low_|high_|reset_buffer)"),
    ("repeaters", "mask repeaters",      "#ff8c00", r"erasure_track_"),
    ("masking",   "masking gates",       "#16a02c", r"erasure_mask_"),
    ("other",     "other added cells",   "#d100d1", r""),
]

# Units of the engine level; a cell belongs to the first unit whose
# prefix starts its name, and any other named cell to control.
ENGINE_UNITS = [
    ("forward_bm",   "forward branch-metric lane",   "#d94801", ("u_forward_bm",)),
    ("backward_bm",  "backward branch-metric lane",  "#e6b800", ("u_backward_bm",)),
    ("forward_acs",  "forward recursion (alpha)",    "#2171b5", ("u_forward_acs",)),
    ("backward_acs", "backward recursion (beta)",    "#6a51a3", ("u_backward_acs",)),
    ("reversal",     "reversal buffer, delay line",  "#238b45", ("u_reversal", "g_delay")),
    ("llr",          "LLR unit",                     "#c51b8a", ("u_llr",)),
    ("alpha",        "alpha store, 2 macros",        "#17becf", ("u_alpha_store",)),
    ("control",      "control, pin registers",       "#7f5430", ()),
]
ENGINE_SUPPORT = [
    ("clock",   "clock tree",                  "#000000"),
    ("buffers", "repair, scan-enable buffers", "#8c8c8c"),
    ("fill",    "fill, tap, end cells",        "#e3e3e3"),
    ("other",   "unattributed",                "#00ff00"),
]
UNNAMED = re.compile(r"_\d+_$")

# Cells of the 2.0 top that its own floorplan and clock scripts add
TOP3E_UNITS = [
    ("level",    "level-table buffers",       "#ff7f0e", ("level_buffer_",)),
    ("crossing", "channel crossing buffers",  "#2ca02c", ("crossing_launch_", "crossing_buffer_")),
    ("clock",    "clock tree, engine feeds",  "#000000", ("clkbuf", "engine_clock_feed_", "clock_trunk_buffer")),
    ("buffers",  "repair, scan-enable buffers", "#8c8c8c", ("max_length",)),
]
ENGINE_MASTER = "gd_engine"
ENGINE_FILL   = "#dde3ee"
BAND_COLOUR   = "#404040"
PIN_COLOURS   = {"INPUT": "#006d2c", "OUTPUT": "#a50f15", "INOUT": "#54278f"}

START_LOGIC = "#c4c4c4"
START_FILL  = "#ececec"

VIRIDIS = ["#440154", "#3b528b", "#21918c", "#5ec962", "#fde725"]
YLORRD  = ["#ffffcc", "#fed976", "#fd8d3c", "#e31a1c", "#800026"]


class Unreadable(Exception):
    pass


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


def shade(values, anchors):
    """Colours of values in 0..1 along a ramp through the anchor colours."""
    ramp = np.array([rgb(colour) for colour in anchors], float)
    where = np.clip(np.nan_to_num(values), 0, 1) * (len(anchors) - 1)
    low = np.minimum(where.astype(int), len(anchors) - 2)
    part = (where - low)[..., None]
    return (ramp[low] * (1 - part) + ramp[low + 1] * part).astype(np.uint8)


def name_class(name):
    """Drawing class from an instance name, None for a name that carries none."""
    if name.startswith(("FILLER", "TAP_", "PHY_EDGE")):
        return "fill"
    if name.startswith("clkbuf"):
        return "clock"
    if BUFFER_NAME.match(name):
        return "buffers"
    engine = ENGINE_NAME.match(name)
    if engine:
        part = engine[2] if engine[2] in ENGINE_KEYS else "control"
        return f"e{engine[1]}.{part}"
    if name.startswith("u_store.u_drain"):
        return "output"
    top = re.match(r"u_([a-z]+)\b", name)
    if top and top[1] in UNIT_CLASSES:
        return top[1]
    return None


def macro_label(name):
    index = re.search(r"g_macro\[(\d+)\]", name)[1]
    if name.startswith("u_samples"):
        return f"sample {index}"
    if name.startswith("u_store"):
        return f"reliability {index}"
    return f"alpha e{ENGINE_NAME.match(name)[1]}/{index}"


def starts(name, prefixes):
    """True if the name is one of the instances or below one of them."""
    return any(name == prefix or name.startswith((prefix + ".", prefix + "[")) for prefix in prefixes)


def engine_class(name):
    """Drawing class of a cell of the engine level, None for an unnamed cell."""
    if name.startswith(("FILLER", "TAP_", "PHY_EDGE")):
        return "fill"
    if name.startswith("clkbuf"):
        return "clock"
    if BUFFER_NAME.match(name) or name.startswith("port_buffer_"):
        return "buffers"
    for key, _, _, prefixes in ENGINE_UNITS:
        if starts(name, prefixes):
            return key
    return None if UNNAMED.match(name) else "control"


def top3e_class(name):
    """Drawing class of a cell of the 2.0 top, None for a cell without a unit."""
    if re.fullmatch(r"g_engine\[\d+\]\.u_engine", name):
        return "engine"
    for key, _, _, prefixes in TOP3E_UNITS:
        if name.startswith(prefixes):
            return key
    return name_class(name)


def engine_label(name):
    number = re.search(r"\[(\d+)\]", name)
    if name.startswith("u_alpha_store"):
        return f"alpha macro {number[1]}"
    return f"engine {number[1]}" if number else name


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lefs(paths):
    """{master: (width, height)}, {master: output pins} and {layer: [pitch, vertical]}."""
    sizes, outputs, layers = {}, {}, {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, outputs[words[1]] = words[1], set()
                elif words[0] == "LAYER" and not macro and len(words) == 2:
                    layer, layers[words[1]] = words[1], [None, None]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "DIRECTION" and layer:
                    layers[layer][1] = words[1] == "VERTICAL"
                elif words[0] == "PITCH" and layer:
                    layers[layer][0] = float(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in (macro, layer):
                        macro = layer = None
    return sizes, outputs, layers


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(M5|M6)\s+(?:(\d+)\s+)?(.*)")
ROUTE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\d+\s+)?(.*)")


def path_points(body):
    points, x, y = [], None, None
    for px, py in POINT.findall(body):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    return points


def read_def(path, sizes, nets=False, known=None):
    """Die, cells [(name, master, x0, y0, x1, y1)] in um, and with nets also
    net names, connections, M5 and M6 wires and power straps. Given the known
    net names, every wire of the other nets is kept by net, on all layers."""
    layout = {"cells": [], "nets": [], "names": [], "added": {},
              "wires": {"M5": [], "M6": []}, "straps": {"M5": [], "M6": []}}
    section, scale, net, joining, announced, added = None, None, None, False, 0, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if not nets and words[1] == "COMPONENTS":
                    break
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    announced += words[0] == "COMPONENTS" and int(words[1])
            elif section == "COMPONENTS":
                placed = COMPONENT.match(line)
                if not placed:
                    raise Unreadable(f"{path}: unplaced or unread component: {line.strip()[:100]}")
                name, master, x, y, orient = placed.groups()
                if master not in sizes:
                    raise Unreadable(f"{path}: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / scale, int(y) / scale
                layout["cells"].append((name.replace("\\", ""), master, x, y, x + width, y + height))
            elif section == "SPECIALNETS":
                wire = WIRE.search(line)
                points = path_points(wire[3]) if wire and "SHAPE STRIPE" in line else []
                if len(points) == 2 and wire[2] and int(wire[2]) > 0:
                    layout["straps"][wire[1]].append([value / scale for point in points for value in point]
                                                     + [int(wire[2]) / scale])
            elif section == "NETS":
                if words[0] == "-":
                    net, joining = [], True
                    layout["nets"].append(net)
                    layout["names"].append(words[1].replace("\\", ""))
                    added = None
                    if known is not None and layout["names"][-1] not in known:
                        added = layout["added"].setdefault(layout["names"][-1], [])
                if joining:
                    head = line.split("+")[0]
                    net += [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
                    joining = "+" not in line and ";" not in line
                    continue
                wire = WIRE.search(line)
                if wire and "RECT" not in wire[3]:
                    points = path_points(wire[3])
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        layout["wires"][wire[1]].append((x1 / scale, y1 / scale, x2 / scale, y2 / scale))
                route = ROUTE.search(line) if added is not None else None
                if route and "RECT" not in route[2]:
                    points = path_points(route[2])
                    added += [(route[1], x1 / scale, y1 / scale, x2 / scale, y2 / scale)
                              for (x1, y1), (x2, y2) in zip(points, points[1:])]
    if "die" not in layout or len(layout["cells"]) != announced or not announced:
        raise Unreadable(f"{path}: no DIEAREA, or COMPONENTS announces {announced} and holds {len(layout['cells'])}")
    if nets and not layout["nets"]:
        raise Unreadable(f"{path}: no NETS section")
    return layout


def net_names(path):
    """Names of the signal nets of a DEF."""
    names, announced = set(), None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                announced = int(line.split()[1])
            elif line.startswith("END NETS"):
                break
            elif announced is not None and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names or len(names) != announced:
        raise Unreadable(f"{path}: NETS announces {announced} and holds {len(names)} names")
    return names


# DEF orientations as (x, y) of a shape point about the pin's origin
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
PIN_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_pins(path):
    """Pins of a DEF as (name, net, direction, use, [(layer, x0, y0, x1, y1)]) in um."""
    scale, entries, entry, announced = None, [], None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "PINS":
                announced, entry = int(words[1]), ""
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif entry is not None:
                if words[0] == "-" and entry:
                    entries.append(entry)
                    entry = ""
                entry += line
    if entry:
        entries.append(entry)
    if announced is None or len(entries) != announced:
        raise Unreadable(f"{path}: PINS announces {announced} and holds {len(entries)}")

    pins = []
    for entry in entries:
        name = entry.split()[1].replace("\\", "")
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry):
            place = PIN_PLACE.search(port)
            if not place:
                continue
            if place[3] not in TURNS:
                raise Unreadable(f"{path}: pin {name} has orientation {place[3]}")
            x, y = int(place[1]), int(place[2])
            for layer, *corners in PIN_SHAPE.findall(port):
                a = TURNS[place[3]](int(corners[0]), int(corners[1]))
                b = TURNS[place[3]](int(corners[2]), int(corners[3]))
                shapes.append((layer, (x + min(a[0], b[0])) / scale, (y + min(a[1], b[1])) / scale,
                               (x + max(a[0], b[0])) / scale, (y + max(a[1], b[1])) / scale))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no placed shape")
        pins.append((name, net[1].replace("\\", "") if net else name, direction[1] if direction else "INPUT",
                     use[1] if use else "SIGNAL", shapes))
    return pins


def open_columns(path, macro, layer):
    """Size of a macro in a LEF and the x ranges (um) where neither its pins
    nor its obstructions hold any shape on the layer."""
    size, rectangles, inside, current = None, [], False, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER":
                current = words[1].rstrip(";")
            elif words[0] == "RECT" and current == layer:
                rectangles.append((float(words[1]), float(words[3])))
            elif words[:2] == ["END", macro]:
                break
    if size is None or not rectangles:
        raise Unreadable(f"{path}: no macro {macro} with shapes on {layer}")

    columns, edge = [], 0.0
    for left, right in sorted(rectangles):
        if left > edge:
            columns.append((edge, left))
        edge = max(edge, right)
    if edge < size[0]:
        columns.append((edge, size[0]))
    return size, columns


def def_bands(path, layer):
    """Routing blockages on the layer that run the whole height of the die, in um."""
    scale, die, bands, section = None, None, [], False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) / scale for value in re.findall(r"-?\d+", line)]
            elif words[0] == "BLOCKAGES":
                section = True
            elif words[0] == "END" and words[1:2] == ["BLOCKAGES"]:
                break
            elif section and words[:3] == ["-", "LAYER", layer]:
                x0, y0, x1, y1 = (int(value) / scale for value in re.findall(r"-?\d+", line.split("RECT")[1]))
                if min(y0, y1) <= die[1] and max(y0, y1) >= die[3]:
                    bands.append((min(x0, x1), max(x0, x1)))
    if not bands:
        raise Unreadable(f"{path}: no {layer} blockage runs the die's height")
    return sorted(bands)


# ============================================================================
# Drawing
# ============================================================================

class Page:
    """An MVG drawing, with rasters kept as PPM files beside it."""

    def __init__(self, stem, width=WIDTH):
        self.stem, self.lines, self.rasters, self.width = stem, [], 0, width

    def raster(self, pixels, left, top):
        self.rasters += 1
        path = os.path.abspath(f"{self.stem}.{self.rasters}.ppm")
        height, width = pixels.shape[:2]
        with open(path, "wb") as out:
            out.write(b"P6 %d %d 255\n" % (width, height) + np.ascontiguousarray(pixels).tobytes())
        self.lines.append(f"image over {left},{top} {width},{height} '{path}'")

    def box(self, x0, y0, x1, y1, stroke="black", fill="none", width=1.0):
        self.lines.append(f"fill {fill} stroke {stroke} stroke-width {width} "
                          f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")

    def text(self, x, y, words, size=16, colour="black", anchor="start", font=FONT, turn=0):
        words = words.replace("'", "\\'")
        self.lines.append(f"push graphic-context font {font} font-size {size} fill {colour} stroke none "
                          f"text-anchor {anchor} translate {x:.1f},{y:.1f} rotate {turn} text 0,0 '{words}' "
                          "pop graphic-context")

    def write(self, height):
        with open(f"{self.stem}.mvg", "w") as out:
            out.write(f"viewbox 0 0 {self.width} {height}\nfill white rectangle 0,0 {self.width},{height}\n")
            out.write("\n".join(self.lines) + "\n")


class Die:
    """Maps um on the die to pixels of a panel whose top left is at (left, top)."""

    def __init__(self, die, left, top, width):
        self.x0, self.y0, self.x1, self.y1 = die
        self.left, self.top = left, top
        self.scale = width / (self.x1 - self.x0)
        self.width, self.height = width, round((self.y1 - self.y0) * self.scale)

    def at(self, x, y):
        return self.left + (x - self.x0) * self.scale, self.top + (self.y1 - y) * self.scale

    def outline(self, page, cells, stroke, labels=False, naming=macro_label):
        for name, master, x0, y0, x1, y1 in cells:
            left, bottom = self.at(x0, y0)
            right, top = self.at(x1, y1)
            page.box(left, top, right, bottom, stroke, width=1.5)
            if labels:
                page.text((left + right) / 2 + 6, (top + bottom) / 2, naming(name), 16, anchor="middle", turn=-90)

    def tiles(self, size):
        """Tile counts and each tile's width and height; the last column and row may be narrower."""
        spans = []
        for extent in (self.x1 - self.x0, self.y1 - self.y0):
            starts = np.arange(int(np.ceil(extent / size - 1e-6))) * size
            spans.append(np.minimum(size, extent - starts))
        return len(spans[0]), len(spans[1]), spans[0], spans[1]

    def panel(self, page, values, size, anchors, low, high, blank="#dddddd"):
        """Draws a map of tiles of the given size, rows counted from the south."""
        rows, columns = values.shape
        colours = shade((values - low) / (high - low), anchors)
        colours[np.isnan(values)] = rgb(blank)
        pick_x = np.minimum(((np.arange(self.width) + 0.5) / self.scale / size).astype(int), columns - 1)
        pick_y = np.minimum(((self.height - np.arange(self.height) - 0.5) / self.scale / size).astype(int), rows - 1)
        page.raster(colours[pick_y][:, pick_x], self.left, self.top)
        page.box(self.left, self.top, self.left + self.width, self.top + self.height)


def colour_bar(page, top, anchors, low, high, ticks, upper, lower=None):
    """Horizontal colour scale with tick labels above and, given lower, below.
    upper and lower are (title, format) pairs."""
    left, width = 200, WIDTH - 400
    page.raster(np.repeat(shade(np.linspace(0, 1, width), anchors)[None], 18, axis=0), left, top)
    page.box(left, top, left + width, top + 18)
    rows = [(upper, top - 6)] + ([(lower, top + 37)] if lower else [])
    for (title, form), y in rows:
        page.text(left - 30, y, title, 14, anchor="end")
        for tick in ticks:
            page.text(left + (tick - low) / (high - low) * width, y, form(tick), 14, anchor="middle")
    for tick in ticks:
        x = left + (tick - low) / (high - low) * width
        page.lines.append(f"stroke black stroke-width 1 line {x:.1f},{top - 3} {x:.1f},{top + 21}")


def caption(page, y, words):
    page.text(MARGIN, y, words, 14, colour="#555555")


def macros_of(cells):
    return [cell for cell in cells if cell[1].startswith("fakeram")]


# ============================================================================
# Placement
# ============================================================================

def attribute(layout, outputs, classify=name_class, passive=("clock", "buffers", "fill")):
    """Drawing class of every cell. A cell whose name carries no unit takes the
    unit of the nearest register or macro that its output reaches. Cells of
    the passive classes keep their class and hand on no unit."""
    cells = layout["cells"]
    index = {cell[0]: number for number, cell in enumerate(cells)}
    named = [classify(cell[0]) for cell in cells]
    unit = [None if kind is None or kind in passive else kind for kind in named]
    inputs = [[] for _ in cells]
    drivers = []
    for net in layout["nets"]:
        driver = None
        for inst, pin in net:
            if inst == "PIN":
                continue
            number = index[inst]
            if pin in outputs.get(cells[number][1], ()):
                driver = number
            else:
                inputs[number].append(len(drivers))
        drivers.append(driver)

    queue = deque(number for number, kind in enumerate(unit) if kind)
    while queue:
        number = queue.popleft()
        for net in inputs[number]:
            driver = drivers[net]
            if driver is not None and unit[driver] is None:
                unit[driver] = unit[number]
                queue.append(driver)

    # Cells that reach no register take the unit of what drives them, a few
    # levels deep.
    for _ in range(8):
        for number in range(len(cells)):
            if unit[number] is None:
                found = [unit[drivers[net]] for net in inputs[number] if drivers[net] is not None]
                unit[number] = next((kind for kind in found if kind), None)
    return [kind if kind in passive else unit[number] or "other" for number, kind in enumerate(named)]


def unit_raster(page, die, kinds, cells, order, colours, weights):
    """Cells painted by class, fill first, at four samples a pixel each way;
    the class that covers most of a pixel, by weight, wins."""
    fine = 4
    grid = np.zeros((die.height * fine, die.width * fine), np.uint8)
    ranked = sorted(zip(kinds, cells), key=lambda pair: pair[0] != "fill")
    for kind, (name, master, x0, y0, x1, y1) in ranked:
        left, bottom = die.at(x0, y0)
        right, top = die.at(x1, y1)
        left, right = int((left - die.left) * fine), int((right - die.left) * fine)
        top, bottom = int((top - die.top) * fine), int((bottom - die.top) * fine)
        grid[top:max(bottom, top + 1), left:max(right, left + 1)] = order.index(kind)
    blocks = grid.reshape(die.height, fine, die.width, fine)
    votes = np.stack([(blocks == code).sum(axis=(1, 3)) * weights[code] for code in range(len(order))])
    page.raster(colours[votes.argmax(axis=0)], die.left, die.top)


def placement(options):
    sizes, outputs, _ = read_lefs(options.lef)
    layout = read_def(options.def_file, sizes, nets=True)
    kinds = attribute(layout, outputs)
    palette = {key: colour for key, _, colour in TOP_UNITS}
    for key, _, light, dark in ENGINE_PARTS:
        palette[f"e0.{key}"], palette[f"e1.{key}"] = light, dark
    order = ["empty", "macro"] + list(palette)
    weights = np.full(len(order), 2.0)
    weights[order.index("empty")] = weights[order.index("fill")] = 1
    colours = np.array([rgb("#ffffff"), rgb("#ffffff")] + [rgb(palette[key]) for key in order[2:]], np.uint8)

    page = Page(options.out)
    page.text(WIDTH / 2, 28, "Placement by unit", 20, anchor="middle", font=BOLD)
    die = Die(layout["die"], MARGIN, 44, WIDTH - 2 * MARGIN)

    drawn = ["macro" if cell[1].startswith("fakeram") else kind for kind, cell in zip(kinds, layout["cells"])]
    unit_raster(page, die, drawn, layout["cells"], order, colours, weights)
    page.box(die.left, die.top, die.left + die.width, die.top + die.height)
    die.outline(page, macros_of(layout["cells"]), "black", labels=True)

    # Legend: engine parts in two swatch columns, the rest in two columns
    top = die.top + die.height + 34
    counts = {key: kinds.count(key) for key in palette}
    page.text(MARGIN, top, "engine", 16, font=BOLD)
    for column, number in enumerate("01"):
        page.text(MARGIN + 82 + column * 24, top, number, 16, anchor="middle", font=BOLD)
    for row, (key, label, light, dark) in enumerate(ENGINE_PARTS):
        y = top + 10 + row * 23
        page.box(MARGIN + 74, y, MARGIN + 90, y + 16, fill=light)
        page.box(MARGIN + 98, y, MARGIN + 114, y + 16, fill=dark)
        page.text(MARGIN + 126, y + 15, label, 16)
    rest = [(key, label) for key, label, _ in TOP_UNITS if key != "other" or counts["other"]]
    for number, (key, label) in enumerate(rest):
        column, row = divmod(number, 6)
        x, y = MARGIN + 350 + column * 310, top + 10 + row * 23
        page.box(x, y, x + 16, y + 16, fill=palette[key])
        page.text(x + 26, y + 15, f"{label} ({counts[key]})", 16)
    height = top + 10 + 7 * 23 + 24
    caption(page, height - 8, f"{options.def_file}, commit {options.commit}. Cells without a unit in their "
                              "name take the unit of the register they drive.")
    page.write(height)
    print(f"placement: {len(kinds)} cells, " + ", ".join(f"{key} {count}" for key, count in counts.items()))


# ============================================================================
# Levels of release 2.0
# ============================================================================

def swatches(page, x, y, rows):
    """Legend rows of (fill, label), or (fill, label, stroke) for an outlined swatch."""
    for row, (fill, label, *stroke) in enumerate(rows):
        page.box(x, y + row * 23, x + 16, y + row * 23 + 16, stroke[0] if stroke else "black", fill,
                 2 if stroke else 1)
        page.text(x + 26, y + row * 23 + 15, label, 16)


def band_overlay(page, die, bands):
    """Reserved bands as shaded, dashed columns over the panel."""
    page.lines.append(f"push graphic-context fill {BAND_COLOUR} fill-opacity 0.22 stroke {BAND_COLOUR} "
                      "stroke-width 1.2 stroke-dasharray 5 3")
    for left, right in bands:
        x0, y0 = die.at(left, die.y1)
        x1, y1 = die.at(right, die.y0)
        page.lines.append(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    page.lines.append("pop graphic-context")


def pin_ticks(page, die, pins, length=10):
    """Signal pins as ticks outside the die edge nearest to them; returns the
    count of each direction."""
    counts, ticks = {}, {}
    for name, net, direction, use, shapes in pins:
        if use != "SIGNAL":
            continue
        _, x0, y0, x1, y1 = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        px, py = die.at(x, y)
        side = min((x - die.x0, "west"), (die.x1 - x, "east"), (y - die.y0, "south"), (die.y1 - y, "north"))[1]
        edge = {"west": die.left, "east": die.left + die.width, "north": die.top, "south": die.top + die.height}[side]
        if side in ("west", "east"):
            end = edge - length if side == "west" else edge + length
            line = f"line {edge:.1f},{py:.1f} {end:.1f},{py:.1f}"
        else:
            end = edge - length if side == "north" else edge + length
            line = f"line {px:.1f},{edge:.1f} {px:.1f},{end:.1f}"
        ticks.setdefault(direction, []).append(line)
        counts[direction] = counts.get(direction, 0) + 1
    for direction, lines in ticks.items():
        page.lines.append(f"push graphic-context stroke {PIN_COLOURS.get(direction, 'black')} stroke-width 1")
        page.lines += lines
        page.lines.append("pop graphic-context")
    return counts


def pin_rows(counts, pins):
    layers = sorted({shape[0] for *_, use, shapes in pins if use == "SIGNAL" for shape in shapes})
    on = " and ".join(", ".join(layers).rsplit(", ", 1))
    return [("none", f"{direction.lower()} pins ({count}, {on})", PIN_COLOURS.get(direction, "black"))
            for direction, count in sorted(counts.items())]


def tint(colour, share):
    return "#" + "".join(f"{round(value + (255 - value) * share):02x}" for value in rgb(colour))


def engine_placement(options):
    sizes, outputs, _ = read_lefs(options.lef)
    layout = read_def(options.def_file, sizes, nets=True)
    names = {engine_class(cell[0]) for cell in layout["cells"]}
    missing = [label for key, label, _, _ in ENGINE_UNITS if key not in names]
    if missing:
        raise Unreadable(f"{options.def_file}: no cell is named as the unit of {', '.join(missing)}")
    kinds = attribute(layout, outputs, engine_class)
    macros = macros_of(layout["cells"])
    if not macros:
        raise Unreadable(f"{options.def_file}: no SRAM macro")
    pins = read_pins(options.def_file)
    size, columns = open_columns(options.abstract, ENGINE_MASTER, "M7")
    bands = [(left, right) for left, right in columns if right - left >= 1.0]
    if not bands:
        raise Unreadable(f"{options.abstract}: no M7 column of 1 um or more is open over the engine's height")
    if abs(size[0] - (layout["die"][2] - layout["die"][0])) > 0.01:
        raise Unreadable(f"{options.abstract}: {ENGINE_MASTER} is {size[0]} um wide, the DEF's die is not")

    palette = {key: colour for key, _, colour, _ in ENGINE_UNITS}
    palette.update({key: colour for key, _, colour in ENGINE_SUPPORT})
    order = ["empty", "macro"] + list(palette)
    weights = np.full(len(order), 2.0)
    weights[order.index("empty")] = weights[order.index("fill")] = 1
    colours = np.array([rgb("#ffffff"), rgb(tint(palette["alpha"], 0.6))] + [rgb(palette[key]) for key in order[2:]],
                       np.uint8)

    width = 1400
    page = Page(options.out, width)
    page.text(width / 2, 28, "Engine level: placement by unit, pins and reserved M7 bands", 20,
              anchor="middle", font=BOLD)
    die = Die(layout["die"], MARGIN, 86, width - 2 * MARGIN)

    # M7 above the die: the open bands and the supply straps between them
    strip = die.top - 26
    straps = {"VDD": 0, "VSS": 0}
    for left, right in bands:
        x0, _ = die.at(left, 0)
        x1, _ = die.at(right, 0)
        page.box(x0, strip, x1, strip + 14, BAND_COLOUR, BAND_COLOUR)
    for name, net, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in shapes:
                if layer == "M7":
                    left, _ = die.at(x0, 0)
                    right, _ = die.at(x1, 0)
                    page.box(left, strip, max(right, left + 1.5), strip + 14, "none",
                             "#d62728" if use == "POWER" else "#1f77b4", 0)
                    straps[net] = straps.get(net, 0) + 1
    page.text(die.left, strip - 6, "M7 across the engine", 14)

    drawn = ["macro" if cell[1].startswith("fakeram") else kind for kind, cell in zip(kinds, layout["cells"])]
    unit_raster(page, die, drawn, layout["cells"], order, colours, weights)
    band_overlay(page, die, bands)
    page.box(die.left, die.top, die.left + die.width, die.top + die.height)
    die.outline(page, macros, "black", labels=True, naming=engine_label)
    counts = pin_ticks(page, die, pins)

    # Legend: units, then the cells that serve them, then pins and M7
    top = die.top + die.height + 30
    counts_of = {key: kinds.count(key) for key in palette}
    units = [(colour, f"{label} ({counts_of[key]})") for key, label, colour, _ in ENGINE_UNITS]
    support = [(colour, f"{label} ({counts_of[key]})") for key, label, colour in ENGINE_SUPPORT
               if key != "other" or counts_of["other"]]
    swatches(page, MARGIN, top, units)
    swatches(page, MARGIN + 360, top, support)
    band_width = sum(right - left for left, right in bands)
    swatches(page, MARGIN + 700, top, pin_rows(counts, pins) + [
        (tint(BAND_COLOUR, 0.78), f"M7 band left open for the top ({len(bands)}, "
                                  f"{band_width / size[0] * 100:.0f}% of the width)", BAND_COLOUR),
        ("#d62728", f"M7 supply strap, VDD ({straps['VDD']})"),
        ("#1f77b4", f"M7 supply strap, VSS ({straps['VSS']})"),
        (tint(palette["alpha"], 0.6), "alpha store macro")])
    height = top + max(len(units), 7) * 23 + 44
    caption(page, height - 26, f"{options.def_file}, commit {options.commit}. Bands from {options.abstract}.")
    caption(page, height - 8, "Units by instance name; cells without a unit in their name take the unit "
                              "of the register they drive. Pin ticks stand outside the die edge.")
    page.write(height)
    print(f"engine: {len(kinds)} cells, " + ", ".join(f"{key} {count}" for key, count in counts_of.items())
          + "; M7 bands " + ", ".join(f"{left:.3f}-{right:.3f}" for left, right in bands)
          + "; pins " + ", ".join(f"{direction} {count}" for direction, count in sorted(counts.items())))


def top3e_placement(options):
    sizes, outputs, _ = read_lefs(options.lef)
    layout = read_def(options.def_file, sizes, nets=True)
    passive = ("clock", "buffers", "fill", "level", "crossing", "engine")
    kinds = attribute(layout, outputs, top3e_class, passive)
    engines = [cell for cell in layout["cells"] if cell[1] == ENGINE_MASTER]
    if not engines:
        raise Unreadable(f"{options.def_file}: no instance of {ENGINE_MASTER}")
    pins = read_pins(options.def_file)
    bands = def_bands(options.bands, "M7")

    palette = {key: colour for key, _, colour in TOP_UNITS}
    palette.update({key: colour for key, _, colour, _ in TOP3E_UNITS})
    order = ["empty", "macro", "engine"] + list(palette)
    weights = np.full(len(order), 2.0)
    weights[order.index("empty")] = weights[order.index("fill")] = 1

    # The level-table and crossing buffers are few and small among the
    # repair buffers of the channel, so they win any pixel they half cover.
    weights[order.index("level")] = weights[order.index("crossing")] = 8
    colours = np.array([rgb("#ffffff"), rgb("#ffffff"), rgb(ENGINE_FILL)] + [rgb(palette[key]) for key in order[3:]],
                       np.uint8)

    width = 1200
    page = Page(options.out, width)
    page.text(width / 2, 28, "Release 2.0 top level: placement by unit, engines as abstracts", 20,
              anchor="middle", font=BOLD)
    die = Die(layout["die"], MARGIN, 52, width - 2 * MARGIN)
    drawn = ["macro" if cell[1].startswith("fakeram") else "engine" if cell[1] == ENGINE_MASTER else kind
             for kind, cell in zip(kinds, layout["cells"])]
    unit_raster(page, die, drawn, layout["cells"], order, colours, weights)
    band_overlay(page, die, bands)
    page.box(die.left, die.top, die.left + die.width, die.top + die.height)
    die.outline(page, macros_of(layout["cells"]), "black", labels=True)
    die.outline(page, engines, "black")
    for name, master, x0, y0, x1, y1 in engines:
        x, y = die.at((x0 + x1) / 2, (y0 + y1) / 2)
        page.box(x - 50, y - 14, x + 50, y + 12, "black", "white")
        page.text(x, y + 6, engine_label(name), 18, anchor="middle", font=BOLD)
    counts = pin_ticks(page, die, pins)

    top = die.top + die.height + 30
    counts_of = {key: kinds.count(key) for key in palette}
    labels = {key: label for key, label, _ in TOP_UNITS}
    labels.update({key: label for key, label, _, _ in TOP3E_UNITS})
    units = [(palette[key], f"{labels[key]} ({counts_of[key]})")
             for key in ("samples", "store", "output", "writer", "sequencer", "regs", "apb")]
    support = [(palette[key], f"{labels[key]} ({counts_of[key]})")
               for key in ("level", "crossing", "clock", "buffers", "fill", "other")
               if key != "other" or counts_of["other"]]
    band_width = sum(right - left for left, right in bands)
    swatches(page, MARGIN, top, units)
    swatches(page, MARGIN + 360, top, support)
    swatches(page, MARGIN + 740, top, [
        (ENGINE_FILL, f"engine abstract ({len(engines)})", "black"),
        (tint(BAND_COLOUR, 0.78), f"reserved M7 band ({len(bands)}, {band_width / (die.x1 - die.x0) * 100:.0f}% "
                                  "of the width)", BAND_COLOUR)] + pin_rows(counts, pins))
    height = top + max(len(units), len(support)) * 23 + 44
    caption(page, height - 26, f"{options.def_file}, commit {options.commit}. Bands from {options.bands}.")
    caption(page, height - 8, "Units by instance name; cells without a unit in their name take the unit "
                              "of the register they drive.")
    page.write(height)
    print(f"top: {len(kinds)} cells, " + ", ".join(f"{key} {count}" for key, count in counts_of.items())
          + f"; {len(engines)} engines; M7 bands " + ", ".join(f"{left:.3f}-{right:.3f}" for left, right in bands))


# ============================================================================
# Routing
# ============================================================================

def routing(options):
    sizes, _, layers = read_lefs(options.lef)
    layout = read_def(options.def_file, sizes, nets=True)
    page = Page(options.out)
    page.text(WIDTH / 2, 28, "Signal routing on M5 and M6", 20, anchor="middle", font=BOLD)
    top, worst = 64, {}
    for layer in ("M5", "M6"):
        die = Die(layout["die"], MARGIN, top, WIDTH - 2 * MARGIN)
        columns, rows, widths, heights = die.tiles(options.tile)
        used = np.zeros((rows, columns))
        pitch, vertical = layers[layer]
        capacity = heights[:, None] * widths[None, :] / pitch
        size = options.tile

        for x1, y1, x2, y2 in layout["wires"][layer]:
            x1, x2, y1, y2 = x1 - die.x0, x2 - die.x0, y1 - die.y0, y2 - die.y0
            upright = x1 == x2
            low, high = (min(y1, y2), max(y1, y2)) if upright else (min(x1, x2), max(x1, x2))
            fixed = min(int((x1 if upright else y1) / size), (columns if upright else rows) - 1)
            for tile in range(int(low / size), min(int(high / size), (rows if upright else columns) - 1) + 1):
                length = min(high, (tile + 1) * size) - max(low, tile * size)
                used[(tile, fixed) if upright else (fixed, tile)] += length
        usage = 100 * used / capacity
        worst[layer] = (usage.max(), usage.mean(), used.sum())

        # A strap takes its width and one spacing of tracks along its length.
        taken = sum(np.hypot(x2 - x1, y2 - y1) * (np.ceil(width / pitch) + 1)
                    for x1, y1, x2, y2, width in layout["straps"][layer])
        straps = 100 * taken * pitch / ((die.x1 - die.x0) * (die.y1 - die.y0))

        direction = "vertical" if vertical else "horizontal"
        page.text(MARGIN, top - 8, f"{layer}, {direction}, {pitch * 1000:.0f} nm pitch: "
                  f"{used.sum() / 1000:.1f} mm, tile mean {usage.mean():.1f}%, peak {usage.max():.1f}%, "
                  f"power straps {straps:.1f}%", 16)
        die.panel(page, usage, size, VIRIDIS, 0, 100)
        die.outline(page, macros_of(layout["cells"]), "white")
        top += die.height + 40
    colour_bar(page, top + 8, VIRIDIS, 0, 100, range(0, 101, 20), ("track usage", lambda tick: f"{tick}%"))
    height = top + 60
    caption(page, height - 8, f"{options.def_file}, commit {options.commit}. Usage is the signal wire "
            f"length in each {options.tile:g} um tile over the length of all its tracks.")
    page.write(height)
    print("routing: " + ", ".join(f"{layer} peak {peak:.1f}% mean {mean:.1f}% {length / 1000:.1f} mm"
                                  for layer, (peak, mean, length) in worst.items()))


# ============================================================================
# IR drop
# ============================================================================

def read_voltages(path):
    """x, y (um) and voltage of every cell terminal in a voltage file."""
    with open(path) as text:
        head = text.readline().strip().split(",")
        if head != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path}: unexpected header {head}")
        rows = []
        for number, line in enumerate(text, 2):
            fields = line.strip().split(",")
            try:
                rows.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unread line: {line.strip()[:80]}") from None
    if not rows:
        raise Unreadable(f"{path}: no voltages")
    return np.array(rows)


def bumps_of(points):
    """Feed points grouped into bumps: neighbours on one strap 4 um apart or less."""
    bumps = []
    for _, x, y in points:
        if bumps and bumps[-1][-1][0] == x and abs(bumps[-1][-1][1] - y) <= 4.01:
            bumps[-1].append((x, y))
        else:
            bumps.append([(x, y)])
    return bumps


def ir_drop(options):
    folder = options.signoff
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as text:
        recorded = json.load(text)["inputs"]
    with open(options.toml, "rb") as text:
        settings = tomllib.load(text)
    sources = settings.get("power", {}).get("sources") or {}
    sizes, _, _ = read_lefs(options.lef)
    layout_path = os.path.join(folder, "layout", "final.def")
    layout = read_def(layout_path, sizes)
    rails = {rail: read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv")) for rail in ("VDD", "VSS")}
    engines = [cell for cell in layout["cells"] if cell[1] == ENGINE_MASTER]

    # A rail without sources in the configuration is fed over its pin
    # shapes on their highest layer.
    feeds = {}
    unsourced = [rail for rail in rails if not sources.get(rail)]
    if unsourced:
        for name, net, direction, use, shapes in read_pins(layout_path):
            if use in ("POWER", "GROUND") and net in unsourced:
                feeds.setdefault(net, []).extend(shapes)
        for rail in unsourced:
            if not feeds.get(rail):
                raise Unreadable(f"{layout_path}: {rail} has no pin, and {options.toml} gives it no sources")
            highest = max(int(shape[0][1:]) for shape in feeds[rail])
            feeds[rail] = [shape for shape in feeds[rail] if shape[0] == f"M{highest}"]

    # Named by the layout that the run read, and by commit when that is the hand-off now.
    # A run with a frozen start reads that DEF too, so the layout is the one
    # that the configuration names.
    signed = recorded.get(settings.get("files", {}).get("def", ""))
    if signed is None:
        raise Unreadable(f"{report_path}: the configuration's def is not among the inputs")
    with open(options.def_file, "rb") as text:
        current = hashlib.file_digest(text, "sha256").hexdigest()
    named = f"sign-off run {folder.rstrip('/')} on final.def {signed[:8]}"
    named += f", commit {options.commit}" if current == signed else f" (not the current {options.def_file})"

    drops = {"VDD": SUPPLY_MV - rails["VDD"][:, 2] * 1000, "VSS": rails["VSS"][:, 2] * 1000}
    high = max(1.0, np.ceil(max(drop.max() for drop in drops.values())))
    page = Page(options.out)
    title = "Static IR drop from bump to cell rail" if not unsourced else "Static IR drop from supply pin to cell rail"
    page.text(WIDTH / 2, 28, title, 20, anchor="middle", font=BOLD)
    top = 64
    for rail, drop in drops.items():
        die = Die(layout["die"], MARGIN, top, WIDTH - 2 * MARGIN)
        columns, rows, _, _ = die.tiles(options.tile)
        column = np.clip(((rails[rail][:, 0] - die.x0) / options.tile).astype(int), 0, columns - 1)
        row = np.clip(((rails[rail][:, 1] - die.y0) / options.tile).astype(int), 0, rows - 1)
        tiles = np.full(rows * columns, -np.inf)
        np.maximum.at(tiles, row * columns + column, drop)
        tiles = tiles.reshape(rows, columns)
        tiles[np.isinf(tiles)] = np.nan

        kind = "drop below 0.7 V" if rail == "VDD" else "rise above 0 V"
        fed = f"{len(bumps_of(sources[rail]))} bumps" if rail not in unsourced else \
              f"fed over {len(feeds[rail])} pin shapes on {feeds[rail][0][0]}"
        page.text(MARGIN, top - 8, f"{rail}, {kind}: worst {drop.max():.1f} mV ({drop.max() / SUPPLY_MV * 100:.2f}%), "
                  f"mean {drop.mean():.1f} mV, {fed}", 16)
        die.panel(page, tiles, options.tile, YLORRD, 0, high)
        die.outline(page, macros_of(layout["cells"]), "#333333")
        die.outline(page, engines, "black")
        for name, master, x0, y0, x1, y1 in engines:
            left, upper = die.at(x0, y1)
            page.text(left + 6, upper + 18, engine_label(name), 16, font=BOLD)
        for layer, x0, y0, x1, y1 in feeds.get(rail, []):
            left, bottom = die.at(x0, y0)
            right, upper = die.at(x1, y1)
            page.box(left, upper, right, bottom, stroke="#0050ff", width=1)
        for bump in bumps_of(sources[rail]) if rail not in unsourced else []:
            xs, ys = [x for x, _ in bump], [y for _, y in bump]
            left, bottom = die.at(min(xs) - 2, min(ys) - 2)
            right, upper = die.at(max(xs) + 2, max(ys) + 2)
            page.box(left, upper, right, bottom, stroke="#0050ff", width=2)
            for x, y in bump:
                px, py = die.at(x, y)
                page.lines.append(f"fill #0050ff stroke none circle {px:.1f},{py:.1f} {px + 2:.1f},{py:.1f}")
        worst = drop.argmax()
        px, py = die.at(rails[rail][worst, 0], rails[rail][worst, 1])
        page.lines.append(f"fill none stroke black stroke-width 2 circle {px:.1f},{py:.1f} {px + 7:.1f},{py:.1f}")
        top += die.height + 40

    ticks = np.arange(0, high + 0.01, 2 if high <= 16 else 5)
    colour_bar(page, top + 14, YLORRD, 0, high, ticks, ("drop, mV", lambda tick: f"{tick:g}"),
               ("% of 0.7 V", lambda tick: f"{tick / SUPPLY_MV * 100:.2f}"))
    legend = WIDTH - 170
    page.box(legend, top + 4, legend + 14, top + 20, stroke="#0050ff", width=2)
    page.text(legend + 24, top + 18, "bump feed points" if not unsourced else "supply pins", 14)
    page.lines.append(f"fill none stroke black stroke-width 2 circle {legend + 7},{top + 38} {legend + 14},{top + 38}")
    page.text(legend + 24, top + 43, "worst terminal", 14)
    height = top + 88
    if engines:
        height += 36
        caption(page, height - 44, f"{named}.")
        caption(page, height - 26, f"Each {options.tile:g} um tile shows its worst cell terminal, each macro and "
                                   "engine its one terminal.")
        caption(page, height - 8, "The drop inside an engine is analysed with the engine level.")
    else:
        caption(page, height - 8, f"{named}. Each {options.tile:g} um tile shows its worst cell terminal, "
                "each macro its one terminal.")
    page.write(height)
    print("ir: " + ", ".join(f"{rail} worst {drop.max():.2f} mV" for rail, drop in drops.items()))


# ============================================================================
# Erasure ECO
# ============================================================================

def eco_group(name):
    return next(key for key, _, _, pattern in ECO_GROUPS if re.match(pattern, name))


def window(cells, die, width, height, pad=4.0):
    """A die window of the panel's shape around the cells, shifted onto the die."""
    x0 = min(cell[2] for cell in cells) - pad
    y0 = min(cell[3] for cell in cells) - pad
    x1 = max(cell[4] for cell in cells) + pad
    y1 = max(cell[5] for cell in cells) + pad
    scale = min(width / (x1 - x0), height / (y1 - y0))
    across, up = width / scale, height / scale
    left = min(max((x0 + x1 - across) / 2, die.x0), die.x1 - across)
    bottom = min(max((y0 + y1 - up) / 2, die.y0), die.y1 - up)
    return [left, bottom, left + across, bottom + up]


def backdrop(page, die, cells, gap=0):
    """1.0 cells in grey, fill and tap cells lighter and macros white. Each
    cell loses gap pixels at its east end, so that neighbours stay apart."""
    fine = 4
    colours = np.array([rgb("#ffffff"), rgb(START_FILL), rgb(START_LOGIC), rgb("#ffffff")], float)
    grid = np.zeros((die.height * fine, die.width * fine), np.uint8)
    for name, master, x0, y0, x1, y1 in cells:
        if x1 < die.x0 or x0 > die.x1 or y1 < die.y0 or y0 > die.y1:
            continue
        code = 3 if master.startswith("fakeram") else 1 if name_class(name) == "fill" else 2
        left, bottom = die.at(x0, y0)
        right, top = die.at(x1, y1)
        left, right = max(int((left - die.left) * fine), 0), int((right - die.left - gap) * fine)
        top, bottom = max(int((top - die.top) * fine), 0), int((bottom - die.top) * fine)
        grid[top:max(bottom, top + 1), left:max(right, left + 1)] = code
    pixels = colours[grid].reshape(die.height, fine, die.width, fine, 3).mean(axis=(1, 3))
    page.raster(pixels.astype(np.uint8), die.left, die.top)


def clipped(die, x1, y1, x2, y2):
    """A horizontal or vertical wire cut to the panel, None if it lies outside."""
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    if x2 < die.x0 or x1 > die.x1 or y2 < die.y0 or y1 > die.y1:
        return None
    return max(x1, die.x0), max(y1, die.y0), min(x2, die.x1), min(y2, die.y1)


def eco_panel(page, die, start, added, routes, palette, least, wire_width):
    """Added cells as boxes at least `least` pixels across, over their wires."""
    # Opacity is set inside a graphic context of its own, since outside one
    # it also thickens all text drawn later.
    for key, segments in routes:
        page.lines.append(f"push graphic-context fill none stroke {palette[key]} stroke-opacity 0.7 "
                          f"stroke-width {wire_width}")
        for segment in segments:
            cut = clipped(die, *segment)
            if cut:
                (ax, ay), (bx, by) = die.at(*cut[:2]), die.at(*cut[2:])
                page.lines.append(f"line {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")
        page.lines.append("pop graphic-context")
    for key, (name, master, x0, y0, x1, y1) in added:
        if not clipped(die, x0, y0, x1, y1):
            continue
        left, bottom = die.at(x0, y0)
        right, top = die.at(x1, y1)
        grow_x, grow_y = max(least - (right - left), 0) / 2, max(least - (bottom - top), 0) / 2
        page.box(left - grow_x, top - grow_y, right + grow_x, bottom + grow_y, "black", palette[key], 0.6)
    page.box(die.left, die.top, die.left + die.width, die.top + die.height)
    shown = [(name, master, *clipped(die, *box)) for name, master, *box in macros_of(start) if clipped(die, *box)]
    die.outline(page, shown, "black", labels=True)


def eco(options):
    sizes, outputs, _ = read_lefs(options.lef)
    start = read_def(options.start, sizes)["cells"]
    layout = read_def(options.def_file, sizes, nets=True, known=net_names(options.start))
    present = {cell[0] for cell in start}
    added = [(eco_group(cell[0]), cell) for cell in layout["cells"]
             if cell[0] not in present and not cell[0].startswith("FILLER")]
    if not added:
        raise Unreadable(f"{options.def_file}: no cells added to {options.start}")
    palette = {key: colour for key, _, colour, _ in ECO_GROUPS}
    counts = {key: sum(kind == key for kind, _ in added) for key in palette}

    # Each added net takes the group of its driver, or else of an added cell on it.
    masters = {cell[0]: cell[1] for cell in layout["cells"]}
    groups = {cell[0]: key for key, cell in added}
    routes = []
    for name, connections in zip(layout["names"], layout["nets"]):
        if name not in layout["added"]:
            continue
        ranked = sorted(connections, key=lambda pin: pin[1] not in outputs.get(masters.get(pin[0]), ()))
        key = next((groups[inst] for inst, _ in ranked if inst in groups), "other")
        routes.append((key, [segment[1:] for segment in layout["added"][name]]))
    length = sum(abs(x2 - x1) + abs(y2 - y1) for _, segments in routes for x1, y1, x2, y2 in segments)

    page = Page(options.out)
    page.text(WIDTH / 2, 28, "Release 1.1 erasure ECO on the 1.0 layout", 20, anchor="middle", font=BOLD)
    die = Die(layout["die"], MARGIN, 44, WIDTH - 2 * MARGIN)
    backdrop(page, die, start)
    die.outline(page, macros_of(start), "black", labels=True)
    eco_panel(page, die, [], added, routes, palette, 5, 1)

    # Close-ups of the register side and the east edge
    across, up, top = (WIDTH - 2 * MARGIN - 20) // 2, 500, die.top + die.height + 44
    views = [("A", "register side", ("registers", "logic")),
             ("B", "east edge, output unit", ("repeaters", "masking"))]
    for number, (letter, title, keys) in enumerate(views):
        chosen = [cell for key, cell in added if key in keys]
        if not chosen:
            continue
        area = window(chosen, die, across, up)
        left, bottom = die.at(area[0], area[1])
        right, upper = die.at(area[2], area[3])
        page.box(left, upper, right, bottom, "#333333", width=1.5)
        page.text(left + 3, upper - 4, letter, 16, font=BOLD)
        view = Die(area, MARGIN + number * (across + 20), top, across)
        page.text(view.left, top - 8, f"{letter}  {title}, {area[2] - area[0]:.0f} x {area[3] - area[1]:.0f} um", 16)
        backdrop(page, view, start, gap=1)
        eco_panel(page, view, start, added, routes, palette, 6, 1.5)

    # Legend: added cells, then the 1.0 layout and the added wires
    top += up + 34
    rows = [(key, label) for key, label, _, _ in ECO_GROUPS if key != "other" or counts["other"]]
    for row, (key, label) in enumerate(rows):
        y = top + row * 23
        page.box(MARGIN, y, MARGIN + 16, y + 16, "black", palette[key], 0.6)
        page.text(MARGIN + 26, y + 15, f"{label} ({counts[key]})", 16)
    x = MARGIN + 330
    page.box(x, top, x + 16, top + 16, fill=START_LOGIC)
    page.text(x + 26, top + 15, "1.0 cells", 16)
    page.box(x, top + 23, x + 16, top + 39, fill=START_FILL)
    page.text(x + 26, top + 38, "1.0 fill, tap and end cells", 16)
    for number, key in enumerate(("registers", "logic", "repeaters", "masking")):
        page.lines.append(f"stroke {palette[key]} stroke-width 2 line {x + 1 + number * 5},{top + 46} "
                          f"{x + 1 + number * 5},{top + 62}")
    page.text(x + 26, top + 61, f"wires of the {len(routes)} added nets ({length / 1000:.2f} mm), "
                                "coloured as their driver", 16)
    page.text(x + 26, top + 84, "Added cells are drawn at least 5 px across on the die, 6 px in A and B.", 14)
    height = top + len(rows) * 23 + 44
    caption(page, height - 26, f"ECO {options.def_file} on 1.0 {options.start}, commit {options.commit}.")
    caption(page, height - 8, "Added cells are those of the ECO layout that 1.0 lacks, fill cells excepted.")
    page.write(height)
    print(f"eco: {len(added)} added cells, " + ", ".join(f"{key} {count}" for key, count in counts.items())
          + f"; {len(routes)} added nets, {length / 1000:.2f} mm of wire")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pictures of the final layout, written as MVG drawings.")
    parser.add_argument("picture", choices=["placement", "routing", "ir", "eco", "engine", "top3e"])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the hand-off")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--commit", required=True, help="commit of the layout, for the caption")
    parser.add_argument("--out", required=True, help="file name without extension")
    parser.add_argument("--start", help="final DEF that the ECO started from (eco)")
    parser.add_argument("--signoff", help="sign-off run folder (ir)")
    parser.add_argument("--toml", help="sign-off configuration with the power sources (ir)")
    parser.add_argument("--abstract", help="engine's LEF, whose M7 obstructions leave the bands open (engine)")
    parser.add_argument("--bands", help="DEF with the top's M7 band blockages (top3e)")
    parser.add_argument("--tile", type=float, default=2.0, help="tile size in um")
    options = parser.parse_args()
    if options.picture == "ir" and not (options.signoff and options.toml):
        parser.error("ir needs --signoff and --toml")
    if options.picture == "eco" and not options.start:
        parser.error("eco needs --start")
    if options.picture == "engine" and not options.abstract:
        parser.error("engine needs --abstract")
    if options.picture == "top3e" and not options.bands:
        parser.error("top3e needs --bands")

    draw = {"placement": placement, "routing": routing, "ir": ir_drop, "eco": eco,
            "engine": engine_placement, "top3e": top3e_placement}[options.picture]
    try:
        draw(options)
    except (Unreadable, OSError, KeyError) as error:
        print(f"FAIL  layout_pictures  {options.picture}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
