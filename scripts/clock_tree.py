#!/usr/bin/env python3
"""Read the clock arrival at every register of a clock-tree or routed layout, in each mode and
corner: every register clock pin must have a clock arrival, and every register on
a port path must be clocked. The insertion delay and the spread of the arrivals are reported.
Skew at the port registers is the sign-off's own figure and is not judged here."""

import argparse
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "FF", "TT")
SESSION = Path(__file__).resolve().parent / "clock_arrivals.tcl"
CLOCK_SLEW = re.compile(r"^\s*set_max_transition\s+(?P<value>[0-9.]+)\s+(?P<rest>.*-clock_path.*)$", re.MULTILINE)


# the variables that a configuration gives each mode's constraints, such as the clk_core period
MODE_VARS = {}


def modes_of(config):
    data = tomllib.loads(Path(config).read_text())
    entries = list(data.get("mode", []))
    included = data.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        entries.extend(tomllib.loads(Path(path).read_text()).get("mode", []))
    if not entries:
        raise ValueError(f"{config} names no modes")
    for mode in entries:
        MODE_VARS[mode["name"]] = {name: str(value) for name, value in mode.get("vars", {}).items()}
    return [(mode["name"], mode["sdc"]) for mode in entries]


def clock_slew_limits(sdc_files):
    limits = []
    for sdc in sdc_files:
        for match in CLOCK_SLEW.finditer(Path(sdc).read_text()):
            limits.append((sdc, float(match.group("value")), match.group("rest").strip()))
    return limits


def routed(def_file):
    # a net with a ROUTED statement in the regular nets section
    section = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                return False
            elif section and "+ ROUTED" in line:
                return True
    return False


def run_session(options, mode, sdc, corner, is_routed, out):
    result = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ, KIT_DIR=options.kit, CORNER=corner, DEF_FILE=options.def_file, SDC_FILE=sdc,
                       OUT_FILE=str(result), ROUTED="1" if is_routed else "0", RCX_RULES=options.rcx_rules,
                       WIRE_RC_SCRIPT=options.wire_rc, SPEF_FILE="")
    environment.update(MODE_VARS.get(mode, {}))
    if options.spef:
        environment["SPEF_FILE"] = options.spef.replace("{corner}", corner)
    command = shlex.split(options.sta) + [str(SESSION)]
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    return mode, corner, status, result, log, time.monotonic() - started


def read_session(path):
    session = {"clocks": {}, "sinks": {}, "ports": {}, "slews": {}, "info": {}, "unclocked": [], "noclock": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "clock":
            session["clocks"][words[1]] = float(words[2])
        elif kind == "sink":
            session["sinks"][words[2]] = (words[1], float(words[3]), float(words[4]))
        elif kind == "port":
            session["ports"][words[2]] = (words[1], words[3])
        elif kind == "unclocked":
            session["unclocked"].append(words[1])
        elif kind == "noclock":
            session["noclock"].append(words[1])
        elif kind == "slew":
            session["slews"][words[1]] = max(float(words[2]), float(words[3]))
        elif kind == "info":
            session["info"][words[1]] = " ".join(words[2:])
        else:
            raise ValueError(f"{path}:{number}: unread line")
    if session["info"].get("done") is None:
        raise ValueError(f"{path}: the session did not finish")
    if session["info"].get("time_unit") != "ps":
        raise ValueError(f"{path}: times are in {session['info'].get('time_unit')}, not ps")
    return session


def summary(values):
    return min(values), max(values), statistics.fmean(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="signoff/oaken_ha.toml", help="sign-off configuration that lists the modes")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--sta", default="openroad -no_init -no_splash -exit", help="command line of the timer")
    parser.add_argument("--spef", help="parasitics for each corner, with {corner} in the name")
    parser.add_argument("--wire-rc", default="flow/setup.tcl", help="script whose set_layer_rc and set_wire_rc lines "
                        "estimate wires before routing")
    parser.add_argument("--rcx-rules", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/rcx_patterns.rules"))
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC",
                        help="time this mode in place of the configuration's modes")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="clock_tree")
    options = parser.parse_args()

    def verdict(passed, figure):
        print(f"CHECK {options.name}: {'PASS' if passed else 'FAIL'} {figure}")
        return 0 if passed else 1

    started = time.monotonic()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        modes = ([(item.split("=", 1)[0], [item.split("=", 1)[1]]) for item in options.mode] if options.mode
                 else modes_of(options.config))
        corners = options.corners.split(",")
        if set(corners) - set(CORNERS):
            raise ValueError(f"unknown corners {sorted(set(corners) - set(CORNERS))}")
        sdc_files = [sdc for _, files in modes for sdc in files]
        for path in [options.def_file, options.wire_rc, options.rcx_rules] + sdc_files:
            Path(path).stat()
        is_routed = routed(options.def_file)
        limits = clock_slew_limits(sorted(set(sdc_files)))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        return verdict(False, f"cannot run: {error}")
    for mode, files in modes:
        if len(files) != 1:
            return verdict(False, f"cannot run: mode {mode} has {len(files)} constraint files, one is read")

    print(f"clock_tree: {options.def_file}, {'routed and extracted' if is_routed else 'placed, wires estimated'}, "
          f"modes {', '.join(mode for mode, _ in modes)}, corners {', '.join(corners)}")
    if limits:
        for sdc, value, rest in limits:
            print(f"clock_tree: {sdc} sets a clock-path transition limit of {value:g} ps ({rest})")
    else:
        print("clock_tree: no constraint file sets set_max_transition -clock_path, so clock slew is not judged here")

    # one timer session for each mode and corner
    jobs = [(mode, files[0], corner) for mode, files in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = list(pool.map(lambda job: run_session(options, *job, is_routed, out), jobs))

    failures = []
    rows = []
    for mode, corner, status, result, log, seconds in runs:
        try:
            if status != 0:
                raise ValueError(f"the timer exited {status}, see {log}")
            session = read_session(result)
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        if int(session["info"].get("tree_cells", "0")) == 0:
            failures.append(f"{mode} {corner}: the layout has no clock tree")
        if int(session["info"].get("tree_pins_unread", "1")) != 0:
            failures.append(f"{mode} {corner}: {session['info'].get('tree_pins_unread')} clock-tree pins "
                            f"could not be read")
        if session["unclocked"]:
            failures.append(f"{mode} {corner}: {len(session['unclocked'])} port registers have no clock, "
                            f"first {session['unclocked'][0]}")
        if session["noclock"]:
            failures.append(f"{mode} {corner}: {len(session['noclock'])} register clock pins are reached by no "
                            f"clock, first {session['noclock'][0]}")
        if "gates_opened" in session["info"]:
            print(f"clock_tree: {mode} {corner}: test enables of {session['info']['gates_opened']}, "
                  f"so they were set to 0 for this reading")
        unreached = [pin for pin, (_, late, early) in session["sinks"].items()
                     if not (math.isfinite(late) and math.isfinite(early))]
        if unreached:
            failures.append(f"{mode} {corner}: {len(unreached)} register clock pins have no clock arrival, "
                            f"first {unreached[0]}")
        for clock, period in sorted(session["clocks"].items()):
            sinks = {pin: values for pin, values in session["sinks"].items()
                     if values[0] == clock and pin not in unreached}
            if not sinks:
                failures.append(f"{mode} {corner} {clock}: no register clock pins")
                continue
            tree_low, tree_high, tree_mean = summary([late for _, late, _ in sinks.values()])
            ports = [pin for pin, (name, _) in session["ports"].items() if name == clock]
            rows.append([mode, corner, clock, len(sinks), tree_low, tree_mean, tree_high, tree_high - tree_low,
                         len(ports)])
        for sdc, value, _ in limits:
            if sdc != dict(modes)[mode][0]:
                continue
            over = {pin: slew for pin, slew in session["slews"].items() if slew > value}
            print(f"clock_tree: {mode} {corner}: {len(session['slews'])} clock-tree pins, worst slew "
                  f"{max(session['slews'].values(), default=0):.1f} ps against {value:g} ps")
            if over:
                pin = max(over, key=over.get)
                failures.append(f"{mode} {corner}: {len(over)} clock-tree pins over {value:g} ps of slew, "
                                f"worst {pin} at {over[pin]:.1f} ps")
        print(f"clock_tree: {mode} {corner} read in {seconds:.0f} s, parasitics {session['info'].get('parasitics')}")

    # report
    header = ("mode", "corner", "clock", "sinks", "earliest", "mean", "insertion", "spread", "port regs")
    table = [header] + [tuple("-" if value is None else f"{value:.1f}" if isinstance(value, float) else str(value)
                              for value in row) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    report = "\n".join("  ".join(cell.rjust(width) for cell, width in zip(line, widths)) for line in table)
    (out / "report.txt").write_text(f"{options.def_file}\narrivals in ps, late rising edge at the register clock pin\n\n"
                                    f"{report}\n")
    print(report)
    for failure in failures:
        print(f"clock_tree: FAIL {failure}")

    seconds = time.monotonic() - started
    if failures:
        return verdict(False, f"{len(failures)} faults, first: {failures[0]}; {options.def_file}")
    if not any(row[8] for row in rows):
        return verdict(False, f"no register on a port path was found; {options.def_file}")
    largest = max(rows, key=lambda row: row[6])
    registers = max(row[3] for row in rows if row[:2] == largest[:2] and row[2] == "clk_core")
    return verdict(True, f"{registers} clk_core register pins reached in {len(runs)} mode and corner readings, "
                         f"largest insertion delay {largest[6]:.1f} ps ({largest[2]}, {largest[0]}, {largest[1]}), "
                         f"clock slew {'judged' if limits else 'not limited'}, {options.def_file}, {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
