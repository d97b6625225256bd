The project's own checks
========================

Each check that the project writes was run on the design and once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - bad input
     - result on the bad input
   * - ``tests/four_state/run.sh``
     - ``FOUR-STATE PASS`` (82 s)
     - the integrators' clock gate enable without ``core_reset`` (``rxeq_lms``)
     - ``FOUR-STATE unknown dec_sym at 63000`` and on, fails
   * - ``tests/bridge/run.sh``
     - ``bridge: 70 passed, 0 failed`` (34 s) at 0.9033 ns, later ``bridge: 142 passed, 0
       failed`` (48 s) at both grades' periods
     - the bridge without its one-cycle wait after coming up; a run at 0.8462 ns judged as one
       at 0.9033 ns, and a run without ``+core_period_ns`` (both kept in ``run.sh``)
     - ``bridge: 21 passed, 49 failed``: replayed requests, stale read data, a request latency
       of 16.88 core cycles; the period cases are refused
   * - ``tests/sequencer/run.sh``
     - ``sequencer: 10 passed, 0 failed`` (15 s)
     - mutant 92 of the top's sign-off draw (bit 4 of ``lms_visits_done`` inverted in the hold
       branch of its saturation), applied with ``sed`` to a copy of ``rxeq_sequencer.sv`` and
       given as ``SEQUENCER``
     - ``sequencer: 5 passed, 5 failed``: ``visit 65541 offset 0: threshold turn expected,
       thr_active 0 lms_active 1``
   * - ``tests/flow_check/check_flow.py``
     - ``FLOW CHECK PASS: 0 failed`` on both placed levels
     - a copy of the tile configuration with ``MAX_ROUTING_LAYER = M6``
     - exit 1 on the routing-layer item
   * - ``flow/scripts/ci_check.tcl``
     - passes on the tile at global placement
     - a copy of the tile SDC with a misspelt port (``cnt_enabel``)
     - fails on a constraint that matches nothing and a missing input delay
   * - ``make scan-shift`` (``tests/scan_shift``)
     - every chain of the final netlists shifts through: the tile's 2, the top's 35 with the
       tiles' 32 through the 16 tiles (``scan shift: 4 passed, 0 failed``)
     - the tile netlist with one flop's SI tied low, and with one clock gate's SE tied low (both
       kept as runs of the target); by hand, SI swapped between two chains
     - each fails: no match and the SI driver named; X at ``scan_out`` after the flush;
       the chain start reported
   * - ``make targets`` (``tests/targets``)
     - channels, SLVT share and register-file slack pass; tile utilization fails (63.0%)
     - twelve runs kept in the target: limits past the measured figure, 17 tiles expected, the
       tile database given as the top, a missing SPEF, a SPEF cut short, counter flops renamed,
       a tile SDC at the other grade's period, no ``CORE_PERIOD_PS``
     - each is refused with its reason (``targets: 13 passed, 1 failed`` on the design, before
       the two period cases were added)
   * - ``make flat-timing``, ``make flat-clocks`` (``tests/flat_timing``)
     - see ``flat_timing.txt``
     - missing netlist or SPEF, a sign-off report without slack, 15 tiles expected, a SPEF of
       the placed tile with the routed netlist, limits set past the figures; later the six
       cases of ``refuse.sh``, run by the target
     - each exits 1 with its reason

The bad inputs of the first five were scratch copies of the files named, not kept in the
repository. Those of the last three are arguments or runs of their targets.

Checks at the speed grade's period
----------------------------------

Scan shift, the targets, flat timing and the bridge test read 1.0's levels or a period of
903.3 ps, so on the 113.4375 GBd grade they would have judged 1.0's layouts or the wrong clock
and passed. Flat timing only printed its difference from sign-off, so it would have read
57.1 ps better than both levels' sign-offs and still passed. These checks now take the grade's
levels and period from make, and flat timing and the register-file report fail on a period
other than the grade's. The grade's own levels were not built yet, so everything below ran on
the 106.25 GBd build in ``build/`` (the final results of ``rxeq_tile`` and ``rxeq_top`` and
their sign-off reports), with the default ``GRADE``.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``make flat-timing FLAT_ARGS="--jobs 3"``
     - ``FLAT TIMING PASS``, setup +7.5 ps at SS, hold +6.6 ps at FF (make-signoff-4)
     - the same figures, period 903.3 ps in both func sessions and both reports, setup 0.0 ps
       and hold 2.1 ps from the worse level; ``FLAT TIMING PASS``, ``flat timing refusals: 6
       passed, 0 failed``; 11 minutes
   * - ``make flat-clocks``
     - insertion 486.9 ps, skew 68.9 ps at SS
     - the same, ``CLOCK SKEW PASS``
   * - ``make targets``
     - ``targets: 14 passed, 0 failed`` (make-signoff-4), register file +136.1 ps at SS
     - ``targets: 16 passed, 0 failed``, the same figures, the report now says
       ``period SS: clk_core at 903.3 ps``
   * - ``make scan-shift``
     - ``scan shift: 4 passed, 0 failed``
     - the same
   * - ``bash tests/bridge/run.sh``
     - ``bridge: 70 passed, 0 failed`` at 0.9033 ns
     - ``bridge: 142 passed, 0 failed``, 70 runs at each period and both period refusals

The refusals of flat timing printed, among others::

    FLAT TIMING FAIL: CORE_PERIOD_PS is 846.2 ps, and the tile's sign-off (.../rxeq_tile/report.json) timed clk_core at 903.3 ps
      func SS timed clk_core at 903.3 ps, CORE_PERIOD_PS at 846.2 ps
    CLOCK SKEW FAIL: the session in .../func_SS timed clk_core at 903.3 ps, and CORE_PERIOD_PS is 846.2
      setup at SS: flat 7.5 ps, 57.1 ps from the worse level's -49.6 ps
      hold at FF: flat 6.6 ps, 10.9 ps from the worse level's 17.5 ps

The register-file report with the tile SDC at the other grade's period printed::

    RF TIMING SS FAIL: clk_core at 846.2 ps, and CORE_PERIOD_PS is 903.3
    RF TIMING FF FAIL: clk_core at 846.2 ps, and CORE_PERIOD_PS is 903.3

The bridge bench now measures its own ``clk_core`` period. With the old precision of 1 ps, a
copy of the bench printed ``core_period_ns=0.9040`` when asked for 0.9033 and
``core_period_ns=0.8460`` for 0.8462, which ``run.sh`` would refuse, so the bench now runs at
1 fs. The old bench therefore ran at 0.904 ns, 0.7 ps slower than the grade's clock.

To see the sessions take the grade's period, flat timing also ran at 846.2 ps on the same
1.0 layouts, judged against copies of the slack-only sign-off runs of those layouts at
846.2 ps (``build/signoff/measure_tile_113g`` and ``measure_top_113g``, tile -49.6 ps, top
-48.5 ps)::

    CORE_PERIOD_PS=846.2 TILE_LEVEL=rxeq_tile TOP_LEVEL=rxeq_top python3 tests/flat_timing/flat_timing.py \
        --jobs 3 --out build/flat_timing/g2_at_846 --tile-report ... --top-report ...

    figure            flat      tile       top      diff
    setup SS         -49.6     -49.6     -48.5      -0.0
    hold FF            6.6       4.5       4.9       2.1
    period SS        846.2     846.2     846.2
    period FF        846.2     846.2     846.2

    FLAT TIMING FAIL: 1 failures
      setup func SS: -49.6 ps, from u_tile_0/u_sample_pipe/window[47]$_DFF_P_/QN to u_tile_0/u_ffe/output_sum[4].first_rows[90]$_DFF_P_/D

Flat and hierarchical timing agree at the new period, and the run fails only on the slack that
the grade's ECO has to recover. Flat setup at SS fell by exactly the 57.1 ps of the shorter
period, and the hold figures did not move.

Not yet run: any of these checks on ``rxeq_tile_113g`` and ``rxeq_top_113g``, which do not
exist yet, and ``tests/ci.sh`` as a whole, whose global placement and top synthesis would write
into 1.0's build folders. Its new steps ran alone: ``--only lock,design`` of both grade
configurations (14 and 8 s) and ``--early`` of each on the tile's placed database and the top's
synthesized netlist (26 and 31 s), each ``SIGNOFF PARTIAL`` with every check run passing. The
top's early run had no Liberty view of ``rxeq_tile_113g`` yet, so paths through the tiles were
not judged there.

Clock insertion of the ``hclk`` registers
-----------------------------------------

The insertion target counts from the block pin to any flop, but ``make flat-clocks`` listed only
``all_registers -clock clk_core`` in its func sessions and judged only those against 600 ps.
The top's ``hclk`` registers (the AHB slave with the ``hclk`` half of the bridge) were timed by
sign-off's setup and hold checks but their insertion was never measured at any corner; the only
``hclk`` figure was the hand-off Liberty's mean. The func sessions now write the late arrival of
the rising edge, with the derates, at every register of both clocks (``clock``, ``pin``,
``arrival_ps``), stop when a clock has no register, a register takes both clocks or a falling
edge, or no clock arrives at one, and record each clock's count. ``clock_skew.py`` judges the
latest register of each clock against 600 ps at SS and FF, keeps the ``clk_core`` skew check,
and fails when either clock has no register or the counts disagree. A table of the old layout
fails on its header, so sessions written before the change cannot be judged again.

Run make-clocks-1: 1.0's and 1.1's levels rebuilt from an empty build folder at 5ec6915 (8
threads), the four sign-offs (signoff-tile-13, signoff-top-14, signoff-tile-113g-5,
signoff-top-113g-4, each SIGNOFF PASS with the released figures), then ``make flat-timing
FLAT_ARGS="--jobs 3"`` and ``make flat-clocks`` for each grade, the two grades side by side
(about 15 minutes). Excerpts of the 106.25 GBd run are in ``flat_timing.txt``::

    corner clock    registers     min    mean insertion    skew  latest register
    SS     clk_core     34437   418.1   466.4     486.9    68.9  u_wrap_link.pre_to_east[7]$_DFF_P_/CLK
    SS     hclk            86   503.0   504.4     506.5       -  u_ahb_slave.bridge.hold_wdata[11]$_DFFE_PN_/CLK
    FF     clk_core     34437   270.3   303.8     315.5    45.2  u_tile_12/u_level_rf/level_entry[13].value[6]$_SDFF_PP1_/CLK
    FF     hclk            86   282.1   283.3     284.3       -  u_ahb_slave.bridge.hold_wdata[11]$_DFFE_PN_/CLK

    CLOCK SKEW PASS: insertion of clk_core and hclk at most 600 ps and clk_core skew at most 100 ps at SS, FF

``make flat-clocks GRADE=113g`` printed the same four rows and passed. The ``clk_core``
figures equal make-signoff-4's. The ``hclk`` registers are the latest flops of the block at SS (506.5 ps, 19.6 ps after the latest ``clk_core`` register and
93.5 ps inside the target), because the ``hclk`` tree is delayed toward the tiles' ``clk_core``
arrival; at FF they arrive before the ``clk_core`` registers. There are 86 of them: the top's
final netlist holds 3,243 scan flops, of which 3,157 are on ``clk_core``, and the floorplan's
count of ``hclk`` flops is also 86. No figure misses its target, so ``signoff/pending`` gets no
row.

Bad inputs, each seen to fail (the first two are runs of ``refuse.sh``, part of ``make
flat-timing``, on both grades; the third was run by hand once on the 106.25 GBd sessions)::

    hclk_register_late (one hclk arrival at SS set to 650 ps in a copy of the sessions)
        SS: hclk insertion 650.0 ps over 600, at u_ahb_slave.access_addr[0]$_DFFE_PP_/CLK
    hclk_registers_missing (the hclk rows and count taken out of the SS copy)
        CLOCK SKEW FAIL: .../negative/hclk_missing/sessions/func_SS/arrivals.tsv holds no hclk register
    clock_skew.py --max-insertion-ps 500 (below the hclk figure, above the clk_core one)
        SS: hclk insertion 506.5 ps over 500, at u_ahb_slave.bridge.hold_wdata[11]$_DFFE_PN_/CLK

``flat timing refusals: 8 passed, 0 failed`` on each grade. The ECO levels
(``rxeq_top_eco1``, ``rxeq_top_113g_eco1``) have no final layout in this build, so the check has
not run on them; ``make signoff ECO=eco1`` runs it as one of its checks.
