#!/usr/bin/env python3
"""Compare two GDS files of one design layer by layer, as mask data, and check that a metal-only change
draws only on the layers that it may change.

Each layer of either file is flattened and the two are compared by XOR. The layer names come from the
kit's KLayout technology (its LEF/DEF layer map), so that the changeable layers are given by name; a
layer that the map does not name is held like any other. The check fails where a held layer differs,
where no changeable layer differs (the change was not found), or where a file cannot be read."""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(lyt):
    """GDS layer and datatype to name, from the layer map of the technology file."""
    text = open(lyt).read()
    names = {}
    for block in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", block):
            names[(int(layer), int(datatype))] = name
    return names


def flat_region(layout, top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the base, before the change")
    parser.add_argument("--final", required=True, help="GDS after the change")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file, for the layer names")
    parser.add_argument("--changeable", nargs="+", required=True,
                        help="mask names that the change may draw on, such as V1 M2; their pin and label layers too")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.lyt)
    if not names:
        print(f"CHECK masks: FAIL no layer map was read from {args.lyt}")
        return 1
    changeable = set(args.changeable)

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"CHECK masks: FAIL cannot read {path}: {error}")
            return 1
        if len(layout.top_cells()) != 1:
            print(f"CHECK masks: FAIL {path} has {len(layout.top_cells())} top cells, not one")
            return 1
        layouts.append(layout)
    start, final = layouts
    if start.dbu != final.dbu:
        print(f"CHECK masks: FAIL the database units differ ({start.dbu} and {final.dbu})")
        return 1

    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    held_changed = []
    held = 0
    held_masks = []
    began = time.time()
    for layer, datatype in keys:
        name = names.get((layer, datatype), "")
        mask = name.split(".")[0]
        difference = flat_region(start, start.top_cell(), start.find_layer(layer, datatype), store) ^ \
            flat_region(final, final.top_cell(), final.find_layer(layer, datatype), store)
        count = difference.count()
        area = difference.area() * start.dbu * start.dbu
        label = f"{layer}/{datatype}" + (f" {name}" if name else "")
        print(f"masks: {label:16s} {'changeable' if mask in changeable else 'held':10s} "
              f"{count:6d} differences, {area:.4f} um2")
        if mask in changeable:
            if count:
                changed.append(f"{name} {count}")
        else:
            held += 1
            if mask and mask not in held_masks:
                held_masks.append(mask)
            if count:
                held_changed.append(f"{label} ({count} differences, {area:.4f} um2)")

    seconds = time.time() - began
    if held_changed:
        print(f"CHECK masks: FAIL {len(held_changed)} held layers differ: {', '.join(held_changed)}")
        return 1
    if not changed:
        print("CHECK masks: FAIL no changeable layer differs, so the change was not found")
        return 1
    print(f"CHECK masks: PASS {held} held layers unchanged (named: {' '.join(held_masks)}); "
          f"changed: {', '.join(changed)}; {len(keys)} layers compared in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
