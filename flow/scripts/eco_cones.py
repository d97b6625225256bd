#!/usr/bin/env python3
"""Functional ECO patch: which gates of the patched top's netlist must be copied into the
released top's database, and where they connect.

Synthesis restructures logic far from an RTL change, so the two netlists are matched by function,
not by structure. Both are simulated on the same random patterns, with every register output,
input port and macro output as a named leaf, and each net gets the pattern it carries as its
signature. A sink (register, clock gate or macro input, output port) whose signature differs from
the released one has changed. Walking back from each changed sink, a net whose signature the
released netlist also has is taken from the database through the released gate that drives it;
every other gate is copied. Nets that are almost constant over the patterns (address decodes,
say) are never matched, because many different functions look alike there. A wrong match cannot
pass unseen: sign-off's equivalence check compares the result with the patched netlist.
"""

import argparse
import glob
import hashlib
import gzip
import json
import os
import random
import subprocess
import tempfile
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[{}\[\]:,]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module of a yosys netlist: cells with their pin connections, bit by bit."""

    def __init__(self, path, liberty_outputs):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.outputs_of = liberty_outputs
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                raise SystemExit(f"unsupported assign: {statement[:80]}")
            else:
                self.instance(statement)

    def declare(self, kind, rest):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", rest.strip())
        high, low, name = match.groups()
        name = unescape(name)
        if high is None:
            self.widths[name] = None
        else:
            self.widths[name] = (int(high), int(low))
        if kind in ("input", "output"):
            self.ports[name] = kind

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self, text):
        tokens = TOKEN.findall(text)
        position = 0

        def item():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    result += item()
                position += 1
                return result
            if "'" in token:
                position += 1
                size, value = token.split("'")
                base = value[0]
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
            name = unescape(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                first = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    second = int(tokens[position + 3])
                    position += 5
                    step = -1 if first >= second else 1
                    return [f"{name}[{i}]" for i in range(first, second + step, step)]
                position += 3
                return [f"{name}[{first}]"]
            return self.bits(name)

        result = item()
        if position != len(tokens):
            raise SystemExit(f"unparsed connection: {text[:80]}")
        return result

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.groups()
        name = unescape(name)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
            expression = expression.strip()
            if not expression:
                continue
            nets = self.expression(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.cells[name] = (cell, pins)

    def leaf_name(self, name):
        """Registers keep their names; a clock gate is named after the first register it clocks."""
        cell, pins = self.cells[name]
        if re.match(r"_\d+_$", name) and cell.startswith("DFF"):
            twins = sorted(load[1] for load in self.loads.get(pins["D"], [])
                           if load[0] == "cell" and load[1] != name and not re.match(r"_\d+_$", load[1]))
            return "TWIN:" + twins[0] if twins else name
        if not cell.startswith("ICG"):
            return name
        loads = sorted(load[1] for load in self.loads.get(pins["GCLK"], []) if load[0] == "cell")
        return "ICG:" + (loads[0] if loads else name)

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "input":
                for bit in self.bits(name):
                    self.driver[bit] = ("port", bit, None)
            else:
                for bit in self.bits(name):
                    self.loads[bit].append(("port", bit, None))
        for name, (cell, pins) in self.cells.items():
            outputs = self.outputs_of(cell, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))


def liberty_outputs(cell, pins):
    if cell.startswith(("DFF", "SDF")):
        return {"QN", "Q"} & set(pins)
    if cell.startswith("ICG"):
        return {"GCLK"}
    if cell.startswith("TIEHI"):
        return {"H"}
    if cell.startswith("TIELO"):
        return {"L"}
    if cell == "rxeq_tile":
        return {pin for pin in pins if re.match(
            r"(acc_rsp_\w+|dec_sym|nbr_post_out|nbr_pre_early_out|scan_out)(\[\d+\])?$", pin)}
    if cell.startswith(("HAx", "FAx")):
        return {"CON", "SN"} & set(pins)
    return {"Y"}


def is_sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG")) or cell == "rxeq_tile"


def is_buffer(cell):
    return re.match(r"(BUF|HB)\w*_ASAP7", cell) is not None


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
# a net is matched only if both values occur this often over the patterns
MIN_MINORITY = 64


def read_functions(library_folder):
    """Output functions of every kit cell, as Python expressions of its input pins."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(library_folder, "asap7sc7p5t_*_TT_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                    expression = expression.strip()
                    functions[(cell, pin)] = (compile(expression, f"{cell}/{pin}", "eval"), expression)
    return functions


def leaf_pattern(name):
    return random.Random("eco:" + name).getrandbits(PATTERNS)


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.supports = {}

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def evaluate(self, net):
        if net.startswith("1'b"):
            return (MASK if net[-1] == "1" else 0), []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return leaf_pattern("U:" + net), []
        if driver[0] == "port":
            return leaf_pattern("P:" + driver[1]), []
        _, name, pin = driver
        cell, pins = self.netlist.cells[name]
        if cell.startswith("TIEHI"):
            return MASK, []
        if cell.startswith("TIELO"):
            return 0, []
        if is_sequential(cell):
            return leaf_pattern(f"R:{self.netlist.leaf_name(name)}:{pin}"), []
        function = self.functions.get((cell, pin))
        if function is None:
            raise SystemExit(f"no function for {cell}/{pin}")
        values = {}
        missing = []
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            if input_net in self.memo:
                values[input_pin] = self.memo[input_net]
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        return eval(function[0], {}, values) & MASK, []

    def leaf(self, net):
        """The leaf name of a net that ends a cone, else None."""
        if net.startswith("1'b"):
            return "C" + net[-1]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "U:" + net
        if driver[0] == "port":
            return "P:" + driver[1]
        _, name, pin = driver
        cell, _ = self.netlist.cells[name]
        if cell.startswith("TIEHI"):
            return "C1"
        if cell.startswith("TIELO"):
            return "C0"
        if is_sequential(cell):
            return f"R:{self.netlist.leaf_name(name)}:{pin}"
        return None

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf[0] == "C" else frozenset([leaf])
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            inputs = [n for p, n in self.netlist.cells[name][1].items() if p != pin]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def verilog(self, net, prefix, leaves, lines):
        """Assigns that compute a net from its leaves; returns the net's expression."""
        done = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf in ("C0", "C1"):
                    done[current] = "1'b" + leaf[1]
                else:
                    done[current] = leaves.setdefault(leaf, f"leaf_{len(leaves)}")
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p != pin}
            missing = [n for n in inputs.values() if n not in done]
            if missing:
                stack.extend(missing)
                continue
            wire = f"{prefix}_{len(done)}"
            expression = self.functions[(cell, pin)][1]
            expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: done[inputs[m.group(1)]], expression)
            lines.append(f"  wire {wire} = {expression};")
            done[current] = wire
            stack.pop()
        return done[net]


def prove_equal(old_sim, new_sim, pairs, jobs=8):
    """For each (new net, old net, inverted) pair, whether yosys's SAT solver proves the new net equal
    to the old one, or to its complement where inverted is set."""
    if not pairs:
        return []
    chunks = [list(range(len(pairs)))[part::jobs] for part in range(jobs)]
    verdicts = [None] * len(pairs)
    with tempfile.TemporaryDirectory() as folder:
        running = []
        for part, indices in enumerate(chunks):
            if not indices:
                continue
            text = []
            for index in indices:
                new_net, old_net, inverted = pairs[index]
                leaves = {}
                lines = []
                old_out = old_sim.verilog(old_net, "o", leaves, lines)
                new_out = new_sim.verilog(new_net, "n", leaves, lines)
                ports = ", ".join(["differ"] + list(leaves.values()))
                text.append(f"module pair_{index}({ports});")
                text.append("  output differ;")
                for name in leaves.values():
                    text.append(f"  input {name};")
                text += lines
                text.append(f"  assign differ = {'~' if inverted else ''}({old_out} ^ {new_out});")
                text.append("endmodule")
            source = os.path.join(folder, f"pairs_{part}.v")
            with open(source, "w") as handle:
                handle.write("\n".join(text) + "\n")
            script = os.path.join(folder, f"prove_{part}.ys")
            with open(script, "w") as handle:
                handle.write(f"read_verilog {source}\n")
                for index in indices:
                    handle.write(f"sat -prove differ 0 pair_{index}\n")
            log = os.path.join(folder, f"log_{part}")
            process = subprocess.Popen(["yosys", "-q", "-s", script, "-l", log],
                                       stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
            running.append((process, indices, log))
        for process, indices, log in running:
            _, error = process.communicate()
            if process.returncode != 0:
                raise SystemExit("yosys failed on the equivalence proofs: " + error[-2000:])
            found = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", open(log).read())
            if len(found) != len(indices):
                raise SystemExit(f"{len(found)} proof verdicts for {len(indices)} pairs")
            for index, verdict in zip(indices, found):
                verdicts[index] = "SUCCESS" in verdict
    return verdicts


class Structure:
    """A hash of each net's cone structure; buffers count as wires. Equal hashes mean equal logic."""

    def __init__(self, simulator):
        self.simulator = simulator
        self.netlist = simulator.netlist
        self.memo = {}

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.simulator.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[name]
            if is_buffer(cell):
                inputs = {"A": pins["A"]}
            else:
                inputs = {p: n for p, n in pins.items() if p != pin}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if is_buffer(cell):
                self.memo[current] = self.memo[pins["A"]]
            else:
                key = repr((cell.split("_ASAP7")[0], pin, sorted((p, self.memo[n]) for p, n in inputs.items())))
                self.memo[current] = "G" + hashlib.sha1(key.encode()).hexdigest()[:24]
            stack.pop()
        return self.memo[net]


def balanced(signature):
    ones = bin(signature).count("1")
    return min(ones, PATTERNS - ones) >= MIN_MINORITY


def sinks(netlist):
    """Every input pin of a register, clock gate or macro, and every output port bit."""
    result = {}
    for name, (cell, pins) in netlist.cells.items():
        if not is_sequential(cell):
            continue
        outputs = liberty_outputs(cell, pins)
        for pin, net in pins.items():
            if pin not in outputs:
                result[(netlist.leaf_name(name), pin)] = (name, net)
    for name, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.bits(name):
                result[("port", bit)] = ("port", bit)
    return result


def braced(value):
    return "{" + str(value) + "}"


def write_tcl(path, patch):
    with open(path, "w") as handle:
        handle.write("# written by eco_cones.py\n")
        handle.write("set eco_sources {\n")
        for net, (kind, name, pin) in patch["sources"].items():
            handle.write(f"  {braced(net)} {{{kind} {braced(name)} {braced(pin or '')}}}\n")
        handle.write("}\nset eco_copied {\n")
        for name, gate in patch["copied"].items():
            pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(gate["pins"].items()))
            handle.write(f"  {braced(name)} {gate['cell']} {{{pins}}}\n")
        handle.write("}\nset eco_sinks {\n")
        for sink in patch["changed_sinks"]:
            handle.write(f"  {braced(sink['inst'])} {sink['pin']} {braced(sink['net'])}\n")
        handle.write("}\nset eco_new_registers {\n")
        for name, register in patch["new_registers"].items():
            handle.write(f"  {braced(name)} {register['cell']}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released top's synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched top's synthesized netlist")
    parser.add_argument("--libraries", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--database-cells", help="names of the cells that the released database has")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--tcl", required=True, help="the same as Tcl variables, for eco_patch.tcl")
    args = parser.parse_args()

    old = Netlist(args.released, liberty_outputs)
    new = Netlist(args.patched, liberty_outputs)
    for netlist in (old, new):
        netlist.connect()
    functions = read_functions(args.libraries)
    old_hash = Simulator(old, functions)
    new_hash = Simulator(new, functions)

    database = None
    if args.database_cells:
        database = set(line.strip() for line in open(args.database_cells) if line.strip())

    # released nets by signature: buffers skipped, and only drivers that the database still has
    by_signature = defaultdict(list)
    for net, driver in old.driver.items():
        if driver[0] == "cell":
            if is_buffer(old.cells[driver[1]][0]):
                continue
            if database is not None and driver[1] not in database:
                continue
        by_signature[old_hash(net)].append((net, False))
        by_signature[old_hash(net) ^ MASK].append((net, True))

    # A sink whose signature is unchanged is proved unchanged too.
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    old_structure = Structure(old_hash)
    new_structure = Structure(new_hash)
    changed = {}
    same = []
    for sink, (name, net) in sorted(new_sinks.items()):
        released = old_sinks[sink][0] if sink in old_sinks else name
        if sink not in old_sinks or new_hash(net) != old_hash(old_sinks[sink][1]):
            changed[(released, sink[1])] = net
        elif new_structure(net) != old_structure(old_sinks[sink][1]):
            same.append((sink, released, net, old_sinks[sink][1]))
    verdicts = prove_equal(old_hash, new_hash, [(net, old_net, False) for _, _, net, old_net in same])
    for (sink, released, net, _), equal in zip(same, verdicts):
        if not equal:
            changed[(released, sink[1])] = net
    print(f"eco_cones: {len(same)} restructured sinks with unchanged signatures, {verdicts.count(False)} of them changed")
    removed_sinks = sorted(f"{a}/{b}" for a, b in old_sinks if (a, b) not in new_sinks)

    released_name = {old.leaf_name(name): name for name, (cell, _) in old.cells.items() if is_sequential(cell)}

    # gates to copy: the fan-in of changed sinks down to nets the database has, each match proved
    refuted = set()
    proven = set()
    while True:
        copied = {}
        sources = {}
        matches = set()

        def visit(net):
            if net.startswith("1'b"):
                sources[net] = ("const", net[-1], None)
                return
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"patched net {net} has no driver")
            if driver[0] == "port":
                sources[net] = ("port", driver[1], None)
                return
            name, pin = driver[1], driver[2]
            cell, pins = new.cells[name]
            if is_sequential(cell):
                sources[net] = ("cell", released_name.get(new.leaf_name(name), name), pin)
                return
            if cell.startswith("TIE"):
                sources[net] = ("const", "1" if "HI" in cell else "0", None)
                return
            if is_buffer(cell):
                visit(pins["A"])
                sources[net] = sources[pins["A"]]
                return
            candidates = sorted(by_signature.get(new_hash(net), []), key=lambda item: item[1])
            for old_net, inverted in candidates:
                if (net, old_net, inverted) in refuted or old_hash.support(old_net) != new_hash.support(net):
                    continue
                kind, driver_name, driver_pin = old.driver[old_net]
                if kind == "port":
                    driver_pin = None
                sources[net] = (("inverted_" if inverted else "") + ("released" if kind == "cell" else "port"),
                                driver_name, driver_pin)
                matches.add((net, old_net, inverted))
                return
            sources[net] = ("copied", name, pin)
            if name in copied:
                return
            copied[name] = (cell, pins)
            for input_pin, input_net in pins.items():
                if input_pin != pin and input_net not in sources:
                    visit(input_net)

        for sink, net in changed.items():
            if net not in sources:
                visit(net)

        unproven = sorted(matches - proven)
        verdicts = prove_equal(old_hash, new_hash, unproven)
        for pair, equal in zip(unproven, verdicts):
            (proven if equal else refuted).add(pair)
        print(f"eco_cones: {len(copied)} gates to copy, {len(matches)} matches, "
              f"{verdicts.count(False)} of {len(unproven)} new ones refuted")
        if all(verdicts):
            break

    new_leaves = {new.leaf_name(name) for name, (cell, _) in new.cells.items() if is_sequential(cell)}
    new_registers = sorted(name for name, (cell, _) in new.cells.items()
                           if is_sequential(cell) and new.leaf_name(name) not in released_name)
    dropped_registers = sorted(name for leaf, name in released_name.items() if leaf not in new_leaves)

    patch = {
        "copied": {name: {"cell": cell, "pins": pins} for name, (cell, pins) in sorted(copied.items())},
        "sources": {net: list(source) for net, source in sorted(sources.items())},
        "changed_sinks": [{"inst": a, "pin": b, "net": n} for (a, b), n in sorted(changed.items())],
        "new_registers": {name: {"cell": new.cells[name][0], "pins": new.cells[name][1]} for name in new_registers},
        "dropped_registers": dropped_registers,
        "removed_sinks": removed_sinks,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    write_tcl(args.tcl, patch)
    print(f"eco_cones: {len(changed)} changed sinks, {len(copied)} gates to copy, "
          f"{len(new_registers)} new registers, {len(dropped_registers)} registers gone")
    for (a, b), n in sorted(changed.items()):
        print(f"  changed sink {a}/{b}")


if __name__ == "__main__":
    main()
