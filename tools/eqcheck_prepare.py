#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_prepare.py
# Netlist copy and job file for eqcheck
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def fail(text):
    print(f"eqcheck_prepare: {text}", file=sys.stderr)
    sys.exit(1)


# The width of a black box's pin, from the reference's list of boxes
def box_pin_width(boxes, module, pin):
    with open(boxes, errors="replace") as text:
        found = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(.*?\);(.*?)\bendmodule", text.read(), re.S)
    if not found:
        fail(f"{boxes}: no black box {module}")
    declaration = re.search(rf"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?{re.escape(pin)}\s*;", found[1], re.M)
    if not declaration:
        fail(f"{boxes}: {module} has no input {pin}")
    return abs(int(declaration[1]) - int(declaration[2])) + 1 if declaration[1] else 1


# Every instance of the box gets the pin tied low, whether its bits are
# connected as one bus or one by one.
def tie_box_input(netlist, path, module, pin, width):
    instance = re.compile(rf"^(\s*{re.escape(module)}\s+(?:\\\S+\s|\w+)\s*\()(.*?\))(\s*\);)", re.S | re.M)
    whole = re.compile(rf"\.{re.escape(pin)}\s*\([^()]*\)")
    bits = re.compile(rf"\.\\{re.escape(pin)}\[(\d+)\]\s+\([^()]*\)")
    count = 0

    def tied(found):
        nonlocal count
        body, buses = whole.subn(f".{pin}({width}'b0)", found[2])
        body, singles = bits.subn(lambda bit: f".\\{pin}[{bit[1]}] (1'b0)", body)
        if buses + singles == 0:
            fail(f"{path}: {module} {found[1].split()[-2]} has no pin {pin}")
        count += 1
        return found[1] + body + found[3]

    netlist = instance.sub(tied, netlist)
    if count == 0:
        fail(f"{path}: no instance of {module}")
    return netlist, count


def tie_box_inputs(netlist, path, boxes, ties):
    counts = []
    for tie in ties:
        module, pin = tie.split("/")
        netlist, count = tie_box_input(netlist, path, module, pin, box_pin_width(boxes, module, pin))
        counts.append(count)
    return netlist, counts


# The port stays as a plain wire, so the buffers that drove it keep a net.
def netlist_without_ports(source, target, ports, boxes=None, ties=()):
    with open(source, errors="replace") as text:
        netlist = text.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", netlist, re.S)
    if not header:
        fail(f"{source}: no module header")
    names = [name.strip() for name in header[1].split(",")]
    for port in ports:
        if port not in names:
            fail(f"{source}: no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+{re.escape(port)}\s*;", re.M)
        if len(declaration.findall(netlist)) != 1:
            fail(f"{source}: no single output declaration of {port}")
        netlist = declaration.sub(lambda found: f"{found[1]}wire{found[2] or ''} {port};", netlist)
        names.remove(port)
    kept = ",\n    ".join(names)
    netlist = netlist[:header.start(1)] + kept + netlist[header.end(1):]
    netlist, counts = tie_box_inputs(netlist, source, boxes, ties)
    with open(target, "w") as text:
        text.write(netlist)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Writes the netlist copy and the job of the equivalence check.")
    parser.add_argument("--work", required=True, help="working folder, a real path; inputs go to its folder in/")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--stages", help="stages folder of the synthesis run, the proof's hints")
    parser.add_argument("--top", default="gonzalesa_det", help="top module of both designs")
    parser.add_argument("--mode", default="replace", help="what the proof claims of the registers")
    parser.add_argument("--fine-cells", help="which design may hold generic one-bit gates")
    parser.add_argument("--libs", required=True, help="Liberty files, space separated")
    parser.add_argument("--clocks", required=True, help="clock inputs, space separated")
    parser.add_argument("--hold", default="", help="held inputs as NAME=VALUE, space separated")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off the netlist copy")
    parser.add_argument("--tie-box-input", action="append", default=[], metavar="MODULE/PIN",
                        help="black box input tied low in both designs")
    parser.add_argument("--golden", help="design that takes the reference's place, with its list of boxes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    options = parser.parse_args()

    work = options.work
    if os.path.realpath(work) != os.path.abspath(work):
        fail(f"{work} lies behind a symbolic link; give its real path")
    inputs = os.path.join(work, "in")
    reference = os.path.join(inputs, "ref.v")
    stages = os.path.realpath(options.stages) if options.stages else None
    required = [reference, reference + ".boxes", options.netlist] + ([stages] if stages else []) + \
               ([options.golden] if options.golden else [])
    for path in required:
        if not os.path.exists(path):
            fail(f"missing {path}")
    if stages and os.path.dirname(stages) != inputs:
        fail(f"the stages must lie in {inputs}")
    libraries = options.libs.split()
    for library in libraries:
        if not os.path.isfile(library) or os.path.realpath(library) != os.path.abspath(library):
            fail(f"library {library} is missing or lies behind a symbolic link")

    # Another golden or a tied pin leaves the reference as written and gives
    # the job a copy.
    golden = "ref.v"
    ties = options.tie_box_input
    counts = netlist_without_ports(options.netlist, os.path.join(inputs, "net.v"), options.remove_port,
                                   reference + ".boxes", ties)
    if ties or options.golden:
        golden = "golden.v"
        source = options.golden or reference
        with open(source, errors="replace") as text:
            netlist, golden_counts = tie_box_inputs(text.read(), source, reference + ".boxes", ties)
        if golden_counts != counts:
            fail(f"the designs hold different numbers of {', '.join(ties)}: {golden_counts} and {counts}")
        with open(os.path.join(inputs, golden), "w") as text:
            text.write(netlist)
        for tie, count in zip(ties, counts):
            print(f"eqcheck_prepare: {tie} tied low on {count} instances of each design")

    clocks = options.clocks.split()
    held = [item.split("=") for item in options.hold.split()]
    quoted = lambda items: ", ".join(f"'{item}'" for item in items)
    # Two asynchronous clocks leave glitches and crossings to the crossing
    # check of sign-off, so the pulse rule is off.
    lines = [
        "input_paths:",
        f"  - ['in/{golden}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{quoted(libraries)}]",
        f"mode: {options.mode}",
        "golden_x: free",
        "coarse_cells: true",
    ]
    if options.fine_cells:
        lines.append(f"fine_cells: {options.fine_cells}")
    lines += [
        f"clock: [{quoted(clocks)}]",
        f"control_rule: {'off' if len(clocks) > 1 else 'on'}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held) + "}",
    ]
    if stages:
        lines.append(f"hints: ['in/{os.path.basename(stages)}']")
    lines += [
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
