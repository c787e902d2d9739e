#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into plain wires.

Their drivers stay in the copy, with nothing reading them.
"""

import re
import sys


def main(arguments):
    if len(arguments) < 4:
        sys.exit("usage: drop_ports.py NETLIST TOP OUTPUT PORT...")
    source, top, target, *ports = arguments
    text = open(source).read()

    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    with open(target, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
