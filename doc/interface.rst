Locket-RXEQ interface
=====================

This page gives everything that can be seen at the ports of ``rxeq_top`` and ``rxeq_tile``:
ports, timing of each interface, the register map, the tile access port, and the outcome
wherever two requests meet on one address or resource. It is written to verify from. The
pipeline and the adaptation loops behind it are described in the specification
(:doc:`spec`).

Conventions
-----------

Core cycles are counted on ``clk_core``. A register "loads at edge *e*" when its new value
appears after rising edge *e*. Cycle *c* is the interval between edge *c* and edge *c+1*, so a
value loaded at edge *c* is seen during cycle *c*. Cycle 0 of the core domain is the last cycle
in which the core registers hold their reset values (see `Resets`_). All registers of
``clk_core`` are flip-flops with a synchronous reset or with none. ``NUM_TAPS`` is 6.

Top ports (``rxeq_top``)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 903.3 ps
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, synchronised inside
   * - ``cmp_therm``
     - in
     - 1440
     - clk_core
     - bit ``15n+i`` is comparator *i* of phase *n* (*n* = 0 to 95, *i* = 0 to 14)
   * - ``dac_code``
     - out
     - 1440
     - clk_core
     - bits ``6(15t+i)+5 : 6(15t+i)`` are code *i* of tile *t*, unsigned
   * - ``dec_sym``
     - out
     - 192
     - clk_core
     - bits ``2n+1 : 2n`` are the decision for phase *n*, Gray coded
   * - ``dec_valid``
     - out
     - 1
     - clk_core
     - ``dec_sym`` carries symbols captured after the last core reset
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low; release synchronous to ``hclk``
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - both
     -
     - hclk
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in; ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp`` out
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35 each
     -
     - chains 0 to 31 run through the tiles (tile *t* owns chains ``2t`` and ``2t+1``),
       32 and 33 through the top's ``clk_core`` registers, 34 through the ``hclk`` registers

Decisions are Gray coded: 00, 01, 11, 10 for -3, -1, +1, +3. Phase 0 is the earliest symbol
of a cycle, and tile *t* owns phases ``6t`` to ``6t+5``. ``ahb_hburst`` and ``ahb_hprot`` are
accepted and ignored.

Port timing (mode ``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean arrival of ``clk_core`` at the block's registers, because the
comparator capture clock and the FEC decoder are balanced to the same divider output.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``cmp_therm``
     - input delay 0 to 360 ps
   * - ``dac_code``
     - output delay 0 to 400 ps
   * - ``dec_sym``, ``dec_valid``
     - output delay 0 to 450 ps
   * - ``ahb_*``, ``hresetn``
     - 0 to 1.35 ns in and out, on ``hclk``
   * - ``scan_*``
     - 20% of the period of the chain's clock

Every port is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.

Tile ports (``rxeq_tile``)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - south
     - core clock, at the middle of the south edge
   * - ``core_reset``
     - in
     - 1
     - north
     - synchronous reset, active high, from the top's reset pipeline
   * - ``cmp_therm``
     - in
     - 90
     - south
     - bit ``15p+i`` is comparator *i* of local phase *p* (0 to 5)
   * - ``cnt_enable``
     - in
     - 1
     - north
     - hit counters count while high
   * - ``lms_enable``
     - in
     - 1
     - north
     - LMS integrators update while high
   * - ``acc_req_valid``
     - in
     - 1
     - north
     - an access for this tile
   * - ``acc_req_owner``
     - in
     - 1
     - north
     - 1 for the threshold engine, 0 for AHB
   * - ``acc_req_op``
     - in
     - 2
     - north
     - 0 read, 1 read and clear, 2 clear all, 3 write
   * - ``acc_req_addr``
     - in
     - 5
     - north
     - tile register (table below)
   * - ``acc_req_wdata``
     - in
     - 16
     - north
     - write data
   * - ``acc_rsp_valid``
     - out
     - 1
     - north
     - response, two cycles after the request
   * - ``acc_rsp_error``
     - out
     - 1
     - north
     - the access was refused and changed nothing
   * - ``acc_rsp_rdata``
     - out
     - 24
     - north
     - read data, 0 when refused
   * - ``dec_sym``
     - out
     - 12
     - north
     - decisions of local phases 0 to 5, Gray coded, from the S9 register
   * - ``nbr_post_out``
     - out
     - 32
     - east
     - ``[8k+7:8k]`` is x2 of local phase ``5-k`` (k = 0 to ``NUM_TAPS-3``)
   * - ``nbr_post_in``
     - in
     - 32
     - west
     - the west neighbour's ``nbr_post_out``
   * - ``nbr_pre_out``
     - out
     - 8
     - west
     - x2 of local phase 0
   * - ``nbr_pre_in``
     - in
     - 8
     - east
     - the east neighbour's ``nbr_pre_out``
   * - ``nbr_pre_early_out``
     - out
     - 8
     - west
     - x0 of local phase 0 (S2 register); used by tile 0 only
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - north
     - two chains; ``scan_out`` is tied low in the RTL and stitched in the flow

Every tile output is driven from a register. ``nbr_post_in`` and ``nbr_pre_in`` are
registered at the tile edge as stage S5.

Tile registers and the access port
----------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - register
     - read data (24 bits)
     - write (``acc_req_wdata``)
     - reset
   * - 0 to 15
     - entry *j*: level and hit counter of bin *j*
     - ``{level[7:0], counter[15:0]}``
     - level := ``wdata[7:0]``
     - level ``16j-120``, counter 0
   * - 16 to ``16+NUM_TAPS-1``
     - LMS integrator of tap *k* = address - 16
     - ``{8'h00, integrator[15:0]}``
     - integrator := ``wdata``
     - 16384 for tap 1, else 0
   * - 22
     - slicer amplitude A
     - ``{17'h0, a[6:0]}``
     - A := ``wdata[6:0]``
     - 40
   * - 23
     - LMS step
     - ``{20'h0, step[3:0]}``
     - step := ``wdata[3:0]``
     - 4

Other addresses are refused. Levels and integrators are signed two's complement, counters
and A unsigned. The coefficient of tap *k* is ``integrator[15:8]``, a signed number with six
fractional bits, so the reset value 16384 is a main tap of 1.0.

Operations
~~~~~~~~~~

A request presented on the port in cycle *c* (``acc_req_valid`` high) is registered at edge
*c+1*, executed in cycle *c+1* and answered in cycle *c+2*: its state change loads at edge
*c+2*, together with the response. Requests can come every cycle.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - read data
     - effect at the end of the execution cycle
   * - 0
     - read
     - the addressed register as it stands in the execution cycle
     - none
   * - 1
     - read and clear
     - as read (addresses 0 to 15 only)
     - counter *j* := the hits of bin *j* in the execution cycle (0 while ``cnt_enable`` is low)
   * - 2
     - clear all
     - 0
     - every counter := its hits in the execution cycle (0 while ``cnt_enable`` is low)
   * - 3
     - write
     - 0
     - the addressed register := write data, as in the table above

A request is refused (``acc_rsp_error`` high, read data 0, no change) when its address is not in
the table, when op 1 names an address above 15, when ``acc_req_owner`` is 0 and op 1 or 2
meets ``cnt_enable`` high in the execution cycle, or when ``acc_req_owner`` is 0 and a write to
an integrator meets ``lms_enable`` high in the execution cycle. The engine (owner 1) is never
refused for ownership.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - clear or clear all in a cycle with hits
     - the counter holds exactly that cycle's hits afterwards, so no hit is lost or counted twice
   * - read and clear against hits
     - read data is the count before the execution cycle; the hits of that cycle stay in the
       counter
   * - increment reaching 65,535
     - the counter saturates at 65,535 and stays there until cleared
   * - level write against the six level reads
     - the reads in the execution cycle see the old level; reads from the next cycle see the new one
   * - integrator, A or step write against the data path
     - as a level write, the execution cycle uses the old value and the next cycle the new one.
       The FFE takes a new integrator one cycle later, through its coefficient register
   * - integrator write against an LMS update
     - cannot meet: an AHB write is refused while ``lms_enable`` is high, and no update happens
       while it is low
   * - read of an integrator while the loop runs
     - returns the value before that cycle's update

Top register map (AHB-Lite)
---------------------------

Byte addresses, 32-bit word transfers only. A transfer with ``ahb_hsize`` other than 2, an
address not a multiple of 4, an unmapped address, a write to a read-only register, a read of
``CLEAR_CMD``, or a write refused below gets the two-cycle ERROR response: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high. The number of
wait states of an OKAY transfer is not fixed. Bits not listed read 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - address
     - register
     - access
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x5258_4551; answered in ``hclk``
   * - 0x004
     - ``STATUS``
     - R
     - bit 0: the bridge is up (both domains out of reset and joined); bit 1: set from at most 3
       ``hclk`` cycles after the core reset acts until the bridge handshake after it ends. Bit 0
       is never set with it; answered in ``hclk``
   * - 0x100
     - ``CTRL``
     - RW
     - bit 0 ``thr_run``, bit 1 ``lms_run``; reset 0
   * - 0x104
     - ``SETTLE``
     - RW
     - bits 7:0, settling time S in cycles; reset 8
   * - 0x108
     - ``THR_PASSES``
     - RW
     - bits 7:0, passes per threshold turn after its clear pass; 0 acts as 1; reset 4
   * - 0x10C
     - ``LMS_VISITS``
     - RW
     - bits 15:0, visit periods per LMS turn; 0 acts as 1; reset 64
   * - 0x110
     - ``LOOP_STATUS``
     - R
     - bit 0 threshold turn active, bit 1 LMS turn active, bit 2 clear pass, bits 5:3 bisection
       round (6 = tracking), bits 9:6 tile of the current visit; bits 2 and 9:6 read 0 outside a
       threshold turn
   * - 0x114
     - ``CLEAR_CMD``
     - W
     - bits 3:0 counter *j*, bits 7:4 tile *t*, bit 8 all: a read and clear of counter *j*, or a
       clear all, of tile *t*, as AHB (owner 0)
   * - 0x118
     - ``CLEAR_DATA``
     - R
     - ``{8'h00, level, counter}`` returned by the last accepted read and clear; reset 0
   * - 0x120
     - ``DAC_WINDOW``
     - RW
     - from release 1.2: bits 5:0 low code L, reset 0; bits 13:8 high code H, reset 63; the
       engine's codes are limited to [L, H]
   * - 0x140 + 4i
     - ``TARGET[i]``, i = 0 to 14
     - RW
     - bits 19:0, target of the cumulative count below threshold *i*; reset 0
   * - 0x400 + 4(15t+i)
     - ``DAC[t][i]``
     - RW
     - bits 5:0, code *i* of tile *t*; reset 32
   * - 0x800 + 0x80t + 4a
     - tile *t* register *a*
     - RW
     - a read is op 0, a write op 3 on tile *t*'s access port, as AHB; read data bits 23:0

Writes to ``DAC`` are refused while ``thr_run`` is set or a threshold turn is active. A write to
``DAC_WINDOW`` is refused in the same cases, and when its L is greater than its H. A write to
``CLEAR_CMD`` is refused when the tile refuses it. A tile register access is refused when the
tile refuses it. Plain reads of readable registers are always allowed. Every access to an
address from 0x100 up is carried to the core domain, and is refused while the bridge is down
(core in reset, or either side not yet joined after a reset).

The core registers take a request from the bridge at one edge and decode it in the cycle after
it. A ``DAC`` write is judged in that decode cycle and, if taken, loads into ``dac_code`` at the
fourth edge after it, before its response. A ``DAC_WINDOW`` write is judged one cycle earlier,
on ``thr_run``, the threshold-turn flag (``LOOP_STATUS`` bit 0) and the written L and H as they
stand in the cycle before the taking edge. In releases 1.0 and 1.1, 0x120 is unmapped and
answers ERROR; 0x11C is unmapped in every release.

Where AHB meets the loops
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB and the engine both want the access net in one cycle
     - the engine goes first; AHB waits for a free cycle
   * - AHB near a visit boundary
     - the net takes no AHB request in the last 8 cycles of a visit, so it is empty at every
       boundary
   * - AHB and the engine on the DAC bank
     - cannot meet: AHB DAC writes are refused while the engine may write
   * - ``DAC_WINDOW`` write and the start of a threshold turn
     - cannot meet: a turn starts only at a visit boundary with ``thr_run`` set, and a window
       write is refused while ``thr_run`` is set. A turn that ends between the judging cycle and
       the decode cycle leaves the write refused
   * - ``DAC_WINDOW`` and the engine
     - a window accepted while no turn runs applies from the engine's next code write; codes
       already in the bank keep their values until then
   * - AHB ``DAC`` write outside the window
     - taken as written and read back unchanged; the engine's next write of that code, in a
       pass that is not a clear pass, puts it inside the window
   * - counter clear while counting
     - refused by the tile (``cnt_enable`` high); allowed during an LMS turn
   * - integrator write while the LMS loop updates
     - refused by the tile (``lms_enable`` high); allowed during a threshold turn
   * - a write issued just before a loop switch
     - judged in the cycle it executes at the tile. A request taken by the net executes under the
       turn of that visit, because the net is empty at the boundary; one that arrives in the last
       8 cycles waits and executes under the new turn
   * - ``CTRL`` written
     - the change takes effect at the next visit boundary

Resets
------

``rst_core_n`` is sampled by a two-flop synchroniser. If its first stage samples a new level at
edge *e*, edge *e+5* is the first edge at which every core register (top and tiles) is reset,
or the first at which it runs again: the synchronised reset passes through three pipeline
registers (centre, quarter, tile) before it reaches the tiles, and the top's own core
registers use the same depth. After a release, cycle *e+4* is core cycle 0. A reset of
``clk_core`` alone leaves the AHB slave answering: accesses below 0x100 are answered, accesses
from 0x100 up get ERROR until the bridge is up again.

``hresetn`` is the AHB-Lite reset. While it is low the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low (this holds from at most two ``hclk`` cycles after it falls). Its release is
synchronous, and the first transfer after it is taken: a transfer whose address phase is
sampled at the second ``hclk`` edge after ``hresetn`` rises completes normally (an ID read is
OKAY; a core access is OKAY if the bridge is already up, else ERROR). A reset of ``hclk``
alone leaves the core's loops and data path running, and every core register as it was
(``DAC_WINDOW`` too); a core reset returns ``DAC_WINDOW`` to [0, 63].

The bridge is reset as one unit. Each side's reset is synchronised into the other domain and
acknowledged back; the request and response toggles are cleared only once the other side
has stopped comparing them, so that a reset is never taken as a request or a response. An
access in flight when either reset arrives is answered with ERROR if the slave is still
answering; whether a core write already launched takes effect is not defined. If it does, it
takes effect before any core access made after the reset executes, which can be after
``STATUS`` bit 0 is set. The bridge is up again once both sides have left reset and completed
the handshake, at most 16 ``hclk`` cycles after the later of the two releases at the pins.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``cmp_therm`` captured (S0 loads at edge *c*) to ``dec_sym`` (loads at edge *c+11*)
     - 11
   * - first capture after reset: S0 loads at the first edge out of reset, and that symbol is the
       first with ``dec_valid`` high
     - 11
   * - engine write of code *i* to ``dac_code``
     - see the visit schedule in the specification
   * - AHB write to ``CTRL``: address phase sampled at an ``hclk`` edge to the write landing in the
       core domain
     - at most 16 core cycles

Throughput is 96 symbols every core cycle, with no stall.
