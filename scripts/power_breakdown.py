#!/usr/bin/env python3
"""Power breakdown of one sign-off run, by cell class and by unit.

Reads a sign-off run's report.json (its power figures) and power/instances.tsv
(each instance's internal, switching and leakage power on the workload) and
writes reStructuredText tables. Sign-off's power_mw is the sum of the instance
table, the hardened pairs at their own runs' power_mw, and the configuration's
fixed memory load (power.macro_mw); the script says how much of the figure it
cannot find in the instance table, and fails if the table's sum and that rest
do not add up to sign-off's own internal, switching and leakage figures.

    python3 scripts/power_breakdown.py --run build/signoff/txffe_pair --title "txffe_pair" > out.rst
"""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

MACROS = ("fakeram", "txffe_pll", "txffe_pair")
FLOW_BUFFER_PREFIXES = ("rebuffer", "hold", "input", "output", "load_slew", "scan_out_buffer",
                        "remap", "split", "wire", "max_length", "gain", "clone")


def cell_class(name, cell):
    """One class for each instance, from its master and the name the flow gave it."""
    if cell.startswith(MACROS):
        return "memories and blocks"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith(("FILLER", "TAP_", "PHY_")):
        return "fill, taps and decaps"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree buffers"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if name.startswith(FLOW_BUFFER_PREFIXES):
        return "buffers added by the flow"
    return "logic from synthesis"


def unit_of(name):
    """The unit: the instance's hierarchy, with pins and lanes folded together."""
    parts = name.split(".")
    if len(parts) == 1:
        return "(no hierarchy: flattened logic, tree, flow buffers)"
    path = ".".join(parts[:-1])
    path = re.sub(r"g_pin\[\d+\]", "g_pin[*]", path)
    path = re.sub(r"g_lane\[\d+\]", "g_lane[*]", path)
    path = re.sub(r"g_group\[\d+\]", "g_group[*]", path)
    keep = path.split(".")[:3]
    return ".".join(keep)


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"{path}:{number}: {len(row)} fields, not 6")
            try:
                values = [float(v) for v in row[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line {row}")
            if not all(math.isfinite(v) and v >= 0 for v in values):
                sys.exit(f"{path}:{number}: a power that is not a finite, positive number: {row}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                sys.exit(f"{path}:{number}: total_w is not internal + switching + leakage: {row}")
            rows.append((row[0], row[1], *values))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def read_activity(path):
    """Sign-off's activity script: toggles a second and the share of time high, by pin or net."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not found:
        sys.exit(f"{path}: no activity lines")
    return found


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    out = [title, "~" * len(title), "", line,
           "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    for r in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    out += [line, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run folder (report.json, power/)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--pair-run", help="the pairs' sign-off run, whose power_mw each pair adds at the top")
    parser.add_argument("--units", type=int, default=20, help="units listed, largest first")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [k for k in needed if k not in figures]
    if missing:
        sys.exit(f"{args.run}/report.json: no {', '.join(missing)}")
    rows = read_instances(f"{args.run}/power/instances.tsv")

    total = sum(r[5] for r in rows) * 1e3
    parts = {k: sum(r[i] for r in rows) * 1e3 for k, i in (("internal", 2), ("switching", 3), ("leakage", 4))}
    for key in ("internal", "switching", "leakage"):
        if abs(parts[key] - figures[f"{key}_power_mw"]) > 0.01:
            sys.exit(f"{key}: the instance table gives {parts[key]:.3f} mW, sign-off {figures[key + '_power_mw']:.3f}")
    for key in needed:
        if not math.isfinite(figures[key]):
            sys.exit(f"{args.run}/report.json: {key} is {figures[key]}")
    rest = figures["power_mw"] - total

    out = [f".. Generated by scripts/power_breakdown.py from sign-off's run of {report.get('name')}; do not edit.", "",
           f"{args.title}: {figures['power_mw']:.2f} mW on a {figures['workload_ns']:.0f} ns workload "
           f"(sign-off's report.json, verdict {report.get('verdict')})", ""]
    out.append(table("Sign-off's figures", ["figure", "mW"],
                     [[k, f"{figures[k]:.3f}"] for k in needed[:-1]]))

    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, tot in rows:
        c = classes[cell_class(name, cell)]
        c[0] += 1
        c[1] += internal * 1e3
        c[2] += switching * 1e3
        c[3] += leakage * 1e3
        c[4] += tot * 1e3
    class_rows = [[k, v[0], f"{v[1]:.3f}", f"{v[2]:.3f}", f"{v[3]:.3f}", f"{v[4]:.3f}",
                   f"{100 * v[4] / figures['power_mw']:.1f}"]
                  for k, v in sorted(classes.items(), key=lambda kv: -kv[1][4])]
    pairs = sum(1 for r in rows if r[1] == "txffe_pair")
    if pairs:
        if not args.pair_run:
            sys.exit("the top holds pairs: give --pair-run")
        pair_mw = json.load(open(f"{args.pair_run}/report.json"))["figures"]["power_mw"]
        class_rows.append([f"pairs ({pairs} at {pair_mw:.3f} mW, their own run)", pairs, "", "", "",
                           f"{pairs * pair_mw:.3f}", f"{100 * pairs * pair_mw / figures['power_mw']:.1f}"])
        rest -= pairs * pair_mw
    if rest < -0.01:
        sys.exit(f"the instance table and the pairs give {figures['power_mw'] - rest:.3f} mW, "
                 f"more than sign-off's {figures['power_mw']:.3f}")
    class_rows.append(["fixed memory load of the configuration (power.macro_mw)", "", "", "", "",
                       f"{rest:.3f}", f"{100 * rest / figures['power_mw']:.1f}"])
    out.append(table("By cell class", ["class", "cells", "internal mW", "switching mW", "leakage mW",
                                       "total mW", "% of power_mw"], class_rows))

    masters = defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage, tot in rows:
        master = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
        masters[master][0] += 1
        masters[master][1] += tot * 1e3
    master_rows = [[k, v[0], f"{v[1]:.3f}"] for k, v in sorted(masters.items(), key=lambda kv: -kv[1][1])[:12]]
    out.append(table("Largest masters (all thresholds together)", ["master", "cells", "total mW"], master_rows))

    units = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, tot in rows:
        u = units[unit_of(name)]
        if cell_class(name, cell) == "registers":
            u[0] += 1
            u[1] += tot * 1e3
        else:
            u[2] += 1
            u[3] += tot * 1e3
        u[4] += tot * 1e3
    unit_rows = [[k, v[0], f"{v[1]:.3f}", v[2], f"{v[3]:.3f}", f"{v[4]:.3f}"]
                 for k, v in sorted(units.items(), key=lambda kv: -kv[1][4])[:args.units]]
    out.append(table(f"By unit, largest {args.units} (pins, lanes and groups folded together)",
                     ["unit", "registers", "registers mW", "other cells", "other mW", "total mW"], unit_rows))

    activity = read_activity(f"{args.run}/activity/activity.tcl")
    macros = []
    for name, cell, internal, switching, leakage, tot in rows:
        if not cell.startswith(MACROS):
            continue
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        macros.append([name, cell, f"{internal * 1e3:.3f}", f"{tot * 1e3:.3f}",
                       "-" if clock is None else f"{clock[0] / 1e6:.0f}",
                       "-" if enable is None else f"{100 * enable[1]:.2f}"])
    out.append(table("Memories and blocks in the instance table",
                     ["instance", "master", "internal mW", "total mW", "clock pin toggles/us", "enable high %"],
                     macros))
    print("\n".join(out))


if __name__ == "__main__":
    main()
