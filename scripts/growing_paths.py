#!/usr/bin/env python3
"""Worst setup slack of each path that grows with the list count, from scripts/timing_paths.tcl lists of two
layouts, side by side."""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?[0-9.]+) (\S+) (\S+) (\S+) -> (\S+)$")
# name, start pattern, end pattern
GROWING = [
    ("scheduler pick (grant register)", r"^u_scheduler\.", r"^u_scheduler\.grant_q"),
    ("read address (data and header macros)", r".", r"^u_buffers\..*/addr_in"),
    ("bank gate enables", r".", r"^u_buffers\..*_gate\.u_cell/ENA"),
    ("append to the next-pointer write gate", r"^u_ingress\.line_q", r"^u_next_table\.u_write_gate\.u_cell/ENA"),
    ("append to the next-pointer write mask", r"^u_ingress\.line_q", r"^u_next_table\..*/wmask_in"),
    ("append to the next-pointer write entry", r"^u_ingress\.line_q", r"^u_next_table\..*/(waddr|wd)_in"),
    ("list table, every endpoint", r".", r"^u_list_table\."),
    ("list table wake and outstanding gates", r".", r"^u_list_table\..*_gate\.u_cell/ENA"),
    ("pass-through middle segment", r"^u_passthrough\.stage1", r"^u_passthrough\.stage2"),
]


def read(path):
    paths = []
    for number, line in enumerate(open(path), 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"growing_paths: {path} line {number} is not a path: {line.strip()}")
        slack, _, _, start, end = match.groups()
        paths.append((float(slack), start, end))
    return paths


def worst(paths, start, end):
    found = [path for path in paths if re.search(start, path[1]) and re.search(end, path[2])]
    return (min(found), len(found)) if found else (None, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="paths of the layout under study")
    parser.add_argument("reference", help="paths of the reference layout")
    parser.add_argument("--names", nargs=2, default=["layout", "reference"])
    options = parser.parse_args()
    layout, reference = read(options.layout), read(options.reference)
    print(f"{'path':42s} {options.names[0]:>12s} {options.names[1]:>12s}  worst path of {options.names[0]}")
    missing = 0
    for name, start, end in GROWING:
        ours, count = worst(layout, start, end)
        theirs, _ = worst(reference, start, end)
        if ours is None:
            missing += 1
        text = lambda found: "-" if found is None else f"{found[0]:+.1f}"
        where = "" if ours is None else f"{ours[1]} -> {ours[2]} ({count} endpoints)"
        print(f"{name:42s} {text(ours):>12s} {text(theirs):>12s}  {where}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
