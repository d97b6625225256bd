Closure at the frozen outline
=============================

The first full pass left the tile at 63% utilization and the top with misses in slack, slew,
clock slew, IR drop, DRC, insertion, skew and flat timing (``signoff-top-1``). These runs
fix each class at its cause. Setup is at SS and hold at FF, as everywhere in this folder.

Tile (tile-route-2)
-------------------

The outline was sized from the routed cell area of ``tile-route-1`` (3,711 um2 at 58%, see
the floorplan chapter), the M5 straps widened from 0.12 to 0.216 um for the top's via stacks,
and hold repair allowed the HB delay cells. Before the tree, four settings of the tree builder
were tried on the placed tile (``explore-cts``, estimated wires, arrival as the middle of the
early and late one):

.. list-table::
   :header-rows: 1

   * - settings
     - clock buffers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - stock clustering
     - 281
     - 216.5 / 230.0 / 235.9
     - 119.0 / 126.9 / 132.7
   * - clusters of 12 within 30 um
     - 264
     - 222.8 / 237.3 / 247.4
     - 122.0 / 130.2 / 136.9
   * - BUFx24 and BUFx16f added to the buffers
     - 281
     - 248.5 / 255.5 / 270.7
     - 142.8 / 147.8 / 154.6
   * - no insertion delay
     - 277
     - 184.7 / 198.4 / 261.3
     - 102.1 / 110.6 / 147.2
   * - clusters of 30 within 60 um (taken)
     - 164
     - 216.5 / 223.6 / 235.9
     - 119.0 / 123.3 / 129.9

The earliest register sits at the same 216.5 ps in most settings: the first levels from the
south-edge pin to the middle of the tile set it, and the clock port's driving cell in the tile's
constraints adds about 20 ps that the top's trunk replaces. Larger clusters only save buffers.

Repair after the tree, at both corners::

    [INFO RSZ-0094] Found 168 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 62 buffers.
    [INFO RSZ-0046] Found 315 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 308 hold buffers.

305 of the hold cells are HB4xp67 delay cells. The routed tile has 327 hold cells of 32.7 um2,
against 672 buffers of 49.0 um2 in ``tile-route-1``. Global routing had no overflow (33.3% of
M2 to M5 used), and detailed routing went from 5,730 violations after the first pass to none in
the eighth.

Sign-off of the routed tile, run ``signoff-tile-4`` (``--record``): SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1 (``signoff-tile-2``)
     - tile-route-2 (``signoff-tile-4``)
   * - setup slack, SS
     - +7.0 ps
     - +7.5 ps
   * - hold slack, FF
     - +9.2 ps
     - +4.5 ps
   * - cell area / core area
     - 3,711 / 5,890 um2 (63.0%)
     - 3,755.5 / 6,402.3 um2 (58.7%)
   * - mean clock arrival, SS
     - 205 ps
     - 198 ps
   * - clock skew
     - 17.5 ps
     - 19.2 ps
   * - IR drop
     - 0.71%
     - 0.19%
   * - power
     - 14.0 mW
     - 13.7 mW

The wider M5 straps took the tile's own drop from 0.71% to 0.19% of its 1% share.

Top, first try (top-route-5a)
-----------------------------

The top was rebuilt around the new tile with the trunk and spine of the clock plan, the new
grid, and tile views whose input checks follow the pin slews and the derates. The trunk plan
chose BUFx16f every 140 um::

    chosen: BUFx16f_ASAP7_75t_L every 140 um, 49.8 ps a segment, 35.54 ps per 100 um, far-end slew 43.4 ps

After the tree the sixteen tile pins arrived within 4.3 ps of each other (338.9 to 343.2 ps at
SS on estimated wires, which know nothing of the trunk's wide rule), and the balance script
brought every group of top registers to within about 10 ps of the tiles' mean of 503.1 ps,
with one to five delay buffers a tap and none on the riser::

    clock balance: tile registers' mean at 503.1 ps (pin 343.2 ps, insertion 159.9 ps)
    clock balance 2: clkbuf_0_clk_spine_4_8_1_out    547 registers, mean  513.2 ps, target  503.1 ps, 0 buffers
    clock balance 2: clkbuf_0_clk_strip_5_out         90 registers, mean  495.1 ps, target  503.1 ps, 0 buffers

Repair after the tree left the wrap link into tile 0 at -138.3 ps::

    [INFO RSZ-0094] Found 37 endpoints with setup violations.
        final | ... | -138.292 | -37334.5 | -265.8 | 3 | u_tile_0/nbr_post_in[12]

The path showed the cause: the wrap register ``u_wrap_link.post_to_west[12]`` hung on spine tap
14, so the placer had put it beside tile 15, and its output crossed the whole row to tile 0 in
one cycle, 688 ps of wire and twelve buffers. With the tile views of the first pass the miss
was hidden, because those views took the tile's side of the check from a pin that switches in
zero time and without derates. The run was stopped in global routing. The 40 wrap registers
are now fixed in the channel between tiles 7 and 8 at the height of the tile pins they drive
(``flow/rxeq_top/wrap_link.tcl``), and repair aims 20% inside the slew and capacitance limits.

Long wires of the top
---------------------

The first pass left 41 pins over the 320 ps slew limit at sign-off. Traced on that layout
(its database and sign-off's SS extraction), none sits behind a hold buffer:

.. list-table::
   :header-rows: 1

   * - pins
     - driver and wire
     - cause
   * - ``dec_sym[25]/D``, 484 ps
     - CKINVDCx12 in the channel between tiles 6 and 7, 594 um routed, 588 um of it on M6
       over the tiles (7.24 kOhm, 56 fF)
     - setup repair on the global routes removed 25 buffers, five of them on this wire, and
       nothing repaired slew after it
   * - ``return_rdata[11]/D``, 452 ps
     - BUFx3 in the north strip, 227 um, 217 um of it on M2
     - a small driver on M2
   * - 20 access-request pins, 320 to 405 ps
     - the INVx2 or INVx3 after each quarter register, driving four tile pins over 195 to
       284 um
     - weak drivers never upsized
   * - 6 more decision-bus pins, 322 to 377 ps
     - BUFx3 with 150 to 190 um of M2 to M4
     - long stretches on thin layers
   * - 2 wrap pins, 320 and 322 ps
     - BUFx2 driving 270 um of M6 to tile 0
     - weak driver
   * - 9 DAC-bank pins, 323 to 335 ps
     - NOR2x1 gates with 77 to 88 um of M2 and up to 8 loads
     - weak gates

Two changes followed in the flow: repair aims 20% inside the slew and capacitance limits, and
the repair on the global routes keeps placement's buffers and repairs slew once more after
the timing repair.

A placement hook that strips placement's buffers off six classes of long nets (decision bus,
access request and return, wrap links, loop controls, resets) and puts BUFx4f stations along
each path at a spacing from the slow corner's tables (130 um beside the tiles, a station in
every channel across them) was also tried on the placed top, up to global routing with ideal
clocks:

.. list-table::
   :header-rows: 1

   * - placed top
     - stations
     - data pins at 320 ps or more
     - worst setup
     - total negative slack
   * - as placed
     - none
     - 137
     - -185 ps
     - -1,965 ps
   * - with the stations
     - 3,057
     - 6
     - -506 ps
     - -10,635 ps

The stations cleared the slew, but setup lost 321 ps on the decision bus and the wrap links,
whose pipeline registers the placer had left up to 400 um from the middle of the row, so that
a repeated stage ran 800 to 900 um. Fixing the 192 S10 registers in the middle of the north
strip first congested it (15 minutes of global routing, 1.3 ns of slew, -581 ps). The hook is
therefore not in the flow. The wrap registers are now fixed in the middle channel instead,
and the S10 registers still need a site of their own before the stations can be used.

Top (top-route-5)
-----------------

The run of record: the tile of tile-route-2 and its views, the trunk and spine, the wrap
registers fixed in the middle channel, repair 20% inside the slew and capacitance limits, and
slew repaired again after the timing repair on the global routes.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - worst setup +18.2 ps at SS with ideal clocks, no endpoint failing (top-route-5a: -59.3 ps
       on the wrap link); 20,241 cells, 2,695 um2
   * - clock tree
     - tile pins within 4.3 ps of each other, every group of top registers within about 10 ps
       of the tiles' mean; repair: 10 setup endpoints (+10.3 ps after), 3,412 hold cells
   * - global route
     - no overflow, 10.1% of M2 to M7 used; repair: 206 slew violations (245 buffers), 57
       setup endpoints (+5.1 ps after), 42 hold endpoints
   * - detailed route
     - 13,553 violations after the first pass, 1,702 after the third, 39 after the sixth, none
       after the 53rd; 109 minutes on 8 threads
   * - finish
     - fill, final report, GDS with the 16 tiles merged

The router's last violations were "Rect Only" markers on M4 and M5 of two trunk nets, where
the wide rule (0.072 um on those layers) meets the repeaters' pins, and three M4 spacings
between trunk nets and the rails. They took 47 of the 53 iterations. The next trunk should
keep the default width on M4 and M5 and widen only M6 and M7.

At the top the delay cells did not save area: 3,459 HB4xp67 cells (353.0 um2) against 3,478
BUFx2 (253.5 um2) in top-route-4, almost all of them one a path (the ``cmp_therm`` inputs and
the DAC bank's scan inputs), with the hold margin raised from 12 to 20 ps. One BUFx2 would
have served most of them. In the tile, where paths needed two or three buffers, they halved the
count and cut the area by a third.

Sign-off of the top (signoff-top-2)
-----------------------------------

``signoff run`` on top-route-5, in both modes, against signoff-top-1 on top-route-4:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-2
   * - func setup, SS
     - -3.5 ps (1 endpoint)
     - -37.8 ps (4 endpoints, the access net's return from tile 0)
   * - hold, FF
     - -10.6 ps (14 endpoints)
     - -9.1 ps (1 endpoint, a DAC-bank scan input)
   * - shift setup
     - -2.08 ns on ``scan_en`` into the ``hclk`` registers
     - met
   * - slew
     - 41 pins, up to 484 ps
     - 1 pin, 330.7 ps
   * - clock slew at TT
     - 195 pins, up to 284 ps
     - 25 pins, up to 83.0 ps
   * - port-register skew
     - 47.2 ps against 45.2 ps
     - met
   * - IR drop (VDD)
     - 2.65%
     - 0.74% (the tiles' centres 0.65%)
   * - crossings
     - passed once listed
     - passed (entries for both modes)
   * - DRC
     - 1,001 markers of M6.W.2
     - passes

The sign-off run's IR data of top-route-4 was not kept (its folder was emptied by a later run),
so only this run's map is committed (``rxeq_top_ir.png``, drop from 0 to the 2% share). The
tile instances carry their own run's 13.7 mW each at their centres, as before.

The access-net return from tile 0 now fails by 37.8 ps. Tile 0's ``acc_rsp_rdata`` leaves its
view at 349 ps (clock to output through the tile's tree), passes three gates of the return
tree (AO221, OA211, AO21) and two buffers, and crosses 500 um to its register under the spine's
centre tap in one cycle. In top-route-4 the same path had slack to spare, because the old views
gave the tile's outputs a shorter clock-to-output delay. The hold miss is one scan input of the
DAC bank at FF.

Flat timing and clocks
~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` (judged against the partial run ``top-slack`` on the same database) and
``make flat-clocks``, excerpts in ``flat_timing.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
   * - flat setup, SS
     - -46.9 ps (43.5 ps worse than the top)
     - -30.6 ps (7.2 ps better than the top)
   * - flat hold, FF
     - -12.4 ps
     - -9.1 ps (as the top)
   * - insertion, SS
     - 667.8 ps
     - 538.7 ps
   * - skew, SS and FF
     - 144.5 and 113.4 ps
     - 75.3 and 57.1 ps
   * - tiles' mean arrival, SS
     - 555 to 634 ps
     - 497 to 518 ps
   * - spread inside one tile, SS
     - 19.6 ps
     - 21.8 ps

Both clock targets are met. The top's registers sit between 463.4 and 538.7 ps at SS, and each
unit's mean lies within 21 ps of the tiles' (per tile and per unit in ``flat_timing.txt``).
The trunk reached the tile pins at 342 ps on extracted wires, against about 225 ps in the plan.
Its stages took 31 to 83 ps against the plan's 50, the most on the level-1 and level-2
stretches of about 130 um (83 and 77 ps). The plan takes the wide rule's capacitance as the
default width's, which is the first thing to check before the next trunk; the insertion target
is met with 61 ps to spare all the same. Hierarchical and flat figures now agree
within 7.2 ps; the setup miss is 7.2 ps worse at the top, where ``at_mean_arrival`` picks its
reference register among the top's registers only.

Rebuild from an empty build folder
----------------------------------

The build folder was empty at the start of this pass, so both levels were built again from
the committed files.

The tile (tile-route-3, flow of 01e3354, same inputs as tile-route-2) came out exactly as
before. The new ECO stage timed its routed layout with ``signoff run --only slack``, and the ECO
session then read the same worst slack::

    eco: slow setup slack 7.53 ps agrees with sign-off's 7.53 ps
    eco: slow hold slack 7.01 ps agrees with sign-off's 6.78 ps
    eco: fast setup slack 180.31 ps agrees with sign-off's 180.31 ps
    eco: fast hold slack 4.51 ps agrees with sign-off's 4.51 ps
    eco: 30258 cells held in place, 0 nets to route again
    eco: no cell or net changed, the routed layout stands

The views written from the layout under sign-off were byte for byte those of the routed layout.
A whole ``signoff run`` of the tile (signoff-tile-5) then passed::

    figures: synth_cells=26726 die_area_um2=6586.7 core_area_um2=6402.3 cell_area_um2=3755.5
      wire_length_um=1.3941e+05 power_mw=13.704 period_ns=0.9033 setup_slack_ns=0.007532
      hold_slack_ns=0.004508 timed_endpoints=10023 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS rxeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      goals, faults

The top went through three attempts before its run of record. Each was stopped at the clock
tree, which is where its fault showed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-route-6a
     - the access net's 212 quarter registers fixed above their quarters
     - placed with ideal clocks at -38.7 ps (tile 0's decision bit 0 to its S10 register);
       after the tree 15 wrap registers at 97 to 102 ps of clock-pin slew at TT on estimated
       wires, all on one leaf buffer (BUFx8) outside the tile row driving 15 registers over
       a 30 x 58 um box
   * - top-route-6b
     - register clusters of at most 12 within 30 um
     - no change: the tree builder stopped its H-tree at leaves of 15 registers whatever the
       cluster settings, and the same leaf came out
   * - top-route-6c
     - a tap of its own for the middle channel (``clk_strip_16``), fed from the root and
       balanced like a strip tap
     - no clock pin over 55 ps (worst 44.2 ps at TT, estimated); setup -73.9 ps after the
       tree's repair on tile 0's decision bits, whose S10 registers the placer had put at the
       east end beside S11, so the stage from tile 0 ran 1,000 um in one cycle after the
       tile's 311.7 ps of clock-to-output
   * - top-route-6
     - each tile's S10 registers fixed halfway between its decision pins and the east edge
     - the run of record, below

The cluster settings of top-route-6b were taken out again, since they changed nothing.

Top (top-route-6)
-----------------

The S10 registers were fixed from the floorplan on, so the top was placed again. The clock
tree then ran twice more at the same placement. The first tree still had ten S10 registers at
58.4 to 58.6 ps of estimated clock-pin slew at TT, on one leaf that ``clock_balance.tcl`` did not
split because the registers themselves lie within 5.4 um. Its BUFx12f sat 63 um away at the
point where the H-tree had put it. ``clock_balance.tcl`` now also moves any leaf buffer that
sits more than 10 um from the middle of its registers to that middle, before the balancing
rounds. The measurements below are from ``4_cts.odb`` with the kit's TT Liberty and
placement-estimated wires, in the SDC's ``func`` mode.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - worst setup +19.5 ps at SS with ideal clocks, no endpoint failing; 20,594 cells,
       2,725.4 um2
   * - clock tree
     - 34 leaves split or moved in the first pass, 2 in the second and 1 in the third; tile pins
       at 342.2 ps, tile registers' mean at 502.2 ps; worst register clock-pin slew at TT
       20.9 ps, against 102.2 ps in top-route-6a and 58.6 ps before the leaves were moved.
       Repair: 187 setup endpoints (+6.2 ps after), 3,376 hold cells
   * - global route
     - no gcell over capacity after repair; repair: 157 slew violations, 265 setup endpoints
       (-159.4 ps before, -86.2 ps after, two endpoints left, the wrap link into ``u_tile_15``
       and ``u_tile_0``), 106 hold endpoints (+20.0 ps after), 31 slew violations repaired
       after the timing repair, which left setup at -96.8 ps and hold at +19.2 ps
   * - detailed route
     - stopped after 35 minutes, in the first pass

The wrap link's launch was the cause. The clock tap of the middle channel drove the 40 wrap
registers and 26 other registers that the placer had put in the channel. ``clock_balance.tcl``
brings the mean of a tap's registers to the tiles' mean (502.2 ps), and the other 26 sat
earlier in the tap's tree, so the wrap registers ended at 545.5 ps, 43 ps late for the 490 um
stages into tiles 0 and 15 (a spread of 2.9 ps among the 40 themselves). The run was stopped
in detailed routing, and only the wrap registers now hang on the channel's tap (top-route-7,
from the clock tree on).

Top (top-route-7)
-----------------

With only the wrap registers on the channel's tap, the tap's 40 registers came to a mean of
487.9 ps before its last balancing buffer (target 502.1 ps), and the wrap register of the worst
path still launched at 542.9 ps late-derated, against 545.5 ps in top-route-6. The measured
43 ps had been the OCV derate on the launch, not a balancing error, so the change gained about
3 ps. Its clock-pin slews stayed at 20.9 ps at most (TT, estimated).

The wrap link's real fault shows with the global routes. The same path, timed on top-route-6's
database with its global routes rebuilt in a session of its own (``global_route`` at the flow's
layer settings, then ``estimate_parasitics -global_routing``)::

     1   43.5   13.4   30.7  871.1 v place12698/Y (BUFx12f_ASAP7_75t_SL)
               469.1  156.2 1027.3 v u_tile_15/nbr_pre_in[4] (rxeq_tile)
                     -184.5  977.5   library setup time
                             -49.7   slack (VIOLATED)

The last repeater drives 43.5 fF into tile 15's west-edge pin, which reaches the pin at 469 ps
of slew, and the tile's setup at that slew is 184.5 ps. With placement's estimates the same
path read +187.8 ps. The tile's view sets no slew limit on its inputs, so slew repair does
not see the pin, and the slew repair after the timing repair on the global routes made the path
worse in both runs:

.. list-table::
   :header-rows: 1

   * - global route
     - after timing repair
     - after the slew repair that follows it
   * - top-route-6
     - -86.2 ps (2 endpoints)
     - -96.8 ps
   * - top-route-7
     - -63.6 ps (1 endpoint, ``u_tile_15/nbr_pre_in[4]``)
     - -108.7 ps

top-route-7 went on into detailed routing, with hold at +19.7 ps after repair and no gcell over
capacity. Beside it, a copy of the flow with the long-net stations of the plan in placement
(``top-stations``, in a build folder of its own, not committed) placed with ideal clocks at
+7.6 ps and no endpoint failing, with 2,810 BUFx4f stations on 1,106 long nets (682 of them on
the 89 wrap-link nets over 500 um) in place of 1,874 placement buffers. Its clock tree and
global routes then read -369.3 ps before repair (346 endpoints, against -312.9 ps and 114 in
top-route-7) and -85.6 ps after it (``u_tile_0/nbr_post_in``), with hold at +19.4 ps and no
gcell over capacity. A BUFx4f in every channel adds more delay on the 490 um wrap stages than
it saves, and the last stretch into the tile pin stays long, so the stations are not in the
flow.

Pin buffers on the wrap link (top-pinbuf)
-----------------------------------------

top-route-7 was stopped in detailed routing, since its floorplan was about to change. In the
same separate build folder, a copy of the flow with a BUFx4f fixed beside each of the 40 wrap
pins of tiles 0 and 15 (now in ``wrap_link.tcl``) was taken to global routing at 8 threads:

.. list-table::
   :header-rows: 1

   * - global route, worst setup
     - top-route-7
     - top-stations
     - top-pinbuf
   * - before repair
     - -312.9 ps (114 endpoints)
     - -369.3 ps (346)
     - -198.2 ps (388)
   * - after the timing repair
     - -63.6 ps (1)
     - -68.6 ps (2)
     - +5.6 ps (0)
   * - after the last slew repair and incremental reroute
     - -108.7 ps
     - -85.6 ps
     - -98.6 ps

Hold was +20.1 ps after repair and no gcell stayed over capacity. With the pin buffers the
timing repair closes every path on the global routes, so the cause of the first misses is
fixed. The loss comes afterwards: a second ``repair_timing`` placed after the last slew repair
found no violation, so the 98.6 ps appear only when ``post_grt.tcl`` routes the repaired nets
again (``global_route -start_incremental`` and ``-end_incremental``) and times the new routes.
Which nets that reroute moves, and onto which layers, was not traced in this pass, and the
second timing repair was left out of the flow since it changed nothing. No run of this flow has
reached detailed routing yet.

A first look: top-pinbuf's repaired database, routed again in full in a session of its own
(``global_route`` at the flow's layer settings, ``estimate_parasitics -global_routing``), reads
-118.3 ps on ``u_wrap_link.pre_to_east[0]`` into tile 15. The pin buffer does its part (16.1 ps
of setup at the tile pin), but the chain from the wrap register is made of placement's BUFx3
and repair's BUFx6f, and some stretches take 90 to 121 ps for 13 to 26 fF, which points to
thin layers or detours through the strips rather than M6 over the tiles::

     1   22.8   28.7   29.4  836.5 v wire18478/Y (BUFx6f_ASAP7_75t_L)
     1   23.4   31.0  105.0  941.5 v wire18477/Y (BUFx6f_ASAP7_75t_L)
     1   12.9   49.5  121.5 1063.0 v place12649/Y (BUFx3_ASAP7_75t_L)
     1   17.1   60.5   57.6 1120.6 v place12648/Y (BUFx3_ASAP7_75t_L)
     1   25.8   43.1   54.5 1175.1 v wire18465/Y (BUFx6f_ASAP7_75t_L)
     1    1.2   15.5   90.8 1265.9 v wrap_pin_buffer_33/Y (BUFx4f_ASAP7_75t_L)

The layers that the global router gives these nets are the next thing to read.

Resistance-aware global routing (top-resaware)
----------------------------------------------

Read from the guides of that full reroute (``write_guides``, lengths of the guide boxes by layer),
the two slow stretches of the path above ran on the thin layers, although the tiles leave M6 and
M7 free over the row: ``net18474`` (``wire18478`` to ``wire18477``) had 73 um of M2 and 58 um of
M3, ``net18473`` 67 um of M2 and 71 um of M3, and nothing on M6 or M7. M2 has 46 ohm/um in the
platform's wire table, M6 12. FastRoute assigns layers bottom-up; its resistance-aware mode
(``-resistance_aware`` with ``-critical_nets_percentage``) biases the most critical nets onto the
low-resistance layers.

The same database routed again in full with ``-resistance_aware -critical_nets_percentage 10``
put both nets on M6 and M7 (71 um of M6 and 18 of M7; 66 and 32) and read -21.0 ps at worst, on
``u_wrap_link.post_to_west[11]`` into tile 0, whose chain still holds two nets on M2 to M4
(``net13645``, ``net18480``); the path from tile 15 into the same wrap register reads +1.0 ps.
Against the -118.3 ps of the plain reroute, that is the whole loss on the wrap link.

The flow (b6c4280) now gives the top's global route these settings (``route.mk``) and passes the
flag again to each incremental route of ``post_grt.tcl`` and of the ECO stage, since
``global_route`` sets it anew at every call. Its global-route stage on top-pinbuf's tree (same
placement and tree as the flow's, byte for byte at the tree; 4 threads, 1,185 s), in the
separate build folder:

.. list-table::
   :header-rows: 1

   * - global route
     - top-pinbuf
     - top-resaware
   * - buffers inserted by the slew repair
     - 157 in 147 nets
     - 90 in 105 nets
   * - hold buffers
     - 16
     - 33
   * - gcells over capacity after repair
     - 0
     - 0
   * - worst setup after the last reroute
     - -98.6 ps
     - +12.5 ps
   * - worst hold after the last reroute
     - +20.1 ps
     - +20.1 ps

Top (top-route-8)
-----------------

The flow of b6c4280 (pin buffers on the wrap link, resistance-aware global routing) from the
floorplan, in the project's build folder at 8 threads. Placement and the clock tree came out
byte for byte as top-pinbuf's (the same ``4_cts.odb``), so its global-route stage repeated
top-resaware's figures exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - worst setup +10.4 ps at SS with ideal clocks, no endpoint failing; 20,664 cells
       (14,200 logic, 3,243 flip-flops), 2,729.3 um2, 3 SLVT cells
   * - clock tree
     - repair: 191 setup endpoints, all but one within the 5 ps margin after (the last, on
       ``u_tile_7/lms_enable``, at +2.8 ps), 3,343 hold buffers
   * - global route
     - slew repair 90 buffers in 105 nets; 33 hold buffers; no gcell over capacity; worst
       setup +12.5 ps and hold +20.1 ps after the last reroute
   * - detailed route
     - 12,170 violations after the first pass (57 minutes), 2,774 after the second (71), 234
       after the fourth, 52 after the seventh (15), 49 after the eighth and the ninth (13
       each); from the fifth pass on all but one or a few are "Rect Only" on M4 and M5.
       Stopped in its tenth pass.

The router's first two passes took over two hours, against 109 minutes for the whole of
top-route-5's detailed routing, and from the fifth pass its markers are almost all "Rect Only"
on M4 and M5, the kind that took 47 of top-route-5's 53 passes. The trunk's rule is 0.072 um wide on
M4 and M5, a width that the layers' width table (0.024, 0.12, 0.216 um and up) does not hold,
and the router tapers it to the pins, which leaves shapes that are not rectangles.

A trial on the same tree, in a session of its own: with the trunk's rule at the default width
on M4 and M5 (spacing still doubled) and 0.096 um on M6 and M7, a fresh resistance-aware global
route put the clock nets on the same layers as before (6,582 um of guides on M6 against 6,516,
1,079 um on M5 against 1,173) and read a worst setup of +1.4 ps against -50.2 ps before any
repair. The trunk rides on M6 and uses M4 and M5 only down to its pins, so the narrow rule there
costs little. Its detailed route was not run, and its clock arrivals at the tile pins were not
read (the session's report crashed on the tile pins); the flow keeps the wide rule until a
detailed route shows the change.

Since the trunk rides on M6, the change goes where the markers arise: the route stage now
gives the trunk nets a rule at the default width on M4 and M5 (spacing still doubled) and
0.096 um on M6 and M7 before the detailed router starts (``trunk_rule.tcl``, d4f35df), and
the tree and global routes stay as they were. The global-route stage does not
read that hook, so its stamp was recorded again over top-route-8's result, and the detailed
route started again from it (top-route-8b).

top-route-8b's router left 11,544, 2,191, 1,816, 100, 28, 19, 14, 13 and 13 markers after its
first nine passes, against 12,170, 2,774, 2,048, 234, 124, 96, 52, 49 and 49 in top-route-8,
with no Rect Only marker in any pass. The last 13 were spacing and shorts on M2, M3 and M6.
The first two passes again took about two hours (57 and 63 minutes), the later ones about four
minutes each. The run was stopped in its tenth pass by the end of the session, before it wrote
a routed database, and its detailed route was started again unchanged (top-route-8c).

Router time and the M8 grid (top-pdn10)
---------------------------------------

The top's detailed router spends two hours of a session in its first two passes (about 7 CPU
hours each at 8 threads), for 27,595 nets over 1,071 um. Its markers after the fifth pass of
top-route-8b sat in the south strip, among the DAC bank's registers and clock gates, where the
trunk, the bank's gated clocks on M6 and the supply via stacks meet (``5_route_drc.rpt-5``)::

    violation type: Short
        srcs: net:VSS net:clknet_0_u_dac_bank.group\[15\].u_clock_gate.clk_out
        bbox = (989.5530, 3.3920) - (989.6070, 3.4020) on Layer M6
    violation type: Metal Spacing
        srcs: net:clk_trunk_1_8_2_out
        bbox = (881.8680, 1.3440) - (881.9640, 1.3760) on Layer M6

The M5 to M8 via stacks of the grid stand at every crossing of a strip's or tile's M5 strap
with an M8 strap, 9,891 stacks in all, each with an M6 pad of 0.216 by 0.544 um, and 39% of
the M6 tracks run under an M8 pair. The trial top-pdn10 halved the M8 pairs (every 10.8 um,
one still on the tile row's middle) and, in the same run, gave the trunk its narrow M4 and M5
rule from the tree on (the trunk plan then spaces repeaters for M6 at the rule's width:
``BUFx16f`` every 180 um, against 140 um planned for M4). It ran from the floorplan at 4
threads in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-8c (8 threads)
     - top-pdn10 (4 threads)
   * - tile clock pins after the tree
     - 341.1 to 342.1 ps
     - 338.7 to 341.9 ps
   * - global route, worst setup and hold after repair
     - +12.5 ps, +20.1 ps
     - +8.8 ps, +20.0 ps
   * - global routing time
     - 609 s
     - 370 s
   * - first detailed-route pass, markers after it
     - 11,544
     - 11,666
   * - first detailed-route pass, CPU time
     - 7 h 11 min
     - 5 h 59 min

Half the stacks cut the first pass's CPU time by 17% and left its markers where they were, so
the grid is not what makes the router slow, and the grid stays as it is (its drop, 0.74% of
the top's 2%, was not measured on the trial). The trial was stopped in its second pass, before
it could show the trunk rule at the tree's own width in the later passes, so the flow keeps
the rule narrowed by the route stage.

Top (top-route-8c)
------------------

top-route-8c ran top-route-8b's detailed route again from the same global routes, at the same
8 threads, and repeated its markers pass for pass (11,544 after the first, 13 after the eighth
and the ninth), so the router is deterministic here. The router then switched to its repair of
stubborn tiles, which cleared the last markers:

.. list-table::
   :header-rows: 1

   * - pass
     - kind
     - markers after it
     - time
   * - 1 to 4
     - optimization
     - 11,544, 2,191, 1,816, 100
     - 55, 57, 18 and 12 minutes
   * - 5 to 9
     - guides tiles
     - 28, 19, 14, 13, 13
     - 4 to 7 minutes each
   * - 10
     - stubborn tiles
     - 9
     - 13 minutes
   * - 11, 12
     - guides tiles, stubborn tiles
     - 9, 0
     - 1.5 minutes

The whole detailed route took 3 hours 2 minutes (19 hours 43 minutes of CPU time). The finish
stage then wrote ``6_finish``, and a whole sign-off of that layout (``-D final=6_finish``, run
signoff-top-finish-8c, beside the ECO stage) failed on two items of the design, besides
``record`` (its figures against those recorded from top-route-5) and a pending row on clocks
that no longer applied:

::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst _27307_/Y 0.3538 ns (at most 0.32), place12886/A 0.3475 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.024373 ns (at least 0), u_core_regs.request_addr[0]$_DFFE_PP_/QN to u_core_regs.core_rsp_valid$_SDFF_PP0_/D; 2 of 9062 endpoints miss

The clock checks passed for the first time on the top (clock slew at TT on every register clock
pin, skew at the port registers), so the pending row on clocks was removed. The ECO stage's
session read sign-off's worst slack within 1.2 ps at both corners and both checks, as the
stage requires before it edits::

    eco: slow setup slack -24.37 ps agrees with sign-off's -24.37 ps
    eco: slow hold slack 17.93 ps agrees with sign-off's 17.93 ps
    eco: fast setup slack 318.19 ps agrees with sign-off's 317.05 ps
    eco: fast hold slack 4.89 ps agrees with sign-off's 4.89 ps

It sized two inverters up for slew (``_27307_``, ``_27319_`` to ``INVx4``) and swapped one
cell's threshold voltage on the setup path, which its session read at +11.8 ps, and routed the
10 changed nets again.

The project's own checks ran on the same layout before the ECO stage. Flat timing agrees with
the two levels' sign-off: the same -24.4 ps core-register path in setup, and within 2.1 ps in
hold at FF. Targets and scan shift pass (``runs/targets.txt``, ``runs/scan_shift.txt``). The
clock reaches every ``clk_core`` register within 520.9 ps at SS, but its skew is 102.9 ps
against 100 (``runs/flat_timing.txt``)::

    corner registers     min    mean insertion    skew
    SS         34437   418.0   466.4     520.9   102.9
    FF         34437   270.2   303.8     315.5    45.3
    u_wrap_link          40    520.3   520.6   520.9     0.7    299.6   300.1   300.4     0.8

The latest registers are the wrap link's 40, whose tap in the middle channel (``clk_strip_16``)
sits beside the clock pin. To give it the far taps' arrival, ``clock_balance.tcl`` put a chain
of 20 ``BUFx4f`` in front of it (``clock balance 1: clk_strip_16  20 buffers`` in the tree's
log). A chain of cells slows more at SS than the trunk's wire-heavy path to the far taps, so
the wrap link lands at the mean at FF (300.1 ps against 303.8 ps) and 54 ps after it at SS.
The fix is to feed that tap from a point of the trunk with matching delay rather than from the
root; it needs a new tree and route.

The ECO stage's own detailed route took a full first pass over the die (47 minutes, 394
markers after it) and a second pass of about the same length (254 markers after it). In its
third pass, at 251 markers, the router stopped with ``DRT-1231`` (no access point on
``u_dac_bank.dac_code[184]$_SDFFE_PP0P_/SI``), and the stage removed that net's wires and
started the router again from its first pass, as it is written to do. A round on the top
therefore costs at least as much as the route stage's first two passes, and its markers fall
slowly. Where those markers lie, and why ten rerouted nets leave hundreds, was not read before
this record; the round was still running.

Metal-free ECO round on the top (trial on top-route-8c's 6_finish)
------------------------------------------------------------------

The routed ECO round above was stopped by the end of its session, its router at 302 markers in
the restarted third pass. The top's ECO stage is now metal-free (``flow/scripts/eco_swap.tcl``,
``ECO_METAL_FREE=1`` for the top in the Makefile): ASAP7 draws each cell in R, L and SL flavours
with the same outline and pin shapes (the script compares the two abstracts on the wiring
layers before each swap), so a swap leaves every wire in place and the router does not run.
A trial of the script in a scratch folder on the same layout (4 threads, 2.5 minutes) read:

* clock taps: the wrap link's tap chain ``clk_balance_1_37876`` lay 50.6 ps after the mean
  ``clk_core`` arrival of the top's registers at SS (mid early and late); ten of its 20
  ``BUFx4f`` went from L to SL and brought it to 19.3 ps (tolerance 20 ps). Two more taps of
  26 registers (23.2 and 20.3 ps) took one swap each.
* slew: ``_27307_`` and ``_27319_`` (INVx3, R to L) meet the limit; ``place12886/A`` stays
  **12.2 ps over** with its driver ``place12887`` at SL. That net is a 159 um M4 wire of the
  decision bus (net12883); its slew is set by the wire, and only a routing change mends it.
* setup: the first trial's path walk took clock-tree buffers for data drivers (a path's pins
  run from the endpoint back to the clock source); it now stops at the launching register's
  clock pin and skips clock nets. The corrected walk has not yet finished a run.

The stage with that script (``make top-eco``, 8 threads, flow 1ae6527) then ran on the same
layout in 3 minutes: 16 swaps, no wire changed. Its session before and after (extracted
parasitics of the unchanged wires)::

    eco: slow setup slack -24.37 ps agrees with sign-off's -24.37 ps
    eco swap: _19964_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L (setup at u_core_regs.core_rsp_valid$_SDFF_PP0_/D, -24.37 ps -> 8.62 ps)
    eco: 16 threshold-voltage swaps, no wire changed
    eco after: slow setup wns 8.62 ps tns 0.00 ps endpoints 0
    eco after: slow hold wns 17.96 ps tns 0.00 ps endpoints 0
    eco after: fast hold wns 4.93 ps tns 0.00 ps endpoints 0
    eco after: slew 1 cap 0

The whole sign-off of that 6_final (signoff-top-9, 8 threads, 66 minutes of DRC) passed every
check but the record, which the run was not asked to write, and ``electrical``, open on its one
slew pin::

    fail slew/func/SS: 1 pins over; worst place12886/A 0.3322 ns (at most 0.32)
    SIGNOFF FAIL rxeq_top (not signed off): 27 passed; failed: slack, record; open: electrical

``slack`` failed only because its pending row no longer covered a miss; the row was removed.
On the same layout ``make flat-timing`` passes (flat +7.5 ps at SS, within 1.1 ps of the two
levels) and ``make flat-clocks`` passes: skew 68.9 ps at SS and 45.2 ps at FF, the wrap link's
registers now at 486.3 to 486.9 ps (``runs/flat_timing.txt``). Open: the one slew pin
above needs a routed fix, which the top's router cannot yet make in an ECO round.

Weaknesses of the metal-free ECO code, found on reading it again and left as run: ``eco_swap.tcl``
keeps its own ``slew_violators`` and driver lookup beside the same two in ``eco.tcl`` (one returns
pins, the other pins with slacks); its setup repair drops the global setup limit while it trials a
swap and judges only the endpoint it repairs; and the tap tolerance (20 ps against the mean of the
top's registers) is a setting of the stage, not derived from the 100 ps skew target. They were not
changed because signoff-top-9 ran this code, and there was no time left to run it again.

Rebuild from an empty build folder, and the drive-up in place (signoff-tile-9, signoff-top-11)
----------------------------------------------------------------------------------------------

The build folder was empty at the start of this pass, so ``make signoff`` ran from an empty
``build/`` at commit 406c418 (8 threads), with the top's ECO code changed before that stage ran
(3b305ab, 414d89f; see below). Stage times, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - time
   * - tile
     - synthesis to the ECO stage (detailed route 26 min), then its three views
     - 18:16 to 18:59, 43 min
   * - top
     - synthesis to global route (global route 7.6 min)
     - 19:02 to 19:18, 16 min
   * - top
     - detailed route, 12 passes to no marker (11,544 and 2,191 markers after the first two,
       as in top-route-8c)
     - 68 min
   * - top
     - finish and ECO stage (with the sign-off slack run it starts from)
     - 20:26 to 20:35

The rebuilt layouts (tile-route-4, top-route-9) are those of tile-route-3 and top-route-8c: the tile's ECO session read
+7.53 ps setup at SS and +4.51 ps hold at FF, and the top's read -24.37 ps, +17.93 ps and
+4.89 ps as before its stage, then made the same 16 swaps with the same slacks after them
(+8.62 ps, +4.93 ps, one slew pin, place12886/A, 12.17 ps over). The top's detailed route took
68 minutes here against 3 hours 2 minutes for top-route-8c, which ran beside other work.

``make signoff`` runs the two levels' sign-off one after the other. It was stopped after the
top's ECO stage, since the top's figures in ``runs/signoff.csv`` came from top-route-5 and had
to be renewed with ``--record``. The tile's whole sign-off ran beside the top's flow:

::

    signoff-tile-9 (tile of the rebuild, 4 threads, 9 minutes)
    figures: synth_cells=26726 die_area_um2=6586.7 core_area_um2=6402.3 cell_area_um2=3755.5
             wire_length_um=1.3941e+05 power_mw=7.5936 setup_slack_ns=0.007532 hold_slack_ns=0.004508
    SIGNOFF PASS rxeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The tile's ECO stamp
was recorded again (``make flow-stamps``) after ``eco_swap.tcl`` left that stage's input list:
the tile's stage never sources it, and ``eco.tcl`` was already in its present form when the
stage ran.

Drive-up in place
~~~~~~~~~~~~~~~~~

The last slew pin's driver ``place12887`` is a ``BUFx3`` at SL on a 159 um M4 wire. A larger
buffer mends it, but it is wider; ASAP7 draws ``BUFx4`` and ``BUFx5`` with the input pin of
``BUFx3`` and the output's two rails stretched into the added sites. The ECO stage now has a
third move (``eco_swap::repair_slew_resize``): the driver of a pin still over its limit takes
the smallest larger drive of its function and flavour that fits in place, where

* the added sites hold only fill cells, which go, and one-site fill cells take what they
  covered beyond the cell;
* each M1 shape and via landing of the cell's own nets that touched a pin keeps at least a
  third of its M1 on the same pin of the larger cell;
* no M1 of another net, and none of the cell's own nets off its pins, lies within 36 nm (twice
  M1's spacing) of a signal pin or obstruction shape that the smaller cell did not have;
* the pin's slew is met, no other slew pin appears and the round's slack limits hold.

Coordinates come from the database (``dbWirePathItr`` over each nearby net's wire; via boxes
from the via's own definition). Its first version asked every landing to lie wholly on the
larger cell's pin, and on the rebuilt top it refused ``place12887``: ``BUFx4``'s output, because
the via pad of net12883 sits on the corner of the bottom rail and ``BUFx3``'s spine, which moves
with the cell's edge (half the pad stays on the rail); ``BUFx4f``, whose input has no stub where
the input's via lands. It also tried each drive twice (the slow and fast Liberty each name the
cell), so ``BUFx5`` was never reached. Both were changed (89ef242).

Trials on the routed tile (``make eco-resize-trial``, ``tests/eco_resize``): every buffer and
inverter is asked for its next drive up to 600 of them, 40 of those that fit are resized, one
is undone and redone, placement is checked, and sign-off's ``drc`` and ``lvs`` run on the
result. The DRC deck runs on a sample of 36 of the tile's 72 windows, so the script names the
resized cells that lie inside a drawn window.

.. list-table::
   :header-rows: 1

   * - trial
     - landing rule
     - asked, fit
     - refused
     - sign-off on the 40 resizes
   * - ``make eco-resize-trial`` (content of 414d89f), and the same code from a scratch
       script with two DRC draws
     - wholly on the pin
     - 600 asked, 313 fit
     - 244 fill or logic in the added sites, 43 landing off the pin (a first scratch run had
       counted the supply rails as new shapes and refused most cells near a via; the rails
       run along the whole row where the fill drew them, and no longer count)
     - lvs pass; drc pass in the scratch runs (20 and 37 of 40 cells in the drawn windows);
       the make run's drc was stopped with make signoff's sign-off runs
   * - ``make eco-resize-trial`` (content of 89ef242)
     - a third on the pin
     - 600 asked, 343 fit
     - 244 fill or logic in the added sites, 13 landing off the pin
     - drc pass on two draws (21 and, with ``--seed 2``, 38 of the 40 cells in the drawn
       windows, all 40 in one or the other; the four cells that only the relaxed rule admits, ``_390_``,
       ``_391_``, ``place5934`` and ``place5936``, lie in drawn windows in both), lvs pass

The 40 resizes were 29 ``INVx1`` to ``INVx2`` (R), 7 ``BUFx2`` to ``BUFx3`` (L) and four other
inverters. A drawn window says nothing of the cells outside it; over the two draws of the first
version, and the two of the second, no resized cell was seen with a marker.

On the rebuilt top, ``make top-eco`` with this code (8 threads)::

    eco swap: place12887 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (slew at place12886/A, 27.51 ps -> 12.17 ps over)
    eco swap: place12887 BUFx3_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL (slew at place12886/A, 12.17 ps over -> met (0.00 ps), resized in place)
    eco: 17 metal-free cell changes, no wire changed
    eco after: slow setup wns 8.62 ps tns 0.00 ps endpoints 0
    eco after: fast hold wns 4.93 ps tns 0.00 ps endpoints 0
    eco after: slew 0 cap 0

A whole sign-off of the previous 6_final (signoff-top-10, with ``--record``) was stopped for
this stage after its first checks; a first start of signoff-top-11 on the new 6_final failed
``electrical`` only on its pending row, whose slew pin now meets the limit (13 of 14 items
passed), and was stopped; the row was removed and the run started again.

The whole sign-off of the new 6_final (signoff-top-11, 8 threads, 28 minutes, ``--record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 1674 s
        note: the deck ran on 303 of the die's 1512 windows; --seed draws others
    figures: synth_cells=16873 die_area_um2=1.4348e+05 core_area_um2=1.4088e+05 cell_area_um2=3247.5
             wire_length_um=5.0747e+05 power_mw=133.76 setup_slack_ns=0.008622 hold_slack_ns=0.004933
    SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew at SS is now 314.1 ps (``place13202/Y``); ``place12886/A`` reads 290.8 ps at TT
and is no longer the worst at SS. IR drop 0.74% (VSS) and 0.65% (VDD), clock slew at TT 28.2 ps,
the top's port registers within 19.7 ps of the mean at SS. ``signoff/pending`` is empty.

On the same layouts ``make flat-timing`` passes (+7.5 ps setup at SS, +6.6 ps hold at FF; flat
setup at SS equals the worse level's) and ``make flat-clocks`` passes (insertion
486.9 ps at SS and 315.5 ps at FF, skew 68.9 ps and 45.2 ps over all 34,437 ``clk_core``
registers); both reports equal the committed ``runs/flat_timing.txt``. ``make scan-shift``,
``make targets`` and ``make four-state`` pass on the final databases.

Not checked: sign-off's DRC draws 303 of the top's 1,512 windows, and the resized
``place12887`` at (775.764, 126.090) lies in none of them (``tests/eco_resize/windows.py`` on
the run's windows). Four more draws (``signoff run --only drc --seed`` 1 to 4, each stopped once
its windows were cut) did not reach it either; the fifth (``--seed 5``, 4 threads, 40 minutes)
holds it and passes::

    303 DRC windows; resized cells inside one: 1, outside all: 0
      checked: place12887
    PASS  drc          3 of 3 items passed, 2424 s
        note: 160767 markers lie in 18 rules that stock blocks break too, and are not judged

The release bars (``signoff run --release``, nothing may be open) on the same two layouts, at
a67fbce, tile at 4 threads and top at 8, side by side::

    SIGNOFF PASS rxeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are not the release: that needs one ``make signoff`` from a clean checkout at the release
commit, which this pass did not run (its build came from a ``make signoff`` stopped after the
top's ECO stage, as above).

``make signoff`` on that build (make-signoff-2, commit 77f07c7): every stage was current by
content (the tile's views written again came out byte for byte the same), and the two sign-offs
ran side by side, as the ``Makefile`` had them since 414d89f. The tile passed (SIGNOFF PASS, 27
passed); the top failed ``power``, ``ir`` and ``levels`` (``macro.report: there is no file
build/signoff/rxeq_tile/report.json``) and with them ``record`` (power not measured), every other
check passing. The top's ``[[macro]]`` entry reads the tile's sign-off report, and the tile's run
had emptied its folder when it started. The sign-offs run one after the other again (f7d70c7),
and make-signoff-3 runs the whole target once more on the same build.

make-signoff-3 (``make signoff`` at 153ea0b on the same build, every stage current, the tile's
views written again byte for byte): SIGNOFF PASS on both levels, one after the other::

    SIGNOFF PASS rxeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The target's own checks then passed, and the target ended without error (about an hour in
all)::

    SCAN-SHIFT PASS rxeq_top
    FLAT TIMING PASS: every slack at least 0 ps
    CLOCK SKEW PASS: insertion at most 600 ps and skew at most 100 ps at SS, FF
    targets: 14 passed, 0 failed
    FOUR-STATE PASS

Their committed excerpts (``runs/flat_timing.txt``, ``targets.txt``, ``scan_shift.txt``) came
out unchanged.

After landing, ``eco_swap::covered`` became a call of ``covered_area`` (the two had built the
same grid twice). Both gave the same answer on 3,000 random rectangle sets, and ``make
eco-resize-trial`` on the new code asked the same 600 cells, fitted the same 343 and resized
the same 40, with sign-off's drc and lvs passing. The top's ECO stamp changes with the file, so
the next ``make signoff`` on a kept build reruns that stage.
