#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SCRIPT = "checks/flat_timing.tcl"
SECTIONS = ["session", "annotation", "check_setup", "groups", "endpoints", "paths",
            "boundary", "internal", "pll", "skew", "end"]
SESSIONS = [("setup", "ss"), ("hold", "ss"), ("hold", "ff")]
CORNER_LIBS = {"ss": "CFG_SLOW_LIB_FILES", "ff": "CFG_FAST_LIB_FILES"}
SIGNOFF_CORNERS = {"ss": "SS", "ff": "FF"}


class CheckError(Exception):
    pass


def pending_rows(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def read_config(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing; run make for that level first")
    config = {}
    for line in path.read_text().splitlines():
        name, sep, value = line.partition(" := ")
        if sep:
            config[name.strip()] = value.split()
    for name in ("CFG_DESIGN_NAME", "CFG_PLATFORM_DIR", "CFG_SLOW_LIB_FILES", "CFG_FAST_LIB_FILES"):
        if not config.get(name):
            raise CheckError(f"{path} has no {name}")
    return config


# The results folder is taken under the level's own build folder, not from
# CFG_RESULTS_DIR, which follows whichever build last wrote config.vars.
def final_spef(level_dir, config):
    platform = Path(config["CFG_PLATFORM_DIR"][0]).name
    return level_dir / "orfs" / "results" / platform / config["CFG_DESIGN_NAME"][0] / "base" / "6_final.spef"


# Each mode's SDC files as the level's sign-off configuration names them.
def signoff_sdcs(folder, name, modes):
    path = Path(folder) / f"{name}.toml"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    listed = {mode.get("name"): mode.get("sdc", []) for mode in config.get("mode", [])}
    sdcs = {}
    for mode in modes:
        if not listed.get(mode):
            raise CheckError(f"{path} has no [[mode]] {mode} with SDC files")
        sdcs[mode] = [need_file(sdc, f"{name} constraints") for sdc in listed[mode]]
    return sdcs


# Sign-off's own extraction of a level at a corner is taken when its report
# lists the same final DEF, byte for byte, as the level's build holds.
# Otherwise the flow's extraction stays, and the reason is given.
def level_spef(signoff_out, name, level_dir, flow_spef, corner):
    report = Path(signoff_out) / name / "report.json"
    spef = Path(signoff_out) / name / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
    if not report.is_file():
        return need_file(flow_spef, f"{name} parasitics"), f"the flow's extraction, no sign-off report {report}"
    if not spef.is_file():
        return need_file(flow_spef, f"{name} parasitics"), f"the flow's extraction, sign-off wrote no {spef.name}"
    try:
        inputs = json.loads(report.read_text())["inputs"]
        listed = [digest for path, digest in inputs.items()
                  if Path(path).name == "final.def" and Path(path).parent.name == level_dir.name]
    except (ValueError, KeyError, TypeError, AttributeError):
        raise CheckError(f"{report} has no readable list of inputs")
    if len(listed) != 1:
        raise CheckError(f"{report} lists {len(listed)} digests of a {level_dir.name}/final.def, not one")
    listed = listed[0]
    own = hashlib.sha256(Path(need_file(level_dir / "final.def", f"{name} layout")).read_bytes()).hexdigest()
    if own != listed:
        reason = f"the flow's extraction, sign-off in {report.parent} ran on another layout"
        return need_file(flow_spef, f"{name} parasitics"), reason
    return str(spef), "sign-off's extraction"


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return str(path)


def corner_libs(block, top, corner):
    # The block's own abstract Liberty is left out, so that it links from its netlist.
    key = CORNER_LIBS[corner]
    own_view = block["CFG_DESIGN_NAME"][0] + "_"
    libs = []
    for lib in block[key] + top[key]:
        if Path(lib).name.startswith(own_view) or lib in libs:
            continue
        libs.append(need_file(lib, f"{corner} library"))
    return libs


def run_batch(command, env, log, timeout):
    started = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - started > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                os.wait4(process.pid, 0)
                return None, time.monotonic() - started, 0
            time.sleep(0.5)
    return os.waitstatus_to_exitcode(status), time.monotonic() - started, usage.ru_maxrss


def write_netlist(batch, odb, netlist, timeout):
    need_file(odb, "finished layout")
    if Path(netlist).is_file() and Path(netlist).stat().st_mtime >= Path(odb).stat().st_mtime:
        return
    env = dict(os.environ, FLAT_STEP="netlist", ODB_FILE=str(odb), NETLIST_FILE=str(netlist))
    log = f"{netlist}.log"
    code, _, _ = run_batch(batch + [SCRIPT], env, log, timeout)
    if code != 0 or not Path(netlist).is_file():
        Path(netlist).unlink(missing_ok=True)
        raise CheckError(f"writing {netlist} from {odb} failed (exit {code}), see {log}")


def read_sections(path):
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("### "):
            current = line[4:].strip()
            sections[current] = []
        elif current:
            sections[current].append(line)
    return sections


def number(lines, key, path):
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == key:
            return float(words[1])
    raise CheckError(f"{path}: no line for {key}")


def fields(line):
    words = line.split()
    return words, {words[i]: words[i + 1] for i in range(len(words) - 1)}


def parse_report(path, mode):
    sections = read_sections(path)
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise CheckError(f"{path}: no section {', '.join(missing)}")
    result = {"path": path}
    session = sections["session"]
    result["blocks"] = next((line.split()[1:] for line in session if line.startswith("blocks ")), [])
    if not result["blocks"]:
        raise CheckError(f"{path}: no blocks line")
    result["derates"] = [line[7:] for line in session if line.startswith("derate ")]
    result["timer_settings"] = next((line.split(None, 1)[1] for line in session
                                     if line.startswith("timer_settings ")), "none")
    result["references"] = [line[10:] for line in session if line.startswith("reference ")]
    if not result["references"]:
        raise CheckError(f"{path}: no clock reference lines")
    annotation = sections["annotation"]
    for key in ("unannotated_drivers", "unannotated_loaded", "unannotated_dangling", "partial_drivers"):
        result[key] = int(number(annotation, key, path))
    result["unannotated_names"] = [line.split()[1] for line in annotation if line.startswith("  unannotated ")]
    for key in ("unconstrained_endpoints", "unclocked_registers", "held_endpoints", "held_clock_pins"):
        result[key] = int(number(sections["check_setup"], key, path))
    result["unconstrained_names"] = [line.split()[1] for line in sections["check_setup"]
                                     if line.startswith(("  unconstrained ", "  unclocked "))]

    result["groups"] = []
    for line in sections["groups"]:
        words, values = fields(line)
        if words and words[0] in ("group", "total"):
            try:
                entry = {"name": words[1] if words[0] == "group" else "total",
                         "wns": float(values["wns"]), "tns": float(values["tns"]),
                         "failing": int(values["failing"])}
            except (KeyError, ValueError):
                raise CheckError(f"{path}: can't read '{line}'")
            if words[0] == "total":
                result["total"] = entry
            else:
                result["groups"].append(entry)
    if "total" not in result:
        raise CheckError(f"{path}: no total line in groups")

    result["paths"] = [line[5:] for line in sections["paths"] if line.startswith("path ")]
    result["ports"] = [line[5:] for line in sections["boundary"] if line.startswith("port ")]
    result["internal"] = [line[9:] for line in sections["internal"] if line.startswith("internal ")]
    result["alike"] = []
    for line in sections["internal"]:
        if not line.startswith("alike "):
            continue
        words = line.split()
        times = dict(word.split("=", 1) for word in words[3:] if "=" in word)
        if len(words) < 4 or len(times) != len(words) - 3:
            raise CheckError(f"{path}: can't read '{line}'")
        result["alike"].append((words[1], words[2], times))
    if len(result["blocks"]) > 1 and not result["alike"]:
        raise CheckError(f"{path}: no path inside the blocks was compared between them")
    result["latency"] = [line[8:] for line in sections["skew"] if line.startswith("latency ")]
    if not result["latency"]:
        raise CheckError(f"{path}: no register latencies")

    result["pll"] = {}
    for line in sections["pll"]:
        words, values = fields(line)
        if words and words[0] == "pll" and len(words) > 2:
            result["pll"][words[1]] = values
        elif words and words[0] == "pll_pins":
            result["pll_pins"] = int(words[2])
    constraint = [float(m) for m in re.findall(r"(-?\d+\.\d+)\s+\S+\s+library (?:setup|hold) time",
                                               "\n".join(sections["pll"]))]
    result["pll_constraint"] = abs(constraint[0]) if constraint else None
    for label in ("phase_code", "lock"):
        if label not in result["pll"]:
            raise CheckError(f"{path}: no PLL line for {label}")
    if mode == "func":
        if int(result["pll"]["phase_code"]["paths"]) != result.get("pll_pins", -1):
            raise CheckError(f"{path}: {result['pll']['phase_code']['paths']} phase code paths for "
                             f"{result.get('pll_pins')} PLL pins")
        if int(result["pll"]["lock"]["paths"]) == 0:
            raise CheckError(f"{path}: no path from the PLL's lock output")
    result["seconds"] = number(sections["end"], "seconds", path)
    return result


def run_session(batch, job, timeout):
    env = dict(os.environ, FLAT_STEP="timing", **job["env"])
    code, seconds, rss = run_batch(batch + [SCRIPT], env, job["log"], timeout)
    return code, seconds, rss


def slack_text(values):
    if not values or values.get("paths") == "0":
        return "-"
    return values["wns"]


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the top and its hardened blocks.")
    parser.add_argument("--batch", required=True, help="the router's batch command, as one string")
    parser.add_argument("--build", default="build", help="folder holding the level builds")
    parser.add_argument("--top-level", default="top")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--signoff", default="signoff", help="folder of the levels' sign-off configurations")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--pll", default="txffe_pll", help="master of the PLL")
    parser.add_argument("--block-spef", help="parasitics of the block, in place of its finished layout's")
    parser.add_argument("--signoff-out", default="build/signoff",
                        help="sign-off's results, whose extraction of a level is used when it ran on the same layout")
    parser.add_argument("--timer-settings", default=os.environ.get("TIMER_SETTINGS_TCL"),
                        help="the timer's own settings, sourced in every session (TIMER_SETTINGS_TCL)")
    parser.add_argument("--block-spread", type=float, default=1.0,
                        help="largest difference in ps between block instances on the same inner path")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1200)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    batch = shlex.split(arguments.batch)
    problems = []

    # INPUTS
    try:
        rows = pending_rows(arguments.pending)
        top_dir = Path(arguments.build) / arguments.top_level
        top = read_config(top_dir / "config.vars")
        levels = top.get("CFG_BLOCK_LEVELS", [])
        if len(levels) != 1:
            raise CheckError(f"{top_dir}/config.vars names {len(levels)} block levels, not one")
        block_dir = Path(arguments.build) / levels[0]
        block = read_config(block_dir / "config.vars")
        top_name = top["CFG_DESIGN_NAME"][0]
        block_name = block["CFG_DESIGN_NAME"][0]
        if not arguments.timer_settings:
            raise CheckError("no timer settings given (--timer-settings or TIMER_SETTINGS_TCL)")
        timer_settings = need_file(arguments.timer_settings, "timer settings")
        spefs = {}
        for corner in CORNER_LIBS:
            top_spef = level_spef(arguments.signoff_out, top_name, top_dir, final_spef(top_dir, top), corner)
            spefs[corner] = {top_name: top_spef}
            if arguments.block_spef:
                spefs[corner][block_name] = (need_file(arguments.block_spef, "block parasitics"), "given")
            else:
                spefs[corner][block_name] = level_spef(arguments.signoff_out, block_name, block_dir,
                                                       final_spef(block_dir, block), corner)
        libs = {corner: corner_libs(block, top, corner) for corner in CORNER_LIBS}
        sdcs = signoff_sdcs(arguments.signoff, top_name, arguments.modes)
        block_sdcs = signoff_sdcs(arguments.signoff, block_name, arguments.modes)
        need_file(SCRIPT, "session script")

        # NETLISTS
        netlists = []
        for level_dir, name in ((block_dir, block_name), (top_dir, top_name)):
            netlist = out / f"{name}.v"
            write_netlist(batch, level_dir / "final.odb", netlist, arguments.timeout)
            netlists.append(str(netlist))
    except (OSError, CheckError) as error:
        print(f"FAIL flat timing cannot start: {error}")
        return 1

    # SESSIONS
    jobs = []
    for mode in arguments.modes:
        for check, corner in SESSIONS:
            name = f"{mode}_{check}_{corner}"
            jobs.append({
                "mode": mode, "check": check, "corner": corner, "name": name,
                "report": out / f"{name}.rpt", "log": out / f"{name}.log",
                "env": {
                    "CHECK": check, "LIB_FILES": " ".join(libs[corner]),
                    "NETLIST_FILES": " ".join(netlists), "DESIGN_NAME": top_name,
                    "BLOCK_NAME": block_name, "PLL_NAME": arguments.pll,
                    "SPEF_FILE": spefs[corner][top_name][0], "BLOCK_SPEF_FILE": spefs[corner][block_name][0],
                    "TIMER_SETTINGS_TCL": timer_settings,
                    "SDC_FILES": " ".join(sdcs[mode]),
                    "BLOCK_SDC_FILES": " ".join(block_sdcs[mode]), "REPORT_FILE": str(out / f"{name}.rpt"),
                },
            })
    for job in jobs:
        job["report"].unlink(missing_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {job["name"]: pool.submit(run_session, batch, job, arguments.timeout) for job in jobs}
        for job in jobs:
            job["code"], job["wall"], job["rss"] = runs[job["name"]].result()

    # RESULTS
    results = []
    for job in jobs:
        label = job["name"]
        if job["code"] is None:
            problems.append(f"{label}: timed out after {arguments.timeout:.0f} s, see {job['log']}")
            continue
        if job["code"] != 0:
            problems.append(f"{label}: session exited {job['code']}, see {job['log']}")
            continue
        try:
            result = parse_report(job["report"], job["mode"])
        except (OSError, CheckError) as error:
            problems.append(f"{label}: {error}")
            continue
        result.update(job)
        results.append(result)

        if result["timer_settings"] != timer_settings:
            problems.append(f"{label}: the session read timer settings {result['timer_settings']}, "
                            f"not {timer_settings}")
        for start, end, times in result["alike"]:
            if "none" in times.values():
                missing = [block for block, time in times.items() if time == "none"]
                problems.append(f"{label}: no path from {start} to {end} in {' '.join(missing)}")
                continue
            values = {block: float(time) for block, time in times.items()}
            spread = max(values.values()) - min(values.values())
            if spread > arguments.block_spread:
                readings = ", ".join(f"{block} {time:.2f}" for block, time in values.items())
                problems.append(f"{label}: the blocks time {start} to {end} {spread:.2f} ps apart "
                                f"({readings}; at most {arguments.block_spread:.2f})")
        for reference in result["references"]:
            words = reference.split()
            if len(words) > 2 and any(words[2].startswith(block + "/") for block in result["blocks"]):
                problems.append(f"{label}: port budgets of {words[0]} count from {words[2]}, inside a block")
        if result["unannotated_loaded"] or result["partial_drivers"]:
            problems.append(f"{label}: {result['unannotated_loaded']} loaded nets without parasitics and "
                            f"{result['partial_drivers']} in part, e.g. {' '.join(result['unannotated_names'][:3])}")
        gaps = result["unconstrained_endpoints"] + result["unclocked_registers"]
        constrained_key = f"flat_constrained_{job['mode']}"
        if gaps:
            text = (f"check_setup finds {result['unconstrained_endpoints']} unconstrained endpoints and "
                    f"{result['unclocked_registers']} unclocked register pins, e.g. "
                    f"{' '.join(result['unconstrained_names'][:3])}")
            if constrained_key in rows:
                print(f"open {label}: {text}, listed: {rows[constrained_key]}")
            else:
                problems.append(f"{label}: {text}")
        key = f"flat_{job['check']}_{job['mode']}_{job['corner']}"
        wns = result["total"]["wns"]
        if wns >= 0:
            result["status"] = "pass"
        elif key in rows:
            result["status"] = f"open ({key})"
            print(f"open {key} {wns:.2f} ps, listed: {rows[key]}")
        else:
            result["status"] = "FAIL"
            problems.append(f"{key}: {wns:.2f} ps, not listed in {arguments.pending}")

    # SUMMARY
    used = [f"timer settings {timer_settings}"]
    for corner in CORNER_LIBS:
        for name, (spef, source) in spefs[corner].items():
            used.append(f"{corner} {name} parasitics {spef} ({source})")
    lines = [f"Flat timing of {top_name} with {block_name} from its netlist, on extracted parasitics",
             ""] + used + ["", f"{'mode':6} {'corner':6} {'check':6} {'WNS':>9} {'TNS':>11} {'failing':>8} "
             f"{'PLL code':>9} {'PLL lock':>9}  status", ""]
    for result in results:
        total = result["total"]
        lines.insert(-1, f"{result['mode']:6} {result['corner']:6} {result['check']:6} {total['wns']:9.2f} "
                         f"{total['tns']:11.2f} {total['failing']:8d} {slack_text(result['pll']['phase_code']):>9} "
                         f"{slack_text(result['pll']['lock']):>9}  {result['status']}")
    lines.append("Times in ps. PLL columns give the worst slack of the phase code into the PLL and of lock out of it.")
    for result in results:
        lines += ["", f"== {result['name']} ({result['wall']:.0f} s, {result['rss'] / 1024:.0f} MB)", ""]
        lines += [f"group {group['name']} wns {group['wns']:.2f} tns {group['tns']:.2f} failing {group['failing']}"
                  for group in result["groups"]]
        lines += ["", "port budgets count from:"] + [f"  {line}" for line in result["references"]]
        lines += ["", "block derates:"] + [f"  {line}" for line in result["derates"]]
        lines += ["", "worst paths:"] + [f"  {path}" for path in result["paths"]]
        lines += ["", "block ports:"] + [f"  {port}" for port in result["ports"]]
        lines += ["", "inside each block:"] + [f"  {line}" for line in result["internal"]]
        lines += ["", "the same inner path in every block (data time in ps):"]
        lines += [f"  {start} -> {end}: " + " ".join(f"{block}={time}" for block, time in times.items())
                  for start, end, times in result["alike"]]
        if result["pll_constraint"] is not None:
            lines += ["", f"PLL library {result['check']} time {result['pll_constraint']:.2f}"]
        lines += ["", "clock arrival at registers:"] + [f"  {line}" for line in result["latency"]]
        lines += ["", f"parasitics: {result['unannotated_loaded']} loaded nets without, "
                      f"{result['unannotated_dangling']} dangling outputs without"]
        lines += [f"check_setup: {result['unconstrained_endpoints']} unconstrained endpoints, "
                  f"{result['unclocked_registers']} unclocked register pins; "
                  f"{result['held_endpoints']} endpoints and {result['held_clock_pins']} clock pins "
                  f"held by the mode's case analysis"]
    lines += [""] + [f"FAIL {problem}" for problem in problems]
    lines.append(f"{'FAIL' if problems else 'PASS'} flat timing: {len(problems)} problems")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    for line in used:
        print(line)
    for result in results:
        total = result["total"]
        print(f"{result['name']}: wns {total['wns']:.2f} tns {total['tns']:.2f} failing {total['failing']} "
              f"{result['status']} ({result['wall']:.0f} s, {result['rss'] / 1024:.0f} MB)")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{'FAIL' if problems else 'PASS'} flat timing: {len(problems)} problems, summary in {out / 'summary.txt'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
