#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, footprint, overlap, read_def, read_lef_macros  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
EDGE_TOLERANCE = 1.2          # um; the row halo beside a flush macro
PAIR_START_UTILIZATION = (0.53, 0.59)
PAIR_LAYERS = ("M2", "M6")
TOP_LAYERS = ("M2", "M7")
MAX_CHANNEL = 12.0
MIN_PLL_GAP = 14.0
OUTLINE_RATIO = (2.3, 2.7)
NON_SCAN_FLOPS = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOPS = re.compile(r"^SDF")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
CHAINS = {"pair": 12, "top": 5}
MAX_CHAIN = 1100              # flops


class Report:
    def __init__(self, pending=None):
        self.failed = 0
        self.passed = 0
        self.pending = pending or {}

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"pass {text}")
        else:
            self.failed += 1
            print(f"FAIL {text}")

    # A target that the layout misses may stand open under its own row in the
    # pending list; a listed target that is met fails, so that its row goes.
    def check_listed(self, condition, key, text):
        if key not in self.pending:
            self.check(condition, text)
        elif condition:
            self.check(False, f"{text}, yet {key} is listed in the pending list: remove the row")
        else:
            self.passed += 1
            print(f"open {text} (listed as {key})")


def read_pending(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            if line.strip():
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def config_value(path, name):
    with open(path) as config:
        for line in config:
            match = re.match(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", line)
            if match:
                return match.group(1)
    raise ParseError(f"{path}: {name} is not set")


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
    return int(match.group(1)) if match else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def side(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin["y"] - y1) < 1.0:
        return "north"
    if abs(pin["y"] - y0) < 1.0:
        return "south"
    if abs(pin["x"] - x0) < 1.0:
        return "west"
    if abs(pin["x"] - x1) < 1.0:
        return "east"
    return "inside"


def check_sides(report, design, rules):
    for pattern, wanted in rules:
        names = [name for name in design["pins"] if re.match(pattern, base_name(name))]
        report.check(names, f"ports matching {pattern} exist ({len(names)})")
        wrong = [name for name in names if side(design["pins"][name], design["die"]) != wanted]
        report.check(not wrong, f"{pattern} on the {wanted} edge" + (f" ({len(wrong)} not, e.g. {wrong[0]})" if wrong else ""))


def check_order(report, design, bus):
    pins = sorted((bus_index(name), design["pins"][name]["x"]) for name in design["pins"] if base_name(name) == bus)
    report.check(len(pins) > 1, f"{bus} has its bits")
    steps = [second[1] > first[1] for first, second in zip(pins, pins[1:])]
    report.check(all(steps), f"{bus} bits run west to east in bit order")


def check_layers(report, config, layers):
    low = config_value(config, "MIN_ROUTING_LAYER")
    high = config_value(config, "MAX_ROUTING_LAYER")
    report.check((low, high) == layers, f"routing layers {low} to {high}, planned {layers[0]} to {layers[1]}")


def check_scan(report, design):
    non_scan = [name for name, component in design["components"].items() if NON_SCAN_FLOPS.match(component["master"])]
    scan = [name for name, component in design["components"].items() if SCAN_FLOPS.match(component["master"])]
    report.check(scan, f"scan flops placed ({len(scan)})")
    report.check(not non_scan, f"no flop without scan" + (f" ({len(non_scan)}, e.g. {non_scan[0]})" if non_scan else ""))


def check_chains(report, design, path, level):
    with open(path) as chain_file:
        chains = json.load(chain_file)["chains"]
    lengths = [int(chain["length"]) for chain in chains]
    scan = sum(1 for component in design["components"].values() if SCAN_FLOPS.match(component["master"]))
    report.check(len(chains) == CHAINS[level], f"{len(chains)} scan chains, planned {CHAINS[level]}")
    design_name = "txffe_pair" if level == "pair" else "txffe"
    report.check_listed(lengths and max(lengths) <= MAX_CHAIN, f"scan_chain_{design_name}",
                        f"longest chain {max(lengths, default=0)} flops, at most {MAX_CHAIN}")
    report.check(sum(lengths) == scan, f"{sum(lengths)} flops on chains, {scan} scan flops placed")


def check_placed(report, design):
    loose = [name for name, component in design["components"].items() if component["status"] not in ("PLACED", "FIXED")]
    report.check(not loose, f"every instance placed" + (f" ({len(loose)} not)" if loose else ""))


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ParseError("no rows in the DEF")
    x0 = min(row["x"] for row in rows)
    y0 = min(row["y"] for row in rows)
    x1 = max(row["x"] + row["count"] * row["step"] for row in rows)
    y1 = max(row["y"] for row in rows) + 0.27
    return x0, y0, x1, y1


def pair_checks(report, design, macros, config, start_def):
    die = design["die"]
    if die is None:
        raise ParseError("the placed DEF has no DIEAREA")
    check_placed(report, design)
    check_layers(report, config, PAIR_LAYERS)
    check_scan(report, design)

    # PINS
    check_sides(report, design, [
        (r"^pat_", "north"), (r"^rb_", "north"), (r"^lms_", "north"), (r"^stg_", "north"),
        (r"^phase_code$", "north"), (r"^scan_", "north"), (r"^(clk|rst_n|test_mode)$", "north"),
        (r"^dac_code$", "south"), (r"^cap_", "south"),
    ])
    check_order(report, design, "dac_code")
    check_order(report, design, "pat_sym")
    middle = (die[0] + die[2]) / 2
    for bus, width in (("cap_data", 12), ("cap_valid", 1)):
        for name in design["pins"]:
            if base_name(name) == bus:
                west = design["pins"][name]["x"] < middle
                report.check(west == (bus_index(name) < width), f"{name} beside its pin's DAC group")

    # MACROS
    core = core_box(design)
    for master, corner in (("fakeram7_64x256", "north"), ("fakeram7_256x32", "side")):
        placed = [(name, component) for name, component in design["components"].items() if component["master"] == master]
        report.check(len(placed) == 2, f"two {master}")
        for name, component in placed:
            box = footprint(component, macros)
            west = box[0] - core[0] < EDGE_TOLERANCE
            east = core[2] - box[2] < EDGE_TOLERANCE
            report.check(west or east, f"{name} flush with a side edge")
            wanted = "FN" if west else "N"
            report.check(component["orient"] == wanted, f"{name} pins face inward ({component['orient']}, wanted {wanted})")
            if corner == "north":
                report.check(core[3] - box[3] < EDGE_TOLERANCE, f"{name} in a north corner")

    # START UTILIZATION
    start = read_def(start_def)
    cell_area = 0.0
    for component in start["components"].values():
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        width, height = macros[component["master"]]["size"]
        cell_area += width * height
    utilization = cell_area / ((core[2] - core[0]) * (core[3] - core[1]))
    low, high = PAIR_START_UTILIZATION
    report.check(low <= utilization <= high, f"synthesized cells fill {utilization:.1%} of the core, planned 56%")


def top_checks(report, design, macros, config):
    die = design["die"]
    if die is None:
        raise ParseError("the placed DEF has no DIEAREA")
    check_placed(report, design)
    check_layers(report, config, TOP_LAYERS)
    check_scan(report, design)

    # OUTLINE
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.check(OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1], f"outline {ratio:.2f}:1, planned about 2.5:1")

    # PAIRS
    pairs = sorted(((name, component) for name, component in design["components"].items() if component["master"] == "txffe_pair"),
                   key=lambda item: item[1]["x"])
    report.check([name for name, _ in pairs] == ["u_pair0", "u_pair1", "u_pair2", "u_pair3"], "pairs u_pair0 to u_pair3 west to east")
    boxes = [footprint(component, macros) for _, component in pairs]
    report.check(all(component["orient"] == "N" for _, component in pairs), "pairs all R0")
    report.check(len({round(box[1], 3) for box in boxes}) == 1, "pairs in one row")
    if len(boxes) == 4:
        for first, second in ((0, 1), (2, 3)):
            channel = boxes[second][0] - boxes[first][2]
            report.check(0 < channel <= MAX_CHANNEL, f"channel between pair {first} and {second} is {channel:.2f} um, at most {MAX_CHANNEL}")

    # PLL AND ITS KEEP-OUT
    pll = design["components"].get("u_pll")
    report.check(pll is not None, "u_pll placed")
    if pll and len(boxes) == 4:
        ring = footprint(pll, macros)
        intruders = [name for name, component in design["components"].items()
                     if name != "u_pll" and component["x"] is not None and overlap(footprint(component, macros), ring)]
        report.check(not intruders, f"no cell inside the PLL footprint and ring" + (f" ({len(intruders)}, e.g. {intruders[0]})" if intruders else ""))
        core = core_box(design)
        report.check(core[3] - ring[3] < EDGE_TOLERANCE, "PLL at the north edge")
        west_gap = ring[0] - boxes[1][2]
        east_gap = boxes[2][0] - ring[2]
        report.check(west_gap >= MIN_PLL_GAP, f"gap west of the PLL {west_gap:.2f} um, at least {MIN_PLL_GAP}")
        report.check(east_gap >= MIN_PLL_GAP, f"gap east of the PLL {east_gap:.2f} um, at least {MIN_PLL_GAP}")
        report.check(abs(west_gap - east_gap) < 1.0, "PLL centred in the column")

        # PINS
        check_sides(report, design, [
            (r"^pat_", "north"), (r"^reg_", "north"), (r"^(ref_clk|core_rst_n)$", "north"),
            (r"^(scan_|test_mode)", "north"), (r"^dac_code$", "south"), (r"^cap_", "south"),
        ])
        check_order(report, design, "dac_code")
        for name, pin in design["pins"].items():
            if base_name(name) == "pat_sym":
                west = pin["x"] < ring[0]
                report.check(west == (bus_index(name) < 128), f"{name} on its pin's side of the PLL")
            elif base_name(name) in ("scan_in", "scan_out"):
                chain = bus_index(name)
                wanted_west = chain < 24 or chain >= 48
                report.check((pin["x"] < (die[0] + die[2]) / 2) == wanted_west, f"{name} at its planned end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("pair", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", help="the synthesized netlist as DEF, for the starting utilization (pair)")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", help="the level's scan_chains.json from the stitch step")
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + arguments.lef
    try:
        report = Report(read_pending(arguments.pending))
    except OSError as error:
        print(f"FAIL cannot read the pending list: {error}")
        return 1
    try:
        macros = read_lef_macros(lefs)
        design = read_def(arguments.def_file)
        missing = {component["master"] for component in design["components"].values()} - set(macros)
        if missing:
            raise ParseError(f"no LEF for {sorted(missing)[:5]}")
        if arguments.level == "pair":
            if not arguments.start_def:
                raise ParseError("--start-def is needed for the pair")
            pair_checks(report, design, macros, arguments.config, arguments.start_def)
        else:
            top_checks(report, design, macros, arguments.config)
        if arguments.chains:
            check_chains(report, design, arguments.chains, arguments.level)
    except (OSError, ParseError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        return 1
    print(f"{arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
