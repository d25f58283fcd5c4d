#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Ports, pins, M7 bands and budgets of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

DESIGN = "gonzalesa_det"
CORNERS = ["ss", "tt", "ff"]

# Pin edge and layer by port group (Gonzalesa-DET Integration Guide, section 2)
EDGES = [
    ("smp_*", "west", "M4"),
    ("llr_*", "east", "M4"),
    ("*", "south", "M5"),
]

# Clock of each budgeted stream (Gonzalesa-DET Integration Guide, section 2)
STREAM_CLOCKS = [
    ("smp_*", "clk"),
    ("llr_*", "clk"),
]
APB_PORTS = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Free metal that the abstract may leave around a pin, in track pitches
CUTOUT_PITCHES = 2


class Unreadable(Exception):
    pass


def bits(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ============================================================================
# LEF
# ============================================================================

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                  "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
HEAD_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


# Pins by name (direction, use, shapes as (layer, box) in database units),
# obstructions by layer and the macro's size. Every line must be one that
# an abstract holds.
def read_lef(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    units = None
    size = None
    pins = {}
    obstructions = {}
    stack = []
    pin = None
    layer = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.rstrip(";").split()
            keyword = fields[0]
            where = stack[-1] if stack else "top"
            if keyword == "END":
                if len(fields) == 2 and fields[1] == "LIBRARY" and not stack:
                    break
                if not stack:
                    raise Unreadable(f"{path}:{number}: END outside any section")
                stack.pop()
                continue
            if where == "top":
                if keyword in HEAD_STATEMENTS:
                    continue
                if keyword == "UNITS":
                    stack.append("units")
                    continue
                if keyword == "MACRO" and len(fields) == 2:
                    if fields[1] != DESIGN:
                        raise Unreadable(f"{path}:{number}: macro {fields[1]}, not {DESIGN}")
                    stack.append("macro")
                    continue
            elif where == "units":
                if keyword == "DATABASE" and len(fields) == 3:
                    units = int(float(fields[2]))
                    continue
            elif where == "macro":
                if keyword == "SIZE" and len(fields) == 4:
                    if units is None:
                        raise Unreadable(f"{path}:{number}: SIZE before UNITS")
                    size = (round(float(fields[1]) * units), round(float(fields[3]) * units))
                    continue
                if keyword == "ORIGIN" and [float(value) for value in fields[1:3]] != [0.0, 0.0]:
                    raise Unreadable(f"{path}:{number}: origin off 0 0")
                if keyword in MACRO_STATEMENTS:
                    continue
                if keyword == "PIN" and len(fields) == 2:
                    pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    pins[fields[1]] = pin
                    stack.append("pin")
                    continue
                if keyword == "OBS":
                    stack.append("obs")
                    layer = None
                    continue
            elif where == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = fields[1].lower()
                    continue
                if keyword == "USE":
                    pin["use"] = fields[1]
                    continue
                if keyword in PIN_STATEMENTS:
                    continue
                if keyword == "PORT":
                    stack.append("port")
                    layer = None
                    continue
            elif where in ("port", "obs"):
                if keyword == "LAYER" and len(fields) == 2:
                    layer = fields[1]
                    continue
                if keyword == "RECT" and len(fields) == 5 and layer is not None:
                    box = tuple(round(float(value) * units) for value in fields[1:])
                    if where == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        obstructions.setdefault(layer, []).append(box)
                    continue
                if keyword == "CLASS" and where == "port":
                    continue
            raise Unreadable(f"{path}:{number}: unread line: {line.strip()}")
    if stack or size is None:
        raise Unreadable(f"{path}: sections left open or no SIZE")
    for name, pin in pins.items():
        if pin["direction"] is None or not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no direction or no shape")
    return {"units": units, "size": size, "pins": pins, "obstructions": obstructions}


# Tech LEF: the default width and pitch of each routing layer and the
# shapes of each fixed via, in database units
def read_tech_lef(path, units):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    widths = {}
    pitches = {}
    vias = {}
    section = None
    name = None
    layer = None
    with open(path) as lines:
        for line in lines:
            fields = line.split("#", 1)[0].replace(";", " ").split()
            if not fields:
                continue
            if section is None:
                if fields[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(fields) >= 2:
                    section, name = fields[0], fields[1]
                elif fields[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    section, name = fields[0], fields[0]
                layer = None
                if section == "VIA":
                    vias[name] = []
                continue
            if section is not None and fields == ["END", name]:
                section = None
                continue
            if section == "LAYER" and fields[0] == "WIDTH" and len(fields) == 2:
                widths[name] = round(float(fields[1]) * units)
            elif section == "LAYER" and fields[0] == "PITCH" and len(fields) >= 2:
                pitches[name] = round(float(fields[1]) * units)
            elif section == "VIA" and fields[0] == "LAYER":
                layer = fields[1]
            elif section == "VIA" and fields[0] == "RECT":
                vias[name].append((layer, tuple(round(float(value) * units) for value in fields[1:5])))
    if "M7" not in widths or any(f"M{level}" not in pitches for level in range(1, 10)):
        raise Unreadable(f"{path}: no width of M7 or no pitch of some metal layer")
    return widths, pitches, vias


# ============================================================================
# Netlists
# ============================================================================

# Port declarations of the top module: direction and bit indices
def read_netlist_ports(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    ports = {}
    inside = False
    declaration = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)")
    with open(path) as lines:
        statement = ""
        for line in lines:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            statement, complete = "", statement.strip().rstrip(";").strip()
            if complete.startswith("module "):
                if complete.split()[1].split("(")[0] != DESIGN:
                    raise Unreadable(f"{path}: first module is not {DESIGN}")
                inside = True
                continue
            if not inside:
                raise Unreadable(f"{path}: text before the module: {complete[:60]}")
            match = declaration.fullmatch(complete)
            if not match:
                break
            direction, first, last, names = match.groups()
            indices = None
            if first is not None:
                indices = range(min(int(first), int(last)), max(int(first), int(last)) + 1)
            for name in names.split(","):
                ports[name.strip()] = (direction, indices)
    if not ports:
        raise Unreadable(f"{path}: no port declarations")
    return ports


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: unread text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)

    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise Unreadable(f"{path}: expected '{token}', found '{found}'")
        index += 1

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index] != ";":
                    value.append(unquote(tokens[index]))
                    index += 1
                expect(";")
                group.attributes[name] = " ".join(value)
                continue
            expect("(")
            arguments = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(unquote(tokens[index]))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                child = Group(name, arguments)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                expect(";")
                group.complex.setdefault(name, []).append(arguments)

    root = Group("file", [])
    statements(root)
    if index != len(tokens) or len(root.find("library")) != 1:
        raise Unreadable(f"{path}: not one complete library group")
    library = root.find("library")[0]
    cells = [cell for cell in library.find("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no single cell {DESIGN}")
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    return library, cells[0], templates


def liberty_pins(cell):
    pins = {}
    for group in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        for name in group.arguments:
            pins[name] = group
    return pins


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


# A table's value at the given variables, linear between its indices and
# beyond its ends
def lookup(table, templates, variables, path):
    template_name = table.arguments[0] if table.arguments else "scalar"
    values = [numbers(row) for row in table.complex["values"][0]]
    if template_name == "scalar":
        return values[0][0]
    template = templates.get(template_name)
    if template is None:
        raise Unreadable(f"{path}: template {template_name} is missing")
    axes = []
    for axis in (1, 2, 3):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = table.complex.get(f"index_{axis}", template.complex.get(f"index_{axis}"))
        if index is None or variable not in variables:
            raise Unreadable(f"{path}: no index or no value for {variable} in {template_name}")
        axes.append((numbers(index[0][0]), variables[variable]))

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        position = 0
        while position < len(index) - 2 and value > index[position + 1]:
            position += 1
        share = (value - index[position]) / (index[position + 1] - index[position])
        return [(position, 1.0 - share), (position + 1, share)]

    if len(axes) == 1:
        row = values[0]
        return sum(weight * row[position] for position, weight in weights(*axes[0]))
    if len(axes) == 2:
        return sum(first_weight * second_weight * values[first][second]
                   for first, first_weight in weights(*axes[0])
                   for second, second_weight in weights(*axes[1]))
    raise Unreadable(f"{path}: three-dimensional table {template_name}")


# ============================================================================
# DEF
# ============================================================================

def def_sections(path, wanted):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    sections = {name: [] for name in wanted}
    current = None
    die = None
    units = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if current is None:
                if fields[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (values[0], values[1], values[2], values[3])
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] in wanted:
                    current = fields[0]
                continue
            if fields[0] == "END" and fields[1:2] == [current]:
                current = None
                continue
            sections[current].append(line.rstrip("\n"))
    if die is None or units is None:
        raise Unreadable(f"{path}: no DIEAREA or UNITS")
    return units, die, sections


# Full-height routing blockages on M7, as x intervals
def routed_blockages(path):
    units, die, sections = def_sections(path, {"BLOCKAGES"})
    bands = []
    for line in sections["BLOCKAGES"]:
        fields = line.split()
        if fields[:2] == ["-", "PLACEMENT"]:
            continue
        match = re.fullmatch(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if not match:
            raise Unreadable(f"{path}: unread blockage: {line.strip()}")
        layer, *box = match.groups()
        box = [int(value) for value in box]
        if layer == "M7":
            if (box[1], box[3]) != (die[1], die[3]):
                raise Unreadable(f"{path}: M7 blockage not full height: {line.strip()}")
            bands.append((box[0], box[2]))
    return units, die, sorted(bands)


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_shapes(lines, path):
    pins = {}
    name = None
    pending = []
    for line in lines:
        text = line.strip()
        match = re.match(r"- (\S+) \+ NET", text)
        if match:
            name = match.group(1).replace("\\", "")
            pins[name] = []
            pending = []
            continue
        match = re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            pending.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            continue
        match = re.fullmatch(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)(?: ;)?", text)
        if match:
            x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
            if orient not in ORIENT:
                raise Unreadable(f"{path}: pin orientation {orient}")
            for layer, box in pending:
                corners = [ORIENT[orient](box[0], box[1]), ORIENT[orient](box[2], box[3])]
                pins[name].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                           x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
            pending = []
            continue
        if text == "+ PORT" or text.startswith("+ DIRECTION") or text.startswith("+ USE") or text == ";":
            continue
        raise Unreadable(f"{path}: unread pin line: {text}")
    return pins


# M7 metal of the final layout as x intervals, from wires, patches and the
# M7 shapes of vias
def m7_intervals(path, tech_widths, tech_vias):
    units, die, sections = def_sections(path, {"VIAS", "PINS", "NETS", "SPECIALNETS"})

    vias = {name: [box for layer, box in shapes if layer == "M7"] for name, shapes in tech_vias.items()}
    statement = ""
    for line in sections["VIAS"]:
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        name = text.split()[1]
        vias[name] = via_m7(text, path)

    with_m7 = {name for name, boxes in vias.items() if boxes}
    intervals = []
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    segment = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )(\S+)((?: \d+)?)((?: \+ SHAPE \S+| \+ STYLE \d+)*)"
                         r"((?: " + point + r")+)(?: (RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|[^\s;]\S*)(?: [^\s;]\S*)?)?(?: ;)?")
    for kind in ("NETS", "SPECIALNETS"):
        for line in sections[kind]:
            text = line.strip()
            words = set(text.split())
            if "M7" not in words and not (words & with_m7):
                continue
            match = segment.fullmatch(text)
            if not match:
                raise Unreadable(f"{path}: unread {kind} line: {text}")
            layer, width, _, points, _, _, tail = match.groups()
            coordinates = re.findall(point, points)
            x = y = None
            xs = []
            for px, py in coordinates:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                xs.append(x)
            if layer == "M7":
                if tail and tail.startswith("RECT"):
                    box = [int(value) for value in re.findall(r"-?\d+", tail)]
                    intervals.append((xs[-1] + box[0], xs[-1] + box[2], text))
                elif len(xs) > 1:
                    half = (int(width) if width.strip() else tech_widths["M7"]) // 2
                    intervals.append((min(xs) - half, max(xs) + half, text))
            if tail and not tail.startswith("RECT"):
                if tail not in vias:
                    raise Unreadable(f"{path}: via {tail} is defined nowhere")
                for box in vias[tail]:
                    intervals.append((xs[-1] + box[0], xs[-1] + box[2], text))
    return units, die, intervals, pin_shapes(sections["PINS"], path)


# The M7 rectangle of a DEF via, given by its shapes or by its rule
def via_m7(text, path):
    shapes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if shapes:
        return [tuple(int(value) for value in shape[1:]) for shape in shapes if shape[0] == "M7"]
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
    if not layers:
        raise Unreadable(f"{path}: unread via: {text}")
    if "M7" not in layers.groups():
        return []

    def values(key, count):
        match = re.search(r"\+ " + key + r"((?: -?\d+){" + str(count) + r"})", text)
        return [int(value) for value in match.group(1).split()] if match else None

    cut = values("CUTSIZE", 2)
    spacing = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2) or [1, 1]
    origin = values("ORIGIN", 2) or [0, 0]
    offset = values("OFFSET", 4) or [0, 0, 0, 0]
    if None in (cut, spacing, enclosure):
        raise Unreadable(f"{path}: unread via rule: {text}")
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    top = layers.group(2) == "M7"
    reach_x, reach_y = (enclosure[2], enclosure[3]) if top else (enclosure[0], enclosure[1])
    shift_x, shift_y = (offset[2], offset[3]) if top else (offset[0], offset[1])
    left = origin[0] + shift_x - width // 2 - reach_x
    bottom = origin[1] + shift_y - height // 2 - reach_y
    return [(left, bottom, left + width + 2 * reach_x, bottom + height + 2 * reach_y)]


# ============================================================================
# Geometry
# ============================================================================

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# The part of box that the rectangles leave free, as rectangles
def uncovered(box, rectangles):
    rectangles = [rect for rect in rectangles if overlaps(rect, box)]
    edges = sorted({box[1], box[3]} | {min(box[3], max(box[1], rect[y])) for rect in rectangles for y in (1, 3)})
    free = []
    for low, high in zip(edges, edges[1:]):
        cuts = sorted((rect[0], rect[2]) for rect in rectangles if rect[1] <= low and rect[3] >= high)
        position = box[0]
        for start, end in cuts:
            if start > position:
                free.append((position, low, min(start, box[2]), high))
            position = max(position, end)
        if position < box[2]:
            free.append((position, low, box[2], high))
    return free


# ============================================================================
# Checks
# ============================================================================

def check_ports(lef, netlist, power_netlist, liberties):
    problems = []

    def bit_view(ports):
        found = {}
        for name, (direction, indices) in ports.items():
            if indices is None:
                found[name] = direction
            else:
                for bit in indices:
                    found[f"{name}[{bit}]"] = direction
        return found

    views = {"LEF": {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()},
             "netlist": bit_view(netlist)}
    power_ports = bit_view(power_netlist)
    views["netlist with supplies"] = {name: direction for name, direction in power_ports.items() if name not in SUPPLIES}
    for corner, (library, cell, templates) in liberties.items():
        views[f"{corner.upper()} Liberty"] = {name: group.attributes.get("direction")
                                              for name, group in liberty_pins(cell).items()}

    reference = views["netlist"]
    for label, view in views.items():
        for name in sorted(set(reference) ^ set(view)):
            problems.append(f"{name} {'missing from' if name in reference else 'only in'} {label}")
        for name in sorted(set(reference) & set(view)):
            if view[name] != reference[name]:
                problems.append(f"{name} is {view[name]} in {label}, {reference[name]} in the netlist")
        widths = {}
        for name in view:
            base, index = bits(name)
            widths.setdefault(base, set()).add(index)
        for base, indices in widths.items():
            if None not in indices and indices != set(range(len(indices))):
                problems.append(f"{base} in {label} has bits {min(indices)} to {max(indices)} with gaps")
            if base in netlist and netlist[base][1] is not None and len(netlist[base][1]) != len(indices):
                problems.append(f"{base} is {len(indices)} bits wide in {label}, {len(netlist[base][1])} in the netlist")

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use or pin["direction"] != "inout":
            problems.append(f"{name} is no inout {use.lower()} pin of the LEF")
        if power_ports.get(name) != "inout":
            problems.append(f"{name} is no inout port of the netlist with supplies")
        for corner, (library, cell, templates) in liberties.items():
            if not [group for group in cell.find("pg_pin") if group.arguments == [name]]:
                problems.append(f"{name} is no pg_pin of the {corner.upper()} Liberty")
    return len(reference), problems


def check_edges(lef):
    problems = []
    width, height = lef["size"]
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in SUPPLIES.values():
            continue
        edge, layer = next((edge, layer) for pattern, edge, layer in EDGES if fnmatch.fnmatchcase(name, pattern))
        for shape_layer, box in pin["shapes"]:
            touches = {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0, "north": box[3] == height}
            if shape_layer != layer or not touches[edge]:
                sides = ", ".join(side for side, touch in touches.items() if touch) or "no edge"
                problems.append(f"{name} on {shape_layer} at {sides}, expected {layer} on the {edge} edge")
    return problems


# West and east pins run north to south: valid, ready, then data by bit.
def check_order(lef):
    problems = []
    for stream in ("smp", "llr"):
        names = [name for name in lef["pins"] if name.startswith(stream + "_")]
        expected = [f"{stream}_valid", f"{stream}_ready"] + sorted(
            (name for name in names if bits(name)[1] is not None), key=lambda name: bits(name)[1])
        placed = sorted(names, key=lambda name: -max(box[3] for layer, box in lef["pins"][name]["shapes"]))
        if placed != expected:
            first = next(position for position, (a, b) in enumerate(zip(placed, expected)) if a != b) \
                if len(placed) == len(expected) else 0
            problems.append(f"{stream} pins from north: {', '.join(placed[first:first + 3])} where "
                            f"{', '.join(expected[first:first + 3])} belong")
    return problems


# Each metal layer is closed but for cut-outs near the pins on it and, on
# M7, the reserved bands; no obstruction covers a pin.
def check_cover(lef, pitches, bands):
    problems = []
    width, height = lef["size"]
    die = (0, 0, width, height)
    for level in range(1, 10):
        layer = f"M{level}"
        obstructions = lef["obstructions"].get(layer, [])
        if not obstructions:
            problems.append(f"{layer} has no obstruction")
            continue
        pins = [(name, box) for name, pin in lef["pins"].items() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        for name, box in pins:
            if any(overlaps(box, rect) for rect in obstructions):
                problems.append(f"an obstruction on {layer} covers pin {name}")
        reach = CUTOUT_PITCHES * pitches.get(layer, 0)
        allowed = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for name, box in pins]
        if layer == "M7":
            allowed += [(left, 0, right, height) for left, right in bands]
        for box in uncovered(die, obstructions):
            if uncovered(box, allowed):
                problems.append(f"{layer} is open at ({box[0]} {box[1]}) ({box[2]} {box[3]}) away from any pin")
                break
    return problems


def m7_openings(lef):
    width, height = lef["size"]
    obstructions = lef["obstructions"].get("M7", [])
    openings = uncovered((0, 0, width, height), obstructions)
    columns = {}
    for box in openings:
        columns.setdefault((box[0], box[2]), []).append((box[1], box[3]))
    full = sorted(span for span, heights in columns.items() if sorted(heights) == [(0, height)])
    partial = sorted(span for span in columns if span not in full)
    return full, partial


def check_bands(lef, blockages):
    full, partial = m7_openings(lef)
    problems = [f"M7 opening x {left} to {right} does not run the die height" for left, right in partial]
    for left, right in sorted(set(full) ^ set(blockages)):
        where = "open in the LEF only" if (left, right) in full else "a routed blockage not open in the LEF"
        problems.append(f"M7 x {left} to {right} is {where}")
    return full, problems


def check_metal(intervals, bands):
    problems = []
    for left, right, text in intervals:
        for band_left, band_right in bands:
            if left < band_right and right > band_left:
                problems.append(f"M7 metal at x {left} to {right} in band {band_left} to {band_right}: {text[:60]}")
    return problems


def check_shapes(lef, def_pins, units):
    problems = []
    scale = units / lef["units"]
    for name in sorted(set(lef["pins"]) | set(def_pins)):
        in_lef = sorted((layer, tuple(round(value * scale) for value in box)) for layer, box in lef["pins"].get(name, {"shapes": []})["shapes"])
        in_def = sorted(def_pins.get(name, []))
        if in_lef != in_def:
            only_lef = sorted(set(in_lef) - set(in_def))[:1]
            only_def = sorted(set(in_def) - set(in_lef))[:1]
            problems.append(f"{name}: LEF {only_lef or 'no other shape'}, final DEF {only_def or 'no other shape'}")
    return problems


# Another release's LEF and Liberty pins, which these views must keep
def check_reference(lef, liberties, reference_lef, reference_liberties):
    problems = []
    if lef["size"] != reference_lef["size"]:
        problems.append(f"size {lef['size']}, {reference_lef['size']} in the reference")
    scale = lef["units"] / reference_lef["units"]
    pins, reference_pins = lef["pins"], reference_lef["pins"]
    for name in sorted(set(pins) ^ set(reference_pins)):
        problems.append(f"{name} {'only in' if name in pins else 'missing from'} the LEF")
    for name in sorted(set(pins) & set(reference_pins)):
        pin, kept = pins[name], reference_pins[name]
        shapes = sorted((layer, tuple(round(value * scale) for value in box)) for layer, box in kept["shapes"])
        if (pin["direction"], pin["use"]) != (kept["direction"], kept["use"]):
            problems.append(f"{name} is {pin['direction']} {pin['use']} in the LEF, {kept['direction']} {kept['use']} in the reference")
        if sorted(pin["shapes"]) != shapes:
            problems.append(f"{name} has other shapes than in the reference LEF")
    for corner, (library, cell, templates) in liberties.items():
        found = {name: group.attributes.get("direction") for name, group in liberty_pins(cell).items()}
        kept = {name: group.attributes.get("direction") for name, group in liberty_pins(reference_liberties[corner][1]).items()}
        for name in sorted(set(found) ^ set(kept)):
            problems.append(f"{name} {'only in' if name in found else 'missing from'} the {corner.upper()} Liberty")
        for name in sorted(set(found) & set(kept)):
            if found[name] != kept[name]:
                problems.append(f"{name} is {found[name]} in the {corner.upper()} Liberty, {kept[name]} in the reference")
    return problems


def check_clocks(liberties):
    problems = []
    for corner, (library, cell, templates) in liberties.items():
        for name, group in sorted(liberty_pins(cell).items()):
            related = {timing.attributes.get("related_pin") for timing in group.find("timing")} - {None}
            expected = next((clock for pattern, clock in STREAM_CLOCKS if fnmatch.fnmatchcase(name, pattern)), None)
            if expected is None and matches(name, APB_PORTS):
                expected = "pclk"
            if expected is not None and related - {expected}:
                problems.append(f"{corner.upper()} {name} has arcs to {', '.join(sorted(related))}, expected {expected}")
            if expected is not None and name.split("_")[0] in ("smp", "llr") and not related:
                problems.append(f"{corner.upper()} {name} has no arc")
    return problems


def read_arrival(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    arrival = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise Unreadable(f"{path}:{number}: unread line: {line.strip()}")
            arrival[fields[0]] = (float(fields[2]), float(fields[3]))
    return arrival


def read_derates(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    derates = {}
    with open(path) as lines:
        for line in lines:
            match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*", line.strip())
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Unreadable(f"{path}: no design-wide early and late cell derates")
    return derates


def read_limits(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})

    def in_func(entry):
        return "modes" not in entry or "func" in entry["modes"]

    def names(entry):
        return entry["name"] if isinstance(entry["name"], list) else [entry["name"]]

    clocks = {}
    for entry in timing.get("clock", []):
        if in_func(entry):
            for name in names(entry):
                clocks.setdefault(name, entry)
    ports = [entry for entry in timing.get("port", []) if in_func(entry)]
    if "clk" not in clocks or not ports:
        raise Unreadable(f"{path}: no func clock clk or no port budgets")
    return clocks, ports, names


# The Liberty grants a stream port its budget when a port that the SoC
# drives or strobes exactly at the budget still meets setup and hold:
#   input   T - u_setup - setup >= L_late + max delay,  L_early + min delay - hold >= u_hold
#   output  T + L_early - u_setup - max delay >= d_late * out_late,
#           d_early * out_early >= L_late + u_hold - min delay
# T is the clock's period and u its uncertainty (specification limits), L
# the reference register's clock arrival of the views' constraints, and d
# the cell derates of those constraints, which the SoC applies to the
# model's clock-to-output arcs as it does to any cell. Setup and hold values
# already hold the derates. Tables are read at the ideal ports of the
# views' constraints (0 ps slews) and at the specification's load, to which
# an output's table adds the capacitance of the pin's own net. Clock
# reconvergence credit is left out, so each margin is at most the block's
# own slack.
def check_budgets(corner, liberty, arrival, clocks, ports, names, derates):
    library, cell, templates = liberty
    problems = []
    worst = {}
    path = f"{corner.upper()} Liberty"
    for name, group in sorted(liberty_pins(cell).items()):
        if not name.startswith(("smp_", "llr_")):
            continue
        entry = next((entry for entry in ports if matches(name, names(entry))), None)
        if entry is None:
            problems.append(f"{name} has no budget in the limits")
            continue
        direction = group.attributes.get("direction")
        timings = [timing for timing in group.find("timing") if timing.attributes.get("related_pin") == "clk"]
        clock = clocks["clk"]
        period = clock["period_ns"] * 1000.0
        hold_uncertainty, setup_uncertainty = (value * 1000.0 for value in clock["uncertainty_ns"])
        if "clk" not in arrival:
            raise Unreadable(f"no clock arrival of clk at {corner.upper()}")
        early, late = arrival["clk"]
        if direction == "input":
            low, high = (value * 1000.0 for value in entry["input_ns"])
            slews = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            setup = [lookup(table, templates, slews, path) for timing in timings
                     if timing.attributes.get("timing_type") == "setup_rising"
                     for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
            hold = [lookup(table, templates, slews, path) for timing in timings
                    if timing.attributes.get("timing_type") == "hold_rising"
                    for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
            if not setup or not hold:
                problems.append(f"{name} has no setup or no hold check to clk")
                continue
            margins = {"setup": period - setup_uncertainty - max(setup) - (late + high),
                       "hold": early + low - max(hold) - hold_uncertainty}
        elif direction == "output":
            low, high = (value * 1000.0 for value in entry["output_ns"])
            arcs = [timing for timing in timings if timing.attributes.get("timing_type") == "rising_edge"]
            load = {"input_net_transition": 0.0,
                    "total_output_net_capacitance": float(group.attributes.get("capacitance", 0)) + entry.get("load_ff", 0.0)}
            late_arcs = [timing for timing in arcs if "sdf_cond" not in timing.attributes] or arcs
            early_arcs = [timing for timing in arcs if "sdf_cond" in timing.attributes] or arcs
            latest = [lookup(table, templates, load, path) for timing in late_arcs
                      for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            earliest = [lookup(table, templates, load, path) for timing in early_arcs
                        for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if not latest:
                problems.append(f"{name} has no clock-to-output arc from clk")
                continue
            margins = {"setup": period + early - setup_uncertainty - high - derates["late"] * max(latest),
                       "hold": derates["early"] * min(earliest) - (late + hold_uncertainty - low)}
        else:
            problems.append(f"{name} has direction {direction}")
            continue
        for check, margin in margins.items():
            key = (direction, check)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, name)
            if margin < 0:
                problems.append(f"{name} {check} misses its budget by {-margin:.1f} ps")
    summary = ", ".join(f"{direction} {check} {margin:.1f} ps ({name})"
                        for (direction, check), (margin, name) in sorted(worst.items()))
    return summary, problems


# ============================================================================
# Manifest
# ============================================================================

# SHA-256 by file name, from the lines that sha256sum writes
def read_manifest(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    hashes = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line.rstrip("\n"))
            if not match or match.group(2) in hashes:
                raise Unreadable(f"{path}:{number}: unread line: {line.strip()}")
            hashes[match.group(2)] = match.group(1)
    if f"{DESIGN}.gds" not in hashes:
        raise Unreadable(f"{path}: no hash of {DESIGN}.gds")
    return hashes


# Every hash of the built manifest must equal the committed one, the GDS's
# included. The stream writer stamps the date into the library and every
# structure, so each rebuild of the same layout would give another GDS hash.
# The GDS can be compared because those stamps are zeroed right after the
# stream (scripts/gds_fixed_stamps.py).
def check_manifest(built, committed):
    problems = []
    for name in sorted(set(built) | set(committed)):
        if name not in committed:
            problems.append(f"{name} is not in the committed manifest")
        elif name not in built:
            problems.append(f"{name} is missing from the built manifest")
        elif built[name] != committed[name]:
            problems.append(f"{name} hash {built[name][:16]} differs from the committed {committed[name][:16]}")
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--routed-def", required=True, help="routed DEF with the M7 blockages")
    parser.add_argument("--final-def", required=True, help="final DEF of the views' layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--manifest", required=True, help="committed manifest of the views' release")
    parser.add_argument("--reference", help="folder of another release's LEF and Liberty, whose pins must be kept")
    arguments = parser.parse_args()

    views = arguments.views
    results = []
    try:
        lef = read_lef(os.path.join(views, f"{DESIGN}.lef"))
        netlist = read_netlist_ports(os.path.join(views, f"{DESIGN}.v"))
        power_netlist = read_netlist_ports(os.path.join(views, f"{DESIGN}_pg.v"))
        liberties = {corner: read_liberty(os.path.join(views, f"{DESIGN}_{corner}.lib")) for corner in CORNERS}
        arrivals = {corner: read_arrival(os.path.join(views, f"{DESIGN}_{corner}.arrival")) for corner in CORNERS}
        derates = read_derates(os.path.join(views, f"{DESIGN}_func.sdc"))
        clocks, ports, names = read_limits(arguments.limits)
        built_manifest = read_manifest(os.path.join(views, "MANIFEST"))
        committed_manifest = read_manifest(arguments.manifest)
        units, routed_die, blockages = routed_blockages(arguments.routed_def)
        tech_widths, pitches, tech_vias = read_tech_lef(arguments.tech_lef, units)
        final_units, final_die, intervals, def_pins = m7_intervals(arguments.final_def, tech_widths, tech_vias)
        if lef["units"] != units or final_units != units:
            raise Unreadable("the LEF and the two DEFs use different database units")
        if (0, 0) + lef["size"] != routed_die or routed_die != final_die:
            raise Unreadable("the LEF's size and the DEFs' die areas differ")
        if arguments.reference:
            reference_lef = read_lef(os.path.join(arguments.reference, f"{DESIGN}.lef"))
            reference_liberties = {corner: read_liberty(os.path.join(arguments.reference, f"{DESIGN}_{corner}.lib"))
                                   for corner in CORNERS}
    except (Unreadable, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  views/read  {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1

    count, problems = check_ports(lef, netlist, power_netlist, liberties)
    results.append(("views/ports", f"{count} port bits agree in the LEF, both netlists and {len(liberties)} Liberty files", problems))
    results.append(("views/edges", "every pin on its edge and layer", check_edges(lef)))
    results.append(("views/order", "stream pins in bit order from north", check_order(lef)))
    results.append(("views/cover", "M1 to M9 closed but near pins and in the M7 bands", check_cover(lef, pitches, blockages)))
    bands, problems = check_bands(lef, blockages)
    results.append(("views/bands", f"{len(bands)} M7 openings equal the routed M7 blockages", problems))
    results.append(("views/m7_metal", f"{len(intervals)} M7 shapes of the final layout outside the bands", check_metal(intervals, blockages)))
    results.append(("views/shapes", f"{len(def_pins)} pins' shapes equal the final DEF's", check_shapes(lef, def_pins, units)))
    results.append(("views/clocks", "stream ports timed to clk, APB ports to pclk", check_clocks(liberties)))
    results.append(("views/manifest", f"{len(built_manifest)} hashes equal those of {arguments.manifest}",
                    check_manifest(built_manifest, committed_manifest)))
    if arguments.reference:
        results.append(("views/reference", f"{len(lef['pins'])} pins and the size equal those of {arguments.reference}",
                        check_reference(lef, liberties, reference_lef, reference_liberties)))
    for corner in CORNERS:
        try:
            summary, problems = check_budgets(corner, liberties[corner], arrivals[corner], clocks, ports, names, derates)
        except (Unreadable, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            summary, problems = "", [f"{type(error).__name__}: {error}"]
        results.append((f"views/budget/{corner}", f"worst margins {summary}", problems))

    passed = failed = 0
    for key, text, problems in results:
        if problems:
            failed += 1
            print(f"FAIL  {key}  {len(problems)} problems")
            for problem in problems[:10]:
                print(f"      {problem}")
            if len(problems) > 10:
                print(f"      and {len(problems) - 10} more")
        else:
            passed += 1
            print(f"PASS  {key}  {text}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
