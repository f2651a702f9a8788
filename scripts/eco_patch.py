# Functional ECO patch

import argparse
import fnmatch
import json
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))

from liberty import Library, LibertyError, expression_tokens  # noqa: E402
from netlist import Netlist, NetlistError, bit_text  # noqa: E402

# Signature width and the share of ones in each block of 64 patterns
#
# Equal keys, full counters and one-hot decodes are rare under even odds, so most blocks draw
# their bits with a strong bias. Two nets then agree on every pattern only if they are very
# likely the same function.
BLOCK = 64
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99, 0.003, 0.997, 0.001, 0.999]
ROUNDS = 4
WIDTH = BLOCK * len(BIASES) * ROUNDS
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}


def fail(message):
    print(f"eco patch: {message}")
    print("ECO PATCH FAIL")
    sys.exit(1)


# Compile a Liberty function into a Python expression on integers
def compile_function(text, pins):
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced brackets in '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(MASK & ~{primary()})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            if token not in pins:
                raise LibertyError(f"'{text}' names the unknown pin {token}")
            result = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            result = f"(MASK & ~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("|", "+", ")", "^"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if position != len(tokens):
        raise LibertyError(f"cannot read the end of '{text}'")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


class Design:
    """A flat netlist with drivers, loads and the role of each cell."""

    def __init__(self, path, top, library, label):
        netlist = Netlist()
        try:
            netlist.read(path)
        except NetlistError as error:
            fail(str(error))
        if top not in netlist.modules:
            fail(f"{path} has no module {top}")
        self.label = label
        self.module = netlist.modules[top]
        self.library = library
        self.build_index()

    def build_index(self):
        label = self.label
        library = self.library
        top = self.module.name
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.module.index(self.direction)
        self.root = self.module.alias
        self.drivers = {}
        for instance in self.module.instances:
            cell = library.cells.get(instance.master)
            if cell is None:
                fail(f"{label}: no Liberty view of {instance.master} ({instance.name})")
            for pin, bits in instance.connections.items():
                if cell.pins[pin].direction != "output":
                    continue
                for position, bit in enumerate(bits):
                    bit = self.root(bit)
                    if bit[0] in CONSTANTS:
                        continue
                    if bit in self.drivers:
                        fail(f"{label}: {bit_text(bit)} has two drivers")
                    self.drivers[bit] = (instance, pin, position)
        self.inputs = set()
        self.outputs = set()
        for port in self.module.ports:
            direction = self.module.directions.get(port)
            for bit in self.module.port_bits(port):
                if direction == "input":
                    self.inputs.add(self.root(bit))
                elif direction == "output":
                    self.outputs.add(bit)

    def direction(self, instance, pin):
        cell = self.library.cells.get(instance.master)
        if cell is None or pin not in cell.pins:
            return None
        return cell.pins[pin].direction

    def cell(self, instance):
        return self.library.cells[instance.master]

    def is_combinational(self, instance):
        cell = self.cell(instance)
        if cell.is_sequential() or cell.gate_kind or cell.is_memory:
            return False
        outputs = cell.outputs()
        return bool(outputs) and all(pin.function for pin in outputs)

    def net_of(self, instance, pin, position=0):
        bits = instance.connections.get(pin)
        if not bits:
            return None
        if position == 0 and len(bits) != 1:
            fail(f"{self.label}: pin {pin} of {instance.name} is a bus, which is not read here")
        return self.root(bits[position])

    def pin_text(self, instance, pin, position):
        bits = self.cell(instance).pins[pin].bits
        return pin if bits is None else f"{pin}[{bits[position]}]"


class Signatures:
    """Random simulation of a design from its registers, macros and ports."""

    def __init__(self, design, sources):
        self.design = design
        self.sources = sources
        self.values = {}
        self.supports = {}
        self.functions = {}
        self.aliases = {}

    def source_key(self, bit):
        if bit[0] in CONSTANTS:
            return None
        if bit in self.aliases:
            return self.aliases[bit]
        if bit in self.design.inputs:
            return ("port", bit)
        driver = self.design.drivers.get(bit)
        if driver is None:
            return ("undriven", self.design.label, bit)
        instance, pin, position = driver
        if self.design.is_combinational(instance):
            return None
        cell = self.design.cell(instance)
        if cell.is_sequential():
            function = (cell.pins[pin].function or "").replace(" ", "").strip('"')
            for group in cell.flops + cell.latches:
                true, inverse = (group.args + [None, None])[:2]
                if function == true:
                    return ("state", instance.name, False)
                if function in (inverse, f"!{true}", f"{true}'"):
                    return ("state", instance.name, True)
        return ("cell", instance.name, pin, position)

    def function(self, instance, pin):
        key = (instance.master, pin)
        if key not in self.functions:
            cell = self.design.cell(instance)
            inputs = [found.name for found in cell.inputs()]
            self.functions[key] = (inputs, compile_function(cell.pins[pin].function, inputs))
        return self.functions[key]

    def value(self, bit):
        bit = self.design.root(bit)
        if bit[0] in CONSTANTS:
            return CONSTANTS[bit[0]]
        visiting = set()
        stack = [(bit, False)]
        while stack:
            top, expanded = stack.pop()
            if top in self.values:
                continue
            key = self.source_key(top)
            if key is not None:
                if key[0] == "state":
                    value = self.sources(key[:2])
                    self.values[top] = MASK & ~value if len(key) > 2 and key[2] else value
                    self.supports[top] = support_bit(key[:2])
                else:
                    self.values[top] = self.sources(key)
                    self.supports[top] = support_bit(key)
                continue
            instance, pin, _ = self.design.drivers[top]
            inputs, function = self.function(instance, pin)
            nets = []
            for name in inputs:
                net = self.design.net_of(instance, name)
                if net is None:
                    fail(f"{self.design.label}: input {name} of {instance.name} is open")
                nets.append(net)
            if expanded:
                visiting.discard(top)
                self.values[top] = function([CONSTANTS[net[0]] if net[0] in CONSTANTS else self.values[net]
                                             for net in nets])
                support = 0
                for net in nets:
                    if net[0] not in CONSTANTS:
                        support |= self.supports[net]
                self.supports[top] = support
                continue
            if top in visiting:
                fail(f"{self.design.label}: combinational loop through {instance.name}")
            visiting.add(top)
            stack.append((top, True))
            for net in nets:
                if net[0] not in CONSTANTS and net not in self.values:
                    stack.append((net, False))
        return self.values[bit]

    def support(self, bit):
        bit = self.design.root(bit)
        if bit[0] in CONSTANTS:
            return 0
        self.value(bit)
        return self.supports[bit]

    def key(self, bit):
        return (self.value(bit), self.support(bit))


SUPPORT_INDEX = {}


def support_bit(key):
    if key not in SUPPORT_INDEX:
        SUPPORT_INDEX[key] = len(SUPPORT_INDEX)
    return 1 << SUPPORT_INDEX[key]


class Function:
    """A logic function of registers, as its signature and its support."""

    def __init__(self, value, support):
        self.value = value
        self.support = support

    def __and__(self, other):
        return Function(self.value & other.value, self.support | other.support)

    def __or__(self, other):
        return Function(self.value | other.value, self.support | other.support)

    def __invert__(self):
        return Function(MASK & ~self.value, self.support)


class Signal:
    """A net of the patched layout, with the function that it carries."""

    def __init__(self, net, function, negated=False):
        self.net = net
        self.function = function
        self.negated = negated


class CutPoints:
    """Cut points and the small logic between them, for the points file."""

    def __init__(self, arguments, layout, layout_state, added, draw, cells, rewires, mask_registers):
        self.arguments = arguments
        self.layout = layout
        self.layout_state = layout_state
        self.added = added
        self.draw = draw
        self.cells = cells
        self.rewires = rewires
        self.mask_registers = mask_registers
        self.values = Signatures(layout, draw)
        self.by_value = {}
        for bit, driver in layout.drivers.items():
            if layout.is_combinational(driver[0]):
                self.by_value.setdefault(self.values.value(bit), []).append(bit)
        self.moved = set()
        self.register_inputs = {}
        self.count = 0
        self.roots_cut = 0
        self.fallbacks = 0

    def register(self, name):
        """The output of a register of the layout or a new one, by its name without the suffix."""
        found = [found for found in self.layout_state if found.split("$")[0] == name]
        if len(found) == 1:
            key = ("state", found[0])
            instance = self.layout.instances[found[0]]
            return Signal(("layout", self.layout.net_of(instance, "Q")), Function(self.draw(key), support_bit(key)))
        found = [found for found in self.added if found.split("$")[0] == name]
        if len(found) != 1:
            fail(f"points: {name} names no single register")
        key = ("state", found[0])
        net = f"{self.arguments.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', found[0]).strip('_')}_Q"
        self.mask_registers[net] = found[0]
        return Signal(("new", net), Function(self.draw(key), support_bit(key)))

    def instance(self, name):
        """A layout instance by its name, a register's without the suffix."""
        if name in self.layout.instances:
            return self.layout.instances[name]
        found = [found for found in self.layout.instances if found.split("$")[0] == name]
        if len(found) != 1:
            fail(f"points: {name} names no single instance of the layout")
        return self.layout.instances[found[0]]

    def net(self, name, pin):
        """The layout net at an instance's pin, with the function that it carries."""
        bit = self.layout.net_of(self.instance(name), pin)
        if bit is None:
            fail(f"points: pin {pin} of {name} is open")
        return Signal(("layout", bit), Function(self.values.value(bit), self.values.support(bit)))

    def find(self, function):
        """A layout net that carries a function, else one that carries its inverse (negated), or None."""
        found = sorted(self.roots(function), key=lambda item: item[1])
        if not found:
            return None
        bit, inverted = found[0]
        return Signal(("layout", bit), function, negated=inverted)

    def cell(self, master, inputs, output=None):
        """A new gate whose function follows from its Liberty view."""
        library_cell = self.layout.library.cells.get(master)
        if library_cell is None:
            fail(f"points: no Liberty view of {master}")
        if output is None:
            output = library_cell.outputs()[0].name
        names = [pin.name for pin in library_cell.inputs()]
        if sorted(names) != sorted(inputs):
            fail(f"points: {master} has the inputs {names}, not {sorted(inputs)}")
        evaluate = compile_function(library_cell.pins[output].function, names)
        value = evaluate([MASK & ~inputs[name].function.value if inputs[name].negated else inputs[name].function.value
                          for name in names])
        support = 0
        for signal in inputs.values():
            support |= signal.function.support
        return self.gate(master, {pin: signal.net for pin, signal in inputs.items()}, output,
                         Function(value, support), "logic")

    def rewire(self, name, pin, signal):
        """Connect a layout instance's input pin to a new signal."""
        instance = self.instance(name)
        bit = self.layout.net_of(instance, pin)
        self.moved.add((instance.name, pin))
        self.rewires.append({"instance": instance.name, "pin": pin, "net": signal.net, "old": bit})

    def register_input(self, name, pin, signal):
        """Give a new register's input pin a signal, which must carry the new netlist's function there."""
        found = [found for found in self.added if found.split("$")[0] == name]
        if len(found) != 1:
            fail(f"points: {name} names no single new register")
        self.register_inputs.setdefault(found[0], {})[pin] = signal

    def roots(self, function):
        """Layout nets that carry the function or its inverse and are no buffered copy of another."""
        found = []
        for inverted, value in ((False, function.value), (True, MASK & ~function.value)):
            for bit in self.by_value.get(value, []):
                if self.values.support(bit) != function.support:
                    continue
                instance = self.layout.drivers[bit][0]
                inputs = [self.layout.net_of(instance, pin.name) for pin in self.layout.cell(instance).inputs()]
                if len(inputs) == 1 and self.values.value(inputs[0]) in (function.value, MASK & ~function.value):
                    continue
                found.append((bit, inverted))
        return found

    def gate(self, master, inputs, output, function, kind="cut"):
        self.count += 1
        name = f"{self.arguments.prefix}{kind}{self.count}"
        net = ("new", f"{name}_net")
        connections = dict(inputs)
        connections[output] = net
        self.cells.append({"name": name, "master": master, "kind": kind, "connections": connections})
        return Signal(net, function)

    def scan_only(self, instance):
        """Whether a buffer leads, through buffers alone, only to scan pins."""
        buffer = self.layout.cell(instance).buffer_of()
        if buffer is None or buffer[2]:
            return False
        kinds = set()
        stack = [self.layout.net_of(instance, buffer[1])]
        while stack:
            for load, pin, _ in self.layout.module.loads.get(stack.pop(), []):
                inner = self.layout.cell(load).buffer_of()
                if pin in ("SCD", "SCE"):
                    kinds.add("scan")
                elif inner is not None and not inner[2]:
                    stack.append(self.layout.net_of(load, inner[1]))
                else:
                    kinds.add("function")
        if kinds == {"scan", "function"}:
            return "mixed"
        return kinds == {"scan"}

    def move_loads(self, bit, signal):
        """Move every load of a layout net but scan pins, and buffers that feed only those, to a new net."""
        for instance, pin, _ in self.layout.module.loads.get(bit, []):
            if pin in ("SCD", "SCE") or (instance.name, pin) in self.moved:
                continue
            scan = self.scan_only(instance)
            if scan == "mixed":
                self.move_loads(self.layout.net_of(instance, self.layout.cell(instance).buffer_of()[1]), signal)
                continue
            if scan:
                continue
            self.moved.add((instance.name, pin))
            self.rewires.append({"instance": instance.name, "pin": pin, "net": signal.net, "old": bit})

    def mask_and(self, terms, mask):
        """AND of register outputs, with the mask's disabled bits removed at every load."""
        function = terms[0].function
        for term in terms[1:]:
            function = function & term.function
        kept = function & ~mask.function
        direct = None
        inverse = None
        for bit, inverted in self.roots(function):
            self.roots_cut += 1
            if inverted:
                cut = self.gate(self.arguments.or_gate, {"A": ("layout", bit), "B": mask.net}, "X", ~kept)
                inverse = inverse or cut
            else:
                cut = self.gate(self.arguments.and_not, {"B_N": ("layout", bit), "A": mask.net}, "Y", kept)
                direct = direct or cut
            self.move_loads(bit, cut)
        if direct is not None:
            return direct
        if inverse is not None:
            return Signal(inverse.net, kept, negated=True)

        # Cut at the last register's outputs where the layout has no net of the AND
        self.fallbacks += 1
        last = terms[-1]
        instance = self.layout.drivers[last.net[1]][0]
        for pin, inverted in (("Q", False), ("Q_N", True)):
            net = self.layout.net_of(instance, pin)
            if net is None or not self.layout.module.loads.get(net):
                continue
            if inverted:
                cut = self.gate(self.arguments.or_gate, {"A": ("layout", net), "B": mask.net}, "X", ~(last.function & ~mask.function))
            else:
                cut = self.gate(self.arguments.and_not, {"B_N": ("layout", net), "A": mask.net}, "Y", last.function & ~mask.function)
            self.move_loads(net, cut)
        both = terms[0]
        for term in terms[1:]:
            both = self.gate(self.arguments.and_gate, {"A": both.net, "B": term.net}, "X", both.function & term.function, "logic")
        return self.gate(self.arguments.and_not, {"B_N": both.net, "A": mask.net}, "Y", kept, "logic")

    def direct(self, signal):
        """A signal in its own polarity, through an inverter where its net carries the inverse."""
        if not signal.negated:
            return signal
        return self.gate(self.arguments.inverter, {"A": signal.net}, "Y", signal.function)

    def or_tree(self, signals):
        """OR of many signals, in a tree of four-input gates.

        Signals whose nets carry their inverse are first combined by NAND gates, whose outputs are
        the OR of the signals, so that they need no inverter."""
        negated = [signal for signal in signals if signal.negated]
        signals = [signal for signal in signals if not signal.negated]
        for start in range(0, len(negated), 4):
            group = negated[start:start + 4]
            if len(group) == 1:
                signals.append(self.direct(group[0]))
                continue
            function = group[0].function
            for signal in group[1:]:
                function = function | signal.function
            master = {2: self.arguments.nand2, 3: self.arguments.nand3, 4: self.arguments.nand4}[len(group)]
            pins = dict(zip("ABCD", [signal.net for signal in group]))
            signals.append(self.gate(master, pins, "Y", function, "logic"))
        while len(signals) > 1:
            grouped = []
            for start in range(0, len(signals), 4):
                group = signals[start:start + 4]
                if len(group) == 1:
                    grouped.append(group[0])
                    continue
                function = group[0].function
                for signal in group[1:]:
                    function = function | signal.function
                master = {2: self.arguments.or2, 3: self.arguments.or3, 4: self.arguments.or4}[len(group)]
                pins = dict(zip("ABCD", [signal.net for signal in group]))
                grouped.append(self.gate(master, pins, "X", function, "logic"))
            signals = grouped
        return signals[0]

    def and_into(self, function, signal, required=True):
        """Move every load of the layout's nets of a function to that function ANDed with a signal."""
        roots = self.roots(function)
        if not roots and required:
            fail("points: the layout has no net of a function that the points file cuts")
        for bit, inverted in roots:
            self.roots_cut += 1
            if inverted:
                cut = self.gate(self.arguments.nand_not, {"A_N": ("layout", bit), "B": signal.net}, "Y",
                                ~(function & signal.function))
            else:
                cut = self.gate(self.arguments.and_gate, {"A": ("layout", bit), "B": signal.net}, "X",
                                function & signal.function)
            self.move_loads(bit, cut)


def random_sources(seed):
    drawn = {}
    generator = random.Random(seed)

    def draw(key):
        if key not in drawn:
            value = 0
            for round_index in range(ROUNDS):
                for block, bias in enumerate(BIASES):
                    word = 0
                    for position in range(BLOCK):
                        if generator.random() < bias:
                            word |= 1 << position
                    value |= word << (BLOCK * (round_index * len(BIASES) + block))
            drawn[key] = value
        return drawn[key]

    return draw


def main():
    parser = argparse.ArgumentParser(description="Find the functional patch from a layout netlist to a new netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-master", action="append", default=[], help="PLAIN=SCAN flop masters")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--and-not", default="sg13g2_nor2b_1", help="cell with Y = B_N & !A")
    parser.add_argument("--or-gate", default="sg13g2_or2_1", help="cell with X = A | B")
    parser.add_argument("--and-gate", default="sg13g2_and2_1", help="cell with X = A & B")
    parser.add_argument("--nand-not", default="sg13g2_nand2b_1", help="cell with Y = A_N | !B")
    parser.add_argument("--or2", default="sg13g2_or2_1")
    parser.add_argument("--or3", default="sg13g2_or3_1")
    parser.add_argument("--or4", default="sg13g2_or4_1")
    parser.add_argument("--nand2", default="sg13g2_nand2_1")
    parser.add_argument("--nand3", default="sg13g2_nand3_1")
    parser.add_argument("--nand4", default="sg13g2_nand4_1")
    parser.add_argument("--points", help="cut points of the patch")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that layout steps rewire")
    parser.add_argument("--expect", action="append", default=[], help="registers whose inputs may change")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--json", required=True, help="summary to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = Library()
    for path in arguments.liberty:
        try:
            library.read(path)
        except LibertyError as error:
            fail(str(error))
    scan_masters = dict(item.split("=", 1) for item in arguments.scan_master)

    print(f"eco patch: reading {arguments.layout} and {arguments.synth}")
    layout = Design(arguments.layout, arguments.top, library, "layout")
    synth = Design(arguments.synth, arguments.top, library, "new netlist")
    draw = random_sources(arguments.seed)
    layout_values = Signatures(layout, draw)
    synth_values = Signatures(synth, draw)

    # Pair the state-holding cells by name
    def state_cells(design):
        return {name: instance for name, instance in design.instances.items()
                if not design.is_combinational(instance) and design.cell(instance).outputs()}

    layout_state = state_cells(layout)
    synth_state = state_cells(synth)
    removed = sorted(name for name in layout_state if name not in synth_state
                     and not layout.cell(layout_state[name]).gate_kind)
    added = sorted(name for name in synth_state if name not in layout_state)
    if removed:
        fail(f"registers or macros of the layout are gone from the new netlist: {removed[:10]}")
    print(f"eco patch: {len(synth_state)} registers, gates and macros in the new netlist, {len(added)} new")

    # List the pins that take data: register and gate inputs but clocks, macro inputs, output ports
    def data_pins(design, instance):
        cell = design.cell(instance)
        clocks = cell.clock_pins()
        gate_clock = cell.gate_pin("clock")
        pins = []
        for pin in cell.inputs():
            if pin.name in clocks or pin.name == gate_clock or pin.is_clock:
                continue
            for position in range(len(instance.connections.get(pin.name, []))):
                pins.append((pin.name, position))
        return pins

    # Insert the cut points into the layout
    #
    # The points file names, in the design's terms, the layout nets whose loads move to new logic
    # and how that logic is built. Scan pins keep the plain nets.
    cut_cells = []
    cut_rewires = []
    mask_registers = {}
    patch = CutPoints(arguments, layout, layout_state, added, draw, cut_cells, cut_rewires, mask_registers)
    if arguments.points:
        namespace = {}
        exec(compile(open(arguments.points).read(), arguments.points, "exec"), namespace)
        namespace["points"](patch)
    print(f"eco patch: {patch.roots_cut} layout nets cut, {patch.fallbacks} cuts taken at a register output, "
          f"{len(cut_cells)} cells and {len(cut_rewires)} moved loads")

    # Apply the cut points to a fresh copy of the layout, the mask registers standing as free inputs
    def compare(cut_cells, cut_rewires):
        layout = Design(arguments.layout, arguments.top, library, "layout")
        from netlist import Instance
        for cell in cut_cells:
            connections = {}
            for pin, net in cell["connections"].items():
                connections[pin] = [(net[1], None)] if net[0] == "new" else [net[1]]
            layout.module.instances.append(Instance(cell["master"], cell["name"], connections))
        for item in cut_rewires:
            layout.instances[item["instance"]].connections[item["pin"]] = [(item["net"][1], None)]
        layout.build_index()
        layout.inputs |= {(name, None) for name in mask_registers}
        layout_values = Signatures(layout, draw)
        layout_values.aliases = {(name, None): ("state", register) for name, register in mask_registers.items()}
        layout_state = state_cells(layout)

        # Compare every data pin of the new netlist with its twin in the layout
        changed = []
        checked = 0
        for name, instance in sorted(synth_state.items()):
            if name in added:
                continue
            twin = layout_state[name]
            for pin, position in data_pins(synth, instance):
                if len(twin.connections.get(pin, [])) != len(instance.connections[pin]):
                    fail(f"{name} has no pin {pin} of that width in the layout")
                new_net = synth.root(instance.connections[pin][position])
                old_net = layout.root(twin.connections[pin][position])
                checked += 1
                if synth_values.key(new_net) != layout_values.key(old_net):
                    changed.append((name, (pin, position), new_net))
        for bit in sorted(synth.outputs):
            if any(fnmatch.fnmatchcase(bit_text(bit), pattern) for pattern in arguments.ignore_port):
                continue
            checked += 1
            if synth_values.key(bit) != layout_values.key(layout.root(bit)):
                changed.append((None, bit_text(bit), synth.root(bit)))
        return layout, layout_values, layout_state, changed, checked

    layout, layout_values, layout_state, changed, checked = compare(cut_cells, cut_rewires)

    # Give back the loads that only lead to pins the cut changed
    #
    # A load whose logic reaches only registers that now differ, such as the map read-back, must
    # read the plain register.
    if cut_rewires:
        differing = {name for name, _, _ in changed if name is not None}
        kept_rewires = []
        for item in cut_rewires:
            reached = set()
            stack = [(layout.instances[item["instance"]], item["pin"])]
            visited = set()
            while stack:
                instance, pin = stack.pop()
                if instance.name in visited:
                    continue
                visited.add(instance.name)
                if not layout.is_combinational(instance):
                    reached.add(instance.name)
                    continue
                for output in layout.cell(instance).outputs():
                    net = layout.net_of(instance, output.name)
                    for load, load_pin, _ in layout.module.loads.get(net, []):
                        stack.append((load, load_pin))
            if reached and reached <= differing:
                continue
            kept_rewires.append(item)
        given_back = len(cut_rewires) - len(kept_rewires)
        cut_rewires = kept_rewires
        while True:
            used = {item["net"][1] for item in cut_rewires}
            used |= {signal.net[1] for pins in patch.register_inputs.values() for signal in pins.values()}
            for cell in cut_cells:
                for pin, net in cell["connections"].items():
                    if net[0] == "new" and library.cells[cell["master"]].pins[pin].direction == "input":
                        used.add(net[1])
            unused = [cell for cell in cut_cells if not any(net[1] in used for pin, net in cell["connections"].items()
                      if library.cells[cell["master"]].pins[pin].direction == "output")]
            if not unused:
                break
            cut_cells = [cell for cell in cut_cells if cell not in unused]
        print(f"eco patch: {given_back} loads given back to the plain registers")
        layout, layout_values, layout_state, changed, checked = compare(cut_cells, cut_rewires)
    print(f"eco patch: {checked} data pins compared, {len(changed)} changed")
    unexpected = [f"{name}/{pin[0]}" if name else pin for name, pin, _ in changed
                  if not any(fnmatch.fnmatchcase(name or pin, pattern) for pattern in arguments.expect)]
    if arguments.expect and unexpected:
        fail(f"{len(unexpected)} changed pins lie outside the expected set, such as {', '.join(unexpected[:5])}")

    for name, pin, _ in changed:
        print(f"eco patch: changed {name if name else 'port'} {pin}")
    changed_count = len(changed)

    # Index the layout's nets by signature
    #
    # Clock nets and nets that look constant are never reused: a constant-looking net may be a
    # rare event, such as a key compare, that the patterns never raised.
    by_value = {}
    clock_nets = set()
    for instance in layout.module.instances:
        cell = layout.cell(instance)
        for pin in cell.inputs():
            if pin.is_clock or pin.name in cell.clock_pins() or pin.name == cell.gate_pin("clock"):
                net = layout.net_of(instance, pin.name)
                if net is not None:
                    clock_nets.add(net)
    for bit in list(layout.drivers) + sorted(layout.inputs):
        if bit in clock_nets:
            continue
        value = layout_values.value(bit)
        if value in (0, MASK):
            continue
        key = (value, layout_values.support(bit))
        driver = layout.drivers.get(bit)
        rank = 0 if driver is None or not layout.is_combinational(driver[0]) else 1
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, bit)

    # Build the patch from the new netlist's logic
    new_nets = {}
    new_cells = []
    commands = []
    tie_cells = {}
    patch_counter = [0]

    def new_net_name(hint):
        patch_counter[0] += 1
        return f"{arguments.prefix}net{patch_counter[0]}"

    def cell_name(instance):
        clean = re.sub(r"[^A-Za-z0-9_]", "_", instance.name).strip("_")
        return f"{arguments.prefix}{clean}"

    def resolve(bit):
        bit = synth.root(bit)
        if bit[0] in CONSTANTS:
            return ("constant", bit[0])
        if bit in new_nets:
            return new_nets[bit]
        driver = synth.drivers.get(bit)
        if driver is not None and driver[0].name in added:
            net = ("new", f"{arguments.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', driver[0].name).strip('_')}_{driver[1]}")
            new_nets[bit] = net
            return net
        value = synth_values.value(bit)
        support = synth_values.support(bit)
        if value in (0, MASK) and driver is not None and synth.is_combinational(driver[0]):
            return build(bit, driver)
        if (value, support) in by_value:
            found = ("layout", by_value[(value, support)][1])
            new_nets[bit] = found
            return found
        inverse = (MASK & ~value, support)
        if inverse in by_value and value not in (0, MASK):
            net = ("new", new_net_name(bit_text(bit)))
            new_nets[bit] = net
            new_cells.append({"name": f"{arguments.prefix}inverter{patch_counter[0]}", "master": arguments.inverter,
                              "connections": {"A": ("layout", by_value[inverse][1]), "Y": net},
                              "kind": "logic"})
            return net
        if bit in synth.inputs:
            fail(f"input {bit_text(bit)} has no twin in the layout")
        if driver is None:
            fail(f"{bit_text(bit)} of the new netlist has no driver")
        instance, pin, _ = driver
        if instance.name in added:
            net = ("new", f"{arguments.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', instance.name).strip('_')}_{pin}")
            new_nets[bit] = net
            return net
        if not synth.is_combinational(instance):
            fail(f"{bit_text(bit)} comes from {instance.name}, whose output the layout lacks")
        return build(bit, driver)

    def build(bit, driver):
        instance, pin, _ = driver
        net = ("new", new_net_name(bit_text(bit)))
        new_nets[bit] = net
        cell = synth.cell(instance)
        connections = {pin: net}
        for input_pin in cell.inputs():
            source = synth.net_of(instance, input_pin.name)
            connections[input_pin.name] = resolve(source)
        for output_pin in cell.outputs():
            if output_pin.name != pin and output_pin.name in instance.connections:
                other = synth.net_of(instance, output_pin.name)
                if other is not None and other not in new_nets:
                    new_nets[other] = ("new", new_net_name(bit_text(other)))
                if other is not None:
                    connections[output_pin.name] = new_nets[other]
        new_cells.append({"name": cell_name(instance), "master": instance.master, "connections": connections,
                          "kind": "logic"})
        return net

    # Reconnect each changed pin, through any buffer chain that only it reads
    rewired = []
    for name, pin, new_net in changed:
        target = resolve(new_net)
        if name is None:
            rewired.append({"instance": None, "pin": pin, "net": target})
            continue
        instance = layout.instances[name]
        pin, position = pin
        load_instance, load_pin = instance, pin
        net = layout.root(instance.connections[pin][position])
        while True:
            driver = layout.drivers.get(net)
            if driver is None:
                break
            buffer = layout.cell(driver[0]).buffer_of()
            if buffer is None or buffer[2] or len(layout.module.loads.get(net, [])) != 1:
                break
            load_instance, load_pin, position = driver[0], buffer[0], 0
            net = layout.net_of(load_instance, load_pin)
        rewired.append({"instance": load_instance.name, "pin": layout.pin_text(load_instance, load_pin, position),
                        "net": target, "old": net})

    # Add the new registers as scan flops
    for name in added:
        instance = synth_state[name]
        cell = synth.cell(instance)
        if not cell.is_sequential():
            fail(f"the new netlist adds {instance.master} {name}, which the patch cannot place")
        master = scan_masters.get(instance.master, instance.master)
        connections = {}
        clock = None
        for pin_name, bits in instance.connections.items():
            direction = cell.pins[pin_name].direction
            net = synth.root(bits[0])
            if pin_name in cell.clock_pins():
                driver = synth.drivers.get(net)
                clock = {"pin": pin_name, "driver": driver[0].name if driver else None,
                         "driver_pin": driver[1] if driver else None}
                continue
            given = patch.register_inputs.get(name, {})
            if pin_name in given:
                signal = given[pin_name]
                if synth_values.key(net) != (signal.function.value, signal.function.support):
                    fail(f"points: the logic given to {name}/{pin_name} differs from the new netlist's")
                connections[pin_name] = signal.net
                continue
            if direction == "output":
                if net in new_nets:
                    connections[pin_name] = new_nets[net]
                elif synth.module.loads.get(net):
                    connections[pin_name] = resolve(net)
                continue
            connections[pin_name] = resolve(net)
        new_cells.append({"name": name, "master": master, "connections": connections, "kind": "register",
                          "clock": clock})

    # Find the layout cells that then drive nothing
    load_count = {net: len(loads) for net, loads in layout.module.loads.items()}
    for item in rewired:
        if item["instance"] is not None:
            load_count[layout.root(item["old"])] -= 1
    for cell in new_cells:
        for pin, net in cell["connections"].items():
            if net[0] == "layout" and library.cells[cell["master"]].pins[pin].direction == "input":
                bit = layout.root(net[1])
                load_count[bit] = load_count.get(bit, 0) + 1
    dead = []
    dead_names = set()
    output_nets = {layout.root(bit) for bit in layout.outputs}
    queue = [layout.root(item["old"]) for item in rewired if item["instance"] is not None]
    queue = [net for net in queue if load_count.get(net, 0) == 0]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in output_nets:
            continue
        seen.add(net)
        driver = layout.drivers.get(net)
        if driver is None or not layout.is_combinational(driver[0]):
            continue
        instance = driver[0]
        cell = layout.cell(instance)
        if any(load_count.get(layout.net_of(instance, pin.name), 0) > 0 for pin in cell.outputs()
               if pin.name in instance.connections):
            continue
        if instance.name in dead_names:
            continue
        dead_names.add(instance.name)
        dead.append({"name": instance.name, "master": instance.master})
        for pin in cell.inputs():
            source = layout.net_of(instance, pin.name)
            if source is None or source[0] in CONSTANTS:
                continue
            load_count[source] = load_count.get(source, 0) - 1
            if load_count[source] == 0:
                queue.append(source)

    new_cells = cut_cells + new_cells
    rewired = cut_rewires + rewired

    # Write the edit script
    #
    # Names follow the database: brackets that are part of a name are escaped, those of a bus
    # bit are not.
    def database_name(text):
        return text.replace("[", "\\[").replace("]", "\\]")

    def net_text(net):
        kind, value = net
        if kind == "layout":
            name, index = value
            return f"layout {{{database_name(name) if index is None else f'{name}[{index}]'}}}"
        return f"{kind} {{{value}}}"

    created_nets = sorted({net[1] for cell in new_cells for net in cell["connections"].values() if net[0] == "new"}
                          | {item["net"][1] for item in rewired if item["net"][0] == "new"})
    with open(arguments.tcl, "w") as script:
        script.write("# Generated by scripts/eco_patch.py from the layout netlist and the changed RTL's netlist; do not edit\n")
        script.write(f"# layout {arguments.layout}\n# new netlist {arguments.synth}\n")
        for net in created_nets:
            script.write(f"eco_net {{{net}}}\n")
        for cell in new_cells:
            pins = " ".join(f"{pin} {{{net_text(net)}}}" for pin, net in sorted(cell["connections"].items()))
            script.write(f"eco_cell {cell['kind']} {{{database_name(cell['name'])}}} {cell['master']} {{{pins}}}\n")
        for item in rewired:
            if item["instance"] is None:
                fail(f"the patch would rewire the port {item['pin']}")
            script.write(f"eco_rewire {{{database_name(item['instance'])}}} {{{item['pin']}}} {{{net_text(item['net'])}}}\n")
        for cell in dead:
            script.write(f"eco_remove {{{database_name(cell['name'])}}}\n")
    summary = {
        "layout": arguments.layout, "new_netlist": arguments.synth, "patterns": WIDTH,
        "data_pins_compared": checked, "changed_pins": [f"{name or 'port'}/{pin}" for name, pin, _ in changed],
        "new_registers": added, "new_cells": len(new_cells), "new_nets": len(created_nets),
        "rewired_pins": len(rewired), "removed_cells": len(dead),
        "registers": [cell for cell in new_cells if cell["kind"] == "register"],
    }
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1, default=str)
    print(f"eco patch: {len(new_cells)} cells added ({len(added)} registers), {len(rewired)} pins rewired, "
          f"{len(dead)} cells removed, {len(created_nets)} nets created")
    print("ECO PATCH PASS")


def parse_bit(text):
    match = re.fullmatch(r"(.*)\[(\d+)\]", text)
    if match:
        return (match.group(1), int(match.group(2)))
    return (text, None)


if __name__ == "__main__":
    main()
