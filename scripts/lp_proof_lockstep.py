#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lp_proof_lockstep.py
# Lockstep runs of the 2.0 and 2.1 engines
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/ICGx2_ASAP7_75t_L.sv"]

LINE = re.compile(r"^LOCKSTEP (\S+) cycles (\d+) valid (\d+) mismatches (\d+)\s*$", re.M)


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# ============================================================================
# Inputs of the runs
# ============================================================================

# The 2.0 engine's files are copied with base_ names, so that they compile
# beside the 2.1 engine. With a patch, the 2.1 engine's own files are
# copied and patched too (the patches name a/rtl/FILE).
def prepare(options):
    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "base"))
    with open(options.base) as text:
        base = json.load(text)
    with open(options.narrow) as text:
        narrow = json.load(text)

    copies = []
    for path in base["files"]:
        copy = os.path.join(work, "base", os.path.basename(path))
        with open(path) as text:
            source = text.read()
        with open(copy, "w") as text:
            text.write(re.sub(r"\bgd_", "base_", source))
        copies.append(copy)

    engine = [os.path.abspath(path) for path in narrow["files"]]
    if options.patch:
        folder = os.path.join(work, "narrow")
        os.makedirs(folder)
        for path in engine:
            shutil.copy(path, folder)
        with open(options.patch) as text:
            applied = subprocess.run(["patch", "-s", "-p2", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder],
                                     stdin=text, capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"{options.patch} does not apply: {applied.stdout}{applied.stderr}")
        engine = [os.path.join(folder, os.path.basename(path)) for path in engine]

    bench = narrow["bench"]
    files = (engine + [os.path.abspath(path) for path in bench["files"]] + [os.path.abspath(path) for path in MODELS]
             + copies + [os.path.abspath(options.lockstep)])
    with open(os.path.join(work, "files.f"), "w") as text:
        text.write("\n".join(files) + "\n")

    period = narrow["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    if options.only:
        runs = [args for args in runs if args.lstrip("+").replace(" +", ",") in options.only]
        if len(runs) != len(options.only):
            fail(f"not in the test list: {', '.join(options.only)}")
    with open(os.path.join(work, "runs.txt"), "w") as text:
        for args in runs:
            text.write(f"{args.lstrip('+').replace(' +', ',')}|{args} +period_ns={period}\n")


# ============================================================================
# Results
# ============================================================================

# A run passes when the simulator exits 0, the testbench passes, and every
# engine copy reports its comparison with cycles compared and no mismatch.
# Some tests offer no LLR at all, so LLR counts are reported, not required.
def summary(options):
    work = os.path.abspath(options.work)
    with open(os.path.join(work, "runs.txt")) as text:
        runs = [line.split("|")[0] for line in text.read().splitlines() if line]
    rows = []
    failed = 0
    total = [0, 0, 0]
    for name in runs:
        log = os.path.join(work, f"{name}.log")
        status = os.path.join(work, f"{name}.status")
        if not os.path.isfile(log) or not os.path.isfile(status):
            rows.append((name, "FAIL", "-", "-", "-", "no log"))
            failed += 1
            continue
        with open(log) as text:
            output = text.read()
        with open(status) as text:
            code = text.read().strip()
        engines = LINE.findall(output)
        cycles = sum(int(item[1]) for item in engines)
        valid = sum(int(item[2]) for item in engines)
        mismatches = sum(int(item[3]) for item in engines)
        notes = []
        if code != "0":
            notes.append(f"exit {code}")
        if "BENCH PASS" not in output or "BENCH FAIL" in output:
            notes.append("testbench failed")
        if len(engines) != options.engines:
            notes.append(f"{len(engines)} of {options.engines} engines reported")
        if any(int(item[1]) == 0 for item in engines):
            notes.append("an engine compared no cycle")
        if mismatches:
            notes.append("mismatch")
        verdict = "FAIL" if notes else "PASS"
        failed += bool(notes)
        total = [total[0] + cycles, total[1] + valid, total[2] + mismatches]
        rows.append((name, verdict, cycles, valid, mismatches, ", ".join(notes)))

    lines = [f"{'Test':<22} {'Result':<6} {'Cycles':>10} {'LLR valid':>10} {'Mismatches':>10}  Notes"]
    for name, verdict, cycles, valid, mismatches, notes in rows:
        lines.append(f"{name:<22} {verdict:<6} {cycles:>10} {valid:>10} {mismatches:>10}  {notes}")
    lines.append(f"{'all':<22} {'FAIL' if failed else 'PASS':<6} {total[0]:>10} {total[1]:>10} {total[2]:>10}")
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(work, "summary.txt"), "w") as text:
        text.write(report + "\n")
    if failed:
        fail(f"{failed} of {len(rows)} lockstep runs failed")


def main():
    parser = argparse.ArgumentParser(description="Lockstep runs of release 2.0's engine beside release 2.1's.")
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("prepare", help="writes the file list, the runs and the 2.0 copy")
    inputs.add_argument("--work", required=True)
    inputs.add_argument("--base", default="derivative/design_engine.json")
    inputs.add_argument("--narrow", default="derivative/design_engine_lp.json")
    inputs.add_argument("--lockstep", default="scripts/lp_proof_lockstep.sv")
    inputs.add_argument("--patch", help="mutant applied to a copy of the 2.1 engine")
    inputs.add_argument("--only", action="append", default=[], help="run name to keep, e.g. test=workload")
    results = commands.add_parser("summary", help="checks the logs of the runs")
    results.add_argument("--work", required=True)
    results.add_argument("--engines", type=int, default=3, help="engine copies in the testbench's top")
    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
    else:
        summary(options)


if __name__ == "__main__":
    main()
