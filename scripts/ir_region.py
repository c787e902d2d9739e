#!/usr/bin/env python3
"""Worst static drop of a sign-off's IR-drop analysis over the die and inside one region, from the voltage at
each supply pin that the analysis wrote (ir/NET.voltage.csv)."""

import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="output folder of a sign-off run that ran the ir check")
    parser.add_argument("--region", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="in um")
    parser.add_argument("--name", default="region")
    options = parser.parse_args()
    x0, y0, x1, y1 = options.region

    report = json.loads(Path(options.signoff_out, "report.json").read_text())
    whole = report["checks"]["ir"]["figures"]["ir_drop_mv"]["value"]
    supply = whole / report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] * 100.0 / 1000.0
    status = 0
    for net in ("VDD", "VSS"):
        worst = {"die": (0.0, None), options.name: (0.0, None)}
        pins = 0
        with open(Path(options.signoff_out, "ir", f"{net}.voltage.csv")) as table:
            for row in csv.DictReader(table):
                voltage = float(row["Voltage"])
                drop = supply - voltage if net == "VDD" else voltage
                x, y = float(row["X location"]), float(row["Y location"])
                pins += 1
                for place in worst:
                    inside = place == "die" or (x0 <= x <= x1 and y0 <= y <= y1)
                    if inside and drop > worst[place][0]:
                        worst[place] = (drop, f"{row['Instance']} ({x:.1f}, {y:.1f})")
        if pins == 0 or worst[options.name][1] is None:
            print(f"ir_region: {net} has no pin in the file or in the region")
            status = 1
            continue
        for place, (drop, where) in worst.items():
            print(f"{net} {place:12s} {1000 * drop:6.2f} mV {100 * drop / supply:5.2f}% at {where}")
    print(f"supply {supply:.3f} V, from the run's worst drop; region {options.name} x {x0} to {x1}, y {y0} to {y1} um")
    return status


if __name__ == "__main__":
    sys.exit(main())
