#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CELL = "txffe_pll"
SIZE = (52.0, 64.0)
CORE = (8.0, 8.0, 44.0, 56.0)
SIGNALS = {"ref_clk": "input", "clk_out": "output", "lock": "output"} | {f"phase_code[{bit}]": "input" for bit in range(64)}
SUPPLIES = {"VDDA": ("POWER", {"M8", "M9"}), "VSSA": ("GROUND", {"M8", "M9"}), "VDD": ("POWER", {"M8"}), "VSS": ("GROUND", {"M8"})}
PIN_LAYERS = {"M4", "M5"}
OBS_LAYERS = [f"M{n}" for n in range(1, 8)]
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SETUP_NS, HOLD_NS, LOCK_NS = 0.080, 0.020, 0.150
POWER_MW = {"VDDA": 6.0, "VDD": 1.5}
NM = 1000


class Report:
    def __init__(self):
        self.count, self.failed = 0, []

    def expect(self, ok, what):
        self.count += 1
        if not ok:
            self.failed.append(what)
            print(f"FAIL {what}")
        return ok


# LEF

def lef_statements(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return [statement.split() for statement in re.split(r";|\n", text) if statement.strip()]


def read_tech(path):
    layers, grid, name = {}, 0.001, None
    for words in lef_statements(path):
        if words[0] == "MANUFACTURINGGRID":
            grid = float(words[1])
        elif words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers.setdefault(name, {})
        elif name and words[0] in ("DIRECTION", "PITCH", "WIDTH", "OFFSET", "SPACING") and len(words) >= 2 and words[0] not in layers[name]:
            layers[name][words[0]] = words[1] if words[0] == "DIRECTION" else float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
    return layers, grid


def read_tracks(path, layers):
    """The flow's routing tracks replace the tech LEF's offsets and pitches."""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        rule = layers.setdefault(words[1], {})
        axis = "x" if rule.get("DIRECTION") == "VERTICAL" else "y"
        rule["OFFSET"] = float(options[f"-{axis}_offset"])
        rule["PITCH"] = float(options[f"-{axis}_pitch"])


def read_macro(path):
    macro = {"pins": {}, "obs": {}, "site": None}
    inside, pin, port, layer, in_obs = False, None, None, None, False
    for words in lef_statements(path):
        key = words[0]
        if key == "MACRO":
            inside = words[1] == CELL
            macro["found"] = macro.get("found") or inside
        elif not inside:
            continue
        elif key == "END" and len(words) == 2 and words[1] == CELL:
            inside = False
        elif key == "CLASS" and not pin:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "SITE":
            macro["site"] = words[1]
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"ports": []})
        elif key == "OBS":
            in_obs, layer = True, None
        elif key == "PORT":
            port = []
            pin["ports"].append(port)
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(round(float(value) * NM) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(box)
            elif port is not None:
                port.append((layer, box))
        elif key == "END":
            if port is not None:
                port = None
            elif pin is not None:
                pin = None
            elif in_obs:
                in_obs = False
    return macro


def uncovered(area, boxes):
    """The area of the box that the other boxes leave open, in square database units."""
    left, bottom, right, top = area
    xs = sorted({left, right, *(min(max(b[0], left), right) for b in boxes), *(min(max(b[2], left), right) for b in boxes)})
    ys = sorted({bottom, top, *(min(max(b[1], bottom), top) for b in boxes), *(min(max(b[3], bottom), top) for b in boxes)})
    open_area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                open_area += (x1 - x0) * (y1 - y0)
    return open_area


def check_lef(report, macro, layers, grid):
    report.expect(macro.get("found"), f"LEF has no MACRO {CELL}")
    report.expect(macro.get("class") == "BLOCK", f"CLASS is {macro.get('class')}, not BLOCK")
    report.expect(macro.get("size") == SIZE, f"SIZE is {macro.get('size')}, not {SIZE[0]:g} x {SIZE[1]:g}")
    report.expect(macro["site"] is None, f"the macro names SITE {macro['site']}")
    width, height = (round(value * NM) for value in SIZE)
    step = round(grid * NM)

    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    report.expect(set(signals) == set(SIGNALS), f"signal pins differ: missing {sorted(set(SIGNALS) - set(signals))[:4]}, extra {sorted(set(signals) - set(SIGNALS))[:4]}")
    shapes = {}
    for name, pin in sorted(signals.items()):
        report.expect(pin.get("direction", "").lower() == SIGNALS.get(name), f"{name} is {pin.get('direction')} in the LEF")
        for layer, box in (shape for port in pin["ports"] for shape in port):
            shapes.setdefault(layer, []).append(box)
            rule = layers.get(layer, {})
            report.expect(layer in PIN_LAYERS, f"{name} is on {layer}, not M4 or M5")
            report.expect(all(value % step == 0 for value in box), f"{name} is off the {grid} um grid")
            report.expect(box[1] == 0 and 0 <= box[0] and box[2] <= width and box[3] <= height, f"{name} is not on the south edge")
            vertical = rule.get("DIRECTION") == "VERTICAL"
            across = (box[2] - box[0]) if vertical else (box[3] - box[1])
            centre = (box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2
            pitch, offset = round(rule.get("PITCH", 0) * NM), round(rule.get("OFFSET", 0) * NM)
            report.expect(across >= round(rule.get("WIDTH", 0) * NM), f"{name} is narrower than {layer}'s width")
            report.expect(pitch and (centre - offset) % pitch == 0, f"{name} is off the {layer} tracks")

    core = tuple(round(value * NM) for value in CORE)
    for name, (use, wanted) in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if not report.expect(pin is not None, f"supply pin {name} is missing"):
            continue
        report.expect(pin.get("use") == use, f"{name} has USE {pin.get('use')}, not {use}")
        found = {layer for port in pin["ports"] for layer, _ in port}
        report.expect(found == wanted, f"{name} is on {sorted(found)}, not {sorted(wanted)}")
        if name.endswith("A"):
            report.expect(len(pin["ports"]) == 2, f"{name} has {len(pin['ports'])} bumps, not 2")
            report.expect(all(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] and b[3] <= core[3] for port in pin["ports"] for _, b in port),
                          f"{name} bumps are not over the core")

    # The obstruction covers the whole footprint on M1 to M7, pins included, as
    # the flow's own abstracts draw it: cut-outs round the pins left the router
    # no access point.
    for layer in OBS_LAYERS:
        boxes = macro["obs"].get(layer, [])
        gap = uncovered((0, 0, width, height), boxes)
        report.expect(boxes and gap == 0, f"OBS on {layer} leaves {gap / NM / NM:.6f} um2 of the footprint open")


# LIBERTY

def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "complex": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                    position += 1
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["complex"].setdefault(name, []).append(values)
        return node

    root = group("root", [])
    return root["groups"][0] if root["groups"] else None


def children(node, kind):
    return [one for one in node["groups"] if one["kind"] == kind]


def numbers(values):
    return [float(value) for part in values for value in str(part).split(",") if value.strip()]


def check_liberty(report, path, corner, macro):
    library = liberty_tree(path)
    if not report.expect(library is not None and library["kind"] == "library", f"{path}: no library group"):
        return
    attrs = library["attrs"]
    scale = {"1ns": 1.0, "1ps": 0.001}.get(attrs.get("time_unit"))
    report.expect(scale is not None, f"{path}: time_unit {attrs.get('time_unit')} is unknown here")
    scale = scale or 1.0
    power_scale = {"1uW": 0.001, "1mW": 1.0, "1nW": 1e-6, "1pW": 1e-9}.get(attrs.get("leakage_power_unit"), 0)
    volts, degrees = CORNERS[corner]
    conditions = children(library, "operating_conditions")
    report.expect(any(abs(float(c["attrs"].get("voltage", -1)) - volts) < 1e-6 and abs(float(c["attrs"].get("temperature", -99)) - degrees) < 1e-6
                      for c in conditions), f"{path}: no operating conditions at {volts} V {degrees:g} C")

    cells = [cell for cell in children(library, "cell") if cell["args"] == [CELL]]
    if not report.expect(len(cells) == 1, f"{path}: cell {CELL} is missing"):
        return
    cell = cells[0]
    report.expect(abs(float(cell["attrs"].get("area", 0)) - SIZE[0] * SIZE[1]) < 1e-3, f"{path}: area {cell['attrs'].get('area')} is not {SIZE[0] * SIZE[1]:g}")

    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["args"][0]] = pin
    for bus in children(cell, "bus"):
        width = 64 if bus["args"][0] == "phase_code" else 1
        for bit in range(width):
            pins[f"{bus['args'][0]}[{bit}]"] = bus
    directions = {name: pin["attrs"].get("direction") for name, pin in pins.items()}
    lef_pins = {name: pin.get("direction", "").lower() for name, pin in macro["pins"].items() if name not in SUPPLIES}
    report.expect(directions == lef_pins, f"{path}: pins or directions differ from the LEF")
    report.expect(directions == SIGNALS, f"{path}: pins or directions differ from the specification")
    supplies = {one["args"][0] for one in children(cell, "pg_pin")}
    report.expect(supplies == set(SUPPLIES), f"{path}: pg_pins {sorted(supplies)} differ from the LEF's supplies")
    report.expect(pins.get("ref_clk", {"attrs": {}})["attrs"].get("clock") == "true", f"{path}: ref_clk is not a clock input")

    def arcs(pin, kind):
        return [t for t in children(pins.get(pin, {"groups": []}), "timing") if t["attrs"].get("timing_type") == kind and t["attrs"].get("related_pin") == "clk_out"]

    def values(arc, table):
        return [value * scale for one in children(arc, table) for value in numbers(one["complex"].get("values", [[]])[0])]

    for kind, figure in (("setup_rising", SETUP_NS), ("hold_rising", HOLD_NS)):
        found = arcs("phase_code[0]", kind)
        got = [v for arc in found for table in ("rise_constraint", "fall_constraint") for v in values(arc, table)]
        report.expect(got and all(abs(v - figure) < 1e-6 for v in got), f"{path}: phase_code {kind} to clk_out is {sorted(set(got))} ns, not {figure}")
    found = arcs("lock", "rising_edge")
    got = [v for arc in found for table in ("cell_rise", "cell_fall") for v in values(arc, table)]
    report.expect(got and all(abs(v - LOCK_NS) < 1e-6 for v in got), f"{path}: lock after clk_out is {sorted(set(got))} ns, not {LOCK_NS}")

    drawn = {}
    for group in children(cell, "leakage_power"):
        drawn[group["attrs"].get("related_pg_pin")] = float(group["attrs"].get("value", 0)) * power_scale
    for supply, figure in POWER_MW.items():
        report.expect(abs(drawn.get(supply, 0) - figure) < 1e-6, f"{path}: {supply} draws {drawn.get(supply, 0):g} mW, not {figure:g}")


def main():
    here = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser(description="Check the PLL views against each other and the specification.")
    parser.add_argument("--lef", default=str(here / f"{CELL}.lef"))
    parser.add_argument("--lib", nargs="*", default=[str(here / f"{CELL}_{corner}.lib") for corner in CORNERS])
    parser.add_argument("--tech", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--tracks", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl"))
    options = parser.parse_args()

    report = Report()
    layers, grid = read_tech(options.tech)
    read_tracks(options.tracks, layers)
    macro = read_macro(options.lef)
    check_lef(report, macro, layers, grid)
    for path in options.lib:
        corner = next((name for name in CORNERS if re.search(rf"_{name}\.lib$", path)), None)
        if report.expect(corner is not None, f"{path}: the file name gives no corner"):
            check_liberty(report, path, corner, macro)
    print(f"pll views: {report.count} checks, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
