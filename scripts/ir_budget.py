#!/usr/bin/env python3
import argparse
import os
import re
import sys

NAME = "ir_budget"
LIMIT_PCT = 2.5
FIELDS = {
    "power": r"Total power\s*:\s*(\S+)",
    "supply": r"Supply voltage\s*:\s*(\S+)",
    "worst": r"Worstcase IR drop\s*:\s*(\S+)",
    "average": r"Average IR drop\s*:\s*(\S+)",
    "percent": r"Percentage drop\s*:\s*(\S+)",
}


def fail(reason):
    print(f"{NAME}: FAIL {reason}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    values = {}
    for key, pattern in FIELDS.items():
        found = re.findall(pattern, text)
        if len(found) != 1:
            fail(f"{path} holds {len(found)} lines for {key}")
        values[key] = float(found[0])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="sign-off's ir folder")
    parser.add_argument("--supply", type=float, default=0.63, help="supply of the rail, V")
    args = parser.parse_args()

    limit_mv = args.supply * LIMIT_PCT * 10.0
    print(f"{NAME}: static IR drop of the block from its own supply pins, sign-off's ir reports ({args.ir})")
    print(f"{NAME}: limit {LIMIT_PCT}% of {args.supply} V = {limit_mv:.2f} mV a rail, shared by the chip's grid and the block")
    for rail in ("VDD", "VSS"):
        values = read_report(os.path.join(args.ir, f"{rail}.log"))
        worst_mv = values["worst"] * 1000.0
        print(f"{NAME}: {rail} worst {worst_mv:.2f} mV ({values['percent']:.2f}%), average {values['average'] * 1000.0:.2f} mV, "
              f"at {values['power'] * 1000.0:.1f} mW; left to the chip {limit_mv - worst_mv:.2f} mV "
              f"({LIMIT_PCT - worst_mv / (args.supply * 10.0):.2f}%)")


if __name__ == "__main__":
    main()
