#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import read_lef_tech  # noqa: E402

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")
LIMIT = 2.0                   # % of the analog supply, top level only
CONTACT = 0.1                 # um; each source point as a small contact, not the whole bump
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vdda_drop.tcl")


class CheckError(Exception):
    pass


def liberty_figures(path, supply_pin):
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
    if not unit or unit.group(1) not in scale:
        raise CheckError(f"{path}: no leakage_power_unit")
    groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*related_pg_pin\s*:\s*(\w+)\s*;\s*value\s*:\s*([\d.eE+-]+)\s*;", text)
    power = [float(value) for pin, value in groups if pin == supply_pin]
    if len(power) != 1:
        raise CheckError(f"{path}: expected one leakage_power group on {supply_pin}, found {len(power)}")
    voltage = re.search(rf"voltage_map\s*\(\s*{supply_pin}\s*,\s*([\d.]+)\s*\)", text)
    if not voltage:
        raise CheckError(f"{path}: no voltage_map for {supply_pin}")
    return power[0] * scale[unit.group(1)], float(voltage.group(1))


def layer_resistance(path):
    values = re.findall(r"^\s*set_layer_rc\s+-layer\s+(M[89])\s+-resistance\s+(\S+)", open(path).read(), re.M)
    if sorted(layer for layer, _ in values) != ["M8", "M9"]:
        raise CheckError(f"{path}: no set_layer_rc for M8 and M9")
    return dict(values)


def write_sources(path, points, voltage):
    with open(path, "w") as vsrc:
        for layer, x, y in points:
            if layer != "M9":
                raise CheckError(f"source on {layer}, expected M9")
            vsrc.write(f"{x}, {y}, {CONTACT}, {voltage}\n")


def report(log, net):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/top/final.def")
    parser.add_argument("--sources", default="build/top/orfs/results/asap7/txffe/base/power_sources.toml")
    parser.add_argument("--liberty", default="views/txffe_pll_tt.lib")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--pdn", default="flow/top/pdn.tcl", help="the top's grid script, for the M8 and M9 resistance")
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--out", default="build/checks/vdda")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    lefs = arguments.lef or ["views/txffe_pll.lef", "build/pair/views/txffe_pair.lef"]

    started = time.time()
    try:
        for path in [arguments.def_file, arguments.sources, arguments.liberty, arguments.pdn] + lefs:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        power, supply = liberty_figures(arguments.liberty, "VDDA")
        resistance = layer_resistance(arguments.pdn)
        # The grid script gives kilohm per micron of minimum-width wire.
        square = float(resistance["M9"]) * 1e3 * read_lef_tech([TECH_LEF])["layers"]["M9"]["width"]
        with open(arguments.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        os.makedirs(arguments.out, exist_ok=True)
        for net, voltage in (("VDDA", supply), ("VSSA", 0.0)):
            if not sources.get(net):
                raise CheckError(f"{arguments.sources}: no sources for {net}")
            write_sources(os.path.join(arguments.out, f"{net}.vsrc"), sources[net], voltage)
        print(f"PLL load {power * 1e3:.2f} mW on VDDA at {supply:.2f} V, {power / supply * 1e3:.2f} mA, "
              f"from {arguments.liberty}")
        print(f"sources: {len(sources['VDDA'])} on VDDA, {len(sources['VSSA'])} on VSSA, from {arguments.sources}")

        environment = dict(os.environ,
                           VDDA_DEF=arguments.def_file, VDDA_LEFS=" ".join(lefs), VDDA_OUT=arguments.out,
                           VDDA_INSTANCE=arguments.instance, VDDA_POWER=f"{power:.6e}", VDDA_SUPPLY=f"{supply}",
                           VDDA_LAYER_RC=" ".join(f"{layer} {value}" for layer, value in resistance.items()),
                           VDDA_SOURCES_VDDA=" ".join(f"{x} {y}" for _, x, y in sources["VDDA"]),
                           VDDA_SOURCES_VSSA=" ".join(f"{x} {y}" for _, x, y in sources["VSSA"]))
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        command = [arguments.openroad, "-exit", "-no_init", "-no_splash", "-threads", "4", SCRIPT]
        log_path = os.path.join(arguments.out, "vdda_drop.log")
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the analysis did not finish in {arguments.timeout} s")
        log = run.stdout + run.stderr
        with open(log_path, "w") as handle:
            handle.write(log)
        for line in log.splitlines():
            if line.startswith("vdda_drop:") or "PSM-" in line or line.startswith("Error"):
                print(f"  {line}")
        if run.returncode != 0 or "vdda_drop: analysis complete" not in log:
            raise CheckError(f"the analysis stopped (exit {run.returncode}), see {log_path}")
        vdda = report(log, "VDDA")
        vssa = report(log, "VSSA")
        for net in ("VDDA", "VSSA"):
            if not re.search(rf"^vdda_drop: covered {net} ", log, re.M):
                raise CheckError(f"no list of the {net} metal in the analysis")
            landings = re.findall(rf"^vdda_drop: bump {net} ", log, re.M)
            if len(landings) != len(sources[net]):
                raise CheckError(f"{len(landings)} {net} bump landings reported for {len(sources[net])} bumps")
    except (OSError, KeyError, TypeError, ValueError, CheckError) as error:
        print(f"FAIL cannot compute the VDDA drop: {error}")
        return 1

    failed = False
    for net, figures in (("VDDA", vdda), ("VSSA", vssa)):
        if abs(figures["Total power"] - power) > 1e-3 * power:
            print(f"FAIL {net}: the analysis loaded {figures['Total power'] * 1e3:.3f} mW, not {power * 1e3:.3f} mW")
            failed = True
        worst = figures["Worstcase IR drop"]
        share = worst / supply * 100
        word = "drop" if net == "VDDA" else "rise"
        print(f"{net} worst {word} {worst * 1e3:.4f} mV ({share:.4f}% of {supply:.2f} V), "
              f"average {figures['Average IR drop'] * 1e3:.4f} mV, limit {LIMIT}%")
        if share > LIMIT:
            failed = True
    estimate = power / supply / len(sources["VDDA"]) * square
    print(f"hand estimate, each bump's share across one square of its M9 pin ({square:.3f} ohm): "
          f"{estimate * 1e3:.3f} mV ({estimate / supply * 100:.3f}%)")
    if estimate / supply * 100 > LIMIT:
        failed = True
    print(f"covered: the top's own VDDA and VSSA wiring listed above, from {len(sources['VDDA'])} + "
          f"{len(sources['VSSA'])} analog bumps to the PLL's pins, at the PLL's {power * 1e3:.2f} mW")
    print("left out: the PLL's own wiring from its pins inward, the bumps and the package")
    print(f"log in {log_path}, {time.time() - started:.0f} s")
    if failed:
        print("FAIL VDDA drop")
        return 1
    print(f"PASS VDDA drop {vdda['Worstcase IR drop'] * 1e3:.4f} mV ({vdda['Worstcase IR drop'] / supply * 100:.4f}%), "
          f"within {LIMIT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
