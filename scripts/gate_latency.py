# Regional gate latency against a reference layout

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)\s*$")


def read_table(path):
    """Gate name to its measured clock pin latency, from a trunk latency report."""
    gates = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"gate latency: cannot read {path}: {error.strerror}")
        return None
    in_table = False
    for line in lines:
        if line.startswith("gate ") and "measured" in line:
            in_table = True
            continue
        if not in_table:
            continue
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            print(f"gate latency: cannot read the line '{line}' of {path}")
            return None
        gates[match.group(1)] = float(match.group(6))
    if not gates:
        print(f"gate latency: {path} holds no gate table")
        return None
    return gates


def main():
    parser = argparse.ArgumentParser(description="Compare each regional gate's clock pin latency with a reference")
    parser.add_argument("--reference", action="append", required=True, help="CORNER=report of the reference layout")
    parser.add_argument("--measured", action="append", required=True, help="CORNER=report of the changed layout")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    arguments = parser.parse_args()

    references = dict(item.split("=", 1) for item in arguments.reference)
    measured = dict(item.split("=", 1) for item in arguments.measured)
    failed = False
    if set(references) != set(measured):
        print(f"gate latency: FAIL  corners differ: reference {sorted(references)}, measured {sorted(measured)}")
        failed = True
    for corner in sorted(set(references) & set(measured)):
        before = read_table(references[corner])
        after = read_table(measured[corner])
        if before is None or after is None:
            failed = True
            continue
        if set(before) != set(after):
            print(f"gate latency: FAIL  corner {corner}: gates differ: {sorted(set(before) ^ set(after))}")
            failed = True
        worst = 0.0
        for gate in sorted(set(before) & set(after)):
            difference = after[gate] - before[gate]
            worst = max(worst, abs(difference))
            verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
            print(f"gate latency: {gate:40s} {corner:5s} {before[gate]:7.3f} {after[gate]:7.3f} {difference:+7.3f}  {verdict}")
            if verdict == "FAIL":
                failed = True
        print(f"gate latency: corner {corner}: largest difference {worst:.3f} ns, tolerance {arguments.tolerance:.3f} ns")
    print("GATE LATENCY FAIL" if failed else "GATE LATENCY PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
