#!/usr/bin/env python3
# Flops behind a regional clock gate

import argparse
import re
import sys

from design_files import (CheckError, fail, index_netlists, progress, read_design, read_library,
                          read_netlists, wrapper_gates)

TAG = "gated share"
TITLE = "GATED SHARE"


def arguments():
    parser = argparse.ArgumentParser(description="Count the flops of a netlist by clock and by regional gate.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist, the top's first; more for the modules it instantiates")
    parser.add_argument("--top", help="top module, else the design's top or the first netlist's module")
    parser.add_argument("--liberty", action="append", required=True, help="cell library")
    parser.add_argument("--design", help="design description that lists the clock ports")
    parser.add_argument("--clocks", help="clock ports, comma separated, in place of --design")
    parser.add_argument("--wrapper", required=True, help="RTL of the clock gate wrapper")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources that instantiate the wrapper")
    parser.add_argument("--main-clock", default="core_clk")
    parser.add_argument("--target", type=float, default=90.0, help="least share of all flops, in percent")
    return parser.parse_args()


def regional_test(cell_master, cell_name, wrapper_names):
    def regional(full_name, master):
        parts = full_name.split(".")
        if master != cell_master or len(parts) < 2 or parts[-1] != cell_name:
            return False
        return re.sub(r"\[\d+\]$", "", parts[-2]) in wrapper_names
    return regional


def trace_clocks(netlist, library, top, clocks, regional):
    flops = {}
    macro_pins = []
    other_loads = []
    gates = set()
    for clock in clocks:
        if top.directions.get(clock) != "input":
            raise CheckError(f"clock {clock} is no input of {top.name}")
        progress(TAG, f"tracing {clock}")
        stack = [(top, (clock, None), False, "")]
        seen = set()
        while stack:
            module, bit, gated, prefix = stack.pop()
            key = (module.name, prefix, module.alias(bit))
            if key in seen:
                continue
            seen.add(key)
            for instance, pin, position in module.loads.get(module.alias(bit), []):
                full_name = prefix + instance.name

                # Into a hierarchical instance
                if instance.master in netlist.modules:
                    inner = netlist.modules[instance.master]
                    bits = inner.port_bits(pin)
                    if len(bits) != len(instance.connections[pin]):
                        raise CheckError(f"{full_name}: pin {pin} has {len(instance.connections[pin])} bits, "
                                         f"the port {len(bits)}")
                    stack.append((inner, bits[position], gated, full_name + "."))
                    continue
                cell = library[instance.master]

                # Sequential cell
                if cell.is_sequential() and pin in cell.clock_pins():
                    if full_name in flops and flops[full_name] != (clock, gated):
                        raise CheckError(f"{full_name} is reached on two clock paths")
                    flops[full_name] = (clock, gated)
                    continue

                # Through buffers, inverters and clock gates
                buffer = cell.buffer_of()
                if buffer and pin == buffer[0]:
                    for out in instance.connections.get(buffer[1], []):
                        stack.append((module, out, gated, prefix))
                    continue
                if cell.gate_kind and pin == cell.gate_pin("clock"):
                    is_regional = regional(full_name, instance.master)
                    if is_regional:
                        gates.add(full_name)
                    for out in instance.connections.get(cell.gate_pin("out"), []):
                        stack.append((module, out, gated or is_regional, prefix))
                    continue

                # Macro clock pins and anything else
                if cell.pins[pin].is_clock:
                    macro_pins.append((full_name, pin, clock, gated))
                else:
                    other_loads.append((full_name, instance.master, pin, clock))
    return flops, macro_pins, other_loads, gates


def sequential_cells(netlist, library, module, prefix, found):
    for instance in module.instances:
        if instance.master in netlist.modules:
            sequential_cells(netlist, library, netlist.modules[instance.master], prefix + instance.name + ".", found)
        elif library[instance.master].is_sequential():
            found[prefix + instance.name] = instance.master


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    options = arguments()
    try:
        if options.clocks:
            clocks = [name for name in options.clocks.replace(",", " ").split() if name]
            design_top = None
        elif options.design:
            design_top, clocks, _ = read_design(options.design)
            progress(TAG, f"clocks of {options.design}: {' '.join(clocks)}")
        else:
            raise CheckError("give the clocks with --design or --clocks")
        library = read_library(TAG, options.liberty)
        netlist = read_netlists(TAG, options.netlist)
        top_name = options.top or design_top or next(iter(netlist.modules))
        if top_name not in netlist.modules:
            raise CheckError(f"no netlist defines the top {top_name}")
        index_netlists(library, netlist)
        top = netlist.modules[top_name]

        wrapper, cell_master, cell_name, wrapper_names = wrapper_gates(options.wrapper, options.rtl)
        if not wrapper_names:
            raise CheckError(f"the RTL instantiates no {wrapper}")
        progress(TAG, f"a regional gate is the {cell_master} {cell_name} of one of the "
                      f"{len(wrapper_names)} {wrapper} instances of the RTL")

        flops, macro_pins, other_loads, gates = trace_clocks(
            netlist, library, top, clocks, regional_test(cell_master, cell_name, wrapper_names))
        every = {}
        sequential_cells(netlist, library, top, "", every)
    except CheckError as error:
        fail(TAG, TITLE, str(error))

    # Flops that no clock reaches
    unreached = sorted(set(every) - set(flops))
    progress(TAG, f"{len(gates)} regional gates on the clock paths, {len(every)} sequential cells in {top_name}")
    for name, master, pin, clock in other_loads[:10]:
        progress(TAG, f"note: {clock} reaches pin {pin} of {name} ({master}), which the trace does not cross")
    if unreached:
        for name in unreached[:10]:
            progress(TAG, f"{name} ({every[name]}) is reached from no clock port")
        fail(TAG, TITLE, f"{len(unreached)} sequential cells are reached from no clock port "
                         f"through buffers, inverters and clock gates")

    # Table by clock domain
    print()
    print(f"  {'clock':<12}{'flops':>8}{'gated':>8}{'share':>9}{'macro clock pins':>19}")
    total = gated_total = 0
    for clock in clocks:
        domain = [gated for found_clock, gated in flops.values() if found_clock == clock]
        pins = [pin for pin in macro_pins if pin[2] == clock]
        gated_pins = [pin for pin in pins if pin[3]]
        print(f"  {clock:<12}{len(domain):>8}{sum(domain):>8}{share(sum(domain), len(domain)):>8.1f}%"
              f"{len(gated_pins):>11} of {len(pins):<4}")
        total += len(domain)
        gated_total += sum(domain)
    print(f"  {'all':<12}{total:>8}{gated_total:>8}{share(gated_total, total):>8.1f}%")
    print()

    if total == 0:
        fail(TAG, TITLE, f"no flop found in {top_name}")
    main_domain = [gated for clock, gated in flops.values() if clock == options.main_clock]
    all_share = share(gated_total, total)
    progress(TAG, f"{all_share:.1f}% of all flops ({gated_total} of {total}) are behind a regional gate, "
                  f"target at least {options.target:.0f}%")
    if main_domain:
        progress(TAG, f"{share(sum(main_domain), len(main_domain)):.1f}% of {options.main_clock} flops "
                      f"({sum(main_domain)} of {len(main_domain)}) are behind a regional gate")
    else:
        progress(TAG, f"no flop on {options.main_clock}")
    if all_share < options.target:
        fail(TAG, TITLE, f"the share of all flops is under the target")
    print(f"{TITLE} PASS", flush=True)


if __name__ == "__main__":
    sys.exit(main())
