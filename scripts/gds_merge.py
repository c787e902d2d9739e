#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the layouts of the kit's cells, kept as instances."""

import argparse
import os
import re
import sys

import klayout.db as db

# datatypes of the platform's layer map
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes relative LEF paths from the DEF's folder, so they are made absolute.
    lefs = [os.path.abspath(path) for path in args.lef]
    for path in lefs + args.gds + [args.def_file, args.tech]:
        if not os.path.isfile(path):
            print(f"gds_merge: {path} does not exist", file=sys.stderr)
            return 1
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_merge: {args.def_file} has no cell {args.top}", file=sys.stderr)
        return 1

    # The DEF reader draws each cell from its LEF. These drawings are dropped, and the cells take
    # their layouts from the kit's GDS below. Vias of the routing stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Port shapes come on the pin datatype only. They are drawn metal in the database, so the deck
    # and the trace to each port must see them on the drawn datatype too.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = merged.layer(info.layer, DRAWN_DATATYPE)
        shapes = merged_top.shapes(index)
        copied += shapes.size()
        merged_top.shapes(drawn).insert(shapes)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty += 1
                print(f"gds_merge: {cell.name} has no layout and stays an empty outline")
            else:
                print(f"gds_merge: {cell.name} has no layout in the given GDS", file=sys.stderr)
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds_merge: {cell.name} is placed nowhere", file=sys.stderr)
            errors += 1
    if errors:
        return 1

    # Without dates the same layout streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"gds_merge: {args.out}, {instances} instances of {merged.cells() - 1} cells, "
          f"{empty} without layout, {copied} port shapes copied to the drawn datatype")
    return 0


if __name__ == "__main__":
    sys.exit(main())
