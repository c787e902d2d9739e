"""Metal shapes of routed nets in a DEF, with the technology LEF's widths, spacings and vias."""

import re
from collections import defaultdict


class Unreadable(Exception):
    pass


def read_tech(path, dbu):
    """Routing layers {name: (width, [(shape width, spacing)])} and fixed vias {name: [(layer, rect)]}."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"\bTYPE\s+ROUTING\s*;", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
        spacings = [(0.0, float(value)) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)]
        table = re.search(r"\bSPACINGTABLE\b(.*?);", body, re.DOTALL)
        if table:
            for row in re.split(r"\bWIDTH\b", table.group(1))[1:]:
                values = [float(value) for value in row.split()]
                spacings.append((values[0], max(values[1:])))
        if not width or not spacings:
            raise Unreadable(f"{path}: layer {name} has no WIDTH or no spacing")
        steps = sorted((round(shape_width * dbu), round(spacing * dbu)) for shape_width, spacing in spacings)
        layers[name] = (round(float(width.group(1)) * dbu), steps)
    return layers, read_tech_vias(text, dbu)


def spacing_for(steps, width):
    """The spacing that a shape of this width asks, from a layer's (width, spacing) steps."""
    return max(spacing for shape_width, spacing in steps if shape_width <= width)


def read_tech_vias(text, dbu):
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        vias[name] = shapes
    return vias


def read_def_vias(text, path):
    """Vias defined in the DEF {name: [(layer, rect)]}, from rectangles or a via rule's cut array."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    if not section:
        return vias
    for body in section.group(1).split(";"):
        body = body.strip()
        if not body:
            continue
        name = re.match(r"-\s+(\S+)", body)
        if not name:
            raise Unreadable(f"{path}: unparsed via: {body[:80]}")
        shapes = []
        for layer, *corners in re.findall(r"\+\s+RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            x1, y1, x2, y2 = map(int, corners)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        if "VIARULE" in body:
            if re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)\b", body):
                raise Unreadable(f"{path}: via {name.group(1)} has an origin, offset or pattern, which are not read")
            fields = {key: [int(value) for value in values.split()] for key, values in
                      re.findall(r"\+\s+(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL)\s+([-\d\s]+)", body)}
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if not layers or any(key not in fields for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
                raise Unreadable(f"{path}: via {name.group(1)} lacks a field of its rule")
            rows, columns = fields.get("ROWCOL", [1, 1])
            width = columns * fields["CUTSIZE"][0] + (columns - 1) * fields["CUTSPACING"][0]
            height = rows * fields["CUTSIZE"][1] + (rows - 1) * fields["CUTSPACING"][1]
            bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
            for layer, ex, ey in ((layers.group(1), bottom_x, bottom_y), (layers.group(2), 0, 0),
                                  (layers.group(3), top_x, top_y)):
                shapes.append((layer, (-width // 2 - ex, -height // 2 - ey, width - width // 2 + ex,
                                       height - height // 2 + ey)))
        if not shapes:
            raise Unreadable(f"{path}: via {name.group(1)} has no shape that is read")
        vias[name.group(1)] = shapes
    return vias


def net_shapes(text, path, layers, vias, wanted, special):
    """Shapes on the wanted layers of each net of the NETS or SPECIALNETS section {net: [(layer, rect)]}."""
    section_name = "SPECIALNETS" if special else "NETS"
    section = re.search(rf"^{section_name}\s+\d+\s*;(.*?)^END {section_name}", text, re.MULTILINE | re.DOTALL)
    shapes = defaultdict(list)
    if not section:
        return shapes
    rules = {}
    block = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.MULTILINE | re.DOTALL)
    if block:
        for rule, body in re.findall(r"-\s+(\S+)(.*?);", block.group(1), re.DOTALL):
            rules[rule] = {layer: int(width) for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
    for body in re.split(r"^\s*-\s+", section.group(1), flags=re.MULTILINE)[1:]:
        net = body.split()[0]
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", body)
        widths = rules.get(rule.group(1), {}) if rule else {}
        for wiring in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", body)[1:]:
            tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            position = 1
            if special:
                width = int(tokens[1])
                position = 2
            else:
                width = widths.get(layer, layers.get(layer, (0, 0))[0])
            previous = None
            virtual = False
            while position < len(tokens):
                word = tokens[position]
                if word == "(":
                    values = []
                    position += 1
                    while tokens[position] != ")":
                        values.append(tokens[position])
                        position += 1
                    position += 1
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None and layer in wanted and not virtual:
                        half = width // 2
                        shapes[net].append((layer, (min(x, previous[0]) - half, min(y, previous[1]) - half,
                                                    max(x, previous[0]) + half, max(y, previous[1]) + half)))
                    previous = (x, y)
                    virtual = False
                elif word == "RECT":
                    numbers = []
                    position += 1
                    while len(numbers) < 4:
                        if tokens[position] not in ("(", ")"):
                            numbers.append(int(tokens[position]))
                        position += 1
                    while position < len(tokens) and tokens[position] == ")":
                        position += 1
                    dx1, dy1, dx2, dy2 = numbers
                    if layer in wanted and previous is not None:
                        shapes[net].append((layer, (previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                                                    previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2))))
                elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    position += 2
                elif word == "VIRTUAL":
                    virtual = True
                    position += 1
                elif word in ("TAPER", "+"):
                    position += 1
                elif word == ";":
                    break
                elif word in ("DO", "BY", "STEP"):
                    raise Unreadable(f"{path}: net {net} has a via array, which is not read")
                elif previous is not None and (word in vias or re.match(r"^[A-Za-z_]", word)):
                    if word not in vias:
                        raise Unreadable(f"{path}: net {net} uses via {word}, which is not defined")
                    for via_layer, (x1, y1, x2, y2) in vias[word]:
                        if via_layer in wanted:
                            shapes[net].append((via_layer, (previous[0] + x1, previous[1] + y1,
                                                            previous[0] + x2, previous[1] + y2)))
                    position += 1
                else:
                    raise Unreadable(f"{path}: net {net}: unparsed word '{word}'")
    return shapes


def read_def_wires(path, tech_path, wanted):
    """DEF units and the shapes on the wanted layers of every net, special nets included."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    dbu = int(units.group(1))
    layers, vias = read_tech(tech_path, dbu)
    vias.update(read_def_vias(text, path))
    shapes = net_shapes(text, path, layers, vias, wanted, special=False)
    for net, found in net_shapes(text, path, layers, vias, wanted, special=True).items():
        shapes[net].extend(found)
    return dbu, layers, shapes
