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


def read_netlist(path, outputs):
    with open(path, errors="replace") as text:
        source = text.read()
    inputs = set()
    for found in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", source, re.M):
        if found[1]:
            low, high = sorted((int(found[2]), int(found[3])))
            inputs.update(f"{found[4]}[{index}]" for index in range(low, high + 1))
        else:
            inputs.add(found[4])

    drivers = {}
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for found in instance.finditer(source):
        master, name = found[1], unescape(found[2])
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            if master.startswith("fakeram"):
                continue
            sys.exit(f"{path}: no model for cell {master} of {name}")
        connections = {pin_name: unescape(net) for pin_name, net in pin.findall(found[3])}
        cells[name] = (master, connections)
        for pin_name, net in connections.items():
            if pin_name in outputs[master] and net:
                if net in drivers:
                    sys.exit(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin_name)
    return inputs, drivers, cells


def walk(chain, inputs, drivers, cells):
    net = f"scan_out[{chain}]"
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
        if SCAN_FLOP.match(master) and pin_name == "QN":
            length += 1
            invert ^= 1
            net = connections.get("SI", "")
        elif PASSING.match(master):
            net = connections.get("A", "")
        elif INVERTING.match(master):
            invert ^= 1
            net = connections.get("A", "")
        else:
            return length, invert, f"{master} {name}"


def main():
    parser = argparse.ArgumentParser(description="Writes each scan chain's length, polarity and feeding port.")
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="cell models, for the output pins")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    inputs, drivers, cells = read_netlist(options.netlist, output_pins(options.models))
    lines = []
    for chain in range(CHAINS):
        length, invert, source = walk(chain, inputs, drivers, cells)
        found = re.fullmatch(r"scan_in\[(\d+)\]", source)
        source_index = int(found[1]) if found else -1
        lines.append(f"{chain} {length} {invert} {source_index}")
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if invert else 'non-inverting'}, from {source}")
    with open(options.output, "w") as text:
        text.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
