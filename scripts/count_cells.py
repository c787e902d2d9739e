#!/usr/bin/env python3
"""Count the instances of a flat gate netlist by unit, kind and threshold voltage.

The unit is the first level of an instance's name (u_ingress in u_ingress.count[3]).
Cells that synthesis named without a unit count under "top".
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*)?\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def kind_of(cell):
    if FLOP.match(cell):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("BUF", "HB", "INV", "CKINV")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name and "/" not in name:
        return "top"
    return re.split(r"[./]", name, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="oaken_ha")
    parser.add_argument("--max-slvt-pct", type=float)
    options = parser.parse_args()

    text = open(options.netlist).read()
    start = re.search(rf"^\s*module\s+{re.escape(options.top)}\b", text, re.MULTILINE)
    if not start:
        sys.exit(f"count_cells: no module {options.top} in {options.netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    if re.search(r"^\s*module\b", body, re.MULTILINE):
        sys.exit("count_cells: the top module is not closed, or the netlist is not flat")

    kinds = Counter()
    thresholds = Counter()
    units = defaultdict(Counter)
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell in KEYWORDS:
            continue
        kind = kind_of(cell)
        kinds[kind] += 1
        units[unit_of(name)][kind] += 1
        threshold = THRESHOLD.search(cell)
        if threshold and kind not in ("macro", "physical"):
            thresholds[threshold.group(1)] += 1
    total = sum(kinds.values())
    if not total:
        sys.exit("count_cells: no instances found")

    columns = ["flop", "clock gate", "logic", "buffer", "tie", "macro", "physical"]
    print(f"{'unit':<20}{'total':>8}" + "".join(f"{column:>12}" for column in columns))
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        row = units[unit]
        print(f"{unit:<20}{sum(row.values()):>8}" + "".join(f"{row[column]:>12}" for column in columns))
    print(f"{'all':<20}{total:>8}" + "".join(f"{kinds[column]:>12}" for column in columns))

    cells = sum(thresholds.values())
    print()
    for threshold in ("R", "L", "SL"):
        share = 100.0 * thresholds[threshold] / total
        print(f"threshold {threshold:<3}{thresholds[threshold]:>8} cells, {share:5.1f}% of instances")
    other = total - cells - kinds["macro"] - kinds["physical"]
    if other:
        sys.exit(f"count_cells: {other} standard cells without a known threshold")

    if options.max_slvt_pct is not None:
        share = 100.0 * thresholds["SL"] / total
        if share > options.max_slvt_pct:
            print(f"count_cells: FAIL, SLVT is {share:.1f}% of instances, over {options.max_slvt_pct}%")
            return 1
        print(f"count_cells: PASS, SLVT is {share:.1f}% of instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
