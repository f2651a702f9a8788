#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys

from design_files import (CheckError, fail, index_netlists, progress, read_design, read_library,
                          read_netlists)
from netlist import bit_text
import simulation

TAG = "scan shift"
TITLE = "SCAN SHIFT"


def arguments():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist, the top's first; more for the modules it instantiates")
    parser.add_argument("--top", help="top module, else the design's top or the first netlist's module")
    parser.add_argument("--liberty", action="append", required=True, help="standard cell library")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="memory library, whose cells are modelled as black boxes")
    parser.add_argument("--design", help="design description that lists the clocks and resets")
    parser.add_argument("--clocks", help="clock ports, comma separated, in place of --design")
    parser.add_argument("--resets", help="active-low reset ports, comma separated, in place of --design")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--pattern", type=int, default=256, help="pattern bits shifted into each chain")
    parser.add_argument("--period", type=float, default=50.0, help="shift clock period in ns")
    parser.add_argument("--simulator", required=True, help="simulator command with @TOP@ and @FILES@")
    parser.add_argument("--work", required=True, help="folder for the testbench, models and log")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds before the run is stopped")
    return parser.parse_args()


class ChainTracer:
    def __init__(self, netlist, library, scan_in, scan_out):
        self.netlist = netlist
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = set()

    def scan_outputs(self, module):
        return {module.alias(bit): bit for bit in module.port_bits(self.scan_out)
                if module.directions.get(self.scan_out) == "output"}

    def next_links(self, module, bit, parity):
        """Scan inputs, hierarchical scan inputs and scan outputs that a net reaches through buffers."""
        outputs = self.scan_outputs(module)
        found = []
        stack = [(bit, parity)]
        seen = set()
        while stack:
            bit, parity = stack.pop()
            bit = module.alias(bit)
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                found.append(("port", outputs[bit], parity))
            for instance, pin, position in module.loads.get(bit, []):
                if instance.master in self.netlist.modules:
                    if pin == self.scan_in:
                        found.append(("module", (instance, position), parity))
                    continue
                cell = self.library[instance.master]
                if pin == cell.scan_pin("test_scan_in"):
                    found.append(("flop", instance, parity))
                    continue
                buffer = cell.buffer_of()
                if buffer and pin == buffer[0]:
                    for out in instance.connections.get(buffer[1], []):
                        stack.append((out, parity ^ buffer[2]))
        return found

    def walk(self, module, start, prefix):
        """Length and inversion of a chain from a scan input bit, and the scan output bit it ends at."""
        length = 0
        parity = 0
        links = self.next_links(module, start, 0)
        while True:
            if len(links) != 1:
                where = f"{prefix}{bit_text(start)}"
                if not links:
                    raise CheckError(f"the chain from {where} breaks after {length} flops")
                names = ", ".join(sorted(link_name(link) for link in links)[:4])
                raise CheckError(f"the chain from {where} splits after {length} flops, to {names}")
            kind, target, parity = links[0]
            if kind == "port":
                return length, parity, target
            if kind == "flop":
                full_name = prefix + target.name
                if full_name in self.flops:
                    raise CheckError(f"the chain from {prefix}{bit_text(start)} meets {full_name} twice")
                self.flops.add(full_name)
                length += 1
                cell = self.library[target.master]
                links = []
                for role, inversion in (("test_scan_out", 0), ("test_scan_out_inverted", 1)):
                    pin = cell.scan_pin(role)
                    for out in target.connections.get(pin, []) if pin else []:
                        links.extend(self.next_links(module, out, parity ^ inversion))
                continue

            # Through a chain of a hierarchical instance
            instance, position = target
            inner = self.netlist.modules[instance.master]
            inner_length, inner_parity, end = self.walk(inner, inner.port_bits(self.scan_in)[position],
                                                        prefix + instance.name + ".")
            length += inner_length
            out_bits = inner.port_bits(self.scan_out)
            outer = instance.connections.get(self.scan_out, [])
            if len(outer) != len(out_bits):
                raise CheckError(f"{prefix}{instance.name}: {self.scan_out} is not fully connected")
            links = self.next_links(module, outer[out_bits.index(end)], parity ^ inner_parity)


def link_name(link):
    kind, target, _ = link
    if kind == "flop":
        return target.name
    if kind == "module":
        return f"{target[0].name}.scan_in"
    return bit_text(target)


def tie_nets(module):
    """Nets that the kit's tie cells drive."""
    nets = set()
    for instance in module.instances:
        if instance.master.startswith("sg13g2_tie"):
            for bits in instance.connections.values():
                nets.update(bits)
    return nets


def unused_spare(instance, tied):
    """A spare is known by its name at its own level, so that a design register such as
    u_reader.spare_word in a flattened instance stays in. A spare that a metal ECO has put to use
    has its clock off the tie cells, and counts as a design flop."""
    if not instance.name.startswith("spare_"):
        return False
    clock = instance.connections.get("CLK", [])
    return bool(clock) and all(bit in tied for bit in clock)


def scan_flops(netlist, library, module, prefix, found, spares):
    """Scan flops by instance path, with unused spare scan flops apart."""
    tied = tie_nets(module)
    for instance in module.instances:
        if instance.master in netlist.modules:
            scan_flops(netlist, library, netlist.modules[instance.master], prefix + instance.name + ".", found,
                       spares)
        elif library[instance.master].scan_pin("test_scan_in"):
            (spares if unused_spare(instance, tied) else found).add(prefix + instance.name)


def testbench(top, clocks, reset_levels, options, chains):
    count = len(chains)
    longest = max(length for length, _ in chains)
    shifts = longest + options.pattern
    half = options.period / 2
    sample = options.period * 0.3
    lines = [
        "// Scan shift testbench, written for one netlist",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam integer CHAINS = {count};",
        f"  localparam integer PATTERN = {options.pattern};",
        f"  localparam integer SHIFTS = {shifts};",
        "",
        "  reg clock;",
        "  reg [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  reg [CHAINS-1:0] sent [0:SHIFTS-1];",
        "  reg [31:0] random [0:CHAINS-1];",
        "  integer length [0:CHAINS-1];",
        "  reg inverted [0:CHAINS-1];",
        "  integer early [0:CHAINS-1];",
        "  integer matched [0:CHAINS-1];",
        "  integer wrong [0:CHAINS-1];",
        "  integer first_wrong [0:CHAINS-1];",
        "  integer shift;",
        "  integer chain;",
        "  integer failed;",
        "  reg expected;",
        "",
    ]

    # Connect the top
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port in clocks:
            value = "clock"
        elif port in reset_levels:
            value = "1'b1" if reset_levels[port] == "low" else "1'b0"
        elif port in (options.scan_enable, options.test_mode):
            value = "1'b1"
        elif port == options.scan_in:
            value = "scan_in"
        elif port == options.scan_out:
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(f"  {top.name} u_dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Shift with every clock, resets off, scan enable and test mode on
    lines.append("  initial begin")
    for index, (length, inversion) in enumerate(chains):
        lines.append(f"    length[{index}] = {length};")
        lines.append(f"    inverted[{index}] = 1'b{inversion};")
    lines += [
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      random[chain] = 32'h2545F491 ^ (chain * 32'h9E3779B9);",
        "      early[chain] = 0;",
        "      matched[chain] = 0;",
        "      wrong[chain] = 0;",
        "      first_wrong[chain] = -1;",
        "    end",
        "    clock = 1'b0;",
        "    scan_in = '0;",
        "    for (shift = 0; shift < SHIFTS; shift = shift + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        scan_in[chain] = shift < PATTERN ? random[chain][0] : 1'b0;",
        "        random[chain] = {1'b0, random[chain][31:1]} ^ (random[chain][0] ? 32'hA3000000 : 32'h0);",
        "      end",
        "      sent[shift] = scan_in;",
        f"      #{half} clock = 1'b1;",
        f"      #{sample};",
        "",
        "      // Compare each output with the bit shifted in a chain length ago",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (shift < length[chain] - 1) begin",
        "          if (scan_out[chain] !== 1'bx) early[chain] = early[chain] + 1;",
        "        end else if (shift - length[chain] + 1 < PATTERN) begin",
        "          expected = sent[shift - length[chain] + 1][chain] ^ inverted[chain];",
        "          if (scan_out[chain] === expected) begin",
        "            matched[chain] = matched[chain] + 1;",
        "          end else begin",
        "            if (first_wrong[chain] < 0) first_wrong[chain] = shift + 1;",
        "            wrong[chain] = wrong[chain] + 1;",
        "          end",
        "        end",
        "      end",
        f"      #{options.period - half - sample} clock = 1'b0;",
        "      if ((shift + 1) % 1000 == 0) $display(\"scan shift: %0d of %0d shifts\", shift + 1, SHIFTS);",
        "    end",
        "",
        "    // Report each chain",
        "    failed = 0;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      $display(\"scan shift: chain %0d, length %0d, %0d of %0d pattern bits seen, %0d wrong, %0d known before "
        "the pattern\", chain, length[chain], matched[chain], PATTERN, wrong[chain], early[chain]);",
        "      if (wrong[chain] != 0) $display(\"scan shift: chain %0d shows its first wrong bit after shift %0d\", chain, "
        "first_wrong[chain]);",
        "      if (matched[chain] != PATTERN || early[chain] != 0) failed = failed + 1;",
        "    end",
        "    if (failed == 0) $display(\"scan shift: every chain passed\");",
        "    else $display(\"scan shift: %0d of %0d chains failed\", failed, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    options = arguments()
    try:
        if options.clocks:
            clocks = [name for name in options.clocks.replace(",", " ").split() if name]
            reset_levels = {name: "low" for name in (options.resets or "").replace(",", " ").split()}
            design_top = None
        elif options.design:
            design_top, clocks, reset_levels = read_design(options.design)
            progress(TAG, f"clocks of {options.design}: {' '.join(clocks)}; resets {' '.join(reset_levels)}")
        else:
            raise CheckError("give the clocks and resets with --design or with --clocks and --resets")
        library = read_library(TAG, options.liberty + options.macro_liberty)
        memories = {name for name, cell in library.cells.items() if cell.is_memory}
        netlist = read_netlists(TAG, options.netlist)
        top_name = options.top or design_top or next(iter(netlist.modules))
        if top_name not in netlist.modules:
            raise CheckError(f"no netlist defines the top {top_name}")
        index_netlists(library, netlist)
        top = netlist.modules[top_name]
        for port in clocks + list(reset_levels) + [options.scan_in, options.scan_out, options.scan_enable,
                                                   options.test_mode]:
            if port not in top.directions:
                raise CheckError(f"{top_name} has no port {port}")

        # Trace the chains
        tracer = ChainTracer(netlist, library, options.scan_in, options.scan_out)
        chains = []
        for index, bit in enumerate(reversed(top.port_bits(options.scan_in))):
            length, parity, end = tracer.walk(top, bit, "")
            progress(TAG, f"chain {index}: {bit_text(bit)} to {bit_text(end)}, {length} flops"
                          f"{', inverted' if parity else ''}")
            if end != (options.scan_out, bit[1]):
                raise CheckError(f"chain {index} starts at {bit_text(bit)} but ends at {bit_text(end)}")
            if length == 0:
                raise CheckError(f"chain {index} holds no flop")
            chains.append((length, parity))
        every = set()
        spares = set()
        scan_flops(netlist, library, top, "", every, spares)
        progress(TAG, f"skipped {len(spares)} unused spare scan flops, which are in no chain")
        chained_spares = sorted(spares & tracer.flops)
        if chained_spares:
            raise CheckError(f"{len(chained_spares)} spare flops are on a chain, such as {', '.join(chained_spares[:3])}")
        unchained = sorted(every - tracer.flops)
        progress(TAG, f"{len(chains)} chains hold {len(tracer.flops)} of {len(every)} scan flops")
        if unchained:
            raise CheckError(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:3])}")

        # Write the models and the testbench
        os.makedirs(options.work, exist_ok=True)
        masters = {instance.master for module in netlist.modules.values() for instance in module.instances}
        masters -= set(netlist.modules)
        models = os.path.join(options.work, "cells.v")
        missing = simulation.write_models(TAG, library, masters, models, black_boxes=memories)
        if missing:
            raise CheckError(f"no model for {', '.join(missing)}")
        bench = os.path.join(options.work, "scan_shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(top, clocks, reset_levels, options, chains))
        progress(TAG, f"wrote {bench}, {max(length for length, _ in chains) + options.pattern} shifts "
                      f"at {options.period:g} ns")

        # Simulate
        code, lines = simulation.run(TAG, options.simulator, "scan_shift_tb", [models] + options.netlist + [bench],
                                     options.work, os.path.join(options.work, "simulation.log"), options.time_limit)
    except CheckError as error:
        fail(TAG, TITLE, str(error))

    # Judge the chains from the log
    results = {}
    for line in lines:
        match = re.match(r"scan shift: chain (\d+), length (\d+), (\d+) of (\d+) pattern bits seen, (\d+) wrong", line)
        if match:
            results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if code != 0:
        fail(TAG, TITLE, f"the simulator ended with exit code {code}")
    if len(results) != len(chains):
        fail(TAG, TITLE, f"the log reports {len(results)} of {len(chains)} chains")
    if "scan shift: every chain passed" not in lines:
        bad = [str(chain) for chain, (seen, pattern) in sorted(results.items()) if seen != pattern]
        fail(TAG, TITLE, f"the pattern did not appear after the chain's length on chain {', '.join(bad) or 'unknown'}")
    progress(TAG, f"{len(chains)} chains, {options.pattern} pattern bits each, seen at every scan output "
                  f"after the chain's length")
    print(f"{TITLE} PASS", flush=True)


if __name__ == "__main__":
    sys.exit(main())
