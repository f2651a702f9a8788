#!/usr/bin/env python3
# Placed cells of the whole block

import argparse
import re
import sys

TAG = "cell count"

# Cell classes by master name
CLASSES = [
    ("fill", re.compile(r"^sg13g2_(fill|decap)_")),
    ("buffer", re.compile(r"^sg13g2_(buf|dlygate)")),
    ("tie", re.compile(r"^sg13g2_tie(hi|lo)$")),
    ("antenna", re.compile(r"^sg13g2_antenna")),
    ("logic", re.compile(r"^sg13g2_")),
]


def arguments():
    parser = argparse.ArgumentParser(description="Count the placed cells of a top and its hardened partitions.")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened partition's master and its DEF")
    parser.add_argument("--macro", action="append", default=[], help="SRAM master")
    parser.add_argument("--estimate", type=int, required=True, help="planned placed cells of the whole block")
    parser.add_argument("--srams", type=int, required=True, help="planned SRAM count of the whole block")
    return parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL  {message}")
    sys.exit(1)


def components(path):
    """Return the master of every component of a DEF."""
    masters = []
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    for line in section.group(2).splitlines():
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def classify(masters, blocks, macros):
    counts = {"fill": 0, "buffer": 0, "tie": 0, "antenna": 0, "logic": 0, "sram": 0}
    instances = {}
    for master in masters:
        if master in blocks:
            instances[master] = instances.get(master, 0) + 1
            continue
        if master in macros:
            counts["sram"] += 1
            continue
        for name, pattern in CLASSES:
            if pattern.match(master):
                counts[name] += 1
                break
        else:
            fail(f"unknown master {master}")
    return counts, instances


def main():
    args = arguments()
    partitions = {}
    for entry in args.partition:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"partition '{entry}' is not NAME=DEF")
        partitions[name] = path
    macros = set(args.macro)

    # Count each level
    print(f"{TAG}: reading {args.top}")
    top_counts, instances = classify(components(args.top), set(partitions), macros)
    levels = [("top", 1, top_counts)]
    for name, path in partitions.items():
        print(f"{TAG}: reading {path}")
        counts, inner = classify(components(path), set(), macros)
        if inner:
            fail(f"{name} holds hardened blocks")
        if name not in instances:
            fail(f"the top has no instance of {name}")
        levels.append((name, instances[name], counts))
    for name in instances:
        if name not in partitions:
            fail(f"no DEF given for the top's block {name}")

    # Sum the whole block
    columns = ["logic", "buffer", "tie", "antenna", "fill", "sram"]
    total = {column: 0 for column in columns}
    print(f"{'level':<16} {'copies':>6} " + " ".join(f"{column:>8}" for column in columns)
          + f" {'placed':>8} {'w/o buf':>8}")
    for name, copies, counts in levels:
        placed = counts["logic"] + counts["buffer"] + counts["tie"] + counts["antenna"]
        print(f"{name:<16} {copies:>6} " + " ".join(f"{counts[column]:>8}" for column in columns)
              + f" {placed:>8} {counts['logic'] + counts['antenna']:>8}")
        for column in columns:
            total[column] += copies * counts[column]
    placed = total["logic"] + total["buffer"] + total["tie"] + total["antenna"]
    bare = total["logic"] + total["antenna"]
    print(f"{'whole block':<16} {'':>6} " + " ".join(f"{total[column]:>8}" for column in columns)
          + f" {placed:>8} {bare:>8}")
    print(f"{TAG}: placed standard cells {placed:,} ({bare:,} without buffers, delay cells and ties), "
          f"fill cells aside; estimate {args.estimate:,}, {100.0 * placed / args.estimate - 100.0:+.1f}%")
    print(f"{TAG}: SRAMs {total['sram']}, planned {args.srams}")
    if total["sram"] != args.srams:
        fail(f"{total['sram']} SRAMs placed, {args.srams} planned")
    print(f"{TAG}: PASS")


if __name__ == "__main__":
    main()
