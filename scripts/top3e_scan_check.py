#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top3e_scan_check.py
# Three-engine scan chains against their stitching plan
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from gate_netlist import Cell, Unreadable, read_liberty, read_netlist, trace_back

CHAINS = 16
BLOCK = "gd_engine"
RESET_PORTS = ("rst_n", "presetn")


def block_cell(path):
    """The engine as a cell of the top, its pins from its netlist's ports."""
    with open(path, errors="replace") as text:
        source = text.read()
    cell = Cell(BLOCK)
    for kind, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", source, re.M):
        cell.directions[name] = kind
    if not cell.directions:
        raise Unreadable(f"{path}: no port")
    return cell


def read_plan(path):
    plan = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 8:
                raise Unreadable(f"{path}:{number}: expected 8 fields")
            chain, clock, before, engine, bit, engine_flops, after, length = words
            plan[int(chain)] = {
                "clock": clock, "before": int(before), "engine": engine.replace("\\", ""),
                "bit": bit, "engine_flops": int(engine_flops), "after": int(after), "length": int(length)}
    return plan


def clock_of(netlist, pin_net):
    kind, source, _, _ = trace_back(netlist, pin_net, through_gates=True)
    return source if kind == "port" else f"no port ({source})"


def assignments(path):
    """Nets that an assign statement joins to another, such as an output
    port driven from a net of another name."""
    with open(path, errors="replace") as text:
        source = text.read()
    found = {}
    for target, value in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", source, re.M):
        found[target.strip().lstrip("\\")] = value.strip().lstrip("\\")
    return found


def walk(netlist, start, aliases):
    """Scan flops from a net back to an input port, through buffers and
    inverters, in shift order. A hardened block ends the walk at its pin."""
    net = start
    flops = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in netlist.inputs:
            return list(reversed(flops)), ("port", net)
        if net not in netlist.driver and net in aliases:
            net = aliases[net]
            continue
        if net not in netlist.driver:
            return list(reversed(flops)), ("undriven", net)
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if cell.name == BLOCK:
            return list(reversed(flops)), ("block", name, pin)
        if cell.flop and pin == "QN" and "SI" in pins:
            flops.append(name)
            net = pins["SI"]
        elif cell.passes() is not None:
            net = next(value for key, value in pins.items() if key != pin)
        elif cell.name.startswith("AND2x") and sum(from_scan_enable(netlist, pins.get(key), aliases)
                                                   for key in ("A", "B")) == 1:
            net = next(pins[key] for key in ("A", "B") if not from_scan_enable(netlist, pins.get(key), aliases))
        else:
            return list(reversed(flops)), ("logic", f"{cell.name} {name}")
    return list(reversed(flops)), ("loop", net)


def from_scan_enable(netlist, net, aliases):
    """Whether a net comes from the scan_en port through buffers alone:
    a two-input AND with such an input holds a block's chain input low
    outside shift, and passes the chain."""
    for _ in range(64):
        if net is None:
            return False
        if net == "scan_en":
            return True
        if net not in netlist.driver and net in aliases:
            net = aliases[net]
            continue
        if net in netlist.inputs or net not in netlist.driver:
            return False
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if cell.name == BLOCK or cell.passes() != 0:
            return False
        net = next(value for key, value in pins.items() if key != pin)
    return False


def first_stages(netlist, clocks):
    """First stages of two-flop synchronizers: flops whose data comes
    straight from a flop of another clock or from an asynchronous reset
    port, and which feed one flop of their own clock and nothing else.
    Registers that take data held still by a handshake feed logic, and are
    none."""
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if not cell.flop or "D" not in pins:
            continue
        kind, source, _, _ = trace_back(netlist, pins["D"])
        if kind == "port" and source in RESET_PORTS:
            origin = f"port {source}"
        elif kind == "instance" and netlist.instances[source][0].flop and clocks.get(source) != clocks.get(name):
            origin = f"{source} on {clocks.get(source)}"
        else:
            continue
        second = readers(netlist, name)
        if len(second) == 1 and clocks.get(next(iter(second))) == clocks.get(name):
            found[name] = origin
    return found


def readers(netlist, name):
    """Cells whose data input the flop's output reaches through buffers
    alone, other than the scan inputs of flops."""
    cell, pins = netlist.instances[name]
    result = set()
    queue = [pins.get("QN", ""), pins.get("Q", "")]
    seen = set()
    while queue:
        net = queue.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            load_cell, load_pins = netlist.instances[load]
            if load_cell.passes() is not None:
                queue.extend(value for key, value in load_pins.items() if load_cell.directions.get(key) == "output")
            elif not (load_cell.flop and pin == "SI"):
                result.add(load)
    return result


def main():
    parser = argparse.ArgumentParser(description="Checks each scan chain of the three-engine top against the plan "
                                                 "that the stitching wrote.")
    parser.add_argument("netlist", help="top netlist")
    parser.add_argument("--engine", required=True, help="engine netlist")
    parser.add_argument("--plan", required=True, help="plan written when the chains were stitched")
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        cells[BLOCK] = block_cell(options.engine)
        top = read_netlist(options.netlist, cells)
        engine = read_netlist(options.engine, cells)
        top_aliases = assignments(options.netlist)
        engine_aliases = assignments(options.engine)
        plan = read_plan(options.plan)
    except (OSError, Unreadable) as error:
        print(f"FAIL  scan check: {error}")
        return 1

    failures = []
    clocks = {name: clock_of(top, pins.get("CLK", "")) for name, (cell, pins) in top.instances.items() if cell.flop}
    engine_clocks = {name: clock_of(engine, pins.get("CLK", ""))
                     for name, (cell, pins) in engine.instances.items() if cell.flop}
    stages = first_stages(top, clocks)

    # engine chains, each walked once in the engine's own netlist
    engine_chains = {}
    for bit in range(4):
        flops, end = walk(engine, f"scan_out[{bit}]", engine_aliases)
        if end != ("port", f"scan_in[{bit}]"):
            failures.append(f"engine chain {bit} ends at {end}, not at scan_in[{bit}]")
        wrong = [name for name in flops if engine_clocks[name] != "clk"]
        if wrong:
            failures.append(f"engine chain {bit} holds {len(wrong)} flops not on clk, such as {wrong[0]}")
        engine_chains[bit] = flops

    if sorted(plan) != list(range(CHAINS)):
        failures.append(f"the plan names chains {sorted(plan)}, not 0 to {CHAINS - 1}")

    chained = {}
    rows = []
    for chain in range(CHAINS):
        # from scan_out back to scan_in, through at most one engine
        after, end = walk(top, f"scan_out[{chain}]", top_aliases)
        before, engine_name, bit, engine_flops = [], "-", "-", 0
        if end[0] == "block":
            engine_name, pin = end[1], end[2]
            found = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not found:
                failures.append(f"chain {chain} leaves {engine_name} at {pin}")
            else:
                bit = found[1]
                engine_flops = len(engine_chains[int(bit)])
                pins = top.instances[engine_name][1]
                engine_clock = clock_of(top, pins.get("clk", ""))
                if engine_clock != "clk":
                    failures.append(f"chain {chain}: {engine_name} is clocked from {engine_clock}")
                before, end = walk(top, pins.get(f"scan_in[{bit}]", ""), top_aliases)
        else:
            before, after = after, []
        if end != ("port", f"scan_in[{chain}]"):
            failures.append(f"chain {chain} starts at {end}, not at scan_in[{chain}]")
        flops = before + after
        length = len(flops) + engine_flops

        # what the stitching meant
        meant = plan.get(chain)
        if meant:
            found = {"before": len(before), "engine": engine_name, "bit": bit,
                     "engine_flops": engine_flops, "after": len(after), "length": length}
            for key, value in found.items():
                if str(meant[key]) != str(value):
                    failures.append(f"chain {chain}: {key} is {value}, the plan says {meant[key]}")
            wrong = [name for name in flops if clocks[name] != meant["clock"]]
            if wrong:
                failures.append(f"chain {chain} ({meant['clock']}) holds {len(wrong)} flops on other clocks, "
                                f"such as {wrong[0]} on {clocks[wrong[0]]}")

        # synchronizers: no chain ends on a first stage, and each first
        # stage is followed by a flop that it feeds
        sequence = before + ([engine_name] if engine_name != "-" else []) + after
        for index, name in enumerate(sequence):
            if name not in stages:
                continue
            if index + 1 == len(sequence):
                failures.append(f"chain {chain} ends on the synchronizer's first stage {name} "
                                f"(fed from {stages[name]})")
            elif sequence[index + 1] not in readers(top, name) or len(readers(top, name)) != 1:
                failures.append(f"chain {chain}: the synchronizer's first stage {name} is followed by "
                                f"{sequence[index + 1]}, which it does not feed")
        for name in flops:
            if name in chained:
                failures.append(f"{name} is on chains {chained[name]} and {chain}")
            chained[name] = chain
        clock = clocks[flops[0]] if flops else "-"
        rows.append(f"{chain:>5} {clock:>5} {len(before):>7} {engine_name:>22} {bit:>3} {engine_flops:>6} "
                    f"{len(after):>6} {length:>7}")

    # every scan flop of the top lies on a chain
    loose = [name for name, (cell, pins) in top.instances.items() if cell.flop and "SI" in pins and name not in chained]
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")

    print(f"{'Chain':>5} {'Clock':>5} {'Before':>7} {'Engine':>22} {'Bit':>3} {'Inside':>6} {'After':>6} {'Length':>7}")
    print("\n".join(rows))
    print(f"Synchronizer first stages in the top: {len(stages)}, "
          f"{sum(name in chained for name in stages)} of them on chains")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {CHAINS} chains as planned, none ends on a synchronizer's first stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
