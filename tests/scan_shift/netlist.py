# Structural Verilog netlists as OpenROAD writes them

import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "escaped":
            tokens.append(("name", match.group(0)))
        else:
            tokens.append((kind, match.group(0)))
    return tokens


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first, as '0', '1' or 'x'."""
    if "'" not in text:
        value = int(text)
        return [str(int(bit)) for bit in format(value, "032b")]
    width, literal = text.split("'")
    literal = literal.lstrip("sS")
    radix = literal[0].lower()
    digits = literal[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if radix == "b":
        bits = list(digits)
    elif radix == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif radix == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["x" if bit in "xz?" else bit for bit in bits]
    bits = (["0"] * width + bits)[-width:]
    return ["'" + bit for bit in bits]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.directions[name] == direction:
                result += self.bits(name)
        return result


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise ValueError(f"expected 'module', found '{self.peek()}'")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        direction = self.take()
        declared_range = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            declared_range = (msb, lsb)
        while True:
            name = self.take()
            if declared_range is not None:
                module.ranges[name] = declared_range
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.take() == ";":
                return

    def expression(self, module):
        """Bits of an expression, most significant first; None marks an open connection."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "number":
            return constant_bits(token)
        name = token
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise ValueError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {cell} in {module.name}")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.connections[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    with open(path) as stream:
        return Parser(tokenize(stream.read())).modules()


def net_text(bit):
    if bit is None:
        return ""
    if bit.startswith("'"):
        return "1'b" + bit[1:]
    if bit.startswith("\\"):
        return bit + " "
    return bit


def write_modules(modules, keep, path):
    """Write each module with only its kept instances and assigns, keep[module] holding
    ("instance", name) and ("assign", net) entries. A net whose driver is not kept is left
    undriven."""

    # Each submodule input gets a buffer of its own. Icarus joins a net with every net it
    # reaches through ports, and its compile time grows with the square of such a net's fanout
    # (an unbuffered clock into 16 tiles takes minutes).
    def isolated(instance, pin, bits, submodule):
        if submodule is None or submodule.directions[pin] != "input":
            return bits
        result = []
        for index, bit in enumerate(bits):
            if bit is None or bit.startswith("'"):
                result.append(bit)
                continue
            name = "\\isolated/" + instance.name.lstrip("\\") + f"/{pin}[{index}]"
            lines.append(f"    wire {net_text(name)};")
            lines.append(f"    buf ({net_text(name)}, {net_text(bit)});")
            result.append(name)
        return result

    lines = []
    for module in modules.values():
        kept_names = keep.get(module.name, set())
        kept = [instance for instance in module.instances if ("instance", instance.name) in kept_names]
        assigns = [(left, right) for left, right in module.assigns if ("assign", left) in kept_names]
        lines.append(f"module {module.name} ({', '.join(module.port_order)});")
        ports = set()
        for name in module.port_order:
            declared = f" [{module.ranges[name][0]}:{module.ranges[name][1]}]" if name in module.ranges else ""
            lines.append(f"    {module.directions[name]}{declared} {net_text(name)};")
            ports.update(module.bits(name))

        used = set()
        for instance in kept:
            for bits in instance.connections.values():
                used.update(bit for bit in bits if bit is not None)
        for left, right in assigns:
            used.update((left, right))
        declared = set()
        for bit in sorted(used):
            if bit in ports or bit.startswith("'"):
                continue
            base = bit.split("[")[0] if not bit.startswith("\\") else bit
            if base in module.ranges:
                if base not in declared:
                    msb, lsb = module.ranges[base]
                    lines.append(f"    wire [{msb}:{lsb}] {base};")
                    declared.add(base)
            else:
                lines.append(f"    wire {net_text(bit)};")

        for left, right in assigns:
            lines.append(f"    assign {net_text(left)} = {net_text(right)};")
        for instance in kept:
            connections = []
            for pin, bits in instance.connections.items():
                bits = isolated(instance, pin, bits, modules.get(instance.cell))
                if len(bits) == 1:
                    text = net_text(bits[0])
                else:
                    text = "{" + ", ".join(net_text(bit) or "1'bz" for bit in bits) + "}"
                connections.append(f".{pin}({text})")
            lines.append(f"    {instance.cell} {net_text(instance.name)} ({', '.join(connections)});")
        lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
