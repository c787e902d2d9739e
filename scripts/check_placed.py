#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import re
import sys

# 52% at the first scan netlist, within 3 points either way once placed and repaired
UTILIZATION_BAND = (49.0, 55.0)
HALO_UM = 1.0
# the macro field, 107.88 by 108 um, 14 um from the die's west edge with its middle 3.4 um north of the
# die's, on the 2.16 um grid (y 23.76 um on the 64-list die)
FIELD_SIZE = (107.88, 108.0)
FIELD_WEST_UM = 14.0
FIELD_NORTH_OF_MIDDLE_UM = 3.4
FIELD_SLACK_UM = 0.5
EAST_CORE_X = 122.0
BALANCE = 1.05
CORE_CHAINS = 15
EDGES = [
    ("ing_", "south"), ("ahb_", "south"), ("scan_", "south"), ("clk_", "south"),
    ("rst_", "south"), ("test_mode", "south"), ("egr_", "north"), ("cpl_", "north"),
    ("pt_in", "west"), ("pt_out", "east"),
]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
FIRST_STAGE = re.compile(r"_sync\.stage_q\[0\]")
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    master = {"pins": {}, "size": (0.0, 0.0), "class": ""}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters, sites


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    layout["die"] = numbers[:4]
                elif words[0] == "ROW":
                    layout["rows"].append(line)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(layout, section, body)
                section = None
            else:
                body.append(line)
    return layout


def parse_section(layout, section, body):
    dbu = layout["dbu"]
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = plain(words[1])
        if section == "COMPONENTS":
            status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            layout["components"][name] = {
                "master": words[2],
                "status": status.group(1) if status else "UNPLACED",
                "x": float(status.group(2)) / dbu if status else None,
                "y": float(status.group(3)) / dbu if status else None,
                "orient": status.group(4) if status else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            layout["pins"][name] = {
                "net": plain(re.search(r"\+ NET (\S+)", statement).group(1)),
                "direction": re.search(r"\+ DIRECTION (\w+)", statement).group(1),
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) / dbu if place else None,
                "y": float(place.group(3)) / dbu if place else None,
            }
        elif section == "NETS":
            layout["nets"][name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        elif section == "SPECIALNETS":
            layout["special_layers"].update((name, layer) for layer in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement))


def check(layout, masters, sites, scripts, failures):
    def fail(item, text):
        failures.append(f"{item}: {text}")

    components = layout["components"]
    x0, y0, x1, y1 = (value / layout["dbu"] for value in layout["die"])
    field_y = 2.16 * round(((y0 + y1) / 2 + FIELD_NORTH_OF_MIDDLE_UM - (5 * 21.6 + 4 * 0.096) / 2) / 2.16)
    field = (FIELD_WEST_UM, field_y, FIELD_WEST_UM + FIELD_SIZE[0], field_y + FIELD_SIZE[1])

    # placement
    unplaced = [name for name, comp in components.items() if comp["status"] == "UNPLACED"]
    if unplaced:
        fail("placement", f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

    # utilization over the core, the rows' outline
    core = [None, None, None, None]
    for row in layout["rows"]:
        words = row.split()
        site = sites[words[2]]
        rx, ry, count = float(words[3]) / layout["dbu"], float(words[4]) / layout["dbu"], int(words[7])
        step = float(words[11]) / layout["dbu"]
        core = [min_none(core[0], rx), min_none(core[1], ry),
                max_none(core[2], rx + count * step), max_none(core[3], ry + site)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[comp["master"]]["size"][0] * masters[comp["master"]]["size"][1]
               for comp in components.values() if comp["master"] in masters)
    missing = {comp["master"] for comp in components.values() if comp["master"] not in masters}
    if missing:
        fail("utilization", f"no LEF for {sorted(missing)}")
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core")
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        fail("utilization", f"{utilization:.1f}% lies outside {UTILIZATION_BAND[0]}% to {UTILIZATION_BAND[1]}%")

    # keep-outs around macros
    macros = {name: comp for name, comp in components.items()
              if masters.get(comp["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    for name, comp in macros.items():
        width, height = masters[comp["master"]]["size"]
        if DEF_ORIENT.get(comp["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
    intruders = 0
    for name, comp in components.items():
        if name in macros or comp["x"] is None:
            continue
        width, height = masters[comp["master"]]["size"]
        for box in boxes.values():
            if (comp["x"] < box[2] + HALO_UM and comp["x"] + width > box[0] - HALO_UM and
                    comp["y"] < box[3] + HALO_UM and comp["y"] + height > box[1] - HALO_UM):
                intruders += 1
                if intruders <= 5:
                    fail("keep-out", f"{name} lies within {HALO_UM} um of a macro")
    for setting in ("macro_halo_x", "macro_halo_y"):
        value = re.search(rf"set {setting} ([0-9.]+)", scripts)
        if not value or float(value.group(1)) < HALO_UM:
            fail("keep-out", f"the flow's {setting} is not at least {HALO_UM} um")

    # macro field, banks and orientation
    columns = {}
    for name, comp in macros.items():
        if comp["master"] == "fakeregfile_64x64":
            if boxes[name][0] < EAST_CORE_X:
                fail("macros", f"the next-pointer macro {name} is not in the east core")
            continue
        found = re.search(r"g_bank\[(\d)\]\.g_(slice|hdr)\[(\d)\]", name)
        if not found:
            fail("macros", f"{name} is no buffer macro")
            continue
        bank, kind, index = int(found.group(1)), found.group(2), int(found.group(3))
        channel = index // 4 + 1 if kind == "slice" else index + 1
        want = "MY" if bank == 0 else "R0"
        if DEF_ORIENT.get(comp["orient"]) != want:
            fail("macros", f"{name} is {DEF_ORIENT.get(comp['orient'])}, bank {bank} wants {want}")
        box = boxes[name]
        if (box[0] < field[0] - FIELD_SLACK_UM or box[1] < field[1] - FIELD_SLACK_UM or
                box[2] > field[2] + FIELD_SLACK_UM or box[3] > field[3] + FIELD_SLACK_UM):
            fail("macros", f"{name} lies outside the macro field")
        columns.setdefault((channel, bank), set()).add(round(box[0], 3))
    if len([name for name, comp in macros.items() if comp["master"] == "fakeram7_128x64"]) != 20:
        fail("macros", "the layout does not hold 20 buffer macros")
    for channel in (1, 2):
        west, east = columns.get((channel, 0), set()), columns.get((channel, 1), set())
        if len(west) != 1 or len(east) != 1:
            fail("macros", f"channel {channel} does not have one column for each bank")
        elif min(west) >= min(east):
            fail("macros", f"bank 0 of channel {channel} is not west of bank 1")

    # pin sides
    pins = layout["pins"]
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = ("south" if pin["y"] <= y0 + 0.5 else "north" if pin["y"] >= y1 - 0.5 else
                "west" if pin["x"] <= x0 + 0.5 else "east" if pin["x"] >= x1 - 0.5 else "inside")
        want = [side for prefix, side in EDGES if name.startswith(prefix)]
        if not want:
            fail("pins", f"{name} has no edge in the plan")
        elif edge != want[0]:
            fail("pins", f"{name} is on the {edge} edge, the plan puts it on the {want[0]}")
        if pin["layer"] not in SIGNAL_LAYERS:
            fail("pins", f"{name} is on {pin['layer']}, outside the signal layers")
        if name.startswith("pt_"):
            if pin["layer"] not in ("M4", "M6"):
                fail("pins", f"{name} is on {pin['layer']}, not M4 or M6")
            if not field[1] - FIELD_SLACK_UM <= pin["y"] <= field[3] + FIELD_SLACK_UM:
                fail("pins", f"{name} lies outside the macro field's height")
    for name, pin in pins.items():
        if name.startswith("pt_in["):
            partner = pins.get("pt_out" + name[5:])
            if partner is None or abs(partner["y"] - pin["y"]) > 0.001:
                fail("pins", f"pt_out{name[5:]} is not level with {name}")

    # routing layers
    signal = re.findall(r"set_routing_layers -signal (M\d)-(M\d)", scripts)
    if not signal:
        fail("layers", "the flow sets no signal routing layers")
    if ("M2", "M7") not in signal:
        fail("layers", "the flow never routes signals on M2 to M7")
    for low, high in signal:
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            fail("layers", f"the flow routes signals on {low} to {high}, beyond M2 to M7")
    for low, high in re.findall(r"set_routing_layers .*-clock (M\d)-(M\d)", scripts):
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            fail("layers", f"the flow routes clocks on {low} to {high}, beyond M2 to M7")
    for net, layer in layout["special_layers"]:
        if layer in POWER_ONLY_LAYERS and net not in ("VDD", "VSS"):
            fail("layers", f"special net {net} uses {layer}")
    for layer in POWER_ONLY_LAYERS:
        if (("VDD", layer) not in layout["special_layers"] or ("VSS", layer) not in layout["special_layers"]):
            fail("layers", f"the grid has no VDD and VSS straps on {layer}")

    check_chains(layout, masters, fail)


def min_none(a, b):
    return b if a is None else min(a, b)


def max_none(a, b):
    return b if a is None else max(a, b)


def check_chains(layout, masters, fail):
    components = layout["components"]
    pins = layout["pins"]
    drivers = {}
    loads = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                outward = pins.get(plain(pin), {}).get("direction") == "INPUT"
            else:
                master = masters.get(components.get(inst, {}).get("master"), {})
                outward = master.get("pins", {}).get(pin) == "OUTPUT"
            if outward:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, members in layout["nets"].items():
        for member in members:
            net_of[member] = net

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return plain(pin)
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    flops = {name for name, comp in components.items() if comp["master"].startswith("SDFH")}
    plain_flops = [name for name, comp in components.items() if comp["master"].startswith(("DFF", "SDFL"))]
    if plain_flops:
        fail("scan", f"{len(plain_flops)} flip-flops are not scan flops, first {plain_flops[0]}")
    clocks = {name: clock_of(name) for name in flops}
    unclocked = [name for name, clock in clocks.items() if clock not in ("clk_core", "clk_fab")]
    if unclocked:
        fail("scan", f"{len(unclocked)} scan flops reach neither clock port, first {unclocked[0]}")

    # Repairs may buffer a scan connection, so a link is followed through buffers and inverters.
    def reached(net):
        found = []
        todo = [net]
        visited = set()
        while todo:
            net = todo.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN" or pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and components[inst]["master"].startswith(("BUF", "INV", "HB")):
                    todo.append(net_of.get((inst, "Y")))
        return found

    seen = set()
    sizes = {}
    for chain in range(16):
        port = f"scan_in[{chain}]"
        if port not in pins:
            fail("scan", f"there is no port {port}")
            continue
        net = pins[port]["net"]
        members = []
        ended = None
        for _ in range(len(flops) + 1):
            links = reached(net)
            follow = [inst for inst, pin in links if pin == "SI"]
            outputs = [pin for inst, pin in links if inst == "PIN" and pin.startswith("scan_out")]
            if outputs:
                ended = outputs[0]
                break
            if len(follow) != 1:
                fail("scan", f"chain {chain} breaks after {len(members)} flops: {len(follow)} scan inputs follow")
                break
            inst = follow[0]
            if inst in seen:
                fail("scan", f"{inst} is stitched twice")
                break
            seen.add(inst)
            members.append(inst)
            net = net_of.get((inst, "QN"))
        if ended is None:
            continue
        if ended != f"scan_out[{chain}]":
            fail("scan", f"chain {chain} ends at {ended}")
        sizes[chain] = len(members)
        domains = {clocks.get(inst) for inst in members}
        if len(domains) > 1:
            fail("scan", f"chain {chain} mixes {sorted(str(domain) for domain in domains)}")
        want = "clk_fab" if chain == 15 else "clk_core"
        if members and domains != {want}:
            fail("scan", f"chain {chain} holds {sorted(str(domain) for domain in domains)} flops, not {want}")
        if members and FIRST_STAGE.search(members[-1]):
            fail("scan", f"chain {chain} ends on the synchronizer first stage {members[-1]}")
        print(f"chain {chain:2d}: {len(members)} flops on {want}")
    left = flops - seen
    if left:
        fail("scan", f"{len(left)} scan flops are in no chain, first {sorted(left)[0]}")
    core_sizes = [sizes[chain] for chain in range(CORE_CHAINS) if chain in sizes]
    if len(core_sizes) == CORE_CHAINS and max(core_sizes) > BALANCE * min(core_sizes):
        fail("scan", f"chains 0 to 14 run from {min(core_sizes)} to {max(core_sizes)} flops, over 5% apart")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/place/oaken_ha.def")
    parser.add_argument("--lef", nargs="*", default=sorted(glob.glob("build/kit/lef/*.lef")))
    parser.add_argument("--flow", nargs="*", default=sorted(glob.glob("flow/*.tcl")))
    args = parser.parse_args()
    if not args.lef or not args.flow:
        print("check_placed: no LEF or flow scripts found", file=sys.stderr)
        return 2
    for path in [args.def_file] + args.lef + args.flow:
        try:
            open(path).close()
        except OSError as error:
            print(f"check_placed: cannot read {path}: {error}", file=sys.stderr)
            return 2
    masters, sites = read_lef(args.lef)
    layout = read_def(args.def_file)
    scripts = "".join(open(path).read() for path in args.flow)
    failures = []
    check(layout, masters, sites, scripts, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_placed: " + ("FAIL" if failures else "PASS") + f" ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
