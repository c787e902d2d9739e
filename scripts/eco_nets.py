#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given functions of its registers and ports, nearest first."""

import argparse
import math
import re
import sys
import tomllib

SEQUENTIAL = ("SDFH", "DFF", "ICG", "DLL", "DHL", "fake")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def read_functions(paths):
    """Output pin functions of each cell, from the Liberty files, as Python expressions over input pins."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    text = re.sub(r"\b0\b", "ZERO", text)
                    functions.setdefault(cell, {})[pin] = text
    return functions


def read_netlist(path):
    """Instances with their cell and pin nets, from a flat Verilog netlist."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\\?\S+?)\s*;", text, re.M))
    return instances, ports


def read_locations(path):
    """Placed origin of each component, in DEF units, and the units."""
    locations = {}
    units = 1000
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signals", required=True, help="TOML file of [[signal]] name and function")
    parser.add_argument("--near", required=True, help="instance, or its name up to the cell suffix, that the search centres on")
    parser.add_argument("--radius", type=float, default=40.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    instances, ports = read_netlist(options.netlist)
    locations = read_locations(options.def_file)
    signals = tomllib.load(open(options.signals, "rb"))["signal"]

    # driver of every net
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, cell, pin)

    # register outputs by register name, without the suffix that synthesis gives the cell
    register_out = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDFH") and "QN" in pins:
            register_out[name.split("$")[0].replace("\\", "")] = pins["QN"]

    # Each signal is compared over its full truth table: leaf k of n takes the k-th column of all 2**n
    # input combinations, so that a rare function, such as one address decode, is not taken for another.
    largest = 20

    def is_leaf(net):
        if net not in driver:
            return True
        return functions.get(driver[net][1]) is None or driver[net][1].startswith(SEQUENTIAL)

    def cone_leaves(net, depth, seen):
        if net in seen:
            return seen[net]
        if is_leaf(net):
            seen[net] = {net}
            return seen[net]
        if depth == 0:
            seen[net] = None
            return None
        name, cell, pin = driver[net]
        leaves = set()
        for input_pin, input_net in instances[name][1].items():
            if input_pin in OUTPUTS:
                continue
            below = cone_leaves(input_net, depth - 1, seen)
            if below is None:
                seen[net] = None
                return None
            leaves |= below
        seen[net] = leaves
        return leaves

    masks = [0]

    def evaluate(net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        name, cell, pin = driver[net]
        inputs = {p: evaluate(n, values, memo) for p, n in instances[name][1].items() if p not in OUTPUTS}
        value = eval(functions[cell][pin], {"MASK": masks[0], "ZERO": 0}, inputs) & masks[0]
        memo[net] = value
        return value

    centre = [place for name, place in locations.items() if name == options.near or name.split("$")[0] == options.near]
    if len(centre) != 1:
        print(f"eco_nets: FAIL {len(centre)} instances named {options.near}")
        return 1
    near_x, near_y = centre[0]
    candidates = []
    for net, (name, cell, pin) in driver.items():
        place = locations.get(name)
        if place is None or cell.startswith(SEQUENTIAL) or cell not in functions:
            continue
        distance = math.hypot(place[0] - near_x, place[1] - near_y)
        if distance <= options.radius:
            candidates.append((distance, net, name, cell))
    # register outputs are candidates too, as their inverse
    for register, net in register_out.items():
        place = locations.get(driver[net][0])
        if place is not None:
            candidates.append((math.hypot(place[0] - near_x, place[1] - near_y), net, driver[net][0], driver[net][1]))
    candidates.sort()

    status = 0
    with open(options.out, "w") as listing:
        listing.write("signal\tnet\tpolarity\tdriver\tcell\tdistance_um\n")
        for signal in signals:
            support = {}

            def register(name):
                if name not in register_out:
                    raise SystemExit(f"eco_nets: no register {name} for {signal['name']}")
                support[register_out[name]] = None
                return f"(~v[{register_out[name]!r}] & MASK)"

            def port(name):
                support[name] = None
                return f"v[{name!r}]"

            expression = re.sub(r"Q\(([^)]+)\)", lambda match: register(match.group(1).strip()), signal["function"])
            expression = re.sub(r"P\(([^)]+)\)", lambda match: port(match.group(1).strip()), expression)
            if len(support) > largest:
                raise SystemExit(f"eco_nets: {signal['name']} depends on {len(support)} signals, over {largest}")
            rows = 1 << len(support)
            mask = (1 << rows) - 1
            values = {}
            for index, leaf in enumerate(support):
                block = (1 << (1 << index)) - 1
                pattern = 0
                for start in range(1 << index, rows, 2 << index):
                    pattern |= block << start
                values[leaf] = pattern
            wanted = eval(expression, {"MASK": mask}, {"v": values}) & mask
            masks[0] = mask
            found = []
            seen = {}
            for distance, net, name, cell in candidates:
                leaves = cone_leaves(net, 12, seen)
                if leaves is None or not leaves or not leaves <= set(support):
                    continue
                value = evaluate(net, values, {})
                if value == wanted:
                    found.append((distance, net, "true", name, cell))
                elif value == wanted ^ mask:
                    found.append((distance, net, "inverse", name, cell))
            if not found:
                print(f"eco_nets: FAIL no net within {options.radius} um carries {signal['name']}")
                status = 1
                continue
            for distance, net, polarity, name, cell in found[:8]:
                listing.write(f"{signal['name']}\t{net}\t{polarity}\t{name}\t{cell}\t{distance:.1f}\n")
            best = found[0]
            print(f"eco_nets: {signal['name']}: {len(found)} nets, nearest {best[1]} ({best[2]}, {best[4]}, {best[0]:.1f} um)")
    return status


if __name__ == "__main__":
    sys.exit(main())
