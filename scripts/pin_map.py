#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from defread import ParseError, read_def  # noqa: E402

EDGE_ORDER = ["north", "south", "west", "east"]
EDGE_TOLERANCE = 1.0          # um from the die edge

# Bit width of one pin's share of each per-pin bus of the top.
PIN_SLICE = {"pat_sym": 32, "pat_prof": 6, "dac_code": 128, "cap_data": 12, "cap_valid": 1}


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin["y"] - y1) <= EDGE_TOLERANCE:
        return "north"
    if abs(pin["y"] - y0) <= EDGE_TOLERANCE:
        return "south"
    if abs(pin["x"] - x0) <= EDGE_TOLERANCE:
        return "west"
    if abs(pin["x"] - x1) <= EDGE_TOLERANCE:
        return "east"
    raise ParseError(f"pin at ({pin['x']}, {pin['y']}) lies on no die edge")


# Supply pins are straps across the block, not edge pins, and stay out.
def ordered_pins(design):
    rows = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            raise ParseError(f"pin {name} is not placed")
        edge = edge_of(pin, design["die"])
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        rows.append({"name": name, "edge": edge, "along": along, **pin})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["along"]))
    return rows


# RUNS
# Neighbouring pins of one bus whose bits count up by one form a run, and a
# per-pin bus starts a new run with each pin.
def runs(rows):
    groups = []
    for row in rows:
        bus, index = split_name(row["name"])
        last = groups[-1] if groups else None
        new_pin = bus in PIN_SLICE and index is not None and index % PIN_SLICE[bus] == 0
        if (last and last["edge"] == row["edge"] and last["bus"] == bus and index is not None
                and last["last"] is not None and index == last["last"] + 1 and not new_pin):
            last["last"] = index
            last["end"] = row["along"]
            last["count"] += 1
            continue
        groups.append({"edge": row["edge"], "bus": bus, "first": index, "last": index,
                       "start": row["along"], "end": row["along"], "count": 1, "layer": row["layer"]})
    return groups


def pins_served(group):
    size = PIN_SLICE.get(group["bus"])
    if size is None or group["first"] is None:
        return ""
    first = group["first"] // size
    last = group["last"] // size
    return f"{first}" if first == last else f"{first} to {last}"


def port_text(group):
    if group["first"] is None:
        return f"``{group['bus']}``"
    if group["first"] == group["last"]:
        return f"``{group['bus']}[{group['first']}]``"
    return f"``{group['bus']}[{group['first']}:{group['last']}]``"


def write_table(groups, path, source):
    lines = [f".. Written by scripts/pin_map.py from {source}; run the script again rather than edit this file.",
             "", ".. list-table::", "   :header-rows: 1", "",
             "   * - edge", "     - ports, in order", "     - pins", "     - from (um)", "     - to (um)",
             "     - layer"]
    for group in groups:
        lines += [f"   * - {group['edge']}", f"     - {port_text(group)}", f"     - {pins_served(group)}",
                  f"     - {group['start']:.3f}", f"     - {group['end']:.3f}", f"     - {group['layer']}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["name"], row["direction"], row["edge"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description="Port positions of a routed level, by edge and in order.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", help="every port with its position")
    parser.add_argument("--table", help="reStructuredText table of the runs of each bus")
    arguments = parser.parse_args()
    if not (arguments.csv or arguments.table):
        parser.error("give --csv, --table or both")

    try:
        design = read_def(arguments.def_file)
        if design["die"] is None:
            raise ParseError(f"{arguments.def_file}: no DIEAREA")
        rows = ordered_pins(design)
        if not rows:
            raise ParseError(f"{arguments.def_file}: no pins")
        groups = runs(rows)
        if arguments.csv:
            write_csv(rows, arguments.csv)
        if arguments.table:
            write_table(groups, arguments.table, arguments.def_file)
    except (OSError, ParseError) as error:
        print(f"FAIL pin map: {error}")
        return 1
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGE_ORDER}
    print("pin map: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_ORDER)
          + f", {len(groups)} runs, from {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
