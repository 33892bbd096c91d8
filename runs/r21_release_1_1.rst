.. ==========================================================================
.. r21_release_1_1.rst : release run of doorway-pa 1.1
.. ==========================================================================

==============================================
r21 Release run
==============================================

The release run built the chip with ``make signoff NUM_CORES=10`` in a
clean checkout of 42f2203, into an empty build folder, in one
uninterrupted run from 15:36 to 18:10: synthesis to the base database,
the ECO, the views, the whole sign-off and the project's own checks.
Nothing in the checkout changed while it ran. CI (``.ci/run`` with an
empty HOME) passed on a clean clone of the same commit in 11 minutes.
42f2203 holds the lanes of 350b40a, the flow changes of d04af0a and the
bench case of ebd3231. Its open-item list named only the top-layer row:
r20 (``r20_lane_trial.rst``) was the trial of an earlier version of the
RTL, and no trial of 42f2203's build inputs ran before it.

1 Flow and ECO
==============

Synthesis gave 993,758 um2 of cells without its buffers. The floorplan
held the core to 1406.16 um, the rows that fit the outline of at most
7,518,000 um2, where 53% would have asked for 1409.94 um::

    Floorplan size: core height 1409.94 um held to 1406.16 um by the die area limit
    Floorplan size: final cells 1172634 um2, core 2802.7 x 1406.2 um, die 3523.0 x 2131.9 um

On the flow's database, extracted and scaled as sign-off scales it, every
accumulator loop had 0.3 ns or more before the ECO. The ECO planned one
macro output and 69 long wires::

    eco_timing: func at slow, before
    worst slack max -0.62
    tns max -9.43
    eco_timing: 180 hold pins, 69 long wires, 1 macro outputs, 34 buffers, 15 clock pins
    eco_timing: func at slow, after on estimated parasitics for changed nets
    worst slack max 0.06

2 Sign-off
==========

The verdict is SIGNOFF FAIL, and ``make signoff`` exited 2::

    SIGNOFF FAIL doorway_pa (not signed off): 27 passed; failed: slack; open: routing
    fail setup/func/slow_1p08V_125C: -0.25616 ns, capture_projection[272] to extent[143]; 3 of 16574 endpoints miss, by 0.3377 ns in all
    fail hold/func/fast_1p32V_m40C: -0.003302 ns, g_bank[4].u_lane.record[21] to operand[20]/SCD; 1 of 16515 endpoints miss

The setup miss is in the statistics unit: its last gate, a nor2_1, drives
135 fF (1.40 ns) to the register after the ECO's new route, where the
estimate before routing left +0.06 ns. The hold miss is one scan hop at
the fast corner in every mode. Neither is in the release commit's list.
The top-layer item stood under its row. ``runs/signoff.csv`` is renewed
from this run (``--record``).

.. list-table:: Worst slack by mode and corner, ns (failing endpoints)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup func, bist
     - -0.256 (3), TNS -0.34
     - 2.925
     - 3.666
   * - hold func, bist
     - 0.203
     - 0.116
     - -0.003 (1)
   * - setup shift, capture
     - 4.418
     - 5.917
     - 6.744
   * - hold shift, capture
     - 0.181
     - 0.109
     - -0.003 (1)
   * - recovery, removal
     - 0.672, 1.429 (func); 19.675, 0.597 (capture)
     - 3.501, 0.813; 22.715, 0.307
     - 5.038, 0.441; 24.360, 0.145

3 Macro loops before and after
==============================

The loops were timed from each macro's clock pin to its own write data
at the slow corner. The flow columns are the base database before the
ECO with its extraction scaled by 1.12 (``flow/report_loops.tcl``); the
sign-off columns are OpenSTA on sign-off's database, SPEF and effective
SDC. r19 is release 1.0 (``r19_release_1_0.rst``).

.. list-table:: Loop setup slack, ns
   :header-rows: 1

   * - Loop
     - r19 flow
     - r21 flow
     - r19 sign-off
     - r21 sign-off
   * - ``u_area_bank``
     - -0.197
     - 0.802 (register side 0.230)
     - -0.149
     - 0.861
   * - ``g_bank[0]``
     - 0.531
     - 1.235
     - 0.663
     - 1.336
   * - ``g_bank[1]``
     - 0.821
     - 1.236
     - 0.906
     - 1.338
   * - ``g_bank[2]``
     - 0.800
     - 1.308
     - 0.972
     - 1.444
   * - ``g_bank[3]``
     - -0.203
     - 0.383
     - 0.156
     - 0.535
   * - ``g_bank[4]``
     - -0.303
     - 0.353
     - -0.054
     - 0.453
   * - ``g_bank[5]``
     - -0.179
     - 0.316
     - 0.138
     - 0.419
   * - ``u_eq_table``
     - 1.941
     - 1.733
     - 1.998
     - 1.600

The area lane's register side, from its increment and source registers
through the operand sum, has 0.230 ns on the flow's database, below the
0.3 ns asked of the loops. ``g_bank[3]``, ``[4]`` and ``[5]`` keep the
least margin, because their read data reaches the lane over longer wires.

4 Own checks
============

Every own check passed but utilization:

* utilization 54.78% (FAIL against 53% +/- 1 point), 1,239,409 um2 of
  cells and 919,551 um2 of macros over 3,941,073 um2 of core;
* ``clk`` register skew 0.840 ns slow and 0.516 ns fast, SRAMs 1.39 to
  1.45 ns ahead of the register mean at slow;
* BIST-run IR drop VDD 1.22%, VSS 1.16% at 143.98 mW;
* 64,082 routed signal nets, none above Metal5;
* chains of 822 to 823 registers with one lockup latch each; scan shift
  and capture simulation of the final netlist passed (358 s);
* BIST simulation clean and with a stuck bit in each of the 11 macros,
  each named, 10,282 cycles; reset check passed;
* views 13 of 13, with results arcs in every Liberty view
  (``clk`` to ``res_data`` 9.56 to 10.68 ns at slow, 3.80 to 4.39 ns at
  fast, 2 pF);
* each must-fail twin failed as required.

5 What stays open
=================

The setup and hold misses need one more repair round on the routed
database with its own extraction, sizing the statistics gate and putting
a delay cell on the scan hop; it was not run. Utilization needs either a
smaller repair growth or a die deeper than the frozen outline, which the
die goal forbids. The extra rules of the DRC deck were not run.
