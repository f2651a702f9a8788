#!/usr/bin/env python3
"""Block views against flat timing"""

import argparse
import bisect
import sys

from liberty import LibertyError, parse_groups

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}


def fail(message):
    print(f"compare views: FAIL  {message}")
    sys.exit(1)


def read_view(path):
    """Pins of the view's one cell, by name, with bus bits flattened."""
    try:
        with open(path) as stream:
            root = parse_groups(stream.read(), path)
    except (OSError, LibertyError) as error:
        fail(f"cannot read {path}: {error}")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(libraries[0].groups("cell")) != 1:
        fail(f"{path} does not hold one library with one cell")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.groups("lu_table_template")}
    pins = {}
    pending = list(library.groups("cell")[0].children)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pending.extend(group.children)
    print(f"compare views: {path}: {len(pins)} pins, mode '{library.value('comment', '')}'")
    return pins, templates


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, value):
    """Index below and weight for a value on an axis, extrapolated at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, point):
    """A table read at the point's slew and load, bilinear between its entries."""
    rows = [numbers(row) for row in table.attributes["values()"][0]]
    if table.args[0] == "scalar":
        return rows[0][0]
    template = templates[table.args[0]]
    axes = []
    for number in (1, 2):
        variable = template.value(f"variable_{number}")
        if variable is None:
            continue
        if f"index_{number}()" in table.attributes:
            axis = numbers(table.attributes[f"index_{number}()"][0][0])
        else:
            axis = numbers(template.attributes[f"index_{number}()"][0][0])
        axes.append((axis, point["load"] if variable == "total_output_net_capacitance" else point["slew"]))
    if len(axes) == 1:
        rows = [[value] for value in rows[0]]
        axes.append(([0.0], 0.0))
    (first_axis, first), (second_axis, second) = axes
    row, row_weight = interpolate(first_axis, first)
    column, column_weight = interpolate(second_axis, second)

    def entry(i, j):
        return rows[min(row + i, len(rows) - 1)][min(column + j, len(rows[0]) - 1)]

    return ((1 - row_weight) * ((1 - column_weight) * entry(0, 0) + column_weight * entry(0, 1))
            + row_weight * ((1 - column_weight) * entry(1, 0) + column_weight * entry(1, 1)))


def view_value(pins, templates, port, clock, arc, point):
    """The view's value of an arc, or None when the view lacks it."""
    pin = pins.get(port)
    if pin is None:
        return None
    if arc in CHECK_TYPES:
        kinds, pick, early = ("rise_constraint", "fall_constraint"), max, None
        timing_type = CHECK_TYPES[arc]
    else:
        kinds, timing_type = ("cell_rise", "cell_fall"), "rising_edge"
        early = arc.endswith("min")
        pick = min if early else max
    # An output's table counts the block's own wire to the pin, which the view gives as the pin's
    # capacitance and a timer adds to the load outside
    loads = {"cell_rise": "rise_capacitance", "cell_fall": "fall_capacitance"}
    values = []
    for timing in pin.groups("timing"):
        if timing.value("related_pin") != clock or timing.value("timing_type") != timing_type:
            continue
        # The writer puts the early clock-to-output in the groups with an sdf_cond
        if early is not None and (timing.value("sdf_cond") is not None) != early:
            continue
        for table in timing.children:
            if table.kind in kinds:
                own = float(pin.value(loads[table.kind], pin.value("capacitance", 0))) if table.kind in loads else 0.0
                values.append(table_value(table, templates, {"slew": point["slew"], "load": point["load"] + own}))
    return pick(values) if values else None


def read_flat(path):
    """Flat values by port, clock, arc and corner."""
    values = {}
    try:
        with open(path) as stream:
            for line in stream:
                port, clock, arc, corner, value = line.strip().split("|")
                values[(port, clock, arc, corner)] = float(value)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--flat", action="append", required=True, metavar="CORNER=TABLE")
    parser.add_argument("--ports", required=True, help="port and clock pairs, by spaces")
    parser.add_argument("--slew", type=float, required=True, help="ns at every input, clocks included")
    parser.add_argument("--load", type=float, required=True, help="pF at every output")
    parser.add_argument("--tolerance", type=float, required=True, help="ns either way")
    parser.add_argument("--late-derate", type=float, required=True, help="on the latest clock-to-output")
    parser.add_argument("--early-derate", type=float, required=True, help="on the earliest clock-to-output")
    arguments = parser.parse_args()
    point = {"slew": arguments.slew, "load": arguments.load}
    words = arguments.ports.split()
    if not words or len(words) % 2:
        fail("--ports needs port and clock pairs")
    ports = list(zip(words[0::2], words[1::2]))

    # Read the views and the flat timing of each corner
    views = dict(entry.split("=", 1) for entry in arguments.view)
    flats = dict(entry.split("=", 1) for entry in arguments.flat)
    if set(views) != set(flats):
        fail(f"views for {sorted(views)} but flat timing for {sorted(flats)}")
    flat = {}
    for corner in flats:
        flat.update(read_flat(flats[corner]))
    read = {corner: read_view(path) for corner, path in views.items()}

    # Compare each arc at each corner
    #
    # The views' clock-to-output carries no on-chip variation, which the chip's derate on the block's
    # arcs puts in. The checks already hold the block's own derate.
    derates = {"clock to output max": arguments.late_derate, "clock to output min": arguments.early_derate}
    print(f"compare views: slew {arguments.slew} ns, load {arguments.load} pF, tolerance {arguments.tolerance} ns, "
          f"clock-to-output derated by {arguments.late_derate} late and {arguments.early_derate} early")
    print(f"{'port':<14} {'clock':<9} {'arc':<20} {'corner':<6} {'view':>8} {'derated':>8} {'flat':>8} {'diff':>8}")
    faults = []
    for corner, (pins, templates) in read.items():
        for port, clock in ports:
            arcs = [key[2] for key in flat if key[0] == port and key[1] == clock and key[3] == corner]
            if not arcs:
                faults.append(f"{port} against {clock} has no flat value at the {corner} corner")
            for arc in arcs:
                view = view_value(pins, templates, port, clock, arc, point)
                measured = flat[(port, clock, arc, corner)]
                if view is None:
                    faults.append(f"{port} {arc} against {clock} is missing from the {corner} view")
                    continue
                derated = view * derates.get(arc, 1.0)
                difference = derated - measured
                mark = ""
                if abs(difference) > arguments.tolerance:
                    mark = "  over"
                    faults.append(f"{port} {arc} at the {corner} corner differs by {difference:+.3f} ns")
                print(f"{port:<14} {clock:<9} {arc:<20} {corner:<6} {view:8.3f} {derated:8.3f} {measured:8.3f} {difference:+8.3f}{mark}")

    # Judge
    for fault in faults:
        print(f"compare views: FAIL  {fault}")
    if faults:
        print(f"compare views: FAIL  {len(faults)} faults")
        return 1
    print("compare views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
