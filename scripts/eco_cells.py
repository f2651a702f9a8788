# Cells that an ECO added, removed, moved and resized

import argparse
import re
import sys

COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)


def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"eco cells: cannot read {path}: {error.strerror}")
        print("ECO CELLS FAIL")
        sys.exit(1)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        print(f"eco cells: {path} has no COMPONENTS section")
        print("ECO CELLS FAIL")
        sys.exit(1)
    return {match.group(1): (match.group(2), match.group(3), match.group(4), match.group(5))
            for match in COMPONENT.finditer(text[start:end])}


def main():
    parser = argparse.ArgumentParser(description="Compare the cells of an ECO'd layout with its start")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--fill", action="append", default=["sg13g2_fill_*", "sg13g2_decap_*"],
                        help="masters left out of the counts")
    parser.add_argument("--new-cells", help="file to write the new cells' names into")
    arguments = parser.parse_args()

    fill = [re.compile(pattern.replace("*", ".*") + "$") for pattern in arguments.fill]
    start = {name: cell for name, cell in components(arguments.start).items()
             if not any(pattern.match(cell[0]) for pattern in fill)}
    final = {name: cell for name, cell in components(arguments.final).items()
             if not any(pattern.match(cell[0]) for pattern in fill)}
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    kept = [name for name in final if name in start]
    moved = [name for name in kept if final[name][1:] != start[name][1:]]
    resized = [name for name in kept if final[name][0] != start[name][0]]
    print(f"eco cells: start {len(start)} cells, final {len(final)}, fill aside")
    print(f"eco cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized")
    for name in moved:
        print(f"eco cells: moved {name}")
    if arguments.new_cells:
        with open(arguments.new_cells, "w") as handle:
            handle.write("\n".join(added) + "\n")
    print("ECO CELLS PASS")


if __name__ == "__main__":
    main()
