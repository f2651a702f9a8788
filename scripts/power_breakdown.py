#!/usr/bin/env python3
# Power by group at both levels

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from design_files import CheckError, fail, progress, read_design

TAG = "power breakdown"
TITLE = "POWER BREAKDOWN"
UNIT_KEYS = {"name", "group", "instances", "cells", "clock", "macro", "connect", "excluded", "vote", "partition"}


def arguments():
    parser = argparse.ArgumentParser(description="Sum the power of each instance into groups, per level and "
                                                 "for the whole block.")
    parser.add_argument("--groups", required=True, help="units and groups, in matching order")
    for level in ("partition", "top"):
        parser.add_argument(f"--{level}", help=f"folder of the {level}'s instance power tables")
        parser.add_argument(f"--{level}-report", help=f"report of the {level}'s sign-off power run")
        parser.add_argument(f"--{level}-config", help=f"sign-off configuration of the {level}, whose design "
                                                       f"description lists the clock ports")
    parser.add_argument("--root", default=".", help="project root that the configurations' paths start from")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances at the top")
    parser.add_argument("--tolerance-pct", type=float, default=0.1,
                        help="largest difference between the group sum and the session's total")
    options = parser.parse_args()
    if not options.partition and not options.top:
        parser.error("give --partition, --top or both")
    for level in ("partition", "top"):
        if getattr(options, level) and not (getattr(options, f"{level}_report") and
                                            getattr(options, f"{level}_config")):
            parser.error(f"--{level} needs --{level}-report and --{level}-config")
    return options


def wildcard(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + r"\Z")


class Unit:
    def __init__(self, entry, groups, path):
        unknown = set(entry) - UNIT_KEYS
        if unknown:
            raise CheckError(f"{path}: unit {entry.get('name', '?')} has unknown keys {', '.join(sorted(unknown))}")
        if "name" not in entry or "group" not in entry:
            raise CheckError(f"{path}: a unit lacks its name or its group")
        if entry["group"] not in groups:
            raise CheckError(f"{path}: unit {entry['name']} is in {entry['group']}, which the table order lacks")
        self.name = entry["name"]
        self.group = entry["group"]
        self.instances = [wildcard(pattern) for pattern in entry.get("instances", [])]
        self.cells = [wildcard(pattern) for pattern in entry.get("cells", [])]
        self.clock = bool(entry.get("clock"))
        self.macro = bool(entry.get("macro"))
        self.connect = bool(entry.get("connect"))
        self.excluded = bool(entry.get("excluded"))
        self.partition = bool(entry.get("partition"))
        self.vote = entry.get("vote", not (self.clock or self.macro or self.connect or self.excluded))
        if not (self.instances or self.cells or self.clock or self.macro):
            raise CheckError(f"{path}: unit {self.name} matches nothing")

    def matches(self, name, cell, kind, on_clock):
        if self.clock and not on_clock:
            return False
        if self.macro != (kind == "BLOCK"):
            return False
        if self.cells and not any(pattern.match(cell) for pattern in self.cells):
            return False
        if self.instances and not any(pattern.match(name) for pattern in self.instances):
            return False
        return True


def read_groups(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except OSError as error:
        raise CheckError(f"missing input {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    groups = settings.get("groups")
    if not groups or not settings.get("unit"):
        raise CheckError(f"{path} lists no groups or no units")
    units = [Unit(entry, groups, path) for entry in settings["unit"]]
    return groups, units


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"missing input {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path} does not begin with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        rows.append(fields)
    return rows


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {name: float(figures[name]) for name in ("power_mw", "macro_power_mw", "pad_power_mw",
                                                          "clock_power_mw")}
    except OSError as error:
        raise CheckError(f"missing input {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} lacks the power figures")


def design_of(config, root):
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
        design = settings["design"]
    except OSError as error:
        raise CheckError(f"missing input {config}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError):
        raise CheckError(f"{config} names no design description")

    # Fill in the configuration's own variables at their defaults
    for name, value in settings.get("vars", {}).items():
        design = design.replace(f"${name}", str(value))
    if "$" in design:
        raise CheckError(f"{config} names its design description with an unknown variable: {design}")
    return os.path.join(root, design)


def numbers(path, values):
    try:
        return [float(value) for value in values]
    except ValueError:
        raise CheckError(f"{path}: cannot parse the number in '{' '.join(values)}'")


class Level:
    def __init__(self, name, folder, report, design):
        self.name = name
        progress(TAG, f"{name}: reading {folder}")

        # Read the power of each instance, in mW
        path = os.path.join(folder, "instances.tsv")
        self.instances = {}
        for instance, cell, kind, *power in read_table(path, ["instance", "cell", "type", "internal_w",
                                                              "switching_w", "leakage_w", "total_w"]):
            self.instances[instance] = (cell, kind, [value * 1e3 for value in numbers(path, power)])

        # Read pins, net loads and ports
        path = os.path.join(folder, "pins.tsv")
        self.pins = defaultdict(list)
        for instance, pin, direction, net, clock, register_clock, capacitance in read_table(
                path, ["instance", "pin", "direction", "net", "clock", "register_clock", "capacitance_f"]):
            if instance not in self.instances:
                raise CheckError(f"{path}: {instance} is not in instances.tsv")
            self.pins[instance].append((pin, direction, net, clock == "1", register_clock == "1",
                                        numbers(path, [capacitance])[0]))
        path = os.path.join(folder, "nets.tsv")
        self.net_load = {net: numbers(path, [total])[0] for net, _, _, total in read_table(
            path, ["net", "pin_capacitance_f", "wire_capacitance_f", "total_capacitance_f"])}
        self.ports = {port: (direction, net) for port, direction, net in read_table(
            os.path.join(folder, "ports.tsv"), ["port", "direction", "net"])}

        # Read the session's total and the sign-off run's figures
        session = dict(read_table(os.path.join(folder, "session.tsv"), ["figure", "value"]))
        try:
            self.session_mw = float(session["total_w"]) * 1e3
            self.unannotated = int(session["unannotated_pins"])
            self.annotated_of = int(session["pins"])
        except (KeyError, ValueError):
            raise CheckError(f"{folder}/session.tsv lacks the session's total or its pin counts")
        self.signoff = read_figures(report)
        _, self.clocks, _ = read_design(design)
        missing = [clock for clock in self.clocks if clock not in self.ports]
        if missing:
            raise CheckError(f"{name}: the layout has no port {', '.join(missing)}")

        # Index drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in self.pins.items():
            for pin in pins:
                if pin[1] == "output":
                    self.driver[pin[2]] = instance
                else:
                    self.loads[pin[2]].append((instance, pin))

    def kind(self, instance):
        return self.instances[instance][1]

    def trace_clocks(self):
        """Cells that carry a clock from its port to the registers, and each net's register clock pins."""
        members = set()
        register_load = defaultdict(float)
        stack = [self.ports[clock][1] for clock in self.clocks]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, (_, _, _, clock, register_clock, capacitance) in self.loads.get(net, []):
                if self.kind(instance) == "BLOCK":
                    continue
                if register_clock:
                    register_load[net] += capacitance
                    continue

                # Stop at a register's data pins and a gate's enable
                pins = self.pins[instance]
                if any(pin[4] for pin in pins) or (any(pin[3] for pin in pins) and not clock):
                    continue
                members.add(instance)
                stack.extend(pin[2] for pin in pins if pin[1] == "output")
        return members, register_load


def assign(level, units):
    """Unit of every instance, by the first unit that matches."""
    members, register_load = level.trace_clocks()
    progress(TAG, f"{level.name}: {len(members)} cells on the clock network of {', '.join(level.clocks)}")
    owner = {}
    for instance, (cell, kind, _) in sorted(level.instances.items()):
        for unit in units:
            if unit.matches(instance, cell, kind, instance in members):
                owner[instance] = unit
                break
        else:
            raise CheckError(f"{level.name}: instance {instance} ({cell}) matches no group")
    return owner, members, register_load


def connect(level, owner, units):
    """Give each cell without a unit name the unit of the named cells that drive it."""
    order = {unit: index for index, unit in enumerate(units)}
    candidates = {instance for instance, unit in owner.items() if unit.connect}

    def drivers(instance):
        found = []
        for _, direction, net, clock, _, _ in level.pins[instance]:
            if direction != "output" and not clock and net in level.driver:
                found.append(level.driver[net])
        return found

    def named_loads(instance):
        """Units of the first named cells in the fanout, through other cells without a name."""
        found = Counter()
        stack = [instance]
        seen = {instance}
        while stack:
            current = stack.pop()
            for _, direction, net, _, _, _ in level.pins[current]:
                if direction != "output":
                    continue
                for load, _ in level.loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in candidates:
                        stack.append(load)
                    elif owner[load].vote:
                        found[owner[load]] += 1
        return found

    def decide(instance, resolved):
        votes = Counter()
        for driver in drivers(instance):
            unit = resolved.get(driver) if driver in candidates else owner[driver]
            if unit is not None and unit.vote:
                votes[unit] += 1
        tied = [unit for unit, count in votes.items() if count == max(votes.values())]
        if len(tied) == 1:
            return tied[0], "drivers"
        fanout = named_loads(instance)
        if tied:
            fanout = Counter({unit: fanout[unit] for unit in tied})
        if fanout and max(fanout.values()) > 0:
            tied = [unit for unit, count in fanout.items() if count == max(fanout.values())]
        if not tied:
            return owner[instance], "none"
        if len(tied) == 1:
            return tied[0], "loads"
        return min(tied, key=order.get), "order"

    # Resolve drivers first, in depth
    resolved = {}
    reasons = Counter()
    for start in sorted(candidates):
        if start in resolved:
            continue
        stack = [start]
        on_stack = {start}
        while stack:
            current = stack[-1]
            pending = [driver for driver in drivers(current)
                       if driver in candidates and driver not in resolved and driver not in on_stack]
            if pending:
                stack.append(pending[0])
                on_stack.add(pending[0])
                continue
            resolved[current], reason = decide(current, resolved)
            reasons[reason] += 1
            stack.pop()
            on_stack.discard(current)

    # Report where they went
    taken = defaultdict(lambda: [0, 0.0])
    for instance in candidates:
        taken[resolved[instance].name][0] += 1
        taken[resolved[instance].name][1] += level.instances[instance][2][3]
    progress(TAG, f"{level.name}: {len(candidates)} cells without a unit name: {reasons['drivers']} took the unit "
                  f"of most of their drivers, {reasons['loads']} that of most of their loads, {reasons['order']} "
                  f"the first of tied units, and {reasons['none']} reach no named cell")
    for name, (count, power) in sorted(taken.items(), key=lambda item: -item[1][1]):
        progress(TAG, f"{level.name}:   {name} took {count} cells, {power:.3f} mW")
    owner.update(resolved)


def add(total, values, factor=1.0):
    for index, value in enumerate(values):
        total[index] += factor * value


def measure(level, units):
    owner, members, register_load = assign(level, units)
    connect(level, owner, units)

    # Sum each unit
    sums = {unit: [0.0, 0.0, 0.0, 0.0] for unit in units}
    for instance, unit in owner.items():
        add(sums[unit], level.instances[instance][2])

    # Take the share of the clock nets' switching that charges register clock pins
    clock_pins_mw = 0.0
    for instance in members:
        outputs = [pin[2] for pin in level.pins[instance] if pin[1] == "output"]
        load = sum(level.net_load.get(net, 0.0) for net in outputs)
        if load > 0:
            clock_pins_mw += level.instances[instance][2][1] * sum(register_load[net] for net in outputs) / load

    # Compare with the session's own total
    total = sum(values[3] for values in sums.values())
    difference = 100.0 * (total - level.session_mw) / level.session_mw if level.session_mw else float("inf")
    progress(TAG, f"{level.name}: groups sum to {total:.4f} mW, the session's total is {level.session_mw:.4f} mW "
                  f"({difference:+.4f}%)")
    return sums, clock_pins_mw, difference


def table(title, groups, units, sums, clock_pins_mw):
    standard = [0.0, 0.0, 0.0, 0.0]
    by_group = {group: [0.0, 0.0, 0.0, 0.0] for group in groups}
    present = defaultdict(list)
    for unit in units:
        if unit in sums:
            add(by_group[unit.group], sums[unit])
            if any(sums[unit]):
                present[unit.group].append(unit)
            if not unit.excluded:
                add(standard, sums[unit])
    lines = ["", title, "",
             f"  {'Group':<44}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Total':>10}{'Share':>8}",
             f"  {'':<44}{'mW':>10}{'mW':>11}{'mW':>10}{'mW':>10}{'%':>8}"]

    def row(label, values, share=True):
        values = [value if abs(value) >= 5e-5 else 0.0 for value in values]
        percent = f"{100.0 * values[3] / standard[3]:8.1f}" if share and standard[3] else f"{'':>8}"
        return f"  {label:<44}{values[0]:10.3f}{values[1]:11.3f}{values[2]:10.4f}{values[3]:10.3f}{percent}"

    clock_group = next((unit.group for unit in units if unit.clock), None)
    included = [group for group in groups if present[group] and not all(unit.excluded for unit in present[group])]
    for group in included:
        lines.append(row(group, by_group[group]))
        if len(present[group]) > 1:
            for unit in present[group]:
                lines.append(row("  " + unit.name, sums[unit]))
        if group == clock_group:
            lines.append(row("  register clock pins (switching)", [0.0, clock_pins_mw, 0.0, clock_pins_mw]))
    lines.append(row("standard cells", standard))
    for group in groups:
        if present[group] and group not in included:
            lines.append(row(f"{group} (not in the standard cells)", by_group[group], share=False))
    largest = max(included, key=lambda group: by_group[group][3])
    lines.append("")
    lines.append(f"  largest group: {largest}, {by_group[largest][3]:.3f} mW, "
                 f"{100.0 * by_group[largest][3] / standard[3]:.1f}% of the standard cells")
    print("\n".join(lines), flush=True)
    return standard[3]


def level_notes(level, sums, units, standard_mw):
    signoff_standard = level.signoff["power_mw"] - level.signoff["macro_power_mw"] - level.signoff["pad_power_mw"]
    macro_mw = sum(sums[unit][3] for unit in units if unit.excluded)
    clock_mw = sum(sums[unit][3] for unit in units if unit.clock)
    return [f"sign-off power run: {signoff_standard:.3f} mW of standard cells ({level.signoff['power_mw']:.3f} mW "
            f"less {level.signoff['macro_power_mw']:.3f} mW of macros and {level.signoff['pad_power_mw']:.3f} mW "
            f"of pads); here {standard_mw:.3f} mW, {standard_mw - signoff_standard:+.4f} mW",
            f"macros here {macro_mw:.3f} mW; clock network here {clock_mw:.3f} mW, the sign-off run's clock "
            f"group {level.signoff['clock_power_mw']:.3f} mW",
            f"pins without simulated activity: {level.unannotated} of {level.annotated_of}"]


def main():
    options = arguments()
    try:
        groups, units = read_groups(options.groups)
        levels = {}
        for name in ("partition", "top"):
            if getattr(options, name):
                levels[name] = Level(name, getattr(options, name), getattr(options, f"{name}_report"),
                                     design_of(getattr(options, f"{name}_config"), options.root))
        results = {name: measure(level, units) for name, level in levels.items()}
    except CheckError as error:
        fail(TAG, TITLE, str(error))

    # Hold each level to its session's total
    for name, (_, _, difference) in results.items():
        if abs(difference) > options.tolerance_pct:
            fail(TAG, TITLE, f"{name}: the groups differ from the session's total by {difference:+.4f}%, more "
                             f"than {options.tolerance_pct}%")

    # Print each level's table
    standard = {}
    for name, level in levels.items():
        sums, clock_pins_mw, _ = results[name]
        heading = "one instance" if name == "partition" else "partitions left out"
        standard[name] = table(f"{name} ({heading})", groups, units, sums, clock_pins_mw)
        for note in level_notes(level, sums, units, standard[name]):
            print(f"  {note}")

    # Sum the block from the top and every partition instance
    if len(levels) == 2:
        block = {}
        for unit in units:
            if unit.partition:
                continue
            block[unit] = [0.0, 0.0, 0.0, 0.0]
            add(block[unit], results["top"][0][unit])
            add(block[unit], results["partition"][0][unit], options.partitions)
        clock_pins_mw = results["top"][1] + options.partitions * results["partition"][1]
        signoff_mw = sum(factor * (level.signoff["power_mw"] - level.signoff["macro_power_mw"] -
                                   level.signoff["pad_power_mw"])
                         for factor, level in ((1, levels["top"]), (options.partitions, levels["partition"])))
        block_mw = table(f"block (top and {options.partitions} partitions)", groups, units, block, clock_pins_mw)
        print(f"  sign-off power runs: {signoff_mw:.3f} mW of standard cells; here {block_mw:.3f} mW, "
              f"{block_mw - signoff_mw:+.4f} mW ({100.0 * (block_mw - signoff_mw) / signoff_mw:+.3f}%)", flush=True)

    print(f"\n{TITLE} PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
