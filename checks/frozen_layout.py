#!/usr/bin/env python3
"""Outline, pins and macro placement of a level against a committed table.

Chip integration sees a level through its outline, its pins (name, direction,
use, layer, shape, place and so order) and, at the top, the places of the
hardened pairs, the PLL and the memories. The table of a released layout is
written once with --write from that release's final DEF and committed; a
later layout must give the same table line for line.

    python3 checks/frozen_layout.py --def build/pair/final.def --table signoff/frozen/txffe_pair.tsv
    python3 checks/frozen_layout.py --def OLD/final.def --table signoff/frozen/txffe_pair.tsv --write --about "..."

Exit 0 when every line matches, 1 on a difference, 2 on an input it cannot
read (a missing file, section or unparsed statement).
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, open_text  # noqa: E402

MACRO_MASTERS = re.compile(r"^(txffe_pair|txffe_pll|fakeram)")
SHOWN = 20


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ParseError(f"{path}: no {name} section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return int(match.group(1)), statements


PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def pin_line(name, statement, path):
    """One pin: direction, use, and every shape of every port with the port's place."""
    fields = {"DIRECTION": "-", "USE": "-"}
    ports = []
    shapes = []
    for part in statement.split("+")[1:]:
        words = part.split()
        if not words:
            raise ParseError(f"{path}: pin {name}: empty field")
        keyword = words[0]
        if keyword in fields:
            fields[keyword] = words[1]
        elif keyword in PIN_KEYWORDS:
            continue
        elif keyword == "PORT":
            if shapes:
                raise ParseError(f"{path}: pin {name}: a port without a place")
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            shapes.append(" ".join(words))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not shapes:
                raise ParseError(f"{path}: pin {name}: a place without a shape")
            ports.append("; ".join(shapes) + " at " + " ".join(words[1:]))
            shapes = []
        else:
            raise ParseError(f"{path}: pin {name}: unparsed field {keyword}")
    if shapes or not ports:
        raise ParseError(f"{path}: pin {name}: no shape with a place")
    return f"pin\t{name}\t{fields['DIRECTION']}\t{fields['USE']}\t" + " | ".join(ports)


def table_lines(path):
    """The table of one DEF: one line for the outline, each pin and each macro."""
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise ParseError(f"{path}: no DESIGN statement")
    lines = [f"design\t{match.group(1)}"]
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    lines.append(f"units\t{match.group(1)}")
    match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not match:
        raise ParseError(f"{path}: no DIEAREA")
    lines.append("die\t" + " ".join(match.group(1).split()))

    declared, statements = section(text, "PINS", path)
    if declared != len(statements):
        raise ParseError(f"{path}: {len(statements)} pin statements, {declared} declared")
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"{path}: unparsed pin statement: {statement[:80]}")
        lines.append(pin_line(words[1], statement, path))

    declared, statements = section(text, "COMPONENTS", path)
    if declared != len(statements):
        raise ParseError(f"{path}: {len(statements)} component statements, {declared} declared")
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unparsed component statement: {statement[:80]}")
        if not MACRO_MASTERS.match(words[2]):
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise ParseError(f"{path}: macro {words[1]} is not placed")
        lines.append(f"macro\t{words[1]}\t{words[2]}\t{place.group(2)} {place.group(3)} {place.group(4)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--write", action="store_true", help="write the table from this DEF")
    parser.add_argument("--about", default="", help="with --write: the release and run the DEF comes from")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.def_file):
            raise ParseError(f"missing input {arguments.def_file}")
        lines = table_lines(arguments.def_file)
        if arguments.write:
            with open(arguments.table, "w") as handle:
                handle.write(f"# Generated by checks/frozen_layout.py --write from {arguments.about}; do not edit.\n")
                handle.write("\n".join(lines) + "\n")
            print(f"wrote {arguments.table}: {len(lines)} lines")
            return 0
        if not os.path.isfile(arguments.table):
            raise ParseError(f"missing table {arguments.table}")
        with open(arguments.table) as handle:
            committed = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        if not committed:
            raise ParseError(f"{arguments.table}: no lines")
    except (ParseError, OSError) as error:
        print(f"FAIL frozen layout: {error}")
        return 2

    differences = []
    for number in range(max(len(lines), len(committed))):
        now = lines[number] if number < len(lines) else "(none)"
        then = committed[number] if number < len(committed) else "(none)"
        if now != then:
            differences.append((number + 1, then, now))
    pins = sum(1 for line in lines if line.startswith("pin\t"))
    macros = sum(1 for line in lines if line.startswith("macro\t"))
    if differences:
        for number, then, now in differences[:SHOWN]:
            print(f"  line {number}: table  {then[:150]}\n           layout {now[:150]}")
        print(f"FAIL frozen layout {arguments.def_file}: {len(differences)} of {len(committed)} lines differ "
              f"from {arguments.table}")
        return 1
    print(f"PASS frozen layout {arguments.def_file}: outline, {pins} pins in order and {macros} macros "
          f"as in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
