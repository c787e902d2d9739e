#!/usr/bin/env python3
"""Write the design description of the ECO: the frozen one with its RTL, bench and model taken from the
patched copy."""

import json
import sys

source, target, root = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/")
design = json.load(open(source))
patched = ("rtl/", "tb/", "model/")


def moved(path):
    return f"{root}/{path}" if path.startswith(patched) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
