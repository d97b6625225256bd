# Cell functions from the ASAP7 Liberty files, and simulation models built from them

import glob
import gzip
import os
import re

LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*"

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|(\})')
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')


class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(text, start):
    """Read one group that opens at start and return it with the index after its closing brace."""
    stack = []
    for match in LIBERTY_TOKEN.finditer(text, start):
        if match.group(1):
            group = Group(match.group(1), match.group(2))
            if stack:
                stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            if stack:
                stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        else:
            group = stack.pop()
            if not stack:
                return group, match.end()
    raise ValueError("unterminated Liberty group")


# Boolean functions

def tokenize_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", token):
            raise ValueError(f"unexpected '{token}' in function {text}")
    return tokens


class FunctionParser:
    """Liberty precedence: inversion, then XOR, then AND (also by juxtaposition), then OR."""

    def __init__(self, text):
        self.text = text
        self.tokens = tokenize_function(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing '{self.peek()}' in function {self.text}")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        tree = self.parse_primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_primary(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"missing ')' in function {self.text}")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise ValueError(f"unexpected '{token}' in function {self.text}")
        return ("var", token)


def parse_function(text):
    return FunctionParser(text).parse()


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def to_verilog(tree):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return tree[1]
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


# Cells

class Cell:
    def __init__(self, group):
        self.name = group.argument
        self.directions = {}
        self.functions = {}
        self.pin_attributes = {}
        for pin in group.find("pin"):
            self.directions[pin.argument] = pin.attributes.get("direction", "")
            self.pin_attributes[pin.argument] = pin.attributes
            if "function" in pin.attributes:
                self.functions[pin.argument] = parse_function(pin.attributes["function"])
        self.inputs = [name for name, direction in self.directions.items() if direction == "input"]
        self.outputs = [name for name, direction in self.directions.items() if direction == "output"]

        self.flop = None
        flops = group.find("ff")
        if flops:
            flop = flops[0]
            names = [name.strip() for name in flop.argument.split(",")]
            clock = flop.attributes["clocked_on"].strip()
            edge = "posedge"
            if clock.startswith("!"):
                edge = "negedge"
                clock = clock[1:].strip()
            self.flop = {
                "state": names[0],
                "inverse": names[1] if len(names) > 1 else None,
                "clock": clock,
                "edge": edge,
                "next": parse_function(flop.attributes["next_state"]),
                "asynchronous": [key for key in ("clear", "preset") if key in flop.attributes],
            }

        self.gate_style = group.attributes.get("clock_gating_integrated_cell")
        self.latch = bool(group.find("latch") or group.find("statetable")) and not self.gate_style

    def gate_pin(self, role):
        for name, attributes in self.pin_attributes.items():
            if attributes.get(role) == "true":
                return name
        raise ValueError(f"{self.name}: no pin marked {role}")

    @property
    def is_scan_flop(self):
        return self.flop is not None and "SE" in self.directions and "SI" in self.directions

    def output_states(self, output, inputs):
        """Value of an output after a clock edge for the given input values (flops only)."""
        values = dict(inputs)
        state = evaluate(self.flop["next"], values)
        values[self.flop["state"]] = state
        if self.flop["inverse"]:
            values[self.flop["inverse"]] = 1 - state
        return evaluate(self.functions[output], values)

    def shift_inversion(self, output):
        """True when the output after a shift edge is !SI, False when SI, None when neither."""
        results = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                inputs = {name: 0 for name in self.inputs}
                inputs.update(SE=1, SI=scan_in, D=data)
                results.add((scan_in, self.output_states(output, inputs)))
        if results == {(0, 0), (1, 1)}:
            return False
        if results == {(0, 1), (1, 0)}:
            return True
        return None

    def unary(self, output):
        """For a one-input cell: 'buffer', 'inverter' or 'constant', else None."""
        tree = self.functions.get(output)
        if tree is None:
            return None
        used = variables(tree)
        if not used:
            return "constant"
        if len(used) != 1:
            return None
        name = next(iter(used))
        table = (evaluate(tree, {name: 0}), evaluate(tree, {name: 1}))
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(table, "constant")

    def unary_input(self, output):
        return next(iter(variables(self.functions[output])))

    def constant_value(self, output):
        return evaluate(self.functions[output], {})


def read_cells(flow_home, wanted):
    """Liberty cells for the wanted names, from the typical-corner files of every threshold flavour."""
    wanted = set(wanted)
    cells = {}
    paths = sorted(glob.glob(os.path.join(flow_home, LIBERTY_GLOB)))
    if not paths:
        raise FileNotFoundError(f"no Liberty files under {flow_home}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for header in CELL_HEADER.finditer(text):
            name = header.group(1)
            if name in wanted and name not in cells:
                group, _ = parse_group(text, header.start())
                cells[name] = Cell(group)
        if wanted <= set(cells):
            break
    return cells


# Simulation models

def write_models(cells, path):
    """Models that keep X pessimism: an unknown clock gate enable passes no clock edge."""
    lines = ["// Generated from the ASAP7 Liberty functions for the scan shift run", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        cell = cells[name]
        pins = cell.outputs + cell.inputs
        lines.append(f"module {name} ({', '.join(pins)});")
        for output in cell.outputs:
            lines.append(f"    output {output};")
        for pin in cell.inputs:
            lines.append(f"    input {pin};")

        if cell.gate_style:
            if cell.gate_style != "latch_posedge_precontrol":
                raise ValueError(f"{name}: clock gate style {cell.gate_style} has no model")
            clock = cell.gate_pin("clock_gate_clock_pin")
            enable = cell.gate_pin("clock_gate_enable_pin")
            test = cell.gate_pin("clock_gate_test_pin")
            gated = cell.gate_pin("clock_gate_out_pin")
            lines += [
                "    reg enable_latched;",
                f"    always @({clock} or {enable} or {test})",
                f"        if ({clock} === 1'b0)",
                f"            enable_latched = {enable} | {test};",
                f"    assign {gated} = {clock} & (enable_latched === 1'b1);",
            ]
        elif cell.flop:
            flop = cell.flop
            if flop["asynchronous"]:
                raise ValueError(f"{name}: asynchronous {flop['asynchronous']} has no model")
            lines.append(f"    reg {flop['state']};")

            # An unused inverse state would leave one dangling net a flop, and Icarus takes
            # time quadratic in their number to remove them.
            used = variables(flop["next"]).union(*(variables(cell.functions[output]) for output in cell.outputs))
            if flop["inverse"] in used:
                lines.append(f"    wire {flop['inverse']} = ~{flop['state']};")
            lines.append(f"    always @({flop['edge']} {flop['clock']})")
            lines.append(f"        {flop['state']} <= {to_verilog(flop['next'])};")
            for output in cell.outputs:
                lines.append(f"    assign {output} = {to_verilog(cell.functions[output])};")
        elif cell.latch:
            raise ValueError(f"{name}: latches have no model")
        else:
            for output in cell.outputs:
                if output not in cell.functions:
                    raise ValueError(f"{name}: output {output} has no function")
                lines.append(f"    assign {output} = {to_verilog(cell.functions[output])};")
        lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
