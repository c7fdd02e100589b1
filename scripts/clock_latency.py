#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

NAME = "clock_latency"
CORNERS = ("SS", "TT", "FF")


def fail(reason):
    print(f"{NAME}: FAIL {reason}")
    sys.exit(1)


def arrivals(path):
    sinks = {}
    references = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink":
                    if len(fields) != 4:
                        fail(f"cannot read sink line in {path}: {line.strip()[:80]}")
                    sinks.setdefault(fields[1], []).append(float(fields[3]) * 1000.0)
                elif fields[0] == "reference":
                    references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not sinks:
        fail(f"no clock sink arrivals in {path}")
    return sinks, references


def driving_cells(path, clocks):
    cells = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"set_driving_cell\s+-lib_cell\s+(\S+).*\[get_ports \{?([^}\]]+)\}?\]", line)
                if match and match.group(2).strip() in clocks:
                    cells[match.group(2).strip()] = match.group(1)
    except OSError as error:
        fail(f"{path}: {error}")
    return cells


def skew_lines(path):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"(flip-flop|register file) clock pins, (late|early)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    rows.append((match.group(1), match.group(2), int(match.group(3)), float(match.group(5))))
    except OSError as error:
        fail(f"{path}: {error}")
    if len(rows) != 4:
        fail(f"{path} holds {len(rows)} arrival lines, not 4")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder, with one folder for each mode and corner")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--skew", help="the own checks' folder, for clock_skew's late and early arrivals at SS and FF")
    args = parser.parse_args()

    results = {}
    cells = {}
    for corner in CORNERS:
        folder = os.path.join(args.timing, args.mode, corner)
        results[corner] = arrivals(os.path.join(folder, "sta.tsv"))
        cells[corner] = driving_cells(os.path.join(folder, "effective.sdc"), set(results[corner][0]))

    print(f"{NAME}: clock arrival at the register clock pins, sign-off's timing of mode {args.mode} ({args.timing})")
    for clock in sorted(results[CORNERS[0]][0]):
        print(f"{NAME}: ps from the edge at port {clock}, which sign-off's constraints drive by "
              f"{cells[CORNERS[0]].get(clock, 'no cell')}")
    print(f"{NAME}: {'corner':6} {'clock':5} {'pins':>5} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}  sign-off's reference pin")
    for corner in CORNERS:
        sinks, references = results[corner]
        for clock in sorted(sinks):
            values = sinks[clock]
            pin, at = references.get(clock, ("none", float("nan")))
            print(f"{NAME}: {corner:6} {clock:5} {len(values):5d} {min(values):7.1f} {statistics.mean(values):7.1f} "
                  f"{max(values):7.1f} {max(values) - min(values):7.1f}  {at:.1f} at {pin}")

    if args.skew:
        print(f"{NAME}: clk arrivals with the 5% derate, late and early, from clock_skew ({args.skew})")
        for corner in ("SS", "FF"):
            for kind, side, pins, mean in skew_lines(os.path.join(args.skew, f"clock_skew_{corner}.rpt")):
                print(f"{NAME}: {corner:6} {kind:13} {side:5} {pins:5d} pins, mean {mean:.1f}")


if __name__ == "__main__":
    main()
