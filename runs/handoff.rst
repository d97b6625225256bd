Hand-off views: first read-back
===============================

We wrote the hand-off views of both levels with the new scripts and read each of them back
with ``tests/handoff/run.sh``. This used databases that were not signed off. The top was the
routed top of an earlier pass, built on tile-route-1, and the tile was tile-route-1 itself.
Both were copied before the main flow overwrote them. The tile's sign-off report of the same
database (its inputs hold the same ``6_final.odb``) was the sign-off reference for the tile.
No sign-off report exists for that top database, so the top was compared with its own netlist
only.

The views were written by hand with the ORFS calls of the proposed ``tile-handoff`` and
``top-handoff`` recipes, one corner a session at ``NUM_CORES=1`` and two sessions at a time.
A tile view took about 6 minutes (most of it is the slew tables of ``write_abstract.tcl``), a
top view about 50 s, and an SDC about 55 s. The read-back took 716 s with two OpenROAD
sessions at a time, and most of that went to the top's netlist sessions (260 s each).

What each check reads
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - reads
     - holds it to
   * - views present
     - every hand-off file of the level
     - present and not empty
   * - register-file report
     - the tile's report
     - a line for SS and FF and the verdict ``RF TIMING PASS``
   * - port timing, each level and corner
     - in OpenROAD: the kit's tech LEF, the level's LEF, the corner's Liberty and the func SDC,
       around one instance in a wrapper netlist
     - a second OpenROAD session of the hand-off netlist and SPEF with the committed SDC in
       mode ``func``, port by port, within 5 ps; for the tile also the worst port figures of its
       sign-off report
   * - GDS
     - the GDS, the LEF outline, the kit's layer list (``asap7.lyp``) and cell GDS, and for
       the top the tile's hand-off GDS and LEF
     - one top cell, no empty cell, the kit's layers, kit cells as the kit draws them, and
       for the top 16 placements of a tile cell equal to the tile's own GDS
   * - pin order
     - the pin order file and the LEF
     - every signal pin once, on a LEF shape of its layer, on its edge, in edge order

The LEF is also checked for a block outline, one power and one ground pin on the supply layer
(M5 for the tile, M9 for the top) and an obstruction on every routing layer up to it. The
Liberty and the netlist must have exactly the LEF's signal pins with the same directions.
The SPEF must annotate every driver that has a load.

Budgets and the mean insertion
------------------------------

The SDC counts each port budget from the register nearest the mean clock arrival. In the
netlist session that register is real. In the wrapper it is inside the view, so the budget
has to be moved to the block's clock pin plus an insertion that the view carries. The first
attempt moved every budget by the mean alone and read input setup 19 ps and input hold 14 ps
better than the netlist. The reports showed why: OpenSTA takes the reference register's late
arrival for setup and its early arrival for hold, at inputs and at outputs (222.6 and 188.1 ps
at SS for the tile, around a mean of 205.3). Each view therefore carries three attributes on
each clock pin, declared with ``define()``: ``mean_clock_insertion`` (midway, the figure that
chip integration balances to) and ``mean_clock_insertion_early`` and ``_late``. They are
measured from the pin in the session that writes the view.

.. list-table::
   :header-rows: 1

   * - view
     - clock
     - slow, ps (early, late)
     - typical, ps
     - fast, ps
   * - ``rxeq_tile``
     - ``clk_core``
     - 163.0 (149.6, 176.5)
     - 123.8
     - 101.4
   * - ``rxeq_top``
     - ``clk_core``
     - 556.7 (517.9, 595.6)
     - 439.1
     - 371.4
   * - ``rxeq_top``
     - ``hclk``
     - 62.4 (56.8, 67.9)
     - 47.1
     - 38.4

For the top the mean is over its own registers, as ``at_mean_arrival`` takes it. The tile's
slow mean agrees within 0.5 ps with the midway of its ``min_clock_tree_path`` and
``max_clock_tree_path`` (148.3 and 176.7 ps), which ``clock_balance.tcl`` uses. Sign-off's
figure for the tile at SS, 205.3 ps, includes the delay of the SDC's ``BUFx2_ASAP7_75t_R``
driver into the clock net, which the view leaves to whoever drives the pin.

OCV on the top's checks
-----------------------

``write_timing_model`` times each input's setup and hold with the derates set aside. The tile's
``write_abstract.tcl`` times them again with the derates on, the top had nothing of the kind,
and its AHB inputs read 21 to 31 ps better in setup than the netlist at SS. ``write_top_abstract.tcl``
now takes the worst slack from each input with the derates and without, and adds the
difference to each check value (6,070 values a corner).

.. list-table::
   :header-rows: 1

   * - top, SS, slack in ps
     - view before
     - view after
     - netlist
   * - ``ahb_haddr[0]`` setup
     - 839.5
     - 823.9
     - 818.5
   * - ``ahb_hwrite`` setup
     - 754.3
     - 735.5
     - 723.3
   * - ``ahb_hwrite`` hold
     - 53.5
     - 47.4
     - 54.6

The top's views must also be written from the same tile views that the netlist check reads.
The earlier top had been built with older tile views (scalar checks), and against the new tile
views its ``cmp_therm`` hold read 17 to 26 ps better than the netlist. Written from the hand-off
tile views, the gap is 0.1 to 2.1 ps. The proposed recipe writes both from the same
``write_abstract.tcl``, so the two agree as long as nobody rewrites the tile views between the
top's run and the hand-off.

Results
-------

Gap is view slack minus netlist slack over every timed port, in ps. A positive gap means the
view is optimistic.

.. list-table::
   :header-rows: 1

   * - level, corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - tile, slow
     - +4.5 to +5.7
     - +1.0 to +1.9
     - +0.1 to +3.0
     - +13.2 to +17.8
   * - tile, fast
     - -0.9 to -0.2
     - +1.1 to +2.0
     - 0.0 to +2.4
     - +5.2 to +8.6
   * - tile, typical
     - -0.1 to +0.9
     - +1.7 to +2.7
     - +0.1 to +2.6
     - +8.6 to +11.7
   * - top, slow
     - +5.0 to +16.7
     - -8.1 to +2.2
     - -1.0 to +3.7
     - +5.7 to +42.0
   * - top, fast
     - +1.2 to +3.7
     - -2.6 to -0.6
     - +0.2 to +7.3
     - +4.5 to +23.6
   * - top, typical
     - +3.0 to +7.0
     - -4.4 to +0.3
     - +0.2 to +5.8
     - +6.2 to +30.2

Against the tile's sign-off report the view gives output setup 61.1 ps at SS (60.9 at sign-off),
input hold 14.3 (13.3) and output hold 100.1 (85.8). At FF the worst input setup is 285.6
(285.9) and the output hold 46.2 (39.6).

::

    PORT TIMING rxeq_tile slow FAIL: 245 port slacks differ by more than 5 ps, first acc_req_addr[0] setup 226.0 ps from the view, 220.5 ps from the netlist; output hold 100.1 ps from the view against 85.8 ps at sign-off
    GDS CHECK FAIL: 206 of 224 kit cells are not drawn as in the kit (AND2x2_ASAP7_75t_L, AND2x2_ASAP7_75t_R, AND2x2_ASAP7_75t_SL, AND2x4_ASAP7_75t_L)
    handoff: 12 passed, 7 failed

What failed
~~~~~~~~~~~

Output hold is optimistic in every view, by up to 17.8 ps in the tile and 42 ps in the top
(``ahb_hresp``) at SS. A Liberty arc has one delay, and ``write_timing_model`` takes it from
the late analysis with its larger slews, so the early analysis of a chip gets a clock-to-output
delay that is too long. Output setup agrees within 3.7 ps at SS. The top's flow already allows for it in the tile
views (``HOLD_SLACK_MARGIN = 20``, for up to 19.5 ps seen in flat timing), but chip
integration reading our views has no such margin. We have not fixed this. A
separate view for hold, read with ``read_liberty -min``, would need clock-to-output arcs from
the early analysis, which ``write_timing_model`` does not write.

Input setup at SS is optimistic by 4.5 to 5.7 ps in the tile and by up to 16.7 ps in the top
(``scan_in``, 13.4 on ``hresetn``, 9.0 on ``cmp_therm``). At FF and TT it agrees within 7 ps.
Part of it is the clock net at the pin: the netlist's ``BUFx2`` driver sees the net's
resistance and gives the pin 114 ps of slew and 53.5 ps of late delay, while in the wrapper
it sees only the view's pin capacitance (102 ps, 48.5 ps). The rest is not explained yet.

The top's GDS holds every kit cell that the tile uses with each shape twice
(``AND2x2_ASAP7_75t_L``: 160 shapes against the kit's 80). The GDS merge reads the kit's cell
GDS and the tile's GDS, which carries its own copy of the same cells, and KLayout adds the
shapes of cells that share a name. The tile cell itself, its 369,981 placements and 284,744
shapes of its own, equals the tile's GDS. The fix belongs to the top's GDS merge, for example a
tile GDS without the kit cells as ``TILE_GDS``, and was not made.

``rst_core_n`` is exempt from the top's comparison. The SDC bounds it to its synchroniser with
``set_max_delay -ignore_clock_latency``, and the view can only carry a setup check against the
clock pin (1,400 ps of slack from the view, 852 ps from the netlist at SS).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - bad copy of the tile's view
     - refused by
   * - LEF cut in the middle of its pins
     - OpenROAD: ``ODB-0292 LEF data ... is discarded due to errors``
   * - fast Liberty in place of the slow one
     - port timing: slacks differ by more than 5 ps
   * - netlist with ``acc_req_valid`` renamed
     - port timing: ``1 LEF pins missing from the netlist (acc_req_valid)``
   * - GDS with an empty cell placed in the top cell
     - GDS: ``1 empty cells (handoff_empty)``
   * - GDS with a shape on layer 200/0
     - GDS: ``layers outside the kit: 200/0``
   * - pin order with the first two south pins swapped
     - pin order: ``2 pins not where the LEF has them``

Not checked
-----------

- Timing in mode ``shift``. Its SDC was written and only checked for presence.
- The SPEF at other corners than the one of each session. The kit's extraction rules hold one
  corner, so one SPEF a level is handed over and read at each corner.
- The netlist's function (no equivalence run) and the LEF against the GDS (pin shapes, labels).
- DRC and LVS of the hand-off GDS, which are sign-off's.
- The register-file report beyond its verdict lines.
- The top against a sign-off report, since none exists for that database.
- The views of the new tile, which was still being routed.

Second read-back: early and late views
--------------------------------------

The views of the tile's frozen layout (tile-route-3, the database of signoff-tile-8) still
missed the 5 ps tolerance at every corner. We traced four causes in the tile's sessions:

- Output hold. Each clock-to-output arc held the late delay, 18 ps longer than the early one
  on ``nbr_post_out[2]`` at SS.
- The clock pin's slew. The view was timed with the top tree's 70 ps at the pin, while the SDC's
  ``BUFx2_ASAP7_75t_R`` gives the pin 98 ps (late) and 90 ps (early) at SS. The check tables
  follow the slew but the mean insertion and the clock-to-output arcs did not, so inputs and
  outputs moved apart by about 2.5 ps. The early analysis also sees a smaller pin
  capacitance (12.0 fF against 13.1 fF on ``clk_core``), which the single view could not
  carry.
- Output wires. ``nbr_pre_early_out[5]`` has 11.7 fF of wire, and the SDC's 5 fF at its far
  end costs 30 ps of wire delay in the netlist, which the driver's load table leaves out.
- A long input wire. ``scan_in[0]`` runs 14 fF of wire to its input buffer. A lumped driver in
  front of that capacitance, followed by the view's table from an ideal edge at the pin, comes
  out 5.4 ps later than the same driver through the wire.

``make tile-handoff`` now writes two views of each corner, ``rxeq_tile_<corner>.lib`` (late) and
``rxeq_tile_<corner>_early.lib`` (early), with ``flow/scripts/handoff_timing.tcl`` after
``write_abstract.tcl``. The clock-to-output arcs are tables over the clock pin's slew (10, 50
and 130 ps) and the output load, taken with the derates set aside from the longest paths for the
late view and the shortest for the early one, and moved so that they give the timed delay at
the SDC's 5 fF. The early view carries the smallest pin capacitances. The mean insertion is
taken at the slews that the SDC's driver gives the clock pin. Each input's check values are
moved by the difference between the slack with that driver through the pin's wire and the
slack with the lumped driver in front of the view, by up to 6.4 ps (``scan_in[0]``). The lumped
driver's delay and slew are timed on a scratch instance of the driving cell in the writer's own
session. The read-back reads the late view with ``read_liberty -max`` and the early view with
``-min``. A tile view took 8 to 9 minutes with three sessions at a time on a loaded machine,
about one minute of it for the two views.

.. list-table:: Tile read-back, view against netlist, worst slack and largest gap in ps
   :header-rows: 1

   * - corner
     - group
     - before: view, netlist
     - before: gap
     - after: view, netlist
     - after: gap
   * - slow
     - input setup
     - 36.8, 31.5
     - 5.4 (``scan_in[1]``)
     - 30.5, 31.5
     - 1.9 (``nbr_post_in[11]``)
   * - slow
     - input hold
     - 8.5, 6.8
     - 6.7 (``scan_in[0]``)
     - 6.0, 6.8
     - 1.2 (``lms_enable``)
   * - slow
     - output setup
     - 69.0, 68.9
     - 4.9 (``nbr_pre_early_out[5]``)
     - 68.8, 68.9
     - 0.1
   * - slow
     - output hold
     - 111.1, 95.9
     - 16.2 (``nbr_post_out[2]``)
     - 95.7, 95.9
     - 0.3
   * - fast
     - input setup
     - 251.5, 254.0
     - 5.6 (``scan_in[0]``)
     - 252.2, 254.0
     - 1.8 (``acc_req_op[0]``)
   * - fast
     - input hold
     - 5.7, 4.5
     - 5.9 (``scan_in[0]``)
     - 3.5, 4.5
     - 1.2 (``cnt_enable``)
   * - fast
     - output setup
     - 180.6, 180.3
     - 6.9 (``nbr_pre_early_out[5]``)
     - 180.4, 180.3
     - 0.0
   * - fast
     - output hold
     - 52.2, 45.9
     - 8.0 (``nbr_post_out[2]``)
     - 46.0, 45.9
     - 0.1
   * - typical
     - input setup
     - 206.5, 206.9
     - 3.3 (``scan_in[0]``)
     - 205.7, 206.9
     - 1.3 (``acc_req_op[0]``)
   * - typical
     - input hold
     - 9.3, 6.5
     - 7.9 (``scan_in[0]``)
     - 6.7, 6.5
     - 0.4 (``acc_req_addr[4]``)
   * - typical
     - output setup
     - 140.7, 141.1
     - 5.2 (``nbr_pre_early_out[5]``)
     - 140.5, 141.1
     - 0.6
   * - typical
     - output hold
     - 74.7, 66.0
     - 10.3 (``nbr_post_out[28]``)
     - 65.3, 66.0
     - 0.8

Before, 91, 84 and 89 of the 496 port slacks differed by more than 5 ps at SS, FF and TT.
After, none did, and the tile's port timing passed at all three corners, also against the
worst port figures of signoff-tile-8 (output hold 95.7 ps from the view against 95.9 ps at SS,
46.0 against 45.9 at FF). The inputs are left 0.8 to 1.9 ps pessimistic in setup, and in hold
between 1.2 ps pessimistic and 0.4 ps optimistic. The early views alone brought output hold
within 1.6 ps at SS, and the slew of the SDC's driver removed a common 2.9 ps from output
setup.

::

    PORT TIMING rxeq_tile slow PASS
    PORT TIMING rxeq_tile fast PASS
    PORT TIMING rxeq_tile typical PASS
    PASS  early_and_late_swapped refused (1 s)

The read-back now also refuses the early and the late view swapped: 496 port slacks then differ
by more than 5 ps. The other six bad copies are refused as before.

Not checked: the top's views. ``write_top_abstract.tcl`` now goes through the same steps, reads
the tile's hand-off views (late for setup, early for hold) as the top's netlist session does, and
keeps its own derate correction of the check values, but no routed top exists to write them
from. Input-to-output arcs keep their late delay in the early view, and a clock-to-output arc
without a load table stops the writer.

The top's views (handoff-3, on signoff-top-11's layout)
-------------------------------------------------------

``make top-handoff`` first stopped in all three corners' sessions (``key "" not known in
dictionary``): the writer looked up each input's lumped drive with ``lsearch -real``, which
without ``-exact`` matches by pattern, and the view writes the unread AHB inputs (``ahb_hburst``,
``ahb_hprot`` and the others listed as unread) with a pin capacitance of ``0.0000``, which no
key spelt ``0.0`` matched. The lookup is now exact and numeric, and a missing drive stops the
writer with the pin named (a67fbce). The tile's views, whose pin capacitances all matched as
written, do not change. The top's views were then written (about a minute a corner, three
sessions side by side) from signoff-top-11's 6_final, and ``make handoff-check`` with both
levels' sign-off reports (7 minutes) read every view back::

    top_port_timing_slow     3241 signal pins, 6424 port slacks compared
      input setup   view 146.6  netlist 145.4   largest gap 1.2 ps
      input hold    view  51.2  netlist  51.5   largest gap 1.1 ps
      output setup  view 155.1  netlist 155.8   largest gap 0.7 ps
      output hold   view  69.9  netlist  71.6   largest gap 1.6 ps
      sign-off output hold 68.9 ps, view 69.9 ps; output setup 153.5 ps, view 155.1 ps
    top_port_timing_fast     largest gap 0.7 ps in every group
    top_port_timing_typical  largest gap 0.7 ps in every group
    top_gds      rxeq_top: 255 cells, 42 layers, (0,0;1071.36,133.92); rxeq_tile placed 16 times,
                 286,277 shapes and 378,019 placements of its own, as in the tile's GDS;
                 225 kit cells, each as the kit draws it
    top_pin_order  3241 pins listed, 3241 signal pins in the LEF; south 2882, east 193, north 166
    handoff: 20 passed, 0 failed

The tile's read-back on the same run is within 1.9 ps of its netlist at every corner, as in the
record above. ``rst_core_n`` stays exempt from the top's comparison, for the reason given above
(1,261.6 ps from the view, 829.2 ps from the netlist at SS). The seven bad copies were refused.
Not checked here: the top's LEF against its layout beyond the pin order and the read-back
session (sign-off's ``lef`` check is for cells), and the Liberty views' internal power.

The release's views (handoff-4, on make-signoff-4's layouts)
------------------------------------------------------------

``make tile-handoff`` and ``make top-handoff`` wrote every view of both levels from the
release layouts, and ``make handoff-check`` with the sign-off reports of signoff-tile-10 and
signoff-top-12 read them back in 10 minutes::

    rxeq_top slow: 3241 signal pins, 6424 port slacks compared
    group               view   netlist  worst port                   largest gap  port
    input setup        146.6     145.4  cmp_therm[139]                       1.2  cmp_therm[534]
    input hold          51.2      51.5  ahb_hwdata[1]                        1.1  cmp_therm[983]
    output setup       155.1     155.8  dac_code[799]                        0.7  dec_sym[106]
    output hold         69.9      71.6  dec_sym[150]                         1.6  dac_code[936]
    sign-off output hold 68.9 ps, view 69.9 ps
    sign-off output setup 153.5 ps, view 155.1 ps
    PORT TIMING rxeq_top slow PASS
    PASS  top_gds (7 s)
          rxeq_top: 255 cells, 42 layers, bounding box (0,0;1071.36,133.92)
          rxeq_tile: 215 child cells, placed 16 times, bounding box (0,0;57.672,114.21)
          kit cells: 225 used, 225 as the kit draws them
    PASS  top_pin_order (0 s)
          rxeq_top: 3241 pins listed, 3241 signal pins in the LEF; south 2882, east 193, north 166
    handoff: 20 passed, 0 failed

Every read-back log equals that of handoff-3 apart from folder names, and so do the views,
with two exceptions. The SPEF and GDS carry their date. The top's six Liberty files hold the
same lines in another order: ``scan_en`` has setup and hold arcs to both ``clk_core`` and
``hclk``, and the writer gave the two clocks' groups in the other order this time. The files
sorted line by line are equal, and so are the four timing groups of ``scan_en`` compared as
sets. The writer does not fix that order, so the top's Liberty is not repeatable byte for byte.
This is open. ``rst_core_n`` stays exempt from the top's comparison as before (1,261.6 ps from
the view, 829.2 ps from the netlist at SS).

Not checked here: the views' timing in mode ``shift`` beyond the SDC being present, the SPEF at
other corners, the netlist's function, the top's LEF against its layout beyond the pin order
and the read-back session, and the Liberty views' internal power.

Both grades, and the release's views again (handoff-5)
------------------------------------------------------

The hand-off goals now take ``GRADE``. ``make handoff GRADE=113g`` writes the views of
``rxeq_tile_113g`` and ``rxeq_top_113g`` to ``build/handoff/rxeq_tile_113g/`` and
``build/handoff/rxeq_top_113g/``, and ``make handoff-check GRADE=113g`` reads them back. The
files keep the cell names ``rxeq_tile`` and ``rxeq_top`` at both grades, so a grade's folder
drops in where 1.0's went. The sessions log to ``build/handoff/logs/LEVEL`` instead of the
levels' own folders. Three changes came with this.

The top's Liberty is sorted. ``write_timing_model`` gave ``scan_en``'s timing groups for
``clk_core`` and ``hclk`` in either order (handoff-4 against handoff-3). ``handoff_timing.tcl``
now puts each pin's groups in order of their related pin before it writes the late and early
views, and groups of one clock keep their order. On 1.0's views the sort changes nothing, since
handoff-4 happened to have ``clk_core`` first.

``rst_core_n`` is compared. Its only bound, one core period to the synchroniser with
``-ignore_clock_latency``, cannot be carried by a check against the clock pin, so both read-back
sessions now drop the setup side of that exception (``unset_path_exceptions -setup``) and time
the pin as a plain ``clk_core`` input, which is what the view's check stands for. The netlist
session records the bound's own slack first. The writer had corrected the view's setup value for
OCV under the bound, where the synchroniser's clock carries no derate, so the early derate on
that clock was missing from it. ``write_top_abstract.tcl`` now drops the bound too before it
times the correction. This moved ``rst_core_n``'s setup values by 21.9 ps at SS, and the view and
the netlist now agree to the 0.1 ps that the check prints, at every corner.

New read-back checks:

- the top's fast views, written a second time into ``build/handoff_check/LEVEL_rewrite`` by
  ``make handoff-check``, must equal the handed-over ones byte for byte
- the register-file report must show ``clk_core`` at the grade's period in both its sessions
- for a grade, the LEF's outline (``SIZE``, ``ORIGIN``, ``FOREIGN``, ``CLASS``), its pins with
  direction, use, layers and shapes, its obstructions on the metal and via layers, and the pin
  order must equal release 1.0's in ``build/handoff/rxeq_tile`` and ``rxeq_top``
  (``tests/handoff/lef_match.py``). Implant layers are left out of the obstructions, since a
  swap may bring one in.

Each has a bad copy that must be refused: the top's fast view with ``scan_en``'s two clocks in
the other order, a register-file report with the other grade's period, and the tile's LEF with
its first signal pin moved one track (0.048 um) along the edge.

Run on 1.0
~~~~~~~~~~

``make -o tile-eco -o top-eco handoff`` wrote every view of both levels in 467 s, three sessions
side by side. The ``-o`` keeps make from running a flow stage in the shared build. ``make -n``
had shown every stage of both levels up to date. ``make handoff-check`` with the sign-off
reports then in ``build/signoff/rxeq_tile`` and ``build/signoff/rxeq_top`` (each lists the
hash of the ``6_final.odb`` that was read) took 461 s::

    PASS  top_port_timing_slow (1 s)
          rxeq_top slow: 3241 signal pins, 6425 port slacks compared
          bound rst_core_n: compared without its bound, setup 1218.8 ps from the view, 1218.8 ps
          from the netlist; the bound itself, which ignores clock latency, is met by 829.2 ps in
          the netlist
    PASS  top_liberty_rewritten (0 s)
          REWRITE: rxeq_top_fast.lib written again, the same to the byte (4038535 bytes)
          REWRITE: rxeq_top_fast_early.lib written again, the same to the byte (4038529 bytes)
    PASS  register_file_report_of_another_period refused (0 s)
    PASS  lef_pin_moved refused (0 s)
    PASS  liberty_groups_reordered refused (0 s)
    handoff: 24 passed, 0 failed

The port comparison now counts 6,425 port slacks at the top (6,424 before, ``rst_core_n``
added). Every other figure of the read-back is that of handoff-4: the largest gap between view
and netlist is 1.9, 1.8 and 1.3 ps for the tile and 1.6, 0.7 and 0.7 ps for the top at SS, FF
and TT, and the register file's worst slacks are again +136.1 ps (setup, SS) and +31.3 ps (hold,
FF).

.. list-table:: ``rst_core_n`` setup slack, in ps
   :header-rows: 1

   * - corner
     - view, handoff-4 writer, with the bound
     - view, without the bound
     - netlist, without the bound
     - netlist, the bound
   * - SS
     - 1,261.6
     - 1,218.8
     - 1,218.8
     - 829.2
   * - FF
     - 1,141.9
     - 1,104.2
     - 1,104.2
     - 865.5
   * - TT
     - 1,185.7
     - 1,146.1
     - 1,146.1
     - 852.1

Against handoff-4's files (kept from the release build), the views compare as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - views
     - against handoff-4
   * - every tile view but the register-file report, and the top's LEF, pin order, netlist
       and SDCs
     - the same to the byte
   * - tile register-file report
     - the same figures, with the constraints line and the two period lines (903.3 ps) that the
       report now carries, and the hand-off netlist and SPEF named as its inputs
   * - top SPEF
     - the same but for its ``*DATE`` line. The top's ECO stage had been run again in the shared
       build before this run, with the same netlist.
   * - top GDS
     - 1,536 bytes differ. KLayout's ``LayoutDiff`` finds the two layouts equal.
   * - top Liberty, all six files
     - two lines each, the rise and fall setup values of ``rst_core_n`` (at SS -377.08 and
       -381.02 ps before, -355.19 and -359.14 ps now)

To show the writer repeats, we also wrote all three corners of the top a second time into a
scratch folder (45 s). All six Liberty files and the LEF were equal to the handed-over ones
under ``cmp``.

Not checked here: whether the writer before the sort would have changed the order again in
these runs, since we did not run it. The rest is as listed for handoff-4.

Both grades from one build (handoff-6)
--------------------------------------

On make-signoff-7's layouts, ``make handoff`` and ``make handoff GRADE=113g`` wrote the views of
all four levels, and ``make handoff-check`` read each grade's views back against that grade's
sign-off reports (106.25 GBd: signoff-tile-11 and signoff-top-13; 113.4375 GBd: the reports of
signoff-tile-113g-3 and signoff-top-113g-2, copied aside before the last ``make signoff
GRADE=113g`` emptied their folders). 106.25 GBd: ``handoff: 24 passed, 0 failed``; 113.4375 GBd:
``handoff: 26 passed, 0 failed``, the two more being the LEF and pin-order matches::

    LEF MATCH PASS: rxeq_tile_113g matches 1.0's outline and 252 pins, its obstructions and its pin order
    LEF MATCH PASS: rxeq_top_113g matches 1.0's outline and 3243 pins, its obstructions and its pin order

The grade top's slow view against its netlist::

    rxeq_top_113g slow: 3241 signal pins, 6425 port slacks compared
    group               view   netlist  worst port                   largest gap  port
    input setup         89.5      88.3  cmp_therm[139]                       1.2  cmp_therm[413]
    input hold          51.2      51.5  ahb_hwdata[1]                        1.1  cmp_therm[983]
    output setup        98.0      98.7  dac_code[799]                        0.7  dec_sym[106]
    output hold         69.9      71.6  dec_sym[150]                         1.6  dac_code[936]
    PORT TIMING rxeq_top_113g slow PASS

The same groups at 106.25 GBd read 146.6, 51.2, 155.1 and 69.9 ps: setup 57.1 ps less with the
period, hold the same. The mean ``clk_core`` insertion written into the top's Liberty is 426.9,
330.5 and 275.7 ps at SS, TT and FF in both grades; the tile's rises by 0.01 ps (159.846 against
159.834 ps at SS).
