113.4375 GBd grade (clk_core 846.2 ps)
======================================

The grade runs the same RTL, outline and pins as release 1.0 with ``clk_core`` at 846.2 ps in
place of 903.3 ps. It is built as a metal-free ECO of 1.0's final databases (levels
``rxeq_tile_113g`` and ``rxeq_top_113g``), so every path that misses must be closed by
threshold-voltage swaps or the level goes back to a rebuild.

First measure
-------------

Run ``grade-measure-1`` timed 1.0's final layouts at the grade's period and sorted the misses
into classes, to decide the method for each level. Sign-off's partial runs gave the figures of
record::

    signoff run signoff/rxeq_tile_113g.toml --only slack -D level=rxeq_tile --out build/signoff/measure_tile_113g
    signoff run signoff/rxeq_top_113g.toml --only slack -D level=rxeq_top -D tile=rxeq_tile --out build/signoff/measure_top_113g

From their ``report.json``::

    setup/func/SS  fail  -0.049568 ns (at least 0), u_sample_pipe/window[47]$_DFF_P_/QN to u_ffe/output_sum[4].first_rows[90]$_DFF_P_/D; 264 of 3934 endpoints miss, by 6.039 ns in all
    hold/func/FF   pass  0.004508 ns (at least 0), scan_in[1] to u_ffe/output_sum[3].first_rows[2]$_DFF_P_/SI
    setup/func/SS  fail  -0.048478 ns (at least 0), u_core_regs.request_addr[0]$_DFFE_PP_/QN to u_core_regs.core_rsp_valid$_SDFF_PP0_/D; 43 of 9062 endpoints miss, by 0.6021 ns in all
    hold/func/FF   pass  0.004933 ns (at least 0), u_ahb_slave.bridge.response_rdata[17]$_DFFE_PP_/QN to u_reset_pipe.u_sync.first_stage$_DFF_P_/SI

The classes come from ``flow/scripts/swap_budget.tcl``, one session a level on one thread, run
from the project's root::

    CORE_PERIOD_PS=846.2 SWAP_LEVEL=rxeq_tile DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
        openroad -no_splash -threads 1 -exit flow/scripts/swap_budget.tcl
    (the same with SWAP_LEVEL=rxeq_top)

The script reads ``6_final.odb`` and ``6_final.spef`` of the level (the SPEF equals sign-off's
extraction apart from its header and the escaping of names), the kit's SS Liberty in all three
flavours, the top with 1.0's slow tile view, and the level's SDC in ``func`` mode, then reads
the SPEF again as sign-off does. Its sessions agree with sign-off exactly::

    swap budget rxeq_tile: func mode at SS, clk_core 846.2 ps, setup wns -49.6 ps, tns -6039.2 ps
    swap budget rxeq_top: func mode at SS, clk_core 846.2 ps, setup wns -48.5 ps, tns -602.1 ps

Every failing endpoint is put in a class by the names at the two ends of its worst path. In
the tile, paths from ``u_sample_pipe`` are the sample pipe, any path with an end in
``u_level_rf`` is the register file, and LMS is split into paths from the coefficients
(``u_lms`` to the S6 products) and paths into the integrators. At the top, the wrap link and
paths from ``u_reset_pipe`` come first, then the access net and decision bus with their tile
pins, then any other tile pin, then the units by name.

On the worst path of each class, the swappable delay is the delay of the LVT and RVT cells
whose SLVT twin the flow may use. SLVT cells, tile view arcs and view setup, clock cells, the
launch clock, wires and cells whose twin is on the flow's don't-use list stay fixed. The last
group holds every scan flop (``SDF*``) and the hold delay cells (``*xp*``), so the launch
register's clock-to-output is fixed as well.

SLVT gain
~~~~~~~~~

The review of this grade (item G1) takes 0.15 to 0.19 of an LVT cell's delay as the gain of a
swap to SLVT. The script checks it in place, with the kit's SS Liberty: the first 20 instances
of each cell are timed at their own slew and load, then as SLVT, and put back.

.. list-table:: SLVT delay over the cell's own delay, tile (top in brackets)
   :header-rows: 1

   * - cell
     - from LVT
     - from RVT
   * - NAND2x1
     - 0.863 (0.863)
     - 0.726 (0.794)
   * - AND2x2
     - 0.841 (0.833)
     - 0.647 (0.627)
   * - XOR2x2
     - 0.837 (0.832, one instance)
     - 0.642 (0.644, eight)
   * - BUFx4
     - 0.817 (none)
     - 0.644 (none)

An LVT swap gains 0.137 to 0.183 here, a little less than the review's figure at the low end
(NAND2x1), so the estimate takes 0.137 to 0.19. RVT cells gain 0.274 to 0.358 in the tile and
0.206 to 0.373 at the top. A class closes by swaps when its deficit is at most the low estimate
on its worst path. No verdict below changes between 0.137 and 0.15.

Each class's worst endpoint was also tried: every swappable cell of its worst path was given
its SLVT twin, the endpoint was timed again, and so on with the path that was then worst. The
trial column gives the endpoint's slack at the end and the number of cells swapped. Hold was
not judged in the trial.

Tile
~~~~

.. list-table:: rxeq_tile at 846.2 ps, SS (ps)
   :header-rows: 1

   * - class
     - endpoints
     - worst
     - TNS
     - swappable LVT + RVT
     - gain
     - deficit
     - verdict
     - trial (swaps)
   * - sample pipe
     - 45
     - -49.6
     - -1,280.7
     - 249.8 + 335.6
     - 126.1 to 167.7
     - 49.6
     - swaps
     - +1.8 (78)
   * - LMS coefficients
     - 124
     - -48.7
     - -3,477.6
     - 471.3 + 42.5
     - 76.4 to 104.8
     - 48.7
     - swaps
     - +7.6 (37)
   * - FFE S6 to S8
     - 22
     - -45.9
     - -528.8
     - 490.3 + 153.7
     - 109.4 to 148.2
     - 45.9
     - swaps
     - +33.8 (16)
   * - LMS integrators
     - 57
     - -21.2
     - -693.1
     - 392.7 + 319.1
     - 141.2 to 189.0
     - 21.2
     - swaps
     - +22.6 (15)
   * - slicer
     - 1
     - -15.5
     - -15.5
     - 505.7 + 142.8
     - 108.5 to 147.3
     - 15.5
     - swaps
     - +36.6 (12)
   * - register file
     - 15
     - -11.3
     - -43.6
     - 378.6 + 169.5
     - 98.4 to 132.7
     - 11.3
     - swaps
     - +42.1 (11)

Every class of the tile can be closed by swaps, and so can the worst path of each of the 264
endpoints on its own. The margin is thinnest where the S6 products meet: the sample pipe's worst
endpoint needed 78 swaps over successive paths to reach +1.8 ps, because each product register
is reached by many sample and coefficient paths, and swapping one leaves the next one failing.
Its worst path already carries 158.7 ps of SLVT cells and 86.2 ps of the launch flop's
clock-to-output. The tile goes ahead as a swap ECO.

Top
~~~

.. list-table:: rxeq_top at 846.2 ps, SS, 1.0's tile views (ps)
   :header-rows: 1

   * - class
     - endpoints
     - worst
     - TNS
     - swappable LVT + RVT
     - gain
     - deficit
     - verdict
     - trial (swaps)
   * - core registers
     - 23
     - -48.5
     - -358.1
     - 265.5 + 465.5
     - 132.3 to 224.2
     - 48.5
     - swaps
     - +171.0 (10)
   * - reset pipe
     - 7
     - -43.6
     - -106.8
     - 275.4 + 303.0
     - 100.2 to 165.4
     - 43.6
     - swaps
     - +116.1 (8)
   * - engine and sequencer
     - 6
     - -17.2
     - -82.5
     - 670.1 + 0
     - 91.9 to 127.3
     - 17.2
     - swaps
     - +11.1 (14)
   * - DAC bank
     - 6
     - -14.8
     - -49.3
     - 264.0 + 439.1
     - 126.7 to 214.1
     - 14.8
     - swaps
     - +127.1 (9)
   * - tile pins
     - 1
     - -5.4
     - -5.4
     - 0
     - 0
     - 5.4
     - rebuild
     - -5.4 (0)

No path of the wrap link, access net or decision bus fails. The one tile-pin miss is
``u_sequencer.lms_enable[7]`` into ``u_tile_7/lms_enable``, and nothing on it can be swapped
(``report_checks`` in a session set up as the script's)::

    2    2.38   42.62   72.30  557.45 ^ u_sequencer.lms_enable[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1    3.71   26.01   15.49  572.94 v _28032_/Y (INVx2_ASAP7_75t_SL)
    1    2.35   10.00   21.91  594.85 v place12660/Y (BUFx6f_ASAP7_75t_SL)
    1   31.91   10.75   17.19  612.04 v place12659/Y (BUFx12f_ASAP7_75t_SL)
               178.67   59.06  671.10 v u_tile_7/lms_enable (rxeq_tile)
                      -448.47  665.70   library setup time
                                -5.40   slack (VIOLATED)

The BUFx12f drives one long wire (59.1 ps) into the pin, which arrives at 178.7 ps of slew,
and the view's setup at that slew is 448.5 ps. The launch flop is a scan flop and is barred.
This class needs a rebuild of the top (a repeater on that net), unless the grade's own tile
view takes at least 5.4 ps off ``lms_enable``'s setup. The other four classes go ahead as a
swap ECO.

Paths into and out of the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path through each group of tile pins, passing or not, from the same session. The
view arc is the tile's clock-to-output (its own clock tree included) and the view setup is the
tile's check at the pin. Both come from the tile's timing model, so no top-level swap reaches
them. Top cells and wires are everything else in the data path after the launch clock.

.. list-table:: Tile boundary at 846.2 ps, SS (ps)
   :header-rows: 1

   * - path
     - slack
     - view arc
     - view setup (slew at the pin)
     - top cells and wires
   * - decision bus, ``u_tile_0/dec_sym[11]`` to ``decision_middle[11]``
     - +66.0
     - 384.3
     -
     - 428.2
   * - access response, ``u_tile_1/acc_rsp_valid`` to ``return_rdata[12]``
     - +86.4
     - 321.8
     -
     - 451.9
   * - access request, ``acc_req_addr[40]`` to ``u_tile_8/acc_req_addr[0]``
     - +120.2
     -
     - 184.6 (386.1)
     - 332.2
   * - wrap link, ``u_tile_15/nbr_post_out[16]`` to ``post_to_west[16]``
     - +203.9
     - 303.0
     -
     - 402.9
   * - wrap link, ``u_tile_0/nbr_pre_early_out[7]`` to ``pre_to_east[7]``
     - +284.8
     - 362.8
     -
     - 261.5
   * - wrap link, ``post_to_west[27]`` to ``u_tile_0/nbr_post_in[27]``
     - +150.2
     -
     - 37.1 (13.2)
     - 415.2
   * - wrap link, ``pre_to_east[5]`` to ``u_tile_15/nbr_pre_in[5]``
     - +148.6
     -
     - 30.5 (12.7)
     - 427.8
   * - neighbours, ``u_tile_7/nbr_post_out[28]`` to ``u_tile_8/nbr_post_in[28]``
     - +393.3
     - 320.3
     - 74.6 (28.9)
     - 1.1
   * - ``lms_enable[7]`` to ``u_tile_7/lms_enable``
     - -5.4
     -
     - 448.5 (178.7)
     - 186.0
   * - ``cnt_enable[11]`` to ``u_tile_11/cnt_enable``
     - +1.7
     -
     - 439.0 (70.6)
     - 197.6
   * - ``core_reset_tile[5]`` to ``u_tile_5/core_reset``
     - +6.3
     -
     - 412.0 (103.2)
     - 223.9
   * - ``cmp_therm[139]`` to ``u_tile_1/cmp_therm[49]``
     - +91.1
     -
     - 19.4 (13.7)
     - 142.2

The view arcs carry the 5% late derate. The review's figures for these paths come from earlier
layouts recorded in "Closure at the frozen outline": the decision bus's 311.7 ps of
clock-to-output from top-route-6c's views, the access return's 349 ps from the sign-off of top-route-5, and
the wrap link's 184.5 ps of setup at 469 ps of slew from a global-route session on
top-route-6. In the released layout the wrap link reaches both tiles at about 13 ps of slew
with 31 to 37 ps of view setup, and the slow view gives ``dec_sym`` at least 339.7 ps before
the derate. The largest view setup behind a slow edge is now on the access request (184.6 ps
at 386.1 ps), which passes by 120.2 ps. The loop controls and the reset into the tiles have the
least margin: ``cnt_enable`` passes by 1.7 ps and ``core_reset`` by 6.3 ps, both on 1.0's
views, so the grade's top must be timed again on the grade tile's views.

Not checked
~~~~~~~~~~~

Hold at FF after swaps, and the SLVT share they would leave, were not judged. The trial ran on
each class's worst endpoint only, not on every failing endpoint. The top was timed with 1.0's
tile views. The script stops on inputs it cannot read: with a SPEF cut after its first net it
ended with ``Error: swap_budget.tcl, 75 30406 routed drivers without parasitics, first
acc_req_addr[0]``, and without ``DONT_USE_CELLS`` it stopped before reading anything.

Release 1.0 after the speed-grade parameter
-------------------------------------------

Run ``make-signoff-6`` rebuilt release 1.0 once after the period became a parameter (commit
9301e9f, where the SDCs, the flow configuration and the sign-off configurations first read
``CORE_PERIOD_PS``): a fresh clone of that commit, an empty build folder, ``make signoff
NUM_CORES=8``. Every stage of both levels ran again, since their inputs' content had changed.
From synthesis of the tile to the top's final layout took 2 hours 16 minutes.

The final netlist (``6_final.v``) and DEF (``6_final.def``) of the tile, of the top and of the
top's ECO stage were compared with ``cmp`` against those of the release build folder: all six
equal byte for byte. The tile's sign-off then gave SIGNOFF PASS (27 passed). The top's sign-off
was still running when the machine was shut down, so this run has no top sign-off; the figures
of both levels at the current commit come from the clean run of both grades below.

The grade's ECO stage
---------------------

``make tile-eco-113g`` runs sign-off's slack check on 1.0's final tile at 846.2 ps, then
``eco.tcl``'s metal-free round on that layout: each failing endpoint in turn gets the swap on its
worst path that gains most, among every faster flavour of each data cell on the path, until the
endpoint has 5 ps of setup or no swap gains. Swaps are refused past 28% SLVT and where a path
through the swapped cell would lose hold below its guard. The first rounds, each from 1.0's
tile-route-5 layout (setup -49.6 ps, 264 endpoints, TNS -6,039 ps at 846.2 ps):

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - swaps
     - setup after (round's own session)
     - SLVT share
     - what it showed
   * - tile-eco-113g-1
     - gain judged at the endpoint; 20 ps hold guard on every path
     - 680
     - -37.74 ps, 15 endpoints
     - 8.55%
     - several paths into one S6 product register arrive within 0.01 ps of each other, so a
       swap on one of them gains nothing at the endpoint and the round gave those endpoints up
   * - tile-eco-113g-2
     - gain judged on the path through the swapped cell (``ECO_SWAP_GAIN=path``)
     - 1,156 (1,026 RVT to SLVT, 126 LVT to SLVT, 2 RVT to LVT), 1,963 s
     - -5.31 ps, 1 endpoint (``u_ffe/output_sum[4].first_rows[72]``); hold 4.51 ps at FF,
       7.01 ps at SS, as before
     - 10.80%
     - the last path had every data cell in SLVT but its launching scan flop, which the
       don't-use list barred
   * - tile-eco-113g-3
     - as -2, and scan flops already in the design may take a faster flavour
       (``ECO_SWAP_BARRED=1``)
     - 45 flop swaps more; stopped before its end
     - -5.36 ps at the same endpoint
     - 
     - the launching ``coefficient[26]`` flop to SLVT was refused: it took an inner scan path
       from 23.3 to 17.4 ps of hold at FF, under the single 20 ps guard
   * - tile-eco-113g-4
     - as -3, the guard split: 20 ps on paths with a tile pin at one end, 10 ps inside
     - 
     - 
     - 
     - no result: the machine was shut down during the round
   * - tile-eco-113g-5
     - as -4 (commit 9262277), in the clean run of both grades
     - 117 in 25 minutes, stopped
     - 
     - 7.55%
     - the split guard searched hold paths from the ports and to them for every candidate, at
       4 to 5 swaps a minute (two trial rounds of 40 swaps, with and without
       ``ECO_SWAP_BARRED``, gave the same rate; a round without any guard 27 a minute). The
       guard now runs those searches only where the worst hold path through the cell falls
       under 20 ps, which gives the same verdict (commit 427915a: 17 swaps a minute, the first
       19 swaps the same and in the same order)
   * - tile-eco-113g-6
     - as -4, with the guard of 427915a, 8 threads; the layout under the grade's sign-off
     - 872 (743 RVT to SLVT, 129 LVT to SLVT; 86 of them scan flops), 43 minutes
     - +5.14 ps, no endpoint under 0; hold 4.51 ps at FF and 7.01 ps at SS, as before the
       round
     - 9.87%
     - every failing tile class closes by swaps with no wire changed

The top's round
~~~~~~~~~~~~~~~

``make top-eco-113g`` strips the kit's cells from the grade tile's GDS for the merge, runs
sign-off's slack check on 1.0's final top at 846.2 ps with the grade tile's views (written by
``make tile-abstract-113g`` from tile-eco-113g-6), and then the same round as the tile's on that
layout. On the grade tile's views the top misses on 42 of 9,062 endpoints, worst -48.48 ps and
-596.7 ps in all, one endpoint fewer than on 1.0's views (grade-measure-1): the path from
``lms_enable`` into ``u_tile_7`` no longer misses.

.. list-table::
   :header-rows: 1

   * - run
     - swaps
     - setup after (round's own session)
     - hold after
     - SLVT share
   * - top-eco-113g-1 (commit 427915a, 8 threads, 2 minutes for the round)
     - 25: seven ``AND3x1``, one ``AND2x2``, one ``NAND2x1`` and one ``INVx4`` from RVT to SLVT
       on the core registers, the access net and the DAC bank; the sequencer's
       ``visit_offset[1]`` and ``[2]`` scan flops from LVT to SLVT for the threshold engine's
       ``write_code``; 13 hold buffers (``HB4xp67``) from RVT to SLVT on the bridge's
       ``core_req_*`` registers
     - +5.50 ps, no endpoint under 0
     - 4.93 ps at FF and 17.96 ps at SS, as before the round
     - 0.56% (0.46% before)

The 13 hold buffers sit on the AHB-side paths into the bridge's ``core_req_*`` registers (for
``core_req_wdata[5]``: ``hold_wdata[5]``, ``hold15159``, an ``AND3x1``, ``hold15160``, an
``AOI21x1`` and ``hold15161``, which drives the pin). At 846.2 ps those registers miss, or come
within the round's 5 ps aim, on another path, from ``u_reset_pipe.core_reset_top`` (sign-off's
slack run before the round: -2.6 ps into ``core_req_wdata[5]``, +0.5 ps into
``core_req_write``), and the buffer that drives each pin lies on that path too. The round judged
these swaps, and logged the endpoint's slack, by the first path that OpenSTA returns for the pin
(one per path group): the AHB-side path under the crossing bound, 357 to 412 ps. So the log does
not show the reset path's gain, and a swap that sped only the AHB-side path would have been
kept as well. The round's stop, its kept-swap limits and sign-off judge the worst path of every
group, and the round ended at +5.50 ps. Taking the worst of the returned paths would change the
choices of release 1.0's top round, so the round keeps it, and it is listed as a weakness.

Both grades from an empty build folder (make-signoff-7)
-------------------------------------------------------

A fresh clone of 9262277 and an empty build folder, 8 threads a run, at the start of a session.
``make signoff GRADE=113g`` built 1.0's tile to its ECO stage in 38 minutes. It was then stopped,
and its work went on as ``make tile-abstract-113g`` (the grade tile) and ``make top-eco`` (1.0's
top) side by side, since the grade tile's round and 1.0's top do not depend on each other. The
grade tile's round ran too slowly (tile-eco-113g-5, above) and ran again after 427915a was
pulled into the clone (tile-eco-113g-6); 1.0's top ECO stage, which reads the swap script, ran
with 427915a's as well. Then:

- ``make signoff`` (1.0) at 4b491e0: every stage up to date, SIGNOFF PASS on both levels
  (signoff-tile-11, 27 passed, setup +7.5 ps and hold +4.5 ps, 7.59 mW; signoff-top-13, 30
  passed, +8.6 and +4.9 ps, 133.76 mW, IR 0.74%), FLAT TIMING PASS (+7.5 ps at SS, +6.6 ps at
  FF), CLOCK SKEW PASS (insertion at most 486.9 ps, skew 68.9 ps at SS), scan shift, targets and
  four-state pass: release 1.0's figures.
- ``make top-eco-113g`` (top-eco-113g-1), and the grade's sign-off records:
  ``signoff run --record`` of ``rxeq_tile_113g`` (signoff-tile-113g-2: SIGNOFF PASS, 27 passed)
  and of ``rxeq_top_113g`` (signoff-top-113g-2: SIGNOFF PASS, 30 passed), committed as 4b491e0
  and 28fd202. Between them, signoff-tile-113g-3 (SIGNOFF PASS, 28 passed, ``record`` now
  compared) wrote the tile's report where the top's power and IR checks read it. Two earlier runs of the grade are not counted: signoff-tile-113g-1, a look at the
  tile before its record existed (every check passed but ``record``), and signoff-top-113g-1,
  whose power and IR checks found no tile report in ``build/signoff/rxeq_tile_113g``, since the
  tile's record run had written elsewhere (stopped).
- ``make scan-shift``, ``make targets`` and ``make four-state`` with ``GRADE=113g``: 4 passed,
  16 passed (SLVT 9.87% tile, 0.56% top, 9.41% whole; register file +79.0 ps at SS and +31.3 ps
  at FF at 846.2 ps; utilization 58.66%; channels 7.992 um), FOUR-STATE PASS.
- ``make handoff`` and ``make handoff-check`` of both grades (handoff-6), ``signoff run
  --release`` of both grade levels (release-check-3), and the last ``make signoff GRADE=113g``
  at 28fd202, below.

The layout pictures in ``runs/`` serve both grades: a grade level has 1.0's cells, places and
wires, and differs only in the implant layers of the swapped cells, which the pictures do not
draw.

Final netlists and DEF of this build (first 16 hex digits of SHA-256), for later comparison:
``rxeq_tile`` 6_final.v e16682eb37960dd8, 6_final.def 64717180d7a8ccd5; ``rxeq_top`` 6_final.v
b8bb759ba4d6a312, 6_final.def 7e87dcf21e33eae0; ``rxeq_tile_113g`` 6_final.v ee760bdba8fc00a5;
``rxeq_top_113g`` 6_final.v bbb590cd1ecdd92b. The grade levels' results hold no DEF.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rxeq_tile_113g``
     - ``rxeq_top_113g``
     - 1.0 (signoff-tile-11, signoff-top-13)
   * - setup at SS
     - +5.1 ps (``u_lms/coefficient[43]`` into an S6 product)
     - +5.5 ps
     - +7.5 ps, +8.6 ps
   * - hold at FF
     - +4.0 ps (``scan_in[1]`` into an S6 product's scan input)
     - +4.9 ps (bridge ``response_rdata[17]`` into the reset synchroniser's scan input)
     - +4.5 ps, +4.9 ps
   * - power at TT, sustained workload
     - 8.15 mW (internal 5.08, switching 3.00, leakage 0.071, clock 1.55), 4,728 ns
     - 143.51 mW, of which 130.43 mW in the 16 tiles
     - 7.59 mW, 133.76 mW
   * - static IR drop
     - 0.20% (1.38 mV)
     - 0.79% (5.51 mV)
     - 0.18%, 0.74%
   * - cells changed
     - 872 resized, 0 moved, added or removed, 0 nets rerouted
     - 25 resized, the same
     -
   * - clock slew at TT, insertion at SS, skew
     - 37.5 ps, 198.0 ps, 19.2 ps
     - 28.2 ps, 471.8 ps, 66.4 ps
     - the same

The last run
~~~~~~~~~~~~

``make signoff GRADE=113g`` at 28fd202 on that build: every stage up to date (the grade tile's
views written again), then signoff-tile-113g-4 (SIGNOFF PASS, 28 passed) and signoff-top-113g-3
(SIGNOFF PASS, 31 passed, both with ``record`` compared), scan shift (4 passed), flat timing,
flat clocks, targets (16 passed) and four-state (FOUR-STATE PASS). Flat timing at 846.2 ps::

    figure            flat      tile       top      diff
    setup SS           5.1       5.1       5.5       0.0
    hold FF            6.6       4.0       4.9       2.6
    FLAT TIMING PASS: every slack at least 0 ps, clk_core at 846.2 ps as in both sign-offs, setup and hold within 6 ps of the worse level

Flat clocks: insertion at most 486.9 ps at SS and 315.5 ps at FF, skew 68.9 and 45.2 ps over
34,437 registers, as at 106.25 GBd (no clock cell was swapped). ``signoff run --release`` on
both grade levels (release-check-3): SIGNOFF PASS, tile 28 and top 31 passed, nothing open.
