#!/usr/bin/env python3
"""Hold the list count that the bench read from CONFIG in its runs on the netlists of a sign-off run to the
count that the part was built for."""

import argparse
import re
import sys
from pathlib import Path

CONFIG_LINE = re.compile(r"^CONFIG reads ([0-9a-fA-F]{8}): NUM_LISTS (\d+)$", re.MULTILINE)
NETLISTS = ("synth", "final")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="output folder of a sign-off run that simulated the netlists")
    parser.add_argument("--lists", type=int, required=True, help="the list count that the part was built for")
    parser.add_argument("--name", default="bench_lists")
    options = parser.parse_args()
    want = f"{(256 << 16) | options.lists:08x}"

    faults = []
    read = {}
    for netlist in NETLISTS:
        logs = sorted(Path(options.signoff_out, "gatesim", netlist).glob("run.*.log"))
        if not logs:
            faults.append(f"no bench run on the {netlist} netlist in {options.signoff_out}")
        for log in logs:
            for value, count in CONFIG_LINE.findall(log.read_text(errors="replace")):
                read[netlist] = read.get(netlist, 0) + 1
                if value.lower() != want or int(count) != options.lists:
                    faults.append(f"{netlist} {log.name}: CONFIG reads {value}, NUM_LISTS {count}")
        if logs and not read.get(netlist):
            faults.append(f"no run on the {netlist} netlist read CONFIG")
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        print(f"CHECK {options.name}: FAIL {len(faults)} faults, CONFIG must read {want} ({options.lists} lists)")
        return 1
    reads = ", ".join(f"{count} reads on the {netlist} netlist" for netlist, count in read.items())
    print(f"CHECK {options.name}: PASS CONFIG reads {want} ({options.lists} lists) in {reads}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
