#!/usr/bin/env python3
"""Failing setup endpoints by path class, from sign-off's or flat timing's slack tables."""

import argparse
import re
import sys

# PATH CLASSES
# The first rule whose pattern matches "startpoint -> endpoint" names the class.
CLASSES = [
    ("scan", r"scan_in|scan_out|/SI$"),
    ("PLL interface", r"u_lock_phase|u_pll/"),
    ("reset distribution", r"core_reset_n|/rst_n$|rst_sync"),
    ("LMS seed", r"lms_seed|seed_q"),
    ("staging to the pairs", r"stg_|u_stage_ctrl|u_staged_mem"),
    ("register bus", r"rb_|u_bus_master|u_reg_bridge|u_reg_port|u_top_regs|u_regs\.|reg_"),
    ("LMS multipliers and accumulate", r"u_lms\.gen_tap|u_lms\.|lms_"),
    ("cycle counter", r"u_cycle_count"),
    ("partial-sum rebuild", r"u_table"),
    ("FIR lookup", r"u_lane"),
    ("edge shaper", r"u_edge_shaper"),
    ("DAC outputs", r"dac_code|u_dac_stage"),
    ("capture and pattern inputs", r"^(\S*/)?(cap_|pat_)|u_input"),
    ("sequencer and profiles", r"u_sequencer|u_profile_mem|u_tap_set"),
    ("capture averager", r"u_averager|u_capture_mem"),
]
COMPILED = [(name, re.compile(pattern)) for name, pattern in CLASSES]


def classify(start, end):
    text = f"{start} -> {end}"
    for name, pattern in COMPILED:
        if pattern.search(text):
            return name
    return "other"


# SIGN-OFF TABLE
# Rows: slack, max or min, check, -, slack in ns, endpoint, startpoint.
def read_signoff(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: short slack row: {line.strip()}")
            rows.append((float(fields[4]) * 1000.0, fields[6], fields[5]))
    if not rows:
        raise ValueError(f"{path}: no setup slack rows")
    return rows


# FLAT TABLE
# The endpoints section of the flat timing check: slack in ps, clock, endpoint,
# "<-", startpoint.
def read_flat(path):
    rows = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("### "):
                section = line[4:].strip()
                continue
            if section != "endpoints" or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[3] != "<-":
                raise ValueError(f"{path}: unparsed endpoint line: {line.strip()}")
            rows.append((float(fields[0]), fields[4], fields[2]))
    if not rows:
        raise ValueError(f"{path}: no endpoints section")
    return rows


def summarize(rows):
    table = {}
    for slack, start, end in rows:
        if slack >= 0:
            continue
        name = classify(start, end)
        count, worst, example = table.get(name, (0, 0.0, ""))
        if slack < worst or count == 0:
            worst, example = slack, f"{start} -> {end}"
        table[name] = (count + 1, worst, example)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=PATH of a sign-off sta.tsv or a flat timing report (.rpt)")
    parser.add_argument("--examples", action="store_true")
    args = parser.parse_args()

    order = [name for name, _ in CLASSES] + ["other"]
    for item in args.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"path_classes: {item} is not LABEL=PATH")
        try:
            rows = read_flat(path) if path.endswith(".rpt") else read_signoff(path)
        except (OSError, ValueError) as error:
            sys.exit(f"path_classes: {error}")
        table = summarize(rows)
        failing = sum(count for count, _, _ in table.values())
        print(f"{label}: {len(rows)} setup endpoints, {failing} failing, "
              f"worst {min(slack for slack, _, _ in rows):.1f} ps")
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - path class")
        print("     - failing endpoints")
        print("     - worst slack (ps)")
        if args.examples:
            print("     - worst path")
        for name in order:
            if name not in table:
                continue
            count, worst, example = table[name]
            print(f"   * - {name}")
            print(f"     - {count}")
            print(f"     - {worst:.1f}")
            if args.examples:
                print(f"     - ``{example}``")
        print()


if __name__ == "__main__":
    main()
