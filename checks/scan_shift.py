#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGNS = {"pair": "txffe_pair", "top": "txffe"}
BLOCK = "txffe_pair"
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SUFFIXES = ("R", "L", "SL")


class CheckError(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<directive>`[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[\[\](){},;.=:#]))",
    re.S,
)


def tokens(text, path):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "directive"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value, match.start(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.loads = {}
        self.end = None

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def finish(self):
        for left, right in self.assigns:
            self.join(left, right)
        for index, instance in enumerate(self.instances):
            for pin, net in instance["pins"].items():
                self.loads.setdefault(self.find(net), []).append((index, pin))
        self.by_name = {instance["name"]: index for index, instance in enumerate(self.instances)}

    def port_bits(self, name):
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.path = path
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None, None, None
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError(f"{self.path}: file ends early")
        item = self.items[self.position]
        if expected is not None and item[1] != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {item[1]!r} at offset {item[2]}")
        self.position += 1
        return item

    def bit_range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def reference(self, module):
        kind, value, _ = self.take()
        if kind == "number":
            return ["'0" if value.endswith("0") else "'1"]
        if value == "{":
            bits = []
            while True:
                bits += self.reference(module)
                if self.take()[1] == "}":
                    return bits
        if kind != "name":
            raise CheckError(f"{self.path}: cannot read net {value!r}")
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise CheckError(f"{self.path}: part select on {value} is not read")
            self.take("]")
            return [f"{value}[{bit}]"]
        msb, lsb = module.widths.get(value, (None, None))
        if msb is None:
            return [value]
        return module.port_bits(value)


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    reader = Reader(text, path)
    modules = {}
    module = None
    while reader.peek()[0] is not None:
        kind, value, start = reader.take()
        if value == "module":
            module = Module(reader.take()[1])
            modules[module.name] = module
            while reader.take()[1] != ";":
                pass
        elif value == "endmodule":
            module.end = start
            module.finish()
            module = None
        elif module is None:
            raise CheckError(f"{path}: {value!r} outside a module")
        elif value in ("input", "output", "inout", "wire"):
            msb, lsb = reader.bit_range()
            while True:
                name = reader.take()[1]
                module.widths[name] = (msb, lsb)
                if value != "wire":
                    module.ports[name] = value
                if reader.take()[1] == ";":
                    break
        elif value == "assign":
            left = reader.reference(module)
            reader.take("=")
            right = reader.reference(module)
            reader.take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths at offset {start}")
            module.assigns += [pair for pair in zip(left, right) if not pair[1].startswith("'")]
        elif kind == "name":
            cell = value
            name = reader.take()[1]
            pins = {}
            reader.take("(")
            while reader.peek()[1] == ".":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                bits = [] if reader.peek()[1] == ")" else reader.reference(module)
                reader.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            semicolon = reader.take(";")
            module.instances.append({"cell": cell, "name": name, "pins": pins,
                                     "span": (start, semicolon[2] + 1)})
        else:
            raise CheckError(f"{path}: cannot read {value!r} at offset {start}")
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules, text


# STRUCTURAL TRACE
def chain_sinks(module, net, blocks):
    # Breadth first through buffers and inverters, counting inversions.
    sinks = []
    seen = set()
    queue = [(module.find(net), 0)]
    outputs = {module.find(bit): bit for name, direction in module.ports.items()
               if direction == "output" for bit in module.port_bits(name)}
    while queue:
        net, inversions = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net in outputs and outputs[net].startswith("scan_out["):
            sinks.append(("port", outputs[net], inversions))
        for index, pin in module.loads.get(net, []):
            instance = module.instances[index]
            cell = instance["cell"]
            if SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append(("flop", index, inversions))
            elif cell in blocks and pin.startswith("scan_in["):
                sinks.append(("block", (index, pin), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in instance["pins"]:
                step = 1 if INVERTER.match(cell) else 0
                queue.append((module.find(instance["pins"]["Y"]), inversions + step))
    return sinks


def trace_chain(module, index, blocks):
    start = f"scan_in[{index}]"
    net = start
    flops = []
    inversions = 0
    hops = 0
    while True:
        hops += 1
        if hops > 100000:
            raise CheckError(f"{module.name} {start}: trace does not end")
        sinks = chain_sinks(module, net, blocks)
        if not sinks:
            raise CheckError(f"{module.name} {start}: chain stops at net {net} after {len(flops)} flops")
        if len(sinks) > 1:
            names = [describe(module, sink) for sink in sinks]
            raise CheckError(f"{module.name} {start}: chain branches at net {net} after {len(flops)} flops, to {', '.join(names)}")
        kind, target, step = sinks[0]
        inversions += step
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise CheckError(f"{module.name} {start}: chain ends on {target}")
            return {"length": len(flops), "inversions": inversions, "parity": inversions % 2, "flops": flops}
        if kind == "flop":
            instance = module.instances[target]
            flops.append(instance["name"])
            inversions += 1
            if "QN" not in instance["pins"]:
                raise CheckError(f"{module.name} {start}: {instance['name']} has no QN net")
            net = instance["pins"]["QN"]
            continue
        instance_index, pin = target
        instance = module.instances[instance_index]
        inner = blocks[instance["cell"]][pin]
        flops += [f"{instance['name']}/{flop}" for flop in inner["flops"]]
        inversions += inner["inversions"]
        out_pin = pin.replace("scan_in", "scan_out")
        if out_pin not in instance["pins"]:
            raise CheckError(f"{module.name} {start}: {instance['name']}.{out_pin} is not connected")
        net = instance["pins"][out_pin]


def describe(module, sink):
    kind, target, _ = sink
    if kind == "port":
        return target
    if kind == "flop":
        return module.instances[target]["name"] + ".SI"
    return f"{module.instances[target[0]]['name']}.{target[1]}"


def chain_indices(module):
    if "scan_in" not in module.widths or "scan_out" not in module.widths:
        raise CheckError(f"{module.name} has no scan_in or scan_out port")
    return sorted(int(bit[8:-1]) for bit in module.port_bits("scan_in"))


def trace_all(module, blocks):
    traces = {}
    errors = []
    for index in chain_indices(module):
        try:
            traces[index] = trace_chain(module, index, blocks)
        except CheckError as error:
            errors.append(str(error))
    return traces, errors


# CHAIN FILES
def read_chain_file(path):
    try:
        with open(path) as chain_file:
            data = json.load(chain_file)
        chains = {}
        for chain in data["chains"]:
            entry = {
                "length": int(chain["length"]), "parity": int(chain["parity"]),
                "domain": chain["domain"], "flops": [flop.replace("\\", "") for flop in chain["flops"]],
            }
            if "block" in chain:
                entry.update(block=chain["block"], block_length=int(chain["block_length"]),
                             link_length=int(chain["link_length"]))
            chains[int(chain["index"])] = entry
        return chains
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read chain file {path}: {error}")


# A chain through a block lists only this level's flops, its link segment,
# which must follow all of the block's own flops.
def compare_file(name, traces, chains):
    errors = []
    for index, chain in sorted(chains.items()):
        if index not in traces:
            errors.append(f"{name} chain {index}: in the chain file but not traced in the netlist")
            continue
        trace = traces[index]
        flops = trace["flops"]
        if "block" in chain:
            inner = [flop for flop in flops if "/" in flop]
            link = [flop for flop in flops if "/" not in flop]
            if len(chain["flops"]) != chain["link_length"] or chain["length"] != chain["block_length"] + chain["link_length"]:
                errors.append(f"{name} chain {index}: chain file gives {chain['length']} flops, {chain['block_length']} "
                              f"in {chain['block']} and a segment of {chain['link_length']}, "
                              f"but lists {len(chain['flops'])}")
                continue
            if len(inner) != chain["block_length"] or any(not flop.startswith(chain["block"] + "/") for flop in inner):
                errors.append(f"{name} chain {index}: netlist has {len(inner)} flops in blocks, chain file "
                              f"{chain['block_length']} in {chain['block']}")
                continue
            if flops[:len(inner)] != inner:
                errors.append(f"{name} chain {index}: the link segment does not follow all of {chain['block']}'s flops")
                continue
            flops = link
        if trace["length"] != chain["length"] or trace["parity"] != chain["parity"]:
            errors.append(f"{name} chain {index}: netlist has {trace['length']} flops, parity {trace['parity']}; "
                          f"chain file {chain['length']}, parity {chain['parity']}")
        elif flops != chain["flops"]:
            position = next((i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                            min(len(flops), len(chain["flops"])))
            found = flops[position] if position < len(flops) else "the end"
            wanted = chain["flops"][position] if position < len(chain["flops"]) else "the end"
            errors.append(f"{name} chain {index}: order differs from the chain file at flop {position} "
                          f"({found} against {wanted})")
    for index in sorted(set(traces) - set(chains)):
        errors.append(f"{name} chain {index}: traced in the netlist but not in the chain file")
    return errors


def own_chains(traces):
    return {index: trace for index, trace in traces.items() if not any("/" in flop for flop in trace["flops"])}


def check_structure(netlists, chain_files, level):
    pair_modules, pair_text = read_netlist(netlists["pair"])
    if BLOCK not in pair_modules:
        raise CheckError(f"{netlists['pair']} has no module {BLOCK}")
    pair = pair_modules[BLOCK]
    pair_traces, errors = trace_all(pair, {})
    pair_chains = read_chain_file(chain_files["pair"])
    errors += compare_file("pair", pair_traces, pair_chains)
    if level == "pair":
        return pair, pair_text, pair_traces, errors, pair_chains
    if len(pair_traces) != len(chain_indices(pair)):
        raise CheckError("the pair's chains are broken, so the top's cannot be traced: " + "; ".join(errors))
    blocks = {BLOCK: {f"scan_in[{index}]": trace for index, trace in pair_traces.items()}}
    modules, text = read_netlist(netlists["top"])
    if DESIGNS["top"] not in modules:
        raise CheckError(f"{netlists['top']} has no module {DESIGNS['top']}")
    module = modules[DESIGNS["top"]]
    traces, top_errors = trace_all(module, blocks)
    errors += top_errors
    top_chains = read_chain_file(chain_files["top"])
    errors += compare_file("top", traces, top_chains)
    return module, text, traces, errors, top_chains


# TOOLS
def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{' '.join(command)} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command)} exited {result.returncode} (log {log})")


def write_makefile(out, recipes):
    path = os.path.join(out, "steps.mk")
    with open(path, "w") as makefile:
        makefile.write(f"include {os.path.join(ROOT, 'tools', 'tools.mk')}\n")
        for target, recipe in recipes.items():
            makefile.write(f"\n{target}:\n\t{recipe}\n")
    return path


def write_netlist(odb, verilog, out, threads, timeout):
    if not os.path.isfile(odb):
        raise CheckError(f"missing layout {odb}")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write("read_db $::env(ODB_FILE)\nwrite_verilog $::env(VERILOG_FILE)\n")
    makefile = write_makefile(out, {"netlist": f"ODB_FILE={odb} VERILOG_FILE={verilog} $(PNR_BATCH) {script}"})
    run(["make", "-s", "--no-print-directory", "-f", makefile, "netlist", f"THREADS={threads}"],
        verilog + ".log", timeout)
    if not os.path.isfile(verilog):
        raise CheckError(f"no netlist written from {odb}")


# KIT CELL MODELS
# The kit's models are read at run time and written out once per threshold
# flavour. Their specify blocks go, each delayed_ copy becomes a plain assign,
# and every flop output gets 50 ps. The tree has no delay here, so without it a
# flop on a deeper branch would take its neighbour's new value in the same edge.
BLOCK_TEXT = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b[^\n]*\n", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)")
FLOP_OUTPUT = re.compile(r"\bbuf\s*\(\s*(QN|Q)\s*,")


def own_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


def write_cell_models(out, skip):
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    primitives = {}
    modules = []
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit cell models {path}")
        with open(path) as source:
            text = source.read()
        for match in BLOCK_TEXT.finditer(text):
            kind, name, body = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, body)
                continue
            if SPECIFY.search(body):
                body = SPECIFY.sub("", body)
                copies = sorted(set(DELAYED.findall(body)))
                assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in copies)
                body = re.sub(r"(^\s*endmodule)", assigns.replace("\\", "\\\\") + r"\1", body, count=1, flags=re.M)
                if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", name):
                    body = FLOP_OUTPUT.sub(r"buf #0.05 (\1,", body)
            modules.append((name, body))
    if not modules:
        raise CheckError(f"no cell models found in {folder}")
    path = os.path.join(out, "cells.v")
    with open(path, "w") as cells:
        cells.write("`timescale 1ns/10ps\n")
        cells.writelines(primitives.values())
        for suffix in SUFFIXES:
            for name, body in modules:
                renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
                if renamed in skip:
                    continue
                cells.write(body.replace(name, renamed, 1))
    return path


# BENCH
def write_bench(out, module, chains, cycles, pattern_file):
    ports = []
    for name, direction in sorted(module.ports.items()):
        msb, lsb = module.widths[name]
        if name in ("clk", "scan_clk", "reg_clk"):
            ports.append(f"    .{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            ports.append(f"    .{name}(1'b1)")
        elif name == "scan_in":
            ports.append(f"    .{name}(scan_in)")
        elif name == "scan_out":
            ports.append(f"    .{name}(scan_out)")
        elif direction == "input":
            ports.append(f"    .{name}('0)")
        else:
            ports.append(f"    .{name}()")
    path = os.path.join(out, "scan_shift_tb.sv")
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];

  {module.name} dut (
{(","+chr(10)).join(ports)}
  );

  // Each cycle: new inputs, a sample before the rising edge, then the edge.
  initial begin
    $readmemb("{pattern_file}", stimulus);
    clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #2500;
      $display("SHIFT %0d %b", cycle, scan_out);
      #2500 clock = 1'b1;
      #5000 clock = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
""")
    return path


def simulate(out, files, seed, timeout):
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as file_list:
        file_list.write("\n".join(files) + "\n")
    log = os.path.join(out, "sim.log")
    makefile = write_makefile(out, {"shift": f"$(call run_sim,{listing},scan_shift_tb,,{seed},{log})"})
    run(["make", "-s", "--no-print-directory", "-f", makefile, "shift"], os.path.join(out, "make.log"), timeout)
    samples = {}
    ended = False
    with open(log) as output:
        for line in output:
            fields = line.split()
            if fields[:2] == ["SHIFT", "END"]:
                ended = True
            elif len(fields) == 3 and fields[0] == "SHIFT":
                samples[int(fields[1])] = fields[2][::-1]
    if not ended:
        raise CheckError(f"simulation did not finish (log {log})")
    return samples


def judge_simulation(traces, patterns, samples, cycles):
    errors = []
    for index, trace in sorted(traces.items()):
        length, parity = trace["length"], trace["parity"]
        pattern = patterns[index]
        seen = []
        for cycle in range(cycles):
            if cycle not in samples or index >= len(samples[cycle]):
                raise CheckError(f"no sample of scan_out[{index}] in cycle {cycle}")
            seen.append(samples[cycle][index])
        window = seen[length:length + len(pattern)]
        unknown = [cycle for cycle, bit in enumerate(window) if bit not in "01"]
        if len(window) < len(pattern):
            errors.append(f"chain {index}: simulation too short for {length} flops")
            continue
        if unknown:
            errors.append(f"chain {index}: scan_out[{index}] is {window[unknown[0]]} {len(unknown)} times "
                          f"after {length} shifts")
            continue
        expected = "".join(str(bit ^ parity) for bit in pattern)
        if "".join(window) == expected:
            continue
        found = None
        text = "".join(seen)
        for delay in range(cycles - len(pattern) + 1):
            for polarity in (0, 1):
                if text[delay:delay + len(pattern)] == "".join(str(bit ^ polarity) for bit in pattern):
                    found = (delay, polarity)
                    break
            if found:
                break
        if found:
            errors.append(f"chain {index}: simulation shifts through {found[0]} flops with parity {found[1]}, "
                          f"the {trace.get('source', 'netlist trace')} gives {length} with parity {parity}")
        else:
            errors.append(f"chain {index}: scan_out[{index}] never repeats the pattern")
    return errors


# BROKEN COPIES
def net_text(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def break_netlist(text, module, traces, kind, index):
    trace = traces[index]
    flops = [flop for flop in trace["flops"] if "/" not in flop]
    if len(flops) < 3:
        raise CheckError(f"chain {index} is too short to break")
    middle = len(flops) // 2
    before = module.instances[module.by_name[flops[middle - 1]]]
    skipped = module.instances[module.by_name[flops[middle]]]
    after = module.instances[module.by_name[flops[middle + 1]]]
    start, end = after["span"]
    statement = text[start:end]
    if kind == "skip":
        source = before["pins"]["QN"]
        extra = ""
        note = f"{after['name']}.SI now takes {before['name']}.QN, skipping {skipped['name']}"
    else:
        source = "scan_break_net"
        extra = (f" wire scan_break_net;\n INVx1_ASAP7_75t_L scan_break_inverter (.A({net_text(skipped['pins']['QN'])}),\n"
                 f"    .Y(scan_break_net));\n")
        note = f"an inverter between {skipped['name']}.QN and {after['name']}.SI"
    changed, count = re.subn(r"\.SI\((?:[^()\\]|\\\S+\s)*\)", f".SI({net_text(source)})", statement)
    if count != 1:
        raise CheckError(f"cannot find the SI connection of {after['name']}")
    text = text[:start] + changed + text[end:]
    if extra:
        closing = module.end - len(statement) + len(changed)
        text = text[:closing] + extra + text[closing:]
    return text, note


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a level's final netlist.")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--build", default="build/scan", help="build folder that holds pair/ and top/")
    parser.add_argument("--netlist", help="the level's netlist, written from final.odb when not given")
    parser.add_argument("--pair-netlist", help="the pair's netlist for the top, written from final.odb when not given")
    parser.add_argument("--out", help="work folder, default <build>/shift_<level>")
    parser.add_argument("--break", dest="breakage", choices=["skip", "invert"],
                        help="break one chain in a copy of the netlist first; the check must then fail")
    parser.add_argument("--break-chain", type=int,
                        help="the chain to break, by default the first of the level's own; a chain through a "
                             "block is broken in its link segment")
    parser.add_argument("--pairs-structural", action="store_true",
                        help="at the top, shift only the top's own chains and trace the pairs' chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    level = arguments.level
    design = DESIGNS[level]
    build = os.path.join(ROOT, arguments.build)
    suffix = f"_break_{arguments.breakage}" if arguments.breakage else ""
    if arguments.breakage and arguments.break_chain is not None:
        suffix += f"_{arguments.break_chain}"
    out = os.path.abspath(arguments.out or os.path.join(build, f"shift_{level}{suffix}"))
    os.makedirs(out, exist_ok=True)

    try:
        netlists = {}
        for name in (["pair", "top"] if level == "top" else ["pair"]):
            given = arguments.netlist if name == level else arguments.pair_netlist
            if given:
                netlists[name] = os.path.abspath(given)
            else:
                netlists[name] = os.path.join(out, f"{DESIGNS[name]}.v")
                write_netlist(os.path.join(build, name, "final.odb"), netlists[name], out, arguments.threads,
                              arguments.timeout)
        chain_files = {}
        for name in netlists:
            found = glob.glob(os.path.join(build, name, "orfs", "results", "*", DESIGNS[name], "*",
                                           "scan_chains.json"))
            if len(found) != 1:
                raise CheckError(f"expected one scan_chains.json for the {name} under {build}, found {len(found)}")
            chain_files[name] = found[0]

        # Broken copy
        if arguments.breakage:
            module, text, traces, errors, _ = check_structure(netlists, chain_files, level)
            if errors:
                raise CheckError("the netlist to break fails already: " + "; ".join(errors))
            index = min(own_chains(traces)) if arguments.break_chain is None else arguments.break_chain
            if index not in traces:
                raise CheckError(f"no chain {index} to break")
            text, note = break_netlist(text, module, traces, arguments.breakage, index)
            broken = os.path.join(out, f"{design}_broken.v")
            with open(broken, "w") as netlist:
                netlist.write(text)
            print(f"broken copy {broken}: chain {index}, {note}")
            netlists[level] = broken

        # Structure
        module, text, traces, errors, chains = check_structure(netlists, chain_files, level)
        for index, trace in sorted(traces.items()):
            print(f"chain {index}: {trace['length']} flops, {trace['inversions']} inversions, parity {trace['parity']}")

        # Simulation
        # A chain that the trace cannot follow is still shifted, against its
        # chain file entry, so that the simulation shows the fault too.
        shifted = dict(traces)
        if level == "top" and arguments.pairs_structural:
            shifted = own_chains(traces)
        for index, chain in chains.items():
            if index not in shifted:
                shifted[index] = dict(chain, source="chain file")
        if not shifted:
            raise CheckError("no chain could be traced, so none is shifted")
        longest = max(trace["length"] for trace in shifted.values())
        pattern_length = longest + 64
        cycles = pattern_length + longest + 1
        count = len(chain_indices(module))
        generator = random.Random(arguments.seed)
        patterns = {index: [generator.randint(0, 1) for _ in range(pattern_length)] for index in range(count)}
        pattern_file = os.path.join(out, "patterns.mem")
        with open(pattern_file, "w") as memory:
            for cycle in range(cycles):
                bits = [patterns[index][cycle] if cycle < pattern_length else 0 for index in range(count)]
                memory.write("".join(str(bit) for bit in reversed(bits)) + "\n")

        own_files = sorted(glob.glob(os.path.join(ROOT, "sim", "*.sv")))
        cells = write_cell_models(out, own_modules(own_files))
        files = [cells] + own_files
        if level == "top":
            files += [os.path.join(ROOT, path) for path in
                      ("rtl/txffe_pkg.sv", "tb/txffe_bench_pkg.sv", "views/txffe_pll_model.sv")]
            files.append(netlists["pair"])
        files.append(netlists[level])
        files.append(write_bench(out, module, count, cycles, pattern_file))
        samples = simulate(out, files, arguments.seed, arguments.timeout)
        errors += judge_simulation(shifted, patterns, samples, cycles)
    except CheckError as error:
        print(f"FAIL scan shift {level}: {error}")
        return 1

    for error in errors:
        print(f"FAIL {error}")
    lengths = [trace["length"] for trace in traces.values()]
    summary = (f"{len(traces)} chains traced, {len(shifted)} shifted, "
               f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    if errors:
        print(f"scan shift {level}: FAIL, {len(errors)} problems; {summary}")
        return 1
    print(f"scan shift {level}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
