#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py
# SLVT share of the cells in a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

MOST_SLVT_PCT = 32.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x64"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


class Unreadable(Exception):
    pass


def modules_of(path):
    """{module: Counter of the masters it instantiates}."""
    with open(path, errors="replace") as text:
        code = text.read()
    code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", code, flags=re.S)
    code = re.sub(r"\(\*.*?\*\)", " ", code, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", code, flags=re.S):
        counts = Counter()
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            if len(words) < 2 or "(" not in statement:
                raise Unreadable(f"{path}: module {name} holds a statement that is no instance: {statement.strip()[:80]}")
            counts[words[0]] += 1
        modules[name] = counts
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def components_of(path):
    """Counter of the masters in a DEF's COMPONENTS section."""
    with open(path, errors="replace") as text:
        code = text.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", code, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M))
    if sum(masters.values()) != int(section[1]):
        raise Unreadable(f"{path}: COMPONENTS announces {section[1]} and holds {sum(masters.values())}")
    return masters


def flatten(modules, top, stack=()):
    if top in stack:
        raise Unreadable(f"module {top} instantiates itself")
    total = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, inner in flatten(modules, master, stack + (top,)).items():
                total[leaf] += inner * count
        else:
            total[master] += count
    return total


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
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' for none")
    options = parser.parse_args()

    key = "slvt"
    try:
        if options.netlist.endswith(".def"):
            masters = components_of(options.netlist)
        else:
            modules = modules_of(options.netlist)
            if options.top not in modules:
                raise Unreadable(f"{options.netlist}: no module {options.top}")
            masters = flatten(modules, options.top)
        unknown = sorted(master for master in masters if not KIT_CELL.match(master) and master not in MACROS)
        if unknown:
            raise Unreadable(f"cells of no known library: {', '.join(unknown[:5])}")
        by_flavor = Counter()
        for master, count in masters.items():
            if master in MACROS or PHYSICAL.match(master):
                continue
            by_flavor[KIT_CELL.match(master)[1]] += count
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
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
