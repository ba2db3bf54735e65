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
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif pin is not None and words[0] == "RECT":
                    macros[name]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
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
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])
