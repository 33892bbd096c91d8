.. ==========================================================================
.. r48_release_1_5.rst : release runs of b83c07c for both chips
.. ==========================================================================

=============================================
r48 and r49, release 1.5 on both chips
=============================================

r48 (``make signoff NUM_CORES=7``) and r49 (``make signoff DIRECTIONS=16
NUM_CORES=8``) are the release runs of b83c07c: clean clones beside the
project's folder into empty build folders, side by side from 19:27.
b83c07c holds the JTAG chain timing and the ``extest`` observe
paths of release 1.4, the regrouped leaves of the gated clock trees
(``r45_gated_leaves.rst``), and a second ECO round that buffers a gate's
net from 50 fF on both chips. Both makes exited 0, r48 at 23:33 and r49
at 00:25.

Beside them ran only light work: ``make loop-report`` and ``make
loop-report-flow`` on each finished ECO database, one OpenSTA session for
the hold of ``tms`` and ``tdi`` on each, and, from 22:51 to 23:18, ``make
-k -j3 own-checks DIRECTIONS=16 NUM_CORES=4`` on r49's database beside its
sign-off, so that the derivative's own checks had a result before r49's
make reached them.

1 Verdicts
==========

::

    SIGNOFF OPEN doorway_pa (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN doorway_pa_d16 (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

In both, routing is open on its top-layer row alone, whose 'tool:' reason
stands: signoff 1.6d counts the 45 bond-pad port pins on TopMetal2 (``45
nets above Metal5: clk on TopMetal2 at 1856.000 2026.000 um, ...``), and
``make wire-layers`` finds no routed signal net above Metal5. Every other
group passed: lock 2 of 2, crossings 19 of 19, electrical 46 of 46, slack
93 of 93, clocks 49 of 49, constrained 40 of 40, sdc 54 of 54, exceptions
3 of 3, equivalence 6 of 6, IR drop, coverage, mutants, DRC (no marker
counted; 928 Pad.fR inside black boxes noted; extra rules not run) and LVS
28 of 28. Sign-off ran from 22:21 to 22:52 (r48) and from 22:44 to 23:29
(r49).

r48's make exited 0: every own check passed and every twin failed as it
must. The three final-netlist simulations passed: scan shift and capture
through every chain (532 s), BIST clean and with each of the 11 macros
stuck in turn and named (10,282 cycles), and the boundary-scan simulation
driven from the BSDL alone (17 s).

r49's make exited 0: every own check passed and every twin failed as it
must. The three final-netlist simulations passed: scan shift and capture
(644 s), BIST clean and with each of the 13 macros stuck in turn and named
(10,282 cycles), and the boundary-scan simulation from the BSDL (21 s).
The same checks had passed beside its sign-off (scan 949 s, boundary scan
25 s).

Up to the ECO, both runs repeated r45 and r46: the ECO's first-round plans
are the same (r48: 275 hold pins, 68 long wires, 1 macro output, 28
buffers, 8 clock pins; r49: 489, 126, 0, 46, 10), and so are the loop
slacks on the flow's databases. r48's second round repeats r45's. r49's
second round, at 50 fF where r46's was at 80 fF, takes 31 long wires
instead of 24, among them ``_116079_`` (``o21ai_1``) and ``_160941_``
(``nor4_2``) on the path that r46 missed.

2 Slack
=======

.. list-table:: Worst slack in ns, sign-off on extracted parasitics, slow / typical / fast
   :header-rows: 1

   * - Mode
     - r48 setup
     - r48 hold
     - r49 setup
     - r49 hold
   * - func, bist
     - 0.246 / 3.084 / 3.786
     - 0.266 / 0.121 / 0.033
     - 0.302 / 3.064 / 3.764
     - 0.269 / 0.107 / 0.028
   * - shift, capture
     - 2.734 / 4.481 / 5.426
     - 0.266 / 0.121 / 0.033
     - 2.892 / 4.536 / 5.448
     - 0.269 / 0.107 / 0.028
   * - extest
     - 1.473 / 1.565 / 1.656
     - 0.348 / 0.196 / 0.105
     - 2.168 / 1.968 / 1.907
     - 0.332 / 0.192 / 0.110

Recovery and removal: 0.805 and 0.149 ns (r48), 1.186 and 0.063 ns (r49).
The worst func setup of r48 is
``u_projection.op_pmax[59]`` from ``centre[59]``, as in r45. r49's is the
``g_bank[3]`` loop (``A_DOUT[28]`` to ``A_DIN[26]``), and
``line_overflow_pulse`` from ``state_q[2]``, which missed by 0.100 ns in
r46, now has 0.778 ns. The worst fast hold is
``u_statistics.capture_projection[283]``'s scan input from the area lane's
``record[8]`` in r48 (0.033 ns, behind the second round's buffer
``eco2_drive_50_0``) and ``g_bank[1]``'s ``operand[45]`` from
``u_projection.op_pmin[61]`` in r49 (0.028 ns). Both include the 0.05 ns
hold uncertainty.

3 JTAG and observe paths
========================

.. list-table:: JTAG pins and observe cells, worst slack in ns over the five modes
   :header-rows: 1

   * - Path
     - Bound
     - r48 slow / fast
     - r49 slow / fast
   * - ``tdo`` setup
     - valid 15 ns after the falling edge
     - 5.757 / 10.433
     - 5.220 / 10.228
   * - ``tdo`` hold
     - not before the falling edge (tester)
     - 5.904 / 2.830
     - 6.314 / 2.999
   * - ``tms`` setup
     - 8 ns before the rising edge
     - 2.734 / 5.426
     - 2.969 / 5.569
   * - ``tdi`` setup
     - 8 ns before the rising edge
     - 3.179 / 5.678
     - 2.892 / 5.448
   * - ``tms`` / ``tdi`` hold, fast, shift mode
     - 0 ns after the rising edge (tester)
     - 0.47 / 0.66
     - 0.61 / 0.49
   * - ``clk`` observe cell, extest
     - 45% budget from the falling edge
     - 1.473 / 1.656
     - 2.304 / 1.995
   * - ``pix_clk`` observe cell, extest
     - 45% budget from the falling edge
     - 2.108 / 1.883
     - 2.168 / 1.907

``tdo`` takes 8.99 ns (r48) and 9.53 ns (r49) from the ``tck`` pin's
falling edge at the slow corner. The hold of ``tms`` and ``tdi`` was read
in an own OpenSTA session on each ECO database with sign-off's fast SPEF
and its shift-mode constraints (``report_checks -from`` each port); the
same session gives sign-off's fast ``tdo`` slacks (10.43 and 2.83 ns on
r48, 10.23 and 3.00 ns on r49).

4 Ports and loops
=================

Worst slack in func (setup at the slow corner, hold at the fast one):
camera inputs 1.848 / 0.111 ns (r48) and 1.829 / 0.112 ns (r49);
``res_ready`` 0.900 and 0.437 ns; results outputs 6.293 / 0.109 and
6.612 / 0.102 ns.

.. list-table:: Loop slack in ns, slow corner (``make loop-report`` and ``make loop-report-flow``)
   :header-rows: 1

   * - Database
     - ``g_bank[0..]``
     - area bank
     - ``eq_table``
   * - r48, flow, before the ECO
     - 1.169, 1.065, 1.312, 0.383, 0.709, 0.276
     - 0.826
     - 1.711
   * - r48, database of record
     - 1.098, 1.103, 1.332, 0.424, 0.742, 0.248
     - 0.703
     - 1.582
   * - r49, flow, before the ECO
     - 1.243, 1.272, 1.387, -0.254, 0.959, -0.339, 1.190, 1.132
     - 1.003
     - 2.514
   * - r49, database of record
     - 1.295, 1.325, 1.472, 0.209, 0.961, 0.357, 1.153, 1.074
     - 0.984
     - 2.509

The loop report reads the views' SPEF and gives ``g_bank[3]`` 0.209 ns in
r49, where sign-off's slack on its own extraction gives 0.302 ns. The
record of r45 gives 0.865 and 1.608 ns for the area bank and ``eq_table``
on the flow's database; those are r43's figures, and r48, whose flow
stages and ECO plans repeat r45's, reads 0.826 and 1.711 ns.

5 Other figures
===============

.. list-table:: Figures of r48 and r49
   :header-rows: 1

   * - Figure
     - r48 (``doorway_pa``)
     - r49 (``doorway_pa_d16``)
   * - Die
     - 3523.00 x 2131.92 um
     - 3523.00 x 2407.86 um
   * - Utilization (own check, 53% +/- 1 point)
     - 53.79%: 1,265,976 um2 of cells and 919,551 um2 of macros over
       4,063,058 um2 of core
     - 53.91%: 1,505,136 um2 of cells and 1,105,912 um2 of macros over
       4,843,593 um2 of core
   * - ``clk`` register skew (own check, at most 0.87 ns)
     - 0.588 ns slow, 0.347 ns fast
     - 0.598 ns slow, 0.337 ns fast
   * - Workload IR drop (sign-off)
     - VDD 0.60%, VSS 0.53% at 101.5 mW
     - VDD 0.73%, VSS 0.67% at 119.3 mW
   * - BIST-run IR drop (own check)
     - VDD 0.89%, VSS 1.01% at 142.6 mW (1.25 times 114.1 mW)
     - VDD 0.99%, VSS 1.47% at 175.3 mW (1.25 times 140.2 mW)
   * - Bench, coverage, mutants (sign-off)
     - 52 s; 99.54% of lines, 98.36% of branches; 26 of 30, 18 of 20
     - 70 s; 99.44%, 98.23%; 26 of 30, 18 of 20
   * - Equivalence with the synthesized netlist
     - 8,353 registers, 21 outputs, 2,532 macro inputs
     - 9,630 registers, 21 outputs, 3,096 macro inputs
   * - Cells (sign-off's count, buffers and ties aside)
     - 48,277
     - 57,851
   * - Scan
     - 10 chains of 822 to 823 flops, one lockup latch each
     - 10 chains of 950 to 951 flops, one lockup latch each
   * - Views
     - 14 of 14 read back
     - 14 of 14 read back

6 Not run or not read
=====================

The extra rules of the kit's DRC deck were not run, as in every release
of over 10,000 cells. The bench runs take 52 and 70 s, over the 40 s that
sign-off asks.
