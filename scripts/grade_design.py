#!/usr/bin/env python3
"""Write the design description of a part built from release 1.1: that of release 1.1 with the part's own
copy of the sources, the part's clk_core period, any source file that the part's patch adds, and, for a
faster grade, every bench run given the ratio that keeps clk_fab at its own period. The file is written
only when its content changes."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description of release 1.1")
    parser.add_argument("target")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the grade")
    parser.add_argument("--fab-ratio",
                        help="the bench's clk_fab period over three clk_core periods, as the bench reads it; "
                             "none where three clk_core periods are clk_fab's own")
    parser.add_argument("--add-file", nargs=2, action="append", default=[], metavar=("FILE", "AFTER"),
                        help="a source file that the part's patch adds, listed after the file AFTER")
    parser.add_argument("--claimed-gbps", type=float, required=True)
    parser.add_argument("--sources", required=True, help="OLD=NEW, the folder of release 1.1's sources and the grade's")
    options = parser.parse_args()

    design = json.loads(Path(options.source).read_text())
    old, new = (folder.rstrip("/") + "/" for folder in options.sources.split("=", 1))

    def moved(path):
        return new + path[len(old):] if path.startswith(old) else path

    design["files"] = [moved(path) for path in design["files"]]
    for added, after in options.add_file:
        if not Path(added).is_file():
            raise SystemExit(f"grade_design: {added} does not exist")
        if after not in design["files"]:
            raise SystemExit(f"grade_design: {after} is not a source of the design")
        design["files"].insert(design["files"].index(after) + 1, added)
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    clocks["clk_core"]["period_ns"] = options.period_ns
    clocks["clk_core"]["target_ns"] = options.period_ns
    # The bench runs clk_fab at three clk_core periods times the ratio, rounded to 1 ps.
    fab_ns = round(3.0 * options.period_ns * float(options.fab_ratio or 1.0), 3)
    if abs(fab_ns - clocks["clk_fab"]["period_ns"]) > 0.01 * clocks["clk_fab"]["period_ns"]:
        raise SystemExit(f"grade_design: the bench would run clk_fab at {fab_ns} ns, "
                         f"not {clocks['clk_fab']['period_ns']} ns")
    if options.fab_ratio:
        design["bench"]["plusargs"] = [f"{run} +fab_ratio={options.fab_ratio}" for run in design["bench"]["plusargs"]]
    design["goal"]["claimed"] = options.claimed_gbps

    text = json.dumps(design, indent=2) + "\n"
    target = Path(options.target)
    if target.exists() and target.read_text() == text:
        print(f"grade: {target} is up to date")
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"grade: {target}, clk_core {options.period_ns} ns, clk_fab {fab_ns} ns in the bench")


if __name__ == "__main__":
    main()
