#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing as flat  # noqa: E402

SCRIPT = "checks/clock_balance.tcl"
COLUMNS = ["group", "count", "mean", "min", "max", "pins"]
META = ["clock", "arrival", "blocks", "port"]
LIMIT = re.compile(r"^([A-Za-z0-9_*?]+)-([A-Za-z0-9_*?]+)=(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)$")


class Unjudged(Exception):
    pass


def parse_limit(text):
    match = LIMIT.match(text)
    if not match:
        raise Unjudged(f"limit '{text}' is not GROUP-REFERENCE=LOW:HIGH")
    left, right, low, high = match.groups()
    if right.count("*") > 1 or ("*" in right and left.count("*") != 1):
        raise Unjudged(f"limit '{text}': a reference with * needs exactly one * on each side")
    if "?" in right:
        raise Unjudged(f"limit '{text}': the reference may hold * only")
    if float(low) > float(high):
        raise Unjudged(f"limit '{text}': low is above high")
    return {"text": text, "group": left, "reference": right, "low": float(low), "high": float(high)}


def read_table(path, blocks_expected, dac_registers):
    path = Path(path)
    if not path.is_file():
        raise Unjudged(f"{path} is missing")
    meta = {}
    groups = {}
    header = False
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if ended:
            raise Unjudged(f"{where}: text after the end line")
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            meta[key] = value.strip()
            continue
        if line == "end":
            ended = True
            continue
        words = line.split("\t")
        if words == COLUMNS:
            header = True
            continue
        if not header:
            raise Unjudged(f"{where}: a row before the column line: '{line}'")
        if len(words) != len(COLUMNS):
            raise Unjudged(f"{where}: can't read '{line}'")
        name, count, mean, low, high, pins = words
        try:
            row = {"count": int(count), "mean": float(mean), "min": float(low), "max": float(high), "pins": pins}
        except ValueError:
            raise Unjudged(f"{where}: can't read '{line}'")
        if not all(math.isfinite(row[key]) for key in ("mean", "min", "max")):
            raise Unjudged(f"{where}: a figure is not finite in '{line}'")
        if row["count"] < 1:
            raise Unjudged(f"{where}: group {name} has no registers")
        if not row["min"] - 0.01 <= row["mean"] <= row["max"] + 0.01:
            raise Unjudged(f"{where}: the mean of {name} lies outside its min and max")
        if name in groups:
            raise Unjudged(f"{where}: group {name} appears twice")
        groups[name] = row
    if not header:
        raise Unjudged(f"{path}: no column line ({' '.join(COLUMNS)})")
    if not ended:
        raise Unjudged(f"{path}: no end line, the table is cut short")
    missing = [key for key in META if key not in meta]
    if missing:
        raise Unjudged(f"{path}: no '# {missing[0]}' line")

    # Every block must give its register, DAC and clock pin groups.
    blocks = meta["blocks"].split()
    if len(blocks) != blocks_expected:
        raise Unjudged(f"{path}: the blocks line names {len(blocks)} blocks, not {blocks_expected}")
    needed = ["top", "port"]
    for block in blocks:
        index = re.search(r"(\d+)$", block)
        if not index:
            raise Unjudged(f"{path}: block {block} has no index")
        needed += [prefix + index.group(1) for prefix in ("pair", "dac", "clk")]
    missing = [name for name in needed if name not in groups]
    if missing:
        raise Unjudged(f"{path}: no group {', '.join(missing)}")
    if groups["port"]["count"] != 1:
        raise Unjudged(f"{path}: the port reference has {groups['port']['count']} pins, not one")
    for name, row in groups.items():
        if name.startswith("dac") and row["count"] != dac_registers:
            raise Unjudged(f"{path}: group {name} has {row['count']} registers, not {dac_registers}")
    try:
        outside = int(meta.get("dac_outside", "").split(" ")[0])
    except ValueError:
        raise Unjudged(f"{path}: can't read the dac_outside line")
    if outside:
        raise Unjudged(f"{path}: {outside} DAC outputs start outside the blocks, which no limit judges")
    return meta, groups


def judge(limits, groups):
    lines = []
    misses = 0
    for limit in limits:
        names = [name for name in groups if fnmatch.fnmatchcase(name, limit["group"])]
        if not names:
            raise Unjudged(f"limit {limit['text']}: no group matches {limit['group']}")
        for name in names:
            reference = limit["reference"]
            if "*" in reference:
                head, tail = limit["group"].split("*")
                reference = reference.replace("*", name[len(head):len(name) - len(tail)])
            if reference not in groups:
                raise Unjudged(f"limit {limit['text']}: no reference group {reference} for {name}")
            offset = groups[name]["mean"] - groups[reference]["mean"]
            inside = limit["low"] <= offset <= limit["high"]
            misses += not inside
            lines.append(f"{'PASS' if inside else 'FAIL'} {name}-{reference} {offset:+8.2f} ps "
                         f"in [{limit['low']:g}, {limit['high']:g}]")
    return lines, misses


def figures(meta, groups):
    lines = [f"core clock arrival, {meta['arrival']}", f"port reference: {meta['port']}"]
    for key in ("skipped", "dac_outside"):
        if key in meta:
            lines.append(f"{key.replace('_', ' ')}: {meta[key]}")
    lines += ["", f"{'group':6} {'count':>6} {'mean':>8} {'min':>8} {'max':>8}  pins"]
    for name, row in groups.items():
        lines.append(f"{name:6} {row['count']:6d} {row['mean']:8.2f} {row['min']:8.2f} {row['max']:8.2f}  {row['pins']}")
    return lines


def run_session(arguments, out):
    batch = shlex.split(arguments.batch)
    top_dir = Path(arguments.build) / arguments.top_level
    top = flat.read_config(top_dir / "config.vars")
    levels = top.get("CFG_BLOCK_LEVELS", [])
    if len(levels) != 1:
        raise Unjudged(f"{top_dir}/config.vars names {len(levels)} block levels, not one")
    block_dir = Path(arguments.build) / levels[0]
    block = flat.read_config(block_dir / "config.vars")
    top_name = top["CFG_DESIGN_NAME"][0]
    block_name = block["CFG_DESIGN_NAME"][0]
    flat.need_file(SCRIPT, "session script")
    flat.need_file(flat.SCRIPT, "flat timing script")

    netlists = []
    for level_dir, name in ((block_dir, block_name), (top_dir, top_name)):
        netlist = out / f"{name}.v"
        flat.write_netlist(batch, level_dir / "final.odb", netlist, arguments.timeout)
        netlists.append(str(netlist))

    table = out / "clock_balance.tsv"
    table.unlink(missing_ok=True)
    log = out / "clock_balance.log"
    env = dict(os.environ, LIB_FILES=" ".join(flat.corner_libs(block, top, "ss")),
               NETLIST_FILES=" ".join(netlists), DESIGN_NAME=top_name, BLOCK_NAME=block_name,
               PLL_NAME=arguments.pll,
               SPEF_FILE=flat.need_file(flat.final_spef(top_dir, top), "top parasitics"),
               BLOCK_SPEF_FILE=flat.need_file(flat.final_spef(block_dir, block), "block parasitics"),
               SDC_FILES=" ".join(flat.signoff_sdcs(arguments.signoff, top_name, ["func"])["func"]),
               BLOCK_SDC_FILES=" ".join(flat.signoff_sdcs(arguments.signoff, block_name, ["func"])["func"]),
               BALANCE_FILE=str(table))
    code, seconds, rss = flat.run_batch(batch + [SCRIPT], env, log, arguments.timeout)
    if code is None:
        raise Unjudged(f"the session timed out after {arguments.timeout:.0f} s, see {log}")
    if code != 0:
        raise Unjudged(f"the session exited {code}, see {log}")
    print(f"session: {seconds:.0f} s, {rss / 1024:.0f} MB, table {table}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Core clock balance between the top and its hardened blocks.")
    parser.add_argument("--limit", action="append", default=[], metavar="GROUP-REFERENCE=LOW:HIGH",
                        help="range in ps of a group's mean minus a reference group's; GROUP may hold * or ?")
    parser.add_argument("--table", help="judge this table and run no session")
    parser.add_argument("--batch", help="the router's batch command, as one string")
    parser.add_argument("--build", default="build", help="folder holding the level builds")
    parser.add_argument("--top-level", default="top")
    parser.add_argument("--out", default="build/clock_balance")
    parser.add_argument("--signoff", default="signoff", help="folder of the levels' sign-off configurations")
    parser.add_argument("--pll", default="txffe_pll", help="master of the PLL")
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--blocks", type=int, default=4, help="hardened blocks the table must name")
    parser.add_argument("--dac-registers", type=int, default=256, help="registers each DAC group must count")
    arguments = parser.parse_args()

    try:
        if not arguments.limit:
            raise Unjudged("no --limit given")
        limits = [parse_limit(text) for text in arguments.limit]
        if arguments.table:
            table = Path(arguments.table)
            out = None
        else:
            if not arguments.batch:
                raise Unjudged("--batch is needed to run the session")
            out = Path(arguments.out)
            out.mkdir(parents=True, exist_ok=True)
            table = run_session(arguments, out)
        meta, groups = read_table(table, arguments.blocks, arguments.dac_registers)
        verdicts, misses = judge(limits, groups)
    except (OSError, flat.CheckError, Unjudged) as error:
        print(f"FAIL clock balance cannot be judged: {error}")
        return 2

    lines = figures(meta, groups) + [""] + verdicts
    lines.append(f"{'FAIL' if misses else 'PASS'} clock balance: {misses} of {len(verdicts)} offsets outside their limits")
    if out:
        (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
