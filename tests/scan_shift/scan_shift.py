#!/usr/bin/env python3
# Scan shift of one level's gate-level netlist, with its chains traced from the netlist

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cells import read_cells, write_models  # noqa: E402
from netlist import read_netlist, write_modules  # noqa: E402

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_RESULTS = os.path.join(PROJECT, "build", "flow")
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")

# Bits shifted beyond the longest chain. Any wrong length or polarity would have to match this
# many random bits by chance.
MARGIN = 100
MINIMUM_OVERLAP = 64
MAXIMUM_FAULTS = 20


class TraceError(Exception):
    pass


class View:
    """Drivers of every net of one module, with pin directions from Liberty or the submodule."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.drivers = {}
        for bit in module.port_bits("input"):
            self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
        for instance in module.instances:
            instance.pins = self.pin_bits(instance)
            for pin, net in instance.pins.items():
                if net is not None and self.direction(instance, pin) == "output":
                    if net in self.drivers and not net.startswith("'"):
                        raise TraceError(f"{module.name}: net {net} has two drivers")
                    self.drivers[net] = ("pin", instance, pin)

    def pin_bits(self, instance):
        pins = {}
        submodule = self.modules.get(instance.cell)
        for pin, bits in instance.connections.items():
            if submodule is not None:
                names = submodule.bits(pin)
                if bits and len(bits) != len(names):
                    raise TraceError(f"{instance.name}.{pin}: {len(bits)} bits on a {len(names)}-bit port")
                for index, name in enumerate(names):
                    pins[name] = bits[index] if bits else None
            else:
                if len(bits) > 1:
                    raise TraceError(f"{instance.name}.{pin}: {len(bits)} bits on a cell pin")
                pins[pin] = bits[0] if bits else None
        return pins

    def direction(self, instance, pin):
        submodule = self.modules.get(instance.cell)
        if submodule is not None:
            return submodule.directions[pin.split("[")[0]]
        cell = self.cells.get(instance.cell)
        if cell is None:
            raise TraceError(f"no Liberty cell or netlist module for {instance.cell} ({instance.name})")
        if pin not in cell.directions:
            raise TraceError(f"{instance.cell} has no pin {pin} ({instance.name})")
        return cell.directions[pin]

    def follow(self, net):
        """Walk back through buffers, inverters and assigns to the first other driver."""
        inversions = 0
        seen = set()
        while True:
            if net is None:
                return ("open", None), inversions
            if net.startswith("'"):
                return ("const", net[1:]), inversions
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            cell = self.cells.get(instance.cell)
            kind = cell.unary(pin) if cell is not None and cell.flop is None and not cell.gate_style else None
            if kind == "buffer" or kind == "inverter":
                inversions += kind == "inverter"
                net = instance.pins.get(cell.unary_input(pin))
                continue
            return driver, inversions

    def clock_root(self, net):
        """Input port bit that clocks a net, through buffers and clock gates."""
        inversions = 0
        for _ in range(1000):
            end, passed = self.follow(net)
            inversions += passed
            if end[0] == "port":
                if inversions % 2:
                    raise TraceError(f"inverted clock from {end[1]}")
                return end[1]
            if end[0] == "pin":
                instance, pin = end[1], end[2]
                cell = self.cells.get(instance.cell)
                if cell is not None and cell.gate_style and pin == cell.gate_pin("clock_gate_out_pin"):
                    net = instance.pins.get(cell.gate_pin("clock_gate_clock_pin"))
                    continue
                if instance.cell in self.modules:
                    raise TraceError(f"clock from submodule pin {instance.name}/{pin}")
                raise TraceError(f"clock through {instance.cell} {instance.name}/{pin}")
            raise TraceError(f"clock ends at {describe(end)}")
        raise TraceError("clock path too deep")


def describe(end):
    kind = end[0]
    if kind == "port":
        return f"port {end[1]}"
    if kind == "const":
        return f"constant {end[1]}"
    if kind == "open":
        return f"undriven net {end[1]}" if end[1] else "an open pin"
    if kind == "loop":
        return f"a loop at {end[1]}"
    return f"{end[1].cell} {end[1].name}/{end[2]}"


class Segment:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.through = []
        self.start = None


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}
        self.port_segments = {}
        self.visited_flops = {}
        self.visited_pins = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self.modules[name], self.cells, self.modules)
            self.visited_flops[name] = set()
            self.visited_pins[name] = set()
        return self.views[name]

    def trace(self, module_name, net, where):
        """Chain ending at a net, back to an input port of the module."""
        view = self.view(module_name)
        segment = Segment()
        while True:
            end, inversions = view.follow(net)
            segment.inversions += inversions
            if end[0] == "port":
                segment.start = end[1]
                return segment
            if end[0] != "pin":
                stop = f"SI of {segment.flops[-1]}" if segment.flops else where
                raise TraceError(f"{stop} is driven by {describe(end)}")
            instance, pin = end[1], end[2]

            if instance.cell in self.modules:
                key = (instance.name, pin)
                if key in self.visited_pins[module_name]:
                    raise TraceError(f"{instance.name}/{pin} is on another chain")
                self.visited_pins[module_name].add(key)
                try:
                    inner = self.port_segment(instance.cell, pin)
                except TraceError as error:
                    raise TraceError(f"in {instance.name}, {error}") from None
                segment.flops += [f"{instance.name}/{name}" for name in inner.flops]
                segment.inversions += inner.inversions
                for clock in inner.clocks:
                    segment.clocks.add(view.clock_root(instance.pins.get(clock)))
                segment.through.append(f"{instance.name} {inner.start}..{pin}")
                net = instance.pins.get(inner.start)
                continue

            cell = self.cells[instance.cell]
            if not cell.is_scan_flop:
                raise TraceError(f"chain passes through {instance.cell} {instance.name}/{pin}")
            if instance.name in self.visited_flops[module_name]:
                raise TraceError(f"{instance.name} is reached twice")
            inverting = cell.shift_inversion(pin)
            if inverting is None:
                raise TraceError(f"{instance.cell}/{pin} does not follow SI in shift")
            self.visited_flops[module_name].add(instance.name)
            segment.flops.append(instance.name)
            segment.inversions += inverting
            segment.clocks.add(view.clock_root(instance.pins.get(cell.flop["clock"])))
            net = instance.pins.get("SI")

    def port_segment(self, module_name, port):
        # A failed trace is kept too, because its flops are already marked as visited.
        key = (module_name, port)
        if key not in self.port_segments:
            try:
                self.port_segments[key] = self.trace(module_name, port, port)
            except TraceError as error:
                self.port_segments[key] = error
        if isinstance(self.port_segments[key], TraceError):
            raise self.port_segments[key]
        return self.port_segments[key]

    def structure_faults(self, module_name):
        """Non-scan storage, scan enables not from scan_en, and flops or submodule chains off every chain."""
        view = self.view(module_name)
        module = view.module
        faults = []
        if "scan_en" not in module.directions:
            faults.append(f"{module_name} has no scan_en port")

        def check_enable(instance, pin):
            end, inversions = view.follow(instance.pins.get(pin))
            if end != ("port", "scan_en") or inversions % 2:
                polarity = " inverted" if inversions % 2 else ""
                faults.append(f"{instance.name}/{pin} is driven by{polarity} {describe(end)}, not scan_en")

        for instance in module.instances:
            if instance.cell in self.modules:
                check_enable(instance, "scan_en")
                submodule = self.modules[instance.cell]
                for port in submodule.port_bits("output"):
                    if port.startswith("scan_out") and (instance.name, port) not in self.visited_pins[module_name]:
                        faults.append(f"{instance.name}/{port} is on no chain")
                continue
            cell = self.cells[instance.cell]
            if cell.gate_style:
                check_enable(instance, cell.gate_pin("clock_gate_test_pin"))
            elif cell.is_scan_flop:
                check_enable(instance, "SE")
                if instance.name not in self.visited_flops[module_name]:
                    faults.append(f"{instance.name} is on no chain")
            elif cell.flop is not None or cell.latch:
                faults.append(f"{instance.name} ({instance.cell}) is storage without scan")
        return faults


class ShiftCone:
    """Cells that the shift path depends on. The logic behind scan flop D pins and clock gate
    enables is left out, so those pins float (X), because with scan_en high neither may change
    what a chain shifts."""

    def __init__(self, tracer):
        self.tracer = tracer
        self.keep = {}
        self.port_inputs = {}

    def walk(self, module_name, nets):
        """Keep every driver behind the nets and return the input ports reached."""
        view = self.tracer.view(module_name)
        keep = self.keep.setdefault(module_name, set())
        inputs = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.startswith("'") or net in seen:
                continue
            seen.add(net)
            driver = view.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                inputs.add(driver[1])
                continue
            if driver[0] == "assign":
                keep.add(("assign", net))
                stack.append(driver[1])
                continue

            instance, pin = driver[1], driver[2]
            keep.add(("instance", instance.name))
            if instance.cell in self.tracer.modules:
                for port in self.inputs_of(instance.cell, pin):
                    stack.append(instance.pins.get(port))
                continue
            cell = self.tracer.cells[instance.cell]
            cut = set()
            if cell.is_scan_flop:
                cut.add("D")
            if cell.gate_style:
                cut.add(cell.gate_pin("clock_gate_enable_pin"))
            stack += [instance.pins.get(name) for name in cell.inputs if name not in cut]
        return inputs

    def inputs_of(self, module_name, port):
        key = (module_name, port)
        if key not in self.port_inputs:
            self.port_inputs[key] = self.walk(module_name, [port])
        return self.port_inputs[key]


def trace_level(tracer, level):
    """Chain table of the top module, and the structure faults of every module in it."""
    module = tracer.modules[level]
    chains = []
    for port in module.port_bits("output"):
        if not port.startswith("scan_out["):
            continue
        index = int(port[len("scan_out["):-1])
        chain = {"index": index, "error": None, "segment": None}
        try:
            segment = tracer.trace(level, port, port)
            expected = f"scan_in[{index}]"
            if segment.start != expected:
                raise TraceError(f"starts at {segment.start}, not {expected}")
            if len(segment.clocks) != 1:
                raise TraceError(f"flops on clocks {sorted(segment.clocks) or 'none'}")
            chain["segment"] = segment
        except TraceError as error:
            chain["error"] = str(error)
        chains.append(chain)
    chains.sort(key=lambda chain: chain["index"])

    faults = []
    for submodule in sorted(tracer.views):
        if submodule == level:
            continue
        for port in tracer.modules[submodule].port_bits("output"):
            if port.startswith("scan_out"):
                try:
                    tracer.port_segment(submodule, port)
                except TraceError as error:
                    faults.append(f"{submodule} {port}: {error}")
    for name in sorted(tracer.views):
        faults += [f"{name}: {fault}" for fault in tracer.structure_faults(name)]
    return chains, faults


def simulate(level, netlists, cells, modules, out, cycles, seed):
    models = os.path.join(out, "cells.v")
    write_models(cells, models)
    width = len(modules[level].bits("scan_out"))
    binary = os.path.join(out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
               f"-DDESIGN={level}", f"-DSCAN_WIDTH={width}"]
    if "hclk" in modules[level].directions:
        command.append("-DBUS_CLOCK")
    command += [TESTBENCH, models] + netlists
    with open(os.path.join(out, "compile.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise RuntimeError(f"iverilog failed, see {out}/compile.log")
    trace = os.path.join(out, "shift.txt")
    with open(os.path.join(out, "simulate.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", binary, f"+cycles={cycles}", f"+seed={seed}", f"+log={trace}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise RuntimeError(f"vvp failed, see {out}/simulate.log")

    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    with open(trace) as stream:
        for line in stream:
            applied, seen = line.split()
            for chain in range(width):
                inputs[chain].append(applied[width - 1 - chain])
                outputs[chain].append(seen[width - 1 - chain].lower())
    if len(inputs[0]) != cycles:
        raise RuntimeError(f"simulation wrote {len(inputs[0])} of {cycles} cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def observed_shift(inputs, outputs):
    """Smallest delay and polarity with which scan_out repeats scan_in, or None."""
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(0, len(inputs) - MINIMUM_OVERLAP + 1):
        tail = outputs[delay:]
        if tail == inputs[:len(tail)]:
            return delay, False
        if tail == inverted[:len(tail)]:
            return delay, True
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift run of one level's gate-level netlist.")
    parser.add_argument("--level", required=True, choices=["rxeq_tile", "rxeq_top"])
    parser.add_argument("--tile-netlist", help="build/flow/$TILE_LEVEL/results/6_final.v by default")
    parser.add_argument("--top-netlist", help="build/flow/$TOP_LEVEL/results/6_final.v by default")
    parser.add_argument("--out", help="scratch folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cone", action="store_true",
                        help="simulate only the cells that the shift path depends on")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    for name, variable in (("tile_netlist", "TILE_LEVEL"), ("top_netlist", "TOP_LEVEL")):
        if getattr(arguments, name) is None and (name == "tile_netlist" or arguments.level == "rxeq_top"):
            if not os.environ.get(variable):
                print(f"SCAN-SHIFT FAIL {arguments.level}: no --{name.replace('_', '-')} and {variable} is not set")
                return 2
            setattr(arguments, name, os.path.join(FLOW_RESULTS, os.environ[variable], "results", "6_final.v"))

    out = arguments.out or os.path.join(PROJECT, "build", "scan_shift", arguments.level)
    os.makedirs(out, exist_ok=True)
    netlists = [arguments.tile_netlist]
    if arguments.level == "rxeq_top":
        netlists = [arguments.top_netlist, arguments.tile_netlist]
    for path in netlists:
        if not os.path.isfile(path):
            print(f"SCAN-SHIFT FAIL {arguments.level}: missing netlist {path}")
            return 2

    # netlists and cells
    started = time.time()
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if arguments.level not in modules:
        print(f"SCAN-SHIFT FAIL {arguments.level}: module {arguments.level} is not in {' '.join(netlists)}")
        return 2
    used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    cells = read_cells(arguments.flow_home, used)
    missing = sorted(used - set(cells))
    if missing:
        print(f"SCAN-SHIFT FAIL {arguments.level}: no Liberty cell for {' '.join(missing)}")
        return 2

    # chains from the netlist
    tracer = Tracer(modules, cells)
    try:
        chains, faults = trace_level(tracer, arguments.level)
    except TraceError as error:
        print(f"SCAN-SHIFT FAIL {arguments.level}: {error}")
        return 1
    traced = time.time()
    if not chains:
        print(f"SCAN-SHIFT FAIL {arguments.level}: no scan_out ports")
        return 1
    lengths = [len(chain["segment"].flops) for chain in chains if chain["segment"]]
    own_flops = sum(cells[instance.cell].is_scan_flop for instance in modules[arguments.level].instances
                    if instance.cell in cells)
    cycles = (max(lengths) if lengths else own_flops) + MARGIN

    # shift, on the whole netlist or on the shift cone
    simulated_netlists = netlists
    if arguments.cone:
        cone = ShiftCone(tracer)
        cone.walk(arguments.level, [chain_port for chain_port in modules[arguments.level].port_bits("output")
                                    if chain_port.startswith("scan_out[")])
        simulated_netlists = [os.path.join(out, "shift_cone.v")]
        write_modules(modules, cone.keep, simulated_netlists[0])
        kept = sum(len(entries) for entries in cone.keep.values())
        print(f"shift cone: {kept} instances and assigns kept")
    try:
        inputs, outputs = simulate(arguments.level, simulated_netlists, cells, modules, out, cycles,
                                   arguments.seed)
    except RuntimeError as error:
        print(f"SCAN-SHIFT FAIL {arguments.level}: {error}")
        return 1
    simulated = time.time()

    # compare
    lines = [f"{'chain':>5}  {'clock':<9} {'flops':>6}  {'parity':<7} {'simulated':<15} {'result':<6} detail"]
    failures = 0
    for chain in chains:
        index = chain["index"]
        segment = chain["segment"]
        seen = observed_shift(inputs[index], outputs[index])
        seen_text = "no match" if seen is None else f"{seen[0]} {'inverted' if seen[1] else 'same'}"
        detail = chain["error"] or ""
        passed = segment is not None
        if segment is not None:
            length = len(segment.flops)
            inverting = segment.inversions % 2 == 1
            tail = outputs[index][length:]
            unknown = next((offset for offset, bit in enumerate(tail) if bit not in "01"), None)
            expected = inputs[index][:len(tail)]
            if inverting:
                expected = expected.translate(str.maketrans("01", "10"))
            mismatch = next((offset for offset, bit in enumerate(tail) if bit != expected[offset]), None)
            if unknown is not None:
                passed = False
                detail = f"X at scan_out in cycle {length + unknown}, after the flush"
            elif mismatch is not None:
                passed = False
                detail = f"first miss in cycle {length + mismatch}"
            elif seen != (length, inverting):
                passed = False
                detail = "simulated shift differs from the trace"
            elif segment.through:
                detail = "through " + ", ".join(segment.through)
            clock = next(iter(segment.clocks))
            flops = str(length)
            parity = "odd" if inverting else "even"
        else:
            clock = flops = parity = "?"
        failures += not passed
        lines.append(f"{index:>5}  {clock:<9} {flops:>6}  {parity:<7} {seen_text:<15} "
                     f"{'PASS' if passed else 'FAIL':<6} {detail}".rstrip())

    lines.append("")
    for fault in faults[:MAXIMUM_FAULTS]:
        lines.append(f"structure: {fault}")
    if len(faults) > MAXIMUM_FAULTS:
        lines.append(f"structure: {len(faults) - MAXIMUM_FAULTS} more faults")
    lines.append(f"{arguments.level}: {sum(lengths)} flops on chains, "
                 f"{cycles} shift cycles; trace {traced - started:.0f} s, simulation {simulated - traced:.0f} s")
    passed_chains = len(chains) - failures
    lines.append(f"{arguments.level}: {passed_chains} passed, {failures} failed")
    ok = failures == 0 and not faults
    lines.append(f"SCAN-SHIFT {'PASS' if ok else 'FAIL'} {arguments.level}")
    report = "\n".join(lines).replace("\\", "")
    print(report)
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write(report + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
