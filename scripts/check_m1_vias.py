#!/usr/bin/env python3
"""Check that a metal-only change leaves the M1 mask as it was: every V1 via that it adds or takes off has its
M1 enclosure inside the M1 shape of the cell pin that it lands on."""

import argparse
import re
import sys


def read_lef(paths):
    """Size and M1 pin rectangles of each cell, in um."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                rects = []
                for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
                    if layer == "M1":
                        rects += [tuple(float(value) for value in rect) for rect in
                                  re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes)]
                pins[pin] = rects
            if size:
                cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def read_via(path, name):
    text = open(path).read()
    body = re.search(rf"^VIA\s+{name}\b(.*?)^END\s+{name}\b", text, re.M | re.S).group(1)
    rect = re.search(r"LAYER\s+M1\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    return tuple(float(value) for value in rect.groups())


def read_def(path):
    """Components with their cell, origin and orientation, and the V1 vias of each net, in DEF units."""
    components = {}
    vias = set()
    units = 1000
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    components[words[1].replace("\\", "")] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                for x, y in re.findall(r"M1\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA12\b", line):
                    vias.add((net, int(x), int(y)))
    return components, vias, units


def pin_rects(cell, origin_x, origin_y, orient, units, pins):
    """Pin rectangles of a placed cell in DEF units."""
    width, height, shapes = cell
    placed = {}
    for pin, rects in shapes.items():
        out = []
        for x0, y0, x1, y1 in rects:
            if orient in ("S", "FN"):
                x0, x1 = width - x1, width - x0
            if orient in ("S", "FS"):
                y0, y1 = height - y1, height - y0
            out.append((origin_x + round(x0 * units), origin_y + round(y0 * units),
                        origin_x + round(x1 * units), origin_y + round(y1 * units)))
        placed[pin] = out
    return placed


def covered(box, rects):
    """Every point of box lies in one of the rectangles."""
    x0, y0, x1, y1 = box
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            if not any(a <= x <= c and b <= y <= d for a, b, c, d in rects):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the base")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--tech", required=True, help="technology LEF with VIA12")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    options = parser.parse_args()

    cells = read_lef(options.lef)
    enclosure = read_via(options.tech, "VIA12")
    start_components, start_vias, units = read_def(options.start)
    final_components, final_vias, _ = read_def(options.final)
    if start_components != final_components:
        print("CHECK m1_vias: FAIL the components differ between the two layouts")
        return 1
    changed = sorted((start_vias - final_vias) | (final_vias - start_vias))
    if not changed:
        print("CHECK m1_vias: FAIL no V1 via changed, so the change was not found")
        return 1

    # cells near each via, by a coarse grid of their origins
    grid = {}
    step = 2 * units
    for name, (master, x, y, orient) in final_components.items():
        grid.setdefault((x // step, y // step), []).append(name)

    outside = []
    for net, x, y in changed:
        box = (x + round(enclosure[0] * units), y + round(enclosure[1] * units),
               x + round(enclosure[2] * units), y + round(enclosure[3] * units))
        landing = None
        for gx in (x // step - 1, x // step):
            for gy in (y // step - 1, y // step):
                for name in grid.get((gx, gy), []):
                    master, origin_x, origin_y, orient = final_components[name]
                    if master not in cells:
                        continue
                    for pin, rects in pin_rects(cells[master], origin_x, origin_y, orient, units, None).items():
                        if any(a <= x <= c and b <= y <= d for a, b, c, d in rects):
                            landing = (name, pin, rects)
        state = "new" if (net, x, y) in final_vias else "gone"
        if landing is None:
            outside.append(f"{net} ({state} at {x / units:.3f} {y / units:.3f}) lands on no cell pin")
        elif not covered(box, landing[2]):
            outside.append(f"{net} ({state} at {x / units:.3f} {y / units:.3f}) reaches past {landing[0]}/{landing[1]}")
    if outside:
        print(f"CHECK m1_vias: FAIL {len(outside)} of {len(changed)} changed V1 vias have M1 outside their pin: "
              + "; ".join(outside[:5]))
        return 1
    print(f"CHECK m1_vias: PASS {len(changed)} V1 vias added or taken off, each with its M1 enclosure inside the "
          "M1 shape of the cell pin that it lands on, so the M1 mask is unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
