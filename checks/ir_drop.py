#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import read_lef_tech  # noqa: E402
from vdda_drop import CheckError as ViewError, liberty_figures  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
KIT_LEFS = [TECH_LEF] + [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
SET_RC = os.path.join(PLATFORM, "setRC.tcl")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_drop.tcl")
PLL = "u_pll"
PAIRS = ["u_pair0", "u_pair1", "u_pair2", "u_pair3"]
CHIP_LIMIT = 3.0              # % of VDD, a pair's own drop and the top's together
TOLERANCE = 0.05              # percentage points from sign-off's figures, whole PLL load
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


# SIGN-OFF CONFIGURATION

def read_config(path):
    config = load_toml(path)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    merged = {"limits": {}, "power": {}}
    for name in included:
        if not os.path.isfile(name):
            raise CheckError(f"{path} includes {name}, which is missing")
        part = load_toml(name)
        for key in merged:
            merged[key].update(part.get(key, {}))
    if "ir_drop_pct" not in merged["limits"]:
        raise CheckError(f"{path}: no ir_drop_pct in [limits] of its includes")
    sources = merged["power"].get("sources", {})
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise CheckError(f"{path}: no power.sources for {net}")
        for point in sources[net]:
            if len(point) != 3 or point[0] != "M9":
                raise CheckError(f"{path}: {net} source {point} is not on M9")
    blocks = [macro for macro in config.get("macro", []) if "report" in macro]
    if len(blocks) != 1:
        raise CheckError(f"{path}: expected one hardened block with a report, found {len(blocks)}")
    if blocks[0]["name"] in merged["power"].get("macro_mw", {}):
        raise CheckError(f"{path}: macro_mw names the hardened block {blocks[0]['name']}")
    return {"def_key": config["files"]["def"], "limit": float(merged["limits"]["ir_drop_pct"]),
            "macro_mw": merged["power"].get("macro_mw", {}), "sources": sources, "block": blocks[0]}


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (KeyError, TypeError):
        raise CheckError(f"{path}: no ir check")
    return report, items


def item_percent(items, net, path):
    item = items.get(f"drop/{net}")
    if item is None:
        raise CheckError(f"{path}: no item drop/{net}")
    match = re.match(r"([\d.eE+-]+) %.*? at (\S+) \(", item["text"])
    if not match:
        raise CheckError(f"{path}: cannot read drop/{net}: {item['text']!r}")
    return float(match.group(1)), match.group(2)


def check_inputs(report, path, files):
    inputs = report.get("inputs", {})
    for key, local in files:
        if key not in inputs:
            raise CheckError(f"{path} lists no input {key}")
        if sha256(local) != inputs[key]:
            raise CheckError(f"{local} is not the {key} that {path} was made from")


# INSTANCE POWER

def read_powers(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise CheckError(f"{path}: header is not {' '.join(HEADER)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise CheckError(f"{path} line {number}: {len(row)} fields")
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            raise CheckError(f"{path} line {number}: a field is not a number")
        if min(values) < 0:
            raise CheckError(f"{path} line {number}: negative power")
        table[row[0]] = {"cell": row[1], "internal": values[0], "switching": values[1],
                         "leakage": values[2], "total": values[3]}
    for name in [PLL] + PAIRS:
        if name not in table:
            raise CheckError(f"{path}: no instance {name}")
    return table


# LAYER RESISTANCE

def layer_resistances(set_rc, pdn, m8_m9):
    widths = {name: layer["width"] for name, layer in read_lef_tech([TECH_LEF])["layers"].items()}
    kit = dict(re.findall(r"^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)", open(set_rc).read(), re.M))
    cuts = dict(re.findall(r"^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", open(set_rc).read(), re.M))
    flow = dict(re.findall(r"^\s*set_layer_rc\s+-layer\s+(M[89])\s+-resistance\s+(\S+)", open(pdn).read(), re.M))
    if sorted(kit) != [f"M{level}" for level in range(1, 8)]:
        raise CheckError(f"{set_rc}: expected M1 to M7, found {sorted(kit)}")
    if sorted(cuts) != [f"V{level}" for level in range(1, 9)]:
        raise CheckError(f"{set_rc}: expected V1 to V8, found {sorted(cuts)}")
    if sorted(flow) != ["M8", "M9"]:
        raise CheckError(f"{pdn}: no set_layer_rc for M8 and M9")
    # Both files give kilohms per micron of minimum-width wire, and kilohms a cut.
    ohms = {layer: float(value) * 1e3 * widths[layer] for layer, value in kit.items()}
    ohms.update({layer: float(value) * 1e3 for layer, value in cuts.items()})
    for layer in ("M8", "M9"):
        ohms[layer] = ohms["M7"] if m8_m9 == "m7" else float(flow[layer]) * 1e3 * widths[layer]
    return ohms


# SOLVER OUTPUT

def net_report(log, net):
    block = re.search(rf"Net\s*:\s*{net}\s*\n(.*?)#####", log, re.S)
    if not block:
        raise CheckError(f"no drop report for {net}")
    figures = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Average IR drop"):
        match = re.search(rf"{key}\s*:\s*([\d.eE+-]+)", block.group(1))
        if not match:
            raise CheckError(f"no '{key}' in the {net} report")
        figures[key] = float(match.group(1))
    return figures


def read_voltages(path, net):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    pins = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise CheckError(f"{path} line {number}: {len(row)} fields")
            if row[1] != net:
                continue
            try:
                pins[row[0]] = (float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                raise CheckError(f"{path} line {number}: a field is not a number")
    if not pins:
        raise CheckError(f"{path}: no pin of {net}")
    return pins


def drop(net, volts, supply):
    return supply - volts if net == "VDD" else volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/top/final.def")
    parser.add_argument("--lef", action="append", default=None, help="the PLL's and the pair's abstracts")
    parser.add_argument("--config", default="signoff/txffe.toml", help="the top's sign-off configuration")
    parser.add_argument("--signoff", default="build/signoff/txffe", help="the top's sign-off folder")
    parser.add_argument("--pair-report", default="build/signoff/txffe_pair/report.json")
    parser.add_argument("--liberty", default="views/txffe_pll_tt.lib", help="the PLL's view at the power corner")
    parser.add_argument("--pdn", default="flow/top/pdn.tcl", help="the top's grid script, for the M8 and M9 resistance")
    parser.add_argument("--pll-power", choices=["view", "whole"], default="view",
                        help="view: the leakage group on VDD; whole: sign-off's total on VDD and VSS")
    parser.add_argument("--m8-m9", choices=["m7", "flow"], default="m7",
                        help="m7: M7's sheet resistance, as sign-off takes it; flow: the grid script's values")
    parser.add_argument("--out", default="build/checks/ir")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    lefs = arguments.lef or ["views/txffe_pll.lef", "build/pair/views/txffe_pair.lef"]
    report_path = os.path.join(arguments.signoff, "report.json")
    table_path = os.path.join(arguments.signoff, "power", "instances.tsv")

    started = time.time()
    try:
        for path in [arguments.def_file, arguments.config, report_path, table_path, arguments.pair_report,
                     arguments.liberty, arguments.pdn, SET_RC] + KIT_LEFS + lefs:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        config = read_config(arguments.config)
        report, signoff_items = read_report(report_path)
        pair_report, pair_items = read_report(arguments.pair_report)
        block = config["block"]
        block_lef = [lef for lef in lefs if os.path.basename(lef) == os.path.basename(block["lef"])]
        if len(block_lef) != 1:
            raise CheckError(f"no --lef named like {block['lef']}")
        check_inputs(report, report_path, [(config["def_key"], arguments.def_file),
                                           (block["report"], arguments.pair_report),
                                           (block["lef"], block_lef[0])])
        pair_power = pair_report["figures"]["power_mw"] * 1e-3
        pair_own = {net: item_percent(pair_items, net, arguments.pair_report)[0] for net in ("VDD", "VSS")}

        # LOADS
        table = read_powers(table_path)
        pll_leakage, supply = liberty_figures(arguments.liberty, "VDD")
        powers = {}
        added = {}
        for name, row in table.items():
            watts = row["total"]
            if row["cell"] == block["name"]:
                watts = pair_power
            elif row["cell"] in config["macro_mw"]:
                watts += config["macro_mw"][row["cell"]] * 1e-3
                added[row["cell"]] = added.get(row["cell"], 0) + 1
            powers[name] = watts
        for name in PAIRS:
            if table[name]["cell"] != block["name"]:
                raise CheckError(f"{name} is a {table[name]['cell']}, not a {block['name']}")
        pll = table[PLL]
        if arguments.pll_power == "view":
            powers[PLL] = pll_leakage + pll["internal"] + pll["switching"]
        os.makedirs(arguments.out, exist_ok=True)
        power_path = os.path.join(arguments.out, "power.tsv")
        with open(power_path, "w") as handle:
            for name, watts in powers.items():
                handle.write(f"{name}\t{watts!r}\n")
        expected = sum(powers.values())
        cells = sum(watts for name, watts in powers.items()
                    if table[name]["cell"] != block["name"] and name != PLL
                    and table[name]["cell"] not in config["macro_mw"])
        print(f"loads from {table_path}: {len(table)} instances, {cells * 1e3:.3f} mW in cells")
        for cell, count in sorted(added.items()):
            print(f"  {count} x {cell} with {config['macro_mw'][cell]} mW added (macro_mw of {arguments.config})")
        print(f"  {len(PAIRS)} x {block['name']} at {pair_power * 1e3:.3f} mW, power_mw of {arguments.pair_report}")
        if arguments.pll_power == "view":
            print(f"  {PLL} at {powers[PLL] * 1e3:.4f} mW: {pll_leakage * 1e3:.3f} mW leakage on VDD from "
                  f"{arguments.liberty} and {(pll['internal'] + pll['switching']) * 1e3:.4f} mW at its pins; "
                  f"VSS returns the same")
        else:
            print(f"  {PLL} at {powers[PLL] * 1e3:.4f} mW, its whole total in {table_path}, on VDD and again on VSS")
        print(f"  total {expected * 1e3:.3f} mW a net, supply {supply:.2f} V from {arguments.liberty}")

        # RESISTANCE
        ohms = layer_resistances(SET_RC, arguments.pdn, arguments.m8_m9)
        print(f"resistance, ohms a square: M1 to M7 from {SET_RC} at the tech LEF's minimum widths, "
              f"M8 and M9 " + ("at M7's value" if arguments.m8_m9 == "m7" else f"from {arguments.pdn}"))
        print("  " + ", ".join(f"{layer} {value:.4g}" for layer, value in ohms.items() if layer.startswith("M")))
        print(f"  ohms a cut from {SET_RC}: " + ", ".join(f"{layer} {value:.4g}"
                                                     for layer, value in ohms.items() if layer.startswith("V")))

        # SOLVE
        sources = config["sources"]
        environment = dict(os.environ,
                           IR_DEF=arguments.def_file, IR_LEFS=" ".join(KIT_LEFS + lefs), IR_OUT=arguments.out,
                           IR_POWER=power_path, IR_SUPPLY=f"{supply}", IR_REQUIRED=" ".join([PLL] + PAIRS),
                           IR_OHMS=" ".join(f"{layer} {value!r}" for layer, value in ohms.items()),
                           IR_SOURCES_VDD=" ".join(f"{x} {y}" for _, x, y in sources["VDD"]),
                           IR_SOURCES_VSS=" ".join(f"{x} {y}" for _, x, y in sources["VSS"]))
        command = [arguments.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads), SCRIPT]
        log_path = os.path.join(arguments.out, "ir_drop.log")
        for stale in ("VDD.voltage.csv", "VSS.voltage.csv"):
            if os.path.exists(os.path.join(arguments.out, stale)):
                os.remove(os.path.join(arguments.out, stale))
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the analysis did not finish in {arguments.timeout} s")
        log = run.stdout + run.stderr
        with open(log_path, "w") as handle:
            handle.write(log)
        for line in log.splitlines():
            if line.startswith(("ir_drop: loaded", "ir_drop: sources", "Error")) or "PSM-" in line:
                print(f"  {line}")
        if run.returncode != 0 or "ir_drop: analysis complete" not in log:
            raise CheckError(f"the analysis stopped (exit {run.returncode}), see {log_path}")
        solved = {net: net_report(log, net) for net in ("VDD", "VSS")}
        pins = {net: read_voltages(os.path.join(arguments.out, f"{net}.voltage.csv"), net) for net in ("VDD", "VSS")}
        for net in ("VDD", "VSS"):
            if abs(solved[net]["Total power"] - expected) > 0.01 * expected:
                raise CheckError(f"{net}: the analysis loaded {solved[net]['Total power']:.3e} W, "
                                 f"not {expected:.3e} W")
            for name in [PLL] + PAIRS:
                if name not in pins[net]:
                    raise CheckError(f"no {net} pin of {name} in the analysis")
    except (OSError, KeyError, TypeError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError,
            ViewError, CheckError) as error:
        print(f"FAIL cannot compute the drop: {error}")
        return 2

    # FIGURES
    limit = config["limit"]
    failed = False
    figures = {}
    for net in ("VDD", "VSS"):
        worst_name, (x, y, volts) = max(pins[net].items(), key=lambda item: drop(net, item[1][2], supply))
        worst = drop(net, volts, supply)
        # The solver prints three digits.
        if abs(worst - solved[net]["Worstcase IR drop"]) > 5e-3 * solved[net]["Worstcase IR drop"] + 1e-6:
            print(f"FAIL {net}: the worst pin ({worst * 1e3:.2f} mV) is not the solver's worst "
                  f"({solved[net]['Worstcase IR drop'] * 1e3:.2f} mV)")
            failed = True
        share = worst / supply * 100
        figures[net] = {"worst": share, "at": worst_name}
        word = "drop" if net == "VDD" else "rise"
        state = "fail" if share > limit else "pass"
        print(f"{state} {net} worst {word} {worst * 1e3:.2f} mV ({share:.4f}% of {supply:.2f} V) at {worst_name} "
              f"({x:.3f}, {y:.3f}), at most {limit}%")
        failed |= share > limit

        x, y, volts = pins[net][PLL]
        share = drop(net, volts, supply) / supply * 100
        figures[net][PLL] = share
        state = "fail" if share > limit else "pass"
        print(f"{state} {net} at {PLL}'s own pin ({x:.3f}, {y:.3f}): {share:.4f}%, at most {limit}%")
        failed |= share > limit

        for name in PAIRS:
            x, y, volts = pins[net][name]
            share = drop(net, volts, supply) / supply * 100
            figures[net][name] = share
            total = share + pair_own[net]
            state = "fail" if share > limit or total > CHIP_LIMIT else "pass"
            print(f"{state} {net} at {name}'s centre ({x:.3f}, {y:.3f}): {share:.4f}%, with the pair's own "
                  f"{pair_own[net]:.4f}% {total:.4f}%, at most {limit}% and {CHIP_LIMIT}%")
            failed |= share > limit or total > CHIP_LIMIT

    # SIGN-OFF'S OWN FIGURES
    # Under the whole PLL load the solve must give sign-off's figures, worst
    # drops and the PLL's and pairs' pins, or it does not stand for the command.
    mismatch = False
    if arguments.pll_power == "whole":
        try:
            for net in ("VDD", "VSS"):
                theirs, at = item_percent(signoff_items, net, report_path)
                state = "match" if abs(theirs - figures[net]["worst"]) <= TOLERANCE and at == figures[net]["at"] \
                    else "differ"
                print(f"{state} {net} worst: sign-off {theirs:.4f}% at {at}, this solve "
                      f"{figures[net]['worst']:.4f}% at {figures[net]['at']}")
                mismatch |= state == "differ"
                theirs_pins = read_voltages(os.path.join(arguments.signoff, "ir", f"{net}.voltage.csv"), net)
                for name in [PLL] + PAIRS:
                    if name not in theirs_pins:
                        raise CheckError(f"sign-off's {net}.voltage.csv has no pin of {name}")
                    theirs = drop(net, theirs_pins[name][2], supply) / supply * 100
                    state = "match" if abs(theirs - figures[net][name]) <= TOLERANCE else "differ"
                    print(f"{state} {net} at {name}: sign-off {theirs:.4f}%, this solve {figures[net][name]:.4f}%")
                    mismatch |= state == "differ"
        except (OSError, CheckError) as error:
            print(f"FAIL cannot read sign-off's figures: {error}")
            return 2

    print(f"log in {log_path}, {time.time() - started:.0f} s")
    if mismatch:
        print(f"FAIL the solve differs from sign-off's by more than {TOLERANCE} percentage points")
        return 2
    if failed:
        print(f"FAIL static drop, PLL at {powers[PLL] * 1e3:.3f} mW")
        return 1
    print(f"PASS static drop, PLL at {powers[PLL] * 1e3:.3f} mW: worst {figures['VDD']['worst']:.2f}% on VDD and "
          f"{figures['VSS']['worst']:.2f}% on VSS, within {limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
