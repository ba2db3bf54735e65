import gzip
import re


class ParseError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF SIZES AND PINS

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "origin": (0.0, 0.0), "pins": {}, "pin_shapes": {},
                                    "pin_info": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "ORIGIN" and pin is None:
                    macros[name]["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                    macros[name]["pin_shapes"][pin] = []
                    macros[name]["pin_info"][pin] = {"direction": None, "use": None}
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    macros[name]["pin_info"][pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif pin is not None and words[0] == "RECT":
                    box = tuple(float(w) for w in words[1:5])
                    macros[name]["pins"][pin].append(box)
                    macros[name]["pin_shapes"][pin].append((layer, box))
    return macros


# DEF

def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "rows": []}
    with open_text(path) as handle:
        text = handle.read()

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    design["units"] = units

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if match:
        design["die"] = tuple(int(v) / units for v in match.groups())

    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append({
            "name": row.group(1),
            "x": int(row.group(3)) / units,
            "y": int(row.group(4)) / units,
            "count": int(row.group(6)),
            "step": int(row.group(8)) / units,
        })

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    expected = int(section.group(1))
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: unparsed component statement: {statement.strip()[:80]}")
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                component["status"] = keyword
                component["x"] = int(words[index + 2]) / units
                component["y"] = int(words[index + 3]) / units
                component["orient"] = words[index + 5]
        if "UNPLACED" in words:
            component["status"] = "UNPLACED"
        design["components"][words[1]] = component
    if len(design["components"]) != expected:
        raise ParseError(f"{path}: {len(design['components'])} components read, {expected} declared")

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path}: no PINS section")
    expected = int(section.group(1))
    for statement in section.group(2).split(";"):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: unparsed pin statement: {statement.strip()[:80]}")
        pin = {"layer": None, "x": None, "y": None, "direction": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and pin["x"] is None:
                pin["x"] = int(words[index + 2]) / units
                pin["y"] = int(words[index + 3]) / units
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][words[1]] = pin
    if len(design["pins"]) != expected:
        raise ParseError(f"{path}: {len(design['pins'])} pins read, {expected} declared")
    return design


def footprint(component, macros):
    size = macros[component["master"]]["size"]
    width, height = size
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def placed_box(box, component, macros):
    """A box in the master's frame moved to the component's place in the DEF."""
    width, height = macros[component["master"]]["size"]
    orient = component["orient"]
    turned = orient_box(box, orient)
    outline = orient_box((0.0, 0.0, width, height), orient)
    dx = component["x"] - outline[0]
    dy = component["y"] - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


# LEF LAYERS AND VIAS

def read_lef_tech(paths):
    layers = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        via_layer = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                    layers.setdefault(layer, {"type": None, "width": None, "level": len(layers)})
                elif words[0] == "VIA" and len(words) >= 2 and layer is None and via is None:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
                    layer = None
                    via = None
                    via_layer = None
                elif layer is not None:
                    if words[0] == "TYPE" and layers[layer]["type"] is None:
                        layers[layer]["type"] = words[1]
                    elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layers[layer]["width"] is None:
                        layers[layer]["width"] = float(words[1])
                elif via is not None:
                    if words[0] == "LAYER":
                        via_layer = words[1]
                    elif words[0] == "RECT":
                        if via_layer is None:
                            raise ParseError(f"{path}: via {via} has a RECT before its LAYER")
                        vias[via].append((via_layer, tuple(float(w) for w in words[1:5])))
    return {"layers": layers, "vias": vias}


def metal_level(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


# DEF ROUTING
# The NETS section of a routed level runs to tens of megabytes, so it is read
# a statement at a time and handed on shape by shape.

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        if orient in ("FN", "FS", "FE", "FW"):
            x = -x
        for _ in range({"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FE": 1, "FS": 2, "FW": 3}[orient]):
            x, y = -y, x
        turned.append((x, y))
    return (min(turned[0][0], turned[1][0]), min(turned[0][1], turned[1][1]),
            max(turned[0][0], turned[1][0]), max(turned[0][1], turned[1][1]))


class RoutingReader:
    def __init__(self, path, tech):
        self.path = path
        self.tech = tech
        self.units = None
        self.vias = {}
        self.rules = {}
        self.declared = {}
        self.counted = {}

    def error(self, text):
        raise ParseError(f"{self.path}: {text}")

    def statements(self):
        section = None
        tokens = []
        with open_text(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS") and len(words) == 3:
                        section = words[0]
                        self.declared[section] = int(words[1])
                        self.counted[section] = 0
                    continue
                if not tokens and words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                for word in words:
                    tokens.append(word)
                    if word == ";":
                        if tokens[0] != "-":
                            self.error(f"unparsed {section} statement: {' '.join(tokens[:8])}")
                        self.counted[section] += 1
                        yield section, tokens
                        tokens = []
        if section is not None or tokens:
            self.error(f"ends inside {section}")
        for section in ("SPECIALNETS", "NETS"):
            if section not in self.declared:
                self.error(f"no {section} section")
        for section, expected in self.declared.items():
            if self.counted[section] != expected:
                self.error(f"{self.counted[section]} {section} statements read, {expected} declared")

    def dbu(self, value):
        return int(round(value * self.units))

    def define_via(self, tokens):
        name = tokens[1]
        shapes = []
        fields = {}
        index = 2
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+":
                self.error(f"via {name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key == "RECT":
                layer = tokens[index]
                x0, y0 = int(tokens[index + 2]), int(tokens[index + 3])
                x1, y1 = int(tokens[index + 6]), int(tokens[index + 7])
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index += 9
            else:
                values = []
                while tokens[index] not in ("+", ";"):
                    values.append(tokens[index])
                    index += 1
                fields[key] = values
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
            origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
            offset = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
            shapes.append((bottom, (origin_x + offset[0] - half_x - bottom_x, origin_y + offset[1] - half_y - bottom_y,
                                    origin_x + offset[0] + half_x + bottom_x, origin_y + offset[1] + half_y + bottom_y)))
            shapes.append((top, (origin_x + offset[2] - half_x - top_x, origin_y + offset[3] - half_y - top_y,
                                 origin_x + offset[2] + half_x + top_x, origin_y + offset[3] + half_y + top_y)))
        if not shapes:
            self.error(f"via {name} has no shapes")
        self.vias[name] = shapes

    def define_rule(self, tokens):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.rules[tokens[1]] = widths

    def via_shapes(self, name, x, y, orient="N"):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.tech["vias"]:
            shapes = [(layer, tuple(self.dbu(v) for v in box)) for layer, box in self.tech["vias"][name]]
            self.vias[name] = shapes
        else:
            self.error(f"unknown via {name}")
        for layer, box in shapes:
            if orient != "N":
                box = orient_box(box, orient)
            yield layer, (x + box[0], y + box[1], x + box[2], y + box[3])

    def default_width(self, layer):
        info = self.tech["layers"].get(layer)
        if info is None or info["width"] is None:
            self.error(f"no width for layer {layer}")
        return self.dbu(info["width"])

    def point(self, tokens, index, previous):
        if tokens[index] != "(":
            self.error(f"expected a point at {' '.join(tokens[index:index + 6])}")
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        return (x, y, extension), index + 1

    def segment(self, first, second, width, special):
        half = width // 2 if width % 2 == 0 else width / 2
        if special:
            start_extension = end_extension = 0
        else:
            start_extension = half if first[2] is None else first[2]
            end_extension = half if second[2] is None else second[2]
        (x0, y0, _), (x1, y1, _) = first, second
        if y0 == y1:
            if x1 < x0:
                x0, x1, start_extension, end_extension = x1, x0, end_extension, start_extension
            return (x0 - start_extension, y0 - half, x1 + end_extension, y0 + half)
        if x0 == x1:
            if y1 < y0:
                y0, y1, start_extension, end_extension = y1, y0, end_extension, start_extension
            return (x0 - half, y0 - start_extension, x0 + half, y1 + end_extension)
        self.error(f"diagonal wire from {first[:2]} to {second[:2]}")

    def routing(self, tokens, index, net, special):
        # One ROUTED, FIXED or COVER block, up to the next net option.
        while True:
            layer = tokens[index]
            index += 1
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = self.rules.get(net["rule"], {}).get(layer) or self.default_width(layer)
            previous = None
            while True:
                token = tokens[index]
                if token == "(":
                    point, index = self.point(tokens, index, previous)
                    if previous is not None:
                        yield layer, self.segment(previous, point, width, special), "wire"
                    previous = point
                elif token == "NEW":
                    index += 1
                    break
                elif token == ";":
                    return index
                elif token == "+":
                    key = tokens[index + 1]
                    if special and key in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                    else:
                        return index
                elif token == "TAPER":
                    width = self.default_width(layer)
                    index += 1
                elif token == "TAPERRULE":
                    width = self.rules.get(tokens[index + 1], {}).get(layer) or self.default_width(layer)
                    index += 2
                elif token in ("STYLE", "MASK"):
                    index += 2
                elif token == "VIRTUAL":
                    previous, index = self.point(tokens, index + 1, previous)
                elif token == "RECT":
                    if previous is None:
                        self.error(f"net {net['name']}: RECT before any point")
                    values = [int(v) for v in tokens[index + 2:index + 6]]
                    x, y = previous[0], previous[1]
                    yield layer, (x + values[0], y + values[1], x + values[2], y + values[3]), "rect"
                    index += 7
                else:
                    if previous is None:
                        self.error(f"net {net['name']}: via {token} before any point")
                    index += 1
                    orient = "N"
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    columns = rows = 1
                    step_x = step_y = 0
                    if tokens[index] == "DO":
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            x = previous[0] + column * step_x
                            y = previous[1] + row * step_y
                            for via_layer, box in self.via_shapes(token, x, y, orient):
                                yield via_layer, box, "via"

    def net_shapes(self, section, tokens):
        special = section == "SPECIALNETS"
        net = {"name": tokens[1], "section": section, "use": "SIGNAL", "rule": None, "connections": []}
        index = 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            net["connections"].append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        if tokens[index] == "MUSTJOIN":
            self.error(f"net {net['name']}: MUSTJOIN is not read")
        # USE and NONDEFAULTRULE come before the routing in the flow's DEF.
        for position in range(index, len(tokens) - 1):
            if tokens[position] == "+" and tokens[position + 1] == "USE":
                net["use"] = tokens[position + 2]
            elif tokens[position] == "+" and tokens[position + 1] == "NONDEFAULTRULE":
                net["rule"] = tokens[position + 2]
        while tokens[index] != ";":
            if tokens[index] != "+":
                self.error(f"net {net['name']}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                routing = self.routing(tokens, index, net, special)
                while True:
                    try:
                        layer, box, kind = next(routing)
                    except StopIteration as stop:
                        index = stop.value
                        break
                    yield net, layer, box, kind
            elif key == "RECT" and special:
                x0, y0, x1, y1 = (int(tokens[index + n]) for n in (2, 3, 6, 7))
                yield net, tokens[index], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect"
                index += 9
            elif key == "POLYGON" and special:
                layer = tokens[index]
                index += 1
                points = []
                previous = None
                while tokens[index] == "(":
                    previous, index = self.point(tokens, index, previous)
                    points.append(previous)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                yield net, layer, (min(xs), min(ys), max(xs), max(ys)), "rect"
            elif key == "VIA" and special:
                name = tokens[index]
                index += 1
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                previous = None
                while tokens[index] == "(":
                    previous, index = self.point(tokens, index, previous)
                    for layer, box in self.via_shapes(name, previous[0], previous[1], orient):
                        yield net, layer, box, "via"
            else:
                while tokens[index] not in ("+", ";"):
                    index += 1

    def shapes(self):
        for section, tokens in self.statements():
            if self.units is None:
                self.error("no UNITS DISTANCE MICRONS before the first section")
            if section == "VIAS":
                self.define_via(tokens)
            elif section == "NONDEFAULTRULES":
                self.define_rule(tokens)
            else:
                yield from self.net_shapes(section, tokens)


def read_routing(path, tech):
    """Yields (net, layer, box, kind) for every routed shape of the DEF's SPECIALNETS
    and NETS, boxes in DEF units. net holds name, section, use and connections."""
    return RoutingReader(path, tech).shapes()
