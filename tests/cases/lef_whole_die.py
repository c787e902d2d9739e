#!/usr/bin/env python3
"""Deliberate test input: the abstract with M1 to M7 obstructed over the whole die, pins included, as
release 1.0 wrote it."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
if not size or not obstruction:
    sys.exit(f"{source}: no SIZE or OBS section")
closed = [f"M{level}" for level in range(1, 8)]
kept = []
layer = None
for line in obstruction.group(1).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    if layer not in closed:
        kept.append(line)
whole = [f"    LAYER {name} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;" for name in closed]
body = "\n".join(whole + kept) + "\n"
open(target, "w").write(text[:obstruction.start(1)] + body + text[obstruction.end(1):])
