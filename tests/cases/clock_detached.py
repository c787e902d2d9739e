#!/usr/bin/env python3
"""Write a copy of a clock-tree DEF in which one port register takes its clock straight from the clock port."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_ingress.ready_q$_DFF_P_", help="register behind ing_ready")
    parser.add_argument("--port", default="clk_core")
    options = parser.parse_args()
    text = open(options.def_file).read()

    name = options.instance.replace("[", "\\[").replace("]", "\\]")
    sink = f"( {name} CLK )"
    nets = text.index("\nNETS ")
    found = text.find(sink, nets)
    if found < 0:
        sys.exit(f"clock_bypass: no {sink} in {options.def_file}")
    text = text[:found] + text[found + len(sink):]

    root = re.compile(rf"\( PIN {re.escape(options.port)} \)")
    match = root.search(text, nets)
    if not match:
        sys.exit(f"clock_bypass: no net on PIN {options.port}")
    text = text[:match.end()] + " " + sink + text[match.end():]

    open(options.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
