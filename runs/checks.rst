The project's own checks
========================

Each check that the project writes was run on the design and once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - bad input
     - result on the bad input
   * - ``tests/four_state/run.sh``
     - ``FOUR-STATE PASS`` (82 s)
     - the integrators' clock gate enable without ``core_reset`` (``rxeq_lms``)
     - ``FOUR-STATE unknown dec_sym at 63000`` and on, fails
   * - ``tests/bridge/run.sh``
     - ``bridge: 70 passed, 0 failed`` (34 s)
     - the bridge without its one-cycle wait after coming up
     - ``bridge: 21 passed, 49 failed``: replayed requests, stale read data, a request latency
       of 16.88 core cycles
   * - ``tests/sequencer/run.sh``
     - ``sequencer: 10 passed, 0 failed`` (15 s)
     - mutant 92 of the top's sign-off draw (bit 4 of ``lms_visits_done`` inverted in the hold
       branch of its saturation), applied with ``sed`` to a copy of ``rxeq_sequencer.sv`` and
       given as ``SEQUENCER``
     - ``sequencer: 5 passed, 5 failed``: ``visit 65541 offset 0: threshold turn expected,
       thr_active 0 lms_active 1``
   * - ``tests/flow_check/check_flow.py``
     - ``FLOW CHECK PASS: 0 failed`` on both placed levels
     - a copy of the tile configuration with ``MAX_ROUTING_LAYER = M6``
     - exit 1 on the routing-layer item
   * - ``flow/scripts/ci_check.tcl``
     - passes on the tile at global placement
     - a copy of the tile SDC with a misspelt port (``cnt_enabel``)
     - fails on a constraint that matches nothing and a missing input delay
   * - ``make scan-shift`` (``tests/scan_shift``)
     - every chain of the final netlists shifts through: the tile's 2, the top's 35 with the
       tiles' 32 through the 16 tiles (``scan shift: 4 passed, 0 failed``)
     - the tile netlist with one flop's SI tied low, and with one clock gate's SE tied low (both
       kept as runs of the target); by hand, SI swapped between two chains
     - each fails: no match and the SI driver named; X at ``scan_out`` after the flush;
       the chain start reported
   * - ``make targets`` (``tests/targets``)
     - channels, SLVT share and register-file slack pass; tile utilization fails (63.0%)
     - ten runs kept in the target: limits past the measured figure, 17 tiles expected, the tile
       database given as the top, a missing SPEF, a SPEF cut short, counter flops renamed
     - each is refused with its reason (``targets: 13 passed, 1 failed`` on the design)
   * - ``make flat-timing``, ``make flat-clocks`` (``tests/flat_timing``)
     - see ``flat_timing.txt``
     - missing netlist or SPEF, a sign-off report without slack, 15 tiles expected, a SPEF of
       the placed tile with the routed netlist, limits set past the figures
     - each exits 1 with its reason

The bad inputs of the first five were scratch copies of the files named, not kept in the
repository. Those of the last three are arguments or runs of their targets.
