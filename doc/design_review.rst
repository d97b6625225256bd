Design review
=============

The plan was checked against the requirements by reviewers who had no part in writing it. They
worked concrete cases through it step by step and reported only faults they could show with a
failing case. Findings R1 to R8 come from that review, C1 to C4 from a second reading of the
plan, and C5 and C6 from the work on the specification and the bridge. Each fix now stands in
:doc:`spec`, :doc:`interface` or :doc:`floorplan`, named below by section. Any later change to the architecture is reviewed in the same way.

Bench runs are those listed under *Runs* in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 24 24

   * - case
     - failing case
     - severity
     - fix (section)
     - covered by
   * - R1
     - A core reset in the middle of an AHB write cleared the toggle flops of the core
       domain. With one parity the ``hclk`` side saw an acknowledge and finished the write as
       OKAY although it never landed, and with the other the core replayed the held request
       after the reset.
     - high
     - The bridge is reset as one unit and an access in flight gets ERROR (*AHB slave and
       bridge*, and *Resets* in the interface).
     - top ``reset_core`` and ``reset_ahb``
   * - R2
     - With ``hresetn`` passed through a synchroniser, a write in the first transfer after its
       release was sampled while the slave was still in reset, answered OKAY and lost.
       ``ahb_hreadyout`` could also stay low during reset.
     - high
     - ``hresetn`` resets the slave directly and is timed with the AHB budget, and
       ``ahb_hreadyout`` is high while it is low (*AHB slave and bridge*, and *Resets* and
       *Port timing* in the interface).
     - top ``reset_ahb`` for the first transfer; every top run checks that ``ahb_hreadyout``
       is high and ``ahb_hresp`` low once ``hresetn`` has been low for two ``hclk`` edges
   * - R3
     - The top's registers were clocked at the tile pins (330 ps) and the tile flops at 560 ps,
       which is 230 ps of skew against the limit of 100 ps. Every ``cmp_therm`` bit then failed
       hold by about 190 ps.
     - high
     - Every ``clk_core`` register is balanced to one arrival, with port registers near the
       mean and a small hold delay on ``cmp_therm`` (clock plan in :doc:`floorplan`).
     - ``make flat-clocks`` (the top with its 16 tiles as netlists), sign-off hold at the fast
       corner on ``cmp_therm`` (tile: +9.2 ps, run signoff-tile-2) and the sign-off port skew
       check (tile: 9.4 ps); the top's figures are in the run table
   * - R4
     - All counters were cleared together and then read in tile order, so the first window of
       tile *t* was about 24\ *t* cycles instead of about 384. Tiles 0 to 13 took the wrong first
       bisection step, which bisection never revisits.
     - high
     - A threshold turn starts with a clear pass, and counters count only during threshold
       turns (*Turns*).
     - top ``workload``
   * - R5
     - A visit cleared the counters before writing its codes, so about 25 cycles of each
       window were counted at the old codes. A true share of 0.05 against a target of 0.0625
       was measured as 0.079, and the code moved the wrong way.
     - medium
     - A visit reads, writes its codes, waits ``SETTLE`` cycles and then clears all counters
       (*Visit schedule*, and *Operations* in the interface).
     - top ``settle_short`` and ``settle_long``
   * - R6
     - An AHB read and clear during a threshold turn removed about 4% of a window and moved ten
       codes at once. An integrator write accepted while LMS was frozen could wait behind the
       engine and land in the same cycle as an LMS update.
     - medium
     - The tile refuses AHB clears and integrator writes while their loop runs, judged in the
       execution cycle, and the access net is empty at every visit boundary (*Access net*, and
       *Where AHB meets the loops* in the interface).
     - top ``ahb_rules``
   * - R7
     - Integrators, levels and settings sit behind clock gates that stay closed during reset.
       They came up unknown at power-up and kept their adapted values after a core reset.
     - medium
     - Every clock gate enable includes ``core_reset`` (*Level and density register file*).
     - four-state Icarus run (``tests/four_state``), top ``reset_core``, tile ``reset``
   * - R8
     - With carry-save products, S7 had to reduce 10 operands and add 19 bits in one cycle,
       about 1,070 ps at LVT against a period of 903 ps.
     - medium
     - S7 compresses to two operands, S8 adds and rounds, and S9 saturates and slices
       (*Data path*).
     - sign-off of the routed tile (run signoff-tile-2): setup +7.0 ps at SS; at placement
       (tile-place-1) the worst paths were the S6 multiplies, and S7 and S8 were not among them
   * - C1
     - The clear pass at a loop start had short visits that only cleared. The first window of
       every tile after it was shorter than a full pass, so its counts fell below their targets
       and the first step after each start went the wrong way.
     - high
     - The clear pass runs the full visit schedule without writing codes (*Visit schedule*).
     - top ``workload``
   * - C2
     - Two targets inside one code step let adjacent codes cross. Because the bin only counts
       ones, the swapped comparators give the same counts, and the loop drives the two codes
       further apart.
     - high
     - The proposed codes of a tile are made non-decreasing before they are written
       (*Code update*).
     - top ``close_targets``
   * - C3
     - A reset of one side cleared its bridge toggles while the other side was still comparing
       them. When the reset notice arrived a cycle late, that side took the change as a request
       or a response.
     - high
     - Each side keeps an in-reset flag that the other side echoes, and toggles are compared
       only while a side is up (*AHB slave and bridge*).
     - top ``reset_core`` and ``reset_ahb``, which deliver the toggle and the reset notice
       together, and the bridge test (``tests/bridge``), which runs each reset alone in
       mid-access at ten clock phases with a synchroniser that resolves a change one edge late
       at random. No proof has been made.
   * - C4
     - ``hresetn`` may fall at any moment of an ``hclk`` cycle while it is used directly as a
       synchronous reset. Some request flops could then see it and others not, and a partly
       reset request could be launched into the core domain.
     - medium
     - The request holding registers have no reset and load only while no request is in
       flight, and the request toggle flips only while ``hresetn`` is high (*AHB slave and
       bridge*).
     - None. An RTL simulation cannot show a reset that only some flops see.
   * - C5
     - A threshold turn could end at any visit boundary. Stopped mid-pass during bisection, the
       next turn applied the same round again to the tiles already visited (32, then 48, then
       63 or 32), which breaks the successive approximation.
     - medium
     - A threshold turn ends only at the end of a pass (*Turns*).
     - top ``stop_mid_pass``, which clears ``thr_run`` in the first bisection pass with the
       LMS loop off and in the second with it on, and ``ahb_rules``, which clears it in the
       clear pass with the LMS loop on
   * - C6
     - With the in-reset handshake alone, a side could clear its toggle on the same edge as it
       dropped its flag. The two cross in separate synchronisers, so the other side could see
       the flag drop first and take the stale toggle as a request or response.
     - high
     - A side waits one more cycle after it is up before it compares toggles (*AHB slave and
       bridge*).
     - the bridge test (``tests/bridge``): without the wait, 49 of its 70 runs fail with
       replayed requests and stale read data

Part of R3 was not upheld. It counted the ``dac_code`` and ``dec_sym`` output budgets from the
clock pin. They count from the mean register arrival instead, because the comparator capture
clock and the FEC decoder are balanced to the same divider output, so our clock insertion does
not consume them.

113.4375 GBd grade
------------------

The grade runs ``clk_core`` at 846.2 ps with the RTL, outline and pins of 106.25 GBd (see
*Speed grades* in :doc:`floorplan`). Findings G1 to G5 come from reading the requirements and
the released run records against the new period, before the grade was built. At 846.2 ps every released slack falls by 57.1 ps, while ports, the register file,
clock skew and shift still hold.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 24 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At the top, the largest items on paths into and out of a tile are the tile view's own
       arcs, which no top-level swap reaches. SLVT delay is 0.81 to 0.85 of LVT at SS, so a
       class at slack *s* at 106.25 GBd needs about (60.1 - *s*) / 0.17 ps of swappable delay.
       Deciding the method by cell or wire alone would misjudge such classes.
     - high
     - Each failing class gets its deficit against the swappable delay on its worst path,
       with view arcs, view setup, clock cells and SLVT cells counted as fixed, and a class
       short of it goes to a rebuild.
     - run grade-measure-1 (run record *113.4375 GBd grade*, *First measure*): every class of both
       levels closes by swaps but one top path, ``lms_enable`` into ``u_tile_7``, whose only
       swappable cell was its scan flop
   * - G2
     - The project's own checks fixed 903.3 ps: the register-file report would have handed
       over +136.1 ps where 846.2 ps gives about +79 ps, flat timing would have passed 57.1 ps
       loose while both sign-offs failed, and the bridge test never ran at the grade's clock
       ratio.
     - high
     - One period setting (``CORE_PERIOD_PS``) that both SDCs and their bounds read, passed by
       sign-off's modes, the Makefile and every check. Flat timing fails when its period
       differs from the sign-off reports' or its slack from the worse level's by more than
       6 ps, and the bridge test runs at both ratios.
     - ``make flat-timing``, ``make targets`` and the bridge test at both grades, each with
       the bad inputs they must refuse (run record *The project's own checks*)
   * - G3
     - The swap round stopped at 200 swaps without a message, stepped one flavour a swap and
       did not count the SLVT share, while the tile's worst class alone needed about 290 swaps
       and the tile's ECO stage rerouted.
     - medium
     - The cap is a setting and a stop is printed, a swap past 28% SLVT is refused, the share
       is printed with each swap, a swap may take any faster flavour, and the grade's ECO is
       metal-free at both levels.
     - the grade's ECO runs in the run record *113.4375 GBd grade* (swaps and SLVT share of each
       round): tile 872 swaps, SLVT 9.87%; top 25, 0.56%; no wire changed, sign-off's
       ``frozen`` check passes on every metal and via layer
   * - G4
     - Stages rerun on the content of whole files, so making the period a parameter reruns
       release 1.0 and could move its layouts.
     - medium
     - The parameterization landed in one commit, and 1.0 was rebuilt once from an empty
       build folder.
     - run make-signoff-6 (run record *113.4375 GBd grade*, *Release 1.0 after
       the speed-grade parameter*): final netlist and DEF of tile, top and top ECO equal byte
       for byte to the release build's; make-signoff-7 signed 1.0 off again from an empty
       build folder with the release's figures
   * - G5
     - Hold after faster cells was judged where a tile's hold cannot be seen. The top's tile
       views read hold up to 19.5 ps better than flat, and a swapped scan flop arrives 4.4 to
       5.7 ps earlier at FF against margins of +4.5 ps (tile) and +6.6 ps (flat).
     - medium
     - Every swap of the grade keeps 20 ps of hold at both corners on every path through the
       swapped cell with a tile at one end, and 10 ps on the others, where the path had it, and
       no less than before where it did not. Flat timing judges hold at FF after the rounds.
     - ``make flat-timing GRADE=113g`` in make-signoff-7: FLAT TIMING PASS, hold at FF +6.6 ps flat against +4.0 ps (tile) and +4.9 ps (top), setup +5.1 ps (run record *113.4375 GBd
       grade*)

ECO 1: DAC code window
----------------------

ECO 1 adds ``DAC_WINDOW`` to the released tops (see *DAC code window (release 1.2)* in
:doc:`integration` and *ECO 1 (release 1.2)* in :doc:`floorplan`). Findings E1 to E5 come from
working cases through the ECO's plan against the released run records before the ECO was
written. Where a cover below is still open, the run record *ECO 1* says how far it got.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 24 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - 1.0's routed ECO round on the top took a whole-die first pass of 47 minutes, reached 302
       markers and was abandoned (DRT-1231 on ``u_dac_bank.dac_code[184]/SI``). The router also
       moves neighbours and clock wires, which ``[frozen]`` ``clock_tree`` does not compare.
     - high
     - Only the ECO's nets are routed, in a scratch session that holds every other wire as
       special wiring, and spliced back; every metal and via layer is frozen with the routed
       nets excepted by name; new cells stay out of the riser's column.
     - open. eco1-trial-5 and eco1-stage-1: 993 nets routed in 16 minutes, router 0
       violations, every held wire unchanged (the script's own check), and sign-off's
       ``frozen`` names only the excepted nets; the routes around the new cells are too long
       to close timing (run record *ECO 1*)
   * - E2
     - ``ahb_rules`` reads 0x11C and expects ERROR, so a register there fails the released bench.
     - medium
     - ``DAC_WINDOW`` at 0x120.
     - the nine released runs pass unchanged on the patched RTL; ``window_rules`` reads and
       writes 0x11C and gets ERROR
   * - E3
     - The engine's code path and the core registers' decode are the top's worst paths. Two
       comparisons and a select in series on the code path cost about 60 ps at SS, and a
       copied cone loses the released swap rounds.
     - medium
     - The limit sits in the engine, beside the non-decreasing rule (one comparison beside an
       existing one and one level of selection), and the window register's decode and refusal
       are judged when the request is taken, into one flag each. The plan's fully parallel
       form was kept as option A for the trial. The swap round runs after the copy.
     - open. Option B's new paths were measured at both grades (eco1-trial-5: setup -1,712 ps
       at 903.3 ps and -1,769 ps at 846.2 ps, dominated by wire length; eco1-trial-6 with the
       median placement: -325 ps and -382 ps), option A's were not
   * - E4
     - A limit after the DAC bank's write select would limit AHB codes too, no case wrote a code
       outside the window over AHB, and a reset of ``hclk`` alone was not tested with a window
       set.
     - medium
     - The limit is in the engine; bench cases for both.
     - ``window_codes`` (AHB codes 20 and 60 outside [42, 46] read back unchanged, then brought
       to 42 and 46) and ``window_resets`` (``hresetn`` alone with L = H = 20, read back once the
       bridge is up); a copy with AHB codes limited fails ``window_codes``
   * - E5
     - The ECO's own targets were measured by the project's scripts with an escape, so a round
       that adds 2,000 cells or leaves +0.5 ps would pass.
     - medium
     - ``[[goal]]`` entries on sign-off's figures in each ECO level's configuration: cells added
       at most 250, none moved, setup at least +6.6 ps (903.3 ps) and +3.5 ps (846.2 ps), hold at
       least +2.9 ps.
     - open. eco1-stage-1's partial sign-off gives the figures (cells_added 345, cells_moved 0,
       nets_rerouted 1,096); the misses stand in ``signoff/pending``, and no bound on
       nets_rerouted is set until a layout closes
