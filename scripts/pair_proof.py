#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pair_proof.py
# Relational proof of two copies of a unit, or a property of one copy
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import time

from proof_settings import fail, read_keyed

# Settings file, one keyword and one value a line ('#' starts a comment):
#   harness   FILE        the proof's top module, with its assumptions and
#                         assertions
#   top       MODULE      name of that module
#   unit      NAME        an RTL file NAME.sv read as it is and as the copy
#   patch     FILE        a mutant, applied to the copy (optional)
#   parameter NAME=VALUE  a parameter of the top (optional)
#   define    NAME        a macro of the harness (optional)
#   cut       NET         a net of the flattened top driven by a free word
#   engine    pdr | induction | scorr
#   depth     STEPS       steps of the induction (with engine induction)
#   reads     free        the macros' read words are free nets (optional)
#
# The copy is the RTL folder (rtl/ unless --rtl names another) with the
# patch applied and every gd_ name turned into gm_, so the harness can
# instantiate a unit of the RTL (gd_) and the copy (gm_) side by side.
# Without a patch the copy is the RTL under other names.
#
# With engine scorr, SymbiYosys only builds the model (a BMC of one step),
# and ABC's signal correspondence, which takes the assumptions as
# constraints in every step, must turn every assertion into a constant.
# It merges the registers that both copies share, which the property
# search alone learns one clause at a time. What it leaves is reported
# undecided, never as a counterexample.
#
# The clock gates' latches and all clocks are modelled at both edges of
# every clock (multiclock), every register starts at 0 and every input of
# the harness is free in every step. Only a proof passes: a counterexample,
# an undecided or unfinished proof, and a harness without assertions fail.

KEYS = ("harness", "top", "unit", "patch", "parameter", "define", "cut", "engine", "depth", "reads")
SINGLE = ("harness", "top", "patch", "engine", "depth", "reads")

# The SRAM macro: its read word is a free word in every step. The harnesses
# that hold macros assume the read words of both copies equal and assert
# equal requests and write words at the macros' pins.
BOX = """// Macro model of the pair proofs (written by scripts/pair_proof.py)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  (* anyseq *) logic [63:0] free_word;
  assign rd_out = free_word;
endmodule
"""

# The frontend reads the undriven variable above as a constant x, so that
# every read word is undefined and an assumption on it folds away. With
# 'reads free' the word is an undriven net instead, which the proof drives
# freely, so the harness's assumptions on read words take effect.
BOX_FREE = BOX.replace("(* anyseq *) logic [63:0] free_word;", "(* anyseq *) wire [63:0] free_word;")


def read_settings(path):
    settings = read_keyed(path, KEYS)
    for key in SINGLE:
        if len(settings[key]) > 1:
            fail(f"{path}: more than one {key}")
    for key in ("harness", "top", "unit", "engine"):
        if not settings[key]:
            fail(f"{path}: no {key}")
    engine = settings["engine"][0]
    if engine not in ("pdr", "induction", "scorr"):
        fail(f"{path}: engine is pdr, induction or scorr, not {engine}")
    if (engine == "induction") != bool(settings["depth"]):
        fail(f"{path}: a depth goes with engine induction, and only with it")
    if settings["reads"] and settings["reads"][0] != "free":
        fail(f"{path}: reads is free, not {settings['reads'][0]}")
    return settings


# The patches name a/rtl/, which -p2 strips whatever the folder. Offsets
# are allowed but fuzz is not, to avoid a mutant landing on other lines.
def make_copy(work, rtl, patch):
    copy = os.path.join(work, "copy")
    shutil.copytree(rtl, copy)
    if patch:
        with open(patch) as patch_text:
            applied = subprocess.run(["patch", "-s", "-p2", "--fuzz=0", "--no-backup-if-mismatch", "-d", copy],
                                     stdin=patch_text, capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"{patch} does not apply: {applied.stdout}{applied.stderr}")
    for name in os.listdir(copy):
        path = os.path.join(copy, name)
        with open(path) as text:
            source = text.read()
        with open(path, "w") as text:
            text.write(re.sub(r"\bgd_", "gm_", source))
    return copy


def sby_file(settings, files, engine, solver):
    top = settings["top"][0]
    options = " ".join([f"-G {item}" for item in settings["parameter"]] +
                       [f"-D {item}" for item in settings["define"]])
    lines = ["[options]", "mode bmc" if engine == "scorr" else "mode prove", "multiclock on"]
    if engine == "induction":
        lines.append(f"depth {settings['depth'][0]}")
    if engine == "scorr":
        lines.append("depth 1")
    engines = {"induction": f"smtbmc {solver}", "pdr": "abc pdr", "scorr": "abc bmc3"}
    lines += ["", "[engines]", engines[engine], "", "[script]",
              f"read_slang {options} --top {top} {' '.join(files)}",
              f"prep -top {top}",
              "flatten"]
    if settings["cut"]:
        nets = " ".join(f"w:{net}" for net in settings["cut"])
        lines += [f"select -assert-count {len(settings['cut'])} {nets}", f"cutpoint {nets}"]
    # Arrays become registers; constants out of range become free bits, so
    # an index the design never makes cannot hide a difference.
    lines += ["memory_map", "opt_clean", "techmap", "opt -fast", "setundef -anyseq", "setundef -init -zero",
              "select -assert-min 1 t:$check", "", "[files]", ""]
    return "\n".join(lines)


# Signal correspondence on the model, with the assumptions as constraints.
# Returns the log, whose last line says whether every bad-state output of
# the reduced model is the constant 0.
def merge_proof(model, work, timeout):
    reduced = os.path.join(work, "merged.aig")
    if not os.path.isfile(model):
        return "\nno model was built\n"
    try:
        run = subprocess.run(["yosys-abc", "-c", f"read_aiger {model}; strash; print_stats; scorr -c; print_stats; "
                              f"write_aiger -s {reduced}"], capture_output=True, text=True, timeout=timeout)
        output = "\n" + run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        return f"\nsignal correspondence: time-out after {timeout} s\n"
    if not os.path.isfile(reduced):
        return output + "\nno reduced model was written\n"

    # Header: aig M I L O A B C, then one line per latch, output, bad state
    # and constraint.
    with open(reduced, "rb") as text:
        lines = text.read().split(b"\n")
    header = lines[0].split()
    latches, outputs = int(header[3]), int(header[4])
    bad = int(header[6]) if len(header) > 6 else 0
    literals = lines[1 + latches + outputs:1 + latches + outputs + bad]
    left = sum(1 for literal in literals if int(literal) != 0)
    if bad and not left:
        return output + f"\nAll {bad} assertions merged into constants, {latches} registers left\n"
    return output + f"\n{left} of {bad} assertions left after merging, {latches} registers left\n"


def main():
    parser = argparse.ArgumentParser(description="Proves the assertions of a pair harness.")
    parser.add_argument("settings", help="settings file of the proof")
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL units")
    parser.add_argument("--model", action="append", default=[], help="cell model read with the RTL")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
    parser.add_argument("--solver", choices=("yices", "z3"), default="yices",
                        help="SMT solver of the induction engine")
    options = parser.parse_args()

    solver_tool = "yices-smt2" if options.solver == "yices" else "z3"
    for tool in ("sby", "yosys", "yosys-abc", "yosys-smtbmc", solver_tool, "patch"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    settings = read_settings(options.settings)
    name = os.path.splitext(os.path.basename(options.settings))[0]
    engine = settings["engine"][0]

    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    copy = make_copy(work, options.rtl, settings["patch"][0] if settings["patch"] else None)
    box = os.path.join(work, "fakeram_256x64.sv")
    with open(box, "w") as text:
        text.write(BOX_FREE if settings["reads"] else BOX)

    files = [os.path.abspath(model) for model in options.model] + [box]
    for unit in settings["unit"]:
        source = os.path.abspath(os.path.join(options.rtl, f"{unit}.sv"))
        if not os.path.isfile(source):
            fail(f"{name}: no RTL file {source}")
        files += [source, os.path.join(copy, f"{unit}.sv")]
    files.append(os.path.abspath(settings["harness"][0]))

    config = os.path.join(work, f"{name}.sby")
    with open(config, "w") as text:
        text.write(sby_file(settings, files, engine, options.solver))

    start = time.time()
    try:
        run = subprocess.run(["sby", "-f", config], cwd=work, capture_output=True, text=True,
                             timeout=options.timeout)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\ntime-out after {options.timeout} s\n"
    if engine == "scorr" and re.search(r"DONE \(PASS, rc=0\)", output):
        output += merge_proof(os.path.join(work, name, "model", "design_aiger.aig"), work,
                              max(1, options.timeout - int(time.time() - start)))
    with open(os.path.join(work, "proof.log"), "w") as text:
        text.write(output)
    seconds = time.time() - start

    checks = 0
    design_log = os.path.join(work, name, "model", "design.log")
    if os.path.isfile(design_log):
        with open(design_log) as text:
            counts = re.findall(r"^\s+(\d+)\s+\$check\s*$", text.read(), re.M)
        checks = int(counts[-1]) if counts else 0
    summary = (f"{name}: {settings['top'][0]}"
               f"{', patch ' + os.path.basename(settings['patch'][0]) if settings['patch'] else ''}"
               f", {checks} assertions and assumptions, {engine}"
               f"{' (' + options.solver + ')' if engine == 'induction' else ''}, {seconds:.0f} s")
    if checks == 0:
        fail(f"{summary}: no assertion was read, see {work}/proof.log")
    if engine == "scorr":
        if re.search(r"^All \d+ assertions merged into constants", output, re.M):
            print(f"PASS  {summary}: proved")
            return
    elif re.search(r"DONE \(PASS, rc=0\)", output):
        print(f"PASS  {summary}: proved")
        return
    if re.search(r"DONE \(FAIL, rc=2\)", output):
        where = re.findall(r"failed assertion \S+ at \S*?([^/\s]+\.sv:[0-9]+)", output)
        fail(f"{summary}: counterexample, assertion at {where[0] if where else '(not named)'}, see {work}/proof.log")
    fail(f"{summary}: undecided, see {work}/proof.log")


if __name__ == "__main__":
    main()
