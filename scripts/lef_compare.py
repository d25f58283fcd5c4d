#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py
# Outline, pins and obstructions of a LEF against a reference
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEAD_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
OUTLINE_STATEMENTS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
SHAPE_STATEMENTS = {"RECT", "POLYGON", "VIA"}


class Unreadable(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{text!r} is not a number")
    if not value.is_finite():
        raise Unreadable(f"{text!r} is not a number")
    return value


def microns(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


# A shape as text with its numbers in a normal form, so that 0.5 and
# 0.500 compare equal. A rectangle's corners are put lower left first.
def shape_text(fields):
    keyword = fields[0]
    rest = fields[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise Unreadable("MASK without a number")
        mask = f" MASK {rest[1]}"
        rest = rest[2:]
    if keyword == "RECT":
        if len(rest) != 4:
            raise Unreadable("RECT without four numbers")
        x1, y1, x2, y2 = (number(value) for value in rest)
        values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif keyword == "POLYGON":
        if len(rest) < 6 or len(rest) % 2:
            raise Unreadable("POLYGON without three or more points")
        values = [number(value) for value in rest]
    else:
        if len(rest) != 3:
            raise Unreadable("VIA without a point and a name")
        return f"VIA{mask} {microns(number(rest[0]))} {microns(number(rest[1]))} {rest[2]}"
    return f"{keyword}{mask} " + " ".join(microns(value) for value in values)


# ============================================================================
# LEF
# ============================================================================

# One macro's outline, pins and obstructions. Every statement of the file
# must be read, and one per line, else the file is unreadable. Comments and
# the file header are left out of the comparison.
def read_lef(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    macro = None
    outline = {}
    pins = {}
    obstructions = Counter()
    stack = []
    pin = None
    port = None
    layer = None
    ended = False
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            statement = text.endswith(";")
            fields = text.rstrip(";").split()
            if not fields:
                raise Unreadable(f"{path}:{line_number}: unread line: {line.strip()}")
            keyword = fields[0]
            where = stack[-1] if stack else "library"
            try:
                if where == "library" and statement and keyword in HEAD_STATEMENTS:
                    continue
                if where == "library" and not statement:
                    if fields == ["UNITS"]:
                        stack.append("units")
                        continue
                    if keyword == "MACRO" and len(fields) == 2 and macro is None:
                        macro = fields[1]
                        stack.append("macro")
                        continue
                    if fields == ["END", "LIBRARY"]:
                        ended = True
                        break
                elif where == "units":
                    if statement and keyword == "DATABASE" and len(fields) == 3:
                        number(fields[2])
                        continue
                    if fields == ["END", "UNITS"]:
                        stack.pop()
                        continue
                elif where == "macro":
                    if statement and keyword in OUTLINE_STATEMENTS and len(fields) >= 2:
                        values = fields[1:]
                        if keyword in ("ORIGIN", "SIZE"):
                            values = [value if value == "BY" else microns(number(value)) for value in values]
                        elif keyword == "FOREIGN":
                            values = values[:1] + [microns(number(value)) if index < 2 else value
                                                   for index, value in enumerate(values[1:])]
                        elif keyword == "SYMMETRY":
                            values = sorted(values)
                        outline.setdefault(keyword, []).append(" ".join(values))
                        continue
                    if not statement and keyword == "PIN" and len(fields) == 2 and fields[1] not in pins:
                        pin = {"name": fields[1], "statements": [], "ports": []}
                        pins[fields[1]] = pin
                        stack.append("pin")
                        continue
                    if not statement and fields == ["OBS"]:
                        stack.append("obs")
                        layer = None
                        continue
                    if fields == ["END", macro]:
                        stack.pop()
                        continue
                elif where == "pin":
                    if statement and (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")):
                        pin["statements"].append(" ".join(fields))
                        continue
                    if not statement and fields == ["PORT"]:
                        port = {"class": "", "shapes": []}
                        pin["ports"].append(port)
                        stack.append("port")
                        layer = None
                        continue
                    if fields == ["END", pin["name"]]:
                        stack.pop()
                        continue
                elif where in ("port", "obs"):
                    if statement and keyword == "LAYER" and len(fields) >= 2:
                        layer = " ".join(fields[1:])
                        continue
                    if statement and keyword == "CLASS" and where == "port" and len(fields) == 2:
                        port["class"] = fields[1]
                        continue
                    if statement and keyword in SHAPE_STATEMENTS and (layer is not None or keyword == "VIA"):
                        shape = (layer if keyword != "VIA" else "", shape_text(fields))
                        if where == "port":
                            port["shapes"].append(shape)
                        else:
                            obstructions[shape] += 1
                        continue
                    if fields == ["END"]:
                        stack.pop()
                        continue
            except Unreadable as error:
                raise Unreadable(f"{path}:{line_number}: {error}: {line.strip()}")
            raise Unreadable(f"{path}:{line_number}: unread line: {line.strip()}")

    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    if stack or not ended:
        raise Unreadable(f"{path}: ends inside {stack[-1] if stack else 'the library'}, without END LIBRARY")
    if "SIZE" not in outline:
        raise Unreadable(f"{path}: macro {macro} has no SIZE")
    for name, entry in pins.items():
        if not any(port["shapes"] for port in entry["ports"]):
            raise Unreadable(f"{path}: pin {name} has no shape")

    outline = {keyword: ", ".join(sorted(values)) for keyword, values in outline.items()}
    outline["MACRO"] = macro
    outline.setdefault("ORIGIN", "0 0")
    return {"outline": outline, "pins": pins, "obstructions": obstructions}


# ============================================================================
# Comparison
# ============================================================================

def shape_name(shape):
    layer, text = shape
    return f"{layer} {text}" if layer else text


def check_outline(lef, reference):
    problems = []
    for keyword in ["MACRO"] + OUTLINE_STATEMENTS:
        found = lef["outline"].get(keyword)
        expected = reference["outline"].get(keyword)
        if found != expected:
            problems.append(f"{keyword} {found or 'none'}, reference {expected or 'none'}")
    return problems


# Pins only in one of the two LEFs, then each pin's statements and port
# shapes. Ports are compared as sets of shapes, in any order.
def check_pins(lef, reference):
    problems = []
    names = []
    pins = lef["pins"]
    reference_pins = reference["pins"]
    for name in reference_pins:
        if name not in pins:
            problems.append(f"pin {name} is in the reference and not here")
            names.append(name)
    for name in pins:
        if name not in reference_pins:
            problems.append(f"pin {name} is here and not in the reference")
            names.append(name)

    for name in sorted(set(pins) & set(reference_pins)):
        pin = pins[name]
        expected = reference_pins[name]
        count = len(problems)
        found_statements = Counter(pin["statements"])
        expected_statements = Counter(expected["statements"])
        for text in sorted((expected_statements - found_statements).elements()):
            problems.append(f"pin {name}: {text} is in the reference and not here")
        for text in sorted((found_statements - expected_statements).elements()):
            problems.append(f"pin {name}: {text} is here and not in the reference")

        found_shapes = Counter((port["class"], shape) for port in pin["ports"] for shape in port["shapes"])
        expected_shapes = Counter((port["class"], shape) for port in expected["ports"] for shape in port["shapes"])
        for port_class, shape in sorted((expected_shapes - found_shapes).elements()):
            problems.append(f"pin {name}: {shape_name(shape)} is in the reference and not here")
        for port_class, shape in sorted((found_shapes - expected_shapes).elements()):
            problems.append(f"pin {name}: {shape_name(shape)} is here and not in the reference")
        if found_shapes == expected_shapes:
            found_ports = sorted((port["class"], sorted(port["shapes"])) for port in pin["ports"])
            expected_ports = sorted((port["class"], sorted(port["shapes"])) for port in expected["ports"])
            if found_ports != expected_ports:
                problems.append(f"pin {name}: the same shapes in another grouping of ports")
        if len(problems) > count:
            names.append(name)
    return problems, names


def check_obstructions(lef, reference):
    problems = []
    found = lef["obstructions"]
    expected = reference["obstructions"]
    for shape in sorted((expected - found).elements()):
        problems.append(f"OBS {shape_name(shape)} is in the reference and not here")
    for shape in sorted((found - expected).elements()):
        problems.append(f"OBS {shape_name(shape)} is here and not in the reference")
    return problems


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name of the check in the report")
    parser.add_argument("--reference", required=True, help="LEF of the reference release")
    parser.add_argument("--lef", required=True, help="LEF to check")
    arguments = parser.parse_args()

    name = arguments.name
    try:
        reference = read_lef(arguments.reference)
        lef = read_lef(arguments.lef)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  {name}/read  {error}")
        print("0 passed, 1 failed")
        return 1

    outline = lef["outline"]
    pins = lef["pins"]
    shapes = sum(len(port["shapes"]) for pin in pins.values() for port in pin["ports"])
    obstructions = lef["obstructions"]
    layers = {layer for layer, text in obstructions}
    pin_problems, pin_names = check_pins(lef, reference)
    results = [
        (f"{name}/outline", f"macro {outline['MACRO']}, SIZE {outline['SIZE']}, as in the reference",
         check_outline(lef, reference), ""),
        (f"{name}/pins", f"{len(pins)} pins with {shapes} port shapes as in the reference",
         pin_problems, ", pins " + " ".join(pin_names[:10]) + (" and more" if len(pin_names) > 10 else "")),
        (f"{name}/obstructions",
         f"{sum(obstructions.values())} shapes on {len(layers)} layers as in the reference",
         check_obstructions(lef, reference), ""),
    ]

    passed = failed = 0
    for key, text, problems, names in results:
        if problems:
            failed += 1
            print(f"FAIL  {key}  {len(problems)} problems{names}")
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
