#!/usr/bin/env python3
"""Sort the hold-repair delay cells of a layout by the pins that they delay, from its DEF."""

import argparse
import collections
import re
import sys

MACROS = ("fakeram7_128x64", "fakeregfile_64x64")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    nets[current] = []
                if current is not None and "+ ROUTED" not in line and not words[0] in ("NEW", "+"):
                    for match in pin.finditer(line):
                        nets[current].append((match.group(1).replace("\\", ""), match.group(2)))
                if line.rstrip().endswith(";"):
                    current = None
    return masters, nets


def detail_parts(source, sinks, masters, nets, net_of, driver):
    """The parts of the detail that one chain counts in: the input bus that it starts at, the clock gate of each
    memory that it ends at, pt_out, a list's head registers, or any other list-table register."""
    parts = set()
    if source and source[0] == "PIN":
        parts.add(f"from {source[1].split('[')[0]}")
    for inst, pin in sinks:
        if inst == "PIN":
            if pin.startswith("pt_out"):
                parts.add("pt_out")
        elif masters.get(inst, "").startswith(MACROS):
            buffer = driver(net_of.get((inst, "clk"), ""))
            gate = driver(net_of.get((buffer[0], "A"), "")) if buffer else None
            parts.add(f"memory gate {gate[0] if gate else 'none'}")
        elif inst.startswith("u_list_table.") and pin != "SI":
            if re.match(r"u_list_table\.g_list\[[0-9]+\]\.head_", inst):
                parts.add("list head register")
            else:
                parts.add("other list-table register")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="instance name of the hold repair's cells")
    parser.add_argument("--detail", action="store_true",
                        help="also count the chains from each input bus, and those that end at each memory clock gate's macros, "
                             "at pt_out, at a list's head registers and at every other list-table register; a chain "
                             "counts at each that it reaches")
    options = parser.parse_args()
    masters, nets = read_def(options.def_file)

    holds = {name for name in masters if re.fullmatch(rf"{options.prefix}[0-9]+", name)}
    if not holds:
        print(f"hold_cells: no instance named {options.prefix}N in {options.def_file}")
        return 1

    # net of each pin, and the loads of each net
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def loads(net):
        return [(inst, pin) for inst, pin in nets[net] if not (inst in holds and pin == "Y")
                and not (inst != "PIN" and pin in ("Y", "Q", "QN", "GCLK", "QA", "QB"))
                and not (inst != "PIN" and masters.get(inst, "").startswith(MACROS) and pin.startswith("r"))]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK") or (masters.get(inst, "").startswith(MACROS) and pin.startswith("r")):
                return inst, pin
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return inst, pin
        return None

    # chains: a hold cell whose input is driven by no hold cell starts one
    classes = collections.Counter()
    cells_by_class = collections.Counter()
    detail_chains = collections.Counter()
    detail_cells = collections.Counter()
    examples = {}
    seen = set()
    for start in sorted(holds):
        source_net = net_of.get((start, "A"))
        if source_net is None:
            continue
        source = driver(source_net)
        if source and source[0] in holds:
            continue
        # walk the tree of hold cells below this one
        members = []
        sinks = []
        stack = [start]
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            members.append(cell)
            out = net_of.get((cell, "Y"))
            if out is None:
                continue
            for inst, pin in loads(out):
                if inst in holds:
                    stack.append(inst)
                else:
                    sinks.append((inst, pin))

        # a buffer beside an input pin counts as its port
        if source and re.fullmatch(r"(input|port)_buffer_[0-9]+", source[0]):
            pin_side = driver(net_of.get((source[0], "A"), ""))
            if pin_side and pin_side[0] == "PIN":
                source = pin_side
        if source is None:
            origin = "undriven"
        elif source[0] == "PIN":
            origin = "input port"
        elif masters.get(source[0], "").startswith(MACROS):
            origin = "memory output"
        elif masters.get(source[0], "").startswith("SDFH"):
            origin = "register"
        else:
            origin = "logic"
        kinds = set()
        for inst, pin in sinks:
            master = masters.get(inst, "")
            if inst == "PIN":
                kinds.add("output port")
            elif master.startswith(MACROS):
                kinds.add("memory input")
            elif master.startswith("SDFH") and pin == "SI":
                kinds.add("scan input")
            elif master.startswith("SDFH"):
                kinds.add("register data")
            elif master.startswith("ICG"):
                kinds.add("clock gate")
            else:
                kinds.add("logic")
        for kind in ("memory input", "scan input", "clock gate", "output port", "register data", "logic"):
            if kind in kinds:
                break
        else:
            kind = "no load"
        key = f"{origin} to {kind}"
        if kind == "register data" and origin == "input port":
            key = "input port to register data"
        classes[key] += 1
        cells_by_class[key] += len(members)
        examples.setdefault(key, (start, source, sinks[:1]))
        if options.detail:
            for part in detail_parts(source, sinks, masters, nets, net_of, driver):
                detail_chains[part] += 1
                detail_cells[part] += len(members)

    unplaced = holds - seen
    print(f"hold_cells: {len(holds)} delay cells of the hold repair in {options.def_file}")
    print(f"{'class':42s} {'chains':>7s} {'cells':>7s}")
    for key, cells in cells_by_class.most_common():
        print(f"{key:42s} {classes[key]:7d} {cells:7d}")
    for key in cells_by_class:
        start, source, sinks = examples[key]
        print(f"example {key}: {source} -> {start} ... -> {sinks}")
    if options.detail:
        print(f"{'chains from or to':42s} {'chains':>7s} {'cells':>7s}")
        for part in sorted(detail_cells):
            print(f"{part:42s} {detail_chains[part]:7d} {detail_cells[part]:7d}")
    if unplaced:
        print(f"hold_cells: {len(unplaced)} cells were not reached from a chain start, first {sorted(unplaced)[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
