Clock trees and routing of both levels
======================================

Both levels went from their placed databases through clock tree synthesis, timing repair at
both corners with the constraints read again against the built tree, global and detailed
routing, fill and GDS (``make tile-final``, ``make top-final``).

Tile (tile-route-1)
-------------------

The tile's tree starts at its clock pin in the middle of the south edge. The tree builder found
1,712 register sinks and 24 clock gates, and built it from large LVT buffers with clock wires
estimated on M5. Repair after the tree, at both corners::

    [INFO RSZ-0094] Found 195 endpoints with setup violations.
        final |  ... |    5.012 |  0.0 |  0.0 |   0 | u_ffe/output_sum\[5\].first_rows\[91\]$_DFF_P_/D
    [INFO RSZ-0046] Found 322 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 661 hold buffers.

Most hold buffers sit in front of the capture registers. ``cmp_therm`` has a minimum input delay
of 0 against the mean register arrival, so every capture bit needs a small delay, as the
floorplan chapter expects. Global routing had no overflow (31.8% of M2 to M5 used), and repair
there added 94 buffers and 33 hold buffers. Detailed routing went from 8,744 violations in the
first pass to none in the seventh.

Sign-off of the routed tile (run ``signoff-tile-2``, 162b525) passed every check in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, func
     - +7.0 ps
   * - hold slack, FF
     - +9.2 ps
   * - mean clock arrival from the pin, SS / TT / FF
     - 205 / 147 / 116 ps
   * - clock skew
     - 17.5 ps
   * - static IR drop
     - 0.71% (limit 1%)
   * - power, basic run at TT
     - 14.0 mW
   * - cells, utilization
     - 29,751, 63.6% of the core
   * - router violations, DRC
     - 0, 0

Top, stock tree (top-route-1)
-----------------------------

With the stock tree builder the top's register tree spanned the whole 1 mm row (11 levels,
528 um of average sink wire), and its latency balancing added 58 delay buffers at the root.
A probe of the tree after CTS read the registers' arrival between 280 and 810 ps at the slow
corner, against the tiles' pins at about 414 ps (plus the tile's own 167 ps). Repair after the
tree then met a second fault::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_ahb_slave.bridge.hold_wdata[12]$_DFFE_PN_ (clocked by hclk)
          180.7  821.7   input external delay
                 903.3   max_delay
                 -67.0   slack (VIOLATED)

``scan_en`` was constrained against ``clk_core`` only, so its paths into the ``hclk``
registers fell under the crossing bound, which counts its input delay from the mean register
arrival (641 ps). Global routing had no overflow (10.1% used), but setup repair stayed at
-164 ps over 501 endpoints and hold repair at -51 ps on the decision bus after more than 1,000
iterations. The run was stopped in global routing.

Two changes followed. ``scan_en`` now has an input delay against ``hclk`` as well, and its
``clk_core`` launch into ``hclk`` registers (and the reverse) is a false path, since each
register sees it against its own clock. And the top's clock is built as the plan describes:
``flow/rxeq_top/clock_trunk.tcl`` places a root buffer at the pin and a binary trunk along the
south strip (1, 2, 4, 8 and 16 branch points, a repeater every two tile pitches), each of the
16 taps drives its tile's clock pin and the top's registers in that tile's column, and the tree
builder works below the taps only. ``flow/rxeq_top/clock_balance.tcl`` then puts each tile's
pin straight on its tap, delays the early tiles to the latest one, and delays every other
branch of a tap until its registers' mean arrival at SS equals the tile's pin arrival plus the
tile's own insertion from its view (166.9 ps at SS). A probe on the placed database read::

    clock balance: u_tile_0   pin at  327.5 ps, latest  411.8 ps, 5 buffers
    clock balance 2: clk_balance_1_35961_0   472 registers, mean 575.7 ps, target 578.6 ps

An earlier trial of the top against views written from the placed (not yet clocked) tile gave
the tiles a clock pin loaded by 1,955 flip-flops. The tree builder then added 1,537 delay
buffers, so the top waits for the routed tile's views.

Top, own trunk (top-route-2 to top-route-4)
-------------------------------------------

With the trunk and the balance, repair after the tree found 63 setup endpoints (worst
-21.7 ps, on the wrap link into tile 0) and 1,893 hold endpoints, and inserted 3,246 hold
buffers, most of them in front of the tiles' ``cmp_therm`` pins. Global routing then had no
overflow, but the flow's incremental reroute after repair left one gcell in the south strip
one track over (top-route-2)::

    violation type: Horizontal congestion
        comment: capacity:22 usage:23 overflow:1
        bbox = (859.5600, 3.4200) - (860.1300, 3.9900)
    [ERROR GRT-0116] Global routing finished with congestion.

A full reroute after repair cleared that gcell but gave long nets thin layers: the decision
bus net into ``dec_sym[25]`` read 113.5 fF with a 2,084 ps slew and the worst setup fell to
-428.5 ps, so that run was stopped before detailed routing (top-route-3). In top-route-4,
``flow/rxeq_top/post_grt.tcl`` repairs as the stock flow does and lets the last incremental
reroute end with a few overflowing gcells for the detailed router. It ended with none, at
-17.7 ps of setup and +12.1 ps of hold. Detailed routing took 55 minutes on 8 threads, from
10,183 violations in the first pass to none.

The stage chain of ``make top-final`` runs ORFS once a stage. A constraint file committed
during detailed routing was newer than the synthesis results, so the finish stage started the
top again from synthesis. It was stopped in global placement, and the finish and GDS steps were
run alone on the routed database. The synthesis netlist of the sign-off run is the one that
rerun wrote, from the same RTL and script. The first GDS merge also left ``rxeq_tile`` empty,
since the top's configuration did not name the tile's GDS (now ``ADDITIONAL_GDS``).

An ECO stage (``flow/scripts/eco.tcl``, ``make top-eco``) was tried on the routed top for the
slew and hold misses below. Reading the level's SDC over the written one crashed OpenSTA in
``enqueueRefPinInputDelays``. With the SDC read alone, the session's extracted slack read
+165 ps of setup and -114 ps of hold over 544 endpoints, far from sign-off's figures, which is
not yet understood, and its incremental reroute after 37 hold buffers stopped on congestion
(GRT-0116). The ECO stage does not work yet and is not part of ``make signoff``.

Sign-off of the top (signoff-top-1)
-----------------------------------

The first whole run on the routed top (74e648d's layout, both modes) ended in SIGNOFF FAIL.
Bench, coverage, mutants, equivalence, gate-level runs, LVS (traced, ASAP7 has no deck),
routing, antennas, placement, grid, macros, levels and goals passed. What failed is listed in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, func
     - setup -3.5 ps at SS (1 endpoint), hold -10.6 ps at FF (14 endpoints)
     - a DAC bank read path and scan SI paths in the DAC bank and access net, left by repair
   * - slack, shift
     - setup -2.08 ns on ``scan_en`` into the 86 ``hclk`` registers
     - a 2 ns shift input budget under the 903.3 ps crossing bound
   * - electrical
     - slew 484 ps against 320 ps on 41 pins at SS
     - long unbuffered wires into the decision output stage and the access net
   * - clocks
     - port skew 47.2 ps against 45.2 ps; clock slew 284 ps against 60 ps at TT on 195 pins
     - DAC bank port registers around the mean; subtrees run across the tiles to the north
       strip
   * - ir
     - 2.65% on VDD against 2%
     - the tiles' 224 mW reach M8 only through the macro grid's via stacks
   * - drc
     - 1,001 markers of M6.W.2 in 271 sampled windows
     - M6 pads of the M5 to M8 via stacks under 0.8 um M8 straps
   * - structure, crossings
     - 5 constant outputs, 20 unread inputs, 65 crossings without an entry
     - entries added with reasons; both checks pass in the partial run signoff-top-structure

Other figures: mean ``clk_core`` arrival at the top's registers 565 ps (SS), 444 ps (TT) and
375 ps (FF); power 236.8 mW with the workload's activity, of which the tiles 224.1 mW; 24,521
cells placed at the top and 500,537 in all (16 tiles of 29,751).
