#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py
# Sequential proof that a mutant changes no output
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import time

from proof_settings import fail, read_keyed

# Settings file, one keyword a line ('#' starts a comment):
#   patch    FILE        the mutant, a patch on a copy of the RTL folder
#   top      MODULE      the unit that is proved, the design's top by default
#   hold     PORT=VALUE  an input held in both copies
#   compare  PATTERN     an output kept for comparison; all outputs by default
#   cut      PATTERN     a net split into a compared output and a shared input
#   input    PATTERN     a net driven by a shared free input in both copies
# A PATTERN is a net or port name of the flattened unit, with * allowed.

BOX = "fakeram_256x64"

BOX_STUB = f"""(* blackbox *)
module {BOX} (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
"""


def read_settings(path):
    settings = read_keyed(path, ("patch", "top", "hold", "compare", "cut", "input"))
    if len(settings["patch"]) != 1 or len(settings["top"]) > 1:
        fail(f"{path}: one patch and at most one top")
    return settings


# Both copies are flattened, their macros turned into ports, and cut alike,
# so the miter pairs every port by name.
def prepare(files, top, parameters, settings, name):
    scope = f"{top}/"
    lines = [
        f"read_slang --top {top} {parameters} --ignore-assertions {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        f"expose -evert {scope}t:{BOX}",
    ]
    for pattern in settings["cut"]:
        lines.append(f"select -assert-min 1 {scope}w:{pattern}")
        lines.append(f"expose -cut {scope}w:{pattern}")
    for pattern in settings["input"]:
        lines.append(f"select -assert-min 1 {scope}w:{pattern}")
        lines.append(f"expose -input {scope}w:{pattern}")
    if settings["compare"]:
        kept = " ".join(f"{scope}o:{pattern}" for pattern in settings["compare"])
        union = " %u" * (len(settings["compare"]) - 1)
        lines.append(f"select -assert-min 1 {kept}{union}")
        lines.append(f"delete -output {scope}o:* {kept}{union} %d")
    lines += [f"rename {top} {name}", f"design -stash {name}"]
    return lines


def miter_script(gold, gate, top, parameters, settings, aiger):
    lines = prepare(gold, top, parameters, settings, "gold")
    lines += prepare(gate, top, parameters, settings, "gate")
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
    ]
    for item in settings["hold"]:
        port, value = item.split("=")
        lines += [f"delete -port miter/in_{port}", f"connect -set in_{port} 1'b{value}"]

    # Clocks and the latches of the clock gates become logic of one global
    # step, so both clocks may tick in any order. Registers start at 0.
    lines += [
        "opt_clean",
        "memory_map",
        "opt -fast",
        "clk2fflogic",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "setundef -zero",
        "setundef -zero -init",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {aiger}.map {aiger}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Proves that a mutant of the RTL changes no output.")
    parser.add_argument("settings", help="settings file of the mutant")
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder of the design's files, copied and patched")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--model", action="append", default=[], help="cell model read with the RTL")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the proof")
    options = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    settings = read_settings(options.settings)
    with open(options.design) as text:
        design = json.load(text)
    top = settings["top"][0] if settings["top"] else design["top"]
    name = os.path.splitext(os.path.basename(options.settings))[0]
    rtl = os.path.normpath(options.rtl)
    relative = [os.path.relpath(path, rtl) for path in design["files"]]
    for path, inside in zip(design["files"], relative):
        if inside.startswith(os.pardir):
            fail(f"{path} of {options.design} is not in {rtl}")

    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(rtl, os.path.join(work, "rtl"))

    # The patches name a/rtl/, so the copy is always work/rtl. Offsets are
    # allowed but fuzz is not, to avoid a mutant landing on other lines.
    with open(settings["patch"][0]) as patch_text:
        applied = subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "--no-backup-if-mismatch"], cwd=work,
                                 stdin=patch_text, capture_output=True, text=True)
    if applied.returncode != 0:
        fail(f"{settings['patch'][0]} does not apply: {applied.stdout}{applied.stderr}")
    stub = os.path.join(work, "box_stub.sv")
    with open(stub, "w") as text:
        text.write(BOX_STUB)

    extra = [os.path.abspath(model) for model in options.model] + [stub]
    gold = [os.path.abspath(path) for path in design["files"]] + extra
    gate = [os.path.join(work, "rtl", path) for path in relative] + extra
    parameters = " ".join(f"-G {item}" for item in options.parameter)

    # Miter
    aiger = os.path.join(work, "miter.aig")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as text:
        text.write(miter_script(gold, gate, top, parameters, settings, aiger))
    start = time.time()
    built = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), script],
                           capture_output=True, text=True)
    if built.returncode != 0 or not os.path.getsize(aiger):
        fail(f"{name}: the miter was not built, see {work}/miter.log")
    with open(aiger, "rb") as text:
        header = text.readline().split()
    latches, gates = int(header[3]), int(header[5])
    if header[4] != b"1" or latches == 0:
        fail(f"{name}: the miter has no register or not exactly one output ({header})")

    # Signal correspondence first merges what the two copies share, so the
    # property search only sees what the mutant touches.
    commands = f"read_aiger {aiger}; print_stats; scorr; print_stats; pdr"
    try:
        proof = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True,
                               timeout=options.timeout)
        output = proof.stdout + proof.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\ntime-out after {options.timeout} s\n"
    with open(os.path.join(work, "proof.log"), "w") as text:
        text.write(output)
    seconds = time.time() - start

    sizes = re.findall(r"lat\s*=\s*(\d+)", output)
    reduced = sizes[-1] if len(sizes) > 1 else "?"

    # PDR calls a miter undecided when signal correspondence has already
    # merged every register, so what is left is proved combinationally.
    if reduced == "0" and "Property proved" not in output and not re.search(r"was asserted in frame", output):
        combinational = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; scorr; iprove"],
                                       capture_output=True, text=True, timeout=options.timeout)
        output += combinational.stdout + combinational.stderr
        if re.search(r"^UNSATISFIABLE", combinational.stdout, re.M):
            output += "\nProperty proved by signal correspondence alone.\n"
        with open(os.path.join(work, "proof.log"), "w") as text:
            text.write(output)
        seconds = time.time() - start
    summary = f"{name}: unit {top}, {latches} registers and {gates} gates, {reduced} registers after merging, {seconds:.0f} s"
    if "Property proved" in output:
        print(f"PASS  {summary}: no output differs")
        return
    if re.search(r"was asserted in frame", output):
        fail(f"{summary}: an output differs, see {work}/proof.log")
    fail(f"{summary}: undecided, see {work}/proof.log")


if __name__ == "__main__":
    main()
