#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py
# Router violations and final slack against open items
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

FINISH_REPORT = "6_finish.rpt"
FINISH_METRICS = "6_report.json"
ROUTE_LOG = "5_2_route.log"
ROUTE_DRC = "5_route_drc.rpt"

REQUIRED_SECTIONS = [
    "report_tns",
    "report_worst_slack",
    "report_checks -path_delay max",
    "report_checks -path_delay min",
    "setup_violation_count",
    "hold_violation_count",
]


class Unreadable(Exception):
    pass


# ============================================================================
# Router
# ============================================================================

# The router prints its count after every iteration, so the last line is the
# count of the routed layout. Its report lists the violations themselves and
# must agree with that count.
def router_violations(logs, reports, log_name=ROUTE_LOG, drc_name=ROUTE_DRC):
    log_path = os.path.join(logs, log_name)
    drc_path = os.path.join(reports, drc_name)
    with open(log_path, errors="replace") as text:
        counts = [int(found[1]) for found in re.finditer(r"Number of violations = (\d+)", text.read())]
    if not counts:
        raise Unreadable(f"{log_path}: no violation count")
    with open(drc_path, errors="replace") as text:
        listed = sum(1 for line in text if line.startswith("violation type:"))

    count = counts[-1]
    if count == 0 and listed == 0:
        return True, f"0 violations after {len(counts)} iterations"
    kinds = {}
    with open(drc_path, errors="replace") as text:
        for line in text:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items(), key=lambda item: -item[1]))
    return False, f"{count} violations in the log, {listed} in {os.path.basename(drc_path)}" + (f" ({summary})" if summary else "")


# ============================================================================
# Final timing report
# ============================================================================

def report_sections(path):
    sections = {}
    title = None
    lines = []
    with open(path, errors="replace") as text:
        rows = text.read().splitlines()
    index = 0
    while index < len(rows):
        row = rows[index]
        if row.startswith("=====") and index + 2 < len(rows) and rows[index + 2].startswith("-----"):
            if title is not None:
                sections.setdefault(title, []).extend(lines)
            title = re.sub(r"^\S+\s+", "", rows[index + 1].strip())
            lines = []
            index += 3
            continue
        if title is not None:
            lines.append(row)
        index += 1
    if title is not None:
        sections.setdefault(title, []).extend(lines)
    return sections


def single_number(sections, title, pattern):
    found = None
    for line in sections[title]:
        match = re.search(pattern, line)
        if match:
            found = float(match[1])
    if found is None:
        raise Unreadable(f"section '{title}' holds no figure")
    return found


# Each reported path names its corner before its slack line.
def path_slacks(lines, title):
    paths = []
    corner = None
    for line in lines:
        match = re.match(r"\s*Corner:\s*(\S+)", line)
        if match:
            corner = match[1]
            continue
        match = re.match(r"\s*(-?[0-9.]+(?:e[-+]?\d+)?)\s+slack\s+\((MET|VIOLATED)\)", line)
        if match:
            if corner is None:
                raise Unreadable(f"section '{title}': a slack with no corner")
            slack = float(match[1])
            if (slack < 0) != (match[2] == "VIOLATED"):
                raise Unreadable(f"section '{title}': slack {slack} marked {match[2]}")
            paths.append((slack, corner))
            corner = None
    return paths


def timing(reports, logs, report_name=FINISH_REPORT, metrics_name=FINISH_METRICS, stage="finish"):
    report_path = os.path.join(reports, report_name)
    sections = report_sections(report_path)
    missing = [title for title in REQUIRED_SECTIONS if title not in sections]
    if missing:
        raise Unreadable(f"{report_path}: no section {', '.join(repr(title) for title in missing)}")

    metrics_path = os.path.join(logs, metrics_name)
    with open(metrics_path) as text:
        metrics = json.load(text)

    results = []
    for kind, path_type in (("setup", "max"), ("hold", "min")):
        paths = []
        for title, lines in sections.items():
            if title.startswith(f"report_checks -path_delay {path_type}"):
                paths.extend(path_slacks(lines, title))
        if not paths:
            raise Unreadable(f"{report_path}: no {path_type} path with a slack")
        count = int(single_number(sections, f"{kind}_violation_count", rf"{kind} violation count\s+(\d+)"))

        figures = {}
        for name in ("ws", "tns"):
            key = f"{stage}__timing__{kind}__{name}"
            if key not in metrics:
                raise Unreadable(f"{metrics_path}: no {key}")
            figures[name] = float(metrics[key])
        if kind == "setup":
            worst = single_number(sections, "report_worst_slack", r"worst slack max\s+(-?[0-9.]+)")
            tns = single_number(sections, "report_tns", r"tns max\s+(-?[0-9.]+)")
            if abs(worst - figures["ws"]) > 0.01 or abs(tns - figures["tns"]) > 0.01:
                raise Unreadable(f"{report_path} and {metrics_path} disagree on setup slack")

        slack, corner = min(paths)
        worst = min(slack, figures["ws"])
        text = f"worst {worst:.2f} ps (reported path at corner {corner}), TNS {figures['tns']:.2f} ps, {count} violating endpoints"
        ok = worst >= 0 and figures["tns"] >= 0 and count == 0
        results.append((f"route/{kind}", ok, text))
    return results


# ============================================================================
# Pending rows
# ============================================================================

def pending_rows(path, prefix):
    rows = {}
    if path:
        with open(path) as text:
            for line in text:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0] and words[0].startswith(prefix):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fails on router violations or negative final slack that no pending row lists.")
    parser.add_argument("--reports", required=True, help="the flow's report folder of the design")
    parser.add_argument("--logs", required=True, help="the flow's log folder of the design")
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' for none")
    parser.add_argument("--route-log", default=ROUTE_LOG, help="the router's log, in --logs")
    parser.add_argument("--route-drc", default=ROUTE_DRC, help="the router's violation report, in --reports")
    parser.add_argument("--timing-report", default=FINISH_REPORT, help="the timing report, in --reports")
    parser.add_argument("--timing-metrics", default=FINISH_METRICS, help="the timing figures, in --logs")
    parser.add_argument("--metrics-stage", default="finish", help="stage name that prefixes the figures' keys")
    options = parser.parse_args()

    try:
        results = [("route/drc", *router_violations(options.logs, options.reports, options.route_log, options.route_drc))]
        results.extend(timing(options.reports, options.logs, options.timing_report, options.timing_metrics,
                              options.metrics_stage))
        rows = pending_rows(None if options.pending == "none" else options.pending, "route/")
    except (Unreadable, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL  route/read  {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for key, ok, text in results:
        if ok and key in rows:
            print(f"FAIL  {key}  passes, so its pending row must go: {text}")
            failed += 1
        elif ok:
            print(f"PASS  {key}  {text}")
            passed += 1
        elif key in rows:
            print(f"OPEN  {key}  {text} (pending: {rows[key]})")
            passed += 1
        else:
            print(f"FAIL  {key}  {text}")
            failed += 1
    for key in sorted(set(rows) - {key for key, _, _ in results}):
        print(f"FAIL  {key}  the pending row names no item of this check")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
