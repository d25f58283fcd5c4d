# ----------------------------------------------------------------------------
# gate_netlist.py
# Flat gate-level netlist with Liberty pin functions
# ----------------------------------------------------------------------------

import gzip
import re
from collections import defaultdict

X = None


class Unreadable(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = False
        self.state = ()
        self.next_state = ""
        self.clock_gate = False
        self.memory = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def passes(self):
        """0 or 1 for a buffer or inverter, else None."""
        outputs = self.outputs()
        if len(outputs) != 1 or len(self.directions) != 2 or self.flop or self.clock_gate:
            return None
        source = [pin for pin in self.directions if pin != outputs[0]][0]
        function = self.functions.get(outputs[0], "").replace("(", "").replace(")", "").strip()
        if function == source:
            return 0
        if function == "!" + source:
            return 1
        return None


def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found[1], Cell(found[1]))
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*(pin|bus|pg_pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = None if found[1] == "pg_pin" else found[2]
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and pin:
                    cell.directions[pin] = found[1]
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    cell.functions[pin] = found[1]
                    continue
                found = re.match(r"\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if found:
                    cell.flop = True
                    cell.state = (found[1], found[2])
                    continue
                found = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
                if found:
                    cell.next_state = found[1]
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell.clock_gate = True
                elif re.match(r"\s*memory\s*\(", line):
                    cell.memory = True
    if not cells:
        raise Unreadable(f"no cell in {' '.join(paths)}")
    return cells


# Kit functions are sums of products of literals, such as "(!A1 * B) + (C)".
def sum_of_products(function):
    terms = []
    for term in function.split("+"):
        literals = []
        for literal in term.replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            found = re.fullmatch(r"(!?)(\w+)", literal)
            if not found:
                raise Unreadable(f"function {function!r} is no sum of products")
            literals.append((found[2], found[1] == "!"))
        terms.append(literals)
    return terms


def evaluate(terms, values):
    """Three-valued: 0, 1 or X (None)."""
    unknown = False
    for literals in terms:
        term = 1
        for name, inverted in literals:
            if name in ("0", "1"):
                value = int(name)
            else:
                value = values.get(name, X)
            if value is not X and inverted:
                value = 1 - value
            if value == 0:
                term = 0
                break
            if value is X:
                term = X
        if term == 1:
            return 1
        unknown = unknown or term is X
    return X if unknown else 0


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(declaration, name):
    found = re.match(r"\[(\d+):(\d+)\]", declaration.strip())
    if not found:
        return [name]
    low, high = sorted((int(found[1]), int(found[2])))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path, cells):
    with open(path, errors="replace") as text:
        source = text.read()
    netlist = Netlist()
    for kind, declaration, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", source, re.M):
        (netlist.inputs if kind == "input" else netlist.outputs).update(bits(declaration or "", name))
    if not netlist.inputs:
        raise Unreadable(f"{path}: no input port")

    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for found in statement.finditer(source):
        master, name = found[1], unescape(found[2])
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in cells:
            raise Unreadable(f"{path}: no Liberty cell {master} for {name}")
        cell = cells[master]
        pins = {}
        for pin, net in connection.findall(found[3]):
            if net.startswith("{"):
                nets = [unescape(part) for part in net[1:-1].split(",")]
                for index, part in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = part
            elif net:
                pins[pin] = unescape(net)
        for pin, net in pins.items():
            direction = cell.directions.get(pin.split("[")[0])
            if direction is None:
                raise Unreadable(f"{path}: {master} has no pin {pin} ({name})")
            if direction == "output":
                if net in netlist.driver:
                    raise Unreadable(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
        netlist.instances[name] = (cell, pins)
    if not netlist.instances:
        raise Unreadable(f"{path}: no instance")
    return netlist


def trace_back(netlist, net, through_gates=False):
    """Follows a net back through buffers and inverters (and clock gates):
    returns (kind, name, inversions, gates) with kind port, instance or none."""
    inversions = 0
    gates = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in netlist.inputs:
            return "port", net, inversions, gates
        if net not in netlist.driver:
            return "none", net, inversions, gates
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        invert = cell.passes()
        if invert is not None:
            inversions += invert
            net = next(value for key, value in pins.items() if key != pin)
        elif cell.clock_gate and through_gates:
            gates.append(name)
            net = pins.get("CLK", "")
        else:
            return "instance", name, inversions, gates
    return "none", net, inversions, gates


def reset_synchronizers(netlist, flops, ports):
    """{flop: reset port} for the flops fed by a reset port, and those that follow them."""
    found = {}
    grown = True
    while grown:
        grown = False
        for name in flops:
            if name in found:
                continue
            kind, source, _, _ = trace_back(netlist, netlist.instances[name][1].get("D", ""))
            if kind == "port" and source in ports:
                found[name] = source
            elif kind == "instance" and source in found:
                found[name] = found[source]
            else:
                continue
            grown = True
    return found

