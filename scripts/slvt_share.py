#!/usr/bin/env python3
"""SLVT share of the instances of a netlist, from the cell counts."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--name", default="slvt_share")
    options = parser.parse_args()

    def verdict(passed, figure):
        print(f"CHECK {options.name}: {'PASS' if passed else 'FAIL'} {figure}")
        return 0 if passed else 1

    if not Path(options.netlist).is_file():
        return verdict(False, f"cannot run: no netlist {options.netlist}")
    counter = Path(__file__).resolve().parent / "count_cells.py"
    result = subprocess.run([sys.executable, str(counter), options.netlist], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        return verdict(False, f"cannot run: the cell count failed: {result.stderr.strip() or result.stdout[-200:]}")

    # Fill, decap and taps are instances too, but a share of them would flatter the figure,
    # so they are left out of the count here.
    total = re.search(r"^all\s+(\d+)(?:\s+\d+){6}\s+(\d+)\s*$", result.stdout, re.MULTILINE)
    slvt = re.search(r"^threshold SL\s+(\d+) cells", result.stdout, re.MULTILINE)
    if not total or not slvt:
        return verdict(False, "cannot run: the cell count printed no total or SLVT line")
    instances = int(total.group(1)) - int(total.group(2))
    share = 100.0 * int(slvt.group(1)) / instances
    figure = f"SLVT {share:.1f}% of {instances} instances, limit {LIMIT_PCT:.0f}%, {options.netlist}"
    return verdict(share <= LIMIT_PCT, figure)


if __name__ == "__main__":
    sys.exit(main())
