.. ==========================================================================
.. r45_gated_leaves.rst : runs of 9985d19 from the clock tree on
.. ==========================================================================

==========================================================
r45 and r46, the gated trees' leaves regrouped (9985d19)
==========================================================

9985d19 changes the clock tree alone: a clock gate's tree with a register
more than 300 um from its leaf has its registers handed down the tree in
parts, cut first at gaps of 50 um or more, and each leaf moves to the
centre of its group (``flow/cts_post.tcl``, specification section 9.5).
In r44 the leaf of ``g_bank[1]``'s operand registers 24, 27 and 35 sat
780 um from them, and ``clk`` register skew was 1.132 ns.

r45 (``doorway_pa``, ``make signoff NUM_CORES=7``) and r46
(``doorway_pa_d16``, ``make signoff DIRECTIONS=16 NUM_CORES=8``) ran side
by side from 14:17, untouched, each in a clone of 9985d19 beside the
project's folder. They are not release runs: each started from the clock
tree on a copy of r43's and r44's build folders, whose synthesis,
floorplan and placement were kept. 9985d19 changes no file that those
stages read; ``flow/config.mk`` gains two variables that only
``flow/cts_post.tcl`` reads. The clones' files were dated before those
results and ``flow/cts_post.tcl`` after them, so that make began at the
clock tree. Every later stage ran: the tree, hold repair, global and
detailed routing, both ECO rounds, the views, the whole ``signoff run
--record`` and the own checks. The own checks ran a second time, with
``make -k -j3 own-checks``, beside sign-off on the same database.

1 Verdicts
==========

::

    SIGNOFF OPEN doorway_pa (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL doorway_pa_d16: slack 91 of 93 items

r45: routing is open on its top-layer row alone, whose 'tool:' reason
stands (signoff 1.6d counts the 45 bond-pad port pins on TopMetal2; ``make
wire-layers`` finds no routed signal net above Metal5). Every other group
passed: lock 2 of 2, crossings 19 of 19, electrical 46 of 46, slack 93 of
93, clocks 49 of 49, constrained 40 of 40, sdc 54 of 54, exceptions 3 of
3, IR drop, mutants, DRC (no marker counted; 928 Pad.fR inside black
boxes noted; extra rules not run) and LVS 28 of 28. Every own check passed
and every twin failed as it must, the three final-netlist simulations
among them: scan shift and capture through every chain (524 s), BIST clean
and with each of the 11 macros stuck in turn and named (10,282 cycles),
and the boundary-scan simulation from the BSDL alone (20 s).

r46: slack fails on one endpoint at the slow corner in func and bist,
the labeler's ``line_overflow_pulse`` from ``state_q[2]``, by 0.0996 ns
(r44: +0.088 ns on the same path). Every other group that had ended when
these records were written passed: lock, design, bench, coverage,
crossings, structure, size, antenna, equivalence, placement, grid,
parasitics, electrical, corners, gatesim, exceptions, constrained, clocks,
sdc, power, macros, rtl, IR drop and routing's signal-wire item. Mutants,
DRC and LVS were still running at 18:53, 64 minutes into sign-off beside
r47 and CI, and are not recorded. Every own check passed and every twin
failed as it must, the three final-netlist simulations among them: scan
shift and capture through every chain (1,016 s, beside sign-off), BIST
clean and with each of the 13 macros stuck in turn and named (10,282
cycles), and the boundary-scan simulation from the BSDL (65 s).

2 Clock tree
============

The regrouping took three trees in the derivative and four in the
12-direction chip (r46 and r45 logs of ``cts_post``):

- r46: ``g_bank[1]``'s operand tree, 60 registers on 12 of its 16 leaves
  (the farthest register 812 um from its leaf before, 82 um from its
  group's centre after), ``g_bank[3]``'s bypass tree (395 to 150 um) and
  ``g_bank[4]``'s partner tree (574 to 154 um). ``g_bank[1]``'s operand
  gate then took a ``dlygate4sd2_1`` to the register mean instead of a
  ``dlygate4sd3_1`` (-0.088 ns from the mean instead of +0.073 ns).
- r45: the operand trees of ``g_bank[0]``, ``[1]``, ``[2]`` and ``[4]``
  (398 to 322 um, 325 to 72 um, 573 to 148 um and 505 to 154 um).

.. list-table:: ``clk`` register insertion and skew at the slow corner in ns (``make clock-report``'s script; placement parasitics after the tree, the flow's extraction after routing, the views' after the ECO)
   :header-rows: 1

   * - Database
     - r44
     - r46
     - r43
     - r45
   * - tree and hold repair (``4_cts.odb``)
     - 3.227 to 3.582, skew 0.355
     - 3.187 to 3.606, skew 0.419
     - 2.747 to 3.299, skew 0.552
     - 2.747 to 3.299, skew 0.552
   * - flow's route (``6_final.odb``)
     - 3.124 to 3.896, skew 0.772
     - 3.115 to 3.720, skew 0.605
     - 2.686 to 3.291, skew 0.605
     - 2.688 to 3.311, skew 0.622
   * - database of record (ECO)
     - 3.122 to 4.254, skew 1.132
     - 3.109 to 3.707, skew 0.598
     - skew 0.640
     - 2.686 to 3.273, skew 0.588

At the fast corner the database of record gives 0.337 ns (r46) and 0.347
ns (r45). The latest registers of r46 are no longer behind a gate's far
leaf (``g_bank[4]``'s ``record[34]`` at the slow corner), and the ECO's
first round puts a buffer at 10 slow clock pins instead of 25 (r44), none
of them on ``g_bank[1]``'s operand tree.

3 Slack
=======

.. list-table:: Worst slack in ns, sign-off on extracted parasitics, slow / typical / fast
   :header-rows: 1

   * - Mode
     - r45 setup
     - r45 hold
     - r46 setup
     - r46 hold
   * - func, bist
     - 0.246 / 3.084 / 3.786
     - 0.266 / 0.121 / 0.033
     - **-0.100** / 3.064 / 3.764
     - 0.270 / 0.108 / 0.029
   * - shift, capture
     - 2.734 / 4.481 / 5.426
     - 0.266 / 0.121 / 0.033
     - 2.892 / 4.536 / 5.448
     - 0.270 / 0.108 / 0.029
   * - extest
     - 1.473 / 1.565 / 1.656
     - 0.348 / 0.196 / 0.105
     - 2.168 / 1.968 / 1.907
     - 0.332 / 0.192 / 0.110

Recovery and removal: 0.805 and 0.149 ns (r45), 1.186 and 0.062 ns (r46).
The worst func setup of r45 is ``u_projection.op_pmax[59]`` from
``centre[59]``. The worst fast hold of both is
``u_statistics.capture_projection[283]``'s scan input from the area
lane's ``record[8]`` (0.082 ns in r43).

r46's miss, read from sign-off's path: ``state_q[2]`` through the
labeler's state decode into ``line_overflow_pulse`` takes 7.99 ns of data
path, 1.54 ns of it in two weak gates into long nets: ``_116079_``
(``o21ai_1``, 68.5 fF, 0.70 ns) and ``_160941_`` (``nor4_2``, 69.1 fF,
0.84 ns). The derivative's second ECO round buffers a gate's net only
from 80 fF, the 12-direction chip's from 50 fF.

4 JTAG and observe paths
========================

.. list-table:: JTAG pins and observe cells, worst slack in ns over the five modes
   :header-rows: 1

   * - Path
     - Bound
     - r45 slow / fast
     - r46 slow / fast
   * - ``tdo`` setup
     - valid 15 ns after the falling edge
     - 5.757 / 10.433
     - 5.206 / 10.226
   * - ``tdo`` hold
     - not before the falling edge (tester)
     - 5.904 / 2.830
     - 6.318 / 3.000
   * - ``tms`` setup
     - 8 ns before the rising edge
     - 2.734 / 5.426
     - 2.969 / 5.570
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

``tdo`` takes 8.99 ns (r45) and 9.54 ns (r46) from the ``tck`` pin's
falling edge at the slow corner. The hold of ``tms`` and ``tdi`` was read
in an own OpenSTA session on sign-off's database and fast SPEF in the
shift mode, as for r43; it reproduced sign-off's fast ``tdo`` setup slack
(10.43 ns on r45, 10.23 ns on r46).

5 Ports and loops
=================

Worst slack in func (setup at the slow corner, hold at the fast one):
camera inputs 1.848 / 0.111 ns (r45) and 1.829 / 0.112 ns (r46);
``res_ready`` 0.900 and 0.437 ns; results outputs 6.293 / 0.109 and
6.612 / 0.102 ns.

.. list-table:: Loop slack in ns, slow corner (``make loop-report`` and ``make loop-report-flow``)
   :header-rows: 1

   * - Database
     - ``g_bank[0..]``
     - area bank
     - ``eq_table``
   * - r45, flow, before the ECO
     - 1.169, 1.065, 1.312, 0.383, 0.709, 0.276
     - 0.865
     - 1.608
   * - r45, database of record
     - 1.098, 1.103, 1.332, 0.424, 0.742, 0.248
     - 0.703
     - 1.582
   * - r46, flow, before the ECO
     - 1.243, 1.272, 1.387, -0.254, 0.959, -0.339, 1.190, 1.132
     - 1.003
     - 2.514
   * - r46, database of record
     - 1.295, 1.325, 1.472, 0.209, 0.961, 0.357, 1.153, 1.075
     - 0.984
     - 2.509

The area bank's and ``eq_table``'s figures in the table's row for r45's
flow database, 0.865 and 1.608 ns, are r43's. r48
(``r48_release_1_5.rst``), whose flow stages and ECO plans repeat r45's,
reads 0.826 and 1.711 ns there.

6 Other figures
===============

.. list-table:: Figures of r45 and r46
   :header-rows: 1

   * - Figure
     - r45 (``doorway_pa``)
     - r46 (``doorway_pa_d16``)
   * - Utilization (own check, 53% +/- 1 point)
     - 53.79%
     - 53.90% (r44: 54.003%)
   * - Workload IR drop (sign-off)
     - VDD 0.60%, VSS 0.53% at 101.5 mW
     - passed (figures not read before the end of sign-off)
   * - BIST-run IR drop (own check)
     - VDD 0.89%, VSS 1.01% at 142.6 mW (1.25 times 114.1 mW)
     - VDD 0.99%, VSS 1.47% at 175.3 mW (1.25 times 140.2 mW)
   * - Bench, coverage, mutants (sign-off)
     - 72 s; lines 99.54%, branches 98.36%; 26 of 30, 18 of 20
     - 94 s, beside other runs; coverage and mutants not read
   * - Chains
     - 822 to 823 flops, one lockup latch each
     - 950 to 951 flops, one lockup latch each
   * - ECO plan, round 1
     - 8 clock pins, 68 drives, 275 hold cells, 28 sizings, 1 output
     - 10 clock pins, 126 drives, 489 hold cells, 46 sizings

7 Derivative's second ECO round at 50 fF (r47)
==============================================

r47 tries the 12-direction chip's threshold of 50 fF in the derivative's
second ECO round (``ECO_DRIVE_PF_2``), on a copy of r46's build folder
from that round's plan on. The plan takes the same analysis and gains
seven buffers beside heavy gates, among them ``_116079_`` and
``_160941_`` on the missing path (31 against 24 drive entries; 784 hold
cells and 7 sizings as before). Its route was still running at 18:53, so
no slack is recorded. An own OpenSTA session with 5% OCV on r46's ECO
database and the ECO's extraction at the slow corner's scale gives the
same -0.10 ns on ``line_overflow_pulse`` as sign-off, so the same session
can judge r47's database.
