# Liberty cell reader and simulation models

import re


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|\n|[{}();:,]|[^\s{}();:,"]+')


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        if position + 1 >= count:
            raise LibertyError(f"{path}: statement '{token}' is cut off at the end of the file")
        follower = tokens[position + 1]

        # Simple attribute, ended by a semicolon or by the end of its line
        if follower == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}", "\n"):
                end += 1
            if end >= count:
                raise LibertyError(f"{path}: attribute '{token}' has no end")
            stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
            position = end
            continue

        # Group or complex attribute
        if follower == "(":
            end = position + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] not in (",", "\n"):
                    arguments.append(unquote(tokens[end]))
                end += 1
            if end >= count:
                raise LibertyError(f"{path}: '{token}(' is never closed")
            end += 1
            while end < count and tokens[end] == "\n":
                end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(token + "()", []).append(arguments)
                position = end
            continue
        raise LibertyError(f"{path}: cannot parse the statement at '{token} {follower}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


class Pin:
    def __init__(self, name, direction, attributes, bits=None):
        self.name = name
        self.direction = direction
        self.function = attributes.get("function")
        self.three_state = attributes.get("three_state")
        self.is_clock = attributes.get("clock", "false").lower() == "true"
        self.gate_role = None
        for role in ("clock", "enable", "test", "out"):
            if attributes.get(f"clock_gate_{role}_pin", "false").lower() == "true":
                self.gate_role = role
        # Bit indices from the most significant down, or None for a single bit
        self.bits = bits


class Cell:
    def __init__(self, group, types, path):
        self.name = group.args[0]
        self.pins = {}
        self.gate_kind = group.value("clock_gating_integrated_cell")
        self.flops = group.groups("ff")
        self.latches = group.groups("latch")
        self.statetables = group.groups("statetable")
        self.is_memory = bool(group.groups("memory"))
        self.scan_roles = {}
        for pin_group in group.groups("pin"):
            for name in pin_group.args:
                direction = pin_group.value("direction")
                if direction is None:
                    raise LibertyError(f"{path}: pin {name} of {self.name} has no direction")
                self.pins[name] = Pin(name, direction, pin_group.attributes)
        for bus in group.groups("bus"):
            type_name = bus.value("bus_type")
            if type_name not in types:
                raise LibertyError(f"{path}: bus {bus.args[0]} of {self.name} has an unknown type {type_name}")
            if bus.value("direction") is None:
                raise LibertyError(f"{path}: bus {bus.args[0]} of {self.name} has no direction")
            first, last = types[type_name]
            step = -1 if first >= last else 1
            bits = list(range(first, last + step, step))
            self.pins[bus.args[0]] = Pin(bus.args[0], bus.value("direction"), bus.attributes, bits)
        for test in group.groups("test_cell"):
            for pin_group in test.groups("pin"):
                role = pin_group.value("signal_type")
                if role:
                    self.scan_roles[pin_group.args[0]] = role

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def is_sequential(self):
        return self.gate_kind is None and bool(self.flops or self.latches)

    def clock_pins(self):
        found = set()
        for flop in self.flops:
            found |= expression_names(flop.value("clocked_on", ""))
        for latch in self.latches:
            found |= expression_names(latch.value("enable", ""))
        return found

    def buffer_of(self):
        """Input, output and inversion of a buffer or an inverter, or None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.is_sequential() or self.gate_kind:
            return None
        function = (outputs[0].function or "").replace(" ", "")
        name = inputs[0].name
        if function in (name, f"({name})"):
            return name, outputs[0].name, False
        if function in (f"!{name}", f"{name}'", f"(!{name})", f"!({name})"):
            return name, outputs[0].name, True
        return None

    def gate_pin(self, role):
        for pin in self.pins.values():
            if pin.gate_role == role:
                return pin.name
        return None

    def scan_pin(self, role):
        for name, found in self.scan_roles.items():
            if found == role:
                return name
        return None


class Library:
    def __init__(self):
        self.cells = {}

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LibertyError(f"cannot read {path}: {error.strerror}")
        root = parse_groups(text, path)
        libraries = root.groups("library")
        if not libraries:
            raise LibertyError(f"{path}: no library group")
        for library in libraries:
            types = {}
            for bus_type in library.groups("type"):
                try:
                    types[bus_type.args[0]] = (int(bus_type.value("bit_from")), int(bus_type.value("bit_to")))
                except (TypeError, ValueError):
                    raise LibertyError(f"{path}: bus type {bus_type.args[0]} has no bit range")
            for group in library.groups("cell"):
                cell = Cell(group, types, path)
                self.cells[cell.name] = cell
        return sum(len(library.groups("cell")) for library in libraries)

    def __contains__(self, name):
        return name in self.cells

    def __getitem__(self, name):
        return self.cells[name]


# Boolean expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?|[01]|[!'^*&+|()])")


def expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read the expression '{text}' at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def expression_names(text):
    return {token for token in expression_tokens(text) if re.match(r"[A-Za-z_]", token)}


def to_verilog(text):
    """Turn a Liberty function into a Verilog expression."""
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token is None:
            raise LibertyError(f"the expression '{text}' ends early")
        if token == "(":
            inner = either()
            if take() != ")":
                raise LibertyError(f"unbalanced brackets in '{text}'")
            result = f"({inner})"
        elif token == "0":
            result = "1'b0"
        elif token == "1":
            result = "1'b1"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise LibertyError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        return primary()

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    verilog = either()
    if position != len(tokens):
        raise LibertyError(f"trailing text in the expression '{text}'")
    return verilog


# Simulation models

def edge_of(text, what):
    names = sorted(expression_names(text))
    compact = text.replace(" ", "")
    if len(names) != 1:
        raise LibertyError(f"{what} '{text}' is not a single pin")
    name = names[0]
    if compact in (name, f"({name})"):
        return "posedge", name
    if compact in (f"!{name}", f"{name}'", f"(!{name})"):
        return "negedge", name
    raise LibertyError(f"{what} '{text}' is not a pin or its inverse")


def port_list(cell):
    lines = []
    for pin in cell.pins.values():
        width = f" [{pin.bits[0]}:{pin.bits[-1]}]" if pin.bits else ""
        if pin.direction not in ("input", "output", "inout"):
            continue
        lines.append(f"  {pin.direction}{width} {pin.name};")
    return lines


def model_header(cell):
    names = [pin.name for pin in cell.pins.values() if pin.direction in ("input", "output", "inout")]
    return [f"module {cell.name} ({', '.join(names)});"] + port_list(cell)


def flop_model(cell):
    if len(cell.flops) != 1:
        raise LibertyError(f"{cell.name} holds {len(cell.flops)} flop groups")
    flop = cell.flops[0]
    state, inverse = flop.args[0], flop.args[1] if len(flop.args) > 1 else None
    clock_edge, clock = edge_of(flop.value("clocked_on", ""), f"clock of {cell.name}")
    events = [f"{clock_edge} {clock}"]
    clear = flop.value("clear")
    preset = flop.value("preset")
    for control in (clear, preset):
        if control:
            edge, pin = edge_of(control, f"asynchronous control of {cell.name}")
            events.append(f"{edge} {pin}")
    if clear and preset and (flop.value("clear_preset_var1"), flop.value("clear_preset_var2")) != ("L", "H") \
            and (flop.value("clear_preset_var1"), flop.value("clear_preset_var2")) != ("H", "L"):
        raise LibertyError(f"{cell.name} has clear and preset values that the model does not take")
    next_state = to_verilog(flop.value("next_state", ""))
    lines = model_header(cell)
    lines.append(f"  reg {state};")
    lines.append(f"  always @({' or '.join(events)}) begin")
    branches = []
    if clear and preset:
        both = flop.value("clear_preset_var1")
        value = "1'b0" if both == "L" else "1'b1"
        branches.append((f"(({to_verilog(clear)}) === 1'b1) && (({to_verilog(preset)}) === 1'b1)", value))
    if clear:
        branches.append((f"({to_verilog(clear)}) === 1'b1", "1'b0"))
    if preset:
        branches.append((f"({to_verilog(preset)}) === 1'b1", "1'b1"))
    unknown = [f"(({to_verilog(control)}) !== 1'b0)" for control in (clear, preset) if control]
    if unknown:
        branches.append((" || ".join(unknown), "1'bx"))
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition}) {state} <= {value};")
        keyword = "else if"
    if branches:
        lines.append(f"    else {state} <= {next_state};")
    else:
        lines.append(f"    {state} <= {next_state};")
    lines.append("  end")
    return lines, state, inverse


def latch_model(cell):
    if len(cell.latches) != 1:
        raise LibertyError(f"{cell.name} holds {len(cell.latches)} latch groups")
    latch = cell.latches[0]
    state, inverse = latch.args[0], latch.args[1] if len(latch.args) > 1 else None
    enable = to_verilog(latch.value("enable", ""))
    data = to_verilog(latch.value("data_in", ""))
    lines = model_header(cell)
    lines.append(f"  reg {state};")
    lines.append("  always @* begin")
    clear = latch.value("clear")
    preset = latch.value("preset")
    keyword = "if"
    for control, value in ((clear, "1'b0"), (preset, "1'b1")):
        if control:
            lines.append(f"    {keyword} (({to_verilog(control)}) === 1'b1) {state} = {value};")
            keyword = "else if"
    lines.append(f"    {keyword} (({enable}) === 1'b1) {state} = {data};")
    lines.append(f"    else if (({enable}) !== 1'b0) {state} = 1'bx;")
    lines.append("  end")
    return lines, state, inverse


def gate_model(cell):
    if not cell.gate_kind.startswith("latch_posedge"):
        raise LibertyError(f"{cell.name} is a {cell.gate_kind} clock gate, which the models do not take")
    clock = cell.gate_pin("clock")
    enables = [name for name in (cell.gate_pin("enable"), cell.gate_pin("test")) if name]
    output = cell.gate_pin("out")
    if not clock or not output or not cell.gate_pin("enable"):
        raise LibertyError(f"{cell.name} lacks a clock, enable or output pin")
    lines = model_header(cell)
    lines.append("  reg enable_latch;")
    lines.append(f"  always @* if ({clock} === 1'b0) enable_latch = {' | '.join(enables)};")
    lines.append(f"    else if ({clock} !== 1'b1) enable_latch = 1'bx;")
    lines.append(f"  assign {output} = {clock} & enable_latch;")
    lines.append("endmodule")
    return lines


def cell_model(cell):
    """Verilog text of a four-state model built from the cell's functions."""
    if cell.gate_kind:
        return "\n".join(gate_model(cell)) + "\n"
    if cell.statetables:
        raise LibertyError(f"{cell.name} is described by a state table, which the models do not take")
    if cell.flops:
        lines, state, inverse = flop_model(cell)
    elif cell.latches:
        lines, state, inverse = latch_model(cell)
    else:
        lines, state, inverse = model_header(cell), None, None
    for pin in cell.outputs():
        if pin.function is None:
            raise LibertyError(f"output {pin.name} of {cell.name} has no function")
        function = pin.function
        if inverse:
            function = re.sub(rf"\b{re.escape(inverse)}\b", f"!{state}", function)
        value = to_verilog(function)
        if pin.three_state:
            value = f"({to_verilog(pin.three_state)}) ? 1'bz : {value}"
        lines.append(f"  assign {pin.name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def black_box_model(cell):
    """A macro whose outputs are unknown, for runs that never read it."""
    lines = model_header(cell)
    for pin in cell.outputs():
        lines.append(f"  assign {pin.name} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
