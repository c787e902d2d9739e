#!/usr/bin/env python3
"""Sort the worst setup path of each endpoint, as scripts/timing_paths.tcl lists them, into classes by
where it starts and ends, and print the worst of each class."""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?[0-9.]+) (\S+) (\S+) (\S+) -> (\S+)$")
GROUPS = [("ingress", r"^ing_"), ("completions", r"^cpl_"), ("egress", r"^egr_"), ("pass-through", r"^pt_"),
          ("AHB", r"^ahb_"), ("reset", r"^rst_"), ("test", r"^(test_mode|scan_)")]


def port_group(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return "other port"


def classify(start, end, start_clock, end_clock):
    start_port = ":" not in start
    end_port = ":" not in end
    end_cell = end.rsplit(":", 1)[-1]
    start_cell = start.rsplit(":", 1)[-1]
    if start_clock != end_clock and start_clock != "-" and end_clock != "-":
        return f"crossing {start_clock} to {end_clock}"
    if start_port and end_port:
        return f"port to port, {port_group(start)} to {port_group(end)}"
    if start_port:
        if end_cell.startswith("ICG"):
            return f"{port_group(start)} input to clock gate enable"
        if end_cell.startswith("fake"):
            return f"{port_group(start)} input to memory"
        return f"{port_group(start)} input to register"
    if end_port:
        if start_cell.startswith("fake"):
            return f"memory to {port_group(end)} output"
        return f"register to {port_group(end)} output"
    if start_cell.startswith("fake"):
        return "memory output to register"
    if end_cell.startswith("fake"):
        return "register to memory input"
    if end_cell.startswith("ICG"):
        return "register to clock gate enable"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths")
    options = parser.parse_args()
    worst = {}
    count = {}
    for number, line in enumerate(open(options.paths), 1):
        match = LINE.match(line)
        if not match:
            print(f"path_classes: line {number} is not a path: {line.strip()}", file=sys.stderr)
            return 2
        slack, start_clock, end_clock, start, end = match.groups()
        kind = classify(start, end, start_clock, end_clock)
        count[kind] = count.get(kind, 0) + 1
        if kind not in worst or float(slack) < worst[kind][0]:
            worst[kind] = (float(slack), start.split(":")[0], end.split(":")[0])
    print(f"{'worst (ps)':>10}  {'endpoints':>9}  class, worst path")
    for kind, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{slack:10.1f}  {count[kind]:9d}  {kind}: {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
