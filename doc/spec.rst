Locket-RXEQ specification
=========================

Locket-RXEQ is the adaptive-threshold slicer controller and feed-forward equalizer (FFE) of one
106.25 GBd PAM4 receive lane. Each ``clk_core`` cycle (903.3 ps) the lane's comparator bank
delivers 96 phases of 15 thermometer bits. The block turns them into 96 equalized PAM4
decisions for the FEC decoder, and adapts both the 240 comparator thresholds and the FFE while
it runs. It is built as 16 identical hardened tiles (``rxeq_tile``) in one row, each owning six
phases, and a thin top level (``rxeq_top``) around them. Ports, registers and the outcome of
colliding requests are in :doc:`interface`. ``NUM_TAPS`` is 6, the setting whose tile comes
nearest the planned 26,000 cells.

Data path
---------

Stage S\ *k* holds the data of the comparator capture made *k* cycles earlier. Data registers of
the pipeline have no reset; state registers (levels, counters, integrators, settings, control)
have a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - stage
     - unit
     - work
   * - S0
     - ``rxeq_capture``
     - 90 thermometer bits registered beside the south-edge pins
   * - S1
     - ``rxeq_capture``
     - bin of each phase = number of ones among its 15 bits (0 to 15), registered one-hot
   * - S2
     - ``rxeq_level_rf``
     - x0 = ``level[bin]`` for six phases; every hit counter adds its hits of the cycle
   * - S3, S4
     - ``rxeq_sample_pipe``
     - x1, x2 (sample delay); x2 leaves east (last ``NUM_TAPS-2`` phases) and west (phase 0)
   * - S5
     - ``rxeq_sample_pipe``
     - FFE window: own x3 and the neighbours' samples, registered at the tile edges
   * - S6
     - ``rxeq_ffe``
     - 6 x ``NUM_TAPS`` products, 8 x 8 signed
   * - S7
     - ``rxeq_ffe``
     - each output's products compressed to two operands
   * - S8
     - ``rxeq_ffe``
     - carry-propagate add and rounding
   * - S9
     - ``rxeq_slicer``
     - saturation, decision and error sign; tile output register
   * - S10
     - ``rxeq_lms``
     - integrator update; top: decision stage in the middle of the row
   * - S11
     - top
     - decision output register at the east edge

The bin counts ones, so a bubble in the thermometer code (a 0 below a 1) moves the bin by at
most the size of the bubble and never makes it invalid.

FFE window and neighbour links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let x(n) be the S2 sample of global symbol *n* = 96c + 6t + p. Output *n* is

    y(n) = sum over k = 0 .. NUM_TAPS-1 of coef(k) * x(n+1-k)

so tap 0 is the pre-cursor, tap 1 the main cursor and taps 2 to ``NUM_TAPS-1`` the
post-cursors. All products of one output use samples of the same capture when they lie inside
the row. Tile *t* takes x2 of phases ``6t-1`` down to ``6t-(NUM_TAPS-2)`` from tile *t-1* and x2
of phase ``6t+6`` from tile *t+1*, and registers both as S5 values.

The row wraps. Phase 0 of tile 0 needs the last samples of the previous capture, and phase 5
of tile 15 needs the first sample of the next one. Tile 15's ``nbr_post_out`` passes through one
top register on its way to tile 0, so tile 0 registers it one capture older, as required. Tile
0's ``nbr_pre_early_out`` (x0, an S2 value) passes through one top register and tile 15's edge
register, and arrives as an S4 value of the next capture while tile 15's own data is at S5.
Both wrap registers sit in the middle of the row. Every link is flop to flop.

Arithmetic
~~~~~~~~~~

Samples are 8-bit signed levels. The coefficient of tap *k* is ``integrator[15:8]``, signed with
six fractional bits, and the FFE reads it from a coefficient register that copies the
integrator every cycle. Products are 16-bit signed, and the sum of ``NUM_TAPS`` products is kept
at its full 19 bits. The sum *s* is rounded to nearest at the six fractional bits, with ties
away from zero:

    r = floor((s + 32 - [s < 0]) / 64)

so that 32 gives 1, -32 gives -1, -31 gives 0 and -96 gives -2. The result is saturated to
9 bits, -256 to 255. Examples with all other products 0: 127 x 127 =
16,129 gives 252; three products of -128 x -128 = 49,152 give 768, saturated to 255.

Slicer and error
~~~~~~~~~~~~~~~~

With amplitude A (0 to 127) the decision d is +3 for y >= 2A, +1 for 0 <= y < 2A, -1 for
-2A <= y < 0 and -3 for y < -2A. The error sign is negative when y < d x A and positive
otherwise (zero counts as positive). The sign of a sample is negative when x < 0.

Sign-sign LMS
~~~~~~~~~~~~~

While ``lms_enable`` is high, each cycle every integrator k takes

    I(k) := sat16( I(k) - (g(k) << step) ),  g(k) = sum over the tile's six outputs of
    sgn(e(n)) x sgn(x(n+1-k))

where e(n) and the sample signs are those of the outputs in S9 in that cycle, sgn is +1 or -1
as above, and sat16 saturates to -32,768 and 32,767. The shift is up to 15, so the update is
formed at 20 bits before the saturating add. Each tile adapts its own coefficients.

Level and density register file
-------------------------------

``rxeq_level_rf`` holds 16 entries of an 8-bit signed level and a 16-bit hit counter, in
flip-flops. It has six level read ports (one a phase), six increment ports and the access port.
In each cycle counter *j* adds the number of phases whose S1 bin is *j* (0 to 6), saturating at
65,535, while ``cnt_enable`` is high. The update is a single-cycle read-modify-write with no
multicycle exception, and so is the level read. The access port, its operations and their
outcome against the increments are in :doc:`interface`.

Clock gates on levels, integrators and settings are enabled by their write, by the LMS update
for integrators, and by ``core_reset``, so that gated registers take their reset.

Threshold engine and sequencer
------------------------------

One engine serves all 240 codes. Time is cut into visits. The visit timer runs freely from the
core reset, so cycle 0 of the core domain is offset 0 of visit 0, and a visit lasts V = 50 + S
cycles, where S is the ``SETTLE`` value taken into the timer at the start of each visit. The
sequencer changes its turn only at a visit boundary, and the access net is empty there.

Turns
~~~~~

The sequencer is in one of three turns: idle, threshold or LMS, and never runs both loops.

- A threshold turn starts with a clear pass: 16 visits, one a tile in order 0 to 15, on the full
  schedule below but with no code written. Then it runs ``THR_PASSES`` passes of 16 visits.
- An LMS turn lasts ``LMS_VISITS`` visit periods, with ``lms_enable`` high.
- At each boundary, with ``CTRL`` as it stood in the last cycle of the ending visit: an idle
  sequencer starts a threshold turn if ``thr_run`` is set, else an LMS turn if ``lms_run`` is set.
  A threshold turn ends only at the end of a pass (the clear pass counts): when ``thr_run`` is
  clear there, or after its last pass if ``lms_run`` is set; the next turn is then LMS if
  ``lms_run`` is set, else idle. Ending mid-pass would apply one bisection round twice to the
  tiles already visited. An LMS turn ends when ``lms_run``
  is clear or after its last visit if ``thr_run`` is set; the next turn is then threshold if
  ``thr_run`` is set, else idle. With one loop enabled, its turn does not end. ``THR_PASSES``
  and ``LMS_VISITS`` are read at each boundary, as ``CTRL`` is.
- ``cnt_enable`` is high during threshold turns (clear pass included) and ``lms_enable`` during
  LMS turns. At every tile port both change at edge 2 of the first visit of the new turn, two
  register stages after the boundary.

Because a loop start waits for a boundary and ``CTRL`` resets to 0, ``cnt_enable`` never rises
before S2 holds captured data after a reset.

Visit schedule
~~~~~~~~~~~~~~

Offsets are cycles of the visit of tile *t*:

.. list-table::
   :header-rows: 1

   * - offset
     - action
   * - 3 + j, j = 0 to 15
     - read of counter *j* executes at the tile (no clear)
   * - 6 to 21
     - responses return; the engine forms the cumulative count F(i) = cnt(0) + ... + cnt(i)
       and compares it with ``TARGET[i]`` as it stands at offset 6 + i
   * - 26 + i, i = 0 to 14
     - code *i* of tile *t* loads into the DAC bank (not in a clear pass); ``dac_code`` shows it
       from this cycle
   * - 45 + S
     - clear all executes at the tile: every counter holds the hits of that cycle
   * - 49 + S
     - last cycle of the visit

So every counting window, the first after a clear pass included, runs from the clear in one
pass to the read in the next, and has the same length. The clear keeps the hits of the capture
driven in cycle 43+S, and the last code appears on ``dac_code`` in cycle 40. If a capture driven
in cycle *k* uses the codes shown in cycle *k-D*, no hit of the new window is counted at an old
code when D <= S + 3.

Code update
~~~~~~~~~~~

The bisection round r counts passes, not visits: r is 0 after a core reset, rises by one at the
end of each pass that is not a clear pass, and stops at 6, where tracking begins. It survives
loop switches. For each code *i* of the visited tile, with its current code c and step
2^(5-r):

- bisection (r < 6): if F(i) < ``TARGET[i]`` the code is kept, else the step is subtracted; then,
  for r < 5, half the step is added. The result is limited to the code window. From the reset
  value 32 this is a six-bit successive approximation.
- tracking (r = 6): +1 if F(i) < ``TARGET[i]``, -1 if F(i) > ``TARGET[i]``, else unchanged,
  limited to the code window.

The code window is [0, 63] in releases 1.0 and 1.1. From release 1.2 it is [L, H], set by
``DAC_WINDOW``: chip test finds for each part the codes over which the comparator DAC is usable,
and the engine must never write a code outside them. A result below L is written as L and one
above H as H. Only the engine's codes are limited. A code written over AHB is kept as written,
and its next engine write brings it into the window, because that write limits whatever the
step gives. With ``DAC_WINDOW`` at its reset value [0, 63] the engine writes exactly the codes
of release 1.0.

Before they are written, the 15 proposed codes of the tile are made non-decreasing: code 0 is
written as proposed and code *i* as the larger of its proposal and the code written for *i-1*.
Without this rule two adjacent codes can cross, and because the bin only counts ones the
swapped comparators report the same counts, so the loop drives them further apart.

Limiting comes before this rule. Both proposals lie in [L, H], so the larger one does too, and
because limiting never reverses the order of two values the result equals limiting after the
rule.

In the engine the limit and the rule are one selection. The proposal p is compared with H, with
L and with the code w written for *i-1* side by side, and the code written is H if p > H, L if
p < L for code 0, p if it is code 0 or p > w, and w otherwise. A proposal below L after code 0
needs no test of its own, because w already lies in the window and so wins. The window thus
adds one comparison beside an existing one and one level of selection on the path from the DAC
bank's read data to the written code.

Access net
~~~~~~~~~~

Requests reach every tile through a pipelined broadcast: a request presented to the net in
cycle *o* reaches the tile ports in cycle *o+2*, executes at the tile in *o+3*, and its
response returns to the requester in cycle *o+6*. The engine has priority. An AHB request is
taken only in a cycle where the engine presents none and which is not among the last 8 of a
visit.

Decision bus and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile's S9 register drives 12 decision bits north. A top register in the middle of the row
(S10) and an output register at the east edge (S11) carry the 192 bits out. A capture registered
at S0 at edge *c* reaches ``dec_sym`` at edge *c+11*, three cycles inside the limit of 14.
``dec_valid`` rises with the first symbol captured after a core reset.

AHB slave and bridge
--------------------

``rxeq_ahb_slave`` answers ``ID`` and ``STATUS`` in ``hclk`` and carries every access from 0x100
up to the core domain through ``rxeq_cdc_bridge``. The bridge holds one request (address,
write flag, data) and one response (data, error) stable while a toggle announces each; the
toggles cross through ``rxeq_sync`` two-flop synchronisers. In the core domain
``rxeq_core_regs`` decodes the request, waits for the access net or the DAC bank where needed,
and returns the response.

``hresetn`` resets the slave's protocol state directly, so the first transfer after its release
is taken (AHB-Lite makes the release synchronous). Its assertion may come at any time, so the
launch into the core domain is built to survive a reset that only some flops see. The request
holding registers load only while no request is in flight and have no reset, and the request
toggle flips only if ``hresetn`` is high in that cycle. An ``hresetn`` that falls at any moment
therefore launches either a complete request or none, and in the next cycle the slave sees it
low and launches nothing.

The bridge is reset as one unit. Each side keeps an in-reset flag, set by its own reset and
cleared only once the other side has acknowledged it. The flag crosses to the other side
through a synchroniser, and that side echoes what it sees back through another. A side clears
its own toggle and last-seen flops when its flag is set and the echo has come back, or when it
sees the other side's flag. It compares toggles and takes requests or responses only while it
is up: its flag clear, no echo pending, and the other side's flag not seen. A side waits one more cycle after
this condition holds before it compares, because the other side clears its toggle on the same
edge as it drops its flag, and the two cross in separate synchronisers, so the cleared toggle
can arrive one edge after the flag. So a toggle cleared by a reset is never compared by a side
that is up, whatever the synchroniser delays. The request fields are registered in the core
domain when the request is seen, and the held request and response data cross unsynchronised,
qualified by the synchronised toggles.
The ``hclk`` side answers an access in flight with ERROR when it goes down, and answers any
core-domain access with ERROR while it is down.

Reset
-----

The reset of each domain is described with its timing in :doc:`interface`. A core reset
returns every core register to its reset value, the bisection round included, and stops both
loops (``CTRL`` is 0). The data pipeline has no reset and flushes in 11 cycles.

Clocks
------

``clk_core`` (903.3 ps) clocks the tiles and all top logic but the AHB slave and the hclk half of
the bridge. ``hclk`` (2.5 ns) is asynchronous to it. The only crossings are the bridge's
two-flop synchronisers (``rxeq_sync``) and the reset synchronisers. Every flip-flop is a scan
flop with a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
reset. Chains do not cross clock domains.
