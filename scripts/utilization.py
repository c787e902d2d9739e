#!/usr/bin/env python3
"""Utilization over the core of a layout, counting cells, taps and macros, against the starting
utilization that the floorplan was sized for."""

import argparse
import re
import sys
from pathlib import Path

STARTING_PCT = 52.0
# the floorplan's figure must round to the starting utilization
STARTING_BAND = 0.5
FLOORPLAN_LINE = re.compile(r"^floorplan: [0-9.]+% of a ([0-9.]+) um2 core, ([0-9.]+)% once (\d+) flops are swapped",
                            re.MULTILINE)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = words[1]
            elif words[0] == "SIZE" and site is not None:
                sites[site] = float(words[3])
                site = None
            elif words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "size": None})
            elif master is not None and words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "END" and len(words) == 2 and words[1] in masters:
                master = None
    return masters, sites


def layout_area(def_file, masters, sites):
    dbu = None
    core = None
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {key: 0 for key in used}
    missing = set()
    section = None
    with open(def_file) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "ROW":
                    # ROW name site x y orient DO count BY 1 STEP step 0
                    x, y = float(words[3]) / dbu, float(words[4]) / dbu
                    right = x + int(words[7]) * float(words[11]) / dbu
                    top = y + sites[words[2]]
                    core = [x, y, right, top] if core is None else [min(core[0], x), min(core[1], y),
                                                                    max(core[2], right), max(core[3], top)]
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif words[0] == "-":
                master = masters.get(words[2])
                if master is None or master["size"] is None:
                    missing.add(words[2])
                    continue
                kind = master["class"]
                key = ("macros" if kind.startswith("BLOCK") else "fill" if kind == "CORE SPACER"
                       else "taps" if kind in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") else "cells")
                used[key] += master["size"][0] * master["size"][1]
                counts[key] += 1
    if core is None:
        raise ValueError(f"{def_file} has no rows")
    if missing:
        raise ValueError(f"no LEF size for {sorted(missing)[:5]}")
    return (core[2] - core[0]) * (core[3] - core[1]), used, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-log", required=True, help="log of the floorplan stage")
    parser.add_argument("--name", default="utilization")
    options = parser.parse_args()

    def verdict(passed, figure):
        print(f"CHECK {options.name}: {'PASS' if passed else 'FAIL'} {figure}")
        return 0 if passed else 1

    try:
        masters, sites = read_lef(options.lef)
        log = Path(options.floorplan_log).read_text()
        core_area, used, counts = layout_area(options.def_file, masters, sites)
    except (OSError, ValueError, KeyError, IndexError) as error:
        return verdict(False, f"cannot run: {error}")

    # floorplan, as the floorplan stage printed it for the first scan netlist
    found = FLOORPLAN_LINE.findall(log)
    if not found:
        return verdict(False, f"cannot run: {options.floorplan_log} has no utilization line")
    floorplan_core, floorplan_pct, flops = float(found[-1][0]), float(found[-1][1]), int(found[-1][2])

    # final layout, fill and decap left out
    counted = used["cells"] + used["taps"] + used["macros"]
    final_pct = 100.0 * counted / core_area
    print(f"utilization: floorplan {floorplan_pct:.1f}% of {floorplan_core:.0f} um2 with {flops} scan flops "
          f"({options.floorplan_log})")
    print(f"utilization: final {final_pct:.1f}% of {core_area:.0f} um2 ({options.def_file}): "
          f"cells {used['cells']:.0f} um2 in {counts['cells']}, taps {used['taps']:.0f} um2 in {counts['taps']}, "
          f"macros {used['macros']:.0f} um2 in {counts['macros']}; fill and decap "
          f"{used['fill']:.0f} um2 in {counts['fill']} not counted")

    figure = (f"floorplan {floorplan_pct:.1f}%, final {final_pct:.1f}% "
              f"({final_pct - floorplan_pct:+.1f} points), starting target {STARTING_PCT:.0f}%")
    if abs(core_area - floorplan_core) > 1.0:
        return verdict(False, f"{figure}; the final core ({core_area:.0f} um2) is not the floorplan's "
                              f"({floorplan_core:.0f} um2)")
    if abs(floorplan_pct - STARTING_PCT) >= STARTING_BAND:
        return verdict(False, f"{figure}; the floorplan is not at the starting utilization")
    return verdict(True, f"{figure}, {options.def_file}")


if __name__ == "__main__":
    sys.exit(main())
