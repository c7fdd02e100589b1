#!/usr/bin/env python3
import argparse
import json
import sys

NAME = "signoff_notes"


def fail(reason):
    print(f"{NAME}: FAIL {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off's report.json")
    parser.add_argument("--checks", nargs="+", default=["slack", "corners", "power", "ir", "drc", "lvs"])
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{args.report}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        fail(f"{args.report} holds no checks")

    print(f"{NAME}: {args.report}, verdict {report.get('verdict', 'none')}")
    for name in args.checks:
        if name not in checks:
            fail(f"{args.report} has no check {name}")
        check = checks[name]
        print(f"{NAME}: {name}: {check.get('status', 'no status')}")
        items = check.get("items", [])
        if len(items) > 10:
            print(f"{NAME}: {name}: {sum(item.get('status') == 'pass' for item in items)} of {len(items)} items pass")
        else:
            for item in items:
                print(f"{NAME}: {name}: {item.get('status')} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", []):
            print(f"{NAME}: {name}: note: {note}")


if __name__ == "__main__":
    main()
