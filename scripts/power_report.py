#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py
# Power by unit and clock-gating estimates
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

from gate_netlist import X, Unreadable, evaluate, read_liberty, read_netlist, reset_synchronizers, sum_of_products

CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "presetn")
STALL_FLOP = re.compile(r"^u_output\.stall\$")
SCENARIOS = ("workload", "stall", "stall_open", "idle", "idle_open")
RESET_CYCLES = 6
SETTLE_CYCLES = 400

ENGINE_UNITS = {
    "u_forward_bm":   "forward branch-metric lanes",
    "u_backward_bm":  "backward branch-metric lanes",
    "u_forward_acs":  "forward recursion",
    "u_backward_acs": "backward recursion",
    "u_reversal":     "reversal buffer",
    "u_llr":          "LLR unit",
    "u_alpha_store":  "alpha store",
}
TOP_UNITS = {
    "u_samples":     "sample buffer",
    "u_store":       "reliability store",
    "u_output":      "output unit",
    "u_writer":      "input writer",
    "u_sequencer":   "sequencer",
    "u_regs":        "registers and APB",
    "u_apb":         "registers and APB",
    "u_core_reset":  "reset synchronizers",
    "u_apb_reset":   "reset synchronizers",
}
UNIT_ORDER = [*ENGINE_UNITS.values(), "control and delay line", "sample buffer", "reliability store",
              "output unit", "input writer", "sequencer", "registers and APB", "reset synchronizers",
              "scan enable tree", "scan chain ends", "top level", "other outputs", "feeding nothing",
              "clock network"]
PORT_UNITS = ((r"llr_", "output unit"), (r"smp_", "input writer"), (r"p", "registers and APB"),
              (r"scan_out", "scan chain ends"))

# The idle inputs: no sample, no APB access, the decoder ready.
IDLE_PORTS = {"scan_en": 0, "test_mode": 0, "smp_valid": 0, "psel": 0, "penable": 0, "pwrite": 0, "llr_ready": 1}


# ============================================================================
# Units
# ============================================================================

def unit_of(name):
    found = re.match(r"g_engine\[(\d+)\]\.u_engine\.(\w+)", name)
    if found:
        return f"engine {found[1]} {ENGINE_UNITS.get(found[2], 'control and delay line')}"
    if name.startswith("scan_en_buffer_"):
        return "scan enable tree"
    return TOP_UNITS.get(name.split(".")[0]) if "." in name else None


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, port):
            return unit
    return "other outputs"


def unit_order(unit):
    found = re.match(r"engine (\d+) (.*)", unit)
    if found:
        return (0, int(found[1]), UNIT_ORDER.index(found[2]))
    return (1, 0, UNIT_ORDER.index(unit))


def clock_network(netlist):
    """{net: (root port, gates from the root)}, the buffers and gates on them,
    and pins on them that are no clock pin."""
    nets = {}
    cells = set()
    stray = []
    queue = [(port, port, ()) for port in CLOCK_PORTS]
    while queue:
        net, root, gates = queue.pop()
        if net in nets:
            continue
        nets[net] = (root, gates)
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.passes() is not None:
                cells.add(name)
                queue += [(pins[output], root, gates) for output in cell.outputs() if output in pins]
            elif cell.clock_gate and pin == "CLK":
                cells.add(name)
                queue.append((pins["GCLK"], root, gates + (name,)))
            elif not ((cell.flop and pin == "CLK") or (cell.memory and pin == "clk")):
                stray.append(f"{name}/{pin}")
    return nets, cells, stray


def attribute(netlist, clock_cells):
    """{instance: {unit: weight}}. A cell without a unit in its name goes to
    the units of the registers, macros, gates and ports that it feeds."""
    own = {}
    for name, (cell, _) in netlist.instances.items():
        if name in clock_cells:
            own[name] = "clock network"
        elif unit_of(name):
            own[name] = unit_of(name)
        elif cell.flop or cell.memory or cell.clock_gate:
            own[name] = "top level"

    def fanout(name):
        cell, pins = netlist.instances[name]
        nets = [pins[output] for output in cell.outputs() if output in pins]
        return [load for net in nets for load, _ in netlist.loads.get(net, [])], \
               {port_unit(net) for net in nets if net in netlist.outputs}

    reached = {}
    for start in netlist.instances:
        if start in own or start in reached:
            continue
        path = {start}
        stack = [(start, iter(fanout(start)[0]))]
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load not in own and load not in reached and load not in path:
                    path.add(load)
                    stack.append((load, iter(fanout(load)[0])))
                    break
            else:
                loads, units = fanout(name)
                for load in loads:
                    units |= {own[load]} if load in own else reached.get(load, set())
                reached[name] = frozenset(units or {"feeding nothing"})
                path.discard(name)
                stack.pop()
    weights = {name: {unit: 1.0} for name, unit in own.items()}
    for name, units in reached.items():
        weights[name] = {unit: 1.0 / len(units) for unit in units}
    return weights


# ============================================================================
# Three-valued simulation
# ============================================================================

class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        instances = netlist.instances
        combinational = {name for name, (cell, _) in instances.items()
                         if not (cell.flop or cell.clock_gate or cell.memory)}
        order = []
        state = {}
        for start in combinational:
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    order.append(name)
                    state[name] = 2
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                cell, pins = instances[name]
                for pin, net in pins.items():
                    source = netlist.driver.get(net, ("", ""))[0]
                    if cell.directions[pin] != "output" and source in combinational and not state.get(source):
                        stack.append((source, False))
        self.combinational = []
        for name in order:
            cell, pins = instances[name]
            inputs = [(pin, net) for pin, net in pins.items() if cell.directions[pin] != "output"]
            outputs = []
            for output in cell.outputs():
                if output not in pins:
                    continue
                if output not in cell.functions:
                    raise Unreadable(f"{cell.name} has no function on {output}")
                outputs.append((pins[output], sum_of_products(cell.functions[output])))
            self.combinational.append((inputs, outputs))
        self.gates = [(name, pins.get("ENA"), pins.get("SE")) for name, (cell, pins) in instances.items()
                      if cell.clock_gate]
        self.flops = []
        for name, (cell, pins) in instances.items():
            if not cell.flop:
                continue
            inputs = [(pin, net) for pin, net in pins.items() if cell.directions[pin] != "output"]
            outputs = [(pins[output], sum_of_products(cell.functions[output]))
                       for output in cell.outputs() if output in pins]
            self.flops.append((name, cell.state, sum_of_products(cell.next_state), inputs, outputs))

    def settle(self, values):
        for inputs, outputs in self.combinational:
            given = {pin: values.get(net, X) for pin, net in inputs}
            for net, terms in outputs:
                values[net] = evaluate(terms, given)
        return values

    def step(self, states, ports, gates_of):
        """One edge of every clock: returns the new flop states and each gate's enable."""
        values = dict(ports)
        for name, variables, _, _, outputs in self.flops:
            state = states.get(name, X)
            known = {variables[0]: state, variables[1]: X if state is X else 1 - state}
            for net, terms in outputs:
                values[net] = evaluate(terms, known)
        self.settle(values)
        enables = {}
        for name, enable, test in self.gates:
            enable, test = values.get(enable, X), values.get(test, X)
            enables[name] = 1 if 1 in (enable, test) else (0 if enable == 0 and test == 0 else X)
        changed = {}
        for name, variables, next_state, inputs, _ in self.flops:
            state = states.get(name, X)
            following = evaluate(next_state, {pin: values.get(net, X) for pin, net in inputs})
            clocked = 1
            for gate in gates_of.get(name, ()):
                clocked = 0 if 0 in (clocked, enables[gate]) else (1 if clocked == enables[gate] == 1 else X)
            if clocked == 1 or (clocked is X and following == state):
                changed[name] = following
            elif clocked is X:
                changed[name] = X
            else:
                changed[name] = state
        return changed, enables, values


def idle_gates(simulator, netlist, gates_of):
    """Each gate's enable once the block has settled after a reset with idle inputs."""
    ports = {port: X for port in netlist.inputs}
    ports.update(IDLE_PORTS)
    states = {}
    for port in RESET_PORTS:
        ports[port] = 0
    for _ in range(RESET_CYCLES):
        states, enables, _ = simulator.step(states, ports, gates_of)
    for port in RESET_PORTS:
        ports[port] = 1
    for cycle in range(SETTLE_CYCLES):
        following, enables, _ = simulator.step(states, ports, gates_of)
        if following == states:
            return enables, cycle
        states = following
    raise Unreadable(f"the idle block does not settle within {SETTLE_CYCLES} cycles")


def stall_gates(simulator, netlist, flops):
    """Each gate's enable with the stall set, the resets released and every other state unknown."""
    synchronizers = reset_synchronizers(netlist, flops, RESET_PORTS)
    stall = [name for name in flops if STALL_FLOP.match(name)]
    if len(stall) != 1:
        raise Unreadable(f"{len(stall)} stall flops match {STALL_FLOP.pattern}")
    values = {port: X for port in netlist.inputs}
    values.update({"scan_en": 0, "test_mode": 0, "rst_n": 1, "presetn": 1})
    # Every flop has a QN output only, so QN is the inverse of the register.
    for name in flops:
        cell, pins = netlist.instances[name]
        values[pins["QN"]] = 1 if name in synchronizers else (0 if name in stall else X)
    simulator.settle(values)
    enables = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.clock_gate:
            enables[name] = values.get(pins["ENA"], X)
    return enables, stall[0]


# ============================================================================
# Activity
# ============================================================================

def read_activity(path):
    """{pin or port: (transitions per second, duty)} from the sign-off run's annotation."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path, errors="replace") as text:
        for line in text:
            found = pattern.match(line.rstrip("\n"))
            if found:
                activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
            elif line.startswith("set "):
                raise Unreadable(f"{path}: unparsed line {line[:80]!r}")
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def write_activity(path, activity, netlist, nets, gates, clock_ports):
    """Writes one scenario: pins on the clock network follow their gates, every
    other pin and input port is held static. gates None keeps the workload."""
    groups = defaultdict(list)
    for name, (density, duty) in activity.items():
        if name in netlist.outputs:
            continue
        if name in netlist.inputs:
            if gates is not None and name not in clock_ports:
                density = 0.0
            groups[("ports", density, duty)].append(name)
            continue
        instance, _, pin = name.rpartition(".")
        if instance not in netlist.instances:
            raise Unreadable(f"activity names {name}, which the netlist lacks")
        if gates is not None:
            net = netlist.instances[instance][1].get(pin)
            if net in nets:
                root, upstream = nets[net]
                states = [gates[gate] for gate in upstream]
                if 0 in states:
                    density, duty = 0.0, 0.0
                elif all(state == 1 for state in states):
                    density, duty = activity[root]
            else:
                density = 0.0
        groups[("pins", density, duty)].append(f"{instance}/{pin}")
    with open(path, "w") as text:
        for (kind, density, duty), names in sorted(groups.items()):
            text.write(f"{kind} {density / 1e9:.6g} {duty:.6g} {' '.join(names)}\n")


def prepare(options):
    cells = read_liberty(options.liberty)
    netlist = read_netlist(options.netlist, cells)
    activity = read_activity(options.activity)
    nets, clock_cells, stray = clock_network(netlist)
    if stray:
        raise Unreadable(f"{len(stray)} pins on clock nets are no clock pins, such as {stray[0]}")

    flops = sorted(name for name, (cell, _) in netlist.instances.items() if cell.flop)
    gates_of = {}
    for name, (cell, pins) in netlist.instances.items():
        clock = pins.get("CLK") if cell.flop else pins.get("clk") if cell.memory else None
        if clock in nets:
            gates_of[name] = nets[clock][1]
    missing = [name for name in flops if name not in gates_of]
    if missing:
        raise Unreadable(f"{len(missing)} flops have no clock from a port, such as {missing[0]}")

    simulator = Simulator(netlist)
    idle, cycles = idle_gates(simulator, netlist, gates_of)
    stall, stall_flop = stall_gates(simulator, netlist, flops)
    scenarios = {"workload": None, "stall": stall, "stall_open": {gate: 1 for gate in stall},
                 "idle": idle, "idle_open": {gate: 1 for gate in idle}}
    for scenario, gates in scenarios.items():
        write_activity(f"{options.work}/{scenario}.activity", activity, netlist, nets, gates, CLOCK_PORTS)
    with open(f"{options.work}/cases", "w") as text:
        text.write(" ".join(scenarios) + "\n")

    weights = attribute(netlist, clock_cells)
    units = defaultdict(lambda: {"flops": 0, "gated": 0})
    for name in flops:
        unit = max(weights[name], key=weights[name].get)
        units[unit]["flops"] += 1
        units[unit]["gated"] += bool(gates_of[name])
    summary = {
        "netlist": options.netlist,
        "flops": len(flops),
        "gated_flops": sum(bool(gates_of[name]) for name in flops),
        "macros": {name: bool(path) for name, path in gates_of.items() if name not in flops},
        "clock_cells": sorted(clock_cells),
        "gate_masters": sorted({netlist.instances[name][0].name for name in clock_cells
                                if netlist.instances[name][0].clock_gate}),
        "gated_by": Counter(gate for name in flops for gate in gates_of[name]),
        "flop_names": flops,
        "idle_cycles": cycles,
        "stall_flop": stall_flop,
        "gates": {"stall": stall, "idle": idle},
        "units": units,
        "weights": weights,
        "pins": len(activity),
    }
    with open(f"{options.work}/analysis.json", "w") as text:
        json.dump(summary, text)
    print(f"{len(flops)} flops, {summary['gated_flops']} behind gates; gates closed when stalled "
          f"{sum(value == 0 for value in stall.values())}, when idle {sum(value == 0 for value in idle.values())} "
          f"of {len(idle)} (idle settled after {cycles} cycles)")
    return 0


# ============================================================================
# Report
# ============================================================================

def read_instances(path):
    table = {}
    with open(path, errors="replace") as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}: unknown header {header}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}: unparsed line {line[:80]!r}")
            table[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return table


def read_scenario(path):
    with open(path) as text:
        rows = json.load(text)
    if not rows:
        raise Unreadable(f"{path}: no instance")
    return {row["name"].replace("\\", ""): (row["internal"], row["switching"], row["leakage"], row["total"]) for row in rows}


def layout_of(options, signoff):
    """Names the layout commit where the run judged the hand-off layout as it is now."""
    with open(options.handoff_def, "rb") as text:
        digest = hashlib.sha256(text.read()).hexdigest()
    judged = [value for path, value in signoff["inputs"].items() if path.endswith("final.def")]
    if digest in judged:
        return f"layout of commit {options.commit}"
    return f"not the layout now in {options.handoff_def}"


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def write(options):
    with open(f"{options.work}/analysis.json") as text:
        analysis = json.load(text)
    with open(options.signoff_report) as text:
        signoff = json.load(text)
    with open(options.limits, "rb") as text:
        macro_mw = tomllib.load(text)["power"]["macro_mw"]
    table = read_instances(options.instances)
    scenarios = {name: read_scenario(f"{options.work}/{name}.json") for name in SCENARIOS}
    figures = {name: figure["value"] for name, figure in signoff["checks"]["power"]["figures"].items()}
    check = {item["name"]: item["text"] for item in signoff["checks"]["power"]["items"]}
    weights = analysis["weights"]
    clock_cells = set(analysis["clock_cells"])
    failures = []

    # every instance of the netlist has its row
    missing = [name for name in weights if name not in table]
    extra = [name for name, row in table.items() if name not in weights and row[4] > 0]
    if missing or extra:
        failures.append(f"the power table and the netlist differ: {len(missing)} instances without a row, "
                        f"{len(extra)} rows with power and no instance")

    # sums by unit and store
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    macros = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0.0])
    shared = 0.0
    for name, (cell, internal, switching, leakage, total) in table.items():
        if name not in weights:
            continue
        if cell in macro_mw:
            row = macros[unit_of(name)]
            for index, value in enumerate((internal, switching, leakage, total)):
                row[index] += value
            row[4] += 1
            row[5] += macro_mw[cell]
            continue
        if len(weights[name]) > 1:
            shared += total
        for unit, weight in weights[name].items():
            row = units[unit]
            for index, value in enumerate((internal, switching, leakage, total)):
                row[index] += weight * value
            row[4] += weight
    cell_total = [sum(row[index] for row in units.values()) for index in range(4)]
    macro_total = [sum(row[index] for row in macros.values()) for index in range(4)]
    macro_count = sum(row[4] for row in macros.values())
    added_mw = sum(row[5] for row in macros.values())

    total_w = cell_total[3] + macro_total[3] + added_mw / 1e3
    for label, ours, theirs in (("total", total_w * 1e3, figures["power_mw"]),
                                ("leakage", (cell_total[2] + macro_total[2]) * 1e3, figures["leakage_power_mw"]),
                                ("macros", macro_total[3] * 1e3 + added_mw, figures["macro_power_mw"])):
        if abs(ours - theirs) > 0.005 * theirs + 1e-3:
            failures.append(f"the instance sums give {ours:.3f} mW {label}, the sign-off run {theirs:.3f} mW")

    lines = [f"# generated by scripts/power_report.py from sign-off run {options.run}, {layout_of(options, signoff)}", ""]
    lines.append(f"Netlist            {analysis['netlist']}")
    lines.append(f"Sign-off power     {check['total']}")
    lines.append(f"Workload           {figures['workload_ns']:.1f} ns, {figures['workload_energy_nj']:.1f} nJ, "
                 f"activity of {check['annotated']}")
    lines.append("")

    # totals
    lines += ["=" * 78, "1 Totals of the sustained workload", "=" * 78, ""]
    per_macro = ", ".join(f"{value} mW" for value in macro_mw.values())
    lines.append("Standard cells and macros are summed from the sign-off run's power of each instance.")
    lines.append(f"The SRAM figure added per macro is the statement of work's assumption of {per_macro}, which")
    lines.append("the sign-off command adds to the Liberty power of the fakeram view, so both are estimates.")
    lines.append("")
    lines.append(f"{'Part':<40} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}  mW")
    lines.append(f"{'Standard cells':<40} " + " ".join(milliwatts(value) for value in cell_total))
    lines.append(f"{'Macros, Liberty view (estimate)':<40} " + " ".join(milliwatts(value) for value in macro_total))
    lines.append(f"{f'Macros, {macro_count} x {per_macro} (estimate)':<40} {'':>9} {'':>9} {'':>9} "
                 f"{added_mw:9.3f}")
    lines.append(f"{'Block':<40} {'':>9} {'':>9} {milliwatts(cell_total[2] + macro_total[2])} "
                 f"{total_w * 1e3:9.3f}")
    lines.append(f"{'Sign-off figure power_mw':<40} {'':>9} {'':>9} {figures['leakage_power_mw']:9.3f} "
                 f"{figures['power_mw']:9.3f}")
    lines.append("")

    # units
    lines += ["=" * 78, "2 Standard-cell power by unit", "=" * 78, ""]
    lines.append("Flops, gates and named cells count to the unit in their instance name. A cell that")
    lines.append("synthesis left unnamed counts to the units of the flops, macros, gate enables and ports")
    lines.append("that it feeds, split evenly where it feeds several; such shared cells carry")
    lines.append(f"{shared * 1e3:.3f} mW. The clock network holds the tree buffers and the clock gates.")
    lines.append("")
    lines.append(f"{'Unit':<44} {'Flops':>6} {'Gated':>7} {'Internal':>9} {'Switching':>9} "
                 f"{'Leakage':>9} {'Total':>9} {'Share':>6}")
    flop_units = analysis["units"]
    for unit, row in sorted(units.items(), key=lambda item: unit_order(item[0])):
        flops = flop_units.get(unit, {"flops": 0, "gated": 0})
        if row[3] == 0 and not flops["flops"]:
            continue
        gated = f"{100.0 * flops['gated'] / flops['flops']:6.1f}%" if flops["flops"] else f"{'':>7}"
        lines.append(f"{unit:<44} {flops['flops']:>6} {gated} " + " ".join(milliwatts(value) for value in row[:4])
                     + f" {100.0 * row[3] / cell_total[3]:5.1f}%")
    lines.append(f"{'Standard cells':<44} {analysis['flops']:>6} "
                 f"{100.0 * analysis['gated_flops'] / analysis['flops']:6.1f}% "
                 + " ".join(milliwatts(value) for value in cell_total) + " 100.0%")
    lines.append("")

    # clock network
    lines += ["=" * 78, "3 Clock network", "=" * 78, ""]
    buffers = [0.0, 0.0, 0.0, 0.0, 0]
    gates = [0.0, 0.0, 0.0, 0.0, 0]
    gate_masters = set(analysis["gate_masters"])
    for name in clock_cells & table.keys():
        cell, *values = table[name]
        row = gates if cell in gate_masters else buffers
        for index, value in enumerate(values):
            row[index] += value
        row[4] += 1
    lines.append(f"{'Part':<40} {'Cells':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}  mW")
    lines.append(f"{'Tree buffers and inverters':<40} {buffers[4]:>6} " + " ".join(milliwatts(value) for value in buffers[:4]))
    lines.append(f"{'Clock gates':<40} {gates[4]:>6} " + " ".join(milliwatts(value) for value in gates[:4]))
    lines.append(f"{'Clock network':<40} {buffers[4] + gates[4]:>6} "
                 + " ".join(milliwatts(buffers[index] + gates[index]) for index in range(4)))
    lines.append(f"{'Sign-off figure clock_power_mw':<40} {'':>6} {'':>9} {'':>9} {'':>9} {figures['clock_power_mw']:9.3f}")
    lines.append("")
    lines.append("The clock pins of flops and macros are part of their own internal power, which the")
    lines.append("per-instance figures do not split by pin.")
    lines.append("")

    # macros
    lines += ["=" * 78, "4 Macros (estimates)", "=" * 78, ""]
    lines.append("Liberty power comes from the kit's fakeram abstract view at the workload's activity.")
    lines.append("")
    lines.append(f"{'Store':<28} {'Macros':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>9} "
                 f"{'Liberty':>9} {'Added':>9} {'Total':>9}  mW")
    for store, row in sorted(macros.items()):
        lines.append(f"{store:<28} {row[4]:>6} " + " ".join(milliwatts(value) for value in row[:4])
                     + f" {row[5]:9.3f} {row[3] * 1e3 + row[5]:9.3f}")
    lines.append(f"{'All macros':<28} {macro_count:>6} " + " ".join(milliwatts(value) for value in macro_total)
                 + f" {added_mw:9.3f} {macro_total[3] * 1e3 + added_mw:9.3f}")
    gated_macros = sum(analysis["macros"].values())
    lines.append("")
    lines.append(f"Macros clocked through a gate: {gated_macros} of {len(analysis['macros'])}.")
    lines.append("")

    # leakage
    lines += ["=" * 78, "5 Leakage", "=" * 78, ""]
    lines.append(f"{'Part':<40} {'Leakage':>9}  mW")
    lines.append(f"{'Standard cells':<40} {milliwatts(cell_total[2])}")
    lines.append(f"{'Macros, fakeram view (estimate)':<40} {milliwatts(macro_total[2])}")
    lines.append(f"{'Block':<40} {milliwatts(cell_total[2] + macro_total[2])}")
    lines.append("")

    # gating cases
    lines += ["=" * 78, "6 Clock gating", "=" * 78, ""]
    lines.append(f"Flops whose clock pin is driven through a clock gate: {analysis['gated_flops']} of "
                 f"{analysis['flops']} ({100.0 * analysis['gated_flops'] / analysis['flops']:.1f}%).")
    lines.append("")
    lines.append("Gate enables come from a three-valued simulation of the netlist. In the stalled case the")
    lines.append(f"stall flop ({analysis['stall_flop']}) is set, the resets are released and every other")
    lines.append("register is unknown, so a gate counts as closed only where the stall alone closes it. In")
    lines.append("the idle case the block runs from reset with no sample, no APB access and llr_ready high")
    lines.append(f"until no register changes, which takes {analysis['idle_cycles']} cycles.")
    lines.append("")
    lines.append("Each case is then computed by report_power of the place-and-route tool on the sign-off")
    lines.append("run's netlist and TT parasitics. The workload case keeps the sign-off activity. In the")
    lines.append("other cases every data pin and input port is static. A clock pin behind a closed gate is")
    lines.append("static, one behind open gates runs at the full clock rate, and one behind a gate of")
    lines.append("unknown state keeps its workload activity. The open cases hold every gate open, as the")
    lines.append("same registers would run without gating (the hold multiplexers that this needs are not")
    lines.append("counted). The SRAMs count with their Liberty view alone, because the statement's 3.5 mW")
    lines.append("is a figure for an active SRAM. Every figure of these cases is an estimate.")
    lines.append("")
    lines.append(f"{'Gates in state':<14} {'Closed':>7} {'Open':>7} {'Unknown':>8} {'Flops behind closed':>20}")
    for scenario in ("stall", "idle"):
        states = analysis["gates"][scenario]
        behind = sum(analysis["gated_by"].get(gate, 0) for gate, state in states.items() if state == 0)
        lines.append(f"{scenario:<14} {sum(v == 0 for v in states.values()):>7} "
                     f"{sum(v == 1 for v in states.values()):>7} {sum(v is None for v in states.values()):>8} "
                     f"{behind:>20}")
    lines.append("")
    flop_names = set(analysis["flop_names"])
    lines.append("The rows below give the power of each case by part. Cells is the sum of the clock network,")
    lines.append("flops and logic. Macros is the fakeram view alone, which charges every clock edge at the")
    lines.append("same energy whether ce_in is set or not, so it overstates an ungated SRAM's power and is")
    lines.append("left out of the savings.")
    lines.append("")
    lines.append(f"{'Case':<12} {'Clock net':>9} {'Flops':>9} {'Logic':>9} {'Cells':>9} {'Macros':>9} "
                 f"{'Leakage':>9} {'Total':>9}  mW")
    cells = {}
    totals = {}
    for scenario in SCENARIOS:
        power = scenarios[scenario]
        missing = [name for name in weights if name not in power]
        if missing:
            failures.append(f"{scenario}: {len(missing)} instances have no power, such as {missing[0]}")
            continue
        parts = [0.0, 0.0, 0.0, 0.0, 0.0]
        for name, (internal, switching, leakage, total) in power.items():
            cell = table[name][0] if name in table else ""
            index = 0 if name in clock_cells else 1 if name in flop_names else 3 if cell in macro_mw else 2
            parts[index] += total
            parts[4] += leakage
        cells[scenario] = sum(parts[:3])
        totals[scenario] = cells[scenario] + parts[3]
        lines.append(f"{scenario:<12} " + " ".join(milliwatts(value) for value in parts[:3])
                     + f" {milliwatts(cells[scenario])} {milliwatts(parts[3])} {milliwatts(parts[4])} "
                     + milliwatts(totals[scenario]))
    lines.append("")
    if len(totals) == len(SCENARIOS):
        signoff_cells = (figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]) / 1e3
        if abs(totals["workload"] - signoff_cells) > 0.01 * signoff_cells:
            failures.append(f"report_power gives {totals['workload'] * 1e3:.3f} mW for the workload, "
                            f"the sign-off run {signoff_cells * 1e3:.3f} mW without the added SRAM figure")
        lines.append(f"The workload case gives {totals['workload'] * 1e3:.3f} mW, against {signoff_cells * 1e3:.3f} mW "
                     "in the sign-off run without the added SRAM figure.")
        for scenario, state in (("stall", "stalled"), ("idle", "idle")):
            saved = cells[f"{scenario}_open"] - cells[scenario]
            lines.append(f"When {state}, gating saves {saved * 1e3:.3f} mW of standard-cell power, "
                         f"{100.0 * saved / cells[f'{scenario}_open']:.0f}% of the ungated {cells[f'{scenario}_open'] * 1e3:.3f} mW.")
        lines.append("")

    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append(f"POWER REPORT {'FAIL' if failures else 'PASS'}")
    with open(options.output, "w") as text:
        text.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL  power/{failure}")
    print(f"{total_w * 1e3:.2f} mW, {figures['power_mw']:.2f} mW in the sign-off run; "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Power by unit and the clock-gating estimates.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="netlist analysis and the scenarios' activity")
    first.add_argument("--netlist", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--activity", required=True)
    first.add_argument("--work", required=True)
    second = commands.add_parser("write", help="the report")
    second.add_argument("--work", required=True)
    second.add_argument("--instances", required=True)
    second.add_argument("--signoff-report", required=True)
    second.add_argument("--limits", required=True)
    second.add_argument("--run", required=True, help="sign-off run named on the first line")
    second.add_argument("--handoff-def", required=True, help="hand-off layout, compared with the run's")
    second.add_argument("--commit", required=True, help="commit of the hand-off layout")
    second.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    try:
        return prepare(options) if options.command == "prepare" else write(options)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"FAIL  power/{options.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
