#!/usr/bin/env python3
import argparse
import concurrent.futures
import copy
import csv
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

DESIGN_JSON = "design.json"
MODEL_FILES = ["sim/*.sv", "views/txffe_pll_model.sv"]
DRAWS = ("all", "control")
VERDICTS = ("caught", "survived", "equivalent", "set aside")
CLOCK = "clk"
RESET = "rst_n"

# Every core reset lasts 65 cycles or more at a unit: 64 cycles of hold behind the
# synchronizer, then the unit's own reset copy. The proof allows any reset of this many
# cycles or more, at the start and again at any later time, so it covers the design's.
RESET_CYCLES = 4

# The bounded run only finds short differences and gives their traces. The proof after it
# is unbounded.
DEPTH = 24

# Functional mode, as in the bench.
HELD_LOW = ("scan_en", "test_mode", "scan_in")

SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$dlatch", "$adlatch", "$sr", "$ff", "$mem", "$mem_v2",
              "$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$meminit", "$meminit_v2"}


class Unparsed(Exception):
    pass


class Failure(Exception):
    pass


# CHANGE LINES
QUOTED = r"'(?P<{}>.*?)'"
CHANGE = re.compile(
    r"^(?P<file>[\w./-]+\.sv):(?P<line>\d+): "
    r"(?:bit (?P<bit>\d+) of )?"
    r"(?:" + QUOTED.format("expr") + r"|the value after " + QUOTED.format("after")
    + r"|(?P<constant>a constant)|(?P<signal>[\w.\[\]$]+))"
    r" (?P<fault>stuck at [01]|inverted)"
    r"(?: in " + QUOTED.format("inside") + r")?"
    r"(?: as the condition of " + QUOTED.format("condition") + r")?"
    r"(?:, in the logic of (?P<target>[\w.\[\]$]+))?"
    r"(?: \(Yosys's (?P<type>\$\w+), pin (?P<pin>\w+), bit (?P<pin_bit>\d+) of (?P<width>\d+)\))?$")


def parse_change(text):
    match = CHANGE.match(text.strip())
    if not match:
        raise Unparsed(f"change line not understood: {text}")
    change = match.groupdict()
    change["line"] = int(change["line"])
    if change["target"] is None:
        if change["signal"] is None:
            raise Unparsed(f"no target in: {text}")
        change["target"] = change["signal"]
    if change["constant"] and change["bit"] is None:
        raise Unparsed(f"constant without a bit in: {text}")
    return change


def read_rows(path):
    if not os.path.isfile(path):
        raise Failure(f"missing csv {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    needed = {"number", "draw", "verdict", "change"}
    if not rows or not needed <= set(rows[0]):
        raise Failure(f"{path}: no rows with columns {', '.join(sorted(needed))}")
    for row in rows:
        if row["draw"] not in DRAWS or row["verdict"] not in VERDICTS:
            raise Failure(f"{path}: mutant {row['number']} has draw '{row['draw']}' and verdict '{row['verdict']}'")
    return rows


# ELABORATION
def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            done = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=tool_environment())
        except subprocess.TimeoutExpired:
            raise Failure(f"timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        raise Failure(f"exit {done.returncode}, see {log}")


def tool_environment():
    # ABC can hang with a long TMPDIR or without a terminal type.
    return dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM") or "xterm")


def write_script(work, name, lines):
    with open(os.path.join(work, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def model_stubs(root):
    # Macros and kit cells stay black boxes, so only their port lists are read.
    stubs = []
    for pattern in MODEL_FILES:
        for path in sorted(glob.glob(os.path.join(root, pattern))):
            text = re.sub(r"//[^\n]*", "", open(path).read())
            for header in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S):
                stubs.append(f"(* blackbox *)\nmodule {header.group(1)} ({header.group(3)});\nendmodule\n")
    if not stubs:
        raise Failure("no model files for the macros and kit cells")
    return "".join(stubs)


def elaborate(root, work, design, timeout):
    with open(os.path.join(work, "boxes.v"), "w") as handle:
        handle.write(model_stubs(root))
    write_script(work, "elaborate.ys", [
        f"read_verilog -sv {os.path.join(work, 'boxes.v')}",
        f"read_slang --keep-hierarchy --ignore-timing --top {design['top']} -Irtl " + " ".join(design["files"]),
        f"hierarchy -top {design['top']}",
        f"tee -q -o {os.path.join(work, 'modules.txt')} ls",
        f"write_rtlil {os.path.join(work, 'design.il')}",
    ])
    run(["yosys", "-q", "-s", os.path.join(work, "elaborate.ys")], os.path.join(work, "elaborate.log"), root, timeout)
    return [line.strip() for line in open(os.path.join(work, "modules.txt"))
            if "$" in line and not line.strip().endswith(":")]


def find_unit(change, modules, top):
    # Each instance has a module of its own, named after the unit and the instance path.
    stem = os.path.splitext(os.path.basename(change["file"]))[0]
    prefix = f"{stem}${top}."
    for module in modules:
        if module.startswith(prefix):
            path = module[len(prefix):]
            if change["target"].startswith(path + "."):
                return module, path, change["target"][len(path) + 1:]
    raise Unparsed(f"no instance of {stem} holds {change['target']}")


def extract(root, work, units, wires, timeout):
    # A unit is cleaned up the way the mutants were drawn, so that a cell, a pin and a bit
    # width in a change line mean the same cell here.
    script = [f"read_rtlil {os.path.join(work, 'design.il')}"]
    for module, name in units.items():
        script += [
            "design -push-copy",
            f"hierarchy -top {module}",
            "flatten",
            "opt_expr -mux_undef -mux_bool",
            "opt_clean",
            "opt_reduce -fine",
            "wreduce",
            "opt_expr -mux_undef -mux_bool",
            "opt_clean",
            f"write_json {os.path.join(work, name + '.json')}",
            "design -pop",
        ]
    if wires:
        script += ["flatten", "select " + " ".join(f"w:{wire}" for wire in sorted(wires)),
                   f"write_json -selected {os.path.join(work, 'wires.json')}"]
    name = "wires" if wires else "units"
    write_script(work, name + ".ys", script)
    run(["yosys", "-q", "-s", os.path.join(work, name + ".ys")], os.path.join(work, name + ".log"), root, timeout)


# NETLIST OF A UNIT
class Unit:
    def __init__(self, path, module, root):
        data = json.load(open(path))
        if module not in data["modules"]:
            raise Failure(f"{path} holds no module {module}")
        self.module = data["modules"][module]
        self.boxes = {name: body for name, body in data["modules"].items()
                      if body.get("attributes", {}).get("blackbox")}
        self.root = root
        self.cells = self.module["cells"]
        for name in [name for name, cell in self.cells.items() if cell["type"] == "$scopeinfo"]:
            del self.cells[name]
        self.lines = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = name

    def direction(self, cell, pin):
        directions = cell.get("port_directions")
        if directions and pin in directions:
            return directions[pin]
        box = self.boxes.get(cell["type"])
        if box and pin in box["ports"]:
            return box["ports"][pin]["direction"]
        raise Failure(f"no direction for pin {pin} of {cell['type']}")

    def net(self, name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        index = None
        if name not in self.module["netnames"] and match:
            name, index = match.group(1), int(match.group(2))
        wire = self.module["netnames"].get(name)
        if wire is None:
            return None
        if index is None:
            return wire["bits"]
        position = index - wire.get("offset", 0)
        if wire.get("upto"):
            position = len(wire["bits"]) - 1 - position
        return [wire["bits"][position]] if 0 <= position < len(wire["bits"]) else None

    def source(self, file):
        if file not in self.lines:
            path = os.path.join(self.root, file)
            if not os.path.isfile(path):
                raise Failure(f"source {file} named by the netlist is missing")
            self.lines[file] = open(path).read().split("\n")
        return self.lines[file]

    def places(self, cell):
        # Each part of a cell's source: file, first line, and its texts (the span on one
        # line, and the whole first line).
        found = []
        for part in cell["attributes"].get("src", "").split("|"):
            match = re.match(r"^(.*):(\d+)\.(\d+)-(\d+)\.(\d+)$", part)
            if not match:
                continue
            file = match.group(1)
            first, start, last, end = map(int, match.groups()[1:])
            lines = self.source(file)
            if first > len(lines):
                raise Failure(f"{part} lies beyond the end of {file}")
            texts = {lines[first - 1].strip()}
            if first == last:
                texts.add(lines[first - 1][start - 1:end - 1])
            found.append((os.path.normpath(file), first, texts))
        return found

    def at(self, cell, file, line, text=None):
        return any(place_file == os.path.normpath(file) and first == line and (text is None or text in texts)
                   for place_file, first, texts in self.places(cell))

    def says(self, cell, text):
        return any(text in texts for _, _, texts in self.places(cell))

    def cone(self, bits, memory):
        # The logic of a target: its own registers, and the logic in front of them up to
        # other registers and the unit's ports.
        first = {self.drivers[bit] for bit in bits if bit in self.drivers}
        if memory:
            first |= {name for name, cell in self.cells.items()
                      if cell["parameters"].get("MEMID", "").lstrip("\\") == memory}
        seen = set()
        work = list(first)
        while work:
            name = work.pop()
            if name in seen:
                continue
            seen.add(name)
            cell = self.cells[name]
            if cell["type"] in SEQUENTIAL and name not in first:
                continue
            for pin, pin_bits in cell["connections"].items():
                if self.direction(cell, pin) == "input":
                    work += [self.drivers[bit] for bit in pin_bits if bit in self.drivers]
        return seen


def candidates(unit, change, local_target, signal_bits):
    # Every (cell, pin, bits, side) that the change line can mean in this unit.
    memories = {cell["parameters"].get("MEMID", "").lstrip("\\") for cell in unit.cells.values()}
    memory = local_target if local_target in memories else None
    target_bits = unit.net(local_target) or []
    if not memory and not target_bits:
        raise Unparsed(f"no net or memory {local_target} in the unit")
    operand = change["expr"] if change["expr"] is not None else change["after"]
    consumer = change["inside"] is not None or change["condition"] is not None
    found = []
    for name in sorted(unit.cone(target_bits, memory)):
        cell = unit.cells[name]
        if change["type"] and cell["type"] != change["type"]:
            continue
        if not unit.at(cell, change["file"], change["line"], change["inside"]):
            continue
        if change["condition"] is not None and not unit.says(cell, change["condition"]):
            continue
        for pin, bits in cell["connections"].items():
            side = unit.direction(cell, pin)
            if change["pin"] and pin != change["pin"]:
                continue
            if change["condition"] is not None and pin != "S":
                continue
            if consumer and side == "input":
                # The operand feeds this cell.
                if change["constant"]:
                    positions = [p for p, bit in enumerate(bits) if isinstance(bit, str)]
                elif change["signal"] is not None:
                    positions = [p for p, bit in enumerate(bits) if bit in signal_bits]
                else:
                    positions = [p for p, bit in enumerate(bits) if bit in unit.drivers
                                 and unit.says(unit.cells[unit.drivers[bit]], operand)]
            elif not consumer and side == "output" and not change["constant"]:
                # The operand is this cell's own result.
                if operand is not None and not unit.says(cell, operand):
                    continue
                positions = list(range(len(bits)))
                if change["signal"] is not None:
                    positions = [p for p, bit in enumerate(bits) if bit in signal_bits]
            else:
                continue
            positions = pick_bits(change, bits, positions)
            if positions:
                found.append((name, pin, positions, side))
    return found


def pick_bits(change, bits, positions):
    if change["width"] is not None:
        if len(bits) != int(change["width"]):
            return []
        wanted = int(change["pin_bit"])
    elif change["bit"] is not None:
        wanted = int(change["bit"])
    else:
        return positions
    return [wanted] if wanted in positions else []


def outside_signal(signal, path, unit, wires):
    # A signal named outside the unit reaches it through one of its input ports.
    name = re.sub(r"\[\d+\]$", "", signal)
    index = re.search(r"\[(\d+)\]$", signal)
    if name not in wires:
        raise Unparsed(f"no wire {name} in the design")
    bits = wires[name]["bits"]
    if index:
        bits = [bits[int(index.group(1)) - wires[name].get("offset", 0)]]
    found = []
    for port, body in unit.module["ports"].items():
        wire = wires.get(f"{path}.{port}")
        if wire is None or body["direction"] != "input":
            continue
        found += [body["bits"][position] for position, bit in enumerate(wire["bits"]) if bit in bits]
    return found


# MUTATION AND PROOF MODEL
def next_bit(module):
    highest = 1
    for wire in module["netnames"].values():
        highest = max([highest] + [bit for bit in wire["bits"] if isinstance(bit, int)])
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    return highest + 1


def add_cell(module, name, kind, connections):
    ports = {"$not": ("A", "Y"), "$pos": ("A", "Y"), "$or": ("A", "B", "Y"), "$and": ("A", "B", "Y")}[kind]
    parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
    if "B" in ports:
        parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
    module["cells"][name] = {
        "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
        "port_directions": {pin: "output" if pin == "Y" else "input" for pin in ports},
        "connections": connections,
    }


def mutate(module, point, fault):
    cell_name, pin, positions, side = point
    module = copy.deepcopy(module)
    cell = module["cells"][cell_name]
    fresh = next_bit(module)
    constant = fault[-1] if fault.startswith("stuck") else None
    for index, position in enumerate(positions):
        old = cell["connections"][pin][position]
        if side == "input" and constant is not None:
            cell["connections"][pin][position] = constant
        elif side == "input":
            cell["connections"][pin][position] = fresh
            add_cell(module, f"$mutant_{index}", "$not", {"A": [old], "Y": [fresh]})
        else:
            # The cell drives a new net, and the old net takes the fault.
            cell["connections"][pin][position] = fresh
            if constant is not None:
                add_cell(module, f"$mutant_{index}", "$pos", {"A": [constant], "Y": [old]})
            else:
                add_cell(module, f"$mutant_{index}", "$not", {"A": [fresh], "Y": [old]})
        fresh += 1
    return module


def clock_gates(module, clock_bits):
    # A register behind the kit's clock gate loads at the clock's edge when the gate's
    # enable or test input was high, so it becomes a register with that enable.
    gates = {}
    fresh = next_bit(module)
    for name, cell in list(module["cells"].items()):
        if cell["type"].startswith("ICG"):
            pins = cell["connections"]
            add_cell(module, f"{name}$enable", "$or", {"A": pins["ENA"], "B": pins["SE"], "Y": [fresh]})
            gates[pins["GCLK"][0]] = (pins["CLK"], fresh)
            fresh += 1
            del module["cells"][name]
    for name, cell in list(module["cells"].items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] in clock_bits or not int(cell["parameters"].get("CLK_ENABLE", "1"), 2):
            continue
        if clock[0] not in gates:
            raise Failure(f"{cell['type']} {name} has a clock that is neither the unit's nor gated from it")
        source, enable = gates[clock[0]]
        if source[0] not in clock_bits:
            raise Failure(f"the clock gate in front of {name} is not fed by the unit's clock")
        cell["connections"]["CLK"] = list(source)
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        elif cell["type"] in ("$memwr_v2", "$memrd_v2"):
            gated = []
            for position, bit in enumerate(cell["connections"]["EN"]):
                add_cell(module, f"{name}$gated_{position}", "$and", {"A": [bit], "B": [enable], "Y": [fresh]})
                gated.append(fresh)
                fresh += 1
            cell["connections"]["EN"] = gated
        else:
            raise Failure(f"{cell['type']} {name} behind a clock gate is not handled")
    return module


def cut_macros(module, boxes):
    # A macro inside the unit is compared at its pins: its outputs become shared inputs,
    # and its inputs become outputs of the unit.
    for name, cell in list(module["cells"].items()):
        if cell["type"] not in boxes:
            continue
        label = re.sub(r"\W", "_", name)
        for pin, bits in cell["connections"].items():
            direction = boxes[cell["type"]]["ports"][pin]["direction"]
            port = f"macro_{label}_{pin}"
            module["ports"][port] = {"direction": "input" if direction == "output" else "output", "bits": bits}
            module["netnames"][port] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del module["cells"][name]
    return module


def proof_module(module, boxes):
    module = clock_gates(copy.deepcopy(module), set(module["ports"][CLOCK]["bits"]))
    return cut_macros(module, boxes)


def harness(ports, reset_cycles):
    if any(port["direction"] not in ("input", "output") for port in ports.values()):
        raise Failure("the unit has an inout port")
    inputs = [(name, len(port["bits"])) for name, port in ports.items()
              if port["direction"] == "input" and name not in (CLOCK, RESET) + HELD_LOW]
    held = [name for name, port in ports.items() if port["direction"] == "input" and name in HELD_LOW]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    if not outputs:
        raise Failure("the unit has no outputs")
    width = reset_cycles.bit_length()
    header = [f"  input {CLOCK}", f"  input {RESET}"] + [f"  input [{bits - 1}:0] {name}" for name, bits in inputs]
    lines = ["module mutant_miter (", ",\n".join(header), ");", ""]
    for side in ("gold", "gate"):
        lines += [f"  wire [{bits - 1}:0] {side}_{name};" for name, bits in outputs]
        pins = [f".{CLOCK}({CLOCK})", f".{RESET}({RESET})"] + [f".{name}({name})" for name, _ in inputs]
        pins += [f".{name}('0)" for name in held] + [f".{name}({side}_{name})" for name, _ in outputs]
        lines += [f"  {side} u_{side} (", "    " + ",\n    ".join(pins), "  );", ""]
    lines += [
        "  // RESET",
        f"  reg [{width - 1}:0] low_cycles = 0;",
        "  reg settled = 1'b0;",
        "",
        f"  always @(posedge {CLOCK}) begin",
        f"    if ({RESET}) low_cycles <= 0;",
        f"    else if (low_cycles != {reset_cycles}) low_cycles <= low_cycles + 1;",
        f"    if (!{RESET} && low_cycles == {reset_cycles - 1}) settled <= 1'b1;",
        "  end",
        "",
        "  // OUTPUTS",
        "  always @* begin",
        f"    if (!settled || (low_cycles != 0 && low_cycles != {reset_cycles})) assume (!{RESET});",
        "    if (settled) begin",
    ]
    lines += [f"      same_{name}: assert (gold_{name} == gate_{name});" for name, _ in outputs]
    lines += ["    end", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def write_proof(folder, gold, gate, reset_cycles, depth, timeout):
    os.makedirs(folder, exist_ok=True)
    for name, module in (("gold", gold), ("gate", gate)):
        with open(os.path.join(folder, name + ".json"), "w") as handle:
            json.dump({"creator": "mutant_survivors", "modules": {name: module}}, handle)
    with open(os.path.join(folder, "harness.sv"), "w") as handle:
        handle.write(harness(gold["ports"], reset_cycles))
    # Registers start at zero. The reset clears every register of a sound unit, and since a
    # reset can come again after the unit has run, a register that a mutant keeps from
    # resetting still shows what the unit had loaded before.
    with open(os.path.join(folder, "bmc.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]", "mode bmc", f"depth {depth}", f"timeout {timeout}", "",
            "[engines]", "abc bmc3", "",
            "[script]", "read_json gold.json", "read_json gate.json",
            "read_verilog -formal harness.sv", "prep -top mutant_miter",
            "memory_map", "opt_clean", "setundef -init -zero", "",
            "[files]", "gold.json", "gate.json", "harness.sv", "",
        ]))


def prove(folder, timeout):
    started = time.time()

    # SHORT DIFFERENCES, WITH A TRACE
    log = os.path.join(folder, "bmc.log")
    with open(log, "w") as handle:
        try:
            subprocess.run(["sby", "-f", "bmc.sby"], cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=timeout + 120, env=tool_environment())
        except subprocess.TimeoutExpired:
            return "undecided", f"bounded run still going after {timeout + 120} s", time.time() - started
    text = open(log).read()
    log = os.path.relpath(log)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if status == ["FAIL"]:
        failed = re.findall(r"failed assertion \S+?same_(\w+) at \S+ step (\d+)", text)
        traces = sorted(glob.glob(os.path.join(folder, "bmc", "engine_*", "trace*.vcd")))
        outputs = ", ".join(sorted({name for name, _ in failed})) or "an output"
        step = f" from step {min(int(step) for _, step in failed)}" if failed else ""
        trace = os.path.relpath(traces[0]) if traces else "no trace written"
        return "differs", f"{outputs}{step}, trace {trace}", time.time() - started
    if status != ["PASS"]:
        return "undecided", f"bounded run ended {', '.join(status) or 'without a verdict'}, see {log}", \
            time.time() - started

    # UNBOUNDED PROOF OF THE SAME MODEL
    # dprove tries register correspondence and induction before reachability.
    log = os.path.join(folder, "dprove.log")
    command = ["yosys-abc", "-c", f"read_aiger bmc/model/design_aiger.aig; fold; strash; dprove -v -T {timeout}"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=timeout + 60, env=tool_environment())
        except subprocess.TimeoutExpired:
            return "undecided", f"no answer in {timeout} s", time.time() - started
    text = open(log).read()
    log = os.path.relpath(log)
    seconds = time.time() - started
    if re.search(r"^Networks are equivalent", text, re.M):
        return "equivalent", "", seconds
    if re.search(r"^Networks are NOT EQUIVALENT", text, re.M):
        return "differs", f"beyond {DEPTH} cycles, no trace, see {log}", seconds
    return "undecided", f"no answer in {timeout} s, see {log}", seconds


def verdict(proofs, points):
    # Where a line matches several cells (one per loop pass), every one must agree.
    kinds = [item[0] for item in proofs]
    count = len(kinds)
    if all(kind == "equivalent" for kind in kinds):
        return "equivalent", f"{count} matching cell(s), every one proved"
    if all(kind == "differs" for kind in kinds):
        return "differs", f"{count} matching cell(s), every one differs; {proofs[0][1]}"
    notes = [f"{point[0]}.{point[1]}: {kind} {note}".strip()
             for point, (kind, note, _) in zip(points, proofs) if kind != "equivalent"]
    return "undecided", f"{count} matching cell(s); " + "; ".join(notes[:2])


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="mutants.csv of a mutant run")
    parser.add_argument("--draw", action="append", choices=DRAWS, help="draws to take (default: both)")
    parser.add_argument("--number", action="append", default=[], help="only these survivors")
    parser.add_argument("--out", default="build/checks/mutant_survivors")
    parser.add_argument("--root", default=".")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--reset-cycles", type=int, default=RESET_CYCLES)
    parser.add_argument("--depth", type=int, default=DEPTH)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()
    root = os.path.abspath(arguments.root)
    out = os.path.abspath(arguments.out)
    draws = arguments.draw or list(DRAWS)

    # INPUTS
    try:
        for tool in ("yosys", "sby", "yosys-abc"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        if arguments.reset_cycles < 2:
            raise Failure("--reset-cycles must be 2 or more")
        rows = read_rows(arguments.csv)
        survivors = [row for row in rows if row["verdict"] == "survived" and row["draw"] in draws
                     and (not arguments.number or row["number"] in arguments.number)]
        if arguments.number and len(survivors) != len(set(arguments.number)):
            raise Failure("not every number asked for is a survivor of the draws asked for")
        design = json.load(open(os.path.join(root, DESIGN_JSON)))
        if os.path.isdir(out):
            shutil.rmtree(out)
        os.makedirs(out)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"mutant_survivors: FAIL, {error}")
        return 1
    print(f"mutant_survivors: {len(survivors)} survivors in {arguments.csv} ({', '.join(draws)})")
    if not survivors:
        print("mutant_survivors: PASS, no survivor to prove")
        return 0

    # CHANGES AND UNITS
    results = {}
    changes = {}
    for row in survivors:
        try:
            changes[row["number"]] = parse_change(row["change"])
        except Unparsed as error:
            results[row["number"]] = ("unparsed", str(error), 0.0)
    units = {}
    places = {}
    try:
        modules = elaborate(root, out, design, 600) if changes else []
        outside = set()
        for number, change in list(changes.items()):
            try:
                module, path, local = find_unit(change, modules, design["top"])
            except Unparsed as error:
                results[number] = ("unparsed", str(error), 0.0)
                del changes[number]
                continue
            units.setdefault(module, f"unit{len(units)}")
            places[number] = (module, path, local)
            if change["signal"] and not change["signal"].startswith(path + "."):
                outside.add(re.sub(r"\[\d+\]$", "", change["signal"]))
        if units:
            extract(root, out, units, set(), 600)
        loaded = {module: Unit(os.path.join(out, name + ".json"), module, root) for module, name in units.items()}
        wires = {}
        if outside:
            # The unit's port wires in the flattened design show which port an outside signal reaches.
            names = set(outside)
            for module, path, _ in places.values():
                names |= {f"{path}.{port}" for port in loaded[module].module["ports"]}
            extract(root, out, {}, names, 600)
            wires = next(iter(json.load(open(os.path.join(out, "wires.json")))["modules"].values()))["netnames"]
    except Failure as error:
        print(f"mutant_survivors: FAIL, {error}")
        return 1

    # PROOF FOLDERS
    tasks = []
    for module, name in units.items():
        unit = loaded[module]
        if CLOCK not in unit.module["ports"] or RESET not in unit.module["ports"]:
            print(f"mutant_survivors: FAIL, {module} has no {CLOCK} or {RESET} port")
            return 1
        try:
            # Gold against gold: the harness and the reset leave no freedom of their own.
            gold = proof_module(unit.module, unit.boxes)
            folder = os.path.join(out, name, "baseline")
            write_proof(folder, gold, gold, arguments.reset_cycles, arguments.depth, arguments.timeout)
        except Failure as error:
            print(f"mutant_survivors: FAIL, {module}: {error}")
            return 1
        tasks.append(("baseline", module, folder))
    for number, change in changes.items():
        module, path, local = places[number]
        unit = loaded[module]
        try:
            signal_bits = None
            if change["signal"] and change["signal"].startswith(path + "."):
                signal_bits = unit.net(change["signal"][len(path) + 1:])
            elif change["signal"]:
                signal_bits = outside_signal(change["signal"], path, unit, wires)
            if change["signal"] and not signal_bits:
                raise Unparsed(f"{change['signal']} reaches no net of the unit")
            points = candidates(unit, change, local, signal_bits)
            if not points:
                raise Unparsed("no cell of the unit matches the change line")
            gold = proof_module(unit.module, unit.boxes)
            for index, point in enumerate(points):
                gate = proof_module(mutate(unit.module, point, change["fault"]), unit.boxes)
                folder = os.path.join(out, units[module], f"mutant{number}_{index}")
                write_proof(folder, gold, gate, arguments.reset_cycles, arguments.depth, arguments.timeout)
                tasks.append((number, point, folder))
        except (Unparsed, Failure) as error:
            results[number] = ("unparsed", str(error), 0.0)

    # PROOFS
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(prove, folder, arguments.timeout): folder for _, _, folder in tasks}
        for future in concurrent.futures.as_completed(futures):
            outcomes[futures[future]] = future.result()

    # RESULTS
    failed = False
    baselines = {}
    for key, module, folder in tasks:
        if key == "baseline":
            baselines[module] = outcomes[folder]
            kind, note, seconds = outcomes[folder]
            print(f"  gold against gold, {module}: {kind} ({seconds:.0f} s) {note}")
            failed |= kind != "equivalent"
    for number in changes:
        if number in results:
            continue
        own = [(outcomes[folder], point) for key, point, folder in tasks if key == number]
        proofs, points = [item[0] for item in own], [item[1] for item in own]
        kind, note = verdict(proofs, points)
        if baselines[places[number][0]][0] != "equivalent":
            kind, note = "undecided", "gold against gold was not proved"
        results[number] = (kind, note, sum(item[2] for item in proofs))

    print(f"  {'number':>6} {'draw':<8} {'unit':<22} {'result':<11} {'time':>6}  detail")
    table = []
    for row in survivors:
        number = row["number"]
        kind, note, seconds = results[number]
        unit = places[number][0].split("$")[0] if number in places else os.path.basename(
            row["change"].split(":")[0]).replace(".sv", "")
        failed |= kind != "equivalent"
        table.append((number, row["draw"], unit, kind, f"{seconds:.0f}", note))
        print(f"  {number:>6} {row['draw']:<8} {unit:<22} {kind:<11} {seconds:6.0f}  {note}")
    with open(os.path.join(out, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["number", "draw", "unit", "result", "seconds", "detail"])
        writer.writerows(table)

    for draw in draws:
        drawn = [row for row in rows if row["draw"] == draw]
        if not drawn:
            continue
        caught = sum(row["verdict"] == "caught" for row in drawn)
        proved = sum(1 for line in table if line[1] == draw and line[3] == "equivalent")
        left = sum(1 for line in table if line[1] == draw and line[3] != "equivalent")
        print(f"  draw {draw}: {caught} of {len(drawn)} caught, {proved} survivors proved equivalent, {left} left")
    different = [line[0] for line in table if line[3] == "differs"]
    if different:
        print(f"  differ at their unit's outputs: {', '.join(different)}")
    proved = sum(1 for line in table if line[3] == "equivalent")
    print(f"mutant_survivors: {'FAIL' if failed else 'PASS'}, {proved} of {len(table)} survivors proved "
          f"equivalent at their unit's outputs, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"mutant_survivors: FAIL, {error}")
        sys.exit(1)
