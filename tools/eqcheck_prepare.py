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


# The port stays as a plain wire, so the buffers that drove it keep a net.
def netlist_without_ports(source, target, ports):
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
    with open(target, "w") as text:
        text.write(netlist)


def main():
    parser = argparse.ArgumentParser(description="Writes the netlist copy and the job of the equivalence check.")
    parser.add_argument("--work", required=True, help="working folder, a real path; inputs go to its folder in/")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--libs", required=True, help="Liberty files, space separated")
    parser.add_argument("--clocks", required=True, help="clock inputs, space separated")
    parser.add_argument("--hold", default="", help="held inputs as NAME=VALUE, space separated")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off the netlist copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    options = parser.parse_args()

    work = options.work
    if os.path.realpath(work) != os.path.abspath(work):
        fail(f"{work} lies behind a symbolic link; give its real path")
    inputs = os.path.join(work, "in")
    reference = os.path.join(inputs, "ref.v")
    stages = os.path.realpath(options.stages)
    for path in (reference, reference + ".boxes", options.netlist, stages):
        if not os.path.exists(path):
            fail(f"missing {path}")
    if os.path.dirname(stages) != inputs:
        fail(f"the stages must lie in {inputs}")
    libraries = options.libs.split()
    for library in libraries:
        if not os.path.isfile(library) or os.path.realpath(library) != os.path.abspath(library):
            fail(f"library {library} is missing or lies behind a symbolic link")

    netlist_without_ports(options.netlist, os.path.join(inputs, "net.v"), options.remove_port)

    clocks = options.clocks.split()
    held = [item.split("=") for item in options.hold.split()]
    quoted = lambda items: ", ".join(f"'{item}'" for item in items)
    # Two asynchronous clocks leave glitches and crossings to the crossing
    # check of sign-off, so the pulse rule is off.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'gonzalesa_det'",
        "verilog_design2_top: 'gonzalesa_det'",
        f"liberty_files: [{quoted(libraries)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{quoted(clocks)}]",
        f"control_rule: {'off' if len(clocks) > 1 else 'on'}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held) + "}",
        f"hints: ['in/{os.path.basename(stages)}']",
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
