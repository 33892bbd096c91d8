.. ==========================================================================
.. r33_eco_trial.rst : second ECO round of doorway_pa again, at 50 fF
.. ==========================================================================

=============================================
r33 ECO trial of the 12-direction chip
=============================================

r33 takes r31's build folder (``r31_boundary_trial.rst``): its flow stages
from ea4a55c and its first ECO round, with ``flow/eco_timing.tcl`` of
1314fc1. The checkout's ``Makefile`` was replaced by that of 500c422,
whose only change to the build is the second round's drive threshold for
this chip (``ECO_DRIVE_PF_2`` 0.05 pF, was 0.08), the round's database
was removed, and ``make signoff NUM_CORES=8`` ran the second round, its
route, the views, the whole sign-off and every own check, from 06:21:19
to 07:36:26, uninterrupted, beside r32. It exited 0.

The floorplan of 500c422 (``CORE_ROWS`` = 380) equals ea4a55c's for this
chip: synthesis, ``2_1_floorplan.odb`` and ``2_floorplan.odb`` rebuilt
from e39d540 equal r31's byte for byte.

1 The round
===========

Before the round the ECO's own session read -0.17 ns (func, slow
corner). The round buffered 37 long wires (15 in r31, at 80 fF), put 97
hold delays and 4 buffers, and read +0.18 ns after its repair. After the
route the labeler's ``candidate_label[1]``, r31's miss at -0.0003 ns,
has 0.708 ns.

2 Verdict
=========

The verdict is SIGNOFF OPEN with the top-layer row alone::

    SIGNOFF OPEN doorway_pa (not signed off): 27 passed; open: routing

Every other group passed: bench (17 items), coverage (99.54% of lines,
98.36% of branches), mutants (26 of 30, 18 of 20 in control), gatesim 24
of 24, equivalence, crossings 19 of 19, constrained 40 of 40, sdc 54 of
54, exceptions, clocks, electrical 46 of 46, slack 93 of 93, IR drop, DRC
(no marker counted; 928 Pad.fR inside black boxes noted; extra rules not
run) and LVS.

3 Slack
=======

.. list-table:: Worst slack of r33 in ns (sign-off, extracted)
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - 0.176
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
     - 0.924
     - 1.245
     - 1.472
     - 0.321
     - 0.185
     - 0.106

Recovery 0.883 ns and removal 0.408 ns at worst. The worst setup
endpoints are ``u_output.res_data_q`` from ``res_ready`` (0.176 ns and
up), whose budget starts at ``res_clk``'s pin behind the boundary
multiplexer (section 5).

4 Loops
=======

.. list-table:: Loop slack of the r31 and r33 databases in ns
   :header-rows: 1

   * - Database
     - ``g_bank[0..5]``
     - area bank
     - ``eq_table``
   * - placement (r31)
     - 1.104, 0.910, 1.273, 0.817, 0.378, 0.852
     - 0.766
     - 1.173
   * - flow, before the ECO (r31)
     - 1.173, 1.097, 1.314, 0.341, 0.472, 0.322
     - 0.927
     - 1.702
   * - database of record (r33)
     - 1.160, 1.056, 1.273, 0.277, 0.548, 0.355
     - 0.827
     - 1.709

Every loop has 0.3 ns or more before the ECO. ``g_bank[3]`` ends at
0.277 ns after it.

5 Ports
=======

Worst slack per group in func, from sign-off's own path data (setup at
the slow corner, hold at the fast one). The same reading of r29's
sign-off gives the figures that section 3 of ``r29_boundary_trial.rst``
lists, which were timed separately on its parasitics.

.. list-table:: Port slack in ns
   :header-rows: 1

   * - Ports
     - r25 (1.1)
     - r28 (1.2)
     - r33
   * - ``pix_data``, ``pix_lval``, ``pix_fval``, setup
     - 1.811
     - 1.511
     - 1.901
   * - the same, hold
     - 0.105
     - 0.115
     - 0.101
   * - ``res_ready``, setup
     - 0.638
     - 0.777
     - 0.176
   * - ``res_data``, ``res_valid``, setup
     - 6.000
     - 5.814
     - 5.915
   * - the same, hold
     - 0.132
     - 0.145
     - 0.129

6 Other figures
===============

.. list-table:: Figures of r33
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3523.00 x 2131.92 um, 7,510,754 um2, as released
   * - Utilization (own check)
     - 53.82%: 1,267,288 um2 of cells and 919,551 um2 of macros over
       4,063,058 um2 of core
   * - Cells
     - 48,277 logic cells, 8,353 registers
   * - Workload IR drop
     - 0.60% at 101.2 mW
   * - BIST-run IR drop (own check)
     - VDD 0.88%, VSS 1.06% at 142.2 mW (1.25 times 113.7 mW)
   * - BIST
     - 10,280 cycles on the bench; 10,282 on the final netlist, clean and
       with each of the 11 macros stuck in turn, each named
   * - Scan
     - 10 chains of 822 to 823 flops, one lockup latch each
   * - Boundary-scan register
     - 40 cells, 61 registers
   * - Clock slew
     - 121.8 ps
   * - ``clk`` register skew (own check)
     - 0.607 ns slow, 0.342 ns fast

7 Own checks
============

Every own check passed and every twin failed as it must: chains, the
four-state reset check, utilization, clock report, BIST-run IR drop,
signal layers (65,506 routed signal nets, none above Metal5), scan shift
and capture of the final netlist (333 s), the BIST simulation clean and
with each macro stuck, the views read back in all five modes (14 of 14),
boundary order and clocks, the BSDL check (40 cells, 8 instructions), the
boundary-scan simulation of the final netlist from the BSDL (11 s), the
pinout and the chain map.

8 Not run or not checked
========================

r33 is not a clean run: its flow stages and first round are r31's, run
at ea4a55c with the first round's script of that commit (section 1 of
``r31_boundary_trial.rst``). The ECO's analysis covers func, shift and
capture; extest is judged by sign-off alone. The kit's extra DRC rules
were not run.
