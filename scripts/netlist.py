# Structural Verilog netlist reader

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")


# A bit is a tuple (name, index), with index None for a scalar net. Constants are the bits
# ("1'b0", None), ("1'b1", None), ("1'bx", None) and ("1'bz", None).
def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [("1'b1" if text != "0" else "1'b0", None)] if text.isdigit() and int(text) < 2 else None
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        value = int(digits)
        bits = ["1" if value >> shift & 1 else "0" for shift in range(width - 1, -1, -1)]
        return [(f"1'b{bit}", None) for bit in bits]
    size = {"b": 1, "o": 3, "h": 4}[base]
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "x" else "z"] * size)
        else:
            bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{size}b"))
    bits = bits[-width:] if len(bits) >= width else [bits[0] if bits[0] in "xz" else "0"] * (width - len(bits)) + bits
    return [(f"1'b{bit}", None) for bit in bits]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        # Pin name to its bits, most significant first
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def range_bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [(name, None)]
        first, last = self.ranges[name]
        step = -1 if first >= last else 1
        return [(name, index) for index in range(first, last + step, step)]

    def port_bits(self, name):
        return self.range_bits(name)

    def index(self, pin_direction):
        """Map each bit to the input pins that it reaches.

        pin_direction(instance, pin) gives 'input', 'output' or None.
        """
        aliases = {}

        def root(bit):
            while bit in aliases:
                bit = aliases[bit]
            return bit

        for left, right in self.assigns:
            for target, source in zip(left, right):
                target, source = root(target), root(source)
                if target != source:
                    aliases[target] = source
        self.alias = root
        loads = {}
        for instance in self.instances:
            for pin, bits in instance.connections.items():
                direction = pin_direction(instance, pin)
                if direction is None:
                    raise NetlistError(f"{self.name}: {instance.master} {instance.name} has no pin {pin}")
                if direction != "input":
                    continue
                for position, bit in enumerate(bits):
                    loads.setdefault(root(bit), []).append((instance, pin, position))
        self.loads = loads


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        found = []
        position = 0
        while position < len(tokens):
            if tokens[position] in ("module", "macromodule"):
                module, position = self.parse_module(tokens, position + 1, path)
                if module.name in self.modules:
                    raise NetlistError(f"{path}: module {module.name} is defined twice")
                self.modules[module.name] = module
                found.append(module.name)
            elif tokens[position] == "`":
                position += 1
            else:
                raise NetlistError(f"{path}: unexpected '{tokens[position]}' outside a module")
        if not found:
            raise NetlistError(f"{path}: no module")
        return found

    def parse_module(self, tokens, position, path):
        module = Module(name_of(tokens[position]))
        position += 1
        statements = []
        start = position
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("(", "{", "["):
                depth += 1
            elif token in (")", "}", "]"):
                depth -= 1
            elif token == ";" and depth == 0:
                statements.append(tokens[start:position])
                start = position + 1
            position += 1
        else:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
        if start != position:
            raise NetlistError(f"{path}: module {module.name} ends in an unfinished statement")

        # Ports, declarations and assignments first, so that instances see every width
        pending = []
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if statement is statements[0] and head == "(":
                module.ports = [name_of(token) for token in statement[1:-1] if token != ","]
            elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(module, statement, path)
            elif head == "assign":
                pending.append(("assign", statement))
            elif head in ("parameter", "localparam", "timescale"):
                continue
            else:
                pending.append(("instance", statement))
        for kind, statement in pending:
            if kind == "assign":
                self.assign(module, statement, path)
            else:
                self.instance(module, statement, path)
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{path}: port {port} of {module.name} has no direction")
        return module, position + 1

    def declare(self, module, statement, path):
        kind = statement[0]
        position = 1
        width = None
        if statement[position:position + 1] == ["wire"] or statement[position:position + 1] == ["reg"]:
            position += 1
        if position < len(statement) and statement[position] == "[":
            try:
                close = statement.index("]", position)
                first, last = int(statement[position + 1]), int(statement[position + 3])
            except (ValueError, IndexError):
                raise NetlistError(f"{path}: cannot read the range in '{' '.join(statement)}'")
            width = (first, last)
            position = close + 1
        for token in statement[position:]:
            if token == ",":
                continue
            name = name_of(token)
            module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind

    def expression(self, module, tokens, path):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            constant = constant_bits(token)
            if constant is not None and not token.startswith("\\"):
                if position + 1 < len(tokens) and tokens[position + 1] == "{":
                    raise NetlistError(f"{path}: replication in {module.name} is not read")
                bits.extend(constant)
                position += 1
                continue
            name = name_of(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                try:
                    close = tokens.index("]", position + 1)
                    inside = tokens[position + 2:close]
                    if len(inside) == 1:
                        bits.append((name, int(inside[0])))
                    elif len(inside) == 3 and inside[1] == ":":
                        first, last = int(inside[0]), int(inside[2])
                        step = -1 if first >= last else 1
                        bits.extend((name, index) for index in range(first, last + step, step))
                    else:
                        raise ValueError
                except ValueError:
                    raise NetlistError(f"{path}: cannot read the select of {name} in {module.name}")
                position = close + 1
            else:
                if name not in module.ranges and not re.match(r"[A-Za-z_\\]", token):
                    raise NetlistError(f"{path}: cannot read '{token}' in {module.name}")
                bits.extend(module.range_bits(name))
                position += 1
        return bits

    def assign(self, module, statement, path):
        if "=" not in statement:
            raise NetlistError(f"{path}: assignment without '=' in {module.name}")
        split = statement.index("=")
        left = self.expression(module, statement[1:split], path)
        right = self.expression(module, statement[split + 1:], path)
        if len(left) != len(right):
            raise NetlistError(f"{path}: assignment of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.append((left, right))

    def instance(self, module, statement, path):
        master = name_of(statement[0])
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = name_of(statement[position])
        if statement[position + 1] != "(" or statement[-1] != ")":
            raise NetlistError(f"{path}: cannot read the instance {name} of {master} in {module.name}")
        body = statement[position + 2:-1]
        connections = {}
        cursor = 0
        while cursor < len(body):
            if body[cursor] == ",":
                cursor += 1
                continue
            if body[cursor] != ".":
                raise NetlistError(f"{path}: {name} in {module.name} is connected by order, which is not read")
            pin = name_of(body[cursor + 1])
            if body[cursor + 2] != "(":
                raise NetlistError(f"{path}: pin {pin} of {name} has no bracket")
            depth = 0
            end = cursor + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = self.expression(module, body[cursor + 3:end], path)
            cursor = end + 1
        module.instances.append(Instance(master, name, connections))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"
