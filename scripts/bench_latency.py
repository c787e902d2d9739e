#!/usr/bin/env python3
"""Read the testbench's accept-to-issue latency from a sign-off report and hold it to its bound.
With --gate-logs, the latency run's logs on a netlist are read and held to the bound too."""

import argparse
import json
import re
import sys
from pathlib import Path

# first beat in to first beat out, in clk_core cycles
LATENCY_BOUND = 10


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run that ran the bench")
    parser.add_argument("--name", default="bench_latency")
    parser.add_argument("--gate-logs", nargs="*", default=None,
                        help="logs of the latency run on a netlist, one for each start state")
    options = parser.parse_args()

    def verdict(passed, figure):
        print(f"CHECK {options.name}: {'PASS' if passed else 'FAIL'} {figure}")
        return 0 if passed else 1

    try:
        report = json.loads(Path(options.report).read_text())
        figures = report["figures"]
        bench = report["checks"].get("bench")
    except (OSError, ValueError, KeyError, AttributeError) as error:
        return verdict(False, f"cannot run: {error}")

    run = f"run {report.get('name', '?')} ({options.report})"
    if bench is None:
        return verdict(False, f"the bench was not run in {run}")
    # the largest over the bench's runs, where the report gives it
    key = next((key for key in ("bench_max_latency_cycles", "bench_latency_cycles") if key in figures), None)
    if key is None:
        return verdict(False, f"{run} has no bench_latency_cycles figure")
    latency = figures[key]
    if bench.get("status") != "pass":
        return verdict(False, f"{latency:g} cycles, but the bench check is {bench.get('status')} in {run}")
    if latency > LATENCY_BOUND:
        return verdict(False, f"{latency:g} cycles, over {LATENCY_BOUND}, {run}")
    if options.gate_logs is None:
        return verdict(True, f"{latency:g} cycles of at most {LATENCY_BOUND}, {key}, {run}")

    # the same run on the netlist, from each start state that the sign-off simulated
    if not options.gate_logs:
        return verdict(False, f"RTL {latency:g} cycles, but no gate-level log of the latency run was given")
    gate = []
    for log in options.gate_logs:
        try:
            text = Path(log).read_text()
        except OSError as error:
            return verdict(False, f"cannot run: {error}")
        found = re.findall(r"^FIGURE latency_cycles ([0-9.]+)$", text, re.M)
        if len(found) != 1 or not re.search(r"^BENCH PASS$", text, re.M):
            return verdict(False, f"{log} has no passing latency run with one latency figure")
        gate.append(float(found[0]))
    worst = max(gate)
    if worst > LATENCY_BOUND:
        return verdict(False, f"RTL {latency:g} cycles, netlist {worst:g} cycles, over {LATENCY_BOUND}")
    return verdict(True, f"RTL {latency:g} cycles and final netlist {worst:g} cycles ({len(gate)} start states) "
                         f"of at most {LATENCY_BOUND}, {run}")


if __name__ == "__main__":
    sys.exit(main())
