#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import signal
import statistics
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("correlation.tcl")
ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"pair": "txffe_pair", "top": "txffe"}
CORNER_LIBS = {"SS": "CFG_SLOW_LIB_FILES", "FF": "CFG_FAST_LIB_FILES"}


class RunError(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise RunError(f"{what} {path} is missing or empty")
    return path


def read_config(path):
    need_file(path, "level settings")
    config = {}
    for line in path.read_text().splitlines():
        name, sep, value = line.partition(" := ")
        if sep:
            config[name.strip()] = value.split()
    for name in ("CFG_DESIGN_NAME", "CFG_PLATFORM_DIR", *CORNER_LIBS.values()):
        if not config.get(name):
            raise RunError(f"{path} has no {name}")
    return config


# Library paths in the settings count from the project's root, and build/ is
# the layouts' own build folder, not this checkout's.
def corner_libs(config, corner, build):
    libs = []
    for lib in config[CORNER_LIBS[corner]]:
        path = Path(lib)
        if path.parts[0] == "build":
            path = build.joinpath(*path.parts[1:])
        elif not path.is_absolute():
            path = ROOT / path
        libs.append(str(need_file(path, f"{corner} library")))
    return libs


# The flow writes its final SDC from a session with the slow libraries, and its
# driving cells name one of them, which a fast session does not hold. The copy
# lets the timer find the cell in whichever library is loaded.
def unbound_drivers(source, copy):
    lines = []
    changed = 0
    for line in source.read_text().splitlines():
        if line.startswith("set_driving_cell") and "-library" in line:
            words = line.split()
            at = words.index("-library")
            line = " ".join(words[:at] + words[at + 2:])
            changed += 1
        lines.append(line)
    if not changed:
        raise RunError(f"{source} has no set_driving_cell with -library; check the copy rule")
    copy.write_text("\n".join(lines) + "\n")
    return copy


# SESSIONS

def run_session(batch, env, log, timeout):
    started = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(batch + [str(SCRIPT)], env=env, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunError(f"session timed out after {timeout} s, see {log}")
    return code, time.monotonic() - started


def read_session(path):
    need_file(path, "session output")
    result = {"max": {}, "min": {}, "slew": {}, "worst": {}, "unannotated": set()}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "slack":
                side, role, slack, pin, start = fields[1:6]
                keep_worst(result[side], pin, float(slack), role, start)
            elif kind == "slew":
                net, slew, pin = fields[1:4]
                result["slew"][net] = (float(slew), pin)
            elif kind == "worst":
                result["worst"][fields[1]] = float(fields[2])
            elif kind == "unannotated":
                result["unannotated"].add(fields[1])
            elif kind in ("unannotated_count", "partial_count", "seconds"):
                result[kind] = float(fields[1])
            elif kind == "end":
                ended = True
            else:
                raise ValueError(kind)
        except (ValueError, IndexError, KeyError):
            raise RunError(f"{path}:{number}: cannot read '{line[:120]}'")
    if not ended:
        raise RunError(f"{path} has no end line; the session stopped early")
    if len(result["unannotated"]) != result.get("unannotated_count"):
        raise RunError(f"{path}: {len(result['unannotated'])} unannotated drivers listed, "
                       f"{result.get('unannotated_count')} counted")
    for side in ("max", "min"):
        if not result[side] or side not in result["worst"]:
            raise RunError(f"{path} has no {side} endpoints")
    if not result["slew"]:
        raise RunError(f"{path} has no slews")
    return result


def keep_worst(table, pin, slack, role, start):
    pin = pin.replace("\\", "")
    if pin not in table or slack < table[pin][0]:
        table[pin] = (slack, role, start)


# Sign-off's own endpoint table (sta.tsv), in ns.
def read_signoff(path):
    need_file(path, "sign-off timing table")
    table = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        try:
            side, role, _, slack, pin, start = fields[1:7]
            keep_worst(table[side], pin, float(slack) * 1000.0, role, start)
        except (ValueError, IndexError, KeyError):
            raise RunError(f"{path}:{number}: cannot read '{line[:120]}'")
    for side in table:
        if not table[side]:
            raise RunError(f"{path} has no {side} slack lines")
    return table


# Total capacitance (fF) and resistance (ohm) of the named nets in one SPEF.
def spef_totals(path, wanted):
    names = {}
    totals = {}
    section = None
    current = None
    with open(need_file(path, "SPEF")) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                current = net if net in wanted else None
                if current:
                    totals[current] = [float(cap) * 1000.0, 0.0]
                section = None
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith("*END"):
                current = None
                section = None
            elif current and section == "res" and line.strip():
                totals[current][1] += float(line.split()[-1])
    return totals


# FIGURES

def percentile(values, share):
    if not values:
        return None
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def describe(values):
    if not values:
        return None
    ordered = sorted(values)
    return {
        "count": len(values),
        "mean": statistics.fmean(values),
        "median": statistics.median(values),
        "max": ordered[-1],
        "min": ordered[0],
        "std": statistics.pstdev(values),
        "p95": statistics.quantiles(ordered, n=20, method="inclusive")[18] if len(values) > 1 else ordered[0],
    }


# Offsets count so that a positive one means the first table read more
# optimistically than the reference (more slack, or less slew).
def compare_slack(reference, other, count):
    worst = sorted(reference.items(), key=lambda item: item[1][0])[:count]
    rows, missing = [], []
    for pin, (ref_slack, role, start) in worst:
        if pin not in other:
            missing.append(pin)
            continue
        rows.append({"endpoint": pin, "role": role, "start": start, "reference": ref_slack,
                     "other": other[pin][0], "offset": other[pin][0] - ref_slack})
    return rows, missing


def compare_slew(reference, other, count):
    worst = sorted(reference.items(), key=lambda item: -item[1][0])[:count]
    rows, missing = [], []
    for net, (ref_slew, pin) in worst:
        if net not in other:
            missing.append(net)
            continue
        rows.append({"net": net, "pin": pin, "reference": ref_slew, "other": other[net][0],
                     "offset": ref_slew - other[net][0],
                     "ratio": ref_slew / other[net][0] if other[net][0] > 0 else float("inf")})
    return rows, missing


def summary(rows, missing):
    return {"stats": describe([row["offset"] for row in rows]), "missing": missing,
            "outliers": sorted(rows, key=lambda row: -abs(row["offset"]))[:5]}


def write_table(path, rows, fields):
    with open(path, "w") as table:
        table.write("\t".join(fields) + "\n")
        for row in rows:
            table.write("\t".join(f"{row[field]:.3f}" if isinstance(row[field], float) else str(row[field])
                                  for field in fields) + "\n")


def show(title, block, unit="ps"):
    stats = block["stats"]
    if stats is None:
        print(f"  {title}: no rows")
        return
    print(f"  {title}: n={stats['count']} mean {stats['mean']:+.2f} median {stats['median']:+.2f} "
          f"max {stats['max']:+.2f} min {stats['min']:+.2f} std {stats['std']:.2f} p95 {stats['p95']:+.2f} {unit}"
          + (f", {len(block['missing'])} missing" if block["missing"] else ""))
    for row in block["outliers"]:
        name = row.get("endpoint") or row.get("net")
        print(f"    {row['offset']:+8.2f}  ref {row['reference']:8.2f}  other {row['other']:8.2f}  {name}")


# LEVEL

def run_level(arguments, batch, level):
    design = LEVELS[level]
    build = Path(arguments.build).resolve()
    level_dir = build / level
    config = read_config(level_dir / "config.vars")
    platform = Path(config["CFG_PLATFORM_DIR"][0]).name
    results = level_dir / "orfs" / "results" / platform / design / "base"
    signoff_dir = build / "signoff" / design
    out = Path(arguments.out) / level
    out.mkdir(parents=True, exist_ok=True)

    odb = need_file(level_dir / "final.odb", "finished layout")
    flow_sdc = [str(need_file(level_dir / "final.sdc", "flow's final SDC"))]
    func_sdc = [str(need_file(ROOT / "constraints" / f"{design}_func.sdc", "functional SDC"))]
    flow_spef = need_file(arguments.flow_spef or results / "6_final.spef", "flow's SPEF")
    signoff_spef = {corner: need_file(signoff_dir / "parasitics" / f"{corner}.spef", f"sign-off's {corner} SPEF")
                    for corner in CORNER_LIBS}
    signoff_tables = {corner: read_signoff(signoff_dir / "timing" / "func" / corner / "sta.tsv")
                      for corner in CORNER_LIBS}

    sessions = {}
    plan = []
    for corner in CORNER_LIBS:
        sdc = flow_sdc if corner == "SS" else [str(unbound_drivers(Path(flow_sdc[0]), out / f"final_{corner}.sdc"))]
        plan.append((f"flow_{corner}", corner, sdc, flow_spef))
        plan.append((f"signoff_{corner}", corner, sdc, signoff_spef[corner]))
        plan.append((f"func_{corner}", corner, func_sdc, signoff_spef[corner]))
    for name, corner, sdcs, spef in plan:
        output = out / f"{name}.tsv"
        log = out / f"{name}.log"
        env = dict(os.environ, LIB_FILES=" ".join(corner_libs(config, corner, build)), ODB_FILE=str(odb),
                   SDC_FILES=" ".join(sdcs), SPEF_FILE=str(spef), OUT_FILE=str(output))
        output.unlink(missing_ok=True)
        code, seconds = run_session(batch, env, log, arguments.timeout)
        if code != 0:
            raise RunError(f"{level} session {name} failed (exit {code}), see {log}")
        sessions[name] = read_session(output)
        print(f"{level} {name}: {seconds:.0f} s, worst setup {sessions[name]['worst']['max']:+.2f} ps, "
              f"hold {sessions[name]['worst']['min']:+.2f} ps, "
              f"{sessions[name]['unannotated_count']:.0f} nets unannotated")

    count = arguments.count
    figures = {"level": level, "design": design, "layout": str(odb), "flow_spef": str(flow_spef),
               "signoff_spef": {corner: str(path) for corner, path in signoff_spef.items()},
               "sessions": {name: {"worst": data["worst"], "unannotated": data["unannotated_count"],
                                   "seconds": data["seconds"]} for name, data in sessions.items()},
               "signoff_worst": {corner: {side: min(v[0] for v in table[side].values()) for side in table}
                                 for corner, table in signoff_tables.items()}}

    # FLOW AGAINST SIGN-OFF EXTRACTION
    setup = compare_slack(sessions["signoff_SS"]["max"], sessions["flow_SS"]["max"], count)
    hold = compare_slack(sessions["signoff_FF"]["min"], sessions["flow_FF"]["min"], count)
    hold_ss = compare_slack(sessions["signoff_SS"]["min"], sessions["flow_SS"]["min"], count)
    slew = compare_slew(sessions["signoff_SS"]["slew"], sessions["flow_SS"]["slew"], count)
    figures["setup_SS"] = summary(*setup)
    figures["hold_FF"] = summary(*hold)
    figures["hold_SS"] = summary(*hold_ss)
    figures["slew_SS"] = summary(*slew)
    figures["slew_SS"]["ratio"] = describe([row["ratio"] for row in slew[0]])

    # EVERY ENDPOINT AND NET
    # The worst lists above can hide a large offset on a path with slack to
    # spare, so the whole population is described too, with the endpoints and
    # drivers that only one extraction times or annotates.
    for name, corner, side in (("setup_SS_all", "SS", "max"), ("hold_FF_all", "FF", "min")):
        ours, theirs = sessions[f"flow_{corner}"][side], sessions[f"signoff_{corner}"][side]
        offsets = [ours[pin][0] - theirs[pin][0] for pin in theirs if pin in ours]
        figures[name] = {"stats": describe(offsets), "p99": percentile(offsets, 0.99),
                         "only_signoff": sorted(set(theirs) - set(ours)),
                         "only_flow": sorted(set(ours) - set(theirs))}
    ours, theirs = sessions["flow_SS"]["slew"], sessions["signoff_SS"]["slew"]
    figures["slew_SS_all"] = {"stats": describe([theirs[net][0] - ours[net][0] for net in theirs if net in ours]),
                              "only_signoff": sorted(set(theirs) - set(ours)),
                              "only_flow": sorted(set(ours) - set(theirs))}
    figures["unannotated"] = {
        "only_signoff": sorted(sessions["signoff_SS"]["unannotated"] - sessions["flow_SS"]["unannotated"]),
        "only_flow": sorted(sessions["flow_SS"]["unannotated"] - sessions["signoff_SS"]["unannotated"]),
        "both": len(sessions["flow_SS"]["unannotated"] & sessions["signoff_SS"]["unannotated"])}
    high = [row for row in slew[0] if row["reference"] >= arguments.high_slew]
    figures["slew_SS"]["ratio_high"] = describe([row["ratio"] for row in high])
    figures["slew_SS"]["high_slew_ps"] = arguments.high_slew

    # PARASITICS OF THE SLEWIEST NETS
    wanted = {row["net"] for row in slew[0]}
    flow_totals = spef_totals(flow_spef, wanted)
    signoff_totals = spef_totals(signoff_spef["SS"], wanted)
    for row in slew[0]:
        flow_rc = flow_totals.get(row["net"], [float("nan")] * 2)
        signoff_rc = signoff_totals.get(row["net"], [float("nan")] * 2)
        row.update(flow_cap=flow_rc[0], signoff_cap=signoff_rc[0], flow_res=flow_rc[1], signoff_res=signoff_rc[1])
    both = [row for row in slew[0] if row["net"] in flow_totals and row["net"] in signoff_totals]
    figures["slew_SS"]["cap_ratio"] = describe([row["signoff_cap"] / row["flow_cap"] for row in both if row["flow_cap"] > 0])
    figures["slew_SS"]["res_ratio"] = describe([row["signoff_res"] / row["flow_res"] for row in both if row["flow_res"] > 0])

    # OWN TIMING AGAINST SIGN-OFF'S REPORTS
    # Both ways round: sign-off's worst endpoints in own timing, and own worst
    # endpoints in sign-off's table, with the offset always own minus sign-off.
    for corner, side in (("SS", "max"), ("FF", "min"), ("SS", "min")):
        for session in ("signoff", "func"):
            own = sessions[f"{session}_{corner}"][side]
            rows = compare_slack(signoff_tables[corner][side], own, count)
            figures[f"reproduce_{session}_{corner}_{side}"] = summary(*rows)
            write_table(out / f"reproduce_{session}_{corner}_{side}.tsv", rows[0],
                        ["endpoint", "role", "reference", "other", "offset", "start"])
            rows, missing = compare_slack(own, signoff_tables[corner][side], count)
            for row in rows:
                row["offset"] = -row["offset"]
                row["reference"], row["other"] = row["other"], row["reference"]
            figures[f"reverse_{session}_{corner}_{side}"] = summary(rows, missing)
            write_table(out / f"reverse_{session}_{corner}_{side}.tsv", rows,
                        ["endpoint", "role", "reference", "other", "offset", "start"])

    write_table(out / "setup_SS.tsv", setup[0], ["endpoint", "role", "reference", "other", "offset", "start"])
    write_table(out / "hold_FF.tsv", hold[0], ["endpoint", "role", "reference", "other", "offset", "start"])
    write_table(out / "hold_SS.tsv", hold_ss[0], ["endpoint", "role", "reference", "other", "offset", "start"])
    write_table(out / "slew_SS.tsv", slew[0], ["net", "pin", "reference", "other", "offset", "ratio",
                                               "signoff_cap", "flow_cap", "signoff_res", "flow_res"])
    (out / "summary.json").write_text(json.dumps(figures, indent=1, default=str))

    print(f"{level}: flow extraction against sign-off's, worst {count} by sign-off's extraction "
          "(offset > 0: the flow reads more slack or less slew)")
    show("setup SS", figures["setup_SS"])
    show("hold FF", figures["hold_FF"])
    show("hold SS", figures["hold_SS"])
    show("slew SS", figures["slew_SS"])
    for name in ("setup_SS_all", "hold_FF_all", "slew_SS_all"):
        block = figures[name]
        stats = block["stats"]
        print(f"  {name}: n={stats['count']} mean {stats['mean']:+.2f} median {stats['median']:+.2f} "
              f"max {stats['max']:+.2f} min {stats['min']:+.2f} std {stats['std']:.2f} p95 {stats['p95']:+.2f}"
              + (f" p99 {block['p99']:+.2f}" if "p99" in block else "")
              + f"; only sign-off {len(block['only_signoff'])}, only flow {len(block['only_flow'])}")
    unannotated = figures["unannotated"]
    print(f"  unannotated drivers: {unannotated['both']} on both, only sign-off's {unannotated['only_signoff']}, "
          f"only the flow's {unannotated['only_flow']}")
    for name in ("ratio", "ratio_high", "cap_ratio", "res_ratio"):
        stats = figures["slew_SS"][name]
        if stats:
            print(f"  slew SS {name}: n={stats['count']} mean {stats['mean']:.3f} median {stats['median']:.3f} "
                  f"max {stats['max']:.3f} min {stats['min']:.3f} p95 {stats['p95']:.3f}")
    print(f"{level}: own timing against sign-off's reports, worst {count} by sign-off "
          "(offset > 0: own timing reads more slack)")
    for corner, side in (("SS", "max"), ("FF", "min"), ("SS", "min")):
        show(f"final SDC {corner} {side}", figures[f"reproduce_signoff_{corner}_{side}"])
        show(f"func SDC {corner} {side}", figures[f"reproduce_func_{corner}_{side}"])
        show(f"func SDC {corner} {side}, own worst", figures[f"reverse_func_{corner}_{side}"])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Timing and slew of a finished layout on the flow's "
                                     "extraction and on sign-off's, at the slow and fast corners")
    parser.add_argument("--batch", required=True, help="the router's batch command, as one string")
    parser.add_argument("--build", required=True, help="build folder holding LEVEL/ and signoff/")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS), help="default: pair and top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-spef", help="the flow's SPEF in place of orfs/.../6_final.spef (one level only)")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--high-slew", type=float, default=240.0,
                        help="ps; the slew ratio is also given for nets at least this slow on sign-off's extraction")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    arguments = parser.parse_args()
    levels = arguments.level or ["pair", "top"]
    if arguments.flow_spef and len(levels) != 1:
        parser.error("--flow-spef needs exactly one --level")
    batch = shlex.split(arguments.batch)
    try:
        for level in levels:
            run_level(arguments, batch, level)
    except RunError as error:
        print(f"CORRELATION FAILED: {error}")
        return 1
    print("CORRELATION DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
