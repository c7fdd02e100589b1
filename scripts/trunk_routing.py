#!/usr/bin/env python3
"""trunk_routing: the trunk stage's trunk pass left no router violation.

The trunk stage (flow/trunk_m67.tcl, flow/trunk_merge.tcl) writes the round, count and name of
its last pass to pass_last.txt and the router's markers of each pass to reports/drc_NAME.rpt.
The stage writes its database even when markers are left, so that the flow goes on to
sign-off; this check then fails with each marker listed. It reads both files, counts
the markers in the report, and fails on any marker, on a count that differs from pass_last.txt,
on a missing file and on a line of the report that it does not understand.

usage: trunk_routing.py TRUNK_DIR REPORT_DIR
"""
import os
import re
import sys

NAME = "trunk_routing"

TYPE = re.compile(r"^violation type:\s*(.*\S)\s*$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
COMMENT = re.compile(r"^\s+comment:")
BOX = re.compile(r"^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$")


def fail(reason, report=None, lines=()):
    if report:
        with open(report, "w") as handle:
            handle.write(f"{NAME}: FAIL {reason}\n")
            for line in lines:
                handle.write(line + "\n")
    for line in lines:
        print(f"{NAME}: {line}")
    print(f"{NAME}: FAIL {reason}")
    sys.exit(1)


def read_markers(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                if current is not None:
                    fail(f"{path}, line {number}: violation without a box before it")
                current = {"type": match.group(1), "sources": ""}
                continue
            if current is None:
                fail(f"{path}, line {number}: line outside a violation: {line.strip()}")
            match = SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).strip()
                continue
            if COMMENT.match(line):
                continue
            match = BOX.match(line)
            if match:
                x0, y0, x1, y1, layer = match.groups()
                current["box"] = f"({x0} {y0}) ({x1} {y1}) on {layer}"
                markers.append(current)
                current = None
                continue
            fail(f"{path}, line {number}: line not understood: {line.strip()}")
    if current is not None:
        fail(f"{path}: violation {current['type']} without a box")
    return markers


def main():
    if len(sys.argv) != 3:
        fail("usage: trunk_routing.py TRUNK_DIR REPORT_DIR")
    trunk_dir, report_dir = sys.argv[1], sys.argv[2]
    os.makedirs(report_dir, exist_ok=True)
    report = os.path.join(report_dir, f"{NAME}.rpt")
    last_file = os.path.join(trunk_dir, "pass_last.txt")
    if not os.path.exists(last_file):
        fail(f"{last_file} is missing", report)
    with open(last_file) as handle:
        text = handle.read().strip()
    match = re.fullmatch(r"(\d+) (\d+) (\w+)", text)
    if not match:
        fail(f"{last_file} not understood: {text}", report)
    count, pass_name = int(match.group(2)), match.group(3)
    marker_file = os.path.join(trunk_dir, "reports", f"drc_{pass_name}.rpt")
    if not os.path.exists(marker_file):
        fail(f"the router report {marker_file} of the {pass_name} pass is missing", report)
    markers = read_markers(marker_file)
    lines = [f"{m['type']} at {m['box']}, {m['sources']}" for m in markers]
    if len(markers) != count:
        fail(f"the {pass_name} pass counted {count} router violations and its report holds {len(markers)}",
             report, lines)
    if markers:
        fail(f"{len(markers)} router violations left by the trunk stage's {pass_name} pass", report, lines)
    with open(report, "w") as handle:
        handle.write(f"{NAME}: PASS the {pass_name} pass left no router violation\n")
    print(f"{NAME}: the {pass_name} pass left no router violation")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
