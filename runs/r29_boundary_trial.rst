.. ==========================================================================
.. r29_boundary_trial.rst : first full run of doorway_pa with boundary scan
.. ==========================================================================

=============================================
r29 Boundary-scan trial of the 12-direction chip
=============================================

r29 is the first full run of ``doorway_pa`` with the boundary-scan
register of release 1.3. ``make signoff NUM_CORES=9`` ran in a clean
checkout of 55b1ad1 into an empty build folder, from 23:02 until after
02:26, uninterrupted. At 23:27, during clock tree synthesis, the checkout
was moved to 70368a7, which changes only ``model/``, ``tests/cases/`` and
``doc/verification.rst`` (the frames run's bit-19 particle); the flow
reads none of them, and the sign-off's bench and mutants ran on 70368a7.
The derivative's trial r30 ran beside it at 4 threads.

1 Verdict
=========

The verdict is SIGNOFF FAIL::

    SIGNOFF FAIL doorway_pa (not signed off): 24 passed; failed: crossings, slack, electrical; open: routing

Every other group passed: bench (17 items), coverage, mutants (26 of 30,
18 of 20), gatesim 24 of 24, equivalence, constrained (40 of 40 in five
modes), clocks, sdc, exceptions, grid, IR drop, DRC and LVS. The four
misses follow.

.. list-table:: Misses of r29
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - crossings, unlisted in func and bist
     - 14 crossings from ``res_ready`` into ``u_output``
     - the SAMPLE entry named ``res_ready`` in its ``from``, which makes a
       pin asynchronous for the whole check
   * - crossings, SAMPLE entry
     - matches no crossing
     - the timed modes hold ``boundary_selected`` at 0, so no SAMPLE
       capture is live in any mode
   * - crossings, SPI synchronizer entry
     - boundary cells of the SPI pins judged as first stages in extest
     - the entry had no modes, and in extest the board drives these pins
       against ``tck``
   * - fanout, extest, every corner
     - ``eco_drive_98_0/X`` 41, ``eco_drive_33_0/X`` 40 (limit 8)
     - ``boundary_selected`` and the register's enables are constant in
       func, where the flow and the ECO repair, so nothing limited their
       fanout; the ECO's drive rule then moved their far loads behind one
       buffer each
   * - setup, func and bist, slow
     - -0.413 ns, 3 endpoints, -0.596 ns in all
     - ``u_labeler.state_q[0]`` to ``u_pool.candidate_label[1]``: a
       ``sg13g2_nand3_1`` drives 99 fF (1.12 ns) and a ``sg13g2_a221oi_1``
       55 fF (1.11 ns); the second ECO round buffers gates only from
       100 fF and read the path at +0.16 ns after sizing
   * - setup, extest, slow and typical
     - -2.017 ns and -0.403 ns at ``u_bsr_scan_en``
     - the ECO's delay chain on ``scan_en`` took every load of the pad's
       net, the boundary tap too (``scan_en_hold_0``); at the tree stage
       the tap was on the pad net and extest had 0.94 ns at the fast
       corner

2 Slack
=======

Worst slack in ns from sign-off, with extracted parasitics.

.. list-table:: Worst slack of r29
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - -0.413
     - 3.145
     - 3.819
     - 0.311
     - 0.179
     - 0.099
   * - shift, capture
     - 4.258
     - 5.822
     - 6.695
     - 0.311
     - 0.179
     - 0.099
   * - extest
     - -2.017
     - -0.403
     - 0.465
     - 0.319
     - 0.182
     - 0.102

The loops of the accumulator and labeler at the slow corner (area bank
last but one, ``eq_table`` last) read as below, on the flow's routed
database with the ECO's first extraction (``make loop-report-flow``), and
on the database of record with sign-off's slow SPEF
(``flow/report_loops.tcl``).

.. list-table:: Loop slack of r29 in ns
   :header-rows: 1

   * - Database
     - ``g_bank[0..5]``
     - area bank
     - ``eq_table``
   * - flow, before the ECO
     - 1.290, 1.319, 1.311, 0.321, 0.684, 0.336
     - 1.029
     - 1.648
   * - database of record
     - 1.272, 1.252, 1.351, 0.293, 0.629, 0.373
     - 1.014
     - 1.561

Every loop has 0.3 ns or more on the flow's database before the ECO, which
r25 missed on ``g_bank[3..5]`` (0.072, 0.295, 0.235 ns). The boundary cells
stand at the pads and the loops' placement moved with the rest.

3 Ports
=======

The camera and results ports were timed in func with the sign-off's
extracted parasitics of each run and each run's own ``func.sdc``
(OpenSTA, propagated clocks, the worst path from or to each port). The
figures are the worst over the ports of each group, setup at the slow
corner and hold at the fast corner.

.. list-table:: Port slack in ns against the released chips
   :header-rows: 1

   * - Ports
     - r25 (1.1, 12 directions)
     - r28 (1.2, 16 directions)
     - r29
   * - ``pix_data``, ``pix_lval``, ``pix_fval``, setup
     - 1.811
     - 1.511
     - 1.969
   * - the same, hold
     - 0.105
     - 0.115
     - 0.102
   * - ``res_ready``, setup
     - 0.638
     - 0.777
     - 0.142
   * - ``res_data``, ``res_valid``, setup
     - 6.000
     - 5.814
     - 6.194
   * - the same, hold
     - 0.132
     - 0.145
     - 0.122

The camera inputs keep their functional path and their slack. Each result
output gains the boundary multiplexer, and so does the forwarded
``res_clk``, whose edge at its pin starts ``res_ready``'s 7.5 ns budget:
in a run of the same flow to the tree stage that clock reached its pin
0.86 ns later than in r25, and ``res_ready`` lost about 0.5 ns of setup.

4 Other figures
===============

.. list-table:: Figures of r29
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization (own check)
     - 53.78%: 1,265,698 um2 of cells and 919,551 um2 of macros over
       4,063,058 um2 of core, in the released outline
   * - Die
     - 3523.00 x 2131.92 um, 7,510,754 um2
   * - Cells
     - 48,277 logic cells
   * - Boundary-scan register
     - 40 cells, 61 registers (40 capture stages, 21 update stages), on
       the ``tck`` tree
   * - Scan
     - 10 chains of 822 to 823 flops
   * - BIST
     - 10,280 cycles on the bench
   * - Workload IR drop
     - 0.59% at 101.3 mW
   * - Clock slew
     - 129.7 ps

5 Own checks
============

Every own check passed on the database of record but one twin: the views
read back in all five modes (14 of 14), the boundary order and clocks,
the BSDL check, the boundary-scan simulation of the final netlist (20
checks, 17 s), scan shift and capture, the BIST with each of the 11 stuck
macros named (10,282 cycles), the four-state reset check, the chains (822
to 823 flops), utilization, clock skew (0.669 ns slow, 0.398 ns fast),
the BIST-run IR drop (VDD 0.86%, VSS 1.24% at 142.2 mW, 1.25 times the
run's power) and the signal layers. ``make signoff`` exited 2 because
``reset-check-fails`` could not make its bad input: its script traced
``res_valid``'s pad through repeaters only and stopped at the boundary
multiplexer. The script now passes the multiplexer's functional input;
run by hand on r29's final netlist, the twin failed as it must
(``FAIL during rst_n 16 bad samples, first res_valid x``).

6 Fixes for the next run
========================

5d4c593 holds the fixes, which no run has yet tried: the SAMPLE crossing
entry is removed and its reason kept as a comment, the SPI synchronizer
entry leaves out extest, the extest hold steps run ``repair_design`` so
that the register's control nets are buffered to the fanout limit, the
ECO's ``scan_en`` delay chain leaves a load that feeds a boundary capture
stage on the pad's net, and the second ECO round buffers gates from 80 fF
in both chips. The ``a221oi_1`` on 55 fF is below that threshold and may
still need the ECO's attention.

7 Not run or not checked
========================

The ECO's analysis covers func, shift and capture only; extest is judged
by sign-off alone. The kit's extra DRC rules were not run, as in every
release run.
