#!/usr/bin/env python3
"""Copy a timing model with the late clock-to-output arc of one output made 30 ps slower."""

import re
import sys

SHIFT_PS = 30.0
# an output whose model figure agrees with the flat block, so that the check fails on the edit alone
PIN = "cpl_ready"


def shifted(values):
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group()) + SHIFT_PS:g}", values)


def main(source, target):
    text = open(source).read()
    pin = text.find(f'pin("{PIN}")')
    if pin < 0:
        print(f"liberty_arc_late: {source} has no pin {PIN}", file=sys.stderr)
        return 1

    # the late arc is the timing group without an sdf_cond, the early one has it
    start = pin
    while True:
        start = text.find("timing()", start + 1)
        end = text.find("\n      }\n", start)
        if start < 0 or end < 0 or text.find("\n    }\n", pin) < start:
            print(f"liberty_arc_late: {PIN} has no late timing group in {source}", file=sys.stderr)
            return 1
        if "sdf_cond" not in text[start:end]:
            break

    group = text[start:end]
    edited = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)(\);)',
                    lambda match: match.group(1) + shifted(match.group(2)) + match.group(3), group)
    if edited == group:
        print(f"liberty_arc_late: no cell_rise or cell_fall table in the late arc of {PIN}", file=sys.stderr)
        return 1
    open(target, "w").write(text[:start] + edited + text[end:])
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: liberty_arc_late.py MODEL.lib OUT.lib", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
