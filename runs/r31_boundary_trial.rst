.. ==========================================================================
.. r31_boundary_trial.rst : second boundary-scan trial of doorway_pa
.. ==========================================================================

=============================================
r31 Second boundary-scan trial of the 12-direction chip
=============================================

r31 is the trial of the fixes that r29 called for (5d4c593) in
``doorway_pa``. ``make signoff NUM_CORES=8`` started at 03:12:10 in a
clean checkout of ea4a55c, into an empty build folder, beside the
derivative's trial r32 at 7 threads. Its second ECO round stopped twice,
and each time the round's script was replaced in the checkout by the
fixed one and ``make signoff`` was started again in the same build folder
(section 1). Sign-off then missed setup by 0.0003 ns at one endpoint, and
the run was stopped at 06:20 during DRC, LVS and the mutants. Its flow
stages and first ECO round were taken up by r33
(``r33_eco_trial.rst``).

1 Course of the run
===================

.. list-table:: Events of r31
   :header-rows: 1

   * - Time
     - Event
   * - 03:12 to 04:24
     - synthesis to the flow's GDS, at ea4a55c
   * - 04:24 to 05:02
     - first ECO round and its route; the round read -1.60 ns before it
       and +0.10 ns after it (func, slow corner, its own extraction)
   * - 05:02
     - the second round stopped on ``ODB-0370``: its drive rule, which
       takes gates from 80 fF, tried to move the results bus's hold delay
       at ``res_valid``'s pad (``bus_hold_u_pad_res_valid``, a held cell)
       behind a new buffer
   * - 05:06
     - ``flow/eco_timing.tcl`` of 29f2f35 (loads on held cells and pads
       stay on their net) copied into the checkout; the first round's
       results were given later dates so that ``make`` kept them, and
       ``make signoff NUM_CORES=8`` started again
   * - 05:30
     - the second round stopped on ``ODB-0370`` again: its hold rule put a
       delay in front of the same cell's input, the first pin of the
       ``res_valid`` path that had setup slack for it (hold 0.090 ns at the
       fast corner in the round's analysis, against its 0.1 ns margin)
   * - 05:32
     - ``flow/eco_timing.tcl`` of 1314fc1 (a hold delay goes on the first
       pin not on a held cell) copied in, and ``make signoff`` started
       again the same way
   * - 05:37 to 06:19
     - second round (-0.17 ns before, +0.19 ns after, 97 hold pins, 15
       long wires, 4 buffers), its route, views and sign-off
   * - 06:20
     - stopped, with slack failed and DRC, LVS and mutants still running

Neither fix changes what the first round does: a first round that had
planned a load or a delay on a held cell would have stopped the same way,
and it ran to its end.

2 Sign-off
==========

Every group that finished passed except slack: design, size, structure,
antenna, equivalence, placement, bench (17 items), crossings (19 of 19),
grid, parasitics, electrical (46 of 46), corners, coverage, gatesim (24 of
24), power, clocks, constrained (40 of 40), sdc (54 of 54), exceptions,
macros, IR drop and RTL; routing was open on its top-layer row. The
crossing, fanout and extest misses of r29 are gone.

Slack missed in func and bist at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.000277 ns (at least 0),
    u_core.u_labeler.state_q[1]$_DFF_PN0_/Q to
    u_core.u_labeler.u_pool.candidate_label[1]$_DFF_PN0_/D;
    1 of 16634 endpoints miss, by 0.000277 ns in all

It is the endpoint of r29's miss (-0.413 ns). The nand3_1 that drove
99 fF in r29 is now a 55 fF load (0.64 ns), and an ``sg13g2_a221oi_1``,
which has no larger size, drives 65 fF with a delay of 1.24 ns and a slew
of 1.32 ns; a ``nor3_2`` into 72 fF adds 0.63 ns. The second round
repaired the path by sizing cells and swapping pins, then read it and the
whole chip at +0.19 ns; after those edits it times the changed nets
without their extraction (``EST-0027``, wire load models), and its rule
for a buffer beside a gate started at 80 fF, above all three loads.

.. list-table:: Worst slack of r31 in ns (sign-off, extracted)
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - -0.000
     - 3.124
     - 3.818
     - 0.248
     - 0.154
     - 0.099
   * - shift, capture
     - 4.099
     - 5.713
     - 6.646
     - 0.248
     - 0.154
     - 0.098
   * - extest
     - 0.923
     - 1.244
     - 1.472
     - 0.321
     - 0.185
     - 0.106

3 Change
========

500c422 lets the 12-direction chip's second round take gates from 50 fF
(``ECO_DRIVE_PF_2``); the derivative keeps 80 fF, with which release 1.2
(r28) and the trial r32 gave SIGNOFF OPEN with the top-layer row alone.
r33 ran that round again on r31's database.

4 Not run or not checked
========================

DRC, LVS and the mutants had not finished at the stop, and no own check
ran on r31's database; r33 ran them all on its own. The kit's extra DRC
rules were not run, as in every release run.
