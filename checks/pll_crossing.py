#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import ParseError, RoutingReader, open_text, orient_box, read_def, read_lef_macros  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SUPPLY_USES = ("POWER", "GROUND")
MAX_DEPTH = 20                # cells followed forward from a net to name its group
LABEL_ENDS = 3
SHOWN = 10


# LEF PINS IN DEF UNITS

class Masters:
    def __init__(self, macros, units):
        self.macros = macros
        self.units = units
        self.boxes = {}
        self.sequential = {}

    def dbu(self, value):
        return int(round(value * self.units))

    def size(self, master):
        width, height = self.macros[master]["size"]
        return self.dbu(width), self.dbu(height)

    def pin_box(self, master, pin):
        key = (master, pin)
        if key not in self.boxes:
            shapes = self.macros[master]["pins"].get(pin)
            if not shapes:
                raise ParseError(f"LEF of {master} has no shape for pin {pin}")
            boxes = [tuple(self.dbu(value) for value in box) for box in shapes]
            self.boxes[key] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                               max(b[2] for b in boxes), max(b[3] for b in boxes))
        return self.boxes[key]

    def pin_info(self, master, pin):
        return self.macros[master]["pin_info"].get(pin, {"direction": None, "use": None})

    def is_sequential(self, master):
        # Registers, clock gates, memories and macros end a trace forward.
        if master not in self.sequential:
            macro = self.macros[master]
            self.sequential[master] = (macro["class"] == "BLOCK"
                                       or any(info["use"] == "CLOCK" for info in macro["pin_info"].values()))
        return self.sequential[master]


def placed(box, place, size):
    x, y, orient = place
    turned = orient_box(box, orient)
    outline = orient_box((0, 0, size[0], size[1]), orient)
    dx = x - outline[0]
    dy = y - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


# DEF PORTS

PORT_SKIPPED = {"NET", "SPECIAL", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"}


def read_ports(path):
    """Each port's direction and the box of every one of its PORTs, in DEF units."""
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not match:
        raise ParseError(f"{path}: no PINS section")
    ports = {}
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"{path}: unparsed pin statement: {statement.strip()[:80]}")
        name = words[1]
        port = {"direction": None, "boxes": []}
        shapes = []
        for field in statement.split("+")[1:]:
            words = field.replace("(", " ").replace(")", " ").split()
            if not words:
                raise ParseError(f"{path}: pin {name}: empty field")
            keyword = words[0]
            if keyword == "DIRECTION":
                port["direction"] = words[1]
            elif keyword in PORT_SKIPPED or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                if shapes:
                    raise ParseError(f"{path}: pin {name}: a port without a place")
            elif keyword in ("LAYER", "POLYGON"):
                numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
                if keyword == "LAYER":
                    numbers = numbers[-4:]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise ParseError(f"{path}: pin {name}: unparsed {keyword} shape")
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not shapes:
                    raise ParseError(f"{path}: pin {name}: a place without a shape")
                x, y, orient = int(words[1]), int(words[2]), words[3]
                boxes = [orient_box(shape, orient) for shape in shapes]
                port["boxes"].append((min(b[0] for b in boxes) + x, min(b[1] for b in boxes) + y,
                                      max(b[2] for b in boxes) + x, max(b[3] for b in boxes) + y))
                shapes = []
            else:
                raise ParseError(f"{path}: pin {name}: field {keyword} is not read")
        if shapes:
            raise ParseError(f"{path}: pin {name}: a shape without a place")
        ports[name] = port
    return ports


# DEF NETS

def read_nets(path):
    nets = []
    special = 0
    for section, tokens in RoutingReader(path, None).statements():
        if section == "SPECIALNETS":
            special += 1
        if section != "NETS":
            continue
        net = {"name": tokens[1], "use": "SIGNAL", "pins": []}
        index = 2
        while tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise ParseError(f"{path}: net {net['name']}: unparsed connection {' '.join(tokens[index:index + 5])}")
            net["pins"].append((tokens[index + 1], tokens[index + 2]))
            index += 4
        if tokens[index] not in ("+", ";"):
            raise ParseError(f"{path}: net {net['name']}: {tokens[index]} is not read")
        for position in range(index, len(tokens) - 2):
            if tokens[position] == "+" and tokens[position + 1] == "USE":
                net["use"] = tokens[position + 2]
        nets.append(net)
    return nets, special


# SIDES OF THE PLL
# The rule of flow/top/pll_sides.tcl: an instance pin lies west or east by
# the centre of its LEF shapes on the placed instance, a port only when its
# whole shape lies beyond the PLL's x-extent, and both above the south edge.

class Layout:
    def __init__(self, def_path, lefs, instance):
        design = read_def(def_path)
        self.units = int(design["units"])
        self.components = design["components"]
        self.ports = read_ports(def_path)
        self.nets, self.special = read_nets(def_path)
        if not self.nets:
            raise ParseError(f"{def_path}: no nets read")
        macros = read_lef_macros(lefs)
        self.masters = Masters(macros, self.units)

        pll = self.components.get(instance)
        if pll is None:
            raise ParseError(f"{def_path}: no instance {instance}")
        if pll["x"] is None:
            raise ParseError(f"{def_path}: {instance} is not placed")
        self.check_master(instance)
        width, height = self.masters.size(pll["master"])
        if pll["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.pll = pll
        self.left = self.dbu(pll["x"])
        self.right = self.left + width
        self.bottom = self.dbu(pll["y"])

        self.pins_of = collections.defaultdict(list)
        for net in self.nets:
            for component, pin in net["pins"]:
                if component == "PIN":
                    if pin not in self.ports:
                        raise ParseError(f"{def_path}: net {net['name']} names port {pin}, which PINS lacks")
                    # An unplaced port would count for neither side.
                    if not self.ports[pin]["boxes"]:
                        raise ParseError(f"{def_path}: port {pin} on net {net['name']} is not placed")
                else:
                    self.check_master(component)
                    self.pins_of[component].append((pin, net["name"]))
                    # Supply nets are left out of the count, so one must reach supply pins alone.
                    use = self.masters.pin_info(self.components[component]["master"], pin)["use"]
                    if net["use"] in SUPPLY_USES and use not in SUPPLY_USES:
                        raise ParseError(f"{def_path}: supply net {net['name']} reaches {component}/{pin}, "
                                         f"a pin of use {use}")
        self.by_name = {net["name"]: net for net in self.nets}
        self.ends = {}

    def dbu(self, value):
        return int(round(value * self.units))

    def check_master(self, name):
        component = self.components.get(name)
        if component is None:
            raise ParseError(f"component {name} is on a net but not in COMPONENTS")
        master = component["master"]
        if master not in self.masters.macros:
            raise ParseError(f"no LEF for {master} ({name})")
        macro = self.masters.macros[master]
        if macro["size"] is None:
            raise ParseError(f"LEF of {master} has no SIZE")
        if macro["origin"] != (0.0, 0.0):
            raise ParseError(f"LEF of {master} has ORIGIN {macro['origin']}, which is not read")
        if component["x"] is None:
            raise ParseError(f"{name} is not placed")

    def pin_side(self, component, pin):
        data = self.components[component]
        master = data["master"]
        if pin not in self.masters.macros[master]["pins"]:
            raise ParseError(f"{component} ({master}) has no pin {pin} in its LEF")
        box = placed(self.masters.pin_box(master, pin),
                     (self.dbu(data["x"]), self.dbu(data["y"]), data["orient"]), self.masters.size(master))
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        if y <= self.bottom:
            return None
        if x < self.left:
            return "west"
        if x > self.right:
            return "east"
        return None

    def port_sides(self, name):
        sides = []
        for box in self.ports[name]["boxes"]:
            if box[1] > self.bottom and box[2] < self.left:
                sides.append("west")
            elif box[1] > self.bottom and box[0] > self.right:
                sides.append("east")
        return sides

    def is_clock(self, net):
        if net["use"] == "CLOCK":
            return True
        return any(component != "PIN"
                   and self.masters.pin_info(self.components[component]["master"], pin)["use"] == "CLOCK"
                   for component, pin in net["pins"])

    def drivers(self, net):
        found = []
        for component, pin in net["pins"]:
            if component == "PIN":
                if self.ports[pin]["direction"] in ("INPUT", "INOUT"):
                    found.append(f"PIN {pin}")
            elif self.masters.pin_info(self.components[component]["master"], pin)["direction"] in ("OUTPUT", "INOUT"):
                found.append(f"{component}/{pin}")
        return found

    # GROUP BY WHAT A NET REACHES
    # The repairs name most of these nets themselves (netNNNN), so a net is
    # grouped by the registers, macro pins and ports it reaches forward
    # through logic, with bus indices and the cells' type suffixes taken out.
    def reached(self, name, depth=0):
        if name in self.ends:
            return self.ends[name]
        if depth > MAX_DEPTH:
            return {"(too deep)"}
        ends = set()
        for component, pin in self.by_name[name]["pins"]:
            if component == "PIN":
                if self.ports[pin]["direction"] in ("OUTPUT", "INOUT"):
                    ends.add(f"PORT {pin}")
                continue
            master = self.components[component]["master"]
            if self.masters.pin_info(master, pin)["direction"] in ("OUTPUT", "INOUT"):
                continue
            if self.masters.is_sequential(master):
                ends.add(f"{component}/{pin}")
                continue
            for other, other_net in self.pins_of[component]:
                if self.masters.pin_info(master, other)["direction"] == "OUTPUT":
                    ends |= self.reached(other_net, depth + 1)
        self.ends[name] = ends
        return ends


def generic(name):
    name = re.sub(r"\\?\[\d+\\?\]", "[*]", name)
    name = re.sub(r"\$_[A-Za-z0-9]+(_[A-Za-z0-9]+)*_", "", name)
    return name


def group_of(ends):
    names = sorted({generic(end) for end in ends}) or ["(nothing)"]
    label = " ".join(names[:LABEL_ENDS])
    if len(names) > LABEL_ENDS:
        label += f" and {len(names) - LABEL_ENDS} more"
    return label


def out_path(out):
    if os.path.isdir(out) or out.endswith(os.sep):
        os.makedirs(out, exist_ok=True)
        return os.path.join(out, "pll_crossing.tsv")
    parent = os.path.dirname(out)
    if parent:
        os.makedirs(parent, exist_ok=True)
    return out


def main():
    parser = argparse.ArgumentParser(description="nets of the top with pins on both sides of the PLL")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, placed or final")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEFs beside the platform's: the PLL's and the pair's")
    parser.add_argument("--max", type=int, required=True, help="most nets allowed across the PLL")
    parser.add_argument("--out", required=True, help="file, or folder for pll_crossing.tsv, listing the nets")
    parser.add_argument("--instance", default="u_pll")
    arguments = parser.parse_args()

    try:
        platform_lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
        if not platform_lefs:
            raise ParseError(f"no LEFs in {PLATFORM}/lef")
        for path in [arguments.def_file] + arguments.lef:
            if not os.path.isfile(path):
                raise ParseError(f"missing input {path}")
        layout = Layout(arguments.def_file, platform_lefs + arguments.lef, arguments.instance)

        # COUNT
        supply = 0
        crossing = []
        for net in layout.nets:
            if net["use"] in SUPPLY_USES:
                supply += 1
                continue
            sides = collections.Counter()
            for component, pin in net["pins"]:
                if component == "PIN":
                    sides.update(layout.port_sides(pin))
                else:
                    side = layout.pin_side(component, pin)
                    if side:
                        sides[side] += 1
            if sides["west"] and sides["east"]:
                crossing.append({"name": net["name"], "clock": layout.is_clock(net), "west": sides["west"],
                                 "east": sides["east"], "driver": ",".join(layout.drivers(net)) or "-",
                                 "group": group_of(layout.reached(net["name"]))})
        if supply == len(layout.nets):
            raise ParseError(f"{arguments.def_file}: only supply nets")

        # LIST
        path = out_path(arguments.out)
        with open(path, "w") as handle:
            handle.write(f"# nets with pins west and east of {arguments.instance} above its south edge "
                         f"in {arguments.def_file}\n")
            handle.write("net\tuse\twest\teast\tdriver\tgroup\n")
            for net in crossing:
                use = "clock" if net["clock"] else "signal"
                handle.write(f"{net['name']}\t{use}\t{net['west']}\t{net['east']}\t{net['driver']}\t{net['group']}\n")
    except (OSError, ParseError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL PLL crossing: cannot count: {error}")
        return 2

    pll = layout.pll
    print(f"{arguments.instance} ({pll['master']}) x {layout.left / layout.units:.3f} to "
          f"{layout.right / layout.units:.3f} um, south edge at y {layout.bottom / layout.units:.3f} um")
    print(f"read {len(layout.nets)} nets, {len(layout.components)} components and {len(layout.ports)} ports; "
          f"left out {layout.special} special nets and {supply} supply nets in NETS")
    clocks = [net for net in crossing if net["clock"]]
    print(f"{len(crossing)} nets across the PLL: {len(crossing) - len(clocks)} signal, {len(clocks)} clock "
          f"(clock nets are counted, and listed below)")
    groups = collections.Counter(net["group"] for net in crossing)
    print("    nets  reaching")
    for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:6d}  {group[:150]}")
    for net in clocks[:SHOWN]:
        print(f"  clock {net['name']}: {net['west']} pins west, {net['east']} east, driven by {net['driver']}")
    if len(clocks) > SHOWN:
        print(f"  and {len(clocks) - SHOWN} more clock nets")
    print(f"wrote {path}")
    if len(crossing) > arguments.max:
        print(f"FAIL PLL crossing {arguments.def_file}: {len(crossing)} nets across {arguments.instance}, "
              f"more than {arguments.max}")
        return 1
    print(f"PASS PLL crossing {arguments.def_file}: {len(crossing)} nets across {arguments.instance}, "
          f"at most {arguments.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
