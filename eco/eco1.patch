diff -ruN -x __pycache__ -x cases -x '*.pyc' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -505,6 +505,8 @@
 def read_fields(address):
     if address >= top.ADDRESS_TILE or address == top.ADDRESS_CLEAR_DATA:
         return [(0, 15), (16, 23), (24, 31)]
+    if address == top.ADDRESS_DAC_WINDOW:
+        return [(0, 5), (6, 7), (8, 13), (14, 31)]
     if address == top.ADDRESS_LOOP_STATUS:
         return [(0, 0), (1, 1), (2, 2), (3, 5), (6, 9), (10, 31)]
     return [(0, 31)]
@@ -803,13 +805,14 @@
     return run.read(tile_address(2, 16), gap=0, response=top.ERROR, effect=False, note=note)
 
 
-def bridge_up_burst(run, first, last, spacing=3):
+def bridge_up_burst(run, first, last, spacing=3, address=top.ADDRESS_CTRL, expect=None):
     # Reads that start while the bridge may still be joining. The first one that finds it up
     # is the access in the first cycle after the bridge is up.
+    options = {} if expect is None else {"expect": expect, "mask": 0xFFFFFFFF}
     run.run_to(first)
     while run.cycle < last:
-        run.read(top.ADDRESS_CTRL, gap=spacing, response=top.EITHER, effect=False,
-                 note="bridge joining")
+        run.read(address, gap=spacing, response=top.EITHER, effect=False, note="bridge joining",
+                 **options)
 
 
 def top_reset_core():
@@ -1267,6 +1270,222 @@
     return run
 
 
+# DAC code window
+
+TARGET_UNREACHED = (1 << 20) - 1
+WINDOW_RESET_WORD = 0x3F00
+
+
+def window_word(low, high):
+    return low | high << 8
+
+
+def wait_for_round(run, round_index, tile):
+    sim = run.sim
+    while not (sim.turn == top.TURN_THRESHOLD and not sim.clear_pass and sim.round == round_index
+               and sim.visit_tile() == tile):
+        run.wait(1)
+
+
+def turn_end(run):
+    # first cycle after the pass that is running now
+    sim = run.sim
+    remaining = top.TILES - 1 - sim.visit_tile()
+    return run.cycle + sim.visit_length - sim.offset + remaining * sim.visit_length
+
+
+def raise_top_codes(run):
+    # no count reaches this target, so codes 12 to 14 always step up
+    for code in range(12, top.CODES):
+        run.write(top.ADDRESS_TARGET + 4 * code, TARGET_UNREACHED)
+
+
+def edge_targets(run, visit_length):
+    # Codes 0 to 2 keep their reset target of 0 and always step down, so they sit at L, and
+    # codes 12 to 14 sit at H. The codes between follow the quantiles of the channel.
+    quantiles = [((code + 1) * model.PHASES * top.TILES * visit_length) // 16
+                 for code in range(top.CODES)]
+    for code in range(3, 12):
+        run.write(top.ADDRESS_TARGET + 4 * code, quantiles[code])
+    raise_top_codes(run)
+
+
+def codes_between(codes, low, high, tiles=range(top.TILES)):
+    return all(low <= code <= high for tile in tiles for code in tile_codes(codes)[tile])
+
+
+def top_window_codes():
+    params = Params(seed=0x510E527F, hpre=12, h0=92, h1=28, h2=-10, noise=44, delay=3,
+                    cycles=7260)
+    run = TopRun("window_codes", params)
+    start(run)
+    status(run, 1)
+    run.write(top.ADDRESS_SETTLE, 0)
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(40, 47), require=top.OKAY)
+    run.read(top.ADDRESS_DAC_WINDOW)
+
+    # Rounds 0 to 4 in [40, 47], which leaves out the reset code, so every code is limited at
+    # its first write. The targets are written during the clear pass.
+    set_ctrl(run, 1, "threshold loop")
+    edge_targets(run, top.VISIT_BASE)
+    wait_for_round(run, 4, 0)
+    set_ctrl(run, 0, "stop after round 4")
+    run.to_turn(top.TURN_IDLE, 2)
+    first_end = run.cycle
+
+    # A narrower window between turns, and AHB codes on both sides of it. Every code keeps its
+    # value until the engine writes it.
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(42, 46), require=top.OKAY)
+    run.write(dac_address(3, 7), 20, require=top.OKAY, note="below the window")
+    run.write(dac_address(3, 8), 60, require=top.OKAY, note="above the window")
+    checks = {"ahb_low": run.read(dac_address(3, 7)), "ahb_high": run.read(dac_address(3, 8)),
+              "kept": run.read(dac_address(5, 14))}
+
+    # Round 5 adds nothing to a kept code, so the codes come into [42, 46] only by the limit
+    set_ctrl(run, 1, "threshold loop")
+    wait_for_round(run, 5, 6)
+    checks["engine_low"] = run.read(dac_address(3, 7), note="inside the window")
+    checks["engine_high"] = run.read(dac_address(3, 8), note="inside the window")
+    wait_for_round(run, 6, 0)
+    run.to_offset(2)
+    checks["tracking"] = run.read(top.ADDRESS_LOOP_STATUS)
+    wait_for_round(run, 6, 4)
+    params.window = (40, params.cycles - 20)
+    run.finish()
+
+    sim = run.final
+    history = sim.dac_history
+    assert codes_between(history[first_end], 40, 47)
+    expected = {"ahb_low": 20, "ahb_high": 60, "kept": 47, "engine_low": 42, "engine_high": 46}
+    for name, value in expected.items():
+        assert checks[name].expect == value, (name, checks[name].expect)
+    assert checks["tracking"].expect >> 3 & 7 == top.BISECTION_ROUNDS
+    assert codes_between(history[-1], 42, 46)
+    wanted = {(index, side) for index in range(top.BISECTION_ROUNDS + 1)
+              for side in ("low", "high")}
+    assert wanted <= sim.limits_met, sorted(wanted - sim.limits_met)
+    return run
+
+
+def top_window_rules():
+    params = Params(seed=0x9B05688C, hpre=8, h0=100, h1=20, h2=-6, noise=30, delay=3,
+                    cycles=1560)
+    run = TopRun("window_rules", params)
+    start(run)
+    status(run, 1)
+
+    # map, fields and transfer size
+    run.read(top.ADDRESS_DAC_WINDOW, note="reset value")
+    run.read(0x11C, require=top.ERROR, note="unmapped")
+    run.write(0x11C, window_word(1, 2), require=top.ERROR, note="unmapped")
+    run.write(top.ADDRESS_DAC_WINDOW, 0xFFFF0AC5, require=top.OKAY, note="reserved bits set")
+    run.read(top.ADDRESS_DAC_WINDOW, note="L 5, H 10")
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(21, 20), require=top.ERROR, note="L above H")
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(1, 2), size=0, note="byte transfer")
+    run.read(top.ADDRESS_DAC_WINDOW, note="unchanged")
+
+    # thr_run set in an idle visit made long enough that the next write lands inside it
+    run.to_offset(2)
+    run.write(top.ADDRESS_SETTLE, 60)
+    set_ctrl(run, 1, "threshold loop")
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(30, 40), require=top.ERROR,
+              note="thr_run set, turn not started")
+    run.write(top.ADDRESS_SETTLE, 0)
+    run.read(top.ADDRESS_DAC_WINDOW)
+
+    # A turn of one clear pass: thr_run is cleared before the pass ends
+    run.to_turn(top.TURN_THRESHOLD, 2)
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(30, 40), require=top.ERROR, note="clear pass")
+    wait_for_visit(run, 1, 2)
+    set_ctrl(run, 0, "stop after the clear pass")
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(30, 40), require=top.ERROR,
+              note="turn active, thr_run clear")
+    checks = {"during": run.read(top.ADDRESS_DAC_WINDOW)}
+
+    # The last write still lands in the turn's last cycle or earlier and is refused. The next
+    # one lands after the turn.
+    end = turn_end(run)
+    run.run_to(end - top.LANDING_LAST)
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(30, 40), require=top.ERROR,
+              note="judged in the turn's last cycle at the latest")
+    assert run.cycle >= end - top.LANDING_FIRST + 1
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(30, 40), require=top.OKAY, note="turn ended")
+    checks["after"] = run.read(top.ADDRESS_DAC_WINDOW)
+    params.window = (40, params.cycles - 20)
+    run.finish()
+
+    assert checks["during"].expect == window_word(5, 10)
+    assert checks["after"].expect == window_word(30, 40)
+    assert all(code == top.CODE_RESET for code in run.final.dac)
+    return run
+
+
+def top_window_resets():
+    params = Params(seed=0x1F83D9AB, hpre=-4, h0=98, h1=26, h2=-8, noise=40, delay=2,
+                    cycles=2670)
+    run = TopRun("window_resets", params)
+    start(run)
+    status(run, 1)
+    run.write(top.ADDRESS_SETTLE, 0)
+    run.write(top.ADDRESS_DAC_WINDOW, window_word(20, 20), require=top.OKAY, note="L = H")
+    set_ctrl(run, 1, "threshold loop")
+
+    # hresetn alone in the clear pass, with a window read in flight
+    wait_for_visit(run, 1, 3)
+    run.read(top.ADDRESS_DAC_WINDOW, gap=0, response=top.EITHER, effect=False,
+             note="in flight at hresetn")
+    run.wait(8)
+    run.reset_event(top.KIND_AHB_RESET_LOW)
+    run.wait(30)
+    release = run.cycle
+    run.reset_event(top.KIND_AHB_RESET_HIGH)
+    run.read(top.ADDRESS_ID, gap=0, note="first hclk cycle after hresetn")
+    bridge_up_burst(run, release + 4, release + 40, address=top.ADDRESS_DAC_WINDOW,
+                    expect=window_word(20, 20))
+    run.run_to(release + 200)
+    run.read(top.ADDRESS_DAC_WINDOW, require=top.OKAY)
+    status(run, 1)
+
+    # codes 12 to 14 step up from 32 and the others down, so L = H limits from both sides
+    raise_top_codes(run)
+    assert run.sim.clear_pass
+
+    # every code of the first bisection pass is 20; rst_core_n in the visit of tile 4
+    wait_for_round(run, 0, 4)
+    run.wait(20)
+    in_flight_read(run, "in flight at rst_core_n")
+    run.wait(2)
+    run.reset_event(top.KIND_CORE_RESET_LOW, "mid-pass")
+    run.wait(40)
+    written = tile_codes(run.sim.dac_history[run.cycle - 40])
+    release = run.cycle
+    run.reset_event(top.KIND_CORE_RESET_HIGH)
+    bridge_up_burst(run, release + 6, release + 40, address=top.ADDRESS_DAC_WINDOW,
+                    expect=WINDOW_RESET_WORD)
+    run.run_to(release + 150)
+    run.read(top.ADDRESS_DAC_WINDOW, require=top.OKAY)
+    status(run, 1)
+
+    # With the window at [0, 63] again, round 0 writes 16 and 48. Every burst read has completed
+    # before SETTLE and CTRL are written, so both land where the model has them.
+    run.run_to(release + 250)
+    run.to_offset(2)
+    run.write(top.ADDRESS_SETTLE, 0)
+    set_ctrl(run, 1, "threshold loop")
+    raise_top_codes(run)
+    wait_for_round(run, 0, 2)
+    params.window = (40, params.cycles - 20)
+    run.finish()
+
+    assert all(code == 20 for codes in written[:4] for code in codes)
+    assert all(code == top.CODE_RESET for codes in written[5:] for code in codes)
+    assert run.final.dac_window == top.WINDOW_RESET
+    assert {(0, "low"), (0, "high")} <= run.final.limits_met
+    last = tile_codes(run.final.dac_history[-1])
+    assert all(codes == [16] * 12 + [48] * 3 for codes in last[:2])
+    return run
+
+
 TOP_RUNS = {
     "workload": top_workload,
     "reset_core": top_reset_core,
@@ -1277,6 +1496,9 @@
     "close_targets": top_close_targets,
     "reset_at_launch": top_reset_at_launch,
     "stop_mid_pass": top_stop_mid_pass,
+    "window_codes": top_window_codes,
+    "window_rules": top_window_rules,
+    "window_resets": top_window_resets,
 }
 
 
diff -ruN -x __pycache__ -x cases -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -166,6 +166,170 @@
     assert top.non_decreasing([40] + [0] * 14) == [40] * 15
 
 
+def test_code_window_in_bisection():
+    assert top.update_code(32, 10, 1, 0, (40, 50)) == 40
+    assert top.update_code(32, 0, 1, 0, (40, 50)) == 48
+    assert top.update_code(48, 0, 1, 1, (40, 50)) == 50
+    assert top.update_code(40, 10, 1, 1, (40, 50)) == 40
+    assert top.update_code(32, 0, 1, 0, (5, 20)) == 20
+    assert top.update_code(8, 10, 1, 2, (5, 20)) == 5
+    assert top.update_code(32, 0, 1, 0, (44, 44)) == 44
+    assert top.update_code(32, 10, 1, 0, (44, 44)) == 44
+
+    # round 5 adds nothing, so only a code already outside the window meets a limit there
+    assert top.update_code(50, 0, 1, 5, (40, 50)) == 50
+    assert top.update_code(55, 0, 1, 5, (40, 50)) == 50
+    assert top.update_code(40, 10, 1, 5, (40, 50)) == 40
+
+
+def test_code_window_in_tracking():
+    assert top.update_code(50, 0, 1, 6, (40, 50)) == 50
+    assert top.update_code(40, 5, 1, 6, (40, 50)) == 40
+    assert top.update_code(45, 1, 1, 6, (40, 50)) == 45
+    assert top.update_code(45, 0, 1, 6, (40, 50)) == 46
+
+    # codes written over AHB outside the window come in at their next engine write
+    assert top.update_code(20, 0, 1, 6, (40, 50)) == 40
+    assert top.update_code(20, 5, 1, 6, (40, 50)) == 40
+    assert top.update_code(60, 0, 1, 6, (40, 50)) == 50
+    assert top.update_code(0, 5, 1, 6, (44, 44)) == 44
+
+
+def test_window_at_reset_is_release_one():
+    for current in range(64):
+        for round_index in range(7):
+            for below in (0, 1, 2):
+                assert top.update_code(current, below, 1, round_index) == \
+                    top.update_code(current, below, 1, round_index, (0, 63))
+
+
+def test_limit_before_or_after_non_decreasing():
+    rng = random.Random(3)
+    for _ in range(2000):
+        low = rng.randrange(64)
+        high = rng.randrange(low, 64)
+        proposals = [rng.randrange(-32, 96) for _ in range(top.CODES)]
+        limited_first = top.non_decreasing([model.clamp(v, low, high) for v in proposals])
+        limited_last = [model.clamp(v, low, high) for v in top.non_decreasing(proposals)]
+        assert limited_first == limited_last
+
+
+# DAC_WINDOW register
+
+def core_running():
+    params = top.Params(cycles=200)
+    samples = top.channel(params.seed, params.hpre, params.h0, params.h1, params.h2,
+                          params.noise, params.cycles)
+    sim = top.Top(params, samples, lambda index: top.LANDING_FIRST)
+    sim.add_event(0, top.Event(0, top.KIND_CORE_RESET_LOW))
+    while sim.cycle < 10:
+        sim.step()
+    sim.add_event(1, top.Event(10, top.KIND_CORE_RESET_HIGH))
+    while sim.cycle < 20:
+        sim.step()
+    return sim
+
+
+class Accesses:
+    """Transfers on a model top, each run to its answer."""
+
+    def __init__(self, sim):
+        self.sim = sim
+        self.count = 2
+
+    def add(self, kind, address, data=0, size=top.SIZE_WORD):
+        index = self.count
+        self.count += 1
+        self.sim.add_event(index, top.Event(self.sim.cycle, kind, address, data, size=size))
+        return index
+
+    def run(self, kind, address, data=0, size=top.SIZE_WORD):
+        index = self.add(kind, address, data, size)
+        for _ in range(top.LANDING_FIRST + 1):
+            self.sim.step()
+        outcome = self.sim.outcomes.get(index)
+        return None if outcome is None else (outcome.response, outcome.data)
+
+    def write(self, address, data, size=top.SIZE_WORD):
+        return self.run(top.KIND_WRITE, address, data, size)
+
+    def read(self, address):
+        return self.run(top.KIND_READ, address)
+
+
+def test_window_register_fields_and_refusals():
+    access = Accesses(core_running())
+    assert access.read(top.ADDRESS_DAC_WINDOW) == (top.OKAY, 0x3F00)
+    assert access.write(top.ADDRESS_DAC_WINDOW, 40 | 50 << 8) == (top.OKAY, 0)
+    assert access.read(top.ADDRESS_DAC_WINDOW) == (top.OKAY, 0x3228)
+    assert access.write(top.ADDRESS_DAC_WINDOW, 21 | 20 << 8) == (top.ERROR, 0)
+    assert access.write(top.ADDRESS_DAC_WINDOW, 9 | 9 << 8) == (top.OKAY, 0)
+    assert access.read(top.ADDRESS_DAC_WINDOW) == (top.OKAY, 0x0909)
+
+    # reserved bits are ignored, so this is L = 5, H = 10
+    assert access.write(top.ADDRESS_DAC_WINDOW, 0xFFFF0AC5) == (top.OKAY, 0)
+    assert access.read(top.ADDRESS_DAC_WINDOW) == (top.OKAY, 0x0A05)
+    assert access.sim.dac_window == (5, 10)
+
+    # a transfer of the wrong size never reaches the core registers
+    assert access.write(top.ADDRESS_DAC_WINDOW, 1 | 2 << 8, size=0) is None
+    assert access.sim.dac_window == (5, 10)
+    assert access.read(0x11C) == (top.ERROR, 0)
+    assert access.write(0x11C, 0) == (top.ERROR, 0)
+
+
+def test_window_write_judged_before_the_decode_cycle():
+    sim = core_running()
+    access = Accesses(sim)
+
+    # thr_run set only in the cycle before the decode cycle: the window write is refused, and a
+    # DAC write, judged in the decode cycle, is taken
+    for address, data, expected in ((top.ADDRESS_DAC_WINDOW, 40 | 50 << 8, top.ERROR),
+                                    (top.ADDRESS_DAC, 7, top.OKAY)):
+        index = access.add(top.KIND_WRITE, address, data)
+        sim.step()
+        sim.ctrl = 1
+        sim.step()
+        sim.ctrl = 0
+        sim.step()
+        assert sim.outcomes[index].response == expected
+    assert sim.dac_window == top.WINDOW_RESET
+    assert sim.dac[0] == 7
+
+    # thr_run set only in the decode cycle
+    index = access.add(top.KIND_WRITE, top.ADDRESS_DAC_WINDOW, 40 | 50 << 8)
+    sim.step()
+    sim.step()
+    sim.ctrl = 1
+    sim.step()
+    sim.ctrl = 0
+    assert sim.outcomes[index].response == top.OKAY
+    assert sim.dac_window == (40, 50)
+
+
+def test_window_and_resets():
+    sim = core_running()
+    access = Accesses(sim)
+    assert access.write(top.ADDRESS_DAC_WINDOW, 40 | 50 << 8) == (top.OKAY, 0)
+
+    # hresetn alone leaves the core registers
+    sim.add_event(90, top.Event(sim.cycle, top.KIND_AHB_RESET_LOW))
+    for _ in range(20):
+        sim.step()
+    sim.add_event(91, top.Event(sim.cycle, top.KIND_AHB_RESET_HIGH))
+    sim.step()
+    assert access.read(top.ADDRESS_DAC_WINDOW) == (top.OKAY, 0x3228)
+
+    sim.add_event(92, top.Event(sim.cycle, top.KIND_CORE_RESET_LOW))
+    for _ in range(10):
+        sim.step()
+    sim.add_event(93, top.Event(sim.cycle, top.KIND_CORE_RESET_HIGH))
+    for _ in range(10):
+        sim.step()
+    assert sim.dac_window == top.WINDOW_RESET
+    assert access.read(top.ADDRESS_DAC_WINDOW) == (top.OKAY, 0x3F00)
+
+
 # comparator bank
 
 def test_xorshift_seed_one():
diff -ruN -x __pycache__ -x cases -x '*.pyc' a/model/top_model.py b/model/top_model.py
--- a/model/top_model.py
+++ b/model/top_model.py
@@ -17,6 +17,8 @@
 CODES = 15
 SYMBOLS = TILES * model.PHASES
 CODE_RESET = 32
+CODE_MAX = 63
+WINDOW_RESET = (0, CODE_MAX)
 
 SETTLE_RESET = 8
 THR_PASSES_RESET = 4
@@ -42,6 +44,7 @@
 ADDRESS_LOOP_STATUS = 0x110
 ADDRESS_CLEAR_CMD = 0x114
 ADDRESS_CLEAR_DATA = 0x118
+ADDRESS_DAC_WINDOW = 0x120
 ADDRESS_TARGET = 0x140
 ADDRESS_DAC = 0x400
 ADDRESS_TILE = 0x800
@@ -111,7 +114,7 @@
     return zlib.crc32(symbols.to_bytes(24, "little"))
 
 
-def update_code(current, below, target, round_index):
+def update_code(current, below, target, round_index, window=WINDOW_RESET):
     """One engine step for one code: F(i) is below, the cumulative count."""
     if round_index < BISECTION_ROUNDS:
         step = 1 << (5 - round_index)
@@ -124,7 +127,7 @@
         value = current - 1
     else:
         value = current
-    return model.clamp(value, 0, 63)
+    return model.clamp(value, window[0], window[1])
 
 
 def non_decreasing(proposals):
@@ -233,6 +236,9 @@
         self.lms_visits = LMS_VISITS_RESET
         self.targets = [0] * CODES
         self.clear_data = 0
+        self.dac_window = WINDOW_RESET
+        self.threshold_busy = False
+        self.limits_met = set()
         self.dac = None
         self.counts = [None] * 16
         self.core_cycle = None
@@ -349,6 +355,8 @@
                 self.finish(index, ERROR)
             else:
                 self.finish(index, OKAY, self.clear_data)
+        elif address == ADDRESS_DAC_WINDOW:
+            self.window_access(index, write, data)
         elif ADDRESS_TARGET <= address < ADDRESS_TARGET + 4 * CODES:
             slot = (address - ADDRESS_TARGET) // 4
             if write:
@@ -381,6 +389,22 @@
         else:
             self.finish(index, OKAY, getattr(self, name))
 
+    def window_access(self, index, write, data):
+        low, high = self.dac_window
+        if not write:
+            self.finish(index, OKAY, low | high << 8)
+            return
+
+        # Judged on thr_run and the turn of the cycle before the decode cycle, so a turn that
+        # ends in between still refuses the write.
+        low = data & CODE_MAX
+        high = data >> 8 & CODE_MAX
+        if self.threshold_busy or low > high:
+            self.finish(index, ERROR)
+        else:
+            self.pending_writes.append(("dac_window", None, (low, high)))
+            self.finish(index, OKAY)
+
     def tile_answer(self, index, clear_command, response):
         valid, error, data = response
         assert valid
@@ -404,6 +428,7 @@
 
         # AHB landings of this cycle
         self.pending_writes = []
+        threshold_busy = bool(self.core_known and (self.ctrl & 1 or self.turn == TURN_THRESHOLD))
         if self.core_known and not reset:
             for index, event in self.landings.pop(cycle, []):
                 self.land(index, event)
@@ -529,6 +554,7 @@
         self.wrap_post = wrap_post
         self.wrap_pre = wrap_pre
         self.dac = dac
+        self.threshold_busy = threshold_busy
 
         if reset is None:
             self.core_known = False
@@ -559,6 +585,8 @@
         self.lms_visits = LMS_VISITS_RESET
         self.targets = [0] * CODES
         self.clear_data = 0
+        self.dac_window = WINDOW_RESET
+        self.threshold_busy = False
         self.dac = (CODE_RESET,) * (TILES * CODES)
         self.counts = [None] * 16
         self.core_cycle = 0
@@ -575,10 +603,20 @@
         tile = self.visit_tile()
         total = 0
         proposals = []
+        low, high = self.dac_window
         for code in range(CODES):
             total += self.counts[code]
             current = self.dac[CODES * tile + code]
-            proposals.append(update_code(current, total, self.targets[code], self.round))
+            target = self.targets[code]
+            value = update_code(current, total, target, self.round, self.dac_window)
+
+            # limits met, by round, so that the generator can show its cases reach them
+            free = update_code(current, total, target, self.round, (-CODE_MAX, 2 * CODE_MAX))
+            if free < low:
+                self.limits_met.add((self.round, "low"))
+            if free > high:
+                self.limits_met.add((self.round, "high"))
+            proposals.append(value)
         written = non_decreasing(proposals)
         for code in range(1, CODES):
             assert written[code] >= written[code - 1]
diff -ruN -x __pycache__ -x cases -x '*.pyc' a/rtl/top/rxeq_core_regs.sv b/rtl/top/rxeq_core_regs.sv
--- a/rtl/top/rxeq_core_regs.sv
+++ b/rtl/top/rxeq_core_regs.sv
@@ -1,7 +1,8 @@
 // Core-domain registers behind the AHB bridge. Every request is decoded one cycle after it
 // arrives and answered exactly once: loop settings and status at once, tile registers and counter
 // clears after their round trip over the access net, and DAC codes after the bank's read or write
-// bus has taken them. DAC writes are refused while the threshold loop may own the bank.
+// bus has taken them. DAC and DAC window writes are refused while the threshold loop may own the
+// bank.
 module rxeq_core_regs (
     input  logic         clk_core,
     input  logic         core_reset,
@@ -22,6 +23,8 @@
     output logic [7:0]   thr_passes,
     output logic [15:0]  lms_visits,
     output logic [299:0] targets,
+    output logic [5:0]   window_low,
+    output logic [5:0]   window_high,
     input  logic         thr_active,
     input  logic         lms_active,
     input  logic         clear_pass,
@@ -77,6 +80,8 @@
     logic [3:0]  dac_word_tile;
     logic [3:0]  dac_word_index;
     logic        dac_locked;
+    logic        window_hit;
+    logic        window_refused;
     logic [31:0] local_rdata;
 
     // Address decode
@@ -149,6 +154,8 @@
             thr_passes <= 8'd4;
             lms_visits <= 16'd64;
             clear_data <= 24'd0;
+            window_low <= 6'd0;
+            window_high <= 6'd63;
             for (int i = 0; i < 15; i++) begin
                 target[i] <= 20'd0;
             end
@@ -187,6 +194,16 @@
                         if (request_write && is_target) begin
                             target[target_index] <= request_wdata[19:0];
                         end
+                    end else if (window_hit) begin
+                        core_rsp_valid <= 1'b1;
+                        core_rsp_error <= window_refused;
+                        if (!request_write) begin
+                            core_rsp_rdata <= {18'd0, window_high, 2'd0, window_low};
+                        end
+                        if (request_write && !window_refused) begin
+                            window_low <= request_wdata[5:0];
+                            window_high <= request_wdata[13:8];
+                        end
                     end else if (is_status || is_clear_data) begin
                         core_rsp_valid <= 1'b1;
                         core_rsp_error <= request_write;
@@ -253,6 +270,16 @@
         end
     end
 
+    // DAC window decode and refusal, judged when the request is taken
+    // The decode cycle then sees two flags, and none of the address or data compares, because the
+    // response decode is the slowest path of the core registers.
+    always_ff @(posedge clk_core) begin
+        if ((state == IDLE) && core_req_valid) begin
+            window_hit <= (core_req_addr == 12'h120);
+            window_refused <= core_req_write && (dac_locked || (core_req_wdata[5:0] > core_req_wdata[13:8]));
+        end
+    end
+
     // Access net and DAC bus fields, set while decoding
     always_ff @(posedge clk_core) begin
         if (state == DECODE) begin
diff -ruN -x __pycache__ -x cases -x '*.pyc' a/rtl/top/rxeq_thresh_engine.sv b/rtl/top/rxeq_thresh_engine.sv
--- a/rtl/top/rxeq_thresh_engine.sv
+++ b/rtl/top/rxeq_thresh_engine.sv
@@ -1,8 +1,8 @@
 // One threshold engine serves the 240 comparator codes, one tile per visit. In a threshold visit it
 // reads the tile's 16 hit counters over the access net, adds one response per cycle into the
 // cumulative count and compares it with that threshold's target. Outside a clear pass it then steps
-// the tile's 15 codes one per cycle, keeps them non-decreasing and sends them to the DAC bank, and
-// every visit ends with one clear-all of the tile's counters.
+// the tile's 15 codes one per cycle, limits them to the DAC window, keeps them non-decreasing and
+// sends them to the DAC bank, and every visit ends with one clear-all of the tile's counters.
 module rxeq_thresh_engine (
     input  logic         clk_core,
     input  logic         core_reset,
@@ -13,6 +13,8 @@
     input  logic [3:0]   visit_tile,
     input  logic [2:0]   round,
     input  logic [299:0] targets,
+    input  logic [5:0]   window_low,
+    input  logic [5:0]   window_high,
 
     output logic         net_valid,
     output logic [1:0]   net_op,
@@ -54,6 +56,10 @@
     logic [7:0]  delta;
     logic [7:0]  sum;
     logic [5:0]  proposed;
+    logic        first_code;
+    logic        over_high;
+    logic        under_low;
+    logic        over_previous;
     logic [5:0]  monotonic;
 
     assign write_visit = thr_active && !clear_pass;
@@ -147,8 +153,25 @@
         end
     end
 
-    // Keep the codes non-decreasing
-    assign monotonic = ((code_index == 4'd0) || (proposed > write_code)) ? proposed : write_code;
+    // Limit to the window and keep the codes non-decreasing
+    // The three comparisons of the proposal run side by side. After code 0 the code written for
+    // i-1 already lies in the window, so a proposal below L loses to it and needs no test of its own.
+    assign first_code = (code_index == 4'd0);
+    assign over_high = (proposed > window_high);
+    assign under_low = (proposed < window_low);
+    assign over_previous = (proposed > write_code);
+
+    always_comb begin
+        if (over_high) begin
+            monotonic = window_high;
+        end else if (first_code && under_low) begin
+            monotonic = window_low;
+        end else if (first_code || over_previous) begin
+            monotonic = proposed;
+        end else begin
+            monotonic = write_code;
+        end
+    end
 
     always_ff @(posedge clk_core) begin
         if (code_window) begin
diff -ruN -x __pycache__ -x cases -x '*.pyc' a/rtl/top/rxeq_top.sv b/rtl/top/rxeq_top.sv
--- a/rtl/top/rxeq_top.sv
+++ b/rtl/top/rxeq_top.sv
@@ -46,6 +46,8 @@
     logic [7:0]   thr_passes;
     logic [15:0]  lms_visits;
     logic [299:0] targets;
+    logic [5:0]   window_low;
+    logic [5:0]   window_high;
 
     logic [8:0]   visit_offset;
     logic [8:0]   closing_offset;
@@ -158,6 +160,8 @@
         .thr_passes      (thr_passes),
         .lms_visits      (lms_visits),
         .targets         (targets),
+        .window_low      (window_low),
+        .window_high     (window_high),
         .thr_active      (thr_active),
         .lms_active      (lms_active),
         .clear_pass      (clear_pass),
@@ -214,6 +218,8 @@
         .visit_tile     (visit_tile),
         .round          (round),
         .targets        (targets),
+        .window_low     (window_low),
+        .window_high    (window_high),
         .net_valid      (engine_net_valid),
         .net_op         (engine_net_op),
         .net_addr       (engine_net_addr),
diff -ruN -x __pycache__ -x cases -x '*.pyc' a/tb/rxeq_top_tb.sv b/tb/rxeq_top_tb.sv
--- a/tb/rxeq_top_tb.sv
+++ b/tb/rxeq_top_tb.sv
@@ -185,7 +185,7 @@
   task automatic load_vectors();
     string folder;
 
-    folder = $sformatf("tests/cases/top_%0s", test_name);
+    folder = $sformatf("build/eco1/tests/cases/top_%0s", test_name);
     foreach (params[index])
       params[index] = {1'b1, 32'b0};
     foreach (event_lines[index])
