ECO 1: DAC code window (release 1.2, in progress)
=================================================

ECO 1 adds ``DAC_WINDOW`` (0x120) to the released tops as a functional ECO: the released RTL,
scripts and levels stay as they are, the change is ``eco/eco1.patch``, and the ECO stage copies
the changed logic into release 1.0's final top (``rxeq_top_eco1``), from which the 113.4375 GBd
ECO level is to follow through the grade's swap round. This record covers the first session of
that work. Both ECO levels are open: the patched RTL, model and benches pass, the cone copy,
placement and held-layout routing run end to end, but the routed result misses timing by far.

All runs below used release 1.0's levels rebuilt in this session from an empty build folder
(8 threads for the flow, 4 for each trial), with the synthesized top netlist equal byte for
byte to a synthesis from the placed tile's views.

Patch and benches
-----------------

The patch holds the RTL (core registers, engine, top wiring), the model and the bench change.
The released nine runs pass unchanged on the patched RTL, and the patched generator writes their
case folders byte for byte as released. The three new runs (``window_codes``, ``window_rules``,
``window_resets``, see *Release 1.2 (ECO 1) benches* in the verification plan) pass. With the
twelve runs, sign-off's mutants caught 30 of 30 and 19 of 20 (the sequencer's saturating visit
count, as in release 1.0), and coverage reached 100% of lines and 99.36% of branches, the two
misses being the same saturations. The runs took 28.4 and 35.0 s together on a loaded machine.
Three bad copies of the patched RTL were each caught by a new run (engine ignoring the window,
AHB codes limited, window writes not refused). ``make four-state ECO=eco1`` passes on the
patched RTL.

Finding the patch (eco-cones-1 to -4)
-------------------------------------

A structural comparison of the two synthesized netlists (eco-cones-1) found 1,929 changed
register inputs and 6,039 gates to copy: ABC maps the unchanged comparators and decodes
differently once anything in the design changes. ``flow/scripts/eco_cones.py`` therefore
matches nets by function: signatures over 8,192 random patterns, every match and every
restructured register input proved by yosys's SAT solver (both shown to refuse a wrong pair).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - changed inputs
     - gates to copy
   * - eco-cones-1
     - first RTL, structural hashes
     - 1,929
     - 6,039
   * - eco-cones-2
     - first RTL (parallel limit, read-back through the register read mux), signatures
     - 66
     - 909, then 1,008 with every match proved
   * - eco-cones-3
     - window branch first in the decode
     - 346 (every register write gated)
     - 1,255
   * - eco-cones-4, option A
     - the plan's parallel limit (three results each limited, then selected)
     - 66
     - 540, 583 cells with inverters and flops
   * - eco-cones-4, option B
     - the limit beside the non-decreasing rule, window read-back in its own branch
     - 65
     - 291, 345 cells with 40 inverters and 14 flops

Option B is the RTL of the patch. 345 cells miss the goal of about 250: 135 copied gates serve
the engine and 156 the core registers, whose response decode synthesis restructures.

Placement and routing trials (eco1-trial-1 to -5)
-------------------------------------------------

Each trial ran ``eco_patch.tcl`` and ``eco_route.tcl`` on a copy of 1.0's routed top (its
``6_finish``, before 1.0's 17 metal-free swaps).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - eco1-trial-1
     - new cells at the centre of their connections
     - ``DPL-0036``: 193 cells (B) and 448 (A) not placed, many targets over tiles
   * - eco1-trial-2
     - targets moved to the north strip
     - 210 cells not placed: decaps filled the free sites
   * - eco1-trial-3
     - decaps removed with the fillers
     - placed; router stuck, B 2,717 to 687 violations after six passes, A 6,964 to 4,171
   * - eco1-trial-4
     - nearest point off the tiles and the riser column, fill margin 5 um
     - router stuck at 650 (154 shorts and 206 end-of-line keep-outs on M2)
   * - eco1-trial-5
     - nets with M1 or M2 wires over a new cell routed too (406 of 993)
     - B: router 51, 18, 9, 0; 39 new ``check_drc`` markers after the splice (end-of-line
       rules that the router does not apply against special wiring); every held net unchanged

The router was stuck because a new cell sits in sites that were fill, under M2 wires of held
nets that cover its pins. Routing those nets again let it converge.

First ECO stage (eco1-stage-1)
------------------------------

``make top-eco-eco1`` on 1.0's final top copied 345 cells, removed 111 gates that drove only the
old inputs, placed the new cells (8,037 fillers and decaps removed around them) and routed 993
nets (router 0 violations, 35 new markers listed). The stage then stopped on a missing copy of
the constraints file (fixed in the Makefile); its remaining steps were run by hand with the same
commands. Sign-off's partial runs on the patched layout::

    frozen: cells_added 345, cells_removed 111, cells_resized 0, cells_moved 0, nets_rerouted 1096
    setup/func/SS -1.541 ns into u_thresh_engine.write_code[0]; 242 endpoints miss
    hold/func/FF  +0.0115 ns
    slew 361, capacitance 17 misses

``flow/scripts/eco_paths.tcl`` gives the slack of every changed register (ps):

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup into changed registers, SS
     - worst hold, FF
   * - eco1-stage-1, 903.3 ps
     - -1,541.0 (``write_code[0]``)
     - +32.0 (level +11.5)
   * - eco1-trial-5 B, 903.3 ps
     - -1,712.0
     - +32.2 (level +10.8)
   * - eco1-trial-5 B, 846.2 ps, grade tile views
     - -1,769.1
     - +32.2 (level +10.8)

The wires, not the logic, cost the time. A decision-bus net 114 um from driver to load came out
at 423 um when routed around the new cells, and ``eco1_20450`` (MAJx2) was placed 70 um from
its only load and drove 314 um of wire. The stage's swap round was stopped, because swaps
cannot recover such wires.

Median placement (eco1-trial-6)
-------------------------------

The mean place of a cell's connections lies between far ends (the read-code registers in the
channel, the window registers in the north strip), and the nearest legal point from there can be
far from every load. eco1-trial-6 starts each new cell at the median place of its connections
instead, on the same copy as eco1-trial-5: 976 nets routed (389 of them over new cells), router
0 violations, 46 new ``check_drc`` markers, every held wire unchanged.

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup into changed registers, SS
     - worst hold, FF
   * - eco1-trial-5, mean place, 903.3 / 846.2 ps
     - -1,712.0 / -1,769.1
     - +32.2 (level +10.8)
   * - eco1-trial-6, median place, 903.3 ps
     - -325.3 (``write_code[4]``)
     - +31.9 (level +5.7)
   * - eco1-trial-6, median place, 846.2 ps, grade tile views
     - -382.4
     - +31.9 (level +5.7)

The engine's ``write_code`` inputs (-289 to -325 ps), ``window_high`` and ``core_rsp_error``
remain the worst. ``rxeq_top_eco1_trial6.png`` draws this layout, the ECO's copied cells in red
at the middle of the row (``flow/scripts/layout_picture.py --mark eco1_``). The median start is committed in ``eco_patch.tcl`` and has not yet run in the
make stage.

Frozen table
------------

The same sign-off run showed how ``[frozen]`` counts the ECO: ``placement`` names only the 111
removed gates (fillers and decaps are not counted), ``clock_tree`` the 14 new flops, and each
layer names the nets whose wires changed. The ECO stage writes these names, and
``signoff/rxeq_top_eco1_frozen.toml`` holds them for both ECO levels; the stage stops when they
change.

Not done, and next
------------------

- Option A (583 cells, 1,368 nets in eco1-trial-5) had come down to 6 router violations when it
  was stopped to free cores for CI; its timing was not measured, so E3's comparison of the two
  options at both grades is incomplete.
- The new cells must sit next to their loads with room for pin access. After the median start
  (a first step: -325 ps), the next steps are to place by the critical connections, size the
  new drivers for their wires, and keep rerouted held nets short (route the nets of the ECO
  window together, or pick sites free of M2 wires). The goals are not declared missed before
  three different, well-founded attempts.
- ``rxeq_top_113g_eco1``, the hand-off views, power, ``--release`` and the clean ``make
  signoff-all`` wait for a closing ECO layout.
