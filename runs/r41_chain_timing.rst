.. ==========================================================================
.. r41_chain_timing.rst : runs of fc0432b for both chips
.. ==========================================================================

=============================================
r41 and r42, JTAG chain timing on both chips
=============================================

r41 (``make signoff NUM_CORES=7``) and r42 (``make signoff DIRECTIONS=16
NUM_CORES=8``) were started as the release runs of fc0432b: clean
clones beside the project's other folders into empty build folders, side
by side from 01:43. Section 1 says why they are not. fc0432b times the JTAG pins for a 20 MHz
board chain beside the tester, holds the ``clk`` and ``pix_clk`` trees at
0 behind their observe taps in ``extest``, and holds each boundary-scan
cell's gates beside its pad (``r37_chain_timing_stopped.rst``).

1 No verdict
============

Neither run has a verdict. The kernel's out-of-memory killer stopped
sign-off in both, r41's at 05:35 (a 14.4 GB process) and r42's at 05:41
(11.5 GB), and make went on with the own checks with sign-off's status
137. At that time an own ``signoff run --only exceptions`` on each
build folder, the loop reports and CI ran beside the two release runs on
the 47 GB machine, so the runs were not left to themselves, and their
figures stand as trial figures only.

Before the stop, r41 had printed 28 groups and r42 23. Not run: DRC and
LVS in both, and routing, macros, rtl, IR drop and mutants in r42.

.. list-table:: Groups printed before the stop
   :header-rows: 1

   * - Run
     - Passed
     - Failed or open
   * - r41
     - lock, design, size, structure, equiv, crossings 19 of 19, bench,
       placement, grid, antenna, coverage, parasitics, electrical 46 of
       46, slack 93 of 93, corners, gatesim, clocks, constrained, sdc,
       power, macros, rtl, IR, mutants
     - exceptions; routing open on the top-layer 'tool:' row
   * - r42
     - lock, design, size, structure, placement, bench, antenna, equiv,
       crossings, coverage, grid, parasitics, gatesim, slack 93 of 93,
       corners, power, constrained, clocks, sdc
     - exceptions; electrical 41 of 46

Both chips failed one exceptions item::

    fail reasons: 2 of 47 exceptions have no reason (a comment of three
    words or more right above or after it, or -comment): set_case_analysis
    at flow/constraints/extest.sdc:49, set_case_analysis at
    flow/constraints/extest.sdc:50

The reason of the two case analyses stood above the procedure that finds
their pins, not on the lines above them. 1d0cb4d gives each its own
comment line and changes no constraint. ``signoff run --only exceptions``
from clones of 1d0cb4d on r41's and r42's build folders passed, 3 of 3
items, on both chips.

The derivative also failed capacitance at the slow corner, in every mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    hold14183/X 303.6 fF (at most 300)

``hold14183`` is a ``dlygate4sd3_1`` of the tree's hold repair at (1508.6,
1466.6) um, between ``u_core.u_projection.op_pmax[53]`` at (977.8,
1164.2) um and its one load, ``g_bank[1].u_lane.operand[53]``, at
(2020.8, 1803.1) um. The ECO's long-wire pass skips buffer, inverter and
delay-cell drivers, and its sizing pass takes ``buf_1`` to ``buf_4``
alone, so no pass looked at it. The miss stands in ``signoff/pending``
with its figure until the ECO covers delay cells on long wires.

2 Slack
=======

.. list-table:: Worst slack in ns, sign-off on extracted parasitics, slow / typical / fast
   :header-rows: 1

   * - Mode
     - r41 setup
     - r41 hold
     - r42 setup
     - r42 hold
   * - func, bist
     - 0.278 / 3.080 / 3.782
     - 0.300 / 0.173 / 0.082
     - 0.104 / 3.065 / 3.765
     - 0.311 / 0.176 / 0.091
   * - shift, capture
     - 2.514 / 4.360 / 5.356
     - 0.300 / 0.173 / 0.082
     - 2.954 / 4.578 / 5.479
     - 0.291 / 0.174 / 0.093
   * - extest
     - 1.506 / 1.590 / 1.675
     - 0.335 / 0.186 / 0.101
     - 2.073 / 1.940 / 1.911
     - 0.338 / 0.194 / 0.112

Recovery and removal: 0.794 and 0.145 ns (r41), 1.174 and 0.053 ns (r42).
The worst func setup is the labeler's ``candidate_label[2]`` (r41) and
``line_overflow_pulse`` (r42) from ``state_q[2]``. The worst test-mode
setup is now a JTAG input against the chain's 8 ns.

3 JTAG and observe paths
========================

.. list-table:: JTAG pins and observe cells, worst slack in ns over the five modes
   :header-rows: 1

   * - Path
     - Bound
     - r41 slow / fast
     - r42 slow / fast
   * - ``tdo`` setup
     - valid 15 ns after the falling edge
     - 5.696 / 10.399
     - 5.179 / 10.204
   * - ``tdo`` hold
     - not before the falling edge (tester)
     - 5.958 / 2.861
     - 6.344 / 3.020
   * - ``tms`` setup
     - 8 ns before the rising edge
     - 2.514 / 5.356
     - 2.996 / 5.594
   * - ``tdi`` setup
     - 8 ns before the rising edge
     - 3.180 / 5.679
     - 2.954 / 5.479
   * - ``clk`` observe cell, extest
     - 45% budget from the falling edge
     - 1.506 / 1.675
     - 2.073 / 1.911
   * - ``pix_clk`` observe cell, extest
     - 45% budget from the falling edge
     - 2.108 / 1.883
     - 2.208 / 1.933

With 0.25 ns of setup uncertainty in the slack, ``tdo`` takes 9.05 ns
(r41) and 9.57 ns (r42) from the ``tck`` pin's falling edge at the slow
corner. Sign-off's path data lists each endpoint's worst path alone, and
the hold of ``tms`` and ``tdi`` is not the worst at any endpoint, so it
was not read here; the hold check of every endpoint passed.

4 Ports
=======

Worst slack in func (setup at the slow corner, hold at the fast one):
camera inputs 1.846 / 0.104 ns (r41) and 1.831 / 0.111 ns (r42);
``res_ready`` 0.895 and 0.442 ns; results outputs 6.276 / 0.116 and
6.598 / 0.091 ns (r25: 1.811 / 0.105, 0.638, 6.000 / 0.132; r28: 1.511 /
0.115, 0.777, 5.814 / 0.145).

5 Not run or not checked
========================

DRC and LVS did not run on either database; a separate ``signoff run
--only drc,lvs`` on r41's had not finished when these records were
written. The own checks ran after the stop and were still in the
final-netlist simulations at that time: the chain checks (822 to 823 and
950 to 951 flops, 61 boundary-scan registers) had passed and their twins
had failed, and no other result is recorded here. The loop report of the
flow's database before the ECO was not read.
