Integration notes
=================

Locket-RXEQ is one hard block per PAM4 lane, and an 800G optical DSP carries four of them.
Each sits between its lane's comparator bank, which faces the south edge, and the FEC decoder,
reached from the east edge. Software reaches it over AHB-Lite on the north edge. Every port and
register is specified in :doc:`interface`, and the floorplan, grid and clock tree are derived in
:doc:`floorplan`.

Outline and pins
----------------

The outline is frozen with the RTL at no more than 145,800 um2. The die is 8:1, with the 16
tiles in one row along the south edge, ``u_tile_0`` at the west end and 7.992 um between
neighbours.

.. figures from run top-route-10

.. figures from run tile-route-5

.. figures from run handoff-4

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 1,071.36 x 133.92 um (143,476 um2)
   * - tile
     - 57.672 x 114.210 um, 16 in a row at a pitch of 65.664 um, ``u_tile_0`` with its lower
       left corner at (6.048, 6.480) um
   * - signal pins
     - shapes of 0.024 x 0.192 um on the die edge, on M5 on the north and south edges and on
       M4 on the east edge
   * - signal routing
     - M2 to M7, over the tiles on M6 and M7
   * - supply
     - M8 and M9 only, supply pins on M9

The pin order file of the hand-off lists 3,241 signal pins, with 2,882 on the south edge, 193
on the east edge and 166 on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - ports
     - placement
   * - south
     - ``cmp_therm``, ``dac_code``
     - ``cmp_therm[90t+i]`` straight below the pin of tile *t* that it feeds, and
       ``dac_code[90t+i]`` half a pin spacing east of it, so every tile's comparator bits and
       codes sit in front of that tile
   * - south
     - ``clk_core``, ``rst_core_n``
     - in the channel between tiles 7 and 8, 0.96 um apart, ``clk_core`` to the west
   * - east
     - ``dec_sym[191:0]``, ``dec_valid``
     - spread evenly from south to north
   * - north
     - ``scan_in[2t]``, ``scan_in[2t+1]``, ``scan_out[2t]``, ``scan_out[2t+1]``
     - above the scan pins of tile *t*
   * - north
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en``, ``scan_in[34:32]``, ``scan_out[34:32]``
     - between the scan pins of tiles 7 and 8

The west edge has no pins. The LEF abstract obstructs every routing layer up to M9 outside
the pins, over the whole die except a strip 1.08 um wide along the west edge that holds no
shape of the block, so chip wiring must go around the block. The neighbour links between tiles
and the wrap link from tile 15 back to tile 0 stay inside the block and reach no top port.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS``. Its pins are vertical M9 straps 1.6 um wide
over the whole die, 99 of each net, with a ``VDD`` and a ``VSS`` strap 1 um apart every
10.8 um. Under them, pairs of horizontal M8 straps 0.544 um wide run every 5.4 um, one pair
centred on the tile row. Via stacks join M8 to the tiles' M5 straps, which are the tiles'
supply pins, and to the top's own M5 straps, which feed the M1 and M2 rails of its strips,
channels and margins.

The static IR-drop limit is 3% per rail, counted from the M9 pins. The drops of the two levels
add, because the tile's drop is counted from its own M5 pins, so the limit is shared out as in
the table. Any drop in the chip grid comes on top of the 3%. Both analyses run at TT (0.7 V)
on the power of the sustained workload.

.. figures from run signoff-tile-10

.. figures from run signoff-top-12

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - worst static drop
     - power analysed
     - run
   * - tile, from its M5 pins
     - 1%
     - 0.18% on ``VDD`` (1.29 mV), 0.17% on ``VSS``
     - 7.59 mW
     - signoff-tile-10 (tile-route-5)
   * - top, from the M9 pins to the tiles' M5 pins and the top's cells
     - 2%
     - 0.74% on ``VSS`` (5.16 mV), 0.65% on ``VDD``
     - 133.8 mW
     - signoff-top-12 (top-route-10)

The top's analysis takes each tile's whole current at the tile's centre, where the top's drop
is 0.48% on ``VSS`` and 0.36% on ``VDD`` (signoff-top-12). These are the figures that add to
the tile's own drop.

Sign-off's power check gives 133.8 mW at TT with the sustained workload's activity. Of this,
12.3 mW is in the top's cells and 121.5 mW in the 16 tiles, each counted at the 7.59 mW of the
tile's own sustained run. Power at SS and FF and glitch power are not measured.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - pin
     - source
     - what the block needs
   * - ``clk_core``
     - lane clock divider, 903.3 ps (1.107 GHz)
     - the same divider output as the comparator bank and the FEC decoder, balanced as below
   * - ``hclk``
     - AHB-Lite clock, 2.5 ns
     - no phase relation to ``clk_core``
   * - ``rst_core_n``
     - chip reset logic
     - asynchronous, synchronised inside
   * - ``hresetn``
     - AHB-Lite reset
     - may fall at any time, must rise synchronously to ``hclk``

In functional operation the two clocks are asynchronous, and every crossing goes through the
bridge's synchronisers.

Clock balance
~~~~~~~~~~~~~

The comparator bank's capture clock and the FEC decoder's clock must be balanced with
``clk_core`` from the same divider output, to the mean arrival of ``clk_core`` at the top's
registers. Every ``clk_core`` register of the block, in the tiles and in the top, is balanced to
that one arrival. The port budgets below count from the mean, so the block's own clock
insertion is not taken out of them.

The hand-off Liberty of each corner carries the mean on its ``clk_core`` pin as the attribute
``mean_clock_insertion``, with the mean early and late arrival under OCV as
``mean_clock_insertion_early`` and ``mean_clock_insertion_late``. The figure counts from the
pin and leaves out the delay of whatever drives it, so chip integration adds it to its own
arrival at the pin. The ``hclk`` pin carries the same attributes, and the AHB-Lite budgets
count from that mean in the same way. At SS, for example, the comparator bank's capture clock
must reach its flops 426.9 ps after the edge reaches our ``clk_core`` pin.

.. figures from run handoff-4

.. figures from run signoff-top-12

.. figures from run make-signoff-4

.. figures from run make-clocks-1

.. list-table:: Clock arrival from the block's pin, in ps
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - figure
     - run
     - SS
     - TT
     - FF
   * - ``mean_clock_insertion`` of ``rxeq_top`` on ``clk_core`` (early, late)
     - handoff-4
     - 426.9 (396.6, 457.2)
     - 330.5 (307.5, 353.5)
     - 275.7 (256.8, 294.6)
   * - the same on ``hclk``
     - handoff-4
     - 454.0 (422.7, 485.4)
     - 330.8 (308.5, 353.1)
     - 258.3 (241.6, 275.1)
   * - ``mean_clock_insertion`` of ``rxeq_tile`` on ``clk_core``, from the tile's pin
     - handoff-4
     - 159.8 (146.7, 173.0)
     - 119.7 (110.3, 129.2)
     - 97.6 (90.1, 105.0)
   * - sign-off's mean ``clk_core`` arrival at the top's registers
     - signoff-top-12
     - 434.8
     - 336.0
     - 279.8
   * - ``make flat-clocks``, mean late arrival over all 34,437 ``clk_core`` registers
     - make-signoff-4
     - 466.4
     - not measured
     - 303.8
   * - ``make flat-clocks``, latest register
     - make-signoff-4
     - 486.9
     - not measured
     - 315.5
   * - ``make flat-clocks``, skew over all 34,437 registers
     - make-signoff-4
     - 68.9
     - not measured
     - 45.2
   * - ``make flat-clocks``, mean late arrival over all 86 ``hclk`` registers
     - make-clocks-1
     - 504.4
     - not measured
     - 283.3
   * - ``make flat-clocks``, latest ``hclk`` register
     - make-clocks-1
     - 506.5
     - not measured
     - 284.3

Sign-off and ``make flat-clocks`` drive the pin through the SDC's ``BUFx2_ASAP7_75t_R``, so
their figures include that driver's delay, and ``make flat-clocks`` reports the late arrival
with the 5% derate. Both therefore sit above the midway figure that the Liberty carries. In the
same flat session the top's own 3,157 registers arrive at 464.9 ps on average at SS and
298.3 ps at FF. The latest flop of the block at SS is an ``hclk`` register of the AHB slave,
since the ``hclk`` tree is delayed toward the tiles' ``clk_core`` arrival, and at FF a tile's
``clk_core`` register; both clocks are within the 600 ps insertion target at both corners, and
the 113.4375 GBd layouts give the same figures (make-clocks-1). Sign-off's clocks check holds
the top's 1,634 port registers within 19.7 ps of the mean at SS and 12.0 ps at FF
(signoff-top-12).

Port timing
-----------

Every budget counts from the mean arrival of its clock at the block's registers, in mode
``func`` with 5% OCV. The outside may take from 0 ps (the minimum delay, for hold) up to
the budget, and the block keeps the rest of the period, which includes its 27 ps of setup
uncertainty. The budgets assume that every input is driven by a ``BUFx2_ASAP7_75t_R`` and that
every output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 24 24

   * - ports
     - clock
     - dir
     - delay outside the block
     - left to the block
   * - ``cmp_therm[1439:0]``
     - ``clk_core``
     - in
     - 0 to 360 ps
     - 543.3 ps
   * - ``dac_code[1439:0]``
     - ``clk_core``
     - out
     - 0 to 400 ps
     - 503.3 ps
   * - ``dec_sym[191:0]``, ``dec_valid``
     - ``clk_core``
     - out
     - 0 to 450 ps
     - 453.3 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``, ``hresetn``
     - ``hclk``
     - in
     - 0 to 1,350 ps
     - 1,150 ps
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - out
     - 0 to 1,350 ps
     - 1,150 ps
   * - ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - ``clk_core``
     - in, out
     - 0 to 180.7 ps (20%)
     - 722.6 ps
   * - ``scan_in[34]``, ``scan_out[34]``
     - ``hclk``
     - in, out
     - 0 to 500 ps (20%)
     - 2,000 ps
   * - ``rst_core_n``
     - none
     - in
     - asynchronous
     - one core period from the pin to its synchroniser, bounded inside

.. figures from run handoff-4

The hand-off read-back times the top's netlist and SPEF with these budgets as sign-off does,
port by port. Its worst slack for each interface in mode ``func`` is:

.. list-table:: Worst port slack in mode ``func``, in ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``cmp_therm[1439:0]``
     - 145.4
     - 109.7
     - 339.9
     - 37.5
   * - ``dac_code[1439:0]``
     - 155.8
     - 105.2
     - 320.3
     - 47.8
   * - ``dec_sym[191:0]``, ``dec_valid``
     - 263.4
     - 71.6
     - 344.9
     - 34.7
   * - AHB-Lite inputs and ``hresetn``
     - 551.2
     - 51.5
     - 832.6
     - 20.3
   * - AHB-Lite outputs
     - 878.0
     - 94.5
     - 1,001.5
     - 44.7
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - 160.9
     - 87.3
     - 317.6
     - 28.7
   * - ``scan_in[34]``, ``scan_out[34]``
     - 1,686.6
     - 96.0
     - 1,831.8
     - 37.5
   * - ``rst_core_n``, against its bound of one core period
     - 829.2
     - not timed
     - 865.5
     - not timed

The views agree with these figures port by port within 1.6 ps at SS and 0.7 ps at FF. The
AHB-Lite inputs that the slave does not read (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``
and ``ahb_hwdata[31:20]``) and the read-data bits that are always 0 (``ahb_hrdata[24]``,
``[26]``, ``[27]``, ``[29]`` and ``[31]``) have no timed path. ``scan_en`` is timed in mode
``shift`` only.

In mode ``shift`` both clocks have a 10 ns period and every port gets 20% of it, 2,000 ps,
which leaves the block 8,000 ps. In functional operation ``scan_en`` is held low, and the scan
pins carry nothing.

Reset and start-up
------------------

Both clocks must run while their resets are low, because every register has a synchronous
reset. ``rst_core_n`` passes a two-flop synchroniser and three pipeline stages, so every core
register, in the top and in the tiles, is reset from the fifth ``clk_core`` edge after the
synchroniser first samples the pin low, and runs again from the fifth edge after it samples the
release (*Resets* in :doc:`interface`). From at most two ``hclk`` cycles after ``hresetn``
falls, the slave holds ``ahb_hreadyout`` high and ``ahb_hresp`` low.

The two resets may be released in either order; the bridge joins the two domains within the
bound given under *Resets* in :doc:`interface`. Software starts as follows:

#. After ``hresetn`` rises, the first transfer is taken. ``ID`` and ``STATUS`` are answered in
   ``hclk`` whatever the state of the core.
#. Software reads ``STATUS`` until bit 1 (core in reset) is low and bit 0 (bridge up) is high.
   Until then every access from 0x100 up gets ERROR.
#. It programs the block as set out under `Programming`_.

On the core side, every code on ``dac_code`` is 32 from the first edge at which the core reset
acts until the engine or software writes it. ``dec_valid`` rises with the first symbol captured
after the release, 11 cycles after its capture, and ``dec_sym`` must be ignored while it is
low.

Programming
-----------

After a reset both loops are stopped, the DAC codes sit at mid-scale (32) and the FFE has a
main tap of 1.0 and no other taps. Once ``STATUS`` bit 0 shows the bridge up, we program the
block in this order:

#. the 16 levels of every tile (tile register *j* at 0x800 + 0x80\ *t* + 4\ *j*), and the
   slicer amplitude and LMS step where their reset values do not suit
#. ``TARGET[0]`` to ``TARGET[14]``, from the wanted quantiles and the window length below
#. ``SETTLE``
#. ``THR_PASSES``
#. ``LMS_VISITS``
#. ``CTRL``, with ``thr_run``, ``lms_run`` or both set

A change of ``CTRL`` takes effect at the next visit boundary. Because the targets depend on
``SETTLE``, we change the two together, and only while no threshold turn is active
(``LOOP_STATUS`` bit 0 low), to avoid a pass judged with targets meant for another window
length.

Comparator bank and settling time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new code on ``dac_code`` takes some cycles to move its comparator and show up in
``cmp_therm``. We call the number of ``clk_core`` cycles from the first cycle in which a code
is on ``dac_code`` to the first cycle in which ``cmp_therm`` reflects it the code-to-capture
delay D. The chip team must give us this figure for the comparator bank. No hit of a new
counting window is taken at an old code when ``SETTLE`` is at least D - 3 (*Visit schedule*
in :doc:`spec`), so its reset value of 8 covers a delay of up to 11 cycles. A larger
``SETTLE`` is safe, but every visit and every counting window grows with it.

Counting window
~~~~~~~~~~~~~~~

The counters of a tile count from the clear all in its visit of one pass to the reads in its
visit of the next pass. A pass is 16 visits of V = 50 + S cycles, where S is the ``SETTLE``
value. Within a visit the clear executes at offset 45 + S and the read of counter *j* at offset
3 + *j*. The clear keeps the hits of its own cycle, and a read returns the counter as it stands
in its cycle, without that cycle's hits. Counter *j* therefore counts over

    W(j) = 16 (50 + S) - (45 + S) + (3 + j) = 758 + 15 S + j cycles

A tile sees six symbols a cycle, which puts 6 W(j) symbols in the window of counter *j*.
Because the clear pass runs the same schedule, the first window of a turn is as long as the
others.

F(i) adds counters 0 to *i*, whose windows are up to *i* cycles shorter than W(i). We set

    TARGET[i] = round(6 q(i) W(i))

where q(i) is the wanted share of symbols below threshold *i*. The shorter windows of the lower
counters then leave F(i) low by at most a share i / W(i) of the count, which is under 2%.

No counter can saturate within a window. The longest window, W(15) at S = 255, is 4,598 cycles
or 27,588 symbols, against a saturation value of 65,535.

For example, with S = 8 a visit lasts 58 cycles and a pass 928 cycles (about 0.84 us). Counter
0 counts for 878 cycles (5,268 symbols) and counter 15 for 893 cycles (5,358 symbols). For
thresholds that split the symbols into 16 equal shares, q(i) = (i + 1) / 16, some of the
targets are:

.. list-table::
   :header-rows: 1

   * - *i*
     - q(i)
     - W(i), cycles
     - symbols, 6 W(i)
     - ``TARGET[i]``
   * - 0
     - 0.0625
     - 878
     - 5,268
     - 329
   * - 7
     - 0.5
     - 885
     - 5,310
     - 2,655
   * - 13
     - 0.875
     - 891
     - 5,346
     - 4,678

Reset of one domain
-------------------

A core reset alone (``rst_core_n``) returns every core register to its reset value. Both loops
stop with ``CTRL`` at 0, the bisection starts again from round 0, and the codes, levels,
integrators, targets and settings return to their defaults. Software then programs the block
again from the first step. ``dec_valid`` stays low until the first symbol captured after the
reset reaches ``dec_sym``. The AHB slave keeps answering. ``ID`` and ``STATUS`` read as usual
(``STATUS`` bit 1 shows the core in reset), and every access from 0x100 up gets ERROR until the
bridge is up again.

An ``hclk`` reset alone (``hresetn``) reaches only the AHB slave and the ``hclk`` half of the
bridge. The loops and the data path run on with their settings. While ``hresetn`` is low the
slave holds ``ahb_hreadyout`` high and ``ahb_hresp`` low. The first transfer after the release
is taken, and accesses from 0x100 up get ERROR until the bridge is up.

With either reset, an access in flight may end in ERROR, and a core write that was already
launched may or may not take effect (*Resets* in :doc:`interface` bounds when). Software should
read such a register back, or write it again, once ``STATUS`` bit 0 is set: that access executes
after the launched write, whatever its outcome.

Test mode
---------

The only test mode is scan shift. Both clock pins then carry one 100 MHz test clock, and
``scan_en`` is high for the whole shift. The two pins must be driven from the same source, with
their edges aligned at the block's pins, as the ``shift`` constraints assume (no source latency
on either). They time ``clk_core`` and ``hclk`` as one synchronous clock, hold included, and
the ``hclk`` tree is delayed to the mean arrival of ``clk_core``, so that a chain or
``scan_en`` path from one domain into the other holds like a path inside one. ``scan_en`` is
also the test enable of every clock gate, so gated registers shift as well.

Each clock domain's flops are split into chains by location, and no chain crosses a domain.

.. figures from run make-signoff-4

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
     - ``scan_out`` against ``scan_in``
   * - 2\ *t*, *t* = 0 to 15
     - ``clk_core``
     - 977, west half of tile *t*
     - inverted
   * - 2\ *t* + 1, *t* = 0 to 15
     - ``clk_core``
     - 978, east half of tile *t*
     - as shifted in
   * - 32
     - ``clk_core``
     - 1,578, west half of the top's registers
     - as shifted in
   * - 33
     - ``clk_core``
     - 1,579, east half of the top's registers
     - inverted
   * - 34
     - ``hclk``
     - 86
     - as shifted in

The lengths are those of ``make scan-shift`` in make-signoff-4, on the final netlists of
tile-route-5 and top-route-10, where all 35 chains (34,523 flops) shifted and returned what was
shifted in, inverted or not as in the table. The longest chain, 33, sets a load at 1,579 shift
cycles.

Every scan flop is an SDFH, whose QN drives the next flop's SI. In shift QN = !SI, so every
stage inverts, and a chain with an odd number of flops returns its input inverted at
``scan_out``. Test patterns must allow for the inversion at every stage.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/rxeq_tile/`` and
``build/handoff/rxeq_top/``, from each level's layout under sign-off (the ECO stage's result).
``make handoff GRADE=113g`` writes those of the 113.4375 GBd grade to
``build/handoff/rxeq_tile_113g/`` and ``build/handoff/rxeq_top_113g/``. The files and cells are
named ``rxeq_tile`` and ``rxeq_top`` at both grades, so either folder fits the same place in the
chip. The timing views are written one corner a session, and the top's are written against the
tile's own hand-off views of the same grade.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the level's layout, the top's with its 16 tiles merged
   * - LEF abstract
     - outline, signal pins by edge and layer, obstructions on every routing layer up to the
       supply layer, supply pins (M5 for the tile, M9 for the top)
   * - Liberty
     - two timing models for each corner of slow (SS, 0.63 V, 100 C), typical (TT) and fast
       (FF): the late view (``rxeq_top_slow.lib``) for setup and the early view
       (``rxeq_top_slow_early.lib``) for hold. Input checks are timed with the 5% derates, and
       each clock pin carries the mean insertion (see `Clock balance`_)
   * - netlist
     - Verilog of each level, the top's with the 16 tile instances, whose netlist is the tile's
       own view
   * - SPEF
     - extracted parasitics of each level, at the one corner of the kit's extraction rules
   * - SDC
     - constraints of modes ``func`` and ``shift`` as sign-off reads them, with the register that
       the budgets count from named
   * - pin order
     - the order of the pins along each edge
   * - register-file timing
     - the tile's worst slack of the counter increment and level read paths at SS and FF, at
       the grade's ``clk_core`` period

The two views of a corner hold the same cell with the same checks. The early view has the
clock-to-output delays of the shortest paths and the smallest pin capacitances, so it must be
read for the early analysis only, as in OpenSTA::

    read_liberty -max rxeq_top_slow.lib
    read_liberty -min rxeq_top_slow_early.lib

Each pin's timing groups are listed in order of their related pin, so a view written twice
from the same layout is the same to the byte. The clock-to-output delays are tables over the slew
at the clock pin and the load on the output, and are taken without the derates, which chip integration applies. Both views are exact
where the SDC puts the block, with a ``BUFx2_ASAP7_75t_R`` driving every input pin and 5 fF on
every output. Each input's check values are corrected so that a lumped driver in front of the
pin's capacitance gives the slack that the same driver gives through the pin's own wire, which
matters for long input wires (14 fF on the tile's ``scan_in[0]`` in tile-route-5). The tables
carry the slopes away from that point. The mean insertion is taken at the slew that this driver
gives the clock pin.

``make handoff-check`` reads every view back. It checks that each is present and not empty,
reads the LEF into OpenROAD, times each level's LEF and Liberty at every corner around one
instance against a session of the netlist and SPEF with the committed ``func`` constraints,
port by port within 5 ps, checks the GDS for one top cell, no empty cell, the kit's layers and
cells and, in the top, 16 placements equal to the tile's own GDS, and checks the pin order
against the LEF and the register-file report for its verdict and its ``clk_core`` period. It
writes the top's fast views a second time and compares them with the handed-over ones byte for
byte. For the 113.4375 GBd grade it also holds each level's LEF and pin order to release 1.0's:
the same outline, the same pins with their directions, layers and shapes, the same obstructions
on the metal and via layers, and the same pin order. It must also refuse ten bad copies, among
them the early and the late view swapped, a LEF with one pin moved by a track and a top view
with ``scan_en``'s timing groups in the other order. For each level it also holds the views'
worst port slacks, within the same 5 ps, to those of the level's sign-off report of the same
database. ``make handoff-check GRADE=113g`` runs the same read-back on the grade's views.

.. figures from run handoff-5

In handoff-5 both levels' views of release 1.0 were written and read back, and all 24 checks of
the read-back passed:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - ``rxeq_tile``
     - ``rxeq_top``
   * - port timing, largest gap between view and netlist at SS, TT and FF
     - 1.9, 1.3 and 1.8 ps over 496 port slacks
     - 1.6, 0.7 and 0.7 ps over 6,425 port slacks
   * - worst output slack at SS, view against sign-off
     - setup 68.8 and 68.9 ps, hold 95.7 and 95.9 ps
     - setup 155.1 and 153.5 ps, hold 69.9 and 68.9 ps
   * - GDS
     - one top cell, 207 kit cells, each drawn as in the kit
     - one top cell, the tile placed 16 times and equal to the tile's own GDS, 225 kit cells,
       each drawn as in the kit
   * - pin order
     - 250 pins, each on its LEF shape and edge
     - 3,241 pins, each on its LEF shape and edge
   * - register-file report
     - worst setup 136.1 ps at SS and worst hold 31.3 ps at FF at 903.3 ps, ``RF TIMING PASS``
     -
   * - fast Liberty views written a second time
     -
     - the same to the byte
   * - bad copies
     - all ten refused
     -

The SDC bounds ``rst_core_n`` to its synchroniser with ``set_max_delay
-ignore_clock_latency``, which no check against the clock pin can carry. Its view therefore
carries the setup check of a plain ``clk_core`` input, with the derates, and the hand-off SDC
carries the bound. The read-back times ``rst_core_n`` that way in both sessions, where view and
netlist agree (1,218.8 ps at SS), and prints the bound's own slack from the netlist (829.2 ps).

The read-back does not check the following:

- timing in mode ``shift``, whose SDC is only checked for presence
- the SPEF at corners other than the one of the kit's extraction rules, since one SPEF a level
  is handed over and read at every corner
- the netlist's function (no equivalence run), and the LEF against the GDS beyond the pin
  order and the timing sessions (pin shapes and labels)
- DRC and LVS of the hand-off GDS, which is a copy of the layout that sign-off checks
- the register-file report beyond its verdict lines
- the internal power in the Liberty views

Neither level's views have an input-to-output arc. The writer would keep the late delay of such
an arc in the early view.

Speed grades
------------

The block comes in two grades with the same RTL, outline, pins, pin order and metal: 106.25 GBd
(``clk_core`` at 903.3 ps, views of ``rxeq_tile`` and ``rxeq_top``) and 113.4375 GBd
(846.2 ps, views of ``rxeq_tile_113g`` and ``rxeq_top_113g``, written under the same cell
names). The 113.4375 GBd layouts differ from the 106.25 GBd ones only in the threshold-voltage
flavour of 872 cells in each tile and 25 in the top, so either grade drops into the same place;
the hand-off read-back holds the grade's LEF and pin order to 106.25 GBd's. What changes for the
chip:

.. figures from runs signoff-tile-113g-2, signoff-top-113g-2 and handoff-6 (113.4375 GBd)
   against signoff-tile-11, signoff-top-13 and handoff-6 (106.25 GBd), all of make-signoff-7

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - 106.25 GBd
     - 113.4375 GBd
     - note
   * - ``clk_core`` period
     - 903.3 ps
     - 846.2 ps
     - ``hclk`` stays at 2.5 ns; the crossing bound is one core period in each grade
   * - mean ``clk_core`` insertion of the top, SS / TT / FF
     - 426.9 / 330.5 / 275.7 ps
     - 426.9 / 330.5 / 275.7 ps
     - no clock cell was swapped; the tile's own mean rises by 0.01 ps (159.8 ps at SS), from
       the pin capacitance of its faster scan flops
   * - port budgets
     - as in *Port timing*
     - the same in ps, so the block keeps 57.1 ps less of each ``clk_core`` period
     - ``cmp_therm`` 360 ps, ``dac_code`` 400 ps, decision bus 450 ps, scan 20% of the period
   * - power at TT, sustained workload
     - 133.8 mW: tiles 16 x 7.59 mW, top cells 12.3 mW; workload 11,743 ns
     - 143.5 mW: tiles 16 x 8.15 mW, top cells 13.1 mW; workload 11,001 ns
     - the same cycles at 6.7% more clock: energy of the workload 1,571 and 1,579 nJ; tile leakage 0.056 to 0.071 mW from the SLVT cells
   * - static IR drop, tile from its M5 pins / top
     - 0.18% / 0.74%
     - 0.20% (1.38 mV) / 0.79% (5.51 mV, ``VSS``)
     - within the 1% and 2% shares
   * - SLVT share, tile / top / whole
     - 7.0% / 0.5% / 6.7%
     - 9.87% / 0.56% / 9.41%
     - limit 28%

.. figures from run handoff-6

Worst top-level port slack in mode ``func``, from the hand-off read-back of each grade's top
netlist and SPEF (ps; the view's figure, which agrees with the netlist's within 1.6 ps). At SS
setup falls by the 57.1 ps of the period, and hold does not change:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - 106.25 GBd, SS
     - 113.4375 GBd, SS
     - 106.25 GBd, FF
     - 113.4375 GBd, FF
   * - input setup (worst ``cmp_therm``)
     - 146.6
     - 89.5
     - 316.9
     - 271.3
   * - input hold
     - 51.2
     - 51.2
     - 20.2
     - 20.2
   * - output setup (worst ``dac_code``)
     - 155.1
     - 98.0
     - 321.0
     - 263.9
   * - output hold
     - 69.9
     - 69.9
     - 35.4
     - 35.4

DAC code window (release 1.2)
-----------------------------

Release 1.2 adds ``DAC_WINDOW`` (0x120) at both grades, as a functional ECO of the released top
levels: ``rxeq_top_eco1`` (106.25 GBd) and ``rxeq_top_113g_eco1`` (113.4375 GBd). The tiles, the
outline, the pins and their order are those of releases 1.0 and 1.1, so a 1.2 top drops into
the same place as the top of its grade. With ``DAC_WINDOW`` at its reset value [0, 63] the
block behaves exactly as releases 1.0 and 1.1 at every port and register.

Chip test finds for each part the codes over which the comparator DAC is usable and software
writes them as the window before the threshold loop runs:

#. With ``thr_run`` clear, read ``LOOP_STATUS`` until bit 0 (threshold turn active) is low. A
   window write during a turn, or while ``thr_run`` is set, gets ERROR and changes nothing.
#. Write ``DAC_WINDOW`` with L in bits 5:0 and H in bits 13:8, L not above H, and read it back.
#. Set ``thr_run``. From the first pass that writes codes, every code that the engine writes
   lies in [L, H].

Codes written over AHB to ``DAC[t][i]`` are not limited. Such a code stays on ``dac_code`` until
the engine's next write of that code, which brings it into the window. A core reset returns the
window to [0, 63], and a reset of ``hclk`` alone leaves it as written.

Software tells the releases apart by a read of 0x120: releases 1.0 and 1.1 answer ERROR, and
release 1.2 answers OKAY with the window (0x0000_3F00 after a core reset). 0x11C is unmapped in
every release.
