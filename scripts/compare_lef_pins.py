#!/usr/bin/env python3
"""Compare the outline and the PIN sections of two LEF abstracts of one block, so that a grade that
takes the slot of another has the same pins, shapes, layers, directions and uses."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")


def read(path):
    lines = Path(path).read_text().splitlines()
    macro = {}
    pins = {}
    name = None
    body = []
    for line in lines:
        words = line.split()
        if name is None:
            match = PIN.match(line)
            if match:
                name, body = match.group(1), []
            elif words[:1] in (["SIZE"], ["ORIGIN"], ["CLASS"], ["FOREIGN"], ["SYMMETRY"]):
                macro[words[0]] = " ".join(words)
            continue
        if words == ["END", name]:
            pins[name] = body
            name = None
        else:
            body.append(" ".join(words))
    if name is not None:
        raise ValueError(f"{path}: PIN {name} has no END")
    if not pins:
        raise ValueError(f"{path}: no PIN section")
    return macro, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract whose slot is taken")
    parser.add_argument("candidate")
    parser.add_argument("--name", default="lef_pins")
    options = parser.parse_args()
    try:
        reference_macro, reference = read(options.reference)
        candidate_macro, candidate = read(options.candidate)
    except (OSError, ValueError) as error:
        print(f"CHECK {options.name}: FAIL cannot run: {error}")
        return 2

    faults = []
    for key in sorted(set(reference_macro) | set(candidate_macro)):
        if reference_macro.get(key) != candidate_macro.get(key):
            faults.append(f"{key}: {reference_macro.get(key)} against {candidate_macro.get(key)}")
    for name in sorted(set(reference) - set(candidate)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(candidate) - set(reference)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(reference) & set(candidate)):
        if reference[name] != candidate[name]:
            changed = [line for line in candidate[name] if line not in reference[name]][:2]
            faults.append(f"pin {name} differs: {'; '.join(changed) or 'lines removed'}")
    for fault in faults[:20]:
        print(f"lef_pins: {fault}")
    if faults:
        print(f"CHECK {options.name}: FAIL {len(faults)} differences in {len(reference)} pins")
        return 1
    print(f"CHECK {options.name}: PASS {len(reference)} pins and the outline as in {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
