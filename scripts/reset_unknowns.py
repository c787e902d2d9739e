#!/usr/bin/env python3
"""Simulate the block in four states from an unknown start through its minimum resets, and fail
where a control output is unknown afterwards."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_models import write_models  # noqa: E402

BENCH = Path(__file__).resolve().parent / "reset_unknowns_tb.sv"
TOP = "reset_unknowns_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", metavar="DESIGN_JSON", help="simulate the RTL that design.json lists")
    source.add_argument("--netlist", help="simulate a gate netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command line of the simulator, with {files} for the file list and {top} for the top")
    parser.add_argument("--phases", default="0,290,710", help="clk_core start delays in ps, one run each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True)
    options = parser.parse_args()

    def verdict(passed, figure):
        print(f"CHECK {options.name}: {'PASS' if passed else 'FAIL'} {figure}")
        return 0 if passed else 1

    started = time.monotonic()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # sources
    try:
        if options.rtl:
            sources = [Path(name) for name in json.loads(Path(options.rtl).read_text())["files"]]
            replaced = dict(item.split("=", 1) for item in options.replace)
            unknown = set(replaced) - {str(path) for path in sources}
            if unknown:
                return verdict(False, f"cannot run: {sorted(unknown)} are not RTL files")
            sources = [Path(replaced.get(str(path), path)) for path in sources]
            design = f"RTL{' with ' + ', '.join(replaced.values()) if replaced else ''}"
        else:
            sources = [Path(options.netlist)]
            design = options.netlist
        sources += [Path(path) for path in options.macros]
        for path in sources:
            path.stat()
        models = out / "cells.v"
        write_models([str(path) for path in sources], models)
    except (OSError, ValueError, KeyError) as error:
        return verdict(False, f"cannot run: {error}")
    files = out / "files.f"
    files.write_text("\n".join(str(path.resolve()) for path in [models] + sources + [BENCH]) + "\n")

    # one run for each phase of clk_core against clk_fab
    failures = []
    samples = 0
    for phase in [int(value) for value in options.phases.split(",")]:
        command = [word.replace("{files}", str(files)).replace("{top}", TOP)
                   for word in shlex.split(options.simulator)] + [f"+core_phase_ps={phase}"]
        log = out / f"phase_{phase}.log"
        (out / f"phase_{phase}.cmd").write_text(shlex.join(command) + "\n")
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        lines = log.read_text(errors="replace").splitlines()
        done = [line for line in lines if line.startswith("RESET DONE")]
        for line in [line for line in lines if line.startswith("RESET FAIL")][:3]:
            print(f"phase {phase} ps: {line}")
        if not done:
            failures.append(f"phase {phase} ps ended without a result (exit {status}, {log})")
            continue
        match = re.match(r"RESET DONE (\d+) unknown of (\d+) samples", done[0])
        unknown, counted = int(match.group(1)), int(match.group(2))
        samples += counted
        if status != 0:
            failures.append(f"phase {phase} ps: the simulator exited {status} ({log})")
        if unknown:
            names = sorted({line.split()[2] for line in lines if line.startswith("RESET FAIL")})
            failures.append(f"phase {phase} ps: {unknown} unknown of {counted} samples ({', '.join(names)})")

    seconds = time.monotonic() - started
    if failures:
        return verdict(False, f"{'; '.join(failures)}; {design}")
    return verdict(True, f"0 unknown in {samples} samples of 6 control outputs over {len(options.phases.split(','))} "
                         f"clock phases, {design}, {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
