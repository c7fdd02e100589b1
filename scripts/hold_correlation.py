#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(min_delay/hold group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$")
# OpenSTA's note that clk and pclk share no period comes with the report; it names no endpoint
KNOWN_WARNING = "[WARNING STA-1010] No common period was found between clocks clk and pclk."


def read(path):
    slacks = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"hold_correlation: FAIL cannot read {path}: {error}")
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if match:
            endpoint = match.group(1)
            slack = float(match.group(5))
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        elif line.strip() == KNOWN_WARNING:
            print(f"hold_correlation: {path}: {KNOWN_WARNING}")
        elif not SKIP.match(line.strip()):
            sys.exit(f"hold_correlation: FAIL unparsed line in {path}: {line!r}")
    if not slacks:
        sys.exit(f"hold_correlation: FAIL no endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grt")
    parser.add_argument("routed")
    parser.add_argument("--near", type=float, default=25.0)
    parser.add_argument("--show", type=int, default=15)
    args = parser.parse_args()

    estimate = read(args.grt)
    routed = read(args.routed)
    near = {name: slack for name, slack in estimate.items() if slack < args.near}
    missing = [name for name in near if name not in routed]
    rows = sorted(((near[name] - routed[name], name) for name in near if name in routed), reverse=True)
    print(f"hold_correlation: {len(estimate)} endpoints at global route, {len(routed)} routed, "
          f"{len(near)} under {args.near:.1f} ps at global route")
    if missing:
        # a routed report lists only endpoints under its own bound, so a missing one gained slack
        print(f"hold_correlation: {len(missing)} of them not in the routed report, so over its bound there")
    if not rows:
        sys.exit("hold_correlation: FAIL no endpoint in both reports")
    losses = [loss for loss, _ in rows]
    print(f"hold_correlation: slack taken by routing, global route minus routed: worst {losses[0]:.2f} ps, "
          f"median {losses[len(losses) // 2]:.2f} ps, best {losses[-1]:.2f} ps over {len(rows)} endpoints")
    print(f"{'endpoint':70s} {'grt':>8s} {'routed':>8s} {'taken':>8s}")
    for loss, name in rows[:args.show]:
        print(f"{name:70s} {near[name]:8.2f} {routed[name]:8.2f} {loss:8.2f}")


if __name__ == "__main__":
    main()
