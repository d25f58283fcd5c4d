#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_levels.py
# Power of the engine and top levels by unit and kind
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

from gate_netlist import Unreadable, read_liberty, read_netlist
from power_report import ENGINE_UNITS, TOP_UNITS

CLOCK_PORTS = ("clk", "pclk")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj")

# Sums are compared to the sign-off figures to this much, the last digit
# that the reports print.
TOLERANCE_MW = 0.001
SAVING_SHARE = 0.10

KINDS = {
    "flops":           "Flops",
    "logic":           "Logic",
    "clock_tree":      "Clock tree buffers and inverters",
    "clock_gates":     "Clock gates",
    "hold_functional": "Hold buffers, functional paths",
    "hold_scan":       "Hold buffers, scan links",
    "setup":           "Setup repair buffers",
    "electrical":      "Slew, capacitance, fanout, wire buffers",
    "scan_enable":     "Scan-enable tree",
    "ports":           "Port buffers",
    "channels":        "Channel buffers (level table, crossings)",
    "other_buffers":   "Other buffers",
}
CLOCK_KINDS = ("clock_tree", "clock_gates")
BUFFER_KINDS = ("hold_functional", "hold_scan", "setup", "electrical", "scan_enable", "ports", "channels",
                "other_buffers")

# Names that the layout steps give the buffers they insert. A hold buffer
# is then told apart by what it drives.
BUFFER_NAMES = (
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(rebuffer|split)\d+$"), "setup"),
    (re.compile(r"^(load_slew|max_length|max_cap|max_fanout|fanout|wire)\d+$"), "electrical"),
    (re.compile(r"^scan_en_buffer_"), "scan_enable"),
    (re.compile(r"^(input|output)\d+$|^port_buffer_"), "ports"),
    (re.compile(r"^(level_buffer|crossing_buffer|crossing_launch)_"), "channels"),
)

LEVELS = {
    "engine": {
        "units": ENGINE_UNITS,
        "default": "control and delay line",
        "ports": ((r"llr_(value|valid)", "LLR unit"), (r"llr_", "control and delay line"), (r"scan_out", "scan")),
    },
    "top": {
        "units": TOP_UNITS,
        "default": "top level",
        "ports": ((r"llr_", "output unit"), (r"smp_", "input writer"), (r"p", "registers and APB"),
                  (r"scan_out", "scan")),
    },
}
UNIT_ORDER = [*ENGINE_UNITS.values(), "control and delay line", "sample buffer", "reliability store",
              "output unit", "input writer", "sequencer", "registers and APB", "reset synchronizers",
              "top level", "engine channels", "scan", "other outputs", "feeding nothing", "clock network"]


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def floor_cents(value):
    return math.floor(value * 100.0 + 1e-6) / 100.0


# ============================================================================
# Inputs
# ============================================================================

def read_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in W, each instance once."""
    table = {}
    with open(path, errors="replace") as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Unreadable(f"{path}: header {header}, not {POWER_HEADER}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line {line[:80]!r}") from None
            if fields[0] in table:
                raise Unreadable(f"{path}:{number}: {fields[0]} has a second row")
            table[fields[0]] = (fields[1], *values)
    if not table:
        raise Unreadable(f"{path}: no instance")
    return table


def read_power_check(path):
    with open(path) as text:
        signoff = json.load(text)
    power = signoff.get("checks", {}).get("power")
    if not power or "figures" not in power or "items" not in power:
        raise Unreadable(f"{path}: no power check")
    figures = {}
    for name in FIGURES:
        if name not in power["figures"]:
            raise Unreadable(f"{path}: the power check has no figure {name}")
        figures[name] = float(power["figures"][name]["value"])
    items = {item["name"]: item["text"] for item in power["items"]}
    for name in ("total", "annotated"):
        if name not in items:
            raise Unreadable(f"{path}: the power check has no item {name}")
    found = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", items["total"])
    if not found:
        raise Unreadable(f"{path}: unparsed power item {items['total']!r}")
    return signoff, figures, items, {"run": found[1], "mode": found[2], "corner": found[3]}


def macro_figures(config):
    """Added power per SRAM from the configuration and the limits it includes."""
    with open(config, "rb") as text:
        settings = tomllib.load(text)
    found = dict(settings.get("power", {}).get("macro_mw", {}))
    if "include" in settings:
        with open(settings["include"], "rb") as text:
            found = {**tomllib.load(text).get("power", {}).get("macro_mw", {}), **found}
    return found


def power_goals(config):
    """The power_mw goals of a configuration and of the limits it includes."""
    with open(config, "rb") as text:
        settings = tomllib.load(text)
    goals = list(settings.get("goal", []))
    if "include" in settings:
        with open(settings["include"], "rb") as text:
            goals += tomllib.load(text).get("goal", [])
    return [float(goal["max"]) for goal in goals if goal.get("figure") == "power_mw" and "max" in goal]


def layout_judged(signoff, layout_def):
    """True where the run judged the hand-off layout as it is now."""
    with open(layout_def, "rb") as text:
        digest = hashlib.sha256(text.read()).hexdigest()
    return any(path.endswith("final.def") and value == digest for path, value in signoff["inputs"].items())


# ============================================================================
# Netlist analysis
# ============================================================================

def clock_network(netlist, blocks):
    """Buffers, inverters and gates on the nets from the clock ports, and
    pins on those nets that take no clock."""
    nets = set()
    cells = set()
    stray = []
    queue = [port for port in CLOCK_PORTS if port in netlist.inputs]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.passes() is not None:
                cells.add(name)
                queue += [pins[output] for output in cell.outputs() if output in pins]
            elif cell.clock_gate and pin == "CLK":
                cells.add(name)
                queue.append(pins["GCLK"])
            elif not ((cell.flop and pin == "CLK") or (cell.memory and pin == "clk")
                      or (name in blocks and pin in CLOCK_PORTS)):
                stray.append(f"{name}/{pin}")
    return cells, stray


def sinks_of(netlist, start, blocks):
    """What a buffer drives through buffers and inverters: scan inputs (SI
    pins of scan flops, scan inputs of blocks, scan outputs), SRAM pins,
    flop data pins, or other pins and ports."""
    stack = [start]
    seen = {start}
    sinks = set()
    while stack:
        cell, pins = netlist.instances[stack.pop()]
        for output in cell.outputs():
            net = pins.get(output)
            if net in netlist.outputs:
                sinks.add("scan" if net.startswith("scan_out") else "other")
            for load, pin in netlist.loads.get(net, []):
                load_cell = netlist.instances[load][0]
                if load_cell.passes() is not None:
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                elif (load_cell.flop and pin == "SI") or (load in blocks and pin.startswith("scan_in")):
                    sinks.add("scan")
                elif load_cell.memory:
                    sinks.add("sram")
                elif load_cell.flop and pin == "D":
                    sinks.add("data")
                else:
                    sinks.add("other")
    return sinks


def buffer_kind(netlist, name, cell, pins, blocks):
    for pattern, kind in BUFFER_NAMES:
        if pattern.match(name):
            if kind == "hold":
                return "hold_scan" if sinks_of(netlist, name, blocks) == {"scan"} else "hold_functional"
            return kind
    if cell.passes() == 1:
        return "logic"

    # a buffer whose name tells nothing, by its nets
    nets = set(pins.values())
    if nets & (netlist.inputs | netlist.outputs):
        return "ports"
    return "other_buffers"


def kinds_of(netlist, clock_cells, blocks):
    kinds = {}
    for name, (cell, pins) in netlist.instances.items():
        if name in blocks:
            kinds[name] = "block"
        elif cell.memory:
            kinds[name] = "macro"
        elif name in clock_cells:
            kinds[name] = "clock_gates" if cell.clock_gate else "clock_tree"
        elif cell.flop:
            kinds[name] = "flops"
        elif cell.passes() is not None:
            kinds[name] = buffer_kind(netlist, name, cell, pins, blocks)
        else:
            kinds[name] = "logic"
    return kinds


def attribute(netlist, level, kinds):
    """{instance: {unit: weight}}. Flops, macros and cells named in a unit
    count to it. Every other cell counts to the units of the cells and ports
    that it feeds, split evenly where it feeds several."""
    setting = LEVELS[level]

    def named_unit(name):
        return setting["units"].get(name.split(".")[0], setting["default"])

    def port_unit(port):
        for pattern, unit in setting["ports"]:
            if re.match(pattern, port):
                return unit
        return "other outputs"

    own = {}
    for name, (cell, _) in netlist.instances.items():
        kind = kinds[name]
        if kind in CLOCK_KINDS:
            own[name] = "clock network"
        elif kind in ("hold_scan", "scan_enable"):
            own[name] = "scan"
        elif kind == "block":
            own[name] = "engine channels"
        elif "." in name or kind in ("flops", "macro"):
            own[name] = named_unit(name)

    # The logic of a gate's enable counts to the gate's unit, though the gate
    # itself is part of the clock network.
    as_load = dict(own)
    for name in own:
        if netlist.instances[name][0].clock_gate:
            as_load[name] = named_unit(name)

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
                    units |= {as_load[load]} if load in own else reached.get(load, set())
                reached[name] = frozenset(units or {"feeding nothing"})
                path.discard(name)
                stack.pop()
    weights = {name: {unit: 1.0} for name, unit in own.items()}
    for name, units in reached.items():
        weights[name] = {unit: 1.0 / len(units) for unit in units}
    return weights


def analyse(options):
    signoff, figures, items, run = read_power_check(options.report)
    table = read_table(options.instances)
    macro_mw = macro_figures(options.config)
    cells = read_liberty(options.liberty)
    netlist = read_netlist(options.netlist, cells)
    block_master = options.block or ""
    blocks = {name for name, (cell, _) in netlist.instances.items() if cell.name == block_master}
    failures = []

    # every instance counted once
    missing = [name for name in netlist.instances if name not in table]
    if missing:
        failures.append(f"{len(missing)} instances of the netlist have no row in the power table, "
                        f"such as {missing[0]}")
    fill = [name for name in table if name not in netlist.instances]
    powered = [name for name in fill if table[name][4] != 0.0 or not FILL_CELL.match(table[name][0])]
    if powered:
        failures.append(f"{len(powered)} rows of the power table are neither netlist instances nor unpowered "
                        f"fill, decap or tap cells, such as {powered[0]} ({table[powered[0]][0]})")
    odd_blocks = [name for name in blocks if table.get(name, ("", 0, 0, 0, 0))[4] != 0.0]
    if odd_blocks:
        failures.append(f"the power table gives {odd_blocks[0]} its own power")
    if run["mode"] != "func" or run["corner"] != "TT":
        failures.append(f"the sign-off power is of mode {run['mode']}, corner {run['corner']}, not func and TT")

    clock_cells, stray = clock_network(netlist, blocks)
    if stray:
        failures.append(f"{len(stray)} pins on clock nets take no clock, such as {stray[0]}")
    kinds = kinds_of(netlist, clock_cells, blocks)
    weights = attribute(netlist, options.level, kinds)

    # sums by kind and by unit
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0]))
    flops = defaultdict(int)
    macros = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    other_buffers = []
    holds = defaultdict(lambda: [0, 0.0])
    unknown_macros = set()
    for name, kind in kinds.items():
        if name not in table:
            continue
        cell, *values = table[name]
        if kind == "block":
            continue
        if kind == "macro":
            unit = max(weights[name], key=weights[name].get)
            row = macros[unit]
            row[0] += 1
            for index, value in enumerate(values):
                row[index + 1] += value
            if cell not in macro_mw:
                unknown_macros.add(cell)
            row[5] += macro_mw.get(cell, 0.0)
            continue
        row = by_kind[kind]
        row[0] += 1
        for index, value in enumerate(values):
            row[index + 1] += value
        if kind == "flops":
            flops[max(weights[name], key=weights[name].get)] += 1
        if kind == "other_buffers":
            other_buffers.append(name)
        if kind == "hold_functional":
            sinks = sinks_of(netlist, name, blocks) - {"scan"}
            drives = "SRAM inputs" if sinks == {"sram"} else "flop data pins" if sinks == {"data"} \
                else "logic, or several kinds of pin"
            holds[drives][0] += 1
            holds[drives][1] += values[3]
        for unit, weight in weights[name].items():
            row = by_unit[unit][kind]
            row[0] += weight
            for index, value in enumerate(values):
                row[index + 1] += weight * value
    counted = sum(row[0] for row in by_kind.values()) + sum(row[0] for row in macros.values()) + len(blocks) + len(fill)
    if counted != len(table):
        failures.append(f"{counted} instances are counted, the power table has {len(table)} rows")
    if unknown_macros:
        failures.append(f"no added power is configured for the macro {sorted(unknown_macros)[0]}")

    # the sums against the sign-off figures
    table_mw = sum(row[4] for row in table.values()) * 1e3
    cells_mw = sum(row[4] for row in by_kind.values()) * 1e3
    liberty_mw = sum(row[4] for row in macros.values()) * 1e3
    added_mw = sum(row[5] for row in macros.values())
    parts_mw = (figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"])
    blocks_mw = figures["power_mw"] - table_mw - added_mw if blocks else 0.0
    for label, ours, theirs in (
            ("rows of the power table", table_mw, parts_mw),
            ("standard cells and SRAMs", cells_mw + liberty_mw, parts_mw),
            ("SRAMs and blocks" if blocks else "SRAMs", liberty_mw + added_mw + blocks_mw, figures["macro_power_mw"])):
        if abs(ours - theirs) > TOLERANCE_MW:
            failures.append(f"the {label} add up to {ours:.4f} mW, the sign-off figures to {theirs:.4f} mW")
    for label, kinds_summed, figure in (("the clock network", CLOCK_KINDS, "clock_power_mw"),
                                        ("the flops", ("flops",), "sequential_power_mw")):
        ours = sum(by_kind[kind][4] for kind in kinds_summed) * 1e3
        if abs(ours - figures[figure]) > TOLERANCE_MW:
            failures.append(f"{label} add up to {ours:.4f} mW, the sign-off's {figure} is {figures[figure]:.4f} mW")
    if not blocks and abs(table_mw + added_mw - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"the instances add up to {table_mw + added_mw:.4f} mW with the SRAM figures, "
                        f"power_mw is {figures['power_mw']:.4f} mW")
    if blocks and blocks_mw <= 0.0:
        failures.append(f"power_mw leaves {blocks_mw:.4f} mW for {len(blocks)} blocks")

    for failure in failures:
        print(f"FAIL  power_levels/analyse {options.report}: {failure}")
    if failures:
        return 1
    summary = {
        "level": options.level,
        "name": signoff.get("name", ""),
        "top": signoff.get("top", ""),
        "run": options.run,
        "netlist": options.netlist,
        "layout_def": options.layout_def,
        "layout_judged": layout_judged(signoff, options.layout_def),
        "figures": figures,
        "total_text": items["total"],
        "annotated": items["annotated"],
        "workload": run,
        "notes": signoff["checks"]["power"].get("notes", []),
        "macro_mw": macro_mw,
        "instances": len(table),
        "fill": len(fill),
        "blocks": {"master": block_master, "count": len(blocks), "mw": blocks_mw},
        "kinds": by_kind,
        "units": by_unit,
        "flops": flops,
        "macros": macros,
        "other_buffers": sorted(other_buffers),
        "holds": holds,
    }
    with open(options.output, "w") as text:
        json.dump(summary, text, indent=1)
    print(f"{options.run}: {len(table)} instances, {cells_mw:.3f} mW of standard cells, "
          f"{liberty_mw + added_mw:.3f} mW of SRAMs, {blocks_mw:.3f} mW in {len(blocks)} blocks")
    return 0


# ============================================================================
# Report helpers
# ============================================================================

def load(path):
    with open(path) as text:
        level = json.load(text)
    for key in ("level", "figures", "kinds", "units", "flops", "macros", "blocks"):
        if key not in level:
            raise Unreadable(f"{path}: no {key}")
    return level


def kind_total(level, kind):
    return level["kinds"].get(kind, [0, 0.0, 0.0, 0.0, 0.0])


def cells_w(level):
    return sum(row[4] for row in level["kinds"].values())


def unit_rows(level):
    rows = {}
    for unit, kinds in level["units"].items():
        flop_w = kinds.get("flops", [0, 0, 0, 0, 0.0])[4]
        clock_w = sum(kinds.get(kind, [0, 0, 0, 0, 0.0])[4] for kind in CLOCK_KINDS)
        buffer_w = sum(kinds.get(kind, [0, 0, 0, 0, 0.0])[4] for kind in BUFFER_KINDS)
        total_w = sum(row[4] for row in kinds.values())
        rows[unit] = (level["flops"].get(unit, 0), flop_w, kinds.get("logic", [0, 0, 0, 0, 0.0])[4],
                      clock_w, buffer_w, total_w)
    return dict(sorted(rows.items(), key=lambda item: UNIT_ORDER.index(item[0])
                       if item[0] in UNIT_ORDER else len(UNIT_ORDER)))


def check_pair(engine, top, failures):
    """The top counts its engine copies at the engine run's power, on the same workload."""
    count = top["blocks"]["count"]
    if top["blocks"]["master"] != engine["top"]:
        failures.append(f"the top's blocks are {top['blocks']['master']!r}, the engine run signs off {engine['top']!r}")
    expected = count * engine["figures"]["power_mw"]
    if count == 0 or abs(top["blocks"]["mw"] - expected) > TOLERANCE_MW * count:
        failures.append(f"the top counts {top['blocks']['mw']:.4f} mW for {count} engine copies, "
                        f"{count} x the engine run's power_mw is {expected:.4f} mW")
    if engine["workload"] != top["workload"] or \
       abs(engine["figures"]["workload_ns"] - top["figures"]["workload_ns"]) > 1e-6:
        failures.append(f"the engine ran {engine['total_text']!r} over {engine['figures']['workload_ns']} ns, "
                        f"the top {top['total_text']!r} over {top['figures']['workload_ns']} ns")
    return count


def block_cells_mw(engine, top, copies):
    return copies * cells_w(engine) * 1e3 + cells_w(top) * 1e3


def header(script_line, engine, top, commit):
    if engine["layout_judged"] and top["layout_judged"]:
        layouts = f"layouts of commit {commit}"
    else:
        layouts = f"not the layouts now in {engine['layout_def']} and {top['layout_def']}"
    return [f"# generated by scripts/power_levels.py ({script_line}) from sign-off runs {engine['run']} "
            f"and {top['run']}, {layouts}", ""]


def section(lines, title):
    lines += ["=" * 78, title, "=" * 78, ""]


def kind_table(lines, level):
    total = cells_w(level)
    lines.append(f"{'Kind':<42} {'Cells':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>9} "
                 f"{'Total':>9} {'Share':>6}")
    for kind, label in KINDS.items():
        row = kind_total(level, kind)
        if kind in BUFFER_KINDS and kind != "other_buffers" and not row[0]:
            continue
        lines.append(f"{label:<42} {row[0]:>6} " + " ".join(milliwatts(value) for value in row[1:])
                     + f" {100.0 * row[4] / total:5.1f}%")
    sums = [sum(row[index] for row in level["kinds"].values()) for index in range(5)]
    lines.append(f"{'Standard cells':<42} {sums[0]:>6} " + " ".join(milliwatts(value) for value in sums[1:])
                 + " 100.0%")
    macros = [sum(row[index] for row in level["macros"].values()) for index in range(6)]
    per_macro = ", ".join(f"{value} mW" for value in level["macro_mw"].values())
    lines.append(f"{'SRAMs, Liberty view (estimate)':<42} {macros[0]:>6} "
                 + " ".join(milliwatts(value) for value in macros[1:5]))
    lines.append(f"{f'SRAMs, {per_macro} each (estimate)':<42} {'':>6} {'':>9} {'':>9} {'':>9} {macros[5]:9.3f}")
    total_mw = (sums[4] + macros[4]) * 1e3 + macros[5]
    if level["blocks"]["count"]:
        lines.append(f"{'Engine copies at the engine run power_mw':<42} {level['blocks']['count']:>6} "
                     f"{'':>9} {'':>9} {'':>9} {level['blocks']['mw']:9.3f}")
        total_mw += level["blocks"]["mw"]
    lines.append(f"{'Level':<42} {'':>6} {'':>9} {'':>9} {'':>9} {total_mw:9.3f}")
    lines.append("")


def unit_table(lines, level):
    total = cells_w(level)
    lines.append(f"{'Unit':<32} {'Flops':>6} {'Flops':>9} {'Logic':>9} {'Clock':>9} {'Buffers':>9} "
                 f"{'Total':>9} {'Share':>6}")
    for unit, (count, *values) in unit_rows(level).items():
        lines.append(f"{unit:<32} {count:>6} " + " ".join(milliwatts(value) for value in values)
                     + f" {100.0 * values[-1] / total:5.1f}%")
    sums = [sum(kind_total(level, kind)[4] for kind in kinds)
            for kinds in (("flops",), ("logic",), CLOCK_KINDS, BUFFER_KINDS)]
    lines.append(f"{'Standard cells':<32} {kind_total(level, 'flops')[0]:>6} "
                 + " ".join(milliwatts(value) for value in sums) + f" {milliwatts(total)} 100.0%")
    lines.append("")


def other_buffer_lines(lines, level, name):
    others = level.get("other_buffers", [])
    if others:
        shown = ", ".join(others[:8]) + (", ..." if len(others) > 8 else "")
        lines.append(f"The {name} holds {len(others)} buffers that fit no cause: {shown}.")
    else:
        lines.append(f"Every buffer of the {name} fits a cause above.")
    lines.append("")


def totals_table(lines, level, engine=None):
    figures = level["figures"]
    macro_rows = level["macros"].values()
    liberty = [sum(row[index] for row in macro_rows) for index in range(1, 5)]
    added = sum(row[5] for row in macro_rows)
    count = sum(row[0] for row in macro_rows)
    per_macro = ", ".join(f"{value} mW" for value in level["macro_mw"].values())
    sums = [sum(row[index] for row in level["kinds"].values()) for index in range(1, 5)]
    lines.append(f"{'Part':<42} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}  mW")
    lines.append(f"{'Standard cells':<42} " + " ".join(milliwatts(value) for value in sums))
    lines.append(f"{'SRAMs, Liberty view (estimate)':<42} " + " ".join(milliwatts(value) for value in liberty))
    lines.append(f"{f'SRAMs, {count} x {per_macro} (estimate)':<42} {'':>9} {'':>9} {'':>9} {added:9.3f}")
    total = (sums[3] + liberty[3]) * 1e3 + added
    if engine is not None:
        blocks = level["blocks"]
        label = f"Engine copies, {blocks['count']} x {engine['figures']['power_mw']:.3f} mW"
        lines.append(f"{label:<42} {'':>9} {'':>9} {'':>9} {blocks['mw']:9.3f}")
        total += blocks["mw"]
    lines.append(f"{'Level':<42} {'':>9} {'':>9} {'':>9} {total:9.3f}")
    lines.append(f"{'Sign-off figure power_mw':<42} {'':>9} {'':>9} {'':>9} {figures['power_mw']:9.3f}")
    lines.append(f"{'Sign-off figure macro_power_mw':<42} {'':>9} {'':>9} {'':>9} {figures['macro_power_mw']:9.3f}")
    lines.append("")
    cells = sum(row[0] for row in level["kinds"].values())
    blocks = f", {level['blocks']['count']} engine copies" if level["blocks"]["count"] else ""
    lines.append(f"The power table's {level['instances']} rows are {cells} standard cells, {count} SRAMs{blocks} and")
    lines.append(f"{level['fill']} fill, decap and tap cells, which draw no power.")
    lines.append("")


def macro_table(lines, levels):
    lines.append(f"{'Store':<30} {'SRAMs':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>9} "
                 f"{'Liberty':>9} {'Added':>9} {'Total':>9}  mW")
    for prefix, level in levels:
        for unit, row in sorted(level["macros"].items()):
            lines.append(f"{prefix + unit:<30} {row[0]:>6} " + " ".join(milliwatts(value) for value in row[1:5])
                         + f" {row[5]:9.3f} {row[4] * 1e3 + row[5]:9.3f}")
    lines.append("")


def caveats(lines, levels):
    lines.append("The sign-off power counts no glitches: its activity comes from a simulation without cell")
    lines.append("delays. The SRAM figures are estimates, the Liberty power of the kit's fakeram view and the")
    lines.append("statement of work's assumption per SRAM, which the sign-off command adds to it. The")
    lines.append("sign-off runs note:")
    lines.append("")
    for name, level in levels:
        for note in level.get("notes", []):
            lines.append(f"  {name}: {note}")
    lines.append("")


def unit_text(lines):
    lines.append("Flops, SRAMs and cells named in a unit count to it. A cell without a unit in its name, as")
    lines.append("synthesis and the repair steps leave most of them, counts to the units of the cells and")
    lines.append("ports that it feeds, split evenly where it feeds several, and the logic of a clock gate's")
    lines.append("enable to the gate's unit. The clock network, and the scan-enable tree with the hold")
    lines.append("buffers of scan links (scan), are units of their own. Buffers holds the buffers of")
    lines.append("section 3 outside the clock network. Columns are in mW.")
    lines.append("")


# ============================================================================
# Release 2.0
# ============================================================================

def derivative(options):
    engine = load(options.engine)
    top = load(options.top)
    failures = []
    copies = check_pair(engine, top, failures)

    engine_cells = cells_w(engine) * 1e3
    top_cells = cells_w(top) * 1e3
    block_cells = block_cells_mw(engine, top, copies)
    saving = SAVING_SHARE * block_cells
    engine_goal = engine["figures"]["power_mw"] - saving / copies
    top_goal = top["figures"]["power_mw"] - saving
    goals = []
    for label, config, derived in (("engine", options.engine_goals, engine_goal), ("top", options.top_goals, top_goal)):
        configured = power_goals(config)
        if not configured:
            failures.append(f"{config} has no power_mw goal")
        for value in configured:
            if value > floor_cents(derived) + 1e-9:
                failures.append(f"{config} allows the {label} {value:.2f} mW, above the derived "
                                f"{floor_cents(derived):.2f} mW")
        goals.append((label, config, derived, configured))

    lines = header("make derivative-power-report", engine, top, options.commit)
    lines.append(f"Engine netlist     {engine['netlist']}")
    lines.append(f"Top netlist        {top['netlist']}")
    lines.append(f"Engine sign-off    {engine['total_text']}")
    lines.append(f"Top sign-off       {top['total_text']}")
    lines.append(f"Workload           {engine['figures']['workload_ns']:.1f} ns")
    lines.append(f"Engine activity    {engine['annotated']}")
    lines.append(f"Top activity       {top['annotated']}")
    lines.append("")

    section(lines, "1 Totals of the sustained workload")
    lines.append("Each level is summed from its sign-off run's power of each instance. The engine is")
    lines.append("signed off in the top's bench, so its power is that of copy 0 on the top's workload, and")
    lines.append(f"the top counts each of its {copies} engine copies at the engine run's power_mw.")
    lines.append("")
    lines.append("Engine")
    lines.append("")
    totals_table(lines, engine)
    lines.append("Top")
    lines.append("")
    totals_table(lines, top, engine)

    section(lines, "2 Block standard-cell power and the goals of release 2.1")
    lines.append(f"The block's standard-cell power is that of {copies} engines and the top's own cells, from the")
    lines.append("rows of section 1. Release 2.1 is to save 10% of it with the SRAM estimates unchanged.")
    lines.append("The whole saving is planned in the engines, so each engine's power_mw goal is 2.0's less a")
    lines.append(f"{'third' if copies == 3 else f'1/{copies}'} of the saving, and the top's, which counts the "
                 "copies at the engine run's power, is")
    lines.append("2.0's less the whole saving. The goals in the configurations must not exceed these figures")
    lines.append("rounded down to 0.01 mW.")
    lines.append("")
    lines.append(f"{'Figure':<52} {'mW':>10}")
    lines.append(f"{'Engine standard cells (engine run)':<52} {engine_cells:10.3f}")
    lines.append(f"{'Top standard cells (top run)':<52} {top_cells:10.3f}")
    lines.append(f"{f'Block standard cells, {copies} x engine + top':<52} {block_cells:10.3f}")
    lines.append(f"{f'Saving of release 2.1, {100 * SAVING_SHARE:.0f}% of the block':<52} {saving:10.3f}")
    lines.append(f"{'Engine power_mw of release 2.0':<52} {engine['figures']['power_mw']:10.3f}")
    lines.append(f"{f'Engine goal, 2.0 less saving / {copies}':<52} {engine_goal:10.3f}")
    lines.append(f"{'Top power_mw of release 2.0':<52} {top['figures']['power_mw']:10.3f}")
    lines.append(f"{'Top goal, 2.0 less saving':<52} {top_goal:10.3f}")
    lines.append("")
    for label, config, derived, configured in goals:
        for value in configured:
            verdict = "PASS" if value <= floor_cents(derived) + 1e-9 else "FAIL"
            lines.append(f"{verdict}  {label} goal in {config}: power_mw at most {value:.2f} mW, "
                         f"derived {floor_cents(derived):.2f} mW")
    lines.append("")
    lines.append("The sign-off power counts no glitches, so neither these figures nor the saving hold glitch")
    lines.append("power. The SRAM figures are estimates and stay the same in release 2.1.")
    lines.append("")

    section(lines, "3 Standard-cell power by kind")
    lines.append("Every instance counts once. The clock network holds the buffers, inverters and gates on")
    lines.append("the nets from the clock ports. The buffers that layout inserts are told apart by the")
    lines.append("names the steps give them: hold (hold repair), rebuffer and split (setup repair),")
    lines.append("load_slew, max_length, max_cap, max_fanout and wire (electrical repair),")
    lines.append("scan_en_buffer_ (scan-enable tree), input, output and port_buffer_ (ports),")
    lines.append("level_buffer_, crossing_launch_ and crossing_buffer_ (planned channel buffers of the")
    lines.append("top). A hold buffer is on a scan link where it drives, through buffers alone, only SI")
    lines.append("pins of scan flops, scan inputs of the engines or scan outputs. Inverters that repair")
    lines.append("inserts count with their step, those of synthesis and logic rebuilding count as logic,")
    lines.append("as do tie cells.")
    lines.append("")
    lines.append("Engine")
    lines.append("")
    kind_table(lines, engine)
    other_buffer_lines(lines, engine, "engine")
    lines.append("Top, own cells")
    lines.append("")
    kind_table(lines, top)
    other_buffer_lines(lines, top, "top")
    lines.append("The hold buffers of functional paths end at the pins below.")
    lines.append("")
    lines.append(f"{'Hold buffers, functional paths, into':<36} {'Engine':>7} {'Engine':>9} {'Top':>7} {'Top':>9}  mW")
    for drives in ("SRAM inputs", "flop data pins", "logic, or several kinds of pin"):
        engine_row = engine.get("holds", {}).get(drives, [0, 0.0])
        top_row = top.get("holds", {}).get(drives, [0, 0.0])
        lines.append(f"{drives:<36} {engine_row[0]:>7} {milliwatts(engine_row[1])} {top_row[0]:>7} "
                     f"{milliwatts(top_row[1])}")
    lines.append("")
    lines.append(f"Block, {copies} engines and the top")
    lines.append("")
    lines.append(f"{'Kind':<42} {'Cells':>7} {'Engine':>9} {'Top':>9} {'Block':>9} {'Share':>6}  mW")
    for kind, label in KINDS.items():
        engine_row, top_row = kind_total(engine, kind), kind_total(top, kind)
        if not engine_row[0] and not top_row[0] and kind != "other_buffers":
            continue
        block = copies * engine_row[4] + top_row[4]
        lines.append(f"{label:<42} {copies * engine_row[0] + top_row[0]:>7} {milliwatts(engine_row[4])} "
                     f"{milliwatts(top_row[4])} {milliwatts(block)} {100.0 * block * 1e3 / block_cells:5.1f}%")
    lines.append(f"{'Standard cells':<42} "
                 f"{copies * sum(r[0] for r in engine['kinds'].values()) + sum(r[0] for r in top['kinds'].values()):>7} "
                 f"{engine_cells:9.3f} {top_cells:9.3f} {block_cells:9.3f} 100.0%")
    lines.append("")
    lines.append("Power by kind, summed over the block:")
    lines.append("")
    groups = (("Flops", ("flops",)), ("Logic", ("logic",)), ("Clock network", CLOCK_KINDS),
              ("Buffers by cause", BUFFER_KINDS))
    for label, kinds in groups:
        value = sum(copies * kind_total(engine, kind)[4] + kind_total(top, kind)[4] for kind in kinds) * 1e3
        lines.append(f"  {label:<40} {value:9.3f} mW  {100.0 * value / block_cells:5.1f}%")
    lines.append("")

    section(lines, "4 Engine standard-cell power by unit")
    unit_text(lines)
    unit_table(lines, engine)

    section(lines, "5 Top standard-cell power by unit")
    unit_text(lines)
    lines.append("Engine channels holds the cells that feed the engine copies' pins.")
    lines.append("")
    unit_table(lines, top)

    section(lines, "6 Clock network")
    lines.append(f"{'Level':<14} {'Tree cells':>10} {'Tree':>9} {'Gates':>6} {'Gates':>9} {'Network':>9} "
                 f"{'clock_power_mw':>15}  mW")
    for name, level in (("Engine", engine), ("Top", top)):
        tree, gate = kind_total(level, "clock_tree"), kind_total(level, "clock_gates")
        lines.append(f"{name:<14} {tree[0]:>10} {milliwatts(tree[4])} {gate[0]:>6} {milliwatts(gate[4])} "
                     f"{milliwatts(tree[4] + gate[4])} {level['figures']['clock_power_mw']:15.3f}")
    lines.append("")
    lines.append("Each network must sum to its run's clock_power_mw, as the flops must to its")
    lines.append("sequential_power_mw. The clock pins of flops and SRAMs are part of their own internal")
    lines.append("power, which the per-instance figures do not split by pin.")
    lines.append("")

    section(lines, "7 SRAMs (estimates)")
    macro_table(lines, (("engine ", engine), ("top ", top)))

    section(lines, "8 What the figures leave out")
    caveats(lines, (("engine", engine), ("top", top)))

    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append(f"POWER LEVELS {'FAIL' if failures else 'PASS'}")
    with open(options.output, "w") as text:
        text.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL  power_levels/derivative: {failure}")
    print(f"block standard cells {block_cells:.3f} mW; goals engine {engine_goal:.3f} mW, top {top_goal:.3f} mW; "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# ============================================================================
# Release 2.1 beside 2.0
# ============================================================================

def change(before, after):
    return f"{milliwatts(before)} {milliwatts(after)} {milliwatts(after - before)}"


def lowpower(options):
    before = (load(options.base_engine), load(options.base_top))
    after = (load(options.engine), load(options.top))
    failures = []
    copies = check_pair(*before, failures)
    if check_pair(*after, failures) != copies:
        failures.append("the two releases hold different numbers of engine copies")

    base_cells = block_cells_mw(*before, copies)
    new_cells = block_cells_mw(*after, copies)
    saving = base_cells - new_cells
    share = 100.0 * saving / base_cells
    met = saving >= SAVING_SHARE * base_cells - 1e-9

    engine_2v0, top_2v0 = before
    engine_2v1, top_2v1 = after
    for name, old, new in (("engine", engine_2v0, engine_2v1), ("top", top_2v0, top_2v1)):
        counts = [{unit: row[0] for unit, row in level["macros"].items()} for level in (old, new)]
        if counts[0] != counts[1] or old["macro_mw"] != new["macro_mw"]:
            failures.append(f"the {name}'s SRAMs or their added figure differ between the releases")
    lines = header("make lp-power-report", engine_2v1, top_2v1, options.commit)
    lines.append(f"Release 2.0        sign-off runs {engine_2v0['run']} and {top_2v0['run']}")
    lines.append(f"Engine sign-off    2.0 {engine_2v0['total_text']}")
    lines.append(f"                   2.1 {engine_2v1['total_text']}")
    lines.append(f"Top sign-off       2.0 {top_2v0['total_text']}")
    lines.append(f"                   2.1 {top_2v1['total_text']}")
    lines.append("")

    section(lines, "1 Block standard-cell power")
    lines.append("The block's standard-cell power is that of its engines and the top's own cells on the")
    lines.append("sustained workload. Both releases come from their sign-off runs' power of each instance,")
    lines.append("at TT in mode func, and the engine's is that of copy 0 on the top's workload.")
    lines.append("")
    lines.append(f"{'Figure':<44} {'2.0':>9} {'2.1':>9} {'Change':>9}  mW")
    lines.append(f"{'Engine standard cells':<44} {change(cells_w(engine_2v0), cells_w(engine_2v1))}")
    lines.append(f"{'Top standard cells':<44} {change(cells_w(top_2v0), cells_w(top_2v1))}")
    lines.append(f"{f'Block standard cells, {copies} x engine + top':<44} "
                 f"{base_cells:9.3f} {new_cells:9.3f} {new_cells - base_cells:9.3f}")
    for name, (old, new) in (("Engine", (engine_2v0, engine_2v1)), ("Top", (top_2v0, top_2v1))):
        lines.append(f"{f'{name} macro_power_mw':<44} "
                     f"{change(old['figures']['macro_power_mw'] / 1e3, new['figures']['macro_power_mw'] / 1e3)}")
        lines.append(f"{f'{name} power_mw':<44} "
                     f"{change(old['figures']['power_mw'] / 1e3, new['figures']['power_mw'] / 1e3)}")
    lines.append("")
    lines.append(f"Saving: {saving:.3f} mW, {share:.1f}% of 2.0's block standard-cell power of {base_cells:.3f} mW.")
    lines.append("The sign-off power counts no glitches, in either release, so the saving leaves glitch")
    lines.append("power out. The SRAM figures are estimates and the same assumption in both releases.")
    lines.append("")
    verdict = "PASS" if met else "FAIL"
    lines.append(f"{verdict}  block standard-cell power at least {100 * SAVING_SHARE:.0f}% below 2.0's: "
                 f"{share:.1f}% ({saving:.3f} mW of {SAVING_SHARE * base_cells:.3f} mW)")
    if not met:
        failures.append(f"the block's standard-cell power is {share:.1f}% below 2.0's, "
                        f"not at least {100 * SAVING_SHARE:.0f}%")
    lines.append("")

    section(lines, "2 Standard-cell power by kind")
    lines.append(f"{'Kind':<42} {'Cells':>6} {'2.0':>9} {'2.1':>9} {'Change':>9}  mW")
    for title, pair in (("Engine, each", (engine_2v0, engine_2v1)), ("Top, own cells", (top_2v0, top_2v1))):
        lines.append(title)
        for kind, label in KINDS.items():
            old, new = kind_total(pair[0], kind), kind_total(pair[1], kind)
            if not old[0] and not new[0]:
                continue
            lines.append(f"  {label:<40} {new[0] - old[0]:>+6} {change(old[4], new[4])}")
        lines.append(f"  {'Standard cells':<40} {'':>6} {change(cells_w(pair[0]), cells_w(pair[1]))}")
    lines.append(f"Block, {copies} engines and the top")
    for kind, label in KINDS.items():
        old = copies * kind_total(engine_2v0, kind)[4] + kind_total(top_2v0, kind)[4]
        new = copies * kind_total(engine_2v1, kind)[4] + kind_total(top_2v1, kind)[4]
        counts = (copies * (kind_total(engine_2v1, kind)[0] - kind_total(engine_2v0, kind)[0])
                  + kind_total(top_2v1, kind)[0] - kind_total(top_2v0, kind)[0])
        if old or new:
            lines.append(f"  {label:<40} {counts:>+6} {change(old, new)}")
    lines.append(f"  {'Standard cells':<40} {'':>6} {change(base_cells / 1e3, new_cells / 1e3)}")
    lines.append("")
    lines.append("Cells gives the change in the number of instances.")
    lines.append("")

    section(lines, "3 Standard-cell power by unit")
    lines.append("Units and attribution are those of the 2.0 report. Flops gives the change in flops, and")
    lines.append(f"Block the change over the block, {copies} times an engine's.")
    lines.append("")
    for title, scale, pair in (("Engine, each", copies, (engine_2v0, engine_2v1)),
                               ("Top, own cells", 1, (top_2v0, top_2v1))):
        lines.append(f"{title:<44} {'Flops':>6} {'2.0':>9} {'2.1':>9} {'Change':>9} {'Block':>9}  mW")
        old_rows, new_rows = unit_rows(pair[0]), unit_rows(pair[1])
        for unit in sorted(old_rows.keys() | new_rows.keys(),
                           key=lambda unit: UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)):
            old, new = old_rows.get(unit, (0, 0.0, 0.0, 0.0, 0.0, 0.0)), new_rows.get(unit, (0, 0.0, 0.0, 0.0, 0.0, 0.0))
            lines.append(f"  {unit:<42} {new[0] - old[0]:>+6} {change(old[5], new[5])} "
                         f"{milliwatts(scale * (new[5] - old[5]))}")
        lines.append(f"  {'Standard cells':<42} {'':>6} {change(cells_w(pair[0]), cells_w(pair[1]))} "
                     f"{milliwatts(scale * (cells_w(pair[1]) - cells_w(pair[0])))}")
        lines.append("")

    section(lines, "4 What the figures leave out")
    caveats(lines, (("engine 2.0", engine_2v0), ("engine 2.1", engine_2v1), ("top 2.0", top_2v0),
                    ("top 2.1", top_2v1)))

    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append(f"POWER LEVELS {'FAIL' if failures else 'PASS'}")
    with open(options.output, "w") as text:
        text.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL  power_levels/lowpower: {failure}")
    print(f"block standard cells {base_cells:.3f} mW in 2.0, {new_cells:.3f} mW in 2.1, saving {saving:.3f} mW "
          f"({share:.1f}%); {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Power of the engine and top levels by unit and kind.")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("analyse", help="one level's sign-off run, summed by unit and kind")
    level.add_argument("--level", choices=sorted(LEVELS), required=True)
    level.add_argument("--run", required=True, help="sign-off run folder, named in the report")
    level.add_argument("--report", required=True, help="the run's report.json")
    level.add_argument("--instances", required=True, help="the run's power/instances.tsv")
    level.add_argument("--netlist", required=True, help="the run's layout/final.v")
    level.add_argument("--config", required=True, help="sign-off configuration, for the SRAM figure")
    level.add_argument("--layout-def", required=True, help="hand-off layout, compared with the run's")
    level.add_argument("--liberty", nargs="+", required=True)
    level.add_argument("--block", help="master of the hardened blocks")
    level.add_argument("-o", "--output", required=True)
    first = commands.add_parser("derivative", help="release 2.0's report and the goals of 2.1")
    first.add_argument("--engine", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--engine-goals", required=True, help="configuration of 2.1's engine")
    first.add_argument("--top-goals", required=True, help="configuration of 2.1's top")
    first.add_argument("--commit", required=True)
    first.add_argument("-o", "--output", required=True)
    second = commands.add_parser("lowpower", help="release 2.1 beside 2.0")
    second.add_argument("--base-engine", required=True)
    second.add_argument("--base-top", required=True)
    second.add_argument("--engine", required=True)
    second.add_argument("--top", required=True)
    second.add_argument("--commit", required=True)
    second.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    steps = {"analyse": analyse, "derivative": derivative, "lowpower": lowpower}
    try:
        return steps[options.command](options)
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError, Unreadable) as error:
        print(f"FAIL  power_levels/{options.command}: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
