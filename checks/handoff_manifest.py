#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"
DESIGNS = ["txffe", "txffe_pair"]
MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
FLAT_SESSIONS = ["setup_ss", "hold_ss", "hold_ff"]
PAIRS = 4
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)


def expected_files():
    files = [f"gds/{design}.gds" for design in DESIGNS]
    files += [f"netlist/{design}{kind}.v" for design in DESIGNS for kind in ("", "_physical")]
    files += [f"sdc/{design}_{mode}.sdc" for design in DESIGNS for mode in MODES]
    files += [f"sdc/effective/{design}_{mode}_{corner}.sdc" for design in DESIGNS for mode in MODES
              for corner in CORNERS]
    files += [f"spef/{design}_{corner}.spef" for design in DESIGNS for corner in CORNERS]
    files += ["lef/txffe_pair.lef"] + [f"lib/txffe_pair_{corner}.lib" for corner in CORNERS]
    files += ["pll/txffe_pll.lef", "pll/txffe_pll_model.sv", "pll/make_pll_views.py"]
    files += [f"pll/txffe_pll_{corner}.lib" for corner in CORNERS]
    files += [f"timing/{mode}_{session}.rpt" for mode in MODES for session in FLAT_SESSIONS]
    files += ["timing/summary.txt"] + [f"pins/{design}_pins.csv" for design in DESIGNS]
    files += [f"scan/{design}_chains.json" for design in DESIGNS]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path, problems):
    lines = path.read_text().splitlines()
    header = {}
    entries = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("commit", "tree", "files") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "modified" and len(words) == 2:
            header.setdefault("modified", []).append(words[1])
        elif len(words) == 4 and re.fullmatch(r"[0-9a-f]{64}", words[0]) and words[1].isdigit():
            entries[words[3]] = {"sha256": words[0], "bytes": int(words[1]), "commit": words[2]}
        else:
            problems.append(f"{path}:{number}: can't read '{line}'")
    return header, entries


def commit_known(commit):
    run = subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    return run.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder against its manifest.")
    parser.add_argument("--dir", default="build/handoff")
    parser.add_argument("--allow-modified", action="store_true",
                        help="accept a hand-off built from a tree with uncommitted changes")
    arguments = parser.parse_args()
    root = Path(arguments.dir)
    problems = []

    # MANIFEST
    manifest = root / MANIFEST
    if not manifest.is_file():
        print(f"FAIL handoff manifest: {manifest} is missing")
        return 1
    header, entries = read_manifest(manifest, problems)
    commit = header.get("commit", "")
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        problems.append(f"no commit line with a full hash in {manifest}")
    elif not commit_known(commit):
        problems.append(f"commit {commit} is not in this repository")
    tree = header.get("tree")
    if tree not in ("clean", "modified"):
        problems.append(f"no 'tree clean' or 'tree modified' line in {manifest}")
    elif tree == "modified" and not arguments.allow_modified:
        problems.append(f"built from a modified tree: {' '.join(header.get('modified', [])) or 'no file named'}")
    if header.get("files") != str(len(entries)):
        problems.append(f"the manifest declares {header.get('files')} files and lists {len(entries)}")

    # LISTED FILES
    for name, entry in sorted(entries.items()):
        path = root / name
        if entry["commit"] != commit:
            problems.append(f"{name}: commit {entry['commit']}, not the manifest's")
        if not path.is_file():
            problems.append(f"{name}: listed but missing")
        elif path.stat().st_size != entry["bytes"]:
            problems.append(f"{name}: {path.stat().st_size} bytes, the manifest says {entry['bytes']}")
        elif sha256(path) != entry["sha256"]:
            problems.append(f"{name}: sha256 differs from the manifest")
        elif entry["bytes"] == 0:
            problems.append(f"{name}: empty")
    on_disk = {str(path.relative_to(root)) for path in root.rglob("*") if path.is_file() and path.name != MANIFEST}
    for name in sorted(on_disk - set(entries)):
        problems.append(f"{name}: present but not in the manifest")
    absent = [name for name in expected_files() if name not in entries]
    if absent:
        problems.append(f"{len(absent)} parts of the hand-off not in the manifest: {' '.join(absent[:4])}"
                        f"{' and more' if len(absent) > 4 else ''}")

    # NETLISTS
    for design in DESIGNS:
        logical = root / f"netlist/{design}.v"
        physical = root / f"netlist/{design}_physical.v"
        if logical.is_file() and physical.is_file():
            if PHYSICAL.search(logical.read_text()):
                problems.append(f"{logical.name}: holds tap, filler or decap cells")
            if not PHYSICAL.search(physical.read_text()):
                problems.append(f"{physical.name}: holds no tap, filler or decap cell")
    top = root / "netlist/txffe.v"
    if top.is_file():
        pairs = re.findall(r"^\s*txffe_pair\s+\\?u_pair\d\b", top.read_text(), re.M)
        if len(pairs) != PAIRS:
            problems.append(f"{top.name}: {len(pairs)} instances of module txffe_pair, not {PAIRS}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL handoff manifest: {len(problems)} problems in {root}")
        return 1
    print(f"PASS handoff manifest: {len(entries)} files of commit {commit[:12]} ({tree} tree), every sha256 "
          f"matches, every part present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
