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

.. figures from run top-route-5

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 1,071.36 x 133.92 um (143,476 um2)
   * - tile
     - 57.672 x 114.210 um, 16 in a row at a pitch of 65.664 um
   * - signal pins
     - shapes of 0.024 x 0.192 um on the die edge, on M5 on the north and south edges and on
       M4 on the east edge
   * - signal routing
     - M2 to M7, over the tiles on M6 and M7
   * - supply
     - M8 and M9 only, supply pins on M9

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
     - in the channel between tiles 7 and 8, 1 um apart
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
the pins, so chip wiring must go around the block. The neighbour links between tiles and the
wrap link from tile 15 back to tile 0 stay inside the block and reach no top port.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS``. Its pins are vertical M9 straps 1.6 um wide
over the whole die, a ``VDD`` and a ``VSS`` strap 1 um apart every 10.8 um. Under them, pairs
of horizontal M8 straps 0.544 um wide run every 5.4 um, one pair centred on the tile row. Via
stacks join M8 to the tiles' M5 straps, which are the tiles' supply pins, and to the top's own
M5 straps, which feed the M1 and M2 rails of its strips, channels and margins.

The static IR-drop limit is 3% per rail, counted from the M9 pins. The drops of the two levels
add, because the tile's drop is counted from its own M5 pins, so the limit is shared out as in
the table. Any drop in the chip grid comes on top of the 3%.

.. figures from run signoff-tile-4

.. figures from run signoff-top-2

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - worst static drop
     - run
   * - tile, from its M5 pins
     - 1%
     - 0.19%
     - signoff-tile-4 (tile-route-2)
   * - top, from the M9 pins to the tiles' M5 pins and the top's cells
     - 2%
     - 0.74% on ``VDD`` (0.65% at the tiles' centres)
     - signoff-top-2 (top-route-5)

Sign-off's power check on top-route-5 gives 231.9 mW at TT: 12.7 mW in the top's cells with the
sustained workload's activity, and 219.3 mW in the 16 tiles at the 13.7 mW of the tile's own
bench run each.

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
count from that mean in the same way.

The table holds the figures of top-route-5, the latest top with extracted parasitics. They are
the late arrival with the 5% derate, so they sit above the midway figure that the Liberty
carries. The release's figures are those of its own hand-off Liberty.

.. figures from run top-route-5

.. list-table:: Mean ``clk_core`` arrival at the top's registers, from the pin
   :header-rows: 1

   * - run
     - measured as
     - SS
     - TT
     - FF
   * - top-route-5
     - ``make flat-clocks``, late arrival with the 5% derate, 3,157 registers
     - 508.3 ps
     - not measured
     - 345.7 ps

On top-route-5 the latest register arrived 538.7 ps after the pin at SS, and the skew over all
34,437 ``clk_core`` registers was 75.3 ps at SS and 57.1 ps at FF (``make flat-clocks``).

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

The two resets may be released in either order. The bridge joins the two domains within 16
``hclk`` cycles of the later release. Software starts as follows:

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
launched may or may not have landed. Software should read such a register back, or write it
again, once ``STATUS`` bit 0 is set.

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

.. figures from run tile-route-2

.. figures from run top-route-5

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

The lengths are those of ``make scan-shift`` on the final netlists of tile-route-2 and
top-route-5, where all 35 chains (34,523 flops) shifted. They follow the netlist, so the
release run's netlists fix the final figures. The longest chain, 33, sets a load at 1,579
shift cycles.

Every scan flop is an SDFH, whose QN drives the next flop's SI. In shift QN = !SI, so every
stage inverts, and a chain with an odd number of flops returns its input inverted at
``scan_out``. Test patterns must allow for the inversion at every stage.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/rxeq_tile/`` and
``build/handoff/rxeq_top/``, from each level's layout under sign-off (the ECO stage's result).
The timing views are written one corner a session, and the top's are written against the tile's
own hand-off views.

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
       (FF): the late view (``rxeq_tile_slow.lib``) for setup and the early view
       (``rxeq_tile_slow_early.lib``) for hold. Input checks are timed with the 5% derates, and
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
     - the tile's worst slack of the counter increment and level read paths at SS and FF

The two views of a corner hold the same cell with the same checks. The early view has the
clock-to-output delays of the shortest paths and the smallest pin capacitances, so it must be
read for the early analysis only, as in OpenSTA::

    read_liberty -max rxeq_tile_slow.lib
    read_liberty -min rxeq_tile_slow_early.lib

The clock-to-output delays are tables over the slew at the clock pin and the load on the
output, and are taken without the derates, which chip integration applies. Both views are exact
where the SDC puts the block, with a ``BUFx2_ASAP7_75t_R`` driving every input pin and 5 fF on
every output. Each input's check values are corrected so that a lumped driver in front of the
pin's capacitance gives the slack that the same driver gives through the pin's own wire, which
matters for long input wires (14 fF on the tile's ``scan_in[0]``). The tables carry the slopes
away from that point. The mean insertion is taken at the slew that this driver gives the clock
pin.

``make handoff-check`` reads every view back. It checks that each is present and not empty,
reads the LEF into OpenROAD, times each level's LEF and Liberty at every corner around one
instance against a session of the netlist and SPEF with the committed ``func`` constraints,
port by port within 5 ps, checks the GDS for one top cell, no empty cell, the kit's layers and
cells and, in the top, 16 placements equal to the tile's own GDS, and checks the pin order
against the LEF and the register-file report for its verdict. It must also refuse seven bad
copies of the tile's views, among them the early and the late view swapped.

``make handoff`` has not been run on a top layout of this flow, since none has finished
detailed routing yet. The release run will write and read back the first.

.. figures from run tile-route-1

.. figures from run top-route-4

.. figures from run tile-route-3

The view scripts and the read-back were first tried on tile-route-1 and top-route-4 with the
views written by hand (the hand-off record among the run records). That read-back found the
views optimistic in output hold by up to 17.8 ps in the tile and 42 ps in the top, because
each arc held one delay from the late analysis. The early views fix this. The tile's views of
the frozen layout now agree with its netlist within 1.9 ps on every port slack at every corner
(the second read-back in the same record). These misses remain:

- The top's early and late views have not been written or read back, since no routed top
  exists. Input-to-output arcs, if the top has any, keep their late delay in the early view.
- The top's GDS drew every kit cell that the tile uses twice, once from the kit and once from
  the tile's GDS. The top's GDS merge now reads a copy of the tile's GDS with the kit cells left
  empty, which no read-back has checked yet.

The ``shift`` timing of the views, the SPEF at other corners and the netlist's function are not
checked by the read-back.
