.. ==========================================================================
.. r43_release_1_4.rst : release runs of 50f0f70 for both chips
.. ==========================================================================

=============================================
r43 and r44, release 1.4 on both chips
=============================================

r43 (``make signoff NUM_CORES=7``) and r44 (``make signoff DIRECTIONS=16
NUM_CORES=8``) are the release runs of 50f0f70: clean clones beside the
project's folder into empty build folders, side by side from 06:43,
untouched, with nothing else heavy on the machine until both sign-offs had
ended. 50f0f70 holds the JTAG chain timing, the ``clk`` and ``pix_clk``
observe paths in ``extest`` and the placement of the boundary-scan cells
(``r41_chain_timing.rst``), and an ECO that buffers an inverter or a delay
cell on a heavy net, as it does other gates, unless a load is close to a
hold miss.

1 Verdicts
==========

::

    SIGNOFF OPEN doorway_pa (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN doorway_pa_d16 (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

In both, routing is open on its top-layer row alone, whose 'tool:' reason
stands: signoff 1.6d counts the 45 bond-pad port pins on TopMetal2, and
``make wire-layers`` finds no routed signal net above Metal5. Every other
group passed: lock 2 of 2 (the clones lay beside the lock), crossings 19
of 19, electrical 46 of 46, slack 93 of 93, clocks 49 of 49, constrained
40 of 40, sdc 54 of 54, exceptions 3 of 3, IR drop, mutants, DRC (no marker
counted; 928 Pad.fR inside black boxes noted; extra rules not run) and LVS
28 of 28. r44's electrical group passed: the capacitance miss of the trial
r42 (``hold14183`` into 303.6 fF) is gone, since the ECO's first round
now gives ``hold14183``, ``hold14205``, ``hold13905`` and one ``inv_1`` a
buffer for their far loads.

Up to the ECO, both runs repeated r41 and r42 exactly: their first-round
plans equal r41's and r42's but for those four entries, and r43's timing
figures equal r41's to the picosecond.

r43's make exited 0: every own check passed and every twin failed as it
must. The three final-netlist simulations passed: scan shift and capture
through every chain (560 s), BIST clean and with each of the 11 macros
stuck in turn and named (10,282 cycles), and the boundary-scan simulation
driven from the BSDL alone (22 s). The four-state reset check, chains (822
to 823 flops, one lockup latch each), utilization, clock report, BIST-run
IR drop, signal layers, boundary order and clocks, and the views (14 of 14)
passed.

r44's make exited 2, on two own checks alone: utilization (54.00%
against 53% +/- 1 point) and the clock report (``clk`` register skew
1.132 ns at the slow corner against 0.87 ns); section 6 gives both. Every
other own check passed and every twin failed as it must. The three
final-netlist simulations passed: scan shift and capture (837 s), BIST
clean and with each of the 13 macros stuck in turn and named (10,282
cycles), and the boundary-scan simulation from the BSDL (19 s). The reset
check, chains (950 to 951 flops, one lockup latch each), BIST-run IR drop,
signal layers, boundary order and clocks, and the views (14 of 14)
passed.

2 Slack
=======

.. list-table:: Worst slack in ns, sign-off on extracted parasitics, slow / typical / fast
   :header-rows: 1

   * - Mode
     - r43 setup
     - r43 hold
     - r44 setup
     - r44 hold
   * - func, bist
     - 0.278 / 3.080 / 3.782
     - 0.300 / 0.173 / 0.082
     - 0.088 / 3.065 / 3.767
     - 0.289 / 0.164 / 0.082
   * - shift, capture
     - 2.514 / 4.360 / 5.356
     - 0.300 / 0.173 / 0.082
     - 2.944 / 4.602 / 5.498
     - 0.289 / 0.164 / 0.061
   * - extest
     - 1.506 / 1.590 / 1.675
     - 0.335 / 0.186 / 0.101
     - 2.070 / 1.937 / 1.908
     - 0.332 / 0.191 / 0.110

Recovery and removal: 0.794 and 0.145 ns (r43), 1.074 and 0.049 ns (r44).
The worst func setup is the labeler's ``candidate_label[2]`` (r43) and
``line_overflow_pulse`` (r44) from ``state_q[2]``. The worst test-mode
setup is a JTAG input against the chain's 8 ns.

3 JTAG and observe paths
========================

.. list-table:: JTAG pins and observe cells, worst slack in ns over the five modes
   :header-rows: 1

   * - Path
     - Bound
     - r43 slow / fast
     - r44 slow / fast
   * - ``tdo`` setup
     - valid 15 ns after the falling edge
     - 5.696 / 10.399
     - 5.215 / 10.202
   * - ``tdo`` hold
     - not before the falling edge (tester)
     - 5.958 / 2.861
     - 6.347 / 3.023
   * - ``tms`` setup
     - 8 ns before the rising edge
     - 2.514 / 5.356
     - 2.944 / 5.579
   * - ``tdi`` setup
     - 8 ns before the rising edge
     - 3.180 / 5.679
     - 3.000 / 5.498
   * - ``tms`` / ``tdi`` hold, fast, shift mode
     - 0 ns after the rising edge (tester)
     - 0.54 / 0.66
     - 0.60 / 0.44
   * - ``clk`` observe cell, extest
     - 45% budget from the falling edge
     - 1.506 / 1.675
     - 2.070 / 1.908
   * - ``pix_clk`` observe cell, extest
     - 45% budget from the falling edge
     - 2.108 / 1.883
     - 2.214 / 1.938

With 0.25 ns of setup uncertainty in the slack, ``tdo`` takes 9.05 ns
(r43) and 9.54 ns (r44) from the ``tck`` pin's falling edge at the slow
corner. Sign-off's path data lists each endpoint's worst path alone, so
the hold of ``tms`` and ``tdi`` was read in an own OpenSTA session on
sign-off's database and fast SPEF in the shift mode (``report_checks
-from`` each port); the figure is the worst path from the pin, and the
same session reproduced sign-off's ``tdo`` slack (2.86 and 10.40 ns on
r43, 3.02 and 10.20 ns on r44).

4 Ports and loops
=================

Worst slack in func (setup at the slow corner, hold at the fast one):
camera inputs 1.846 / 0.104 ns (r43) and 1.831 / 0.117 ns (r44);
``res_ready`` 0.895 and 0.438 ns; results outputs 6.276 / 0.116 and
6.633 / 0.100 ns (r25: 1.811 / 0.105, 0.638, 6.000 / 0.132; r28: 1.511 /
0.115, 0.777, 5.814 / 0.145).

.. list-table:: Loop slack in ns, slow corner (``make loop-report`` and ``make loop-report-flow``)
   :header-rows: 1

   * - Database
     - ``g_bank[0..]``
     - area bank
     - ``eq_table``
   * - r43, flow, before the ECO
     - 1.158, 1.083, 1.310, 0.221, 0.514, 0.311
     - 0.865
     - 1.608
   * - r43, database of record
     - 1.083, 1.117, 1.346, 0.434, 0.560, 0.375
     - 0.866
     - 1.745
   * - r44, flow, before the ECO
     - 1.260, 1.369, 1.433, -0.094, 0.861, -0.360, 1.223, 1.106
     - 1.023
     - 2.469
   * - r44, database of record
     - 1.280, 1.356, 1.446, 0.197, 0.960, 0.196, 1.175, 1.081
     - 0.966
     - 2.478

5 Other figures
===============

.. list-table:: Figures of r43 and r44
   :header-rows: 1

   * - Figure
     - r43 (``doorway_pa``)
     - r44 (``doorway_pa_d16``)
   * - Die
     - 3523.00 x 2131.92 um, as released
     - 3523.00 x 2407.86 um, as released
   * - Utilization (own check, 53% +/- 1 point)
     - 53.73%: 1,263,583 um2 of cells and 919,551 um2 of macros over
       4,063,058 um2 of core
     - **54.00%** (fails): 1,509,780 um2 of cells and 1,105,912 um2 of
       macros over 4,843,593 um2 of core
   * - Workload IR drop (sign-off)
     - VDD 0.60%, VSS 0.53% at 101.6 mW
     - VDD 0.73%, VSS 0.67% at 119.4 mW
   * - BIST-run IR drop (own check)
     - VDD 0.90%, VSS 1.13% at 142.9 mW (1.25 times 114.3 mW)
     - VDD 0.99%, VSS 1.49% at 175.8 mW (1.25 times 140.6 mW)
   * - ``clk`` register skew (own check, at most 0.87 ns)
     - 0.640 ns slow, 0.394 ns fast
     - **1.132 ns slow** (fails), 0.706 ns fast
   * - Bench, coverage, mutants (sign-off)
     - 58 s; 99.54% of lines, 98.36% of branches; 26 of 30, 18 of 20
     - 78 s; 99.44%, 98.23%; 26 of 30, 18 of 20
   * - Scan
     - 10 chains of 822 to 823 flops, one lockup latch each
     - 10 chains of 950 to 951 flops, one lockup latch each
   * - Boundary-scan register
     - 40 cells, 61 registers
     - 40 cells, 61 registers

6 The derivative's misses
=========================

Two of r44's own checks fail.

``clk`` register skew is 1.132 ns at the slow corner against 0.87 ns. The
latest registers are ``g_bank[1]``'s lane operands behind the lane's
operand clock gate. Read on sign-off's slow SPEF, that branch passes the
tree's balancing delay cell ahead of the gate (0.73 ns), five levels of
the gated tree, and a leaf net of 445 fF to four far registers (0.25 ns of
wire, 0.49 ns of slew), after which the ECO's clock-pin buffer at each
register adds 0.26 ns: ``operand[35]`` is clocked 4.25 ns after the pin,
against a mean of 3.35 ns. The trial r42 read 1.081 ns on the same branch;
that figure was not read when r42 was recorded.

Utilization is 54.003%, over the band's top of 54% by 0.003 points. r42
read 53.99% with 800 um2 less of cells; r44's ECO differs from r42's by
the four buffers of its first round and by what its second round did on
that route.
