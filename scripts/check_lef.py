#!/usr/bin/env python3
"""Compare the block's LEF abstract with its final DEF: size, pins, layers, sides and obstructions."""

import argparse
import re
import sys
from collections import Counter, defaultdict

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
    """Units, die box and pins {name: (direction, use, {(layer, rect)})}, rects in DEF units."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for body in section.group(2).split(";"):
        body = body.strip()
        if not body:
            continue
        head = re.match(r"-\s+(\S+)", body)
        if not head:
            raise Unreadable(f"{path}: unparsed pin statement: {body[:80]}")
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
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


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
    arguments = parser.parse_args()

    try:
        dbu, die, def_pins = read_def(arguments.def_file)
        name, size, lef_pins, obstructions = read_lef(arguments.lef, dbu)
    except (OSError, Unreadable) as error:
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
        if def_use == "SIGNAL":
            for layer, rect in def_rects:
                sides[(side(rect, die), layer)] += 1

    whole = (0, 0, die_size[0], die_size[1])
    for layer in CLOSED_LAYERS:
        if whole not in obstructions.get(layer, []):
            faults.append(f"{layer} is not closed over the die")
    for layer in GRID_LAYERS:
        if whole in obstructions.get(layer, []):
            faults.append(f"{layer} is closed over the die, where the grid's straps alone should block it")

    for fault in faults[:40]:
        print(f"handoff_lef: {fault}")
    if len(faults) > 40:
        print(f"handoff_lef: and {len(faults) - 40} more")
    signals = sum(1 for pin in def_pins.values() if pin[1] == "SIGNAL")
    supplies = len(def_pins) - signals
    placement = ", ".join(f"{count} {where} {layer}" for (where, layer), count in sorted(sides.items()))
    grid = ", ".join(f"{layer} {len(obstructions.get(layer, []))}" for layer in GRID_LAYERS)
    if faults:
        print(f"CHECK handoff_lef: FAIL {len(faults)} difference{'s' if len(faults) > 1 else ''}, "
              f"{arguments.lef} against {arguments.def_file}")
        return 1
    print(f"CHECK handoff_lef: PASS {die_size[0] / dbu:g} by {die_size[1] / dbu:g} um, {signals} signal pins "
          f"({placement}) and {supplies} supply pins as in the DEF, M1 to M7 closed, grid shapes {grid}, "
          f"{arguments.lef} against {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
