#!/usr/bin/env python3
import argparse
import os
import re
import sys

NAME = "power_table"
CORNERS = ("SS", "TT", "FF")
WINDOWS = ("load", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
NUMBER = r"([-+0-9.eE]+)"


def fail(reason):
    print(f"{NAME}: FAIL {reason}")
    sys.exit(1)


def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    if "POWER_DONE" not in text:
        fail(f"{path} did not finish")
    groups = {}
    for group in GROUPS:
        found = re.findall(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if len(found) != 1:
            fail(f"{path} holds {len(found)} lines for {group}")
        groups[group] = [float(value) * 1000.0 for value in found[0]]
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="the idle_power check's work folder")
    args = parser.parse_args()

    print(f"{NAME}: standard-cell power of test=workload under load and at idle, from the idle_power check's reports ({args.work})")
    print(f"{NAME}: mW; clock is the tree and the clock gates, leakage is part of the total; the register files count 0 here")
    print(f"{NAME}: {'corner':6} {'window':6} {'total':>8} {'clock':>8} {'leakage':>8} {'idle/load':>9}")
    for corner in CORNERS:
        totals = {}
        for window in WINDOWS:
            groups = read_log(os.path.join(args.work, f"power_{corner}_{window}.log"))
            internal, switching, leakage, total = groups["Total"]
            totals[window] = total
            ratio = f"{100.0 * total / totals['load']:8.2f}%" if window == "idle" else ""
            print(f"{NAME}: {corner:6} {window:6} {total:8.3f} {groups['Clock'][3]:8.3f} {leakage:8.4f} {ratio:>9}")


if __name__ == "__main__":
    main()
