Power
=====

Power comes from sign-off's own power check on each level's final netlist with its extracted
parasitics, at TT (0.7 V, 25 C), the corner that the IR-drop check uses. The activity is that of
the sustained workload, 96 symbols a cycle with the threshold loop and then the LMS loop
adapting. The top runs it as its bench run ``workload``. The tile runs ``sustained``, the ports
of tile 7 in the first 5,587 cycles of that workload from reset, through one threshold turn and
one LMS turn, which the vector generator takes from the top model. Every pin's activity came
from the simulation (100% annotated at both levels), clock pins included, and glitches are not
counted. The top counts each tile at its own run's power.

The tables below were written by ``make power-report`` (``flow/scripts/power_by_unit.py``) from
sign-off's instance tables. The tile's are from signoff-tile-10 on tile-route-5, the top's from
signoff-top-12 on top-route-10, the two sign-off runs of make-signoff-4 (the release's
``make signoff`` from a clean checkout), each on its level's layout after the ECO stage. The top's netlist is flat, so its logic cells with generated names belong to no unit by
name, while its registers, clock gates and named cells do.

.. list-table:: Levels at TT
   :header-rows: 1

   * - level
     - power
     - workload
     - static IR drop
   * - ``rxeq_tile``
     - 7.59 mW (internal 4.73, switching 2.81, leakage 0.056, clock 1.45)
     - 5,047 ns
     - 0.18% (1.29 mV), within the tile's 1%
   * - ``rxeq_top``
     - 133.76 mW, of which 121.50 mW in the 16 tiles and 12.26 mW in the top's cells
     - 11,743 ns
     - 0.74% (5.16 mV, on ``VSS``), within the top's 2%

.. list-table:: ``rxeq_tile`` by unit
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - ``u_ffe``
     - 20,324
     - 3.343
     - 44.0%
   * - clock tree
     - 164
     - 1.439
     - 19.0%
   * - ``u_capture``
     - 1,029
     - 0.629
     - 8.3%
   * - ``u_level_rf``
     - 3,615
     - 0.593
     - 7.8%
   * - ``u_lms``
     - 2,241
     - 0.514
     - 6.8%
   * - ``u_sample_pipe``
     - 373
     - 0.422
     - 5.6%
   * - ``u_slicer``
     - 1,147
     - 0.343
     - 4.5%
   * - timing repair buffers
     - 734
     - 0.150
     - 2.0%
   * - port buffers
     - 249
     - 0.084
     - 1.1%
   * - ``u_access_port``
     - 380
     - 0.075
     - 1.0%

.. list-table:: ``rxeq_top`` by unit
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - 16 tiles
     - 16
     - 121.497
     - 90.8%
   * - clock tree (trunk, taps and register trees)
     - 853
     - 4.645
     - 3.5%
   * - timing repair buffers
     - 6,697
     - 3.712
     - 2.8%
   * - ``u_decision_bus``
     - 389
     - 0.887
     - 0.7%
   * - ``u_core_regs``
     - 489
     - 0.677
     - 0.5%
   * - port buffers
     - 3,252
     - 0.654
     - 0.5%
   * - logic with generated names
     - 10,965
     - 0.416
     - 0.3%
   * - ``u_access_net``
     - 278
     - 0.397
     - 0.3%
   * - ``u_dac_bank``
     - 1,695
     - 0.373
     - 0.3%
   * - ``u_sequencer``, ``u_ahb_slave``, ``u_thresh_engine``, ``u_wrap_link``, ``u_reset_pipe``
     - 404
     - 0.504
     - 0.4%

The tile's power fell from 13.70 mW on the random ``basic`` run (signoff-tile-6) to 7.59 mW on
the workload's own ports, most of it in ``u_ffe`` (8.60 mW before, 3.34 mW now). The workload
drives thermometer codes of four PAM4 levels where ``basic`` drives random thermometer codes; we have not
traced the difference further. The top's total fell from 231.9 mW (signoff-top-2) to 133.8 mW
with it. The top's timing repair buffers take more power than any of its own units.

Against the earlier tables from signoff-top-finish-8c, two groups of the top changed: the
clock tree from 4.639 to 4.645 mW and the timing repair buffers from 6,676 to 6,697 cells at
the same 3.712 mW. We have not traced these differences. The total is 133.76 mW in both.

Not covered: glitch power (the simulation has no cell delays) and power at SS and FF.

113.4375 GBd grade
------------------

Sign-off's power check on the grade's final netlists, the same workload and corner, with
``clk_core`` at 846.2 ps: the tile's run takes 4,728 ns for the 5,587 cycles that took 5,047 ns
at 903.3 ps, and the top's 11,001 ns for 11,743 ns. Written by ``make power-report GRADE=113g``
from signoff-tile-113g-4 and signoff-top-113g-3 (make-signoff-7); 1.0's figures from
signoff-tile-11 and signoff-top-13 of the same build, equal to the tables above.

.. list-table:: Levels at TT
   :header-rows: 1

   * - level
     - 106.25 GBd
     - 113.4375 GBd
     - ratio
   * - ``rxeq_tile``
     - 7.59 mW (leakage 0.056)
     - 8.15 mW (internal 5.08, switching 3.00, leakage 0.071, clock 1.55)
     - 1.074
   * - ``rxeq_top``
     - 133.76 mW (tiles 121.50, top cells 12.26)
     - 143.51 mW (tiles 130.43, top cells 13.08)
     - 1.073

The period ratio is 1.0675; the rest is the swapped cells' leakage (tile 0.056 to 0.071 mW) and
their larger pin capacitance. The workload's energy is 1,571 nJ at 106.25 GBd and 1,579 nJ at
113.4375 GBd.

.. list-table:: ``rxeq_tile_113g`` by unit, against ``rxeq_tile``
   :header-rows: 1

   * - group
     - cells
     - mW (1.0)
     - mW (grade)
     - share
   * - ``u_ffe``
     - 20,324
     - 3.343
     - 3.593
     - 44.1%
   * - clock tree
     - 164
     - 1.439
     - 1.537
     - 18.9%
   * - ``u_capture``
     - 1,029
     - 0.629
     - 0.672
     - 8.2%
   * - ``u_level_rf``
     - 3,615
     - 0.593
     - 0.633
     - 7.8%
   * - ``u_lms``
     - 2,241
     - 0.514
     - 0.559
     - 6.9%
   * - ``u_sample_pipe``
     - 373
     - 0.422
     - 0.460
     - 5.6%
   * - ``u_slicer``
     - 1,147
     - 0.343
     - 0.368
     - 4.5%
   * - timing repair
     - 734
     - 0.150
     - 0.160
     - 2.0%
   * - port buffers
     - 249
     - 0.084
     - 0.090
     - 1.1%
   * - ``u_access_port``
     - 380
     - 0.075
     - 0.080
     - 1.0%
   * - tie cells
     - 2
     - 0.000
     - 0.000
     - 0.0%

.. list-table:: ``rxeq_top_113g`` by unit, against ``rxeq_top``
   :header-rows: 1

   * - group
     - cells
     - mW (1.0)
     - mW (grade)
     - share
   * - 16 tiles
     - 16
     - 121.497
     - 130.426
     - 90.9%
   * - clock tree
     - 853
     - 4.645
     - 4.954
     - 3.5%
   * - timing repair buffers
     - 6,697
     - 3.712
     - 3.963
     - 2.8%
   * - ``u_decision_bus``
     - 389
     - 0.887
     - 0.947
     - 0.7%
   * - ``u_core_regs``
     - 489
     - 0.677
     - 0.722
     - 0.5%
   * - port buffers
     - 3,252
     - 0.654
     - 0.698
     - 0.5%
   * - logic with generated names
     - 10,965
     - 0.416
     - 0.444
     - 0.3%
   * - ``u_access_net``
     - 278
     - 0.397
     - 0.424
     - 0.3%
   * - ``u_dac_bank``
     - 1,695
     - 0.373
     - 0.398
     - 0.3%
   * - ``u_sequencer``, ``u_ahb_slave``, ``u_thresh_engine``, ``u_wrap_link``, ``u_reset_pipe``
     - 404
     - 0.504
     - 0.535
     - 0.4%

Every group rises by 6.6 to 9.0% (``u_sample_pipe`` the most) with the clock. Not covered, as for 1.0: glitch power and power
at SS and FF.
