#!/usr/bin/env python3
"""List the memory clock gates of a layout and the buffers behind them, from its DEF: a clock gate whose
output drives a buffer whose output drives macro clock pins alone. Each line gives the instance, its cell
and its place in um, as scripts/mark_picture.py reads them, and the macro pins that it clocks."""

import argparse
import re
import sys

MACRO_CLOCK_PINS = {"fakeram7_128x64": ("clk",), "fakeregfile_64x64": ("rclk", "wclk")}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", nets_text)[1:]:
        name = block.split(None, 1)[0]
        header = block.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    options = parser.parse_args()
    cells, nets = read_def(options.def_file)
    by_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net

    found = []
    for name, (cell, x, y) in sorted(cells.items()):
        if not cell.startswith("ICG"):
            continue
        gated = by_pin.get((name, "GCLK"))
        loads = [(inst, pin) for inst, pin in nets.get(gated, []) if (inst, pin) != (name, "GCLK")]
        if len(loads) != 1 or not cells.get(loads[0][0], ("",))[0].startswith("BUF") or loads[0][1] != "A":
            continue
        buffer = loads[0][0]
        clocked = [(inst, pin) for inst, pin in nets.get(by_pin.get((buffer, "Y")), []) if inst != buffer]
        if not clocked or not all(pin in MACRO_CLOCK_PINS.get(cells.get(inst, ("",))[0], ()) for inst, pin in clocked):
            continue
        found.append((name, buffer, clocked))

    if not found:
        print(f"memory_gates: no memory clock gate in {options.def_file}")
        return 1
    print(f"memory clock gates: {len(found)}, with {sum(len(pins) for _, _, pins in found)} macro clock pins")
    for gate, buffer, clocked in found:
        for inst in (gate, buffer):
            cell, x, y = cells[inst]
            print(f"  {inst} {cell} at {x:.3f} {y:.3f}")
        for inst, pin in clocked:
            print(f"    clocks {inst}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
