#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed layout
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
MACRO_ORIENTATIONS = {"N", "FN", "S", "FS"}
M7_SHARE = 1.0 / 3.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 16
APB_CHAIN = 15
EDGE_TOLERANCE_UM = 1.0

SIDES = {
    "west":  ["smp_valid", "smp_ready", "smp_data"],
    "east":  ["llr_valid", "llr_ready", "llr_data"],
    "south": ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
              "scan_en", "test_mode", "scan_in", "scan_out", "clk", "pclk", "rst_n", "presetn"],
}

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP", "CORE ANTENNACELL"}


class Unreadable(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.cls = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master.pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the kit's LEF files can't be found (give --lef)")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    paths.append(os.path.join(folder, "fakeram_256x64.lef"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or len(paths) < 2:
        raise Unreadable(f"kit LEF files missing: {missing or folder}")
    return paths


# ============================================================================
# DEF
# ============================================================================

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS")


def statements(path):
    """Yields (section, words) for each statement, which ends in ';'."""
    section = None
    words = []
    finished = False
    with open(path, errors="replace") as text:
        for line in text:
            tokens = line.split("#", 1)[0].split()
            if not words and tokens[:1] == ["END"] and len(tokens) == 2:
                finished = tokens[1] == "DESIGN"
                section = None
                continue
            for token in tokens:
                end = token.endswith(";")
                token = token[:-1] if end else token
                if token:
                    words.append(token)
                if not end:
                    continue
                if section is None and words and words[0] in SECTIONS:
                    section = words[0]
                elif words:
                    yield section, words
                words = []
    if words or not finished:
        raise Unreadable(f"{path}: the file ends before END DESIGN")


def points(words):
    """The (x, y) pairs in a word list, '*' repeating the previous coordinate."""
    found = []
    for at, word in enumerate(words):
        if word == "(":
            x, y = words[at + 1], words[at + 2]
            last = found[-1] if found else (0, 0)
            found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return found


class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.components = {}
        self.pins = {}
        self.blockages = defaultdict(list)
        self.nets = {}
        self.wire_layers = defaultdict(int)
        self.m7_wires = []
        self.read()

    def um(self, value):
        return value / self.scale

    def read(self):
        for section, words in statements(self.path):
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.scale = int(words[3])
                elif head == "DIEAREA":
                    corners = points(words)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self.rows.append(words)
                elif head == "TRACKS":
                    layers = words[words.index("LAYER") + 1:]
                    for layer in layers:
                        self.tracks[(layer, words[1])].append((int(words[2]), int(words[4]), int(words[6])))
            elif head == "-" and section == "COMPONENTS":
                self.read_component(words)
            elif head == "-" and section == "PINS":
                self.read_pin(words)
            elif head == "-" and section == "BLOCKAGES":
                if words[1] == "LAYER":
                    self.blockages[words[2]] += [tuple(p for pair in points(words[at + 1:at + 9]) for p in pair)
                                                 for at, word in enumerate(words) if word == "RECT"]
            elif head == "-" and section == "NETS":
                self.read_net(words)
        if self.scale is None or self.die is None:
            raise Unreadable(f"{self.path}: no UNITS or DIEAREA")

    def read_component(self, words):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        self.components[name] = (master, place)

    def read_pin(self, words):
        name = words[1]
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else name, "use": "SIGNAL",
               "layers": [], "shapes": [], "place": None, "orientation": None}
        for at, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[at + 1]
            elif word in ("LAYER", "POLYGON"):
                end = next((later for later in range(at, len(words)) if words[later] == "+"), len(words))
                pin["shapes"].append((words[at + 1], tuple(points(words[at:end]))))
                if word == "LAYER":
                    pin["layers"].append(words[at + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[at + 2]), int(words[at + 3]))
                pin["orientation"] = words[at + 5]
        self.pins[name] = pin

    def read_net(self, words):
        name = words[1]
        connections = []
        at = 2
        while at < len(words) and words[at] == "(":
            connections.append((words[at + 1], words[at + 2]))
            at = words.index(")", at) + 1
        self.nets[name] = connections
        # A routing element is a wire or patch when it holds two points or a
        # RECT; one point and a via name is only a via.
        starts = [place for place, word in enumerate(words)
                  if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and place + 1 < len(words)]
        for start, end in zip(starts, starts[1:] + [len(words)]):
            element = words[start + 2:end]
            if "RECT" in element or element.count("(") >= 2:
                self.wire_layers[words[start + 1]] += 1
                if words[start + 1] == "M7" and "RECT" not in element:
                    xs = [x for x, _ in points(element)]
                    self.m7_wires.append((min(xs), max(xs)))

    def core(self, site_sizes):
        """The rows' bounding box, in database units."""
        if not self.rows:
            raise Unreadable(f"{self.path}: no ROW statements")
        boxes = []
        for words in self.rows:
            site = site_sizes.get(words[2])
            if site is None:
                raise Unreadable(f"{self.path}: row site {words[2]} is in no LEF")
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            width = step_x * (count_x - 1) + round(site[0] * self.scale)
            height = step_y * (count_y - 1) + round(site[1] * self.scale)
            boxes.append((x, y, x + width, y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def sites(lef_paths):
    found = {}
    for path in lef_paths:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                # A macro names its site as "SITE name ;", and the SIZE after that is the next macro's.
                if words[:1] == ["SITE"] and len(words) == 2:
                    name = words[1]
                elif words[:1] == ["END"]:
                    name = None
                elif name and words[:1] == ["SIZE"]:
                    found[name] = (float(words[1]), float(words[3]))
                    name = None
    return found


# ============================================================================
# Checks
# ============================================================================

def starting_utilization(layout, masters, site_sizes):
    core = layout.core(site_sizes)
    cells = macros = 0.0
    for name, (master_name, place) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            raise Unreadable(f"{layout.path}: {name} is a {master_name}, which no LEF holds")
        if master.cls in PHYSICAL_CLASSES or master.cls.startswith("CORE SPACER"):
            continue
        area = master.width * master.height
        if master.cls.startswith("BLOCK"):
            macros += area
        else:
            cells += area
    core_area = layout.um(core[2] - core[0]) * layout.um(core[3] - core[1])
    share = 100.0 * (cells + macros) / core_area
    return share, f"{share:.2f}% of a {core_area:.0f} um2 core ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros)"


def utilization(layout, masters, site_sizes):
    share, text = starting_utilization(layout, masters, site_sizes)
    ok = abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    return ok, f"{text}, target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g}"


def outline(layout):
    width = layout.um(layout.die[2] - layout.die[0])
    height = layout.um(layout.die[3] - layout.die[1])
    ratio = width / height
    ok = abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE
    return ok, f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1 (target {ASPECT:g}:1)"


def macro_orientation(layout, masters):
    blocks = [(name, place) for name, (master, place) in layout.components.items()
              if masters[master].cls.startswith("BLOCK")]
    if not blocks:
        return False, "no macro in the layout"
    bad = [f"{name} {place[2] if place else 'unplaced'}" for name, place in blocks
           if place is None or place[2] not in MACRO_ORIENTATIONS]
    if bad:
        return False, f"{len(bad)} of {len(blocks)} macros unplaced or rotated: {', '.join(sorted(bad)[:4])}"
    return True, f"{len(blocks)} macros, each N, FN, S or FS"


def side_of(layout, x, y):
    tolerance = EDGE_TOLERANCE_UM * layout.scale
    gaps = {"west": x - layout.die[0], "east": layout.die[2] - x, "south": y - layout.die[1], "north": layout.die[3] - y}
    side, gap = min(gaps.items(), key=lambda item: item[1])
    return side if gap <= tolerance else "inside"


def pin_sides(layout):
    wanted = {stem: side for side, stems in SIDES.items() for stem in stems}
    bad = []
    signal = [(name, pin) for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    if not signal:
        return False, "no signal pins"
    for name, pin in signal:
        stem = re.sub(r"\[\d+\]$", "", name)
        if stem not in wanted:
            bad.append(f"{name} is no port of the plan")
        elif pin["place"] is None:
            bad.append(f"{name} unplaced")
        elif side_of(layout, *pin["place"]) != wanted[stem]:
            bad.append(f"{name} {side_of(layout, *pin['place'])}, not {wanted[stem]}")
    if bad:
        return False, f"{len(bad)} of {len(signal)} pins: {', '.join(sorted(bad)[:4])}"
    return True, f"{len(signal)} pins on their sides"


def m7_reserve(floorplan, layout):
    """A third of the M7 tracks blocked at the floorplan, and no M7 signal wire in those bands."""
    tracks = floorplan.tracks.get(("M7", "X"))
    if not tracks:
        return False, "the floorplan has no vertical M7 tracks"
    xs = [start + step * index for start, count, step in tracks for index in range(count)]
    low, high = floorplan.die[1], floorplan.die[3]
    bands = []
    for x1, y1, x2, y2 in floorplan.blockages.get("M7", []):
        bands.append((min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)))

    def reserved(x):
        spans = sorted((y1, y2) for x1, x2, y1, y2 in bands if x1 <= x <= x2)
        reach = low
        for y1, y2 in spans:
            if y1 > reach:
                break
            reach = max(reach, y2)
        return reach >= high

    taken = sum(map(reserved, xs))
    text = (f"{taken} of {len(xs)} M7 tracks blocked over the whole die height "
            f"({100 * taken / len(xs):.1f}%, at least {100 * M7_SHARE:.1f}%)")
    if taken * 3 < len(xs):
        return False, text
    if not layout.wire_layers:
        return True, text + ", no wires yet"
    intruders = sum(1 for left, right in layout.m7_wires
                    if any(left <= x2 and right >= x1 and y1 <= low and y2 >= high for x1, x2, y1, y2 in bands))
    if intruders:
        return False, text + f", and {intruders} M7 signal wires enter the bands"
    return True, text + f", none of {len(layout.m7_wires)} M7 signal wires in the bands"


def layers(layout, settings):
    bad = []
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        bad.append(f"the flow routes {low} to {high}")
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            bad.append(f"pin {name} on {', '.join(pin['layers'])}")
    wires = {layer: count for layer, count in layout.wire_layers.items() if layer not in SIGNAL_LAYERS}
    if wires:
        bad.append("signal wires on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(wires.items())))
    if bad:
        return False, "; ".join(bad[:4])
    routed = f", {sum(layout.wire_layers.values())} wire segments" if layout.wire_layers else ", no wires yet"
    return True, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}{routed}"


# ============================================================================
# Against a reference layout
# ============================================================================

def box_text(layout, box):
    return " ".join(f"{layout.um(value):.3f}" for value in box)


def point_text(layout, point):
    return f"({layout.um(point[0]):.3f}, {layout.um(point[1]):.3f})"


def same_die(layout, reference):
    if layout.scale != reference.scale:
        return False, f"{layout.scale} database units per um, the reference {reference.scale}"
    text = f"die {box_text(layout, layout.die)} um"
    if layout.die != reference.die:
        return False, f"{text}, the reference's {box_text(reference, reference.die)} um"
    return True, text + ", as in the reference"


def row_pattern(layout):
    """(y, x, site, orientation, columns, lines, x step, y step) of each row, names aside."""
    return Counter((int(words[4]), int(words[3]), words[2], words[5],
                    int(words[7]), int(words[9]), int(words[11]), int(words[12])) for words in layout.rows)


def row_text(layout, row):
    y, x, site, orientation, columns = row[:5]
    return f"{site} {orientation} at {point_text(layout, (x, y))} of {columns} sites"


def same_core(layout, reference, site_sizes):
    core, wanted = layout.core(site_sizes), reference.core(site_sizes)
    rows, wanted_rows = row_pattern(layout), row_pattern(reference)
    sites = sorted({row[2] for row in rows})
    text = f"core {box_text(layout, core)} um, {sum(rows.values())} rows of {', '.join(sites)}"
    bad = []
    if core != wanted:
        bad.append(f"the reference's core is {box_text(reference, wanted)} um")
    missing = sorted((wanted_rows - rows).elements())
    extra = sorted((rows - wanted_rows).elements())
    if missing:
        bad.append(f"{len(missing)} of the reference's {sum(wanted_rows.values())} rows missing or changed, "
                   f"such as {row_text(reference, missing[0])}")
    if extra:
        bad.append(f"{len(extra)} of its {sum(rows.values())} rows not in the reference, "
                   f"such as {row_text(layout, extra[0])}")
    if bad:
        return False, f"{text}; {'; '.join(bad)}"
    return True, text + ", as in the reference"


def block_places(layout, masters):
    return {name.replace("\\", ""): (master, place) for name, (master, place) in layout.components.items()
            if masters[master].cls.startswith("BLOCK")}


def place_text(layout, master, place):
    if place is None:
        return f"{master} unplaced"
    return f"{master} at {point_text(layout, place)} {place[2]}"


def same_macros(layout, reference, masters):
    blocks, wanted = block_places(layout, masters), block_places(reference, masters)
    if not wanted:
        return False, "the reference holds no macro"
    bad = []
    for name in sorted(set(blocks) | set(wanted)):
        if name not in blocks:
            bad.append(f"{name} missing")
        elif name not in wanted:
            bad.append(f"{name} not in the reference")
        elif blocks[name] != wanted[name]:
            bad.append(f"{name} {place_text(layout, *blocks[name])}, "
                       f"the reference's {place_text(reference, *wanted[name])}")
    if bad:
        return False, f"{len(bad)} of {len(wanted)} macros: {'; '.join(bad[:3])}"
    kinds = ", ".join(sorted({master for master, _ in wanted.values()}))
    return True, f"{len(blocks)} macros ({kinds}) at the reference's places and orientations"


def shape_text(layout, shapes):
    if len(shapes) != 1:
        return f"{len(shapes)} shapes on {', '.join(sorted({layer for layer, _ in shapes}))}"
    layer, corners = shapes[0]
    return f"{layer} {' '.join(point_text(layout, corner) for corner in corners)}"


def pin_place_text(layout, pin):
    if pin["place"] is None:
        return "unplaced"
    return f"at {point_text(layout, pin['place'])} {pin['orientation']}"


def same_pins(layout, reference):
    if not reference.pins:
        return False, "the reference has no pins"
    bad = []
    for name in sorted(set(layout.pins) | set(reference.pins)):
        pin, wanted = layout.pins.get(name), reference.pins.get(name)
        if pin is None:
            bad.append(f"{name} missing")
        elif wanted is None:
            bad.append(f"{name} not in the reference")
        elif sorted(pin["shapes"]) != sorted(wanted["shapes"]):
            bad.append(f"{name} {shape_text(layout, pin['shapes'])}, "
                       f"the reference's {shape_text(reference, wanted['shapes'])}")
        elif (pin["place"], pin["orientation"]) != (wanted["place"], wanted["orientation"]):
            bad.append(f"{name} {pin_place_text(layout, pin)}, the reference's {pin_place_text(reference, wanted)}")
    if bad:
        return False, f"{len(bad)} of {len(reference.pins)} pins: {'; '.join(bad[:4])}"
    return True, f"{len(layout.pins)} pins with the reference's layers, shapes and places"


# ============================================================================
# Scan chains
# ============================================================================

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.sinks = defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    port = layout.pins.get(pin)
                    if port is None:
                        raise Unreadable(f"{layout.path}: net {net} names pin {pin}, which PINS lacks")
                    continue
                master = self.master(instance)
                direction = master.pins.get(pin, {}).get("direction")
                if direction is None:
                    raise Unreadable(f"{layout.path}: {master.name} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    def master(self, instance):
        if instance not in self.layout.components:
            raise Unreadable(f"{self.layout.path}: a net names {instance}, which COMPONENTS lacks")
        return self.masters[self.layout.components[instance][0]]

    def signal_pins(self, instance, direction):
        master = self.master(instance)
        return [pin for pin, about in master.pins.items()
                if about["direction"] == direction and about["use"] in ("SIGNAL", "CLOCK")]

    def is_scan_flop(self, instance):
        pins = self.master(instance).pins
        return "SI" in pins and "SE" in pins

    def is_repeater(self, instance):
        """One input and one output: a buffer, an inverter or a delay cell."""
        master = self.master(instance)
        if master.cls.startswith("BLOCK") or self.is_scan_flop(instance):
            return False
        return len(self.signal_pins(instance, "INPUT")) == 1 and len(self.signal_pins(instance, "OUTPUT")) == 1

    def scan_output(self, instance):
        outputs = self.signal_pins(instance, "OUTPUT")
        return next((pin for pin in ("Q", "QN") if pin in outputs), None)

    def next_links(self, net, depth=12):
        """Scan inputs and ports that the net reaches, through repeaters only."""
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
                elif level < depth and self.is_repeater(instance):
                    output = self.signal_pins(instance, "OUTPUT")[0]
                    following = self.net_of.get((instance, output))
                    if following:
                        waiting.append((following, level + 1))
            found += [f"PIN {pin}" for instance, pin in self.layout.nets.get(current, []) if instance == "PIN"
                      and pin.startswith("scan_out")]
        return found

    def clock_root(self, instance, cache):
        net = self.net_of.get((instance, "CLK"))
        trail = []
        while net is not None and net not in cache:
            trail.append(net)
            ports = [pin for owner, pin in self.layout.nets.get(net, []) if owner == "PIN"]
            if ports:
                root = ports[0]
                break
            driver = self.driver.get(net)
            if driver is None:
                root = None
                break
            inputs = self.signal_pins(driver[0], "INPUT")
            source = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            net = self.net_of.get((driver[0], source)) if source else None
            if net is None:
                root = None
                break
        else:
            root = cache.get(net)
        for passed in trail:
            cache[passed] = root
        return root


def scan_chains(layout, masters, settings):
    if settings.get("SCAN_CHAINS") != str(SCAN_CHAINS):
        return False, f"the flow stitches {settings.get('SCAN_CHAINS', 'an unset number of')} chains"
    if not layout.nets:
        return False, "the layout has no NETS section"
    netlist = Netlist(layout, masters)
    flops = {name for name in layout.components if netlist.is_scan_flop(name)}
    if not flops:
        return False, "no scan flops"
    chained = {}
    lengths = []
    bad = []
    roots = {}
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        net = layout.pins.get(port, {}).get("net")
        if net is None:
            bad.append(f"{port} missing")
            continue
        length = 0
        clocks = set()
        while True:
            links = netlist.next_links(net)
            if len(links) != 1:
                bad.append(f"chain {chain} " + ("breaks" if not links else "forks")
                           + f" after {length} flops")
                break
            link = links[0]
            if link.startswith("PIN "):
                end = link[4:]
                if end != f"scan_out[{chain}]":
                    bad.append(f"chain {chain} ends at {end}")
                break
            if link in chained:
                bad.append(f"{link} in chains {chained[link]} and {chain}")
                break
            chained[link] = chain
            length += 1
            clocks.add(netlist.clock_root(link, roots))
            output = netlist.scan_output(link)
            net = netlist.net_of.get((link, output))
            if net is None:
                bad.append(f"chain {chain} stops at {link}, whose output is open")
                break
        wanted = {"pclk"} if chain == APB_CHAIN else {"clk"}
        if length and clocks != wanted:
            bad.append(f"chain {chain} clocked by {', '.join(sorted(map(str, clocks)))}")
        lengths.append(length)
    loose = len(flops) - len(chained)
    if loose:
        bad.append(f"{loose} scan flops in no chain")
    core = lengths[:APB_CHAIN]
    summary = f"{len(chained)} flops, chains 0-14 of {min(core, default=0)} to {max(core, default=0)}, chain 15 of {lengths[APB_CHAIN] if len(lengths) > APB_CHAIN else 0}"
    if bad:
        return False, f"{'; '.join(bad[:4])} ({summary})"
    return True, f"{SCAN_CHAINS} chains, {summary}"


# ============================================================================
# Settings and pending rows
# ============================================================================

# A grade's settings include release 1.0's from their own folder, as
# $(dir $(DESIGN_CONFIG))config.mk, since the flow sets DESIGN_CONFIG to the
# grade's file.
OWN_FOLDER = re.compile(r"\$\(dir \$\((?:DESIGN_CONFIG|lastword \$\(MAKEFILE_LIST\))\)\)")


def read_assignments(path, settings, trail=()):
    if os.path.abspath(path) in trail:
        raise Unreadable(f"{path} includes itself")
    folder = os.path.dirname(path)
    with open(path, errors="replace") as text:
        for line in text:
            included = re.match(r"\s*[-s]?include\s+(.*?)\s*(?:#.*)?$", line)
            if included:
                for name in OWN_FOLDER.sub("", included[1]).split():
                    if "$" in name:
                        raise Unreadable(f"{path}: can't follow include {included[1]}")
                    name = os.path.join(folder, name)
                    if not os.path.isfile(name):
                        raise Unreadable(f"{path}: the included {name} is missing")
                    read_assignments(name, settings, trail + (os.path.abspath(path),))
                continue
            found = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*([:?+]?)=\s*(.*?)\s*(?:#.*)?$",
                             line)
            if not found:
                continue
            key, operator, value = found[1], found[2], found[3]
            if operator == "?" and key in settings:
                continue
            if operator == "+" and key in settings:
                value = f"{settings[key]} {value}".strip()
            settings[key] = value
    return settings


def read_settings(path):
    settings = read_assignments(path, {})
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS"):
        if key not in settings:
            raise Unreadable(f"{path}: no {key}")
        if "$" in settings[key]:
            raise Unreadable(f"{path}: {key} = {settings[key]} is not a plain value")
    return settings


def pending_rows(path, prefix):
    rows = {}
    if path and os.path.isfile(path):
        with open(path) as text:
            for line in text:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0] and words[0].startswith(prefix):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="the flow's settings (make syntax)")
    parser.add_argument("--lef", nargs="*", help="LEF files; the kit's by default")
    parser.add_argument("--reference", help="signed-off DEF whose die, core, macro places and pins the layout keeps")
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' for none")
    options = parser.parse_args()

    results = []
    try:
        lef_paths = options.lef or default_lefs()
        masters = read_lefs(lef_paths)
        site_sizes = sites(lef_paths)
        settings = read_settings(options.config)
        placed = Layout(options.placed)
        floorplan = Layout(options.floorplan)
        reference = Layout(options.reference) if options.reference else None

        # The starting utilization is judged only where the outline is derived from it.
        if reference:
            _, text = starting_utilization(floorplan, masters, site_sizes)
            results.append(("floorplan/utilization", None, f"{text}, not judged: the outline is the reference's, "
                                                           f"given rather than derived at {UTILIZATION_PCT:g}%"))
        else:
            results.append(("floorplan/utilization", *utilization(floorplan, masters, site_sizes)))
        results.append(("floorplan/outline", *outline(placed)))
        results.append(("floorplan/macros", *macro_orientation(placed, masters)))
        results.append(("floorplan/pins", *pin_sides(placed)))
        results.append(("floorplan/m7_reserve", *m7_reserve(floorplan, placed)))
        results.append(("floorplan/layers", *layers(placed, settings)))
        results.append(("floorplan/scan_chains", *scan_chains(placed, masters, settings)))

        if reference:
            results.append(("floorplan/same_die", *same_die(placed, reference)))
            results.append(("floorplan/same_core", *same_core(placed, reference, site_sizes)))
            results.append(("floorplan/same_macros", *same_macros(placed, reference, masters)))
            results.append(("floorplan/same_pins", *same_pins(placed, reference)))
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  floorplan/read  {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1

    rows = pending_rows(None if options.pending == "none" else options.pending, "floorplan/")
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


if __name__ == "__main__":
    sys.exit(main())
