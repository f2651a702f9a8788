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
    parser.add_argument("--used-spares", help="file of the spare cells that a metal ECO put to use")
    return parser.parse_args()


def fail(message):
    print(f"{TAG}: FAIL  {message}")
    sys.exit(1)


def components(path):
    """Return the name and master of every component of a DEF."""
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
            masters.append((match.group(1), match.group(2)))
    if len(masters) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def classify(cells, blocks, macros, used=frozenset()):
    """Count a level's cells by class, its block instances, and its spare cells by master.

    A spare is known by its name at this level, so that design cells such as u_reader.spare_word
    stay in their class. Spare tie cells count with the spares. A spare that a metal ECO has put
    to use, listed in used, counts in its class as a design cell.
    """
    counts = {"fill": 0, "buffer": 0, "tie": 0, "antenna": 0, "logic": 0, "sram": 0, "spare": 0}
    instances = {}
    spares = {}
    for name, master in cells:
        if name.startswith("spare_") and name not in used and master not in blocks and master not in macros:
            counts["spare"] += 1
            spares[master] = spares.get(master, 0) + 1
            continue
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
    return counts, instances, spares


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
    used = set()
    if args.used_spares:
        try:
            used = set(open(args.used_spares).read().split())
        except OSError as error:
            fail(f"cannot read {args.used_spares}: {error}")
        if not used:
            fail(f"{args.used_spares} lists no spare cell")
        print(f"{TAG}: {len(used)} used spares from {args.used_spares} count as design cells")
    top_counts, instances, top_spares = classify(components(args.top), set(partitions), macros, used)
    levels = [("top", 1, top_counts, top_spares)]
    for name, path in partitions.items():
        print(f"{TAG}: reading {path}")
        counts, inner, spares = classify(components(path), set(), macros)
        if inner:
            fail(f"{name} holds hardened blocks")
        if name not in instances:
            fail(f"the top has no instance of {name}")
        levels.append((name, instances[name], counts, spares))
    for name in instances:
        if name not in partitions:
            fail(f"no DEF given for the top's block {name}")

    # Sum the whole block
    columns = ["logic", "buffer", "tie", "antenna", "fill", "sram", "spare"]
    total = {column: 0 for column in columns}
    print(f"{'level':<16} {'copies':>6} " + " ".join(f"{column:>8}" for column in columns)
          + f" {'placed':>8} {'w/o buf':>8}")
    for name, copies, counts, _ in levels:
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
          f"fill cells and {total['spare']:,} spare cells aside; estimate {args.estimate:,}, "
          f"{100.0 * placed / args.estimate - 100.0:+.1f}%")

    # Spare cells by master, each level once and the whole block
    spare_masters = sorted({master for *_, spares in levels for master in spares})
    if spare_masters:
        print(f"{'spare master':<20} " + " ".join(f"{name:>14}" for name, *_ in levels) + f" {'whole block':>14}")
        for master in spare_masters + ["all"]:
            row = [sum(spares.values()) if master == "all" else spares.get(master, 0) for *_, spares in levels]
            whole = sum(copies * count for (_, copies, *_), count in zip(levels, row))
            print(f"{master:<20} " + " ".join(f"{count:>14}" for count in row) + f" {whole:>14}")
    print(f"{TAG}: spare cells {total['spare']:,} in the whole block, "
          + ", ".join(f"{sum(spares.values())} in {name}" for name, _, _, spares in levels))
    print(f"{TAG}: SRAMs {total['sram']}, planned {args.srams}")
    if total["sram"] != args.srams:
        fail(f"{total['sram']} SRAMs placed, {args.srams} planned")
    print(f"{TAG}: PASS")


if __name__ == "__main__":
    main()
