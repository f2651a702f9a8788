#!/usr/bin/env python3
"""Plain constraints against their source, by the timing of the routed design"""

import argparse
import sys
from collections import Counter

KINDS = {"group": "path group", "input": "input", "output": "output"}


def read_figures(path):
    """Figures by (kind, corner, check, name); a slack in ns, or none where no path is timed."""
    figures = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise ValueError(f"{path}:{number}: {len(fields)} fields, 5 expected")
                kind, corner, check, name, value = fields
                figures[(kind, corner, check, name)] = None if value == "none" else float(value)
    except (OSError, ValueError) as error:
        print(f"plain sdc check: FAIL  cannot read the figures: {error}")
        sys.exit(1)
    if not figures:
        print(f"plain sdc check: FAIL  {path} holds no figure")
        sys.exit(1)
    return figures


def read_written(path):
    """Commands of the constraints as the timer wrote them, each on one line, without comments."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        print(f"plain sdc check: FAIL  cannot read the written constraints: {error}")
        sys.exit(1)
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def describe(key):
    kind, corner, check, name = key
    if kind == "unconstrained":
        return "the count of unconstrained endpoints"
    return f"{corner} corner, {check} of {KINDS[kind]} {name}"


def show(value, kind):
    if value is None:
        return "no path"
    if kind == "unconstrained":
        return f"{value:.0f}"
    return f"{value:.3f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="design and mode, for the messages")
    parser.add_argument("--source", required=True, help="figures with the source constraints")
    parser.add_argument("--plain", required=True, help="figures with the plain constraints")
    parser.add_argument("--source-written", required=True, help="source constraints as the timer wrote them")
    parser.add_argument("--plain-written", required=True, help="plain constraints as the timer wrote them")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--report", help="table of the figures")
    args = parser.parse_args()

    source = read_figures(args.source)
    plain = read_figures(args.plain)
    faults = []
    largest = 0.0
    for key in list(source) + [key for key in plain if key not in source]:
        if key not in plain:
            faults.append(f"{describe(key)} is timed with the source constraints only")
            continue
        if key not in source:
            faults.append(f"{describe(key)} is timed with the plain constraints only")
            continue
        before, after = source[key], plain[key]
        if before is None and after is None:
            continue
        if before is None or after is None or abs(before - after) > args.tolerance:
            faults.append(f"{describe(key)} is {show(before, key[0])} with the source constraints "
                          f"and {show(after, key[0])} with the plain ones")
            continue
        largest = max(largest, abs(before - after))

    # Same constraints, line by line, as the timer holds them
    source_lines = read_written(args.source_written)
    plain_lines = read_written(args.plain_written)
    missing = list((Counter(source_lines) - Counter(plain_lines)).elements())
    extra = list((Counter(plain_lines) - Counter(source_lines)).elements())
    for line in missing[:5]:
        faults.append(f"the timer holds with the source constraints only: {line}")
    for line in extra[:5]:
        faults.append(f"the timer holds with the plain constraints only: {line}")
    if len(missing) + len(extra) > 10:
        faults.append(f"{len(missing)} lines held with the source only, {len(extra)} with the plain only")

    # Table of the worst slack of each group
    corners = sorted({key[1] for key in source if key[0] == "group"}, reverse=True)
    groups = [key[3] for key in source if key[0] == "group" and key[1] == corners[0] and key[2] == "setup"]
    rows = [f"{'corner':6} {'group':14} {'setup source':>12} {'plain':>9} {'hold source':>12} {'plain':>9}"]
    for corner in corners:
        for group in groups:
            cells = []
            for check in ("setup", "hold"):
                key = ("group", corner, check, group)
                cells += [show(source.get(key), "group"), show(plain.get(key), "group")]
            rows.append(f"{corner:6} {group:14} {cells[0]:>12} {cells[1]:>9} {cells[2]:>12} {cells[3]:>9}")
    unconstrained = ("unconstrained", "all", "count", "endpoints")
    rows.append(f"unconstrained endpoints: {show(source.get(unconstrained), 'unconstrained')} with the source, "
                f"{show(plain.get(unconstrained), 'unconstrained')} with the plain constraints")
    ports = len({key[3] for key in source if key[0] in ("input", "output")})
    summary = (f"{args.name}: {len(groups)} path groups and {ports} ports at {len(corners)} corners, "
               f"largest difference {largest * 1000:.3f} ps, {len(source_lines)} constraint lines")
    table = "\n".join(rows)
    print(table)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(f"{summary}\n{table}\n")
            for fault in faults:
                stream.write(f"FAIL  {fault}\n")

    if faults:
        for fault in faults[:20]:
            print(f"plain sdc check: FAIL  {args.name}: {fault}")
        if len(faults) > 20:
            print(f"plain sdc check: FAIL  {args.name}: {len(faults) - 20} more")
        sys.exit(1)
    print(f"plain sdc check: PASS  {summary}")


if __name__ == "__main__":
    main()
