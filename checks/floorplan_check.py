#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, RoutingReader, footprint, overlap, read_def, read_lef_macros  # noqa: E402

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
OWN_CHAINS = {"pair": 12, "top": 5}
MAX_CHAIN = 1100              # flops
PLL = "u_pll"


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


# SCAN CHAINS
# A chain through a hardened block lists only this level's flops, its link
# segment, which follows the block's own flops in shift order.
def read_chains(path):
    with open(path) as chain_file:
        chains = json.load(chain_file)["chains"]
    for chain in chains:
        for field in ("index", "length", "domain", "flops"):
            if field not in chain:
                raise ParseError(f"{path}: a chain has no {field}")
        if "block" in chain and not all(field in chain for field in ("block_chain", "block_length", "link_length")):
            raise ParseError(f"{path}: chain {chain['index']} names a block without its chain and lengths")
    return chains


def read_connections(path):
    nets = {}
    for section, tokens in RoutingReader(path, None).statements():
        if section != "NETS":
            continue
        pins = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise ParseError(f"{path}: net {tokens[1]}: unparsed connection {' '.join(tokens[index:index + 5])}")
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        nets[tokens[1]] = pins
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    return nets, pin_net


class ClockTracer:
    # The stitch's rule: back from a clock pin through buffers, inverters and
    # clock gates to the port or cell that starts the domain.
    def __init__(self, design, macros, nets, pin_net):
        self.design = design
        self.macros = macros
        self.nets = nets
        self.pin_net = pin_net
        self.roots = {}

    def direction(self, component, pin):
        master = self.design["components"][component]["master"]
        return self.macros[master]["pin_info"].get(pin, {}).get("direction")

    def inputs(self, component):
        macro = self.macros[self.design["components"][component]["master"]]
        return [pin for pin, info in macro["pin_info"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    def root(self, net):
        if net in self.roots:
            return self.roots[net]
        start = net
        root = ""
        for _ in range(100):
            if net is None:
                break
            pins = self.nets.get(net, [])
            ports = [pin for component, pin in pins
                     if component == "PIN" and self.design["pins"].get(pin, {}).get("direction") == "INPUT"]
            if ports:
                root = ports[0]
                break
            drivers = [component for component, pin in pins
                       if component != "PIN" and self.direction(component, pin) == "OUTPUT"]
            if not drivers:
                break
            driver = drivers[-1]
            master = self.design["components"][driver]["master"]
            if master.startswith("ICG"):
                net = self.pin_net.get((driver, "CLK"))
                continue
            inputs = self.inputs(driver)
            if len(inputs) != 1 or self.macros[master]["class"] == "BLOCK":
                root = driver
                break
            net = self.pin_net.get((driver, inputs[0]))
        self.roots[start] = root
        return root

    def flop_root(self, name):
        return self.root(self.pin_net.get((name, "CLK")))

    def block_root(self, name):
        return self.root(self.pin_net.get((name, "clk")))


def pll_side(point, pll):
    # As the crossing check counts it: west or east of the PLL, above its south edge.
    left, bottom, right, _ = pll
    x, y = point
    if y <= bottom:
        return None
    if x < left:
        return "west"
    if x > right:
        return "east"
    return None


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_chains(report, design, path, level, macros, def_path, planned=True):
    chains = read_chains(path)
    scan = {name for name, component in design["components"].items() if SCAN_FLOPS.match(component["master"])}
    design_name = "txffe_pair" if level == "pair" else "txffe"

    # COUNTS AND LENGTHS
    own = [chain for chain in chains if "block" not in chain]
    if planned:
        report.check(len(own) == OWN_CHAINS[level], f"{len(own)} scan chains of the level's own, planned {OWN_CHAINS[level]}")
    ports = sorted(bus_index(name) for name in design["pins"] if base_name(name) == "scan_in")
    indices = sorted(int(chain["index"]) for chain in chains)
    report.check(indices == ports, f"{len(chains)} chains for {len(ports)} scan_in ports, one each")
    lengths = [int(chain["length"]) for chain in chains]
    longest = max(chains, key=lambda chain: int(chain["length"]), default=None)
    where = f" (chain {longest['index']})" if longest else ""
    report.check_listed(lengths and max(lengths) <= MAX_CHAIN, f"scan_chain_{design_name}",
                        f"longest chain {max(lengths, default=0)} flops{where}, at most {MAX_CHAIN}")
    for kind, group in (("own", own), ("through blocks", [chain for chain in chains if "block" in chain])):
        if group:
            group_lengths = [int(chain["length"]) for chain in group]
            print(f"note {len(group)} chains {kind}: {min(group_lengths)} to {max(group_lengths)} flops")

    # FLOPS
    listed = [flop for chain in chains for flop in chain["flops"]]
    unknown = [flop for flop in listed if flop not in scan]
    report.check(not unknown, "every chain flop is a placed scan flop" + (f" ({len(unknown)} not, e.g. {unknown[0]})" if unknown else ""))
    report.check(len(set(listed)) == len(listed), f"no flop on two chains ({len(listed) - len(set(listed))} repeated)")
    report.check(len(listed) == len(scan), f"{len(listed)} flops on chains, {len(scan)} scan flops placed")
    miscounted = [chain["index"] for chain in chains
                  if len(chain["flops"]) != int(chain["length"]) - int(chain.get("block_length", 0))
                  or len(chain["flops"]) != int(chain.get("link_length", len(chain["flops"])))]
    report.check(not miscounted, "each chain's length is its block's flops and its own listed flops"
                 + (f" ({len(miscounted)} not, e.g. chain {miscounted[0]})" if miscounted else ""))

    # CLOCK DOMAINS
    nets, pin_net = read_connections(def_path)
    tracer = ClockTracer(design, macros, nets, pin_net)
    mixed = []
    for chain in chains:
        roots = {tracer.flop_root(flop) for flop in chain["flops"] if flop in scan}
        if "block" in chain:
            roots.add(tracer.block_root(chain["block"]))
        if roots - {chain["domain"]}:
            mixed.append(f"chain {chain['index']} on {', '.join(sorted(root or '?' for root in roots))} against {chain['domain']}")
    report.check(not mixed, "every chain keeps to its one clock domain" + (f" ({len(mixed)} not, e.g. {mixed[0]})" if mixed else ""))

    # LINK SEGMENTS AND THE PLL
    # Each hop of a segment, from the block's scan_out pin through its flops to
    # the level's port, stays on one side of the PLL.
    pll = design["components"].get(PLL)
    linked = [chain for chain in chains if "block" in chain]
    if not linked:
        return
    if pll is None:
        report.check(False, f"{PLL} placed, to judge the link segments")
        return
    pll_box = footprint(pll, macros)
    across = []
    for chain in linked:
        block = design["components"].get(chain["block"])
        if block is None:
            raise ParseError(f"chain {chain['index']}: no block {chain['block']} in the DEF")
        pin = f"scan_out[{chain['block_chain']}]"
        shapes = macros[block["master"]]["pins"].get(pin)
        if not shapes or block["orient"] != "N":
            raise ParseError(f"chain {chain['index']}: cannot place {chain['block']} pin {pin}")
        x, y = centre(shapes[0])
        points = [(f"{chain['block']}/{pin}", (block["x"] + x, block["y"] + y))]
        for flop in chain["flops"]:
            component = design["components"][flop]
            points.append((flop, centre(footprint(component, macros))))
        port = design["pins"].get(f"scan_out[{chain['index']}]")
        if port is None or port["x"] is None:
            raise ParseError(f"chain {chain['index']}: scan_out[{chain['index']}] is not placed")
        points.append((f"scan_out[{chain['index']}]", (port["x"], port["y"])))
        for (first, first_point), (second, second_point) in zip(points, points[1:]):
            if {pll_side(first_point, pll_box), pll_side(second_point, pll_box)} == {"west", "east"}:
                across.append(f"chain {chain['index']} from {first} to {second}")
    report.check(not across, f"no link hop across {PLL} ({len(linked)} segments)"
                 + (f" ({len(across)} across, e.g. {across[0]})" if across else ""))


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
    parser.add_argument("--only-chains", action="store_true", help="check the chain file alone against the DEF")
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
        if arguments.only_chains:
            if not arguments.chains:
                raise ParseError("--only-chains needs --chains")
        elif arguments.level == "pair":
            if not arguments.start_def:
                raise ParseError("--start-def is needed for the pair")
            pair_checks(report, design, macros, arguments.config, arguments.start_def)
        else:
            top_checks(report, design, macros, arguments.config)
        if arguments.chains:
            check_chains(report, design, arguments.chains, arguments.level, macros, arguments.def_file,
                         planned=not arguments.only_chains)
    except (OSError, ParseError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        return 1
    print(f"{arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
