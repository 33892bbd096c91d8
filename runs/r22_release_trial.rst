.. ==========================================================================
.. r22_release_trial.rst : trial build of the release 1.1 build inputs
.. ==========================================================================

==============================================
r22 Trial of the release build inputs
==============================================

r21 (``r21_release_1_1.rst``) left three misses that its release commit
did not list: setup at three statistics registers (-0.256 ns) and hold at
one scan hop (-0.003 ns) after the ECO's full route, and utilization at
54.78%. Two flow changes followed. db6071c narrows the core ring to two
8 um rings, 4 um apart and 2 um from the core, and the space between pads
and core from 40 to 27 um, so the core grows to 2828.6 x 1436.4 um
inside the same outline. ac705b5 runs the ECO's repair round a second
time on the first round's route and its own extraction. r22 built these
inputs with ``make gds NUM_CORES=12`` (19:15 to 20:08) and ``make signoff
NUM_CORES=12`` (20:09 to 22:25) in the project's checkout, from an empty
build folder. Its findings are the open items of the release commit
2175e56, whose build inputs are the same.

1 Floorplan
===========

The first floorplan stopped in the power grid check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1881.600um, 426.920um) - (1896.960um, 427.360um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The rows between two labeler macros were 15.36 um long and, with the
core moved, no TopMetal1 strap crossed them. ``flow/tapcell.tcl`` now cuts
row pieces shorter than 30 um. The floorplan then printed::

    Floorplan size: core height 1443.96 um held to 1436.40 um by the die area limit
    Floorplan size: cells 993758 um2 without 489754 um2 of buffers, macros 919551 um2
    Floorplan size: final cells 1242197 um2, core 2828.6 x 1436.4 um, die 3523.0 x 2131.9 um

A sign-off run of ``drc`` and ``ir`` on the flow's own database
(``-D variant=base``) passed both, so the ring's new clearance to the pads
is clean.

2 ECO rounds
============

.. list-table:: Setup and hold slack in func at the slow corner, ns
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - Flow database, before round 1
     - -1.25 (TNS -18.0)
     - 0.07
   * - Round 1, estimated before its route
     - -0.00
     - 0.20
   * - Round 1's route, extracted (round 2 before)
     - 0.07
     - 0.04
   * - Round 2, estimated before its route
     - 0.08
     - 0.18
   * - Sign-off
     - -0.066 (1 endpoint)
     - 0.169

Round 1 placed 157 hold delay cells, 75 long-wire buffers, 2 macro-output
buffers, 33 buffer sizes and 24 clock-pin buffers, and sized 56 cells.
Round 2 placed 26 hold delay cells, 9 long-wire buffers, 4 buffer sizes
and 2 clock-pin buffers, and sized 3 cells.

3 Sign-off
==========

The verdict is SIGNOFF OPEN::

    SIGNOFF OPEN doorway_pa (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.065799 ns (at least 0), u_core.u_labeler.state_q[0]$_DFF_PN0_/Q to u_core.u_labeler.u_pool.candidate_label[3]$_DFF_PN0_/D; 1 of 16575 endpoints miss, by 0.0658 ns in all
    fail hold/func/fast_1p32V_m40C: -0.011473 ns (at least 0), u_core.u_projection.left_end[7]$_DFFE_PN0P_/Q to u_core.u_accumulator.g_bank[0].u_lane.operand[7]$_DFF_PN0_/D; 1 of 16518 endpoints miss, by 0.01147 ns in all

The setup path ends in two size-1 gates on long wires::

     1   48.7974    0.7598    0.6841   10.0886 ^ _091533_/Y (sg13g2_o21ai_1)
     1   73.5729    0.7927    0.9973   11.0859 v _091765_/Y (sg13g2_a22oi_1)

Round 2 had left every path at +0.08 ns or more, so its full route moved
this one by 0.146 ns or more. The hold miss is of round 2's own making: a
clock-pin buffer for the typical corner's slew went in at the register's
clock pin after the hold analysis, and delays its capture clock by
0.19 ns at the fast corner::

     1    3.5554    0.0189    0.1933    1.5910 ^ eco2_clock_0_0/X (sg13g2_buf_16)

.. list-table:: Worst slack by mode and corner, ns (failing endpoints)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup func, bist
     - -0.066 (1)
     - 3.062
     - 3.774
   * - hold func, bist
     - 0.169
     - 0.051
     - -0.011 (1)
   * - setup shift, capture
     - 4.383
     - 5.904
     - 6.735
   * - hold shift, capture
     - 0.169
     - 0.051
     - -0.011 (1)
   * - recovery, removal
     - 0.580, 1.122 (func); 17.273, 1.069 (capture)
     - 3.453, 0.664; 21.492, 0.530
     - 5.013, 0.404; 23.816, 0.232

Every other group passed: DRC (no marker counted, the extra rules not
run), LVS, antennas, IR drop 0.60% at 100.8 mW, clocks (slew 128.5 ps),
electrical, crossings, coverage 99.54% and 98.35%, mutants 86.7% and 90%,
gatesim, utilization 53.12% and die 7,510,754 um2 in ``goals``.

4 Macro loops
=============

The flow column is the flow's database before the ECO with the ECO's
extraction scaled by 1.12, the ECO column the database of record with
the views' slow SPEF (``make loop-report``).

.. list-table:: Loop setup slack, ns
   :header-rows: 1

   * - Loop
     - r21 flow
     - r22 flow
     - r22 ECO
   * - ``u_area_bank``
     - 0.802
     - 0.986
     - 0.974
   * - ``g_bank[0]``
     - 1.235
     - 1.382
     - 1.417
   * - ``g_bank[1]``
     - 1.236
     - 1.270
     - 1.261
   * - ``g_bank[2]``
     - 1.308
     - 1.318
     - 1.299
   * - ``g_bank[3]``
     - 0.383
     - 0.072
     - 0.124
   * - ``g_bank[4]``
     - 0.353
     - 0.295
     - 0.386
   * - ``g_bank[5]``
     - 0.316
     - 0.235
     - 0.285
   * - ``u_eq_table``
     - 1.733
     - 1.273
     - 1.428

The middle row's banks lost margin with the wider core. In ``g_bank[3]``
the read data reaches the lane through a buf_2 on 221 fF (0.58 ns) and the
select drives 190 fF to the write data before a wire buffer (1.0 ns), so
the lane cells lie far from the bank's pins. These three loops are below
the 0.3 ns asked of the flow's database.

5 Own checks
============

Every own check passed, and each must-fail twin failed on its bad input:

* utilization 53.12% (1,238,787 um2 of cells and 919,551 um2 of macros
  over 4,063,058 um2 of core);
* ``clk`` register skew 0.809 ns at slow and 0.508 ns at fast (limit
  0.87 ns), SRAMs 1.09 to 1.29 ns ahead of the register mean at slow;
* BIST-run IR drop VDD 0.86%, VSS 1.16%;
* no routed signal wire above Metal5;
* chains of 822 to 823 registers, one lockup latch each; scan shift and
  capture simulation of the final netlist passed (543 s);
* BIST simulation clean and with a stuck bit in each of the 11 macros,
  each named, 10,282 cycles; reset check passed;
* views 13 of 13, with results arcs in every Liberty view.

6 Repairs tried on the trial's database
=======================================

After the trial, round 2 was run again on r22's round-1 route with
scratch scripts, each with 3 threads beside the release run, and judged by
sign-off's slack group alone (``--only slack`` on a copy of the
database).

.. list-table:: Round 2 variants on r22's round-1 route
   :header-rows: 1

   * - Variant
     - Setup estimate before the route
     - Route
     - Setup at sign-off (func, slow)
     - Hold at sign-off (fast)
   * - r22 (margins 0.1 and 0.05 ns)
     - 0.08
     - every signal net
     - -0.066
     - -0.011 (``operand[7]``)
   * - A: margins 0.3 and 0.1 ns
     - 0.14
     - the 596 nets that the round changed
     - 0.221
     - -0.026 (``operand[9]``)
   * - B: ef643bd and 493b86a, as the flow runs them
     - 0.14
     - the 604 nets that the round changed
     - 0.237
     - 0.063

The route of A kept every other wire, with no router violation after
the antenna repair, so the paths that the round had judged stayed where
they were. Its one hold miss is at ``operand[9]``, the register of the
round's second clock-pin buffer, the same cause as r22's. ef643bd gives
the data pins of such registers the buffer's delay as extra hold need
(on r22's round-2 inputs the plan puts 0.25 ns of delay cells at
``operand[7]/D``), and 493b86a makes A the flow's second round. B is those two commits'
round 2, run by their own scripts with hold analysed to 0.35 ns: 247
delay cells, 9 long-wire buffers, 4 buffer sizes and 2 clock-pin buffers,
and a route of 604 nets with no router violation. Every setup, hold,
recovery and removal item of the slack group passed (78 of 80 items; the
two others report that the pending rows found nothing to hold). A run of
A with a full route was stopped by a change to ``eco_route.tcl`` made
while it ran, and gave no figure. Neither commit was in the release run
r23; a trial and a release run of them are the next step.
