#!/usr/bin/env python3
"""Write or check the spare map: each cluster of spare cells, where it stands, and its flip-flop's clock and chain."""

import argparse
import collections
import re
import sys

ROLES = ("flop", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "aoi22", "oai22", "xor2", "buf",
         "tie_high", "tie_low")
CLOCK_INPUTS = ("A", "CLK")


def read_def(path):
    components = {}
    nets = {}
    units = 1000
    section = None
    current = None
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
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
                place = (int(match.group(1)) / units, int(match.group(2)) / units) if match else None
                components[words[1].replace("\\", "")] = (words[2], place)
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    nets[current] = []
                if current is not None and "+ ROUTED" not in line and words[0] not in ("NEW", "+"):
                    for match in pin.finditer(line):
                        nets[current].append((match.group(1).replace("\\", ""), match.group(2)))
                if line.rstrip().endswith(";"):
                    current = None
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="scan chain listing of the layout")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="write the map here")
    group.add_argument("--check", help="compare with this committed map")
    parser.add_argument("--places", help="also list each cluster's middle here, to mark them on a picture")
    options = parser.parse_args()

    components, nets = read_def(options.def_file)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def clock_of(inst):
        """The clock port that reaches a clock pin, through the buffers and gates of the tree."""
        net = net_of.get((inst, "CLK"))
        for _ in range(40):
            if net is None:
                return None
            pins = nets[net]
            for name, pin in pins:
                if name == "PIN":
                    return pin
            drivers = [(name, pin) for name, pin in pins if name != "PIN" and pin in ("Y", "GCLK")]
            if not drivers:
                return None
            name = drivers[0][0]
            net = next((net_of[(name, pin)] for pin in CLOCK_INPUTS if (name, pin) in net_of), None)
        return None

    chain_of = {}
    with open(options.chains) as listing:
        next(listing)
        for line in listing:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            chain_of[instance.replace("\\", "")] = (int(chain), int(position), clock)

    clusters = collections.defaultdict(dict)
    for name, (master, place) in components.items():
        match = re.fullmatch(r"(spare_[0-9]+)_(\w+)", name)
        if match and match.group(2) in ROLES:
            clusters[match.group(1)][match.group(2)] = (master, place)

    faults = []
    rows = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        missing = [role for role in ROLES if role not in cells]
        if missing:
            faults.append(f"{cluster} lacks {', '.join(missing)}")
            continue
        xs = [place[0] for master, place in cells.values()]
        ys = [place[1] for master, place in cells.values()]
        flop = f"{cluster}_flop"
        clock = clock_of(flop)
        if clock is None:
            faults.append(f"{cluster}: the flip-flop's clock pin reaches no clock port")
            clock = "none"
        chain = chain_of.get(flop)
        if chain is None:
            faults.append(f"{cluster}: the flip-flop is in no scan chain")
            chain = (-1, -1, "none")
        elif chain[2] != clock:
            faults.append(f"{cluster}: the flip-flop is on {clock} and in chain {chain[0]} of {chain[2]}")
        used = sorted(role for role in ROLES if role not in ("tie_high", "tie_low", "flop")
                      and any(net_of.get((f"{cluster}_{role}", pin)) not in (f"{cluster}_high", f"{cluster}_low", None)
                              for pin in ("A", "B", "A1", "A2", "B1", "B2")))
        rows.append((cluster, min(xs), min(ys), max(xs), max(ys), clock, chain[0], chain[1], ", ".join(used) or "none"))

    lines = [
        ".. generated by scripts/spare_map.py from the final DEF; do not edit",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Cluster",
        "     - Cells from (um)",
        "     - to (um)",
        "     - Flip-flop clock",
        "     - Chain, position",
        "     - Gates in use",
    ]
    for cluster, x0, y0, x1, y1, clock, chain, position, used in rows:
        lines += [
            f"   * - ``{cluster}``",
            f"     - {x0:.3f}, {y0:.3f}",
            f"     - {x1:.3f}, {y1:.3f}",
            f"     - ``{clock}``",
            f"     - {chain}, {position}",
            f"     - {used}",
        ]
    lines += ["", f"{len(rows)} clusters of {len(ROLES)} cells, {sum(1 for row in rows if row[5] == 'clk_core')} "
              f"with the flip-flop on ``clk_core`` and {sum(1 for row in rows if row[5] == 'clk_fab')} on ``clk_fab``.", ""]
    text = "\n".join(lines)

    if options.places:
        with open(options.places, "w") as places:
            places.write(f"spare clusters: {len(rows)}\n")
            for cluster, x0, y0, x1, y1, clock, chain, position, used in rows:
                places.write(f"  {cluster} {clock} at {(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}\n")

    for fault in faults:
        print(f"spare_map: FAIL {fault}")
    if options.out:
        with open(options.out, "w") as out:
            out.write(text)
        print(f"spare_map: {len(rows)} clusters written to {options.out}")
        return 1 if faults else 0
    committed = open(options.check).read()
    if committed != text:
        print(f"spare_map: FAIL {options.check} is not the map of {options.def_file}")
        return 1
    if faults:
        return 1
    print(f"CHECK spare_map: PASS {len(rows)} clusters as in {options.check}, every flip-flop on its clock and in a chain of it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
