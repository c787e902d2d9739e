"""Ports and instances of a flat gate netlist, for the checks' testbenches."""

import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    return name.strip().lstrip("\\")


def module_text(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"module {top} is not closed")
    return text[start.start():end]


def ports(text, top):
    """(direction, width, name) of every port of the top module, in declaration order."""
    found = []
    for match in DECLARATION.finditer(module_text(text, top)):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            found.append((match.group(1), width, name.strip()))
    return found


def instances(text, top):
    """Cell, name and pin connections of every instance in the top module."""
    found = {}
    for match in INSTANCE.finditer(module_text(text, top)):
        if match.group(1) in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        found[plain(match.group(2))] = (match.group(1), pins)
    return found


def escaped(name):
    """The name as a Verilog identifier, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "
