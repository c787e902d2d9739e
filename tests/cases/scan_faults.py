#!/usr/bin/env python3
"""Write a copy of a scan netlist with one chain broken, two flops of one chain swapped, or one flop
on the other clock."""

import argparse
import re
import sys


def read_chain(path, chain):
    members = []
    with open(path) as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain:
                members.append(fields[3])
    return members


def block(text, name):
    # an instance from its name to the closing ");"
    start = text.find("\\" + name + " ")
    if start < 0:
        start = re.search(rf"\b{re.escape(name)}\s*\(", text).start()
    return start, text.index(");", start) + 2


def connection(text, name, pin):
    start, end = block(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1), match.group(1)


def scan_input(text, name):
    return connection(text, name, "SI")


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["broken", "swapped", "clock"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    options = parser.parse_args()
    text = open(options.netlist).read()

    if options.fault == "broken":
        # chain 5 cut after position 400: the next flop shifts in a constant
        members = read_chain(options.chains, 5)
        start, end, _ = scan_input(text, members[401])
        text = replace(text, [(start, end, "1'b0")])
    elif options.fault == "clock":
        # chain 14, position 300 clocked by clk_fab
        members = read_chain(options.chains, 14)
        start, end, _ = connection(text, members[300], "CLK")
        text = replace(text, [(start, end, "clk_fab")])
    else:
        # chain 3, positions 100 and 200 exchanged: each takes the other's scan input,
        # and their successors follow, so the chain keeps its length
        members = read_chain(options.chains, 3)
        first, second = members[100], members[200]
        edits = []
        for a, b in ((first, second), (members[101], members[201])):
            a_start, a_end, a_net = scan_input(text, a)
            b_start, b_end, b_net = scan_input(text, b)
            edits += [(a_start, a_end, b_net), (b_start, b_end, a_net)]
        text = replace(text, edits)

    open(options.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
