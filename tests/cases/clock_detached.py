#!/usr/bin/env python3
"""Write a copy of a clock-tree DEF in which the clock pin of one port register is left unconnected."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_ingress.ready_q$_DFF_P_", help="register behind ing_ready")
    options = parser.parse_args()
    text = open(options.def_file).read()

    name = options.instance.replace("[", "\\[").replace("]", "\\]")
    sink = f"( {name} CLK )"
    nets = text.index("\nNETS ")
    found = text.find(sink, nets)
    if found < 0:
        sys.exit(f"clock_detached: no {sink} in {options.def_file}")
    text = text[:found] + text[found + len(sink):]

    open(options.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
