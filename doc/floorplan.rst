Floorplan and clocking
======================

Locket-RXEQ is laid out as one row of 16 hardened tiles along the south edge of an 8:1 die.
Data flows from south to north through every tile: the comparator bank faces the south edge,
the decision bus leaves from the east edge, and AHB-Lite comes in on the north edge. The top
level keeps a thin strip of logic under the row, a wider strip over it, short channels between
the tiles and a margin at the east end. Every size below is derived from the synthesized
netlist by the flow scripts in ``flow/``, so it follows the RTL when that changes. The figures
quoted are those of the current RTL with ``NUM_TAPS`` = 6.

Tile
----

Size
~~~~

The tile's outline is frozen at 57.672 x 114.210 um. Its core was sized from the routed cell
area of the first full pass, 3,711 um2, to 58% utilization at a width to height ratio of 1:2,
on the site and row grid.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - synthesized cells (logic cells, buffers and ties aside)
     - 26,725 (24,918)
   * - flip-flops
     - 1,955
   * - routed cell area of the first full pass
     - 3,711 um2
   * - core area at 58%
     - 6,398 um2
   * - core on the grid, 1,048 sites by 419 rows
     - 56.592 x 113.130 um, 6,402 um2
   * - die, with a 0.54 um margin for the pins
     - 57.672 x 114.210 um

The first pass sized the core at 58% of the scan netlist. The clock tree, hold buffers and
timing repair then added five points, and the routed tile ended at 63%. Sizing from the routed
area puts the tile at 58% when it is routed, so the outline in ``flow/rxeq_tile/floorplan.mk``
holds fixed numbers and the top no longer follows a change of the RTL on its own.

Placement inside the tile
~~~~~~~~~~~~~~~~~~~~~~~~~

No region or fence is used inside the tile. The pins pull the logic into order, and the placed
tile (``NUM_TAPS`` = 6) comes out as follows, by the mean height of each unit's cells:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - mean height
   * - ``u_capture``
     - 1,030
     - 17.8 um, along the south edge
   * - ``u_sample_pipe``
     - 368
     - 43.6 um
   * - ``u_ffe``
     - 19,314
     - 44.1 um, most of the lower two thirds
   * - ``u_level_rf``
     - 3,583
     - 75.9 um, in the north-east
   * - ``u_slicer``
     - 1,148
     - 89.2 um
   * - ``u_lms``
     - 2,218
     - 98.1 um
   * - ``u_access_port``
     - 378
     - 99.5 um, under the north pins

The plan had the register file just above the capture rows. Because the FFE takes two thirds
of the cells and reads both the samples and the coefficients, the placer puts it low and moves
the register file north, beside the access port that reads and writes it.

Pins
~~~~

``flow/rxeq_tile/pins.tcl`` finds the ports by name and spreads each group over its stretch of
edge, on M5 tracks on the north and south edges and on M4 tracks on the east and west edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
   * - south
     - ``cmp_therm[0]`` to ``[44]``, ``clk_core`` at the middle, ``cmp_therm[45]`` to ``[89]``,
       west to east
   * - east
     - ``nbr_post_out``, ``nbr_pre_in``, in the middle third of the edge
   * - west
     - ``nbr_post_in``, ``nbr_pre_out`` at the same heights as their east partners, then
       ``nbr_pre_early_out``
   * - north
     - ``core_reset``, ``cnt_enable``, ``lms_enable``, ``acc_req_*``, then ``scan_in``,
       ``scan_en``, ``scan_out``, then ``acc_rsp_*`` and ``dec_sym``, west to east

Because ``nbr_post_out[k]`` of one tile and ``nbr_post_in[k]`` of its east neighbour are at the
same height, each neighbour link crosses the channel as a straight M4 wire. The scan pins sit
near the middle of the north edge, which leaves the top room for its AHB pins between the scan
pins of tiles 7 and 8.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The tile routes on M2 to M5, with its clock on M4 and M5, and keeps M6 and above for the top.
Its grid has M1 and M2 rails on every row and M5 straps 0.216 um wide at a 5.4 um pitch, a
VDD and VSS pair in each pitch. The width gives each of the top's via stacks onto a strap
three columns of cuts (see the top's grid below). The M5 straps are the tile's supply pins. They end at the core
boundary, 0.54 um inside the die, so the signal pins on the die edge never touch them.

Port budgets
~~~~~~~~~~~~

The tile's port delays come from the top's budgets and from where the top places the register
at the other end of each port. Every budget counts from the mean clock arrival, as the top's
do, and every output load and input driver is as at the top (5 fF, ``BUFx2_ASAP7_75t_R``).

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - ports
     - delay outside the tile
     - from
   * - ``cmp_therm``
     - input 0 to 410 ps
     - the block's 360 ps, plus at most 50 ps for the top's port buffer and the wire across
       the south strip
   * - ``core_reset``, ``cnt_enable``, ``lms_enable``
     - input 0 to 225.8 ps (25%)
     - one register of the top for each tile, in the north strip just above it
   * - ``acc_req_*``, ``nbr_post_in``, ``nbr_pre_in``, ``scan_en``, ``scan_in``
     - input 0 to 496.8 ps (55%)
     - a register of the top or of the neighbour tile
   * - ``acc_rsp_*``, ``dec_sym``, ``nbr_post_out``, ``nbr_pre_out``, ``nbr_pre_early_out``,
       ``scan_out``
     - output 0 to 587.1 ps (65%)
     - a register of the top or of the neighbour tile

So the tile keeps 45% of the period from an input pin to its first register and 35% from its
last register to an output pin, and each share holds the tile's own 27 ps of uncertainty. The
rest is for the top. Some examples:

- A neighbour link is flop to flop across one channel. The sending tile has 316.2 ps to its
  pin and the receiving tile 406.5 ps from its pin to the S5 register, so the channel wire has
  the remaining 20% of the period, 180.7 ps, for about 8 um.
- ``dec_sym`` of tile 0 runs to the S10 register in the middle of the row, nearly 500 um away.
  The top has 587.1 ps for that wire, less its setup time and uncertainty.
- The loop controls feed the hit counters and the integrators through logic, and the reset
  fans out to every state register. The top drives each from a register of its own above the
  tile, so it needs little time, and the tile gets the other 677.5 ps for the fanout.
- ``cmp_therm`` leaves the tile 493.3 ps for the hold delay in front of S0 and its setup.

In shift mode the inputs take 55% and the outputs 65% of the 10 ns period, more than the top's
20% plus its wires. ``constraints/rxeq_tile.sdc`` holds these figures, and the tile's sign-off
configuration lists them as its port budgets.

Top
---

Outline
~~~~~~~

``flow/rxeq_top/floorplan.tcl`` reads the tile's size from its abstract and builds the die
around the row. Tiles sit on a grid of sites across and M5 tracks (0.432 um), and of rows and
M4 tracks upward (2.16 um), so that every tile pin falls on a track of the top.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - value
   * - tile pitch
     - tile width plus 8 um, on the 0.432 um grid
     - 65.664 um
   * - channel between tiles
     - pitch less the tile width, at most 10 um
     - 7.992 um
   * - row
     - 15 pitches plus one tile
     - 1,042.632 um
   * - west margin
     - 6 um, on the grid
     - 6.048 um
   * - south strip
     - 6 um, on the grid
     - 6.480 um
   * - die height
     - the larger of the south strip, tile and a 12 um north strip, and one eighth of the
       west margin, row and an 18 um east margin, on the 2.16 um grid
     - 133.920 um
   * - die width
     - 8 times the height
     - 1,071.360 um
   * - north strip
     - what the height leaves above the row
     - 13.230 um
   * - east margin
     - what the width leaves east of the row
     - 22.680 um

Here the row sets the height. The west margin, the row and an 18 um east margin need
1,066.7 um, more than eight times the 132.7 um of south strip, tile and north strip, so the die
grows to 1,071.36 x 133.92 um (143,476 um2, within the frozen outline's 145,800 um2) and the
extra goes to the north strip and the east margin. The core sits 1.08 um inside the die on
every side.

Tiles
~~~~~

``flow/rxeq_top/footprint.tcl`` finds the 16 tile instances by name and places ``u_tile_0`` at
the west end to ``u_tile_15`` at the east end, upright and fixed. The stock macro placer then
finds every macro fixed and leaves them. Standard-cell rows stop 1.08 um short of each tile.

The south strip holds the ``cmp_therm`` and ``dac_code`` port buffers, the DAC bank and the
clock trunk. The north strip holds the engine, sequencer, registers and access-net root near
the centre under the AHB pins, the wrap registers in the middle of the row and the decision
pipeline running east. As in the tile, the pins and the connections place this logic, with no
fences.

The decision output stage (S11) is the exception. Its registers have only 426 ps to reach
``dec_sym`` and ``dec_valid``, against a whole cycle from S10 in the middle of the row, yet
the placer spread them over the east half of the row and the outputs missed by up to 349 ps.
``flow/rxeq_top/output_stage.tcl`` now fixes each of the 193 registers on the row beside its
pin at the east edge, clear of the tap cells, after the power grid and before placement.
Fixed before the grid, they were cut out of the M1 rails and left unpowered, which the CI
supply check found.

The access net's quarter registers are fixed too. Each request is registered at the centre and
again in its tile's quarter, and each response in the quarter and again at the centre. Left to
the placer, quarter 0's return registers sat at the centre, 500 um from tile 0, so tile 0's
response crossed the row in the same cycle as the tile's clock-to-output delay and missed setup
by 37.8 ps (signoff-top-2). ``flow/rxeq_top/access_net.tcl`` fixes the 212 quarter registers
(return data and error, request owner, operation, address, write data and valid) in the lowest
rows of the north strip over the channel between each quarter's second and third tiles, one
every second register width. A tile's access port is then about 100 um from its quarter's
registers, and the long stretch to the centre starts at a register.

The decision bus is registered twice on its way east: S10 and then S11 at the east edge. The
plan put S10 in the middle of the row. Left to the placer, tile 0's S10 registers went to the
east end beside S11, and tile 0's decisions crossed the whole row in the cycle that also
carries the tile's clock-to-output delay of 312 ps (setup -73.9 ps after the tree).
``flow/rxeq_top/decision_bus.tcl`` fixes each tile's 12 S10 registers in the middle rows of
the north strip halfway between the tile's decision pins and the east edge, so both stages of
every tile are equal and at most about 520 um long. For tile 0 that is the middle of the row,
as in the plan, and the groups of the other tiles step east by half a tile pitch each.

The wrap link runs from tile 15 back to tile 0 through one register a bit, fixed in the channel
between tiles 7 and 8 (``flow/rxeq_top/wrap_link.tcl``). Its pins are on the outer edges of
the end tiles, tile 0's on its west edge and tile 15's on its east edge, so each stage of about
490 um also crosses its end tile, where no repeater can stand. On the global routes the last
repeater of the worst link sat in the channel before tile 14 and reached tile 15's pin at
469 ps of slew, and the tile's setup at that slew is 184.5 ps against about 74 ps at a clean
edge. Each of the 40 wrap pins therefore gets a BUFx4f fixed in the margin beside it, at the
pin's height, and repair sees the long wire end at that buffer's input.

These four scripts and the output stage's share one site bookkeeping
(``flow/rxeq_top/free_sites.tcl``): the spans of every cell placed so far, by row, a test that
a span is free, and fixing a cell in a row's orientation. Each script searches its own region
in its own order (nearest row to a pin, outward from a channel's middle, westward from the
core edge), and records what it fixes, so that the next one sees it.

Tile views
~~~~~~~~~~

The top sees each tile through its LEF and three timing views, written from the routed tile
one corner a session by ``flow/scripts/write_abstract.tcl``. OpenSTA's ``write_timing_model``
gives each input one setup and one hold value, timed from a pin that switches in zero time and
with every derate set aside. On the wrap link into tile 0 that value was -4.1 ps, where flat
timing needed 106.5 ps: the pin sees a slew of 595 ps, which slows the path inside the tile by
about 100 ps, and the tile's own 5% derates were missing. So after the model is written, the
script times every input's worst setup and hold again with the derates on, over data pin
slews of 5 to 700 ps and clock pin slews of 30 and 130 ps, and a table over both replaces each
value. The clock pin gets the slew of the top's tree (70, 60 and 50 ps at SS, TT and FF), so
the view's clock tree paths and clock-to-output delays include the tile's first buffer as it
is driven. Timed with these views, the top agreed with flat timing within 5 ps on every path
into a tile of the first pass.

Each output keeps one clock-to-output delay, that of its longest path, which the top also uses
for hold. Hold from a tile therefore reads up to 19.5 ps better at the top than in flat timing,
and the top's hold repair works to a margin of 20 ps.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - south
     - ``cmp_therm[90t+i]``
     - straight below ``cmp_therm[i]`` of tile *t*
   * - south
     - ``dac_code[90t+i]``
     - half a pin spacing east of ``cmp_therm[90t+i]``
   * - south
     - ``clk_core``, ``rst_core_n``
     - in the channel between tiles 7 and 8, 1 um apart (0.96 um once snapped to the M5 tracks)
   * - east
     - ``dec_sym[0]`` to ``[191]``, ``dec_valid``
     - spread over the edge, south to north
   * - north
     - ``scan_in[2t]``, ``scan_in[2t+1]``, ``scan_out[2t]``, ``scan_out[2t+1]``
     - above the scan pins of tile *t*
   * - north
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en``, ``scan_in[34:32]``, ``scan_out[34:32]``
     - between the scan pins of tiles 7 and 8

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and crosses the tiles on M6 and M7. M8 and M9 carry supply
only, and the supply pins are the M9 straps.

Layers are assigned by the global router, which fills the lowest free layer first: the wrap
link then ran along the north strip on M2 and M3 (46 and 36 ohm/um in the platform's wire table,
against 12 on M6) and lost about 100 ps. The top's global route is therefore resistance-aware
for the most critical tenth of the nets (``ENABLE_RESISTANCE_AWARE`` and
``-critical_nets_percentage 10`` in ``route.mk``), and every incremental route after a repair,
in ``post_grt.tcl`` and in the ECO stage, asks for it again. Those nets then take M6 and M7
over the tiles (run top-resaware in the run records).

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - M1, M2
     - rails on the top's rows, in the strips, margins and channels
   * - M5
     - straps 0.12 um wide at 5.4 um, in the strips, margins and channels
   * - M8
     - pairs of straps 0.544 um wide and 1 um apart, a pair every 5.4 um over the whole die,
       one pair centred on the middle of the tile row
   * - M9
     - straps 1.6 um wide with 1 um spacing at 10.8 um over the whole die, the supply pins

The strips' M5 straps reach M8 through via stacks, and so do the tiles' M5 pins, through a
macro grid on every tile. Stacked vias above M6 are placed at cut pitches of 0.078 um (M5 to
M8) and 0.114 um (M8 to M9), because pdngen's default arrays break the via spacing rules there.
The platform gives M8 and M9 no resistance, so the top's parasitics file adds the extraction
rules' values for them.

The first grid had 0.8 um M8 straps about 10 um apart and M9 at 21.6 um, over the tiles'
0.12 um M5 straps. Sign-off read 2.65% of drop on VDD at ``u_tile_9`` and 1,001 markers of
M6.W.2. The drop analysis takes a tile's whole current (14 mW, 20 mA) at the tile's centre and
spreads it from there over the tile's M5 straps, and the nearest stack was 1.7 um away on a
strap of 3.9 ohm/um. Most of the drop was on that stretch of M5 and in the single column of
cuts that a 0.12 um strap leaves each stack. The M6 markers came from the same stacks: their
M6 pads are as tall as the M8 strap is wide, and M6 may be at most 0.64 um tall. So the
tile's straps are now 0.216 um wide (three columns of cuts), the M8 straps 0.544 um, one pair
sits on the row's middle within 0.8 um of the tiles' centres, and the pairs and the M9 straps
stand twice as dense, so that no M8 strap carries a tile's current more than 5.4 um.

The 3% static IR-drop limit is split into 1% in the tile and 2% at the top.

Scan
----

Every flop becomes a scan flop. ``flow/scripts/scan_swap.tcl`` replaces each DFFHQN by the SDFH
of the same drive after the floorplan, keeps its name, location and nets, and ties SE to
``scan_en``. With SE low, SDFH gives QN = !D exactly as DFFHQN does, so the function is unchanged.
In shift QN = !SI, so every stage of a chain inverts, and a test pattern must allow for that.
The clock gates take ``scan_en`` as their test enable in the RTL.

After a first global placement, ``flow/scripts/scan_stitch.tcl`` orders the flops of each clock
domain by location and connects SI to the QN of the previous flop.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - flops
     - order
   * - tile
     - 0 and 1
     - ``clk_core`` flops of the west and the east half, 977 and 978
     - 3 um columns, alternately north to south and south to north
   * - top
     - 32 and 33
     - ``clk_core`` flops of the west and the east half, 1,578 and 1,579
     - along the south strip, through the channels and back along the north strip
   * - top
     - 34
     - ``hclk`` flops, 86
     - 3 um rows, alternately
   * - top
     - 0 to 31
     - tile *t*'s chains, straight from ``scan_in[2t+k]`` to ``scan_out[2t+k]``
     - in the tile

No chain crosses a clock domain, and none ends on the first stage of a synchroniser. The script
finds such a flop from the clock of the register that drives its D, or from ``rst_core_n``, and
moves it away from the end of the chain.

Clock plan
----------

``clk_core`` enters on the south edge in the channel between tiles 7 and 8. One root buffer
beside the pin drives two trees of the same shape. The trunk runs west and east along the
second row of the south strip and branches at the middle of each half, quarter and eighth of
the row, down to one branch point under each tile's clock pin. That branch point drives the
tile's pin and a strip buffer for the top's registers of the south strip in that column (the
DAC group, the port buffers' registers). A riser goes up the centre channel to the north strip,
where a spine of the same shape ends in one tap over each tile, for the north strip's
registers in that column. The decision output stage in the east margin hangs on the taps of
column 15. So every tile pin sees the same wire and the same number of stages, and no top
subtree crosses a tile. ``hclk`` feeds only the AHB slave and the ``hclk`` side of the bridge,
near the centre of the north edge.

``flow/rxeq_top/clock_trunk.tcl`` builds both trees before the tree builder, which then works
on the register taps only. After the tree, ``flow/rxeq_top/clock_balance.tcl`` delays every
tap, and the riser for the whole spine, until the mean arrival of its registers at SS equals
that of the tiles' registers, the tile pin's arrival plus the tile's mean insertion from its
slow view. Later rounds even out the branches of each tap. The ``hclk`` tree is delayed to the
same arrival, because in shift mode both clock pins carry one test clock.

Insertion budget
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - plan at SS
   * - root buffer at the pin
     - 25 ps
   * - trunk to a tile pin, about 500 um of wire and five repeaters
     - 200 ps
   * - tile, pin to register (its view: 145 to 175 ps)
     - 160 ps mean, 175 ps latest
   * - top registers
     - delayed to the tiles' mean, within 20 ps
   * - late derate of 5% on the whole path
     - 20 ps
   * - latest register from the block pin
     - 420 ps, against the limit of 600 ps
   * - skew over all registers: tile spread 30 ps, tile to tile 10 ps, top groups 40 ps
     - 80 ps, against the limit of 100 ps

On the routed top (top-route-5) the trunk reached the tile pins at 342 ps, slower than
planned, and the latest register at 538.7 ps, with 75.3 ps of skew over all registers at SS
(57.1 ps at FF).

The trunk's repeaters come from a calculation at SS (``flow/rxeq_top/trunk_plan.py``, run by
``clock_trunk.tcl``). For each buffer and spacing it takes the slow corner's delay and slew
tables and a distributed line of the layer's resistance and capacitance, and repeats the
segment until the slew settles. The trunk nets have a rule of three widths and two spacings
(0.072 um on M4 and M5, 0.096 um on M6 and M7, since these layers reject even multiples of
their minimum width), which cuts their resistance to a third. Planned for M4, the layer of
the highest resistance the rule allows, BUFx16f every 140 um gives 35.5 ps per 100 um with a
far-end slew of 43 ps. BUFx12f is as fast per micron but slower per stage, and spacings of 180
um and more break the 60 ps clock slew limit. The first trunk had a repeater every two tile
pitches on default wires and fed the top's registers from the tile taps, through subtrees
that ran over the tiles to the north strip. It reached the far tiles at about 400 ps, and those
subtrees ended at 284 ps of slew.

M4 and M5 hold only the widths of their width table (0.024, 0.12, 0.216 um and up), and the
detailed router tapers a rule's wires at every pin, so the 0.072 um wires left shapes that are
not rectangles ("Rect Only" markers, the last violations of top-route-5 and top-route-8). With
the resistance-aware global route the trunk runs on M6 and uses M4 and M5 only down to its
pins, so the route stage gives the trunk nets a rule at the default width on M4 and M5, spacing
still doubled, before the detailed router starts (``flow/rxeq_top/trunk_rule.tcl``). The tree
and the global routes are still built with the wide rule, and the repeater plan still assumes
M4 at three times the default width, which overstates the trunk's resistance where it runs on
M6.

The tile's own tree is the tree builder's, from its south-edge pin, with large LVT buffers and
the clock wires estimated on M5. Sink clusters of up to 30 registers within 60 um took the tree
from 281 buffers to 164 and its mean arrival 6 ps earlier at placement, with the same spread
(``flow/rxeq_tile/cts.mk``). Larger buffers (BUFx24, BUFx16f) made it slower, and building it
without insertion delay spread the registers over 77 ps.

The port budgets count from the mean register arrival, because the comparator bank's capture
clock and the FEC decoder are balanced to the same divider output, so the insertion is not
taken out of the 360, 400 and 450 ps. With a minimum input delay of 0, each ``cmp_therm`` bit
needs a small hold delay in front of S0, which the hold repair after the tree puts there. The
platform bars the HB delay cells with every other ``*xp*`` cell, and hold repair may use them
(``flow/scripts/delay_cells.tcl``). In the tile the hold cells fell from 639 buffers to 306
delay cells.

Constraints
-----------

``constraints/rxeq_tile.sdc`` and ``constraints/rxeq_top.sdc`` serve both modes and both speed
grades. The mode is taken from ``SIGNOFF_MODE`` and is ``func`` when that is unset, as in the
flow. The functional core period comes from ``CORE_PERIOD_PS`` (903.3 or 846.2), and the SDC
stops with an error when it is not set, so no tool can time a grade at the other grade's period.
The crossing and reset bounds of the top follow the same setting.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ports
   * - ``func``
     - ``clk_core`` 903.3 ps (846.2 ps in the 113.4375 GBd grade), ``hclk`` 2.5 ns
     - the budgets above and in :doc:`interface`
   * - ``shift``
     - both 10 ns
     - 20% of the period at the top, 55% in and 65% out at the tile

In the flow ``scan_en`` is timed as an input, so the flow repairs hold on the shift paths as
well. Sign-off's ``func`` mode holds it at 0 by case analysis, and its ``shift`` mode times it. Both levels use 27 ps of setup and 8 ps of hold
uncertainty and a 5% derate, early and late, on cells and nets.

The top's exceptions each carry their reason in the SDC:

- ``clk_core`` and ``hclk`` are asynchronous in ``func``, and every crossing passes a
  two-flop synchroniser, so each direction has a ``set_max_delay`` of one core period without
  clock latency and, in sign-off, a ``set_false_path -hold``. There are no clock groups. In
  ``shift`` both pins carry the one test clock, so the two clocks are timed as one synchronous
  clock with neither exception. The flow keeps hold between them, so its repair covers the
  shift mode's crossing paths, and the ``hclk`` tree is delayed to the mean ``clk_core``
  arrival.
- ``rst_core_n`` is asynchronous and gets the same pair from its port.
- In ``func`` mode, ``scan_en`` has a multicycle path of 11 core cycles for setup, with hold
  left at the launching edge. It only changes under the 10 ns shift clock, and timed in one
  core cycle it would need a 1 mm tree that the function never uses. Its paths into ``hclk``
  registers get the same 11 cycles as a ``set_max_delay``, since the crossing bound would count
  its input delay from the mean core arrival. Sign-off reads neither: it holds ``scan_en`` at 0
  in ``func``, and in ``shift`` its paths into ``hclk`` registers are timed on the one test
  clock.

The tile needs no exception. Its ``scan_en`` meets the 55% budget in one core cycle.

Flow
----

``make`` at the repository root runs OpenROAD-flow-scripts for each level, with every result
under ``build/flow/LEVEL/``. Each stage keeps its database there, and a run starts again from
the first stage whose inputs changed in content. File dates play no part.

Every stage records a stamp in ``build/flow/LEVEL/stamps/``, a hash of the stage's settings,
of the files it reads and of the previous stage's stamp (``flow/scripts/stage.py``). The
Makefile lists the files of each stage: the RTL, ``synth.tcl`` and ``config.mk`` for
synthesis, the hook scripts where ORFS sources them, the SDC from the floorplan on, and at the
top the tile's slow Liberty view from synthesis on, its LEF and fast view from the floorplan on
and its GDS at the finish. A stage whose stamp matches is skipped. Otherwise its stamp is removed, its ORFS ``do-`` steps run without
any date check, and the new stamp is recorded. A new stamp makes every later stage out of date,
so an SDC edit reruns the level from the floorplan, an edit of ``post_grt.tcl`` from global
routing, and neither of them touches the synthesized netlist that sign-off reads.
``config.mk`` holds only the settings that every stage reads (files, corners, layers and
parasitics). Each stage's own settings stand in a file of their own beside it (``synth.mk``,
``floorplan.mk``, ``place.mk``, ``cts.mk``, ``route.mk``), which is an input of that stage
alone, so a clock tree setting reruns the level from the clock tree.

The SDC is not an input of synthesis, because Yosys only copies it. The floorplan stage copies
the committed SDC over that copy and makes ``1_synth.odb`` and ``1_synth.sdc`` again before it
starts. Placement and routing give the same result only at the same thread count, so
``NUM_CORES`` is part of the stamps from placement on. The cell counts and the placed timing
are stages of their own, so editing a report script reruns only its report.

The ECO stage follows the finish stage of each level. The finish stage keeps its layout as
``6_finish.*`` (database, GDS, netlist, SPEF and SDC). A partial ``signoff run --only slack``
times that layout (``build/signoff/LEVEL_finish``), and ``flow/scripts/signoff_slack.py``
passes its worst ``func`` setup and hold at SS and FF to ``flow/scripts/eco.tcl``. The ECO
session reads the same database with its SPEF and the SDC of mode ``func``, and stops before any
edit unless it reads each of those four figures within 3 ps. It then repairs slew,
capacitance, setup and hold to 3 ps inside the limits, with every unchanged cell locked,
legalizes the new and resized cells, and routes again only the nets whose pins changed, in
``build/flow/LEVEL_eco``. A round that changes nothing writes nothing. The layout under
sign-off, ``6_final.*``, is the round's result, or a copy of ``6_finish.*`` when the round
changed nothing, and every later step reads it: the tile's views, sign-off (whose ``[files]``
name ``$final``, ``6_final`` by default) and the project's checks.

``make flow-stamps`` records the stamps of a build folder without running anything. It is for
adopting results that are known to come from the current inputs, for example a build folder
made before the stamps existed.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``tile-synth``, ``top-synth``
     - synthesis at the slow corner, and a count of the cells
   * - ``tile-floorplan``, ``top-floorplan``
     - outline, pins, tiles, scan swap, taps and power grid
   * - ``tile-place``, ``top-place``
     - scan stitching, global placement, setup repair, detailed placement, and the placed
       timing at the slow corner
   * - ``tile-cts``, ``tile-grt``, ``tile-route``, ``tile-final``, and the same for the top
     - clock tree and repair at both corners, global routing, detailed routing, fill and GDS
   * - ``tile-eco``, ``top-eco``
     - sign-off's slack of the routed layout, then the ECO round that must agree with it, and
       the layout under sign-off
   * - ``tile-abstract``
     - the LEF of the tile's layout under sign-off and its slow, fast and typical timing views, one corner a session,
       the three side by side
   * - ``tile-abstract-placed``
     - the same views of the placed tile, which let the top's synthesis start early (CI)
   * - ``handoff``
     - GDS, LEF, Liberty by corner, netlist, SPEF, SDC and pin order of both levels, and the
       register-file timing report, in ``build/handoff/``
   * - ``tile-eco-113g``, ``tile-abstract-113g``, ``top-eco-113g``
     - the 113.4375 GBd grade's ECO stages and the views of its tile
   * - ``signoff``
     - both levels of ``GRADE`` to GDS and through their ECO stages, ``signoff run`` on each,
       then the project's own checks at that grade's period
   * - ``signoff-all``
     - ``signoff`` for 106.25 GBd, then for 113.4375 GBd
   * - ``flow-check``
     - ``tests/flow_check/check_flow.py`` on both placed databases
   * - ``ci-flow``
     - the tile through global placement, then its constraints, supplies and floorplan
   * - ``flow-stamps``
     - the stamps of every stage whose result is in the build folder, without running it

Speed grades
------------

The block comes in two grades with one RTL, outline and pin list, so that either drops into the
same place on the chip.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - levels
     - built as
   * - 106.25 GBd (release 1.0)
     - 903.3 ps
     - ``rxeq_tile``, ``rxeq_top``
     - the flow above
   * - 113.4375 GBd
     - 846.2 ps
     - ``rxeq_tile_113g``, ``rxeq_top_113g``
     - a metal-free ECO of the 106.25 GBd levels

The Makefile gives each level its period and passes it as ``CORE_PERIOD_PS`` to every ORFS
session and stage stamp, and ``GRADE`` (empty, or ``113g``) picks the levels that ``make
signoff`` builds and that the project's checks judge. A grade level's ORFS sessions read the
configuration of its base level, with results under ``build/flow/rxeq_tile_113g/`` and so on.

Each level of the 113.4375 GBd grade is the ECO stage ``grade_eco`` on the final layout of the
same level at 106.25 GBd (``make tile-eco-113g``, ``tile-abstract-113g``, ``top-eco-113g``). It
first times that layout with a partial sign-off at 846.2 ps (``build/signoff/LEVEL_start``),
then runs the metal-free round of ``flow/scripts/eco_swap.tcl`` in ``eco.tcl``, which must
agree with that sign-off within 3 ps before it edits. The round changes only threshold-voltage
flavours. ASAP7 draws the three flavours of a cell with the same outline and pins, so every
wire, via, pin and cell place stays, and only the implant layers of the GDS change. The tile
goes first, and the top's round times the grade's tile views. The grade's sign-off
configurations hold the result to 1.0's database with a ``[frozen]`` table (ports, logic,
placement, pins, pin order, outline, and every metal and via layer).

The grade's round takes these settings (``GRADE_ECO_ARGS`` in the Makefile). 1.0's round keeps
the defaults, under which it makes the same 17 changes as before.

.. list-table::
   :header-rows: 1

   * - setting
     - grade
     - default
     - effect
   * - ``ECO_SWAP_STEPS``
     - ``all``
     - 1
     - a swap may take any faster flavour, not only the next one
   * - ``ECO_SWAP_GAIN``
     - ``path``
     - ``endpoint``
     - a swap is judged by the path through the swapped cell, with the endpoint no worse,
       because several paths into one S6 product register often arrive within a picosecond
       of each other
   * - ``ECO_SWAP_BARRED``
     - 1
     - 0
     - the scan flops may take another flavour of themselves (the don't-use list bars them
       only from new placements)
   * - ``ECO_SETUP_MARGIN``
     - 5 ps
     - 3 ps
     - the setup slack that the round aims at
   * - ``ECO_MAX_SWAPS``
     - 3,000
     - 200
     - the cap of the setup round, which prints a stop when it is reached
   * - ``ECO_SLVT_LIMIT_PCT``
     - 28
     - 28
     - a swap that would take the level over this SLVT share is refused
   * - ``ECO_HOLD_GUARD``
     - 20 ps
     - none
     - no swap takes a path through the swapped cell with a tile at one end below 20 ps of
       hold at either corner, or lower than it was if it was already below
   * - ``ECO_HOLD_GUARD_INSIDE``
     - 10 ps
     - the same as ``ECO_HOLD_GUARD``
     - the same for the other paths through the swapped cell

The hold guards are there because a level's own session does not see all of the hold that flat
timing sees. The top's tile views read up to 19.5 ps more hold than flat timing on paths into
and out of tiles, flat timing reads 4 to 6 ps less hold inside a tile than the tile's own
session, and a faster scan flop gives its scan path less hold. A path has a tile at one end
when it starts at an input or ends at an output of the tile, or, at the top, starts or ends in
a tile.

Synthesis maps to LVT and RVT cells only, with LVT first, so flops and clock buffers are LVT.
Mapped with SLVT as well, a third of the tile's cells came out SLVT against the limit of 28%.
Repair may still choose SLVT where a path needs it. DFFHQx4 is never used, because it has no
scan twin.

At the top every RTL register is kept as a register of its own. Yosys otherwise merges the
copies that the reset pipeline, the sequencer and the access net make for each quarter and
each tile, and one flop then drives the whole row.

``tests/flow_check/check_flow.py`` holds a placed database and the level's flow settings to
this chapter: the routing and supply layers against the level's limits, the edge of every pin,
the tile's utilization and aspect ratio and its clock pin, the top's tile row, orientation,
channels and keep-outs, and the scan chains from each ``scan_in`` to its ``scan_out``. The CI
gate ``flow/scripts/ci_check.tcl`` fails on any SDC pattern that matches nothing, on any
finding of ``check_setup`` (unconstrained endpoints, unclocked registers, missing port
delays, loops), and on any supply pin or grid shape that is not connected.

ECO 1 (release 1.2)
-------------------

Release 1.2 adds the DAC code window as a functional ECO of the released tops. The released
RTL, scripts and levels stay as they are. The change stands in ``eco/eco1.patch``, and ``make
eco1-src`` applies it to a copy in ``build/eco1``. The levels:

.. list-table::
   :header-rows: 1

   * - level
     - ``clk_core``
     - starts from
     - built by
   * - ``rxeq_top_eco1``
     - 903.3 ps
     - ``rxeq_top``'s final database (release 1.0)
     - ``make top-eco-eco1`` (stage ``functional_eco``)
   * - ``rxeq_top_113g_eco1``
     - 846.2 ps
     - ``rxeq_top_eco1``'s final database
     - ``make top-eco-113g-eco1`` (stage ``grade_eco``, as ``rxeq_top_113g``)

The patched top is synthesized by the released script and settings (``make eco1-synth``, into
``build/flow/rxeq_top_eco1``). ``flow/scripts/eco_cones.py`` then finds what the released
database lacks. Synthesis restructures logic well away from an RTL change, so the two netlists
are matched by function. Every net is simulated on 8,192 random patterns with register outputs,
ports and macro outputs as shared inputs. A register, clock gate or macro input whose pattern
differs has changed, and so has one whose cone differs in structure and which yosys's SAT
solver cannot prove equal. Walking back from each changed input, a net that a released net (or
its complement) matches in pattern and support is proved equal by SAT and taken from the
database, through the released cell that drives it. Every other gate is copied. A net that is
almost constant over the patterns, such as an address decode, is matched only through that
proof.

``flow/scripts/eco_patch.tcl`` applies the result to a copy of the released final database:

- copied gates under names ``eco1_*``, an inverter where a match is the complement, and the
  new registers as SDFH scan flops under their RTL names
- the changed registers' inputs moved to their new nets, and every combinational cell that
  then drives nothing removed, with the list of removed cells written out
- each new cell started at the centre of the placed cells it connects to, fillers removed
  around those places only, every start cell locked, a blockage over the column of the
  ``clk_core`` riser (3 um either side of ``clk_riser_1``), and detailed placement into the free
  sites, then filler placement
- each new flop clocked from the leaf net of the nearest start flop of the core registers, and
  the new flops put in the scan chain of the nearest core register that has a successor, right
  behind it
- the nets whose pins changed listed for routing, with their old wires removed

``flow/scripts/eco_route.tcl`` routes only those nets. In a scratch session read from the DEF,
every other net becomes special wiring with its own shapes, so the router keeps it, and the new
wiring is spliced back into the patched database. The level's metal-free swap round then runs
on the extracted result, because the copied cones come from synthesis in LVT and RVT and lose
the swaps of the released rounds.

The 113.4375 GBd ECO level takes ``rxeq_top_eco1`` through the grade's round instead of copying
the cones into ``rxeq_top_113g`` a second time. The cone copy, placement and routing are then
made and tried once, both ECO levels have the same cells, places and wires (as the two grades
of releases 1.0 and 1.1 do), and the grade's method stays the released one. Its ``[frozen]``
table compares it with release 1.1's top.
