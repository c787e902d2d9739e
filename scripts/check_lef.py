#!/usr/bin/env python3
"""Compare the block's LEF abstract with its final DEF: size, pins, layers, sides, obstructions and pin openings."""

import argparse
import re
import sys
from bisect import bisect_left
from collections import Counter, defaultdict

import def_wires

ROTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
CLOSED_LAYERS = [f"M{level}" for level in range(1, 8)]
GRID_LAYERS = ["M8", "M9"]


class Unreadable(Exception):
    pass


def read_lef(path, dbu):
    """Size, pins {name: (direction, use, {(layer, rect)})} and obstructions {layer: [rect]} of the one macro."""
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def number():
        value = take()
        try:
            return round(float(value) * dbu)
        except ValueError:
            raise Unreadable(f"{path}: '{value}' is not a number")

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def shapes(end):
        found = []
        layer = None
        while (word := take()) != end:
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                rect = [number() for _ in range(4)]
                if take() != ";":
                    raise Unreadable(f"{path}: RECT with other than four numbers")
                if layer is None:
                    raise Unreadable(f"{path}: RECT before any LAYER")
                found.append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]),
                                      max(rect[0], rect[2]), max(rect[1], rect[3]))))
            elif word in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: {word} shapes are not read")
            elif word != ";":
                statement()
        return found

    macros = []
    while position < len(tokens):
        word = take()
        if word != "MACRO":
            continue
        name = take()
        size = None
        pins = {}
        obstructions = defaultdict(list)
        while True:
            word = take()
            if word == "END" and tokens[position] == name:
                take()
                break
            if word == "SIZE":
                width, _, height, _ = number(), take(), number(), take()
                size = (width, height)
            elif word == "PIN":
                pin = take()
                direction = use = None
                rects = set()
                while True:
                    word = take()
                    if word == "END" and tokens[position] == pin:
                        take()
                        break
                    if word == "DIRECTION":
                        direction = statement()[0]
                    elif word == "USE":
                        use = statement()[0]
                    elif word == "PORT":
                        rects.update(shapes("END"))
                    elif word != ";":
                        statement()
                pins[pin] = (direction, use or "SIGNAL", rects)
            elif word == "OBS":
                for layer, rect in shapes("END"):
                    obstructions[layer].append(rect)
            elif word != ";":
                statement()
        macros.append((name, size, pins, obstructions))
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    return macros[0]


def read_def(path):
    """Units, die box, pins {name: (direction, use, {(layer, rect)})} and their nets, rects in DEF units.

    A pin whose net is a clock net is taken as a clock pin, as the abstract should give it."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    nets = {}
    for body in section.group(2).split(";"):
        body = body.strip()
        if not body:
            continue
        head = re.match(r"-\s+(\S+)", body)
        if not head:
            raise Unreadable(f"{path}: unparsed pin statement: {body[:80]}")
        net = re.search(r"\+\s+NET\s+(\S+)", body)
        nets[head.group(1)] = net.group(1) if net else head.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        rects = set()
        for port in re.split(r"\+\s+PORT\b", body)[1:] or [body]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise Unreadable(f"{path}: pin {head.group(1)} has a port without a place")
            dx, dy, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ROTATIONS:
                raise Unreadable(f"{path}: pin {head.group(1)} has orientation {orient}")
            for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = map(int, corners)
                points = [ROTATIONS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
                rects.add((layer, (min(p[0] for p in points) + dx, min(p[1] for p in points) + dy,
                                   max(p[0] for p in points) + dx, max(p[1] for p in points) + dy)))
            if re.search(r"\+\s+(?:POLYGON|VIA)\b", port):
                raise Unreadable(f"{path}: pin {head.group(1)} has POLYGON or VIA shapes, which are not read")
        pins[head.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", rects)
    net_uses = {}
    nets_section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not nets_section:
        raise Unreadable(f"{path}: no NETS section")
    net = None
    for line in nets_section.group(1).splitlines():
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", line)
        if use and net is not None and net not in net_uses:
            net_uses[net] = use.group(1)
    for pin, (direction, use, rects) in pins.items():
        if net_uses.get(nets[pin]) == "CLOCK":
            pins[pin] = (direction, "CLOCK", rects)
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins, nets


def gap(first, second):
    """Distance between two rectangles, counted as the larger of the x and y gaps."""
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3], 0)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Bins:
    """Rectangles filed by the square bins of a grid that they overlap, for quick lookups by area."""

    def __init__(self, size):
        self.size = size
        self.bins = defaultdict(list)

    def span(self, rect):
        return [(i, j) for i in range(rect[0] // self.size, rect[2] // self.size + 1)
                for j in range(rect[1] // self.size, rect[3] // self.size + 1)]

    def add(self, rect, item):
        for key in self.span(rect):
            self.bins[key].append((rect, item))

    def near(self, rect):
        found = {}
        for key in self.span(rect):
            for other, item in self.bins.get(key, []):
                found[id(item)] = (other, item)
        return list(found.values())


def open_regions(die, rects, edges):
    """Parts of the die that no rectangle covers, as lists of cells of a grid cut at every rectangle's edge
    and at the given further edges (xs, ys)."""
    xs = sorted({die[0], die[2]} | {min(max(value, die[0]), die[2]) for rect in rects for value in (rect[0], rect[2])}
                | {min(max(value, die[0]), die[2]) for value in edges[0]})
    ys = sorted({die[1], die[3]} | {min(max(value, die[1]), die[3]) for rect in rects for value in (rect[1], rect[3])}
                | {min(max(value, die[1]), die[3]) for value in edges[1]})
    covered = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    for rect in rects:
        for i in range(bisect_left(xs, max(rect[0], die[0])), bisect_left(xs, min(rect[2], die[2]))):
            for j in range(bisect_left(ys, max(rect[1], die[1])), bisect_left(ys, min(rect[3], die[3]))):
                covered[i][j] = True
    regions = []
    seen = set()
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if covered[i][j] or (i, j) in seen:
                continue
            cells = []
            stack = [(i, j)]
            seen.add((i, j))
            while stack:
                a, b = stack.pop()
                cells.append((xs[a], ys[b], xs[a + 1], ys[b + 1]))
                for c, d in ((a + 1, b), (a - 1, b), (a, b + 1), (a, b - 1)):
                    if 0 <= c < len(xs) - 1 and 0 <= d < len(ys) - 1 and not covered[c][d] and (c, d) not in seen:
                        seen.add((c, d))
                        stack.append((c, d))
            regions.append(cells)
    return regions


def check_openings(die, obstructions, lef_pins, pin_nets, layers, def_shapes, dbu):
    """Faults and figures of the openings in the obstruction of M1 to M7.

    Each open region must reach the die's edge and hold signal pins of its layer, and reach no farther than
    the spacing that the layer asks between a wire and a wide shape, counted from its pins. Every pin must
    clear each obstruction by the spacing that the obstruction's width asks. An open region may hold metal
    of the block only where it belongs to the net of a pin within that spacing of it."""
    faults = []
    figures = {}
    whole = (0, 0, die[2] - die[0], die[3] - die[1])
    for layer in CLOSED_LAYERS:
        steps = layers[layer][1]
        wide = def_wires.spacing_for(steps, whole[2])
        rects = obstructions.get(layer, [])
        pins = [(name, rect) for name, (_, use, shapes) in lef_pins.items() if use not in ("POWER", "GROUND")
                for pin_layer, rect in shapes if pin_layer == layer]
        grown = {name: (rect[0] - wide, rect[1] - wide, rect[2] + wide, rect[3] + wide) for name, rect in pins}
        regions = open_regions(whole, rects, ([value for box in grown.values() for value in (box[0], box[2])],
                                              [value for box in grown.values() for value in (box[1], box[3])]))
        for cells in regions:
            box = (min(c[0] for c in cells), min(c[1] for c in cells), max(c[2] for c in cells), max(c[3] for c in cells))
            where = f"{layer} ({' '.join(f'{value / dbu:g}' for value in box)})"
            inside = [name for name, rect in pins if any(overlaps(cell, rect) for cell in cells)]
            if not inside:
                faults.append(f"opening {where} holds no signal pin")
                continue
            if not (box[0] == whole[0] or box[1] == whole[1] or box[2] == whole[2] or box[3] == whole[3]):
                faults.append(f"opening {where} does not reach the die's edge")
            for cell in cells:
                if not any(g[0] <= cell[0] and cell[2] <= g[2] and g[1] <= cell[1] and cell[3] <= g[3]
                           for g in (grown[name] for name in inside)):
                    faults.append(f"opening {where} reaches {layer} ({' '.join(f'{v / dbu:g}' for v in cell)}), "
                                  f"beyond its pins' clearance of {wide / dbu:g} um")
                    break

        # clearance of each pin
        # Obstructions that lie farther than twice the wide spacing from a pin can't bind it.
        clearances = []
        obstruction_bins = Bins(2000)
        for number, obstruction in enumerate(rects):
            obstruction_bins.add(obstruction, number)
        for name, rect in pins:
            worst = None
            search = (rect[0] - 2 * wide, rect[1] - 2 * wide, rect[2] + 2 * wide, rect[3] + 2 * wide)
            for obstruction, _ in obstruction_bins.near(search):
                if overlaps(rect, obstruction):
                    worst = (-1, 0, 0)
                    break
                needed = def_wires.spacing_for(steps, min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1]))
                margin = gap(rect, obstruction) - needed
                if worst is None or margin < worst[0]:
                    worst = (margin, gap(rect, obstruction), needed)
            if worst is None:
                continue
            if worst == (-1, 0, 0):
                faults.append(f"pin {name} lies under the {layer} obstruction")
            else:
                clearances.append(worst[0])
                if worst[0] < 0:
                    faults.append(f"pin {name}: {layer} obstruction {worst[1] / dbu:g} um away, "
                                  f"{worst[2] / dbu:g} um needed")

        # the block's metal in the openings
        cell_bins = Bins(2000)
        for cells in regions:
            for cell in cells:
                cell_bins.add(cell, cell)
        owners = defaultdict(list)
        for name, _ in pins:
            owners[pin_nets.get(name, name)].append(grown[name])
        for net, shapes in def_shapes.items():
            for shape_layer, shape in shapes:
                if shape_layer != layer or any(overlaps(g, shape) for g in owners.get(net, [])):
                    continue
                if any(overlaps(shape, cell) for cell, _ in cell_bins.near(shape)):
                    faults.append(f"{layer} metal of net {net} at ({' '.join(f'{v / dbu:g}' for v in shape)}) "
                                  f"lies in an opening")
        figures[layer] = (len(regions), len(pins), min(clearances, default=None))
    return faults, figures


def side(rect, die):
    x1, y1, x2, y2 = rect
    sides = [name for name, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                        ("south", y1 == die[1]), ("north", y2 == die[3])) if touches]
    return "+".join(sides) or "inside"


def describe(rects, die, dbu):
    return ", ".join(f"{layer} ({' '.join(f'{value / dbu:g}' for value in rect)}) {side(rect, die)}"
                     for layer, rect in sorted(rects))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()

    try:
        dbu, die, def_pins, pin_nets = read_def(arguments.def_file)
        name, size, lef_pins, obstructions = read_lef(arguments.lef, dbu)
        _, layers, def_shapes = def_wires.read_def_wires(arguments.def_file, arguments.tech_lef, set(CLOSED_LAYERS))
    except (OSError, Unreadable, def_wires.Unreadable) as error:
        print(f"CHECK handoff_lef: FAIL cannot run: {error}")
        return 2

    faults = []
    if name != "oaken_ha":
        faults.append(f"macro is {name}, not oaken_ha")
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        faults.append(f"size {size} against the die's {die_size} (units of 1/{dbu} um)")
    if die[:2] != (0, 0):
        faults.append(f"die starts at {die[:2]}, the abstract counts from 0 0")

    for pin in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {pin} is in the DEF only, {describe(def_pins[pin][2], die, dbu)}")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {pin} is in the LEF only, {describe(lef_pins[pin][2], die, dbu)}")
    sides = Counter()
    for pin in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_rects = def_pins[pin]
        lef_direction, lef_use, lef_rects = lef_pins[pin]
        if def_direction != lef_direction or def_use != lef_use:
            faults.append(f"pin {pin} is {lef_direction} {lef_use} in the LEF, {def_direction} {def_use} in the DEF")
        if not def_rects:
            faults.append(f"pin {pin} has no shape in the DEF")
        if def_rects != lef_rects:
            faults.append(f"pin {pin}: LEF {describe(lef_rects, die, dbu)}; DEF {describe(def_rects, die, dbu)}")
        if def_use in ("SIGNAL", "CLOCK"):
            for layer, rect in def_rects:
                sides[(side(rect, die), layer)] += 1

    whole = (0, 0, die_size[0], die_size[1])
    opening_faults, openings = check_openings(die, obstructions, lef_pins, pin_nets, layers, def_shapes, dbu)
    faults.extend(opening_faults)
    for layer in GRID_LAYERS:
        if whole in obstructions.get(layer, []):
            faults.append(f"{layer} is closed over the die, where the grid's straps alone should block it")

    for fault in faults[:40]:
        print(f"handoff_lef: {fault}")
    if len(faults) > 40:
        print(f"handoff_lef: and {len(faults) - 40} more")
    signals = sum(1 for pin in def_pins.values() if pin[1] in ("SIGNAL", "CLOCK"))
    clocks = sorted(name for name, pin in def_pins.items() if pin[1] == "CLOCK")
    supplies = len(def_pins) - signals
    placement = ", ".join(f"{count} {where} {layer}" for (where, layer), count in sorted(sides.items()))
    grid = ", ".join(f"{layer} {len(obstructions.get(layer, []))}" for layer in GRID_LAYERS)
    opened = ", ".join(f"{regions} openings on {layer} for its {pins} pins" for layer, (regions, pins, _) in openings.items() if pins)
    for layer, (regions, pins, margin) in openings.items():
        print(f"handoff_lef: {layer} {regions} openings, {pins} signal pins"
              + (f", smallest clearance margin {margin / dbu:g} um" if margin is not None else ""))
    if faults:
        print(f"CHECK handoff_lef: FAIL {len(faults)} difference{'s' if len(faults) > 1 else ''}, "
              f"{arguments.lef} against {arguments.def_file}")
        return 1
    print(f"CHECK handoff_lef: PASS {die_size[0] / dbu:g} by {die_size[1] / dbu:g} um, {signals} signal pins "
          f"({placement}; clock pins {' '.join(clocks)}) and {supplies} supply pins as in the DEF, M1 to M7 closed but for "
          f"{opened}, each pin clear of every obstruction by its spacing, no other net's metal in an opening, "
          f"grid shapes {grid}, "
          f"{arguments.lef} against {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
