.. ==========================================================================
.. r36_eco_trial.rst : the ECO of ab300df on r34's flow stages
.. ==========================================================================

=============================================
r36 ECO trial of the 12-direction chip
=============================================

r36 tries ab300df, which changes only the 12-direction chip's timing ECO
(``Makefile`` and ``flow/eco_timing.tcl``), on the flow stages of the
release run r34 (``r34_release_1_3.rst``). r34's checkout and build folder
were copied with their dates, the checkout was moved to ab300df, the
ECO's results from the first round's database on were removed, with the
views and the sign-off folder, and ``make signoff NUM_CORES=8`` ran the
first round onward, the views, the whole sign-off and every own check,
from 13:44:10, beside r35. The first round's six analysis sessions were
r34's: they read the flow's database, which ab300df does not change.

r36 is a trial, not a release run. With its build inputs equal to a
clean build of ab300df at eight threads up to the ECO (r34's), it is
what a release run of ab300df at eight threads should give, which only
that release run can show.

1 The change
============

In r34 the ECO's trunk chain of two ``dlygate4sd3_1`` on ``res_ready``
held the results record registers 0.018 ns short of setup, while only
``u_output.sent_toggle`` needed the second cell for hold in shift and
capture (section 2 of ``r34_release_1_3.rst``). In ab300df this chip's
trunk keeps one cell, and the first round's hold plan no longer skips
``res_ready``: it credits its paths with the trunk cell's least delay
(0.522 ns slow, 0.186 ns fast, from the plan's own table) and gives an
endpoint that needs more a delay on its own path. The derivative keeps
its two trunk cells and skips ``res_ready`` as before; its commands and
its plan are unchanged.

2 The rounds
============

The first round credited ``res_ready``'s paths as planned and put one
``dlygate4sd3_1`` at ``sent_toggle``'s D pin, its only new entry against
r34 (87 hold pins against 86; every other entry of the plan is r34's).
After its route the second round's analysis read the hold from
``res_ready`` at 0.154 ns (``sent_toggle``), 0.167 (``res_last``) and
0.170 (``res_data_q[8]``) at the fast corner, and 0.331 ns at the slow
one. The second round read -0.09 ns before its repair and +0.05 after, at
the labeler's ``candidate_label[1]``; it buffered 31 long wires and put
122 hold delays.

3 Verdict
=========

::

    SIGNOFF OPEN doorway_pa (not signed off): 27 passed; open: routing

Routing is open on the top-layer 'tool:' row alone; every other group
passed, slack with 93 of 93 items, electrical 46 of 46 and crossings 19
of 19. The lock group read "not applicable", as in r34, since the copy
lay outside the project's parent folder.

4 Slack
=======

.. list-table:: Worst slack of r36 in ns (sign-off, extracted)
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - 0.275
     - 3.133
     - 3.815
     - 0.322
     - 0.190
     - 0.101
   * - shift, capture
     - 4.251
     - 5.818
     - 6.671
     - 0.322
     - 0.190
     - 0.098
   * - extest
     - 0.194
     - 0.883
     - 1.303
     - 0.332
     - 0.191
     - 0.104

Recovery 0.792 ns and removal 0.375 ns at worst. The worst setup endpoint
is ``u_output.record[55]`` from ``stage_valid``. ``res_ready`` to the
record registers has 0.604 ns (r34: -0.018). Extest setup stays at
``u_bsr_scan_en.serial_out`` from ``scan_en`` (0.194 ns), the path that
section 3 of ``r34_release_1_3.rst`` describes.

5 Loops and ports
=================

Loops after the ECO (``make loop-report``), slow corner: ``g_bank[0..5]``
1.377, 1.104, 1.168, 0.270, 0.736, 0.293; area bank 0.706; ``eq_table``
1.498. Placement and the flow's database are r34's (section 4 of its
record).

Port slack in func (setup at the slow corner, hold at the fast one):
camera inputs 1.942 / 0.115 ns, ``res_ready`` 0.604 ns, results outputs
5.841 / 0.115 ns (r25: 1.811 / 0.105, 0.638, 6.000 / 0.132; r28: 1.511 /
0.115, 0.777, 5.814 / 0.145).

6 Other figures
===============

Die 3523.00 x 2131.92 um as released; utilization 53.74% (sign-off);
48,277 logic cells and 8,353 registers; workload IR drop 0.60% at 101.2
mW; clock slew 117.5 ps; bench 52 s; coverage 99.54% and 98.36%; mutants
26 of 30 and 18 of 20. The own checks' figures are in section 7.

7 Own checks
============

Make exited 0 at 16:17:49. Every own check passed and every twin failed
as it must: chains (822 to 823 flops, one lockup latch each), the
four-state reset check, utilization (53.74%), clock report (``clk`` skew
0.568 ns slow, 0.327 ns fast), BIST-run IR drop (VDD 0.94%, VSS 1.12% at
142.4 mW), signal layers (65,372 routed signal nets, none above Metal5),
scan shift and capture of the final netlist (481 s), the BIST simulation
clean and with each of the 11 macros stuck, the views read back in all
five modes (14 of 14), boundary order and clocks, the BSDL check, the
boundary-scan simulation of the final netlist from the BSDL, the pinout
and the chain map.

8 Not run or not checked
========================

r36 is not a clean run: its flow stages are r34's at 7228d0f, and its
first round's analysis files were kept. The kit's extra DRC rules were
not run. The ECO's analysis covers func, shift and capture; extest is
judged by sign-off alone.
