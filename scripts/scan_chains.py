#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and polarity from a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 16
PASSING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")

# Each chain is walked back from its scan_out port, through buffers,
# inverters and the scan flops' SI pins, to the input port that feeds it.
# The walk records what the netlist holds and judges nothing: the shift
# simulation then shows whether scan_in[i] reaches scan_out[i].
#
# A hardened block (--block MODULE=NETLIST) is walked inside its own
# netlist, from the output pin that drives the chain back to the input port
# that feeds it, and the walk goes on from that pin of the instance.


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def output_pins(models):
    pins = {}
    with open(models, errors="replace") as text:
        source = text.read()
    for found in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", source, re.S | re.M):
        names = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", found[2], re.M):
            names.update(name.strip() for name in declaration.split(","))
        pins[found[1]] = names
    return pins


def declared(source, direction):
    names = {}
    for found in re.finditer(rf"^\s*{direction}\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", source, re.M):
        names[found[4]] = (int(found[2]), int(found[3])) if found[1] else None
    return names


def bits_of(names):
    bits = set()
    for name, span in names.items():
        if span:
            low, high = sorted(span)
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            bits.add(name)
    return bits


# A block's pin connections, bit by bit: a concatenation (highest bit
# first), a bus slice, a whole bus, or one escaped bit pin after another.
def block_connections(text, ports):
    connections = {}
    for pin_name, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text):
        span = ports.get(pin_name)
        low, high = sorted(span) if span else (0, 0)
        expression = expression.strip()
        if expression.startswith("{"):
            nets = [unescape(net) for net in expression.strip("{} ").split(",")]
        elif re.fullmatch(r"[\w.$]+\[\d+:\d+\]", expression):
            base, first, last = re.fullmatch(r"([\w.$]+)\[(\d+):(\d+)\]", expression).groups()
            step = -1 if int(first) >= int(last) else 1
            nets = [f"{base}[{index}]" for index in range(int(first), int(last) + step, step)]
        elif span and expression and not expression.startswith("\\"):
            nets = [f"{expression}[{index}]" for index in range(high, low - 1, -1)]
        else:
            nets = [unescape(expression)]
        for offset, net in enumerate(nets):
            bit = f"{pin_name}[{high - offset}]" if span else pin_name
            connections[bit] = net
    for pin_name, net in re.findall(r"\.\\(\w+\[\d+\])\s+\(\s*(\\\S+\s|[^()\s]*)\s*\)", text):
        connections[pin_name] = unescape(net)
    return connections


def read_netlist(path, outputs, blocks=None):
    blocks = blocks or {}
    with open(path, errors="replace") as text:
        source = text.read()
    inputs = bits_of(declared(source, "input"))

    drivers = {}
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for found in instance.finditer(source):
        master, name = found[1], unescape(found[2])
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master in blocks:
            connections = block_connections(found[3], blocks[master].ports)
            pin_outputs = blocks[master].outputs
        elif master in outputs:
            connections = {pin_name: unescape(net) for pin_name, net in pin.findall(found[3])}
            pin_outputs = outputs[master]
        elif master.startswith("fakeram"):
            continue
        else:
            sys.exit(f"{path}: no model for cell {master} of {name}")
        cells[name] = (master, connections)
        for pin_name, net in connections.items():
            if pin_name in pin_outputs and net:
                if net in drivers:
                    sys.exit(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin_name)

    # A port whose net is named like an inner one is written as an assign.
    for found in re.finditer(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", source, re.M):
        target, net = unescape(found[1]), unescape(found[2])
        if target in drivers:
            sys.exit(f"{path}: net {target} has two drivers")
        cells[f"assign {target}"] = ("assign", {"A": net})
        drivers[target] = (f"assign {target}", "Y")
    return inputs, drivers, cells


# A hardened block's netlist, walked once from each output pin
class Block:
    def __init__(self, path, outputs):
        with open(path, errors="replace") as text:
            source = text.read()
        self.ports = {**declared(source, "input"), **declared(source, "output")}
        self.outputs = bits_of(declared(source, "output"))
        self.inputs, self.drivers, self.cells = read_netlist(path, outputs)
        self.walks = {}

    def walk(self, pin_name):
        if pin_name not in self.walks:
            self.walks[pin_name] = walk_from(pin_name, self.inputs, self.drivers, self.cells, {})
        return self.walks[pin_name]


# A two-input AND whose other input comes from scan_en passes the chain:
# such a gate holds a block's chain input low outside shift.
GATE = re.compile(r"^AND2x")


def from_scan_enable(net, inputs, drivers, cells):
    for _ in range(64):
        if net == "scan_en":
            return True
        if net in inputs or net not in drivers:
            return False
        name, _ = drivers[net]
        master, connections = cells[name]
        if not PASSING.match(master) and master != "assign":
            return False
        net = connections.get("A", "")
    return False


def enabled_by_scan(connections, inputs, drivers, cells):
    pins = [connections.get("A", ""), connections.get("B", "")]
    return sum(from_scan_enable(net, inputs, drivers, cells) for net in pins) == 1


def walk_from(net, inputs, drivers, cells, blocks, passed=None):
    length = 0
    invert = 0
    seen = set()
    while True:
        if net in seen:
            return length, invert, f"a loop through {net}"
        seen.add(net)
        if net in inputs:
            return length, invert, net
        if net not in drivers:
            return length, invert, f"undriven net {net}"
        name, pin_name = drivers[net]
        master, connections = cells[name]
        if master in blocks:
            inner, inner_invert, source = blocks[master].walk(pin_name)
            length += inner
            invert ^= inner_invert
            if passed is not None:
                passed.append((name, inner))
            if source not in connections:
                return length, invert, f"{master} {name}: {pin_name} from {source}"
            net = connections[source]
        elif SCAN_FLOP.match(master) and pin_name == "QN":
            length += 1
            invert ^= 1
            net = connections.get("SI", "")
        elif PASSING.match(master) or master == "assign":
            net = connections.get("A", "")
        elif GATE.match(master) and enabled_by_scan(connections, inputs, drivers, cells):
            net = next(net for pin_name, net in connections.items()
                       if pin_name in ("A", "B") and not from_scan_enable(net, inputs, drivers, cells))
        elif INVERTING.match(master):
            invert ^= 1
            net = connections.get("A", "")
        else:
            return length, invert, f"{master} {name}"


def walk(chain, inputs, drivers, cells, blocks=None, passed=None):
    return walk_from(f"scan_out[{chain}]", inputs, drivers, cells, blocks or {}, passed)


def main():
    parser = argparse.ArgumentParser(description="Writes each scan chain's length, polarity and feeding port.")
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="cell models, for the output pins")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block whose chains are walked in its own netlist")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    outputs = output_pins(options.models)
    blocks = {}
    for item in options.block:
        module, _, path = item.partition("=")
        if not module or not path:
            sys.exit(f"--block {item}: expected MODULE=NETLIST")
        blocks[module] = Block(path, outputs)

    inputs, drivers, cells = read_netlist(options.netlist, outputs, blocks)
    used = {cells[name][0] for name in cells}
    for module in blocks:
        if module not in used:
            sys.exit(f"{options.netlist}: no instance of the block {module}")
    lines = []
    for chain in range(CHAINS):
        passed = []
        length, invert, source = walk(chain, inputs, drivers, cells, blocks, passed)
        found = re.fullmatch(r"scan_in\[(\d+)\]", source)
        source_index = int(found[1]) if found else -1
        lines.append(f"{chain} {length} {invert} {source_index}")
        through = "".join(f", {inner} in {name}" for name, inner in passed)
        print(f"chain {chain:2d}: {length:5d} flops{through}, {'inverting' if invert else 'non-inverting'}, from {source}")
    with open(options.output, "w") as text:
        text.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
