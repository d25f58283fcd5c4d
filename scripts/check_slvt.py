#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py
# SLVT share of the cells in a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

MOST_SLVT_PCT = 32.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x64"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}

# Unit names
GENERATE_SCOPE = re.compile(r"^g_")
NO_UNIT = "(no unit)"
FANOUT_LIMIT = 64

# Verilog instances
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*[\w$]+\s*\(([^()]*)\)")
CONSTANT = re.compile(r"\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[[^\]]*\])?")


class Unreadable(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def nets_of(expression):
    expression = CONSTANT.sub(" ", expression)
    return [name.lstrip("\\") + re.sub(r"\s", "", select) for name, select in NET.findall(expression)]


def modules_of(path):
    """{module: [(master, instance, nets)]}."""
    with open(path, errors="replace") as text:
        code = text.read()
    code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", code, flags=re.S)
    code = re.sub(r"\(\*.*?\*\)", " ", code, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", code, flags=re.S):
        instances = []
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise Unreadable(f"{path}: module {name} holds a statement that is no instance: {statement.strip()[:80]}")
            nets = [net for connection in CONNECTION.findall(found[3]) for net in nets_of(connection)]
            instances.append((found[1], found[2].lstrip("\\"), nets))
        modules[name] = instances
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def flatten(modules, top, stack=()):
    if top in stack:
        raise Unreadable(f"module {top} instantiates itself")
    total = Counter()
    for master, _, _ in modules[top]:
        if master in modules:
            total.update(flatten(modules, master, stack + (top,)))
        else:
            total[master] += 1
    return total


def top_instances(modules, top):
    """[(name, leaf masters, nets)] of the top module's instances."""
    return [(name, flatten(modules, master) if master in modules else Counter({master: 1}), nets)
            for master, name, nets in modules[top]]


def components_of(path):
    """[(name, leaf masters, nets)] of a DEF's COMPONENTS, with the nets of its NETS section."""
    with open(path, errors="replace") as text:
        code = text.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", code, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        raise Unreadable(f"{path}: COMPONENTS announces {section[1]} and holds {len(components)}")

    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", code, re.M | re.S)
    if not nets:
        raise Unreadable(f"{path}: no NETS section, so no cell can be given a unit")
    connected = defaultdict(list)
    for net, statement in re.findall(r"^\s*-\s+(\S+)(.*?);", nets[1], re.M | re.S):
        for component, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ", 1)[0]):
            if component != "PIN":
                connected[component].append(net)
    return [(re.sub(r"\\(.)", r"\1", name), Counter({master: 1}), connected.get(name, []))
            for name, master in components]


# ============================================================================
# Units
# ============================================================================

def unit_of(name):
    """Generate scopes down to the first instance, with indices as [*]."""
    unit = []
    for part in name.split(".")[:-1]:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if not GENERATE_SCOPE.match(part):
            break
    return ".".join(unit) or None


def assign_units(instances):
    """{instance index: unit}, and the indices that got theirs by name."""
    # Synthesis keeps hierarchical names on flops and macros only. Every
    # other cell takes the unit most common among the nearest named cells
    # that share a net with it, and nets of more pins than FANOUT_LIMIT
    # (clock, reset, scan enable) do not count as shared.
    units = {}
    members = defaultdict(list)
    for index, (name, _, nets) in enumerate(instances):
        unit = unit_of(name)
        if unit:
            units[index] = unit
        for net in nets:
            members[net].append(index)
    named = set(units)

    frontier = list(units)
    while frontier:
        votes = defaultdict(Counter)
        for index in frontier:
            for net in instances[index][2]:
                if len(members[net]) > FANOUT_LIMIT:
                    continue
                for other in members[net]:
                    if other not in units:
                        votes[other][units[index]] += 1
        for other, count in votes.items():
            units[other] = min(count.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier = list(votes)
    return units, named


def pending_reason(path, key):
    if path and os.path.isfile(path):
        with open(path) as text:
            for line in text:
                words = line.split(None, 1)
                if words and words[0] == key:
                    return words[1].strip() if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description="Holds the SLVT share of a netlist's cells to the specification's limit.")
    parser.add_argument("netlist", help="structural Verilog, or a DEF")
    parser.add_argument("--top", default="gonzalesa_det")
    parser.add_argument("--target", type=float, help="design target in percent, reported beside the limit")
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' for none")
    parser.add_argument("--key", default="slvt", help="name of the result and of its pending row")
    parser.add_argument("--macro", action="append", default=[],
                        help="a hardened block left out of the count, as the SRAMs are")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block whose own netlist is counted into each of its instances")
    options = parser.parse_args()

    key = options.key
    macros = MACROS | set(options.macro)
    try:
        if options.netlist.endswith(".def"):
            if options.block:
                raise Unreadable("a DEF can't take the netlists of hardened blocks")
            instances = components_of(options.netlist)
        else:
            modules = modules_of(options.netlist)
            for block in options.block:
                name, _, path = block.partition("=")
                found = modules_of(path)
                if name not in found:
                    raise Unreadable(f"{path}: no module {name}")
                modules.update(found)
            if options.top not in modules:
                raise Unreadable(f"{options.netlist}: no module {options.top}")
            for block in options.block:
                name = block.partition("=")[0]
                if not any(master == name for master, _, _ in modules[options.top]):
                    raise Unreadable(f"{options.netlist}: module {options.top} has no instance of {name}")
            instances = top_instances(modules, options.top)
        masters = Counter()
        for _, leaves, _ in instances:
            masters.update(leaves)
        unknown = sorted(master for master in masters if not KIT_CELL.match(master) and master not in macros)
        if unknown:
            raise Unreadable(f"cells of no known library: {', '.join(unknown[:5])}")

        # Flavors in total and by unit
        units, named = assign_units(instances)
        by_flavor = Counter()
        by_unit = defaultdict(Counter)
        by_source = Counter()
        for index, (_, leaves, _) in enumerate(instances):
            source = "name" if index in named else "beside" if index in units else "none"
            for master, count in leaves.items():
                if master in macros or PHYSICAL.match(master):
                    continue
                flavor = KIT_CELL.match(master)[1]
                by_flavor[flavor] += count
                by_unit[units.get(index, NO_UNIT)][flavor] += count
                by_source[source] += count
        cells = sum(by_flavor.values())
        if not cells:
            raise Unreadable(f"{options.netlist}: no standard cells")
    except (Unreadable, OSError) as error:
        print(f"FAIL  {key}  {error}")
        print("0 passed, 1 failed")
        return 1

    share = 100.0 * by_flavor["SL"] / cells
    ok = share <= MOST_SLVT_PCT
    flavors = ", ".join(f"{flavor} {count}" for flavor, count in sorted(by_flavor.items()))
    text = f"{share:.1f}% SLVT of {cells} cells ({flavors}), at most {MOST_SLVT_PCT:g}%"
    reason = pending_reason(None if options.pending == "none" else options.pending, key)
    if ok and reason is not None:
        print(f"FAIL  {key}  passes, so its pending row must go: {text}")
        ok = False
    elif ok:
        print(f"PASS  {key}  {text}")
    elif reason is not None:
        print(f"OPEN  {key}  {text} (pending: {reason})")
        ok = True
    else:
        print(f"FAIL  {key}  {text}")

    # Table by unit
    width = max(len(unit) for unit in by_unit)
    print(f"      {'unit':<{width}}  {'cells':>7}  {'SLVT':>6}  {'share':>6}")
    for unit in sorted(by_unit, key=lambda unit: (unit == NO_UNIT, unit)):
        total = sum(by_unit[unit].values())
        slvt = by_unit[unit]["SL"]
        print(f"      {unit:<{width}}  {total:>7}  {slvt:>6}  {100.0 * slvt / total:>5.1f}%")
    print(f"      {by_source['name']} cells in a unit by name, {by_source['beside']} by connection "
          f"to named cells, {by_source['none']} in none")

    if options.target is not None:
        side = "within" if share <= options.target else "above"
        print(f"INFO  {key}/target  {share:.1f}% SLVT is {side} the design target of {options.target:g}% "
              f"(the limit of {MOST_SLVT_PCT:g}% alone passes or fails)")
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
