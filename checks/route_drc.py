#!/usr/bin/env python3
import argparse
import sys

from stage_slack import pending_rows


def count_violations(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line.startswith((" ", "\t")):
                raise ValueError(f"{path}: unparsed line: {line.strip()[:80]}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    key = f"route_drc_{arguments.level}"
    try:
        count = count_violations(arguments.report)
        rows = pending_rows(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot check {key}: {error}")
        return 1
    if count == 0:
        print(f"pass {key}: no router violation")
        return 0
    if key in rows:
        print(f"open {key}: {count} router violations, listed: {rows[key]}")
        return 0
    print(f"FAIL {key}: {count} router violations, not listed in {arguments.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
