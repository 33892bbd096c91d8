.. ==========================================================================
.. r34_release_1_3.rst : release run of doorway_pa at 7228d0f
.. ==========================================================================

=============================================
r34 release run of the 12-direction chip
=============================================

r34 is the release run of ``doorway_pa`` for release 1.3: a clean clone of
7228d0f into an empty build folder, ``make signoff NUM_CORES=8``, from
11:01:35 to 14:24:23, untouched. Make exited 2: sign-off gave SIGNOFF
FAIL, and every own check passed. The chip is not signed off at 7228d0f.
The derivative's release run r35 ran beside it (``r35_release_1_3_d16.rst``).

The clone lay outside the project's parent folder, so sign-off's lock
group found no lock and read "not applicable". The lock group run alone
from a clone of 7228d0f beside the lock (``signoff run
signoff/doorway_pa.toml --only lock``) passed, 2 of 2 items.

1 Verdict
=========

::

    SIGNOFF FAIL doorway_pa (not signed off): 26 passed; failed: slack; open: routing

Slack failed on one group of paths in func and bist at the slow corner:
res_ready to nine results record registers ``u_core.u_output.res_data_q``,
worst -0.018 ns at ``res_data_q[15]``, 0.087 ns in all. Routing is open on
the top-layer 'tool:' row alone. Every other group passed: bench (52 s),
coverage (99.54% of lines, 98.36% of branches), mutants (26 of 30, 18 of
20 in control), gatesim, equivalence, crossings, constrained, sdc,
exceptions, clocks, electrical, IR drop, DRC (no marker counted; extra
rules not run) and LVS.

2 The failing path
==================

The path, read from sign-off's report at the slow corner: ``res_ready``
arrives 7.5 ns after ``res_clk`` at its pin, which leaves the chip 9.53 ns
after ``clk``; it then passes three delay cells of 0.67, 0.62 and 0.72 ns
(the flow's ``ready_hold_delay`` and the ECO's trunk chain of two
``dlygate4sd3_1``), a nand2b, a nand3 and three buffers to the mux ahead of
each record register. The second ECO round read the same path at -0.022
ns after sizing cells and swapping pins, and can add no buffer there. The
trial r33 had 0.176 ns on this path with the same trunk; r34's first ECO
round ran with the ECO script of 1314fc1 (r31's first round had that of
ea4a55c), and the logic after the chain came out slower.

The trunk serves hold in shift and capture, where ``res_ready`` is a live
input. The first round's analysis before the ECO gives the hold that each
endpoint needs from ``res_ready``:

.. list-table:: Hold slack from res_ready before the ECO (r34, ns)
   :header-rows: 1

   * - Endpoint
     - fast
     - slow
   * - ``u_output.sent_toggle``
     - -0.309
     - -0.754
   * - ``u_output.res_last``
     - -0.061
     - -0.157
   * - ``u_output.res_data_q[8]``
     - -0.059
     - -0.149
   * - ``u_output.res_valid_q``
     - -0.029
     - -0.107
   * - every other endpoint
     - 0.005 or more
     - 0.025 or more

Only ``sent_toggle`` needs the second trunk cell. Timed on r34's database
with sign-off's parasitics, its wires unchanged (an own OpenROAD
session), a trunk cell of
``dlygate4sd2_1`` in place of the second ``dlygate4sd3_1`` gives the
record registers +0.31 ns, but leaves ``sent_toggle`` 0.01 ns of hold at
the fast corner and -0.02 ns at the slow one in shift. The fix (ab300df)
keeps one trunk cell in this chip and lets the first round's hold plan give
``sent_toggle`` delay on its own path, with ``res_ready``'s paths credited
with the trunk's least delay; the trial r36 (``r36_eco_trial.rst``) runs
it on r34's flow stages.

3 Slack
=======

.. list-table:: Worst slack of r34 in ns (sign-off, extracted)
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - -0.018
     - 3.133
     - 3.814
     - 0.308
     - 0.185
     - 0.099
   * - shift, capture
     - 4.215
     - 5.799
     - 6.660
     - 0.269
     - 0.183
     - 0.098
   * - extest
     - 0.165
     - 0.864
     - 1.289
     - 0.329
     - 0.189
     - 0.107

Recovery 0.861 ns and removal 0.377 ns at worst. Extest setup is 0.165 ns
at ``u_bsr_scan_en.serial_out`` from ``scan_en`` (0.924 ns in r33): the
capture path passes an ``a22oi_1`` into 72 fF (1.16 ns) and an ``inv_1``
into 184 fF (0.81 ns). The ECO does not analyse extest, so it left them.

4 Loops
=======

Slack of each macro loop at the slow corner (``make loop-report``,
``-place`` and ``-flow`` on r34's build folder):

.. list-table:: Loop slack of r34 in ns
   :header-rows: 1

   * - Database
     - ``g_bank[0..5]``
     - area bank
     - ``eq_table``
   * - placement
     - 1.134, 1.056, 1.169, 0.755, 0.536, 0.874
     - 0.822
     - 1.075
   * - flow, before the ECO
     - 1.388, 1.140, 1.226, 0.339, 0.651, 0.289
     - 0.911
     - 1.527
   * - database of record
     - 1.382, 1.107, 1.164, 0.563, 0.643, 0.310
     - 0.658
     - 1.560

``g_bank[5]`` misses the 0.3 ns aim before the ECO by 0.011 ns.

5 Ports
=======

Worst slack per group in func from sign-off's path data (setup at the slow
corner, hold at the fast one): camera inputs 1.793 / 0.102 ns,
``res_ready`` -0.018 ns, results outputs 5.838 / 0.117 ns (r25: 1.811 /
0.105, 0.638, 6.000 / 0.132; r28: 1.511 / 0.115, 0.777, 5.814 / 0.145).

6 Other figures
===============

.. list-table:: Figures of r34
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3523.00 x 2131.92 um, 7,510,754 um2, as released
   * - Utilization (own check)
     - 53.75%: 1,264,189 um2 of cells and 919,551 um2 of macros over
       4,063,058 um2 of core
   * - Cells
     - 48,277 logic cells, 8,353 registers
   * - Workload IR drop
     - 0.60% at 101.2 mW
   * - BIST-run IR drop (own check)
     - VDD 0.94%, VSS 1.12% at 142.4 mW (1.25 times 113.9 mW)
   * - BIST
     - 10,280 cycles on the bench; 10,282 on the final netlist, clean and
       with each of the 11 macros stuck in turn, each named
   * - Scan
     - 10 chains of 822 to 823 flops, one lockup latch each
   * - Boundary-scan register
     - 40 cells, 61 registers, all on the ``tck`` tree
   * - Clock slew
     - 121.4 ps
   * - ``clk`` register skew (own check)
     - 0.559 ns slow, 0.322 ns fast

7 Own checks
============

Every own check passed and every twin failed as it must: chains,
the four-state reset check, utilization, clock report, BIST-run IR drop,
signal layers (65,385 routed signal nets, none above Metal5), scan shift
and capture of the final netlist (394 s), the BIST simulation clean and
with each macro stuck, the views read back in all five modes (14 of 14),
boundary order and clocks, the BSDL check (40 cells, 8 instructions), the
boundary-scan simulation of the final netlist from the BSDL (12 s), the
pinout and the chain map.

8 Not run or not checked
========================

The kit's extra DRC rules were not run. The lock group ran apart from the
run, as the introduction says. The ECO's analysis covers func, shift and capture;
extest is judged by sign-off alone.
