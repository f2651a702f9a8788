#!/usr/bin/env python3
# Layers that an ECO changed, from two DEFs

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\w+)\s+(.*?)(?=\s+NEW\s|\s*$)", re.S)
VIA = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)\s+((?:Top)?Via\d\w*)")


class LayerError(Exception):
    pass


# Read the sections of a DEF as text, and each net's wiring by layer
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayerError(f"cannot read {path}: {error}")
    sections = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            raise LayerError(f"{path} has no {name} section")
        sections[name] = match.group(1)
    nets = {}
    for block in sections["NETS"].split(";\n"):
        block = block.strip()
        if not block:
            continue
        if not block.startswith("- "):
            raise LayerError(f"{path}: cannot read the net entry '{block[:60]}'")
        name = block.split()[1]
        shapes = collections.defaultdict(collections.Counter)
        routed = block.find("+ ROUTED")
        if routed >= 0:
            wiring = re.sub(r"\s+", " ", block[routed:])
            for statement in re.split(r" (?=NEW )", wiring):
                match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (.*)", statement)
                if not match:
                    raise LayerError(f"{path}: cannot read the wiring of {name}: '{statement[:60]}'")
                layer, rest = match.groups()
                rest = re.sub(r" \+ \w+.*$", "", rest)
                for via in VIA.finditer(rest):
                    cut = re.match(r"((?:Top)?Via\d)", via.group(3)).group(1)
                    shapes[cut][via.group(0)] += 1
                shapes[layer][VIA.sub(lambda via: f"( {via.group(1)} {via.group(2)} )", rest)] += 1
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block[:routed] if routed >= 0 else block)
        nets[name] = (tuple(sorted(pins)), shapes)
    return sections, nets


# Write a copy of a DEF with one wire of a layer moved, for the failing case
def move_wire(start, layer, out, section):
    text = open(start).read()
    pattern = re.compile(rf"(NEW {layer}\b[^(;]*\(\s*)(\d+)(\s)")
    begin = text.find(f"\n{section} ")
    match = pattern.search(text, begin) if begin >= 0 else None
    if not match:
        raise LayerError(f"{start} has no {layer} wire to move in {section}")
    moved = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"
    open(out, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"eco layers: wrote {out} with one {layer} wire of {section} moved by 0.48 um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final")
    parser.add_argument("--allowed", default="")
    parser.add_argument("--move-layer")
    parser.add_argument("--write")
    parser.add_argument("--section", default="NETS", help="section whose wire --move-layer moves")
    arguments = parser.parse_args()
    try:
        if arguments.move_layer:
            move_wire(arguments.start, arguments.move_layer, arguments.write, arguments.section)
            return 0
        print(f"eco layers: reading {arguments.start} and {arguments.final}")
        start_sections, start_nets = read_def(arguments.start)
        final_sections, final_nets = read_def(arguments.final)
    except LayerError as error:
        print(f"eco layers: FAIL, {error}")
        return 1
    allowed = set(arguments.allowed.split())
    failed = False

    # Grid, cells and pins must be the same text
    for section in ("SPECIALNETS", "COMPONENTS", "PINS"):
        same = start_sections[section] == final_sections[section]
        failed |= not same
        print(f"eco layers: {'PASS' if same else 'FAIL'}  {section} {'unchanged' if same else 'changed'}")

    # Compare each net's wiring layer by layer
    changed_layers = collections.Counter()
    rerouted = []
    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    for name in sorted(set(start_nets) & set(final_nets)):
        start_pins, start_shapes = start_nets[name]
        final_pins, final_shapes = final_nets[name]
        layers = {layer for layer in set(start_shapes) | set(final_shapes)
                  if start_shapes.get(layer, collections.Counter()) != final_shapes.get(layer, collections.Counter())}
        if layers or start_pins != final_pins:
            rerouted.append(name)
        for layer in layers:
            changed_layers[layer] += 1
    for name in added:
        for layer in final_nets[name][1]:
            changed_layers[layer] += 1
    for name in removed:
        for layer in start_nets[name][1]:
            changed_layers[layer] += 1
    print(f"eco layers: {len(start_nets)} nets before, {len(final_nets)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(rerouted)} with new pins or wiring")
    for layer in sorted(changed_layers):
        verdict = "PASS" if layer in allowed else "FAIL"
        failed |= layer not in allowed
        print(f"eco layers: {verdict}  {layer} changed on {changed_layers[layer]} nets")
    held = sorted({layer for _, shapes in start_nets.values() for layer in shapes} - set(changed_layers))
    if held:
        print(f"eco layers: net wiring unchanged on {' '.join(held)}")
    print(f"eco layers: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
