#!/usr/bin/env python3
# Compare the worst endpoints before and after an ECO

import argparse
import pathlib
import sys


def read_report(path):
    if not path.is_file():
        sys.exit(f"endpoints: FAIL, {path} is missing")
    rows = {"setup": [], "hold": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in rows:
            sys.exit(f"endpoints: FAIL, cannot read line {number} of {path}: {line}")
        rows[fields[0]].append((float(fields[2]), fields[3]))
    for check, found in rows.items():
        if not found:
            sys.exit(f"endpoints: FAIL, {path} has no {check} endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--modes", default="func shift")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.reports)
    failed = False

    # Print each mode's worst endpoints side by side
    for mode in arguments.modes.split():
        start = read_report(folder / f"endpoints_{arguments.start}_{mode}.txt")
        final = read_report(folder / f"endpoints_{arguments.final}_{mode}.txt")
        for check in ("setup", "hold"):
            print(f"mode {mode}, {check}: the 20 worst endpoints, slack in ns")
            print(f"  {'before':>8} {'after':>8}  endpoint before / endpoint after")
            for index in range(max(len(start[check]), len(final[check]))):
                before = start[check][index] if index < len(start[check]) else (float("nan"), "-")
                after = final[check][index] if index < len(final[check]) else (float("nan"), "-")
                same = "" if before[1] == after[1] else f" / {after[1]}"
                print(f"  {before[0]:8.3f} {after[0]:8.3f}  {before[1]}{same}")
            worst_before = min(slack for slack, _ in start[check])
            worst_after = min(slack for slack, _ in final[check])
            verdict = "PASS" if worst_after >= 0.0 else "FAIL"
            failed |= worst_after < 0.0
            print(f"endpoints: {verdict}  mode {mode} {check} worst {worst_before:.3f} ns before, {worst_after:.3f} ns after")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
