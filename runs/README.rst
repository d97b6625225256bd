Runs
====

Every flow run that decided something, newest last. Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner (FF), with 5% OCV and 27 ps of setup and 8 ps of hold
uncertainty. Placement runs show the flow's placed-timing script (ideal clocks, estimated
wires), routing runs the last repair of the flow and, where the run reached GDS, sign-off's
own figures on extracted parasitics. A blank is a figure the run did not reach. Area is the
standard-cell area, tiles excluded at the top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - tile-synth-5
     - tile
     - ``NUM_TAPS`` = 5
     - synthesis
     -
     -
     -
     -
     -
     - 2,845.9
   * - tile-place-1
     - tile
     - ``NUM_TAPS`` = 6, 4ce477c
     - detailed placement
     - -11.1
     - -153.8
     -
     -
     -
     - 3,579.1
   * - top-place-1
     - top
     - 4ce477c
     - detailed placement
     - -246.8
     - -275,246.7
     -
     -
     -
     -
   * - top-place-2
     - top
     - 88a20e3
     - detailed placement
     - -348.7
     - -1,751.4
     -
     -
     -
     -
   * - top-place-3
     - top
     - 88a20e3, flow of 8c14f68
     - detailed placement
     - -25.5
     - -25.5
     -
     -
     -
     - 2,661.4
   * - top-place-4
     - top
     - 67862a6
     - detailed placement
     - -1.8
     - -1.8
     -
     -
     -
     - 2,670.9
   * - tile-route-1
     - tile
     - 67862a6, flow of 3ef6558
     - GDS, sign-off PASS (162b525)
     - +7.0
     - 0
     - +9.2
     - 0
     - 0
     - 3,711.3
   * - top-route-1
     - top
     - 67862a6, flow of 9133672 (stock tree)
     - global route, stopped in repair
     - -164.1
     - -24,419
     - -51.3
     - 0
     -
     -
   * - top-route-2
     - top
     - 67862a6, flow of 3d52fc9 (trunk)
     - global route, stopped on congestion after repair
     - -17.7
     - -27.5
     - +12.1
     - 1 gcell
     -
     -
   * - top-route-3
     - top
     - 67862a6, flow of 250a731 (full reroute after repair)
     - detailed route, stopped at its start
     - -428.5
     -
     - -19.6
     - 0
     -
     -
   * - top-route-4
     - top
     - 67862a6, flow of 70caec1 (trunk, stock repair at global route)
     - GDS, sign-off FAIL (signoff-top-1, 74e648d)
     - -3.5 (func); -2,080 (shift)
     - -3.5 (func)
     - -10.6
     - 0
     - 0 router, 1,001 deck (M6.W.2)
     - 3,099.8
   * - tile-route-2
     - tile
     - 67862a6, flow of b1c42c0 (frozen outline, HB delay cells)
     - GDS, SIGNOFF PASS (signoff-tile-4, b1c42c0)
     - +7.5
     - 0
     - +4.5
     - 0
     - 0
     - 3,755.5
   * - top-route-5a
     - top
     - 67862a6, flow of 29e8e94 (trunk and spine, new grid)
     - clock tree, stopped in global route
     - -138.3 (after the tree, estimated)
     - -265.8
     -
     -
     -
     -
   * - top-route-5
     - top
     - 67862a6, flow of 2faa80a (wrap registers fixed mid-row, slew repaired after the timing repair)
     - GDS, sign-off FAIL (signoff-top-2, 2e3f333)
     - -37.8 (func); shift met
     - -52.4 (func)
     - -9.1
     - 0
     - 0 router, 0 deck
     - 3,250.0
   * - tile-route-3
     - tile
     - 67862a6, flow of 01e3354 (rebuilt from an empty build folder, ECO stage)
     - GDS, ECO stage changed nothing, SIGNOFF PASS (signoff-tile-5, 01e3354; again signoff-tile-6
       at b6c4280, whose ECO stage read the same slack and changed nothing; signoff-tile-7 at
       e07e63e, with the tile's power on the new ``sustained`` bench run, failed only ``record``
       on the power figure, 7.59 mW against 13.70 mW recorded from the random ``basic`` run; the
       figure was recorded in signoff-tile-8, SIGNOFF PASS)
     - +7.5
     - 0
     - +4.5
     - 0
     - 0
     - 3,755.5
   * - top-route-6a
     - top
     - 67862a6, flow of 01e3354 (access-net quarter registers fixed)
     - clock tree, stopped
     - -38.7 (placed); 15 clock pins at 97 to 102 ps TT (estimated)
     -
     -
     -
     -
     - 2,725.4 (placed)
   * - top-route-6b
     - top
     - 67862a6, flow of ecab9a0 (register clusters of 12 within 30 um)
     - clock tree, stopped
     - the same leaf as top-route-6a
     -
     -
     -
     -
     -
   * - top-route-6c
     - top
     - 67862a6, flow of f686583 (a clock tap for the middle channel)
     - clock tree, stopped
     - -73.9 (after the tree, estimated)
     -
     -
     -
     -
     -
   * - top-route-6
     - top
     - 67862a6, flow of f57080b (S10 registers fixed, long clock leaves split or moved)
     - detailed route, stopped in its first pass
     - -96.8 (global route, after repair)
     -
     - +19.2
     - 0
     -
     -
   * - top-route-7
     - top
     - 67862a6, flow of 371cd78 (only the wrap registers on the middle channel's tap)
     - detailed route, stopped in its second pass
     - -108.7 (global route, after repair)
     -
     - +19.7
     - 0
     -
     -
   * - top-stations
     - top
     - 67862a6, flow of 371cd78 with the long-net stations in placement (not committed)
     - global route
     - -85.6 (global route, after repair)
     -
     - +19.4
     - 0
     -
     - 2,866.2 (placed)
   * - top-pinbuf
     - top
     - 67862a6, flow of 371cd78 with the wrap pin buffers (committed after it)
     - global route
     - -98.6 (global route, after repair and reroute); +5.6 after the timing repair
     -
     - +20.1
     - 0
     -
     -
   * - top-route-8
     - top
     - 67862a6, flow of b6c4280 (pin buffers, resistance-aware global route)
     - detailed route, stopped in its tenth pass (49 Rect Only markers of the trunk's rule)
     - +12.5 (global route, after repair)
     -
     - +20.1
     - 0
     - 49 router (pass 9)
     - 2,729.3 (placed)
   * - top-route-8b
     - top
     - 67862a6, flow of d4f35df (trunk rule at the default width on M4 and M5 for the router)
     - detailed route from top-route-8's global routes, stopped in its tenth pass when the
       session ended (13 markers, spacing and shorts on M2, M3 and M6, none Rect Only)
     - +12.5 (global route, after repair)
     -
     - +20.1
     - 0
     - 13 router (pass 9)
     - 2,729.3 (placed)
   * - top-route-8c
     - top
     - 67862a6, flow of d4f35df, the same inputs as top-route-8b
     - GDS; detailed route from top-route-8's global routes, no marker after 12 passes (3 h 2 min);
       whole sign-off of the routed layout before the ECO stage (signoff-top-finish-8c) FAIL on
       setup and slew only; ECO stage and sign-off of its result running when recorded
     - -24.4 (sign-off, 2 endpoints)
     - -25.1
     - +4.9
     - 0
     - 0 router, 0 deck
     - 3,247.5
   * - signoff-top-9
     - top
     - 67862a6, flow of 1ae6527: top-route-8c's layout with the metal-free ECO stage
       (16 threshold-voltage swaps, no wire changed)
     - whole sign-off of 6_final, 8 threads: SIGNOFF FAIL on record (not run with --record) and
       on the pending row for slack, which nothing fails under any more; open: electrical, one
       pin (place12886/A, 332.2 ps at SS against 320); every other check passed (DRC 66 min)
     - +8.6 (sign-off)
     - 0
     - +4.9
     - 0
     - 0 deck
     - 3,247.5
   * - top-pdn10
     - top
     - 67862a6, flow of fae1ea8 with the M8 strap pairs every 10.8 um instead of 5.4 um and
       the trunk rule at the default width on M4 and M5 from the tree on (a trial in its own
       build folder, 4 threads)
     - detailed route, stopped in its second pass (a trial of the router's time)
     - +8.8 (global route, after repair)
     -
     - +20.0
     - 0
     - 11,666 router (pass 1)
     -
   * - top-resaware
     - top
     - 67862a6, flow of b6c4280 (resistance-aware global route), from top-pinbuf's tree
     - global route
     - +12.5 (global route, after repair and reroute)
     -
     - +20.1
     - 0
     -
     -
   * - tile-route-4
     - tile
     - 67862a6, flow of 406c418 (``make signoff`` from an empty build folder, 8 threads)
     - GDS and ECO stage (no change); the layout of tile-route-3 again (the same slacks in the
       ECO session); 43 minutes from synthesis to the views
     - +7.5 (ECO session)
     - 0
     - +4.5
     - 0
     - 0 router
     - 3,755.5
   * - signoff-tile-9
     - tile
     - tile-route-4
     - whole sign-off, 4 threads, 9 minutes: SIGNOFF PASS, figures within 2% of those recorded
     - +7.5 (sign-off)
     - 0
     - +4.5
     - 0
     - 0 deck (36 of 72 windows)
     - 3,755.5
   * - top-route-9
     - top
     - 67862a6, flow of 406c418 from the same empty build folder, the ECO stage of 3b305ab
     - GDS; detailed route 12 passes to no marker in 68 minutes, the markers of top-route-8c
       pass for pass; ECO stage: the same 16 swaps as signoff-top-9, one slew pin left
     - +8.6 (ECO session, after)
     - 0
     - +4.9
     - 0
     - 0 router
     - 3,247.5
   * - signoff-top-10
     - top
     - top-route-9 with its ECO stage as above
     - whole sign-off with ``--record``, stopped after its first checks for the drive-up below
     -
     -
     -
     -
     -
     -
   * - eco-resize-trial
     - tile
     - tile-route-4's 6_finish, drive-up in place of 414d89f and of 89ef242 (``make eco-resize-trial``)
     - 40 buffers and inverters resized in place in each trial; sign-off's drc (two draws of
       windows each) and lvs pass on the results
     -
     -
     -
     -
     - 0 deck
     -
   * - signoff-top-11
     - top
     - top-route-9 with the ECO stage of 89ef242 (16 swaps and ``place12887`` from ``BUFx3`` to
       ``BUFx4`` in place)
     - whole sign-off with ``--record``, 8 threads, 28 minutes: SIGNOFF PASS; no slew pin over
       (worst 314.1 ps at SS); the resized cell lies outside the 303 DRC windows drawn
     - +8.6 (sign-off)
     - 0
     - +4.9
     - 0
     - 0 deck (303 of 1,512 windows)
     - 3,247.5
   * - release-check-1
     - both
     - signoff-tile-9's and signoff-top-11's layouts, commit a67fbce
     - ``signoff run --release`` on each level (the release bars, nothing may be open): SIGNOFF
       PASS on both (tile 27 passed, top 30 passed, record within 2% of the recorded figures)
     - +7.5, +8.6
     - 0
     - +4.5, +4.9
     - 0
     - 0 deck
     -
   * - signoff-top-drc-seed5
     - top
     - signoff-top-11's layout; ``signoff run --only drc --seed 5`` (seeds 1 to 4 drew no window
       holding the resized ``place12887`` and were stopped once their windows were cut)
     - DRC of another 303 windows, among them the one holding ``place12887``: pass
     -
     -
     -
     -
     - 0 deck
     -
   * - make-signoff-2
     - both
     - ``make signoff`` at 77f07c7 on the rebuilt build folder, every stage current
     - tile SIGNOFF PASS; top SIGNOFF FAIL on power, IR, levels and record: the tile's sign-off,
       run side by side, had emptied the report that the top's ``[[macro]]`` entry reads
     -
     -
     -
     -
     - 0 deck
     -
   * - make-signoff-3
     - both
     - ``make signoff`` at 153ea0b on the rebuilt build folder, every stage current, sign-offs
       one after the other
     - SIGNOFF PASS on both levels (tile 27, top 30 passed, record within 2%); scan shift,
       flat timing, flat clocks, targets and four-state pass; the target ends without error
     - +7.5, +8.6
     - 0
     - +4.5, +4.9
     - 0
     - 0 deck
     -
   * - handoff-3
     - both
     - signoff-tile-9's and signoff-top-11's layouts, commit a67fbce
     - ``make handoff`` (the top's views written for the first time) and ``make handoff-check``
       with both sign-off reports: 20 passed, 0 failed, the top's port timing within 1.6 ps of
       its netlist at every corner
     -
     -
     -
     -
     -
     -
   * - make-signoff-4
     - both
     - ``make signoff`` from a fresh clone of 57920a7 into an empty build folder, 8 threads
       (the release run; layouts tile-route-5 and top-route-10, sign-offs signoff-tile-10 and
       signoff-top-12)
     - SIGNOFF PASS on both levels (tile 27, top 30 passed, record within 2%); scan shift, flat
       timing, flat clocks, targets and four-state pass; 3 hours 15 minutes, the target ends
       without error
     - +7.5, +8.6
     - 0
     - +4.5, +4.9
     - 0
     - 0 deck
     - 3,755.5, 3,247.5
   * - release-check-2
     - both
     - make-signoff-4's layouts
     - ``signoff run --release`` on each level: SIGNOFF PASS on both (tile 27, top 30 passed,
       nothing open)
     - +7.5, +8.6
     - 0
     - +4.5, +4.9
     - 0
     - 0 deck
     -
   * - handoff-4
     - both
     - make-signoff-4's layouts
     - ``make tile-handoff``, ``make top-handoff`` and ``make handoff-check`` with both sign-off
       reports: 20 passed, 0 failed
     -
     -
     -
     -
     -
     -
   * - make-signoff-5
     - both
     - ``make signoff`` in a clean checkout of 9fbd7d7 (tag ``v1.0``) on make-signoff-4's build
       folder
     - every flow stage of both levels up to date; SIGNOFF PASS on both levels (tile 27, top 30
       passed) and every project check passes, as in make-signoff-4; 57 minutes
     - +7.5, +8.6
     - 0
     - +4.5, +4.9
     - 0
     - 0 deck
     - 3,755.5, 3,247.5
   * - handoff-5
     - both
     - release 1.0's layouts (make-signoff-4's build), the hand-off of 20f97fd
     - ``make handoff`` and ``make handoff-check``: 24 read-back checks passed; views as in handoff-4 but ``rst_core_n``'s setup values (21.9 ps less slack at SS); the top's three corners written twice and equal
     -
     -
     -
     -
     -
     -
   * - grade-measure-1
     - both, 846.2 ps
     - release 1.0's final layouts, ``signoff run --only slack`` of the grade's configurations with ``-D level`` of 1.0
     - slack at 846.2 ps by class (*113.4375 GBd grade*, *First measure*)
     - -49.6, -48.5
     - -6,039, -602
     - +4.5, +4.9
     -
     -
     -
   * - make-signoff-6
     - both
     - ``make signoff`` from a fresh clone of 9301e9f (the period parameter) into an empty build folder, 8 threads
     - 2 hours 16 minutes to the top's final layout; final netlist and DEF of tile, top and the top's ECO equal byte for byte to the release build's; tile SIGNOFF PASS (27 passed); the top's sign-off cut off by a machine shutdown
     - +7.5 (tile)
     - 0
     - +4.5 (tile)
     - 0
     - 0 deck
     -
   * - tile-eco-113g-1
     - tile, 846.2 ps
     - 1.0's tile, grade ECO round, gain judged at the endpoint, 20 ps hold guard
     - 680 swaps, SLVT 8.55%; several paths into one S6 register arrive within 0.01 ps, so the endpoint gained nothing
     - -37.7 (round)
     -
     -
     -
     -
     -
   * - tile-eco-113g-2
     - tile, 846.2 ps
     - as -1, gain judged on the path through the swapped cell
     - 1,156 swaps in 1,963 s, SLVT 10.80%; last endpoint's path all SLVT but its launching scan flop
     - -5.31 (round)
     -
     - +4.51 (round)
     -
     -
     -
   * - tile-eco-113g-3
     - tile, 846.2 ps
     - as -2, scan flops may change flavour (``ECO_SWAP_BARRED``)
     - stopped; the launching flop's swap refused by the single 20 ps guard (inner scan path 23.3 to 17.4 ps at FF)
     - -5.36 (round)
     -
     -
     -
     -
     -
   * - tile-eco-113g-4
     - tile, 846.2 ps
     - as -3, guard split 20 ps boundary and 10 ps inside (16da005)
     - no result: the machine was shut down during the round
     -
     -
     -
     -
     -
     -
   * - tile-eco-113g-5
     - tile, 846.2 ps
     - as -4 at 9262277, in make-signoff-7
     - stopped at 117 swaps after 25 minutes: the split guard's searches from the ports took 4 to 5 swaps a minute (trial rounds of 40 swaps with and without ``ECO_SWAP_BARRED``, and 27 a minute with no guard)
     -
     -
     -
     -
     -
     -
   * - tile-eco-113g-6
     - tile, 846.2 ps
     - as -4 with the guard of 427915a (same verdicts, searches by kind only under 20 ps), in make-signoff-7
     - 872 swaps (743 RVT and 129 LVT to SLVT, 86 of them scan flops) in 43 minutes, SLVT 6.98% to 9.87%, no wire changed
     - +5.14 (round), +5.1 (sign-off)
     - 0
     - +4.51 (round), +4.0 (sign-off)
     - 0
     - 0 deck
     - 3,755.5
   * - top-eco-113g-1
     - top, 846.2 ps
     - 1.0's final top at 427915a, the grade tile's views of tile-eco-113g-6, in make-signoff-7
     - 25 swaps (10 logic cells on core registers, access net and DAC bank, two sequencer scan flops, 13 hold buffers on the bridge's ``core_req_*`` inputs), SLVT 0.46% to 0.56%, no wire changed; 42 endpoints missed before, -596.7 ps in all
     - +5.50 (round)
     - 0
     - +4.93 (round)
     - 0
     -
     -
   * - make-signoff-7
     - both grades
     - fresh clone of 9262277 into an empty build folder, 8 threads; continued at 427915a, 4b491e0 and 28fd202 as told in *113.4375 GBd grade*
     - 1.0 rebuilt to GDS and ECO, its ``make signoff`` SIGNOFF PASS on both levels with the release's figures and every check passing; the grade's ECOs (tile-eco-113g-6, top-eco-113g-1), records, and ``make signoff GRADE=113g``
     - +7.5, +8.6 (1.0); +5.1, +5.5 (grade)
     - 0
     - +4.5, +4.9 (1.0); +4.0, +4.9 (grade)
     - 0
     - 0 deck
     - 3,755.5, 3,247.5
   * - signoff-tile-11, signoff-top-13
     - 1.0
     - make-signoff-7's ``make signoff``
     - SIGNOFF PASS (27, 30 passed), figures within the record
     - +7.5, +8.6
     - 0
     - +4.5, +4.9
     - 0
     - 0 deck
     -
   * - signoff-tile-113g-1
     - tile, 846.2 ps
     - tile-eco-113g-6
     - whole sign-off before the grade's record existed: every check passed but ``record``
     - +5.1
     - 0
     - +4.0
     - 0
     - 0 deck
     -
   * - signoff-tile-113g-2
     - tile, 846.2 ps
     - tile-eco-113g-6, ``--record``
     - SIGNOFF PASS, 27 passed; figures written to ``signoff.csv``
     - +5.1
     - 0
     - +4.0
     - 0
     - 0 deck
     - 3,755.5
   * - signoff-top-113g-1
     - top, 846.2 ps
     - top-eco-113g-1, ``--record``
     - stopped: power and IR found no tile report where the top's ``[[macro]]`` reads it
     - +5.5
     - 0
     - +4.9
     -
     -
     -
   * - signoff-tile-113g-3
     - tile, 846.2 ps
     - tile-eco-113g-6
     - SIGNOFF PASS, 28 passed (``record`` compared)
     - +5.1
     - 0
     - +4.0
     - 0
     - 0 deck
     - 3,755.5
   * - signoff-top-113g-2
     - top, 846.2 ps
     - top-eco-113g-1, ``--record``
     - SIGNOFF PASS, 30 passed; 143.5 mW, IR 0.79%
     - +5.5
     - 0
     - +4.9
     - 0
     - 0 deck
     - 3,247.5
   * - handoff-6
     - both grades
     - make-signoff-7's layouts
     - ``make handoff`` and ``make handoff-check`` of each grade against its sign-off reports: 24 passed (1.0), 26 passed (grade, LEF and pin order equal to 1.0's), 0 failed
     -
     -
     -
     -
     -
     -
   * - signoff-tile-113g-4, signoff-top-113g-3
     - grade
     - the last ``make signoff GRADE=113g`` of make-signoff-7, at 28fd202, every stage up to date
     - SIGNOFF PASS (28, 31 passed, ``record`` compared); scan shift, flat timing (+5.1 ps at SS,
       +6.6 ps at FF), flat clocks (486.9 ps, 68.9 ps), targets (16 passed) and four-state pass
     - +5.1, +5.5
     - 0
     - +4.0, +4.9
     - 0
     - 0 deck
     - 3,755.5, 3,247.5
   * - release-check-3
     - grade
     - ``signoff run --release`` on tile-eco-113g-6 and top-eco-113g-1
     - SIGNOFF PASS on both, nothing open (28 and 31 passed)
     - +5.1, +5.5
     - 0
     - +4.0, +4.9
     - 0
     - 0 deck
     -
   * - make-eco1-1
     - both grades
     - ``make top-eco-113g`` from an empty build folder at 3107026 (flow and sign-off inputs of 1.0 and 1.1 as released), 8 threads
     - 1.0 and 1.1 levels rebuilt to their final layouts for ECO 1; the top's synthesized netlist equal byte for byte to a synthesis from the placed tile's views
     -
     -
     -
     -
     -
     -
   * - signoff-tile-12
     - 1.0
     - make-eco1-1's tile
     - SIGNOFF PASS, 27 passed
     - +7.5
     - 0
     - +4.5
     - 0
     - 0 deck
     -
   * - eco1-trial-1 to -4
     - top, ECO 1
     - copies of make-eco1-1's routed top (``6_finish``), options A and B of the patch (:doc:`eco1`)
     - placement failed (trials 1, 2), then the held-layout router stuck at 650 to 4,171 violations (trials 3, 4)
     -
     -
     -
     -
     -
     -
   * - eco1-trial-5
     - top, ECO 1
     - as -4, nets with M1 or M2 wires over new cells routed too
     - B: 345 cells, 993 nets routed, router 0 violations, 39 new ``check_drc`` markers, held nets unchanged; A (1,368 nets) stopped at 6 router violations
     - -1,712.0 (903.3 ps), -1,769.1 (846.2 ps)
     -
     - +10.8
     - 0
     -
     -
   * - eco1-trial-6
     - top, ECO 1
     - as -5, each new cell started at the median place of its connections (bb0f004)
     - 345 cells, 976 nets routed, router 0 violations, 46 new ``check_drc`` markers, held nets unchanged
     - -325.3 (903.3 ps), -382.4 (846.2 ps)
     -
     - +5.7
     - 0
     -
     -
   * - eco1-stage-1
     - top, ECO 1, 903.3 ps
     - ``make top-eco-eco1`` on make-eco1-1's final top at 9a07728, finished by hand after a missing ``.sdc`` copy (fixed); swap round stopped
     - 345 cells added, 111 removed, 0 moved, 1,096 nets rerouted; 361 slew and 17 capacitance misses
     - -1,541.0
     - -29,064.8
     - +11.5
     - 0
     -
     -
   * - make-clocks-1
     - both grades
     - 1.0's and 1.1's levels rebuilt from an empty build folder at 5ec6915, 8 threads, then
       ``make flat-timing`` and ``make flat-clocks`` of each grade with the ``hclk`` registers
       measured (:doc:`checks`)
     - flat timing and flat clocks pass on both grades; ``hclk`` insertion at most 506.5 ps at
       SS and 284.3 ps at FF, ``clk_core`` 486.9 and 315.5 ps, skew 68.9 ps
     -
     -
     -
     -
     -
     -
   * - signoff-tile-13, signoff-top-14
     - 1.0
     - make-clocks-1's layouts
     - SIGNOFF PASS, 27 and 30 passed
     - +7.5, +8.6
     - 0
     - +4.5, +4.9
     - 0
     - 0 deck
     -
   * - signoff-tile-113g-5, signoff-top-113g-4
     - 1.1
     - make-clocks-1's layouts
     - SIGNOFF PASS, 28 and 31 passed
     - +5.1, +5.5
     - 0
     - +4.0, +4.9
     - 0
     - 0 deck
     -

The records: :doc:`placement` (the placement runs of both levels), :doc:`sizing` (the choice
of ``NUM_TAPS``), :doc:`checks` (the project's own checks, each seen to fail once) and
:doc:`routing` (clock trees, routing and the first sign-off of both levels) and
:doc:`closure` (the runs at the frozen outline), :doc:`tile_views` (the tile's timing
views against flat timing), :doc:`eco` (the ECO stage, tried on the previous pass) and
:doc:`handoff` (the read-backs of the hand-off views), :doc:`grade_113g` (the 113.4375 GBd grade) and
:doc:`eco1` (ECO 1, the DAC code window, in progress). Sign-off's own
figures of each recorded run are in ``signoff.csv`` (written by ``signoff run --record``).
Report excerpts: ``register_file_timing.txt`` (the hand-off report of the register file),
``scan_shift.txt``, ``targets.txt`` and ``flat_timing.txt``. The layouts are drawn by
``flow/scripts/layout_picture.py`` (each cell in the colour of its unit): ``rxeq_tile_placed.png``,
``rxeq_top_placed.png`` and ``rxeq_tile_routed.png`` with the tiles as grey boxes at the top, and
``rxeq_top_routed.png`` (top-route-8c) with the tiles' own cells drawn in and a legend of the
units; ``rxeq_top_eco1_trial6.png`` is eco1-trial-6's layout with ECO 1's copied cells in red
(``--mark eco1_``). :doc:`power` gives the power of both levels by unit on the sustained workload.
