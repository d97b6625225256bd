#!/usr/bin/env python3
"""Writes the bench vectors in tests/cases/ from the reference model."""

import argparse
import functools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxeq_model as model
import top_model as top
from rxeq_model import Tile, TileInputs
from top_model import Event, Params, Top

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# tile vector files

# Field positions of the tile vectors, lsb first
POST_BITS = 8 * (model.NUM_TAPS - 2)
IN_PRE = 5
IN_POST = IN_PRE + 8
IN_THERM = IN_POST + POST_BITS
IN_WDATA = IN_THERM + 90
IN_ADDRESS = IN_WDATA + 16
IN_OP = IN_ADDRESS + 5
IN_OWNER = IN_OP + 2
IN_VALID = IN_OWNER + 1
IN_LMS = IN_VALID + 1
IN_CNT = IN_LMS + 1
IN_RESET = IN_CNT + 1
IN_BITS = IN_RESET + 6

OUT_PRE = 8
OUT_POST = 16
OUT_SYMBOLS = OUT_POST + POST_BITS
OUT_RDATA = OUT_SYMBOLS + 12
OUT_ERROR = OUT_RDATA + 24
OUT_VALID = OUT_ERROR + 1
OUT_COMPARE_RESPONSE = OUT_VALID + 1
OUT_COMPARE_DATA = OUT_COMPARE_RESPONSE + 1
OUT_BITS = OUT_COMPARE_DATA + 1


def encode_tile_input(inputs):
    valid, owner, op, address, data = inputs.request
    word = (inputs.core_reset & 1) << IN_RESET
    word |= (inputs.cnt_enable & 1) << IN_CNT
    word |= (inputs.lms_enable & 1) << IN_LMS
    word |= (valid & 1) << IN_VALID
    word |= (owner & 1) << IN_OWNER
    word |= (op & 3) << IN_OP
    word |= (address & 31) << IN_ADDRESS
    word |= (data & 0xFFFF) << IN_WDATA
    therm = 0
    for phase, bits in enumerate(inputs.therm):
        therm |= (bits & 0x7FFF) << (15 * phase)
    word |= therm << IN_THERM
    word |= model.pack_samples(inputs.post) << IN_POST
    word |= (inputs.pre & 0xFF) << IN_PRE
    return word


def encode_tile_output(tile):
    word = 0
    response = tile.response
    if response is not None:
        valid, error, data = response
        word |= 1 << OUT_COMPARE_RESPONSE
        word |= valid << OUT_VALID
        word |= error << OUT_ERROR
        word |= data << OUT_RDATA
    symbols = tile.dec_sym()
    post = tile.nbr_post_out()
    pre = tile.nbr_pre_out()
    early = tile.nbr_pre_early_out()
    if None not in (symbols, post, pre, early):
        word |= 1 << OUT_COMPARE_DATA
        word |= symbols << OUT_SYMBOLS
        word |= model.pack_samples(post) << OUT_POST
        word |= (pre & 0xFF) << OUT_PRE
        word |= early & 0xFF
    return word


def run_tile(inputs, num_taps=model.NUM_TAPS):
    tile = Tile(num_taps)
    outputs = [encode_tile_output(tile)]
    for cycle_inputs in inputs[:-1]:
        tile.edge(cycle_inputs)
        outputs.append(encode_tile_output(tile))
    return outputs


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_tile_run(name, inputs):
    outputs = run_tile(inputs)
    write_hex(os.path.join(CASES, f"tile_{name}_in.hex"), [encode_tile_input(i) for i in inputs],
              IN_BITS // 4)
    write_hex(os.path.join(CASES, f"tile_{name}_out.hex"), outputs, OUT_BITS // 4)
    data = sum(1 for word in outputs if word >> OUT_COMPARE_DATA & 1)
    responses = sum(1 for word in outputs if word >> OUT_VALID & 1)
    errors = sum(1 for word in outputs if word >> OUT_ERROR & 1)
    print(f"tile_{name}: {len(inputs)} cycles, data compared in {data}, "
          f"{responses} responses ({errors} refused)")
    return outputs


# tile stimulus

def thermometer(rng, count, bubble):
    word = (1 << count) - 1
    if bubble and 0 < count < 15:
        low = rng.randrange(count)
        high = rng.randrange(count, 15)
        word &= ~(1 << low)
        word |= 1 << high
    return word


class TileScript:
    """Port values for a tile run, filled in cycle by cycle before the model runs."""

    def __init__(self, cycles, rng):
        self.rng = rng
        self.cycles = cycles
        self.reset = [0] * cycles
        self.cnt = [0] * cycles
        self.lms = [0] * cycles
        self.requests = [model.IDLE_REQUEST] * cycles
        self.bins = [[0] * model.PHASES for _ in range(cycles)]
        self.bubbles = [0.0] * cycles
        self.post = [[0] * (model.NUM_TAPS - 2) for _ in range(cycles)]
        self.pre = [0] * cycles

    def span(self, values, first, last, value):
        for cycle in range(first, min(last, self.cycles)):
            values[cycle] = value

    def request(self, cycle, owner, op, address, data=0):
        # The request register and the response take the reset, so no request is placed next
        # to a reset cycle.
        assert not self.reset[cycle] and not self.reset[cycle + 1], cycle
        assert self.requests[cycle][0] == 0, cycle
        integrator = model.ADDRESS_INTEGRATOR <= address < model.ADDRESS_INTEGRATOR + model.NUM_TAPS
        if owner == model.OWNER_ENGINE and op == model.OP_WRITE and integrator:
            # an engine write and an LMS update of one integrator are never specified together
            assert not self.lms[cycle + 1], cycle
        self.requests[cycle] = (1, owner, op, address, data & 0xFFFF)

    def free(self, cycle):
        if cycle + 1 >= self.cycles:
            return False
        if self.reset[cycle] or self.reset[cycle + 1]:
            return False
        return self.requests[cycle][0] == 0

    def inputs(self):
        rng = self.rng
        result = []
        for cycle in range(self.cycles):
            therm = [thermometer(rng, b, rng.random() < self.bubbles[cycle])
                     for b in self.bins[cycle]]
            result.append(TileInputs(self.reset[cycle], self.cnt[cycle], self.lms[cycle],
                                     self.requests[cycle], therm=therm,
                                     post=list(self.post[cycle]), pre=self.pre[cycle]))
        return result


INTEGRATOR_ADDRESSES = [model.ADDRESS_INTEGRATOR + tap for tap in range(model.NUM_TAPS)]


def random_sample(rng):
    return rng.randrange(-128, 128)


def random_request(script, cycle):
    rng = script.rng
    owner = rng.randrange(2)
    op = rng.choice([0, 0, 1, 1, 2, 3, 3, 3])
    if op == model.OP_READ:
        address = rng.randrange(32)
    elif op == model.OP_READ_CLEAR:
        address = rng.randrange(16) if rng.random() < 0.85 else rng.randrange(16, 32)
    elif op == model.OP_CLEAR_ALL:
        address = rng.choice([a for a in range(32) if model.valid_address(a)])
    else:
        address = rng.choice(list(range(16)) + INTEGRATOR_ADDRESSES + [22, 23, 23, 24, 27])
    data = rng.randrange(1 << 16)
    if op == model.OP_WRITE and address == model.ADDRESS_STEP:
        data = (data & ~0xF) | rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 12, 15])
    if op == model.OP_WRITE and address in INTEGRATOR_ADDRESSES:
        data = (16384 + rng.randrange(-12000, 12000)) & 0xFFFF if address == 17 else \
            rng.randrange(-9000, 9000) & 0xFFFF
        if owner == model.OWNER_ENGINE and script.lms[cycle + 1]:
            owner = model.OWNER_AHB
    script.request(cycle, owner, op, address, data)


def random_traffic(script, first, last, hot_bins=None):
    rng = script.rng
    for cycle in range(first, min(last, script.cycles)):
        if hot_bins is None:
            script.bins[cycle] = [rng.randrange(16) for _ in range(model.PHASES)]
        else:
            script.bins[cycle] = [rng.choice(hot_bins) for _ in range(model.PHASES)]
        script.bubbles[cycle] = 0.1
        script.post[cycle] = [random_sample(rng) for _ in range(model.NUM_TAPS - 2)]
        script.pre[cycle] = random_sample(rng)


def random_requests(script, first, last, rate):
    rng = script.rng
    cycle = first
    while cycle < last:
        if rng.random() < rate and script.free(cycle):
            random_request(script, cycle)
            # short bursts of back-to-back requests
            while rng.random() < 0.4 and script.free(cycle + 1) and cycle + 1 < last:
                cycle += 1
                random_request(script, cycle)
        cycle += 1


def read_all(script, cycle, owner=model.OWNER_AHB):
    for address in list(range(16)) + list(range(16, 16 + model.NUM_TAPS)) + [22, 23]:
        while not script.free(cycle):
            cycle += 1
        script.request(cycle, owner, model.OP_READ, address)
        cycle += 1
    return cycle


def tile_basic(seed):
    rng = random.Random(seed)
    script = TileScript(3000, rng)
    script.span(script.reset, 0, 6, 1)
    random_traffic(script, 0, 3000)
    random_traffic(script, 1200, 1700, hot_bins=[3, 4, 5, 12])
    random_traffic(script, 2300, 2600, hot_bins=[0, 15])

    # loop enables in overlapping segments
    for first, last in ((20, 700), (900, 1800), (2000, 2600), (2700, 2990)):
        script.span(script.cnt, first, last, 1)
    for first, last in ((300, 500), (1100, 1500), (1900, 2200), (2500, 2800)):
        script.span(script.lms, first, last, 1)

    # directed collisions
    script.request(40, model.OWNER_ENGINE, model.OP_READ_CLEAR, 7)
    script.request(41, model.OWNER_ENGINE, model.OP_READ, 7)
    script.request(42, model.OWNER_AHB, model.OP_READ_CLEAR, 7)
    script.request(43, model.OWNER_AHB, model.OP_CLEAR_ALL, 0)
    script.request(44, model.OWNER_ENGINE, model.OP_CLEAR_ALL, 3)
    script.request(45, model.OWNER_ENGINE, model.OP_READ, 3)
    script.request(46, model.OWNER_AHB, model.OP_READ, 3)
    script.request(60, model.OWNER_AHB, model.OP_WRITE, 5, 0x44)
    script.request(61, model.OWNER_AHB, model.OP_READ, 5)
    script.request(62, model.OWNER_AHB, model.OP_READ_CLEAR, 18)
    script.request(63, model.OWNER_AHB, model.OP_READ, 24)
    script.request(64, model.OWNER_AHB, model.OP_WRITE, 30, 1)
    script.request(320, model.OWNER_AHB, model.OP_WRITE, 17, 20000)
    script.request(321, model.OWNER_AHB, model.OP_READ, 17)
    script.request(322, model.OWNER_ENGINE, model.OP_READ, 16)
    script.request(710, model.OWNER_AHB, model.OP_READ_CLEAR, 9)
    script.request(711, model.OWNER_AHB, model.OP_CLEAR_ALL, 0)
    script.request(712, model.OWNER_AHB, model.OP_READ, 9)
    script.request(720, model.OWNER_AHB, model.OP_WRITE, 16, 0xFF00)
    script.request(721, model.OWNER_AHB, model.OP_READ, 16)
    script.request(899, model.OWNER_AHB, model.OP_READ_CLEAR, 2)
    script.request(900, model.OWNER_AHB, model.OP_READ_CLEAR, 3)
    script.request(901, model.OWNER_AHB, model.OP_READ_CLEAR, 4)
    script.request(902, model.OWNER_AHB, model.OP_READ, 4)
    script.request(1300, model.OWNER_ENGINE, model.OP_READ_CLEAR, 4)
    script.request(1301, model.OWNER_ENGINE, model.OP_READ_CLEAR, 4)
    script.request(1302, model.OWNER_ENGINE, model.OP_READ, 4)
    script.request(1303, model.OWNER_AHB, model.OP_WRITE, 4, 0x7F)
    script.request(1304, model.OWNER_AHB, model.OP_WRITE, 4, 0x80)
    script.request(1305, model.OWNER_AHB, model.OP_READ, 4)
    script.request(1306, model.OWNER_AHB, model.OP_WRITE, 18, 0x1234)
    script.request(1307, model.OWNER_ENGINE, model.OP_READ, 18)

    random_requests(script, 70, 2990, 0.25)
    return script.inputs()


def climb(script, entry, first, last):
    # one counter takes every hit, with reads on the way up and one at the top
    for cycle in range(first, last):
        script.bins[cycle] = [entry] * model.PHASES
    for cycle in list(range(first + 17, last, 37)) + [last + 2]:
        if script.free(cycle):
            script.request(cycle, script.rng.randrange(2), model.OP_READ, entry)


def saturation_checks(script, entry, full):
    # Reads, clears and clear-all around a counter held at 65,535. Counting stops at full + 200,
    # so the AHB clear-all there is allowed.
    for cycle in range(full - 100, full - 60):
        if script.free(cycle) and cycle % 3 == 0:
            script.request(cycle, model.OWNER_AHB, model.OP_READ, entry)
    script.request(full, model.OWNER_AHB, model.OP_READ, entry)
    script.request(full + 1, model.OWNER_AHB, model.OP_READ_CLEAR, entry)
    script.request(full + 2, model.OWNER_ENGINE, model.OP_READ, entry)
    script.request(full + 10, model.OWNER_ENGINE, model.OP_READ_CLEAR, entry)
    script.request(full + 11, model.OWNER_ENGINE, model.OP_READ, entry)
    script.request(full + 12, model.OWNER_AHB, model.OP_READ, entry)
    script.request(full + 100, model.OWNER_AHB, model.OP_CLEAR_ALL, 0)
    script.request(full + 101, model.OWNER_ENGINE, model.OP_CLEAR_ALL, 0)
    script.request(full + 102, model.OWNER_AHB, model.OP_READ, entry)
    script.request(full + 199, model.OWNER_AHB, model.OP_READ, entry)
    script.request(full + 200, model.OWNER_AHB, model.OP_CLEAR_ALL, 0)
    script.request(full + 201, model.OWNER_AHB, model.OP_READ, entry)
    script.request(full + 203, model.OWNER_AHB, model.OP_READ, entry)
    return read_all(script, full + 210)


def tile_saturate(seed):
    rng = random.Random(seed)
    bin_hot = 9
    bin_second = 8
    climb_short = 60
    climb_long = 340
    first_full = 11000
    others = [entry for entry in range(model.ENTRIES) if entry not in (bin_hot, bin_second)]
    climb_first = first_full + 260
    second_first = climb_first + climb_short * (len(others) - 1) + climb_long
    second_full = second_first + -(-model.COUNTER_MAX // model.PHASES) + 80
    cycles = second_full + 260
    script = TileScript(cycles, rng)
    script.span(script.reset, 0, 6, 1)
    for cycle in range(cycles):
        script.bins[cycle] = [bin_hot] * model.PHASES
        script.bubbles[cycle] = 0.05
    script.span(script.cnt, 10, first_full + 200, 1)
    script.span(script.cnt, climb_first - 20, second_full + 200, 1)
    cycle = 20

    def write(address, data):
        nonlocal cycle
        while not script.free(cycle):
            cycle += 1
        script.request(cycle, model.OWNER_AHB, model.OP_WRITE, address, data)
        cycle += 1

    def neighbours(first, last, values):
        for index in range(first, last):
            script.post[index] = [rng.choice(values) for _ in range(model.NUM_TAPS - 2)]
            script.pre[index] = rng.choice(values)

    def coefficients(values):
        for tap, value in enumerate(values):
            write(model.ADDRESS_INTEGRATOR + tap, value << 8)

    # FFE sums at both rails and rounding ties
    ties = [32, -32, -31, -96, 96, 33, -33, 1, -1, 0, 127, -128]
    rails = [127, -128]
    sections = [
        ([0, 1, 0, 0, 0, 0], ties, 40),
        ([127] * 6, rails, 40),
        ([0, 127, 0, 0, 0, 0], [127], 40),
        ([0, -128, -128, -128, 0, 0], [-128], 40),
        ([-128] * 6, rails, 0),
        ([-128] * 6, rails, 127),
        ([1, 1, 1, 1, 1, 1], ties, 1),
        ([2, -1, 1, -2, 1, -1], ties, 20),
        ([0, 64, 0, 0, 0, 0], ties, 64),
        ([-1, -1, 0, 1, 1, 1], ties, 127),
    ]
    for coefs, values, amplitude in sections:
        start = cycle
        coefficients(coefs)
        write(model.ADDRESS_AMPLITUDE, amplitude)
        for _ in range(6):
            cycle += 12
            write(bin_hot, rng.choice(values))
        neighbours(start, cycle + 20, values)
        cycle += 20
    neighbours(cycle, cycles, ties)

    # integrators at both rails
    write(bin_hot, 127)
    write(model.ADDRESS_STEP, 15)
    write(model.ADDRESS_AMPLITUDE, 127)
    coefficients([0, 127, 0, 0, 0, 0])
    neighbours(cycle, cycle + 80, [127])
    script.span(script.lms, cycle + 10, cycle + 60, 1)
    cycle += 70
    for index in range(model.NUM_TAPS):
        script.request(cycle + index, model.OWNER_ENGINE, model.OP_READ, 16 + index)
    cycle += 10
    write(model.ADDRESS_AMPLITUDE, 10)
    write(bin_hot, -100)
    neighbours(cycle, cycle + 120, [-100])
    script.span(script.lms, cycle + 5, cycle + 100, 1)
    for offset in range(8, 100, 3):
        script.request(cycle + offset, model.OWNER_ENGINE, model.OP_READ,
                       INTEGRATOR_ADDRESSES[offset % model.NUM_TAPS])
    cycle += 110
    write(model.ADDRESS_STEP, 2)
    write(model.ADDRESS_AMPLITUDE, 40)
    write(bin_hot, 33)
    neighbours(cycle, cycle + 400, ties)
    script.span(script.lms, cycle + 5, cycle + 300, 1)
    for offset in range(20, 300, 37):
        script.request(cycle + offset, model.OWNER_ENGINE, model.OP_READ,
                       INTEGRATOR_ADDRESSES[offset % model.NUM_TAPS])
    cycle += 310
    write(model.ADDRESS_STEP, 4)

    # the hot counter runs into 65,535 while reads watch it
    for read_cycle in range(cycle + 50, first_full, 480):
        script.request(read_cycle, rng.randrange(2), model.OP_READ, bin_hot)
    saturation_checks(script, bin_hot, first_full)

    # every other counter climbs through its upper bits, bin 13 past 2,000
    cycle = climb_first
    for entry in others:
        length = climb_long if entry == 13 else climb_short
        climb(script, entry, cycle, cycle + length)
        cycle += length

    # a second counter runs into 65,535, while the others must hold
    for index in range(second_first, cycles):
        script.bins[index] = [bin_second] * model.PHASES
    for read_cycle in range(second_first + 30, second_full - 200, 480):
        script.request(read_cycle, rng.randrange(2), model.OP_READ, bin_second)
        script.request(read_cycle + 1, rng.randrange(2), model.OP_READ, rng.choice(others))
    saturation_checks(script, bin_second, second_full)
    return script.inputs()


def tile_reset(seed):
    rng = random.Random(seed)
    cycles = 1500
    script = TileScript(cycles, rng)
    script.span(script.reset, 0, 6, 1)
    random_traffic(script, 0, cycles)
    script.span(script.cnt, 15, 1400, 1)
    script.span(script.lms, 100, 1090, 1)
    script.span(script.lms, 1115, 1400, 1)

    # reset in mid-traffic, with both loops running
    script.span(script.reset, 600, 608, 1)
    random_requests(script, 20, 598, 0.3)
    script.request(608, model.OWNER_AHB, model.OP_READ, 20)
    script.request(609, model.OWNER_AHB, model.OP_READ_CLEAR, 3)
    read_all(script, 610)
    random_requests(script, 660, 1090, 0.3)

    # single-cycle reset
    script.span(script.reset, 1100, 1101, 1)
    script.request(1101, model.OWNER_AHB, model.OP_READ, 7)
    read_all(script, 1102)
    random_requests(script, 1140, 1490, 0.3)
    return script.inputs()


# top runs

VARIANTS = 4

# Spacing after each kind of transfer, in core cycles, so that it has completed before the next
# event starts. Accesses through the access net may wait for the engine.
GAP_HCLK = 12
GAP_REGISTER = 40
GAP_NET = 120

# Outside threshold turns the engine leaves the access net alone, and a tile access takes about
# 30 cycles. Plain reads of registers that hold still may queue behind each other in the bench,
# because nothing depends on when they land.
GAP_NET_IDLE = 36
GAP_READ_IDLE = 28


def uses_net(address):
    return address >= top.ADDRESS_TILE or address == top.ADDRESS_CLEAR_CMD


def transfer_spacing(address):
    if address < top.ADDRESS_CTRL:
        return GAP_HCLK
    if uses_net(address):
        return GAP_NET
    return GAP_REGISTER


def landing_choice(variant):
    if variant == 0:
        return lambda index: top.LANDING_FIRST
    if variant == 1:
        return lambda index: top.LANDING_LAST
    return lambda index: random.Random(7919 * variant + index).randint(top.LANDING_FIRST,
                                                                      top.LANDING_LAST)


def read_fields(address):
    if address >= top.ADDRESS_TILE or address == top.ADDRESS_CLEAR_DATA:
        return [(0, 15), (16, 23), (24, 31)]
    if address == top.ADDRESS_LOOP_STATUS:
        return [(0, 0), (1, 1), (2, 2), (3, 5), (6, 9), (10, 31)]
    return [(0, 31)]


class TopRun:
    def __init__(self, name, params):
        self.name = name
        self.params = params
        self.samples = top.channel(params.seed, params.hpre, params.h0, params.h1, params.h2,
                                   params.noise, params.cycles)
        self.events = []
        self.sim = Top(params, self.samples, landing_choice(0))
        self.trace = [self.sim.outputs()]

    @property
    def cycle(self):
        return self.sim.cycle

    def run_to(self, cycle):
        assert cycle < self.params.cycles, (self.name, cycle)
        sim = self.sim
        while sim.cycle < cycle:
            sim.step()
            self.trace.append(sim.outputs())

    def wait(self, cycles):
        self.run_to(self.cycle + cycles)

    def to_offset(self, offset):
        self.wait(1)
        while self.sim.offset != offset:
            self.wait(1)

    def to_turn(self, turn, offset=2):
        while self.sim.turn != turn:
            self.wait(1)
        self.to_offset(offset)

    def add(self, event):
        event.cycle = self.cycle
        self.events.append(event)
        self.sim.add_event(len(self.events) - 1, event)
        return event

    def engine_quiet(self):
        # no threshold turn now, and none can start before the access completes
        sim = self.sim
        return sim.core_known and sim.turn != top.TURN_THRESHOLD and not sim.ctrl & 1

    def transfer(self, kind, address, data, gap, **options):
        event = self.add(Event(self.cycle, kind, address, data, **options))
        event.spacing = transfer_spacing(address)
        if uses_net(address) and self.engine_quiet():
            event.spacing = GAP_NET_IDLE
        if gap is None:
            gap = event.spacing
        self.wait(gap)
        return event

    def write(self, address, data, gap=None, **options):
        return self.transfer(top.KIND_WRITE, address, data, gap, **options)

    def read(self, address, gap=None, **options):
        return self.transfer(top.KIND_READ, address, 0, gap, **options)

    def reset_event(self, kind, note=""):
        return self.add(Event(self.cycle, kind, note=note))

    # vectors

    def replay(self, variant, probes=None):
        sim = Top(self.params, self.samples, landing_choice(variant))
        for index, tile in (probes or {}).items():
            sim.tiles[index] = tile
        trace = [sim.outputs()]
        by_cycle = {}
        for index, event in enumerate(self.events):
            by_cycle.setdefault(event.cycle, []).append((index, event))
        for cycle in range(self.params.cycles - 1):
            for index, event in by_cycle.get(cycle, []):
                sim.add_event(index, event)
            sim.step()
            trace.append(sim.outputs())
        return sim, trace

    def check_spacing(self):
        resets = [e.cycle for e in self.events if e.kind >= top.KIND_CORE_RESET_LOW]
        previous = None
        for event in self.events:
            if event.kind not in (top.KIND_READ, top.KIND_WRITE):
                continue
            if event.response is None and event.core():
                near = [r for r in resets if event.cycle - 70 <= r <= event.cycle + 110]
                assert not near, (self.name, event.cycle, "core access next to a reset")
            if previous is not None and previous.response is None and event.response is None:
                assert event.cycle - previous.cycle >= previous.spacing, (self.name, event.cycle)
            previous = event

    def resolve(self, sims):
        for index, event in enumerate(self.events):
            if event.kind not in (top.KIND_READ, top.KIND_WRITE):
                event.response = 0
                event.expect = 0
                event.mask = 0
                continue
            if event.response is not None:
                event.expect = event.expect or 0
                event.mask = event.mask or 0
                continue
            read = event.kind == top.KIND_READ
            if event.size != top.SIZE_WORD:
                event.response = top.ERROR
                event.expect = 0
                event.mask = 0
                continue
            if event.address < top.ADDRESS_CTRL:
                if read and event.address == top.ADDRESS_ID:
                    event.response = top.OKAY
                    event.expect = top.ID_VALUE
                    event.mask = 0xFFFFFFFF
                else:
                    assert event.address != top.ADDRESS_STATUS or not read, "STATUS needs an expectation"
                    event.response = top.ERROR
                    event.expect = 0
                    event.mask = 0
                if event.require is not None:
                    assert event.response == event.require, (self.name, event.cycle)
                continue
            outcomes = [sim.outcomes.get(index) for sim in sims]
            assert None not in outcomes, (self.name, event.cycle, "access never answered")
            responses = {outcome.response for outcome in outcomes}
            assert len(responses) == 1, (self.name, event.cycle, "outcome depends on landing")
            event.response = responses.pop()
            if event.require is not None:
                assert event.response == event.require, (self.name, event.cycle, event.response)
            if not read or event.response != top.OKAY:
                event.expect = 0
                event.mask = 0
                continue
            values = [outcome.data for outcome in outcomes]
            differing = 0
            for value in values:
                differing |= value ^ values[0]
            mask = 0xFFFFFFFF
            for low, high in read_fields(event.address):
                field = ((1 << (high - low + 1)) - 1) << low
                if differing & field:
                    mask &= ~field
            if event.address == top.ADDRESS_LOOP_STATUS and not all(v & 1 for v in values):
                # tile and clear-pass bits are defined during threshold turns only
                mask &= ~0x3C4
            event.expect = values[0] & mask
            event.mask = mask

    def finish(self):
        self.run_to(self.params.cycles - 1)
        self.check_spacing()
        sims = [self.sim]
        traces = [self.trace]
        for variant in range(1, VARIANTS):
            sim, trace = self.replay(variant)
            sims.append(sim)
            traces.append(trace)
        for sim in sims[1:]:
            assert sim.visit_starts == self.sim.visit_starts, (self.name, "visit timing depends on landing")
        self.resolve(sims)

        lines = []
        compared = 0
        crc_cache = {}
        masked = []
        for cycle in range(self.params.cycles):
            valid, symbols, codes = traces[0][cycle]
            same = all(trace[cycle] == traces[0][cycle] for trace in traces[1:])
            if same and None not in (valid, symbols, codes):
                key = id(codes)
                if key not in crc_cache:
                    crc_cache[key] = (codes, top.dac_crc(codes))
                flags = 1 | valid << 1
                word = flags << 68 | top.decision_crc(symbols) << 32 | crc_cache[key][1]
                compared += 1
            else:
                word = 0
                if masked and masked[-1][1] == cycle - 1:
                    masked[-1][1] = cycle
                else:
                    masked.append([cycle, cycle])
            lines.append(word)
        self.lines = lines
        self.masked = masked
        self.compared = compared
        self.final = sims[0]
        return self


def write_top_run(run):
    folder = os.path.join(CASES, f"top_{run.name}")
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "params.hex"), run.params.words(), 8)
    events = run.events + [Event(run.params.cycles - 1, top.KIND_END)]
    events[-1].response = 0
    events[-1].expect = 0
    events[-1].mask = 0
    write_hex(os.path.join(folder, "ahb.hex"), [event.encode() for event in events], 40)
    write_hex(os.path.join(folder, "expect.hex"), run.lines, 18)


# top scripts

def start(run, release=10):
    run.reset_event(top.KIND_CORE_RESET_LOW)
    run.reset_event(top.KIND_AHB_RESET_LOW)
    run.run_to(release)
    run.reset_event(top.KIND_CORE_RESET_HIGH)
    run.run_to(release + 2)
    run.reset_event(top.KIND_AHB_RESET_HIGH)
    run.run_to(release + 110)


def status(run, value, **options):
    return run.read(top.ADDRESS_STATUS, response=top.OKAY, expect=value, mask=3, **options)


def quantile_targets(run, visit_length):
    window = TILES_SAMPLES_PER_CYCLE * TOP_TILES * visit_length
    targets = [((code + 1) * window) // 16 for code in range(top.CODES)]
    for code, target in enumerate(targets):
        run.write(top.ADDRESS_TARGET + 4 * code, target)
    return targets


TOP_TILES = top.TILES
TILES_SAMPLES_PER_CYCLE = model.PHASES


def tile_address(tile, register):
    return top.ADDRESS_TILE + 0x80 * tile + 4 * register


def dac_address(tile, code):
    return top.ADDRESS_DAC + 4 * (top.CODES * tile + code)


def set_ctrl(run, value, note=""):
    # land well inside a visit so that the next boundary sees the new value in every landing
    run.to_offset(2)
    return run.write(top.ADDRESS_CTRL, value, note=note)


# built once, because the tile's sustained run replays it
@functools.cache
def top_workload():
    params = Params(seed=1, hpre=10, h0=90, h1=30, h2=-12, noise=40, delay=3, cycles=13000)
    run = TopRun("workload", params)
    start(run)
    status(run, 1)
    run.read(top.ADDRESS_ID)
    run.write(top.ADDRESS_SETTLE, 6)
    run.write(top.ADDRESS_THR_PASSES, 3)
    run.write(top.ADDRESS_LMS_VISITS, 17)
    quantile_targets(run, 56)
    run.read(top.ADDRESS_TARGET + 4 * 7)
    run.read(top.ADDRESS_SETTLE)
    set_ctrl(run, 3, "both loops")
    run.to_turn(top.TURN_THRESHOLD, 30)
    run.read(top.ADDRESS_LOOP_STATUS)
    while run.cycle < params.cycles - 1300:
        turn = run.sim.turn
        if turn == top.TURN_THRESHOLD:
            tile = run.sim.visit_tile()
            run.read(dac_address((tile + 8) % 16, 7))
            run.read(tile_address(tile, 16 + run.cycle % model.NUM_TAPS))
            run.read(tile_address((tile + 3) % 16, run.cycle % 16))
        else:
            # counters hold still outside threshold turns, so the read is exact
            run.read(tile_address(0, run.cycle % 16))
            run.read(tile_address(5, 17))
        run.read(top.ADDRESS_LOOP_STATUS)
        run.wait(700)
    first = 200
    params.window = (first, params.cycles - 20)
    return run.finish()


def configure(run, settle, passes, visits, targets=True):
    run.write(top.ADDRESS_SETTLE, settle)
    run.write(top.ADDRESS_THR_PASSES, passes)
    run.write(top.ADDRESS_LMS_VISITS, visits)
    if targets:
        quantile_targets(run, top.VISIT_BASE + settle)


def in_flight_read(run, note):
    # a plain read through the access net, the slowest kind of core access
    return run.read(tile_address(2, 16), gap=0, response=top.ERROR, effect=False, note=note)


def bridge_up_burst(run, first, last, spacing=3):
    # Reads that start while the bridge may still be joining. The first one that finds it up
    # is the access in the first cycle after the bridge is up.
    run.run_to(first)
    while run.cycle < last:
        run.read(top.ADDRESS_CTRL, gap=spacing, response=top.EITHER, effect=False,
                 note="bridge joining")


def top_reset_core():
    params = Params(seed=0x2545F491, hpre=6, h0=100, h1=20, h2=-8, noise=30, delay=2,
                    cycles=4200)
    run = TopRun("reset_core", params)
    start(run)
    status(run, 1)
    configure(run, 4, 1, 3)
    run.read(top.ADDRESS_TARGET)
    set_ctrl(run, 3, "both loops")
    run.read(top.ADDRESS_CTRL, note="21 core transfers done")

    # reset in mid-access and mid-bisection, after an odd number of transfers
    while not (run.sim.turn == top.TURN_THRESHOLD and not run.sim.clear_pass
               and run.sim.visit_tile() == 5):
        run.wait(1)
    run.wait(30)
    in_flight_read(run, "in flight at rst_core_n")
    run.wait(2)
    run.reset_event(top.KIND_CORE_RESET_LOW, "mid-bisection")
    run.wait(30)
    status(run, 2, note="core in reset")
    run.wait(15)
    run.read(top.ADDRESS_CTRL, gap=0, response=top.ERROR, effect=False, note="core in reset")
    run.wait(15)
    release = run.cycle
    run.reset_event(top.KIND_CORE_RESET_HIGH)
    run.run_to(release + 111)
    run.read(top.ADDRESS_CTRL, note="first transfer after the bridge is up")
    status(run, 1)
    run.write(top.ADDRESS_LMS_VISITS, 40)
    set_ctrl(run, 2, "LMS from reset values")
    run.read(top.ADDRESS_LOOP_STATUS)

    # reset in mid-access and mid-adaptation, after an even number of transfers
    run.to_turn(top.TURN_LMS, 20)
    run.wait(300)
    in_flight_read(run, "in flight at rst_core_n, 4 core transfers done")
    run.wait(2)
    run.reset_event(top.KIND_CORE_RESET_LOW, "mid-adaptation")
    run.wait(48)
    release = run.cycle
    run.reset_event(top.KIND_CORE_RESET_HIGH)
    bridge_up_burst(run, release + 6, release + 62)
    run.read(top.ADDRESS_CTRL, response=top.OKAY, expect=0, mask=0xFFFFFFFF, effect=False,
             gap=400, note="bridge is up")
    status(run, 1)
    run.write(top.ADDRESS_SETTLE, 0)
    set_ctrl(run, 2, "LMS from reset values")
    run.to_turn(top.TURN_LMS, 10)
    run.read(tile_address(9, 17))
    run.read(top.ADDRESS_LOOP_STATUS)
    params.window = (release + 20, params.cycles - 20)
    return run.finish()


def in_flight_ahb(run, note):
    return run.read(tile_address(4, 3), gap=0, response=top.EITHER, effect=False, note=note)


def top_reset_ahb():
    params = Params(seed=0xC0FFEE, hpre=-6, h0=96, h1=24, h2=-10, noise=50, delay=4,
                    cycles=3900)
    run = TopRun("reset_ahb", params)
    start(run)
    status(run, 1)
    configure(run, 4, 1, 3)
    run.read(top.ADDRESS_TARGET + 8)
    set_ctrl(run, 3, "both loops")
    run.read(top.ADDRESS_CTRL, note="21 core transfers done")
    run.to_turn(top.TURN_THRESHOLD, 20)
    run.wait(200)

    # hresetn alone in mid-access after an odd number of transfers
    in_flight_ahb(run, "in flight at hresetn")
    run.wait(8)
    run.reset_event(top.KIND_AHB_RESET_LOW)
    run.wait(30)
    run.reset_event(top.KIND_AHB_RESET_HIGH)
    run.read(top.ADDRESS_ID, gap=0, note="first hclk cycle after hresetn")
    run.wait(110)
    status(run, 1)
    run.read(top.ADDRESS_CTRL)
    run.read(tile_address(0, 22), note="2 core transfers done")

    # hresetn alone in mid-access after an even number of transfers
    in_flight_ahb(run, "in flight at hresetn")
    run.wait(10)
    run.reset_event(top.KIND_AHB_RESET_LOW)
    run.wait(25)
    release = run.cycle
    run.reset_event(top.KIND_AHB_RESET_HIGH)
    run.read(top.ADDRESS_ID, gap=0, note="first hclk cycle after hresetn")
    run.read(top.ADDRESS_CTRL, gap=0, response=top.EITHER, effect=False, note="bridge joining")
    bridge_up_burst(run, release + 4, release + 62)
    run.read(top.ADDRESS_CTRL, response=top.OKAY, expect=3, mask=0xFFFFFFFF, effect=False,
             gap=400, note="bridge is up")
    run.read(top.ADDRESS_LOOP_STATUS)
    run.read(tile_address(7, 16))
    run.to_turn(top.TURN_LMS, 10)
    run.read(top.ADDRESS_LOOP_STATUS)

    # An LMS turn that does not end, so the counters hold still and a replayed read and clear
    # would show in CLEAR_DATA.
    set_ctrl(run, 2, "LMS loop only")
    run.to_turn(top.TURN_LMS, 4)
    run.read(tile_address(0, 7), note="tile 0 counters hold still")
    run.read(tile_address(0, 8))

    # hresetn alone right after a read and clear. Between the two resets there are three core
    # transfers, so one of them meets a request toggle that a replay would act on.
    for tile in (2, 11):
        counters = run.sim.tiles[tile].counters
        entry = counters.index(max(counters))
        assert counters[entry] > 0
        run.write(top.ADDRESS_CLEAR_CMD, tile << 4 | entry, gap=GAP_NET, require=top.OKAY,
                  note="last transfer before hresetn")
        run.reset_event(top.KIND_AHB_RESET_LOW)
        run.wait(30)
        run.reset_event(top.KIND_AHB_RESET_HIGH)
        run.wait(110)
        run.read(top.ADDRESS_CLEAR_DATA, require=top.OKAY, note="count of the one read and clear")
        run.read(tile_address(tile, entry))
    params.window = (40, params.cycles - 20)
    return run.finish()


def top_ahb_rules():
    params = Params(seed=0x1234567, hpre=8, h0=110, h1=16, h2=0, noise=20, delay=3,
                    cycles=18300)
    run = TopRun("ahb_rules", params)
    start(run)
    status(run, 1)

    # protocol and map errors
    run.read(0x008, note="unmapped")
    run.write(top.ADDRESS_ID, 1, note="read-only")
    run.write(top.ADDRESS_STATUS, 1, note="read-only")
    run.read(top.ADDRESS_CTRL + 2, note="unaligned")
    run.read(0x11C, note="unmapped")
    run.write(top.ADDRESS_LOOP_STATUS, 0, note="read-only")
    run.write(top.ADDRESS_CLEAR_DATA, 0, note="read-only")
    run.read(top.ADDRESS_TARGET + 4 * top.CODES, note="unmapped")
    run.read(top.ADDRESS_DAC + 4 * top.TILES * top.CODES, note="unmapped")
    run.read(tile_address(3, 24), note="no tile register")
    run.write(tile_address(3, 24), 5, note="no tile register")
    run.read(tile_address(15, 31), note="no tile register")
    run.read(top.ADDRESS_ID, size=0, note="byte transfer")
    run.write(top.ADDRESS_CTRL, 3, size=1, note="halfword transfer")
    run.read(top.ADDRESS_CTRL, note="unchanged by the halfword write")
    run.write(dac_address(1, 2), 9, size=0, note="byte transfer")
    run.read(dac_address(1, 2), note="unchanged by the byte write")
    run.read(tile_address(2, 17), size=3, note="doubleword transfer")
    run.read(top.ADDRESS_ID)
    run.to_offset(2)
    run.write(top.ADDRESS_SETTLE, 40)
    run.write(top.ADDRESS_LMS_VISITS, 3)

    # loop-owned state while both loops are stopped
    run.write(dac_address(3, 5), 40, require=top.OKAY)
    run.read(dac_address(3, 5))
    run.write(tile_address(2, 17), 12000, require=top.OKAY)
    run.read(tile_address(2, 17))
    run.write(tile_address(1, 7), 10, require=top.OKAY)
    run.read(tile_address(1, 7))
    run.write(tile_address(0, 22), 50)
    run.write(tile_address(0, 23), 3)
    run.read(tile_address(0, 22))
    run.write(top.ADDRESS_CLEAR_CMD, 0x017, require=top.OKAY)
    run.read(top.ADDRESS_CLEAR_DATA)
    run.write(top.ADDRESS_CLEAR_CMD, 0x110, require=top.OKAY)

    # threshold loop running
    set_ctrl(run, 1, "threshold loop")
    run.write(dac_address(0, 0), 20, require=top.ERROR, note="thr_run set, before the switch")
    run.to_turn(top.TURN_THRESHOLD, 20)
    run.write(dac_address(0, 1), 20, require=top.ERROR)
    run.write(top.ADDRESS_CLEAR_CMD, 0x040, require=top.ERROR)
    run.write(top.ADDRESS_CLEAR_CMD, 0x140, require=top.ERROR)
    run.write(tile_address(6, 16), 500, require=top.OKAY)
    run.read(tile_address(0, 15))
    run.write(tile_address(9, 3), 0xFFFB, require=top.OKAY)
    run.read(dac_address(3, 5))
    run.read(top.ADDRESS_LOOP_STATUS)
    run.read(tile_address(6, 16))

    # switch to the LMS loop at the end of the pass; an integrator write in its last visit is
    # still allowed
    set_ctrl(run, 2, "LMS loop")
    while run.sim.visit_tile() != top.TILES - 1:
        run.wait(1)
    run.to_offset(16)
    run.write(tile_address(6, 18), 300, require=top.OKAY, note="before the switch")
    run.to_turn(top.TURN_LMS, 20)
    run.write(tile_address(6, 18), 301, require=top.ERROR)
    run.write(top.ADDRESS_CLEAR_CMD, 0x03E, require=top.OKAY)
    run.read(top.ADDRESS_CLEAR_DATA)
    counters = run.sim.tiles[0].counters
    busiest = counters.index(max(counters))
    run.read(tile_address(0, busiest), note="counters hold still in an LMS turn")
    run.write(top.ADDRESS_CLEAR_CMD, busiest, require=top.OKAY)
    run.read(top.ADDRESS_CLEAR_DATA)
    run.read(tile_address(0, busiest), note="cleared, and no hits counted")
    run.write(dac_address(3, 5), 40, require=top.OKAY, note="same value")
    run.read(tile_address(6, 18))
    run.read(top.ADDRESS_LOOP_STATUS)

    # stopped again
    set_ctrl(run, 0, "stop")
    run.to_turn(top.TURN_IDLE, 20)
    run.write(dac_address(3, 5), 32, require=top.OKAY)
    run.write(top.ADDRESS_CLEAR_CMD, 0x130, require=top.OKAY)
    run.write(tile_address(6, 18), 302, require=top.OKAY)
    run.read(tile_address(6, 18))
    register_sweep(run, random.Random(params.seed))
    params.window = (40, params.cycles - 20)
    return run.finish()


# LMS steps of the register sweep, rotated over the tiles from one LMS turn to the next. A carry
# fault in an integrator adder shows only with a step that puts the update just below it, so
# steps three apart reach every carry group, and the large ones walk the coefficients across
# their range.
LMS_STEPS = [0, 3, 6, 9, 12]


def register_sweep(run, rng):
    # Every tile gets its own amplitude, step, integrators and two levels while both loops are
    # stopped. Short LMS turns with changing steps then adapt from them, and the registers are
    # read back while they hold still.
    assert set(run.sim.dac) == {top.CODE_RESET}
    run.to_offset(2)
    run.write(top.ADDRESS_SETTLE, 0)
    written = []
    levels = rng.sample(range(32), top.TILES)
    for tile in range(top.TILES):
        registers = {
            model.ADDRESS_AMPLITUDE: 9 + 7 * tile,
            model.ADDRESS_STEP: LMS_STEPS[tile % len(LMS_STEPS)],
        }
        # negative, so the sign row of every product is in use from the start
        for address in INTEGRATOR_ADDRESSES:
            registers[address] = rng.randrange(-32768, 0) & 0xFFFF

        # Every code is still at 32, so each sample is level 0 or level 15. Both get the low bits
        # that the reset levels (multiples of 8) lack, and complementary upper bits, so every
        # sample bit is set in some products.
        registers[0] = levels[tile] << 3 | 7
        registers[15] = (31 - levels[tile]) << 3 | 7
        for address, value in registers.items():
            run.write(tile_address(tile, address), value, require=top.OKAY)
        written.append(list(registers))

    # Reads of registers that an LMS turn leaves alone fill the turns
    turn_reads = [[(tile, model.ADDRESS_STEP) for tile in range(top.TILES)]]
    settings = []
    for tile, addresses in enumerate(written):
        settings.append((tile, model.ADDRESS_AMPLITUDE))
        settings += [(tile, address) for address in addresses if address < model.ENTRIES]
        settings.append((tile, 24 + tile % 8))
    share = -(-len(settings) // (len(LMS_STEPS) - 1))
    turn_reads += [settings[first:first + share] for first in range(0, len(settings), share)]

    # The steps change only while the loop is stopped, so every LMS turn starts and ends on a
    # visit boundary and every integrator is known exactly.
    for turn, addresses in enumerate(turn_reads):
        if turn:
            for tile in range(top.TILES):
                step = LMS_STEPS[(tile + turn) % len(LMS_STEPS)]
                run.write(tile_address(tile, model.ADDRESS_STEP), step, require=top.OKAY)
        set_ctrl(run, 2, "LMS loop")
        run.to_turn(top.TURN_LMS, 2)
        for tile, address in addresses:
            if model.valid_address(address):
                run.read(tile_address(tile, address))
            else:
                run.read(tile_address(tile, address), require=top.ERROR, note="no tile register")
        set_ctrl(run, 0, "stop")
        run.to_turn(top.TURN_IDLE, 2)
    run.read(top.ADDRESS_LOOP_STATUS)

    # integrators, with reads that may queue behind each other in the bench
    for tile in range(top.TILES):
        for address in INTEGRATOR_ADDRESSES:
            event = run.read(tile_address(tile, address), gap=GAP_READ_IDLE)
            event.spacing = GAP_READ_IDLE
    run.wait(GAP_NET)


def bisection_run(name, seed, settle, delay, passes, cycles, targets=None):
    params = Params(seed=seed, hpre=12, h0=92, h1=28, h2=-10, noise=44, delay=delay,
                    cycles=cycles)
    run = TopRun(name, params)
    start(run)
    status(run, 1)
    run.write(top.ADDRESS_SETTLE, settle)
    if targets is None:
        quantile_targets(run, top.VISIT_BASE + settle)
    else:
        for code, target in enumerate(targets):
            run.write(top.ADDRESS_TARGET + 4 * code, target)
    set_ctrl(run, 1, "threshold loop")
    run.to_turn(top.TURN_THRESHOLD, 20)
    visit = top.VISIT_BASE + settle
    run.run_to(run.cycle + (passes + 1) * 16 * visit - 60)
    run.read(top.ADDRESS_LOOP_STATUS)
    params.window = (40, params.cycles - 20)
    return run


def top_settle_short():
    # the codes reach the captures three cycles later than the settling time covers
    run = bisection_run("settle_short", 77, 2, 8, 2, 3500)
    return run.finish()


def top_settle_long():
    # the longest delay with no hit counted at an old code
    run = bisection_run("settle_long", 78, 6, 9, 2, 3700)
    return run.finish()


def top_close_targets():
    window = 96 * 52
    targets = [((code + 1) * window) // 16 for code in range(top.CODES)]
    # codes 3 and 4 share one target, codes 9 and 10 are 20 samples apart
    targets[4] = targets[3]
    targets[10] = targets[9] + 20
    run = bisection_run("close_targets", 79, 2, 0, 7, 7560, targets)
    run.finish()

    # adjacent codes never cross once a visit has written them
    sim = run.final
    for _, cycle in sim.visit_starts:
        codes = sim.dac_history[cycle]
        if codes is None:
            continue
        for tile in range(top.TILES):
            group = codes[top.CODES * tile:top.CODES * tile + top.CODES]
            assert all(group[i] <= group[i + 1] for i in range(top.CODES - 1)), (cycle, tile)
    return run


def top_reset_at_launch():
    params = Params(seed=0x3C6EF372, hpre=4, h0=104, h1=22, h2=-6, noise=36, delay=3,
                    cycles=700)
    run = TopRun("reset_at_launch", params)
    start(run)
    status(run, 1)

    # A core read driven 6 cycles after rst_core_n falls has its address phase taken at the
    # hclk edge that also loads the core's reset flag into the second synchroniser stage. The
    # slave takes it with the bridge still up and finds the bridge down in its launch cycle.
    # Offsets 5 and 7 cover an hclk edge that meets a core edge.
    for offset in (5, 6, 7):
        run.reset_event(top.KIND_CORE_RESET_LOW, "bridge going down")
        run.wait(offset)
        run.read(top.ADDRESS_CTRL, gap=0, response=top.ERROR, effect=False,
                 note="taken as the bridge goes down")
        run.wait(30 - offset)
        run.reset_event(top.KIND_CORE_RESET_HIGH)
        run.wait(111)
        status(run, 1)
    run.read(top.ADDRESS_CTRL)
    params.window = (40, params.cycles - 20)
    return run.finish()


def wait_for_visit(run, clear_pass, tile):
    sim = run.sim
    while not (sim.turn == top.TURN_THRESHOLD and sim.clear_pass == clear_pass
               and sim.visit_tile() == tile):
        run.wait(1)


def tile_codes(codes):
    return [list(codes[top.CODES * tile:top.CODES * tile + top.CODES]) for tile in range(top.TILES)]


def top_stop_mid_pass():
    params = Params(seed=0x6A09E667, hpre=12, h0=92, h1=28, h2=-10, noise=44, delay=3,
                    cycles=4000)
    run = TopRun("stop_mid_pass", params)
    start(run)
    status(run, 1)
    run.write(top.ADDRESS_SETTLE, 0)
    run.write(top.ADDRESS_THR_PASSES, 2)
    run.write(top.ADDRESS_LMS_VISITS, 2)

    # The targets are written during the clear pass, which compares nothing.
    set_ctrl(run, 1, "threshold loop")
    quantile_targets(run, top.VISIT_BASE)

    # thr_run cleared in the visit of tile 6 of the first bisection pass
    checks = {}
    wait_for_visit(run, 0, 0)
    first_start = run.cycle
    wait_for_visit(run, 0, 6)
    set_ctrl(run, 0, "stop in mid-pass")
    wait_for_visit(run, 0, 9)
    run.to_offset(4)
    checks["running"] = run.read(top.ADDRESS_LOOP_STATUS, require=top.OKAY, note="pass goes on")
    run.write(dac_address(2, 3), 5, require=top.ERROR, note="turn still active")
    run.read(dac_address(2, 3))
    run.to_turn(top.TURN_IDLE, 4)
    first_end = run.cycle
    checks["idle"] = run.read(top.ADDRESS_LOOP_STATUS, require=top.OKAY, note="idle after the pass")
    code = run.sim.dac[top.CODES * 12 + 14]
    run.write(dac_address(12, 14), code, require=top.OKAY, note="same value, loop stopped")
    run.read(dac_address(12, 14))

    # Both loops, then thr_run cleared in the visit of tile 9 of the second bisection pass.
    # The turn would run two passes; it ends after this one and an LMS turn follows.
    set_ctrl(run, 3, "both loops")
    wait_for_visit(run, 0, 0)
    second_start = run.cycle
    wait_for_visit(run, 0, 9)
    set_ctrl(run, 2, "stop in mid-pass")
    run.write(tile_address(4, 18), 700, require=top.OKAY, note="integrator, LMS not yet running")
    run.read(tile_address(4, 18))
    wait_for_visit(run, 0, 15)
    run.to_offset(4)
    checks["finishing"] = run.read(top.ADDRESS_LOOP_STATUS, require=top.OKAY, note="pass goes on")
    run.to_turn(top.TURN_LMS, 4)
    second_end = run.cycle
    checks["lms"] = run.read(top.ADDRESS_LOOP_STATUS, require=top.OKAY, note="LMS after the pass")
    run.write(tile_address(4, 18), 701, require=top.ERROR, note="LMS running")
    run.wait(2 * top.VISIT_BASE)
    checks["lms_kept"] = run.read(top.ADDRESS_LOOP_STATUS, require=top.OKAY,
                                  note="past LMS_VISITS, thr_run clear")
    params.window = (40, params.cycles - 20)
    run.finish()

    # LOOP_STATUS as the turn rules give it: turn bits, tile and round
    expected = {"running": (0x1 | 0 << 3 | 9 << 6, 0x3FF), "idle": (1 << 3, 0x3B),
                "finishing": (0x1 | 1 << 3 | 15 << 6, 0x3FF), "lms": (0x2 | 2 << 3, 0x3B),
                "lms_kept": (0x2 | 2 << 3, 0x3B)}
    for name, (value, mask) in expected.items():
        event = checks[name]
        assert event.mask & mask == mask and event.expect & mask == value, (name, hex(event.expect))

    # Every tile took exactly one round per pass, the tiles after the stop included
    history = run.final.dac_history
    assert all(code == top.CODE_RESET for code in history[first_start])
    after_first = tile_codes(history[first_end])
    after_second = tile_codes(history[second_end])
    assert all(code in (16, 48) for codes in after_first for code in codes)
    assert {code for codes in after_first[7:] for code in codes} == {16, 48}
    assert tile_codes(history[second_start]) == after_first
    for before, after in zip(after_first, after_second):
        for index, code in enumerate(after):
            assert code in (8, 24, 40, 56)
            assert abs(code - before[index]) == 8 or (index and code == after[index - 1])
    return run


TOP_RUNS = {
    "workload": top_workload,
    "reset_core": top_reset_core,
    "reset_ahb": top_reset_ahb,
    "ahb_rules": top_ahb_rules,
    "settle_short": top_settle_short,
    "settle_long": top_settle_long,
    "close_targets": top_close_targets,
    "reset_at_launch": top_reset_at_launch,
    "stop_mid_pass": top_stop_mid_pass,
}


KIND_NAMES = {1: "write", 2: "read", 3: "rst_core_n low", 4: "rst_core_n high",
              5: "hresetn low", 6: "hresetn high", 0: "end"}
RESPONSE_NAMES = {0: "OKAY", 1: "ERROR", 2: "either"}


def describe_top_run(run, handle):
    handle.write(f"top_{run.name}: {run.params.cycles} cycles, compared in {run.compared}\n")
    for first, last in run.masked:
        handle.write(f"  not compared: cycles {first} to {last}\n")
    for event in run.events:
        line = f"  {event.cycle:6d} {KIND_NAMES[event.kind]}"
        if event.kind in (top.KIND_READ, top.KIND_WRITE):
            line += f" 0x{event.address:03x}"
            if event.kind == top.KIND_WRITE:
                line += f" data 0x{event.data:x}"
            if event.size != top.SIZE_WORD:
                line += f" hsize {event.size}"
            line += f" -> {RESPONSE_NAMES[event.response]}"
            if event.kind == top.KIND_READ and event.mask:
                line += f" 0x{event.expect:x} mask 0x{event.mask:x}"
        if event.note:
            line += f"  ({event.note})"
        handle.write(line + "\n")


# tile ports in the top workload

# Tile 7 sits mid-row, so both neighbour links carry another tile's samples and neither passes
# through a wrap register.
SUSTAINED_TILE = 7

DATA_MASK = 1 << OUT_COMPARE_DATA | (1 << OUT_RDATA) - 1
RESPONSE_MASK = 1 << OUT_COMPARE_RESPONSE | (1 << OUT_COMPARE_RESPONSE) - (1 << OUT_RDATA)


class PortProbe(Tile):
    """A tile of the top model that keeps what it sees and shows at its ports."""

    def __init__(self):
        super().__init__()
        self.inputs = []
        self.outputs = [encode_tile_output(self)]

    def edge(self, inputs):
        self.inputs.append(inputs)
        super().edge(inputs)
        self.outputs.append(encode_tile_output(self))


def comparator_word(sample, codes):
    word = 0
    for index, code in enumerate(codes):
        if sample > 16 * code:
            word |= 1 << index
    return word


def agrees(word, reference):
    for flag, mask in ((OUT_COMPARE_DATA, DATA_MASK), (OUT_COMPARE_RESPONSE, RESPONSE_MASK)):
        if reference >> flag & 1 and (word ^ reference) & mask:
            return False
    return True


def tile_sustained(tile_index):
    run = top_workload()
    probe = PortProbe()
    sim, _ = run.replay(0, {tile_index: probe})

    # From reset until the first LMS turn has ended at the tile, and 20 cycles more so that the
    # last coefficient update reaches dec_sym.
    enables = [inputs.lms_enable == 1 for inputs in probe.inputs]
    lms_first = enables.index(True)
    lms_end = enables.index(False, lms_first)
    cycles = lms_end + 20

    # Values that the top leaves unknown before its reset are driven as reset, idle and the
    # reset codes, so that the tile bench starts from the reset it can apply.
    delay = run.params.delay
    first_phase = model.PHASES * tile_index
    reset_codes = (top.CODE_RESET,) * top.CODES
    inputs = []
    for cycle in range(cycles):
        seen = probe.inputs[cycle]
        codes = sim.dac_history[cycle - delay] if cycle >= delay else None
        if codes is None:
            codes = reset_codes
        else:
            codes = codes[top.CODES * tile_index:top.CODES * tile_index + top.CODES]
        row = run.samples[cycle][first_phase:first_phase + model.PHASES]
        therm = [comparator_word(sample, codes) for sample in row]
        if seen.bins is not None:
            assert [word.bit_count() for word in therm] == seen.bins, cycle
        inputs.append(TileInputs(
            1 if seen.core_reset is None else seen.core_reset,
            seen.cnt_enable or 0,
            seen.lms_enable or 0,
            seen.request,
            therm=therm,
            post=seen.post or [0] * (model.NUM_TAPS - 2),
            pre=seen.pre or 0))

    # the tile alone must show what it showed in the top, wherever the top knew it
    outputs = run_tile(inputs)
    for cycle in range(cycles):
        assert agrees(outputs[cycle], probe.outputs[cycle]), cycle
    print(f"tile_sustained: tile {tile_index}, cycles 0 to {cycles - 1} of top_workload, "
          f"LMS from cycle {lms_first} to {lms_end - 1}")
    return inputs


TILE_RUNS = {
    "basic": (tile_basic, 11),
    "saturate": (tile_saturate, 12),
    "reset": (tile_reset, 13),
    "sustained": (tile_sustained, SUSTAINED_TILE),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="run names (default: all)")
    arguments = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    selected = arguments.runs or list(TILE_RUNS) + list(TOP_RUNS)
    for name in selected:
        if name in TILE_RUNS:
            builder, argument = TILE_RUNS[name]
            write_tile_run(name, builder(argument))
        if name in TOP_RUNS:
            run = TOP_RUNS[name]()
            write_top_run(run)
            describe_top_run(run, sys.stdout)


if __name__ == "__main__":
    main()
