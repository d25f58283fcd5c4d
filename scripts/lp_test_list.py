#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lp_test_list.py
# Bench and test list of a level against another release's
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from collections import Counter

# Bench entries in report order; any other entry is compared as well
BENCH_KEYS = ["top", "files", "inc", "data", "seconds", "plusargs", "instance"]

# Path lists, whose entries may move from one source folder to the other
PATH_KEYS = {"files", "inc", "data"}

ABSENT = object()


class Unreadable(Exception):
    pass


def read_bench(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    bench = design.get("bench") if isinstance(design, dict) else None
    if not isinstance(bench, dict):
        raise Unreadable(f"{path}: no bench entry")
    for key in PATH_KEYS | {"plusargs"}:
        value = bench.get(key, [])
        if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
            raise Unreadable(f"{path}: bench {key} is not a list of strings")
    if not bench.get("plusargs"):
        raise Unreadable(f"{path}: the bench runs no test")
    return bench


def moved(path, source, target):
    prefix = source.rstrip("/") + "/"
    if path.startswith(prefix):
        return target.rstrip("/") + "/" + path[len(prefix):]
    return path


# ============================================================================
# Comparison
# ============================================================================

# Entries of one list missing from the other, then any change of order
def list_problems(key, reference, design):
    problems = []
    missing = Counter(reference) - Counter(design)
    added = Counter(design) - Counter(reference)
    for item in reference:
        if missing[item]:
            problems.append(f"{key} {item!r} is in the reference and not here")
            missing[item] -= 1
    for item in design:
        if added[item]:
            problems.append(f"{key} {item!r} is here and not in the reference")
            added[item] -= 1
    if not problems and reference != design:
        for index, (expected, found) in enumerate(zip(reference, design)):
            if expected != found:
                problems.append(f"{key} in another order, from entry {index + 1} ({found!r}, reference {expected!r})")
                break
    return problems


def compare(key, reference, design, source, target):
    if reference is ABSENT and design is ABSENT:
        return "absent from both", []
    if reference is ABSENT:
        return "", [f"{key} {design!r} is here and not in the reference"]
    if design is ABSENT:
        return "", [f"{key} {reference!r} is in the reference and not here"]
    if key in PATH_KEYS:
        expected = [moved(path, source, target) for path in reference]
        text = f"{len(design)} paths equal the reference's, with {source} read as {target}"
        return text, list_problems(key, expected, design)
    if key == "plusargs":
        text = f"{len(design)} tests equal the reference's, in the same order"
        return text, list_problems(key, reference, design)
    if reference != design:
        return "", [f"{key} is {design!r}, reference {reference!r}"]
    return f"{design!r} as in the reference", []


def check_level(name, reference_path, design_path, source, target):
    try:
        reference = read_bench(reference_path)
        design = read_bench(design_path)
    except Unreadable as error:
        return [(f"{name}/read", "", [str(error)])]

    results = []
    keys = BENCH_KEYS + sorted((set(reference) | set(design)) - set(BENCH_KEYS))
    for key in keys:
        text, problems = compare(key, reference.get(key, ABSENT), design.get(key, ABSENT), source, target)
        results.append((f"{name}/{key}", text, problems))
    return results


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REFERENCE", "DESIGN"),
                        help="level name, the reference release's design description and this release's")
    parser.add_argument("--move", nargs=2, required=True, metavar=("FROM", "TO"),
                        help="source folder of the reference's bench files and the one that replaces it")
    arguments = parser.parse_args()

    results = []
    for name, reference, design in arguments.level:
        results += check_level(name, reference, design, *arguments.move)

    passed = failed = 0
    for key, text, problems in results:
        if problems:
            failed += 1
            print(f"FAIL  {key}  {len(problems)} problems")
            for problem in problems[:10]:
                print(f"      {problem}")
            if len(problems) > 10:
                print(f"      and {len(problems) - 10} more")
        else:
            passed += 1
            print(f"PASS  {key}  {text}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
