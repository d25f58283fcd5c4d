#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_sum.py
# Supply drop at each engine copy over both levels
# ----------------------------------------------------------------------------

import argparse
import csv
import gzip
import json
import re
import sys
from pathlib import Path

# rail, and whether its drop is measured down from the supply or up from 0 V
RAILS = (("VDD", True), ("VSS", False))
COPY_NAME = re.compile(r"^g_engine\[(\d+)\]\.u_engine$")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def say(self, line=""):
        self.lines.append(line)

    def verdict(self, ok, line):
        self.say(f"{'PASS' if ok else 'FAIL'}  {line}")
        self.failed |= not ok


# ============================================================================
# Inputs
# ============================================================================

def liberty_supply(files):
    """nom_voltage of each Liberty file of the corner"""
    found = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match:
                    found[name] = float(match.group(1))
                    break
    return found


def logged_supply(log):
    """the supply that the drop analysis states in its log"""
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    return float(match.group(1)) if match else None


def voltages(path):
    """rows of a voltage report as (instance, terminal, x, y, volts)"""
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, expected {','.join(HEADER)}")
        for row in rows:
            instance, terminal, _, x, y, volts = row
            yield instance.replace("\\", ""), terminal, x, y, float(volts)


def drop_pct(volts, supply, powered):
    return 100.0 * ((supply - volts) if powered else volts) / supply


def signoff_drop(report_json, rail):
    """the drop that a sign-off run gives for one rail, in %"""
    checks = json.loads(report_json.read_text()).get("checks", {})
    for item in checks.get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
            if match:
                return float(match.group(1))
    return None


# ============================================================================
# Engine straps between the top's vias
# ============================================================================

# The engine's own analysis feeds its supply pins, the M7 straps, over their
# whole length, and the top's ends at those pins. The drop along each strap
# between the top's M7 to M8 vias is bounded here: the strap is a resistive
# line fed at the top's vias and loaded by the currents that the engine's
# analysis draws through its M6 to M7 vias.
STRAP_LAYER = "M7"
LOAD_LAYER = "M6"
FEED_CUT = "V7"
STRAP_MATCH_UM = 2.0
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def liberty_resistance_unit(files):
    """ohms per unit of pulling_resistance_unit in each Liberty file"""
    scale = {"ohm": 1.0, "kohm": 1e3, "mohm": 1e6}
    found = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*pulling_resistance_unit\s*:\s*"?\s*([0-9.]+)\s*(ohm|kohm|mohm)\s*"?\s*;', line)
                if match:
                    found[name] = float(match.group(1)) * scale[match.group(2)]
                    break
    return found


def layer_resistance(path, layer):
    """resistance per um of a layer's set_layer_rc, in Liberty units"""
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+([0-9.eE+-]+)", line)
        if match:
            return float(match.group(1))
    return None


def layer_width(path, layer):
    """the minimum width of a routing layer in a technology LEF, in um"""
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            return None
        elif inside and words[:1] == ["WIDTH"] and len(words) >= 2:
            return float(words[1])
    return None


def def_sections(path):
    """the statements of each section of a DEF file, and its units"""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        sections[name] = [statement.strip() for statement in match.group(1).split(";")
                          if statement.strip()] if match else None
    return int(units.group(1)), sections


def via_layers(statements):
    """the layers of each via that a DEF defines"""
    layers = {}
    for statement in statements or []:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if rule:
            found.update(rule.groups())
        layers[words[1]] = found
    return layers


def special_vias(statement, wanted):
    """(via, x, y) of each wanted via in one special net's routing"""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    placed = []
    point = [None, None]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            # connections such as ( PIN VDD ) are not points
            if all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                for axis in (0, 1):
                    if len(values) > axis and values[axis] != "*":
                        point[axis] = int(values[axis])
        elif token in wanted and index > 0 and tokens[index - 1] == ")":
            if None in point:
                raise ValueError(f"via {token} without a point")
            placed.append((token, point[0], point[1]))
        index += 1
    return placed


def pin_rects(statements, net, layer, scale):
    """the rectangles of a net's pins on one layer, placed, in um"""
    rects = []
    for statement in statements or []:
        if not re.search(rf"\+\s*NET\s+{re.escape(net)}\b", statement):
            continue
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                raise ValueError(f"pin of {net} without a place")
            if place.group(3) != "N":
                raise ValueError(f"pin of {net} in orientation {place.group(3)}")
            x0, y0 = int(place.group(1)), int(place.group(2))
            for found, a, b, c, d in re.findall(
                    r"\+\s*LAYER\s+(\S+)\s*(?:\+\s*\S+\s+\S+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                if found == layer:
                    rects.append(tuple(v / scale for v in
                                       (x0 + int(a), y0 + int(b), x0 + int(c), y0 + int(d))))
    return rects


def strap_loads(path, straps):
    """current drawn from each strap through the M6 to M7 vias, as (y, amperes)"""
    loads = [[] for _ in straps]
    unmatched = 0
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            raise ValueError(f"{path}: header {header}, expected {','.join(CURRENT_HEADER)}")
        for row in rows:
            layers = (row[0], row[3])
            if sorted(layers) != sorted((LOAD_LAYER, STRAP_LAYER)):
                continue
            end = 1 if row[3] == STRAP_LAYER else 0
            x, y = float(row[1 + 3 * end]), float(row[2 + 3 * end])
            distance, index = min((abs(x - (left + right) / 2), index)
                                  for index, (left, _, right, _) in enumerate(straps))
            if distance > STRAP_MATCH_UM:
                unmatched += 1
                continue
            loads[index].append((y, abs(float(row[6]))))
    return loads, unmatched


def line_drop(feeds, loads, ohms_per_um):
    """worst drop on a line fed at feeds (equal potential) with point loads"""
    feeds = sorted(feeds)
    worst = 0.0
    for y, _ in loads:
        below = [f for f in feeds if f <= y]
        above = [f for f in feeds if f >= y]
        drop = 0.0
        if below and above:
            a, b = below[-1], above[0]
            if b > a:
                for yk, current in loads:
                    if a < yk < b:
                        low, high = min(y, yk), max(y, yk)
                        drop += current * (low - a) * (b - high) / (b - a)
        else:
            feed = above[0] if above else below[-1]
            for yk, current in loads:
                if (yk - feed) * (y - feed) > 0:
                    drop += current * min(abs(y - feed), abs(yk - feed))
        worst = max(worst, drop * ohms_per_um)
    return worst


# ============================================================================
# Drop sum
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=Path, help="sign-off run folder of the top")
    parser.add_argument("--engine", required=True, type=Path, help="sign-off run folder of the engine")
    parser.add_argument("--liberty", required=True, help="Liberty files of the typical corner")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the strap layer's width")
    parser.add_argument("--layer-rc", required=True, help="the kit's set_layer_rc script, for its resistance")
    parser.add_argument("--copies", type=int, default=3)
    parser.add_argument("--top-limit", type=float, default=1.3, help="% at the engine's pins")
    parser.add_argument("--sum-limit", type=float, default=2.0, help="% at the engine's pins plus its own")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    report = Report()
    report.say(f"# Generated by scripts/drop_sum.py from {args.top} and {args.engine}")
    report.say()

    # The drop analysis runs at the typical corner, whose Liberty gives the
    # supply. Each run's log must state the same value.
    supplies = liberty_supply(args.liberty.split())
    values = sorted(set(supplies.values()))
    report.verdict(len(values) == 1 and len(supplies) == len(args.liberty.split()),
                   f"supply: nom_voltage {', '.join(f'{v:.3f}' for v in values) or 'missing'} V "
                   f"in {len(supplies)} of {len(args.liberty.split())} Liberty files of the typical corner")
    supply = values[0] if values else 0.7
    for level, folder in (("top", args.top), ("engine", args.engine)):
        log = folder / "ir" / "VDD.log"
        stated = logged_supply(log) if log.is_file() else None
        if stated is None:
            report.verdict(False, f"supply: no supply voltage in the {level}'s drop analysis log {log}")
        else:
            report.verdict(abs(stated - supply) <= 0.005 * supply,
                           f"supply: {stated:.3f} V in the {level}'s drop analysis log {log}")

    # the top's drop at each copy's supply pins, per rail
    top = {}
    for rail, powered in RAILS:
        path = args.top / "ir" / f"{rail}.voltage.csv"
        try:
            for instance, terminal, x, y, volts in voltages(path):
                match = COPY_NAME.match(instance)
                if not match:
                    continue
                drop = drop_pct(volts, supply, powered)
                key = (instance, rail)
                pins, worst = top.get(key, (0, None))
                if worst is None or drop > worst[0]:
                    worst = (drop, terminal, x, y)
                top[key] = (pins + 1, worst)
        except (OSError, ValueError) as error:
            report.verdict(False, f"top {rail}: {error}")

    copies = sorted({instance for instance, _ in top}, key=lambda name: int(COPY_NAME.match(name).group(1)))
    report.verdict(len(copies) == args.copies,
                   f"copies: {len(copies)} engine copies in the top's voltage reports, {args.copies} expected")

    # the engine's own worst drop, per rail: the sign-off figure and its
    # voltage report, whichever is worse
    own = {}
    for rail, powered in RAILS:
        figure = None
        report_json = args.engine / "report.json"
        if report_json.is_file():
            figure = signoff_drop(report_json, rail)
        listed = None
        path = args.engine / "ir" / f"{rail}.voltage.csv"
        if path.is_file():
            try:
                listed = max(drop_pct(volts, supply, powered) for *_, volts in voltages(path))
            except ValueError as error:
                report.verdict(False, f"engine {rail}: {error}")
        known = [value for value in (figure, listed) if value is not None]
        own[rail] = max(known) if known else None
        report.verdict(bool(known),
                       f"engine {rail}: own drop {fmt(figure)}% in report.json, {fmt(listed)}% in {rail}.voltage.csv")

    straps = strap_drops(args, report, supply, copies)

    report.say()
    report.say(f"Drop in % of {supply:.3f} V per rail: the top's at each copy's supply pins, the worst along")
    report.say(f"the engine's {STRAP_LAYER} straps between the top's vias, the engine's own from its pins to")
    report.say("its cells, and their sum")
    report.say(f"  {'copy':<24} {'rail':<5} {'pins':>5} {'top':>7} {'straps':>7} {'engine':>7} {'sum':>7}"
               f"  worst pin of the top")
    sums = []
    for instance in copies:
        for rail, _ in RAILS:
            if (instance, rail) not in top:
                report.say(f"  {instance:<24} {rail:<5} {0:>5} {'-':>7}")
                continue
            pins, (drop, terminal, x, y) = top[(instance, rail)]
            strap = straps.get((instance, rail))
            total = drop + strap + own[rail] if None not in (own[rail], strap) else None
            report.say(f"  {instance:<24} {rail:<5} {pins:>5} {drop:>7.3f} {fmt(strap):>7} {fmt(own[rail]):>7}"
                       f" {fmt(total):>7}  {terminal} at ({x}, {y})")
            sums.append((instance, rail, drop, total))

    report.say()
    for instance in copies:
        for rail, _ in RAILS:
            report.verdict((instance, rail) in top, f"top {rail}: pins of {instance} found")
    for instance, rail, drop, total in sums:
        report.verdict(drop <= args.top_limit,
                       f"top {rail} at {instance}: {drop:.3f}% (limit {args.top_limit}%)")
        report.verdict(total is not None and total <= args.sum_limit,
                       f"sum {rail} at {instance}: {fmt(total)}% (limit {args.sum_limit}%)")

    args.report.write_text("\n".join(report.lines) + "\n")
    print("\n".join(line for line in report.lines if line.startswith("FAIL")))
    return 1 if report.failed else 0


def strap_drops(args, report, supply, copies):
    """worst drop along the engine's straps for each copy and rail, in %"""
    # sheet resistance of the strap layer: the kit's resistance per um at
    # its minimum width, in the Liberty's resistance unit
    files = args.liberty.split()
    units = liberty_resistance_unit(files)
    per_um = layer_resistance(args.layer_rc, STRAP_LAYER)
    width = layer_width(args.tech_lef, STRAP_LAYER)
    known = len(set(units.values())) == 1 and len(units) == len(files) and None not in (per_um, width)
    sheet = per_um * width * next(iter(units.values())) if known else None
    report.verdict(known, f"straps: {STRAP_LAYER} at {fmt(sheet)} ohm per square, from {fmt(per_um, 5)} per um at "
                          f"{fmt(width)} um and a resistance unit of {fmt(next(iter(units.values()), None))} ohm "
                          f"in {len(units)} of {len(files)} Liberty files")

    try:
        engine_scale, engine_def = def_sections(args.engine / "layout" / "final.def")
        top_scale, top_def = def_sections(args.top / "layout" / "final.def")
    except (OSError, ValueError) as error:
        report.verdict(False, f"straps: {error}")
        return {}
    for level, sections, wanted in (("engine", engine_def, ("PINS",)),
                                    ("top", top_def, ("VIAS", "COMPONENTS", "SPECIALNETS"))):
        for name in wanted:
            if sections[name] is None:
                report.verdict(False, f"straps: no {name} section in the {level}'s layout")
                return {}

    origins = {}
    for statement in top_def["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         statement, re.S)
        if match and match.group(1).replace("\\", "") in copies:
            origins[match.group(1).replace("\\", "")] = (int(match.group(2)) / top_scale,
                                                          int(match.group(3)) / top_scale, match.group(4))
    feeds = {name for name, layers in via_layers(top_def["VIAS"]).items() if FEED_CUT in layers}

    drops = {}
    for rail, _ in RAILS:
        try:
            rects = pin_rects(engine_def["PINS"], rail, STRAP_LAYER, engine_scale)
        except ValueError as error:
            report.verdict(False, f"straps {rail}: {error}")
            continue
        if not rects:
            report.verdict(False, f"straps {rail}: no {STRAP_LAYER} pin of {rail} in the engine's layout")
            continue
        rects.sort()
        try:
            loads, unmatched = strap_loads(args.engine / "ir" / f"{rail}.current.csv", rects)
        except (OSError, ValueError) as error:
            report.verdict(False, f"straps {rail}: {error}")
            continue

        # The loads must account for the engine's whole current.
        drawn = sum(current for strap in loads for _, current in strap)
        log = args.engine / "ir" / f"{rail}.log"
        match = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", log.read_text()) if log.is_file() else None
        expected = float(match.group(1)) / supply if match else None
        report.verdict(expected is not None and unmatched == 0 and abs(drawn - expected) <= 0.02 * expected,
                       f"straps {rail}: {len(rects)} straps draw {drawn * 1e3:.2f} mA through "
                       f"{sum(len(strap) for strap in loads)} {LOAD_LAYER} vias, {unmatched} vias off a strap, "
                       f"against {fmt(expected and expected * 1e3, 2)} mA of the engine's analysis")

        statement = next((item for item in top_def["SPECIALNETS"] if re.match(rf"-\s+{rail}\b", item)), None)
        if statement is None:
            report.verdict(False, f"straps {rail}: no special net {rail} in the top's layout")
            continue
        try:
            placed = [(x / top_scale, y / top_scale) for _, x, y in special_vias(statement, feeds)]
        except ValueError as error:
            report.verdict(False, f"straps {rail}: {error}")
            continue

        for instance in copies:
            if instance not in origins or origins[instance][2] != "N":
                report.verdict(False, f"straps {rail} at {instance}: no placement in orientation N in the top's layout")
                continue
            x0, y0, _ = origins[instance]
            worst, where, unfed = 0.0, None, []
            for (left, bottom, right, top), strap in zip(rects, loads):
                points = [y - y0 for x, y in placed
                          if left <= x - x0 <= right and bottom <= y - y0 <= top]
                if not points:
                    unfed.append(f"{(left + right) / 2:.3f}")
                    continue
                drop = line_drop(points, strap, (sheet or 0.0) / (right - left))
                if drop >= worst:
                    worst, where = drop, (left + right) / 2
            report.verdict(not unfed and sheet is not None,
                           f"straps {rail} at {instance}: {len(rects) - len(unfed)} of {len(rects)} straps fed "
                           f"by the top's vias" + (f", none at x = {', '.join(unfed)} um" if unfed else ""))
            if not unfed and sheet is not None:
                drops[(instance, rail)] = 100.0 * worst / supply
                report.say(f"      worst on the strap at x = {where:.3f} um of the engine: {worst * 1e3:.3f} mV")
    return drops


def fmt(value, places=3):
    return "-" if value is None else f"{value:.{places}f}"


if __name__ == "__main__":
    sys.exit(main())
