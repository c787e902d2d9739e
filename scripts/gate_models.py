#!/usr/bin/env python3
"""Write simulation models for the standard cells of a netlist, from the platform's Verilog."""

import argparse
import os
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL|SRAM))\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.MULTILINE | re.DOTALL)
PLATFORM_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


def write_models(netlists, output, models=PLATFORM_MODELS, exclude=()):
    used = set()
    for netlist in netlists:
        used.update(CELL.findall(Path(netlist).read_text()))
    used -= set(exclude)

    # The platform ships RVT models only. LVT and SLVT cells share their function,
    # so each model is copied under the other names.
    bodies = {}
    primitives = {}
    sources = sorted(Path(models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise ValueError(f"no cell models in {models}")
    for source in sources:
        text = source.read_text()
        for match in MODULE.finditer(text):
            bodies.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    lines = ["`timescale 1ns/1ps", "`celldefine"]
    missing = []
    for cell in sorted(used):
        base = re.match(r"(\w+)_ASAP7_75t_\w+$", cell).group(1)
        if base not in bodies:
            missing.append(cell)
            continue
        lines.append(bodies[base].replace(f"{base}_ASAP7_75t_R", cell, 1))
    if missing:
        raise ValueError(f"no model for {', '.join(missing)}")
    lines.append("`endcelldefine")
    lines.extend(primitives.values())
    Path(output).write_text("\n\n".join(lines) + "\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--models", default=PLATFORM_MODELS)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    try:
        count = write_models(options.netlists, options.output, options.models)
    except (OSError, ValueError) as error:
        print(f"gate_models: {error}", file=sys.stderr)
        return 2
    print(f"gate_models: {count} cells into {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
