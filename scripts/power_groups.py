#!/usr/bin/env python3
"""Split the workload power of a sign-off run into groups: the macro power that the specification adds to
every macro, the memories' clock pins, their other internal power, their leakage and their output
switching, the cells that clock the memories (leaf-buffer copies, or gates and their buffers), the register
clock tree, and the logic (registers, combinational cells and delay cells).

It reads the sign-off's per-instance power table (power/instances.tsv), the pin activity that the power was
computed with (activity/activity.tcl), the figures of report.json, the final netlist and the limits' macro
power. A memory clock pin's power is its Liberty energy per edge times its edges per second. The clock
cells are those reached from clk_core and clk_fab through buffers, inverters and clock gates; those whose
loads are memory clock pins alone, directly or through one more such cell, clock the memories."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_fab")
# the memories' clock pins and their energy per edge in pJ, from the kit's Liberty of the macros
MEMORY_CLOCK_PINS = {"fakeram7_128x64": ("clk",), "fakeregfile_64x64": ("rclk", "wclk")}
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = ("Y", "GCLK")


def plain(name):
    return name.strip().replace("\\", "")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) and nets as net -> [(instance, pin)] of input pins."""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def clock_cells(instances, loads):
    """The clock cells reached from the clock ports, with the nets that each drives."""
    found = {}
    nets = list(CLOCK_PORTS)
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if name in found or not CLOCK_CELL.match(cell) or pin not in ("A", "CLK"):
                continue
            outputs = [pins[out] for out in OUTPUT_PINS if out in pins]
            found[name] = outputs
            nets.extend(outputs)
    return found


def memory_clock_cells(instances, loads, cells):
    """The clock cells whose loads are memory clock pins alone, directly or through another such cell."""
    memory = set()
    changed = True
    while changed:
        changed = False
        for name, outputs in cells.items():
            if name in memory:
                continue
            sinks = [load for net in outputs for load in loads.get(net, [])]
            if sinks and all(instances[sink][0] in MEMORY_CLOCK_PINS and pin in MEMORY_CLOCK_PINS[instances[sink][0]]
                             or sink in memory for sink, pin in sinks):
                memory.add(name)
                changed = True
    return memory


def read_activity(path):
    activity = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for text in Path(path).read_text().splitlines():
        match = line.match(text)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def clock_pin_energy(lib_dir):
    """Energy per edge in pJ of each memory clock pin, the mean of its rise and fall tables."""
    energy = {}
    for cell, pins in MEMORY_CLOCK_PINS.items():
        text = (Path(lib_dir) / f"{cell}.lib").read_text()
        for pin in pins:
            block = re.search(r"pin\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.DOTALL)
            if block is None:
                raise SystemExit(f"power_groups: no pin {pin} in {cell}.lib")
            values = [float(value) for table in re.findall(r"(?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\"([^\"]*)\"",
                                                            block.group(1)) for value in table.split(",")]
            if not values:
                raise SystemExit(f"power_groups: pin {pin} of {cell}.lib has no internal power table")
            energy[(cell, pin)] = sum(values) / len(values)
    return energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run read")
    parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    parser.add_argument("--lib-dir", required=True, help="the folder of the macros' Liberty files")
    parser.add_argument("--name", required=True, help="what the table is of, for its title")
    options = parser.parse_args()

    run = Path(options.signoff)
    rows = list(csv.DictReader(open(run / "power" / "instances.tsv"), delimiter="\t"))
    if not rows:
        raise SystemExit("power_groups: the power table is empty")
    figures = json.loads((run / "report.json").read_text())["figures"]
    macro_mw = tomllib.loads(Path(options.limits).read_text())["power"]["macro_mw"]
    activity = read_activity(run / "activity" / "activity.tcl")
    energy = clock_pin_energy(options.lib_dir)
    instances, loads = read_netlist(options.netlist)
    cells = clock_cells(instances, loads)
    memory_cells = memory_clock_cells(instances, loads, cells)

    groups = {key: 0.0 for key in ("added", "memory_clock", "memory_internal", "memory_leakage", "memory_switching",
                                   "memory_clock_cells", "clock_tree", "logic")}
    counts = {key: 0 for key in groups}
    macros = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        if cell in MEMORY_CLOCK_PINS:
            macros += 1
            groups["added"] += macro_mw[cell]
            pins_mw = 0.0
            for pin in MEMORY_CLOCK_PINS[cell]:
                key = f"{name}.{pin}"
                if key not in activity:
                    raise SystemExit(f"power_groups: no activity for {key}")
                pins_mw += energy[(cell, pin)] * 1e-12 * activity[key] * 1e3
            groups["memory_clock"] += pins_mw
            groups["memory_internal"] += internal - pins_mw
            groups["memory_leakage"] += leakage
            groups["memory_switching"] += switching
            counts["memory_clock"] += len(MEMORY_CLOCK_PINS[cell])
        elif name in memory_cells:
            groups["memory_clock_cells"] += internal + switching + leakage
            counts["memory_clock_cells"] += 1
        elif name in cells:
            groups["clock_tree"] += internal + switching + leakage
            counts["clock_tree"] += 1
        else:
            groups["logic"] += internal + switching + leakage
            counts["logic"] += not cell.startswith(("FILLER", "TAPCELL", "DECAP"))
    total = sum(groups.values())
    if abs(total - figures["power_mw"]) > 0.05:
        raise SystemExit(f"power_groups: the groups add to {total:.2f} mW, the run's power_mw is {figures['power_mw']:.2f}")

    labels = [
        ("added", f"macro power that the specification adds ({macros} macros)"),
        ("memory_clock", f"memory clock pins ({counts['memory_clock']} pins, Liberty energy per edge)"),
        ("memory_internal", "memory internal power of the other pins"),
        ("memory_leakage", "memory leakage"),
        ("memory_switching", "memory output nets"),
        ("memory_clock_cells", f"cells that clock the memories ({counts['memory_clock_cells']})"),
        ("clock_tree", f"register clock tree: buffers, inverters, clock gates ({counts['clock_tree']})"),
        ("logic", f"logic: registers, combinational and delay cells ({counts['logic']}, fill and taps left out)"),
    ]
    print(f"power by group, {options.name}: workload at TT, {figures['workload_ns']:.1f} ns")
    print(f"{'mW':>8}  group")
    for key, label in labels:
        print(f"{groups[key]:8.2f}  {label}")
    print(f"{total:8.2f}  total (the run's power_mw: {figures['power_mw']:.2f})")
    edges = {}
    for row in rows:
        if row["cell"] in MEMORY_CLOCK_PINS:
            for pin in MEMORY_CLOCK_PINS[row["cell"]]:
                edges[f"{row['instance']}.{pin}"] = activity[f"{row['instance']}.{pin}"]
    clock = activity.get("clk_core")
    if clock:
        shares = sorted(rate / clock for rate in edges.values())
        print(f"memory clock edges per clk_core edge: {shares[0]:.3f} to {shares[-1]:.3f}, "
              f"mean {sum(shares) / len(shares):.3f}")


if __name__ == "__main__":
    sys.exit(main())
