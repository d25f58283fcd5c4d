#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lp_engine_proof.py
# Sequential proof of the 2.1 engine against 2.0's
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# The 2.1 engine is read under lp_ names beside 2.0's gd_ names. The macro's
# read word is an undriven net, which the proof drives freely in every
# cycle. An undriven variable would be read as a constant x instead, which
# folds the harness's assumption on it away. The clock gate stays a black
# box until the registers behind it are rewritten as enabled ones.
BOXES = """// Macro and clock gate of the engine proof (written by scripts/lp_engine_proof.py)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  wire [63:0] free_word;
  assign rd_out = free_word;
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
"""

GATE = "\\ICGx2_ASAP7_75t_L"


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntime-out after {timeout} s\n")
            return None


# ============================================================================
# Sources
# ============================================================================

def design_files(path):
    with open(path) as text:
        return [os.path.abspath(name) for name in json.load(text)["files"]]


# The patches name a/rtl/FILE and are applied inside the copy (-p2), without
# fuzz, so that a mutant cannot land on other lines.
def narrow_copy(files, folder, patch):
    os.makedirs(folder)
    for path in files:
        shutil.copy(path, folder)
    if patch:
        with open(patch) as text:
            applied = subprocess.run(["patch", "-s", "-p2", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder],
                                     stdin=text, capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"{patch} does not apply: {applied.stdout}{applied.stderr}")
    copies = []
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy) as text:
            source = text.read()
        with open(copy, "w") as text:
            text.write(re.sub(r"\bgd_", "lp_", source))
        copies.append(copy)
    return copies


# ============================================================================
# Clock gates as enables
# ============================================================================

# Every gate's latch is open while clk is low and its output is clk AND the
# latch, so a register behind it takes D at a rising edge of clk exactly
# when ENA or SE was high before that edge. Each such register becomes an
# enabled register on clk, which lets one proof step stand for one cycle.
def cells(lines):
    start = None
    for number, line in enumerate(lines):
        if line.startswith("  cell "):
            start = number
        elif line == "  end" and start is not None:
            yield start, number
            start = None


def connections(lines, start, end):
    found = {}
    for line in lines[start + 1:end]:
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "connect":
            found[words[1]] = words[2]
    return found


def ungate(source, target):
    with open(source) as text:
        lines = text.read().split("\n")
    gates = {}
    for start, end in cells(lines):
        kind = lines[start].split()[1]
        if kind == GATE:
            pins = connections(lines, start, end)
            gates[pins["\\GCLK"]] = (pins["\\CLK"], pins["\\ENA"], pins["\\SE"])
    if not gates:
        fail(f"no clock gate in {source}")
    clocks = {clock for clock, _, _ in gates.values()}
    if len(clocks) != 1 or clocks & set(gates):
        fail(f"{source}: the clock gates take {', '.join(sorted(clocks))}, not one ungated clock")

    rewritten = 0
    edits = []
    wires = []
    added = []
    for start, end in cells(lines):
        kind = lines[start].split()[1]
        pins = connections(lines, start, end)
        gated = [port for port, signal in pins.items() if signal in gates]
        if not gated or kind == GATE:
            continue
        if kind != "$dff" or gated != ["\\CLK"]:
            fail(f"{source}: {lines[start].strip()} takes a gated clock on {', '.join(gated)}")
        clock, enable, scan = gates[pins["\\CLK"]]
        wire = f"$ungated_enable${rewritten}"
        wires.append(f"  wire {wire}")
        added += [f"  cell $or $ungated_or${rewritten}",
                  "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1",
                  "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {enable}", f"    connect \\B {scan}", f"    connect \\Y {wire}",
                  "  end"]
        edits.append((start, end, clock, wire))
        rewritten += 1

    for start, end, clock, wire in reversed(edits):
        body = [line for line in lines[start + 1:end] if not line.startswith("    connect \\CLK ")]
        lines[start:end] = ([lines[start].replace("cell $dff ", "cell $dffe ", 1), "    parameter \\EN_POLARITY 1"]
                            + body + [f"    connect \\CLK {clock}", f"    connect \\EN {wire}"])

    # Every register must now run on the one clock.
    (clock,) = clocks
    for start, end in cells(lines):
        if lines[start].split()[1] in ("$dff", "$dffe"):
            taken = connections(lines, start, end)["\\CLK"]
            if taken != clock:
                fail(f"{source}: {lines[start].strip()} runs on {taken}, not {clock}")
        elif lines[start].split()[1] != GATE and "\\CLK" in connections(lines, start, end):
            fail(f"{source}: {lines[start].strip()} is clocked and not a plain register")

    # The gates themselves go; their outputs are left undriven and unread.
    skip = set()
    for start, end in cells(lines):
        if lines[start].split()[1] == GATE:
            skip.update(range(start, end + 1))
            attribute = start - 1
            while attribute >= 0 and lines[attribute].startswith("  attribute "):
                skip.add(attribute)
                attribute -= 1
    kept = [line for number, line in enumerate(lines) if number not in skip]
    # Wires are declared before the cells, in the module that holds the gates.
    first = min(number for number, line in enumerate(kept) if line.startswith("  cell $dffe "))
    header = max(number for number, line in enumerate(kept[:first]) if line.startswith("module "))
    last = min(number for number, line in enumerate(kept) if line == "end" and number > header)
    kept[last:last] = added
    kept[header + 1:header + 1] = wires
    with open(target, "w") as text:
        text.write("\n".join(kept))
    return len(gates), rewritten


# ============================================================================
# Induction step
# ============================================================================

def assertion_names(model):
    with open(model) as text:
        found = re.findall(r"^; yosys-smt2-assert (\d+) (\S+)", text.read(), re.M)
    return {int(number): name.lstrip("\\") for number, name in found}


# Every assertion and assumption holds in one state, the assumptions hold in
# the next, and each assertion is checked there on its own. The first
# query, without a goal, must be satisfiable, or the step would hold
# vacuously. Each worker is one z3 process on its share of the assertions.
def induction(model, names, work, threads, timeout):
    with open(model) as text:
        definitions = text.read()
    module = re.search(r"^; yosys-smt2-module (\S+)", definitions, re.M).group(1)
    state = f"|{module}_s|"
    numbers = sorted(names)
    shares = [numbers[worker::threads] for worker in range(threads)]
    files = []
    for worker, share in enumerate(shares):
        lines = [definitions,
                 f"(declare-fun s0 () {state})", f"(declare-fun s1 () {state})",
                 f"(assert (|{module}_t| s0 s1))",
                 f"(assert (|{module}_h| s0))", f"(assert (|{module}_h| s1))",
                 f"(assert (|{module}_u| s0))", f"(assert (|{module}_u| s1))",
                 f"(assert (|{module}_a| s0))",
                 '(echo "check hypotheses")', "(check-sat)"]
        for number in share:
            lines += ["(push 1)", f"(assert (not (|{module}_a {number}| s1)))", f'(echo "check {number}")',
                      "(check-sat)", "(pop 1)"]
        path = os.path.join(work, f"step_{worker}.smt2")
        with open(path, "w") as text:
            text.write("\n".join(lines) + "\n")
        files.append(path)

    with ThreadPoolExecutor(max_workers=threads) as pool:
        jobs = [pool.submit(run, ["z3", path], path.replace(".smt2", ".log"), work, timeout) for path in files]
        for job in jobs:
            job.result()

    verdicts = {}
    for path in files:
        with open(path.replace(".smt2", ".log")) as text:
            answers = re.findall(r"^check (\S+)\n(sat|unsat|unknown)$", text.read(), re.M)
        for item, answer in answers:
            if item == "hypotheses":
                if answer != "sat":
                    verdicts[-1] = "vacuous"
            else:
                verdicts[int(item)] = answer
    with open(os.path.join(work, "step.txt"), "w") as text:
        for number in numbers:
            text.write(f"{verdicts.get(number, 'open'):<8} {names[number]}\n")
    return verdicts


# ============================================================================
# Model and proof
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Proves the 2.1 engine equal to 2.0's at its ports.")
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--base", default="derivative/design_engine.json", help="design of release 2.0's engine")
    parser.add_argument("--narrow", default="derivative/design_engine_lp.json", help="design of release 2.1's engine")
    parser.add_argument("--harness", default="scripts/lp_engine_proof.sv")
    parser.add_argument("--patch", help="mutant applied to the 2.1 copy")
    parser.add_argument("--define", action="append", default=[], help="macro of the harness")
    parser.add_argument("--depth", type=int, default=4, help="steps of the bounded search after a failed step")
    parser.add_argument("--skip", type=int, default=0, help="first steps of the bounded search left unchecked")
    parser.add_argument("--threads", type=int, default=3, help="solver processes of the induction step")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each solver run")
    options = parser.parse_args()

    for tool in ("yosys", "yosys-smtbmc", "z3", "patch"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()

    base = design_files(options.base)
    narrow = narrow_copy(design_files(options.narrow), os.path.join(work, "narrow"), options.patch)
    boxes = os.path.join(work, "boxes.sv")
    with open(boxes, "w") as text:
        text.write(BOXES)
    harness = os.path.abspath(options.harness)
    top = os.path.splitext(os.path.basename(harness))[0]
    defines = " ".join(f"-D {name}" for name in options.define)

    # Flat netlist with the gates still in place
    gated = os.path.join(work, "gated.il")
    with open(os.path.join(work, "read.ys"), "w") as text:
        text.write("\n".join([
            f"read_slang {defines} --top {top} {boxes} {' '.join(base)} {' '.join(narrow)} {harness}",
            f"hierarchy -top {top}",
            "proc",
            "flatten",
            "memory -nomap",
            "memory_map",
            "opt_clean",
            f"write_rtlil {gated}",
        ]) + "\n")
    if run(["yosys", "-q", "-l", "read.log", "read.ys"], os.path.join(work, "read.out"), work) != 0:
        fail(f"the harness was not read, see {work}/read.log")

    ungated = os.path.join(work, "ungated.il")
    gates, registers = ungate(gated, ungated)

    # One step per clock cycle. Undriven nets, among them the macros' read
    # words, become free inputs of every step; registers keep arbitrary
    # start values, except the harness's start flag. -keepdc stops the
    # optimizer from merging registers without a start value, which would
    # take their start values as equal.
    model = os.path.join(work, "model.smt2")
    with open(os.path.join(work, "model.ys"), "w") as text:
        text.write("\n".join([
            f"read_rtlil {ungated}",
            f"select -assert-none t:{GATE}",
            "setundef -undriven -anyseq",
            "chformal -lower",
            "opt -fast -keepdc",
            "async2sync",
            "dffunmap",
            "opt_clean",
            "stat",
            f"write_smt2 -wires {model}",
        ]) + "\n")
    if run(["yosys", "-q", "-l", "model.log", "model.ys"], os.path.join(work, "model.out"), work) != 0:
        fail(f"the model was not built, see {work}/model.log")
    with open(os.path.join(work, "model.log")) as text:
        log = text.read()
    asserts = re.findall(r"^\s+(\d+)\s+\$assert\s*$", log, re.M)
    assumes = re.findall(r"^\s+(\d+)\s+\$assume\s*$", log, re.M)
    flops = re.findall(r"^\s+(\d+)\s+\$dff\s*$", log, re.M)
    if not asserts or int(asserts[-1]) == 0:
        fail(f"no assertion in the model, see {work}/model.log")
    size = (f"{gates} clock gates, {registers} gated registers, {flops[-1] if flops else '?'} registers, "
            f"{asserts[-1]} assertions, {assumes[-1] if assumes else 0} assumptions")

    # Base case: every assertion in every start state
    depth = options.depth
    base_code = run(["yosys-smtbmc", "-s", "z3", "--presat", "--noprogress", "-t", "1", "--dump-vcd", "base.vcd",
                     model], os.path.join(work, "base.log"), work, options.timeout)
    with open(os.path.join(work, "base.log")) as text:
        base_log = text.read()
    names = assertion_names(model)

    # Induction step, one assertion at a time over the workers
    verdicts = induction(model, names, work, options.threads, options.timeout)
    seconds = time.time() - start

    name = os.path.basename(work)
    proved = sum(1 for verdict in verdicts.values() if verdict == "unsat")
    summary = (f"{name}: {size}, {', '.join(options.define) or 'no defines'}"
               f"{', patch ' + os.path.basename(options.patch) if options.patch else ''}, "
               f"1-step induction (z3)")
    if base_code != 0 or "Status: PASSED" not in base_log:
        if "Status: FAILED" in base_log:
            where = re.findall(r"Assert failed in \S+: (\S+)", base_log)
            report(work, f"{summary}, {time.time() - start:.0f} s: counterexample in the start state, "
                         f"assertion {where[0] if where else '(not named)'}, trace {work}/base.vcd", False)
        report(work, f"{summary}, {seconds:.0f} s: undecided base case, see {work}/base.log", False)
    if "vacuous" in verdicts.values():
        report(work, f"{summary}, {seconds:.0f} s: the assumptions of the induction step contradict each other", False)
    if proved == len(names) and len(verdicts) == len(names):
        report(work, f"{summary}, {proved} of {len(names)} assertions inductive, {seconds:.0f} s: proved", True)

    # A failed step may be unreachable, so a bounded search from the start
    # states decides whether it is a counterexample.
    failed = sorted(names[item] for item, verdict in verdicts.items() if verdict == "sat")
    open_items = sorted(names[item] for item in names if verdicts.get(item) not in ("unsat", "sat"))
    text = (f"{proved} of {len(names)} assertions inductive"
            f"{', step fails at ' + ', '.join(failed[:4]) if failed else ''}"
            f"{', ' + str(len(open_items)) + ' undecided' if open_items else ''}")
    bmc_code = run(["yosys-smtbmc", "-s", "z3", "--presat", "--noprogress", "-t", f"{options.skip}:{depth}",
                    "--dump-vcd", "bounded.vcd", model], os.path.join(work, "bounded.log"), work, options.timeout)
    with open(os.path.join(work, "bounded.log")) as text_log:
        bounded = text_log.read()
    seconds = time.time() - start
    if "Status: FAILED" in bounded:
        where = re.findall(r"Assert failed in \S+: (\S+)", bounded)
        steps = re.findall(r"Checking assertions in step (\d+)", bounded)
        report(work, f"{summary}, {text}, {seconds:.0f} s: counterexample at step {steps[-1] if steps else '?'}, "
                     f"assertion {where[0] if where else '(not named)'}, trace {work}/bounded.vcd", False)
    bound = "no counterexample" if bmc_code == 0 and "Status: PASSED" in bounded else "bounded search undecided"
    report(work, f"{summary}, {text}, {bound} in steps {options.skip} to {depth - 1}, {seconds:.0f} s: undecided",
           False)


def report(work, text, passed):
    with open(os.path.join(work, "summary.txt"), "w") as out:
        out.write(text + "\n")
    if passed:
        print(f"PASS  {text}")
        sys.exit(0)
    fail(text)


if __name__ == "__main__":
    main()
