#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = ("setup", "hold")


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


def read_figures(path):
    figures = {}
    patterns = {
        "setup": r"^worst slack max (-?\d+(?:\.\d+)?)",
        "tns": r"^tns max (-?\d+(?:\.\d+)?)",
        "hold": r"^worst slack min (-?\d+(?:\.\d+)?)",
    }
    with open(path) as report:
        text = report.read()
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{path}: no line for {name}")
        figures[name] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--checks", nargs="+", choices=CHECKS, default=list(CHECKS))
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.report)
        rows = pending_rows(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot check {arguments.level} {arguments.stage} slack: {error}")
        return 1

    failed = 0
    for check in CHECKS:
        key = f"{arguments.stage}_{check}_{arguments.level}"
        value = figures[check]
        if check not in arguments.checks:
            if key in rows:
                print(f"FAIL {key} is listed in {arguments.pending}, but this stage's {check} is not judged")
                failed += 1
            else:
                print(f"not judged {key} {value:.1f} ps")
        elif value >= 0 and key in rows:
            print(f"FAIL {key} {value:.1f} ps passes, so its row in {arguments.pending} must go")
            failed += 1
        elif value >= 0:
            print(f"pass {key} {value:.1f} ps")
        elif key in rows:
            print(f"open {key} {value:.1f} ps, listed: {rows[key]}")
        else:
            print(f"FAIL {key} {value:.1f} ps, not listed in {arguments.pending}")
            failed += 1
    print(f"TNS {figures['tns']:.1f} ps")
    print(f"{'FAIL' if failed else 'PASS'} {arguments.level} {arguments.stage} slack: {failed} problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
