#!/usr/bin/env python3
"""Judge the routed top of the block's LEF abstract: router results, connection of every port to its pin,
and the clearance of the top's wires from the abstract's obstructions."""

import argparse
import re
import sys
from collections import defaultdict

import def_wires
from check_lef import Bins, Unreadable, gap, overlaps, read_def, read_lef


def subtract(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    if not overlaps(rect, hole):
        return [rect]
    parts = []
    x0, y0, x1, y1 = rect
    if hole[1] > y0:
        parts.append((x0, y0, x1, hole[1]))
    if hole[3] < y1:
        parts.append((x0, hole[3], x1, y1))
    middle = (max(y0, hole[1]), min(y1, hole[3]))
    if hole[0] > x0:
        parts.append((x0, middle[0], hole[0], middle[1]))
    if hole[2] < x1:
        parts.append((hole[2], middle[0], x1, middle[1]))
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def connected(shapes, order):
    """Groups of shapes joined by touching on one layer or on neighbouring layers (metal and cut)."""
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            (layer_a, rect_a), (layer_b, rect_b) = shapes[first], shapes[second]
            if abs(order[layer_a] - order[layer_b]) <= 1 and touches(rect_a, rect_b):
                parent[root(first)] = root(second)
    return [root(index) for index in range(len(shapes))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--lef", required=True, help="block's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--results", required=True, help="folder of the routing session's reports")
    arguments = parser.parse_args()

    faults = []
    try:
        dbu, die, ports, port_nets = read_def(arguments.def_file)
        name, size, pins, obstructions = read_lef(arguments.lef, dbu)
        order = {layer: index for index, layer in enumerate(re.findall(
            r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(?:ROUTING|CUT)\b", open(arguments.tech_lef).read(), re.MULTILINE))}
        _, layers, wires = def_wires.read_def_wires(arguments.def_file, arguments.tech_lef, set(order))
        text = open(arguments.def_file).read()
        place = re.search(r"^\s*-\s+(\S+)\s+" + re.escape(name) + r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          text, re.MULTILINE)
        if not place or place.group(4) != "N":
            raise Unreadable(f"{arguments.def_file}: no placed instance of {name} in orientation N")
        instance, dx, dy = place.group(1), int(place.group(2)), int(place.group(3))
        failures = open(f"{arguments.results}/failures.txt").read().strip()
        markers = len(re.findall(r"^violation type", open(f"{arguments.results}/drc.rpt").read(), re.MULTILINE))
    except (OSError, Unreadable, def_wires.Unreadable) as error:
        print(f"CHECK handoff_top: FAIL cannot run: {error}")
        return 2

    # router
    if failures:
        faults.extend(f"router: {line}" for line in failures.splitlines())
    if markers:
        faults.append(f"the router left {markers} DRC violations")
    try:
        congestion = len(re.findall(r"^violation type", open(f"{arguments.results}/congestion.rpt").read(), re.MULTILINE))
    except FileNotFoundError:
        congestion = 0
    if congestion:
        faults.append(f"global routing left {congestion} overflowing places")

    # the block's pins and obstructions where the top placed it
    moved = lambda rect: (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)
    block_pins = {pin: [(layer, moved(rect)) for layer, rect in shapes]
                  for pin, (_, use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    blocked = Bins(2000)
    for layer, rects in obstructions.items():
        for rect in rects:
            blocked.add(moved(rect), layer)

    # each port joined to its pin, every wire clear of the obstructions
    joined = 0
    clearance = None
    for pin in sorted(block_pins):
        port = pin
        if port not in ports:
            faults.append(f"pin {pin} has no port in the top")
            continue
        net = port_nets[port]
        shapes = [("port", shape) for shape in ports[port][2]] + [("pin", shape) for shape in block_pins[pin]] \
            + [("wire", shape) for shape in wires.get(net, [])]
        groups = connected([shape for _, shape in shapes], order)
        port_groups = {groups[index] for index, (kind, _) in enumerate(shapes) if kind == "port"}
        pin_groups = {groups[index] for index, (kind, _) in enumerate(shapes) if kind == "pin"}
        if port_groups & pin_groups:
            joined += 1
        else:
            faults.append(f"net {net}: port and pin {pin} are not joined by its "
                          f"{sum(1 for kind, _ in shapes if kind == 'wire')} wire shapes")
        for kind, (layer, rect) in shapes:
            if kind != "wire" or layer not in layers:
                continue
            parts = [rect]
            for pin_layer, pin_rect in block_pins[pin]:
                if pin_layer == layer:
                    parts = [piece for part in parts for piece in subtract(part, pin_rect)]
            for part in parts:
                search = (part[0] - 200, part[1] - 200, part[2] + 200, part[3] + 200)
                for obstruction, obstruction_layer in blocked.near(search):
                    if obstruction_layer != layer:
                        continue
                    needed = def_wires.spacing_for(layers[layer][1], min(obstruction[2] - obstruction[0],
                                                                          obstruction[3] - obstruction[1]))
                    margin = gap(part, obstruction) - needed
                    if overlaps(part, obstruction):
                        margin = -needed - 1
                    clearance = margin if clearance is None else min(clearance, margin)
                    if margin < 0:
                        faults.append(f"net {net}: {layer} wire ({' '.join(f'{v / dbu:g}' for v in part)}) "
                                      f"{'overlaps' if overlaps(part, obstruction) else 'comes within spacing of'} "
                                      f"the block's obstruction ({' '.join(f'{v / dbu:g}' for v in obstruction)})")
                        break

    for fault in faults[:30]:
        print(f"handoff_top: {fault}")
    if len(faults) > 30:
        print(f"handoff_top: and {len(faults) - 30} more")
    wired = sum(1 for pin in block_pins if wires.get(port_nets.get(pin, pin)))
    summary = (f"{len(block_pins)} signal pins, {wired} nets routed, {joined} joined, {markers} router DRC violations, "
               f"{congestion} overflowing places, smallest clearance margin to an obstruction "
               f"{'none' if clearance is None else f'{clearance / dbu:g} um'}")
    if faults:
        print(f"CHECK handoff_top: FAIL {len(faults)} faults; {summary}, {arguments.lef}")
        return 1
    print(f"CHECK handoff_top: PASS {summary}, {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
