.. ==========================================================================
.. r24_eco_trial.rst : trial build of ef643bd and 493b86a
.. ==========================================================================

==============================================
r24 Trial of the second ECO round's fixes
==============================================

The release run r23 (``r23_release_1_1.rst``) left one setup endpoint
(-0.066 ns) and one hold endpoint (-0.011 ns), both made by the ECO's
second round. ef643bd gives the data pins of a register that gets a
clock-pin buffer that buffer's delay as extra hold need, and analyses hold
to 0.35 ns; 493b86a has round 2 repair to 0.3 ns of setup and 0.1 ns of
hold, and route only the nets that it changed. r24 built these inputs
with ``make signoff NUM_CORES=12`` in a checkout of 6d67ad6 (the build
inputs of 493b86a), from 01:39 to 03:31. Its build folder was a copy of
r23's with every ECO result, view, sign-off and own-check folder deleted:
the flow's stages before the ECO were taken over from r23, because no
input of theirs changed between 2175e56 and 6d67ad6, and every ECO stage
ran again from the base database's extraction. Its findings are the
open-item list of the release commit 1b69811, whose build inputs are the
same.

1 ECO rounds
============

.. list-table:: Setup and hold slack in func at the slow corner, ns
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - Flow database, before round 1
     - -1.25
     - 0.07
   * - Round 1, estimated before its route
     - -0.00
     - 0.20
   * - Round 1's route, extracted (round 2 before)
     - -0.07
     - 0.16
   * - Round 2, estimated before its route
     - 0.17
     - 0.25
   * - Sign-off
     - 0.249
     - 0.250

Round 1 placed delay cells at 187 hold pins, 74 long-wire buffers, 2
macro-output buffers, 33 buffer sizes and 24 clock-pin buffers, and sized
56 cells (400 cells new or resized, 765 nets changed). Round 2 placed
delay cells at 198 hold pins, 7 long-wire buffers, 5 buffer sizes and 2
clock-pin buffers, and sized 29 cells (243 cells, 520 nets). Its route
took only those 520 nets, with no router violation and no antenna
violation. Round 1 places more hold cells than in r22 (157), because it
now analyses hold to 0.35 ns.

2 Sign-off
==========

Sign-off ran on the checkout's list, which still held r23's two slack
rows, so the verdict was::

    SIGNOFF FAIL doorway_pa (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    fail pending/setup/*: nothing fails under the pending row doorway_pa:slack:setup/*: remove the row
    fail pending/hold/*: nothing fails under the pending row doorway_pa:slack:hold/*: remove the row

Those two are the only failed items of the slack group (78 of 80 passed):
every setup, hold, recovery and removal item met. The routing group was
open on its top-layer 'tool:' row alone, tried again here with the same
result. The release commit 1b69811 removes the two rows.

.. list-table:: Worst slack by mode and corner, ns
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup func, bist
     - 0.249
     - 3.068
     - 3.776
   * - hold func, bist
     - 0.250
     - 0.172
     - 0.093
   * - setup shift, capture
     - 4.370
     - 5.896
     - 6.737
   * - hold shift, capture
     - 0.250
     - 0.172
     - 0.093
   * - recovery, removal
     - 0.599, 1.132 (func); 17.368, 1.029 (capture)
     - 3.464, 0.670; 21.535, 0.506
     - 5.019, 0.409; 23.830, 0.218

The worst setup path is still the labeler's, now from
``member_label_q[0]`` to ``u_pool.candidate_label[3]`` at 0.249 ns; the
worst hold path at fast runs from ``g_bank[5]`` ``record[58]`` to the
results register ``u_output.record[378]`` at 0.093 ns. Every other group
passed: DRC (no marker counted, the extra rules not run), LVS, antennas,
IR drop 0.60% at 100.8 mW, clocks (slew 138.3 ps), electrical,
crossings, coverage, mutants, gatesim, utilization 53.20% and die
7,510,754 um2 in ``goals``.

3 Macro loops
=============

The loops were timed from each macro's clock pin to its own write data
at the slow corner on the ECO's database with the views' slow SPEF
(``make loop-report``). The flow database before the ECO is r23's, so
its loops are r23's flow column.

.. list-table:: Loop setup slack, ns
   :header-rows: 1

   * - Loop
     - r23 flow (= r24)
     - r23 after ECO
     - r24 after ECO
   * - ``u_area_bank``
     - 0.986
     - 0.974
     - 0.990
   * - ``g_bank[0]``
     - 1.382
     - 1.417
     - 1.325
   * - ``g_bank[1]``
     - 1.270
     - 1.261
     - 1.243
   * - ``g_bank[2]``
     - 1.318
     - 1.299
     - 1.316
   * - ``g_bank[3]``
     - 0.072
     - 0.124
     - 0.271
   * - ``g_bank[4]``
     - 0.295
     - 0.386
     - 0.422
   * - ``g_bank[5]``
     - 0.235
     - 0.285
     - 0.348
   * - ``u_eq_table``
     - 1.273
     - 1.428
     - 1.317

Round 2's margin of 0.3 ns lifts ``g_bank[3]`` from 0.124 to 0.271 ns
after the ECO. On the flow's database before the ECO, ``g_bank[3]``,
``[4]`` and ``[5]`` stay below 0.3 ns; the ECO, not the flow, gives them
their margin.

4 Own checks
============

Every own check passed, and each must-fail twin failed on its bad input:

* utilization 53.20% (1,241,899 um2 of cells and 919,551 um2 of macros
  over 4,063,058 um2 of core);
* ``clk`` register skew 0.820 ns at slow and 0.517 ns at fast (limit
  0.87 ns), SRAMs 1.09 to 1.30 ns ahead of the register mean at slow;
* BIST-run IR drop VDD 0.86%, VSS 1.14% at 144.16 mW (1.25 times
  115.33 mW);
* 64,193 routed signal nets, none above Metal5;
* chains of 822 to 823 registers, one lockup latch each; scan shift and
  capture simulation of the final netlist passed (456 s);
* BIST simulation clean and with a stuck bit in each of the 11 macros,
  each named, 10,282 cycles; reset check passed (26 s);
* pinout and chain map traced, views 13 of 13 with results arcs in every
  Liberty view.

``make signoff`` exited 2, because sign-off's verdict was FAIL on the two
stale rows; the own checks' status was 0.
