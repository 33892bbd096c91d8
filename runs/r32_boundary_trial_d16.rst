.. ==========================================================================
.. r32_boundary_trial_d16.rst : boundary-scan trial of doorway_pa_d16
.. ==========================================================================

=============================================
r32 Boundary-scan trial of the 16-direction chip
=============================================

r32 is the trial of release 1.3's design in ``doorway_pa_d16``.
``make signoff DIRECTIONS=16 NUM_CORES=7`` ran in a clean checkout of
e39d540 (the released outline held by ``CORE_ROWS``) into an empty build
folder, from 03:12:52 to 07:28:06, beside the 12-direction trial r31 at 8
threads. At 05:06 and again at 05:32 the checkout's
``flow/eco_timing.tcl`` was replaced by that of 29f2f35 and then of
1314fc1 (the fixes of r31's two stops, ``r31_boundary_trial.rst``), and
the first round's database was given a later date so that ``make`` kept
it. The first ECO round had ended at 04:45 with e39d540's script, which
differs only where that round would have stopped; the second round
started at 05:36 with 1314fc1's. ``make`` was not restarted. It exited 0.

1 Verdict
=========

The verdict is SIGNOFF OPEN with the top-layer row alone::

    SIGNOFF OPEN doorway_pa_d16 (not signed off): 27 passed; open: routing

Every other group passed: bench (17 items), coverage (99.44% of lines,
98.23% of branches), mutants (26 of 30, 18 of 20 in control), gatesim 24
of 24, equivalence, crossings 19 of 19, constrained 40 of 40, sdc 54 of
54, exceptions, clocks, electrical 46 of 46, slack 93 of 93, IR drop, DRC
(no marker counted; 928 Pad.fR inside black boxes noted; extra rules not
run) and LVS.

2 Slack
=======

.. list-table:: Worst slack of r32 in ns (sign-off, extracted)
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - 0.251
     - 3.057
     - 3.771
     - 0.307
     - 0.180
     - 0.089
   * - shift, capture
     - 4.671
     - 6.039
     - 6.825
     - 0.239
     - 0.168
     - 0.089
   * - extest
     - 0.921
     - 1.226
     - 1.445
     - 0.307
     - 0.180
     - 0.103

Recovery 0.968 ns and removal 0.342 ns at worst over every mode and
corner. The worst setup endpoint is the labeler's ``line_overflow_pulse``
(0.251 ns), then ``res_ready`` into ``u_output.res_data_q`` (0.255 ns).

3 Loops
=======

The loops at the slow corner (``make loop-report-place``,
``make loop-report-flow`` and ``make loop-report``, ``DIRECTIONS=16``):

.. list-table:: Loop slack of r32 in ns
   :header-rows: 1

   * - Database
     - ``g_bank[0..7]``
     - area bank
     - ``eq_table``
   * - placement
     - 1.084, 1.240, 1.013, -1.963, 1.060, 0.489, 1.034, 0.852
     - 0.690
     - 2.228
   * - flow, before the ECO
     - 1.298, 1.359, 1.092, -0.124, 1.089, -0.256, 1.245, 1.088
     - 0.956
     - 2.608
   * - database of record
     - 1.293, 1.378, 1.072, 0.316, 0.984, 0.314, 1.162, 1.135
     - 0.743
     - 2.575

Release 1.2 (r26, same databases as r28) read -0.127 and -0.028 for
``g_bank[3]`` and ``[5]`` before the ECO and 0.169 and 0.207 after it.
At placement the lanes of ``g_bank[3]`` and ``[5]``, whose macros face
the channel between the first two bank rows, stand below the third bank
row (median y 1428 and 1417 um against the pins at 1743 um), in r32 as in
r28 (1428 and 1417 um) and r30; the read data crosses two macro rows and
back. On r32's placement the pins that share a net with ``g_bank[3]``'s
lane lie mostly in ``u_statistics`` (380 pins, median y 1387 um),
``u_projection`` (310, 1368 um) and ``u_output`` (224, 1429 um), all below
the third row, which pull the lane away from its macro (a script run by
hand on ``3_place.odb``, not committed). The ECO's first round read -0.22 ns before it and -0.02 ns after
it, and the second round +0.13 and +0.25 ns.

4 Ports
=======

Worst slack per group in func, from sign-off's own path data (setup at
the slow corner, hold at the fast one), against the released chips:

.. list-table:: Port slack in ns
   :header-rows: 1

   * - Ports
     - r25 (1.1)
     - r28 (1.2)
     - r32
   * - ``pix_data``, ``pix_lval``, ``pix_fval``, setup
     - 1.811
     - 1.511
     - 1.792
   * - the same, hold
     - 0.105
     - 0.115
     - 0.103
   * - ``res_ready``, setup
     - 0.638
     - 0.777
     - 0.255
   * - ``res_data``, ``res_valid``, setup
     - 6.000
     - 5.814
     - 6.249
   * - the same, hold
     - 0.132
     - 0.145
     - 0.104

5 Other figures
===============

.. list-table:: Figures of r32
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3523.00 x 2407.86 um, 8,482,891 um2 (as released; the floorplan's
       estimate gave 1716.12 um of core, held to 453 rows)
   * - Utilization (own check)
     - 53.82%
   * - Cells
     - 57,851 logic cells, 9,630 registers
   * - Workload IR drop
     - 0.72% at 118.8 mW
   * - BIST-run IR drop (own check)
     - VDD 1.06%, VSS 1.31% at 175.2 mW (1.25 times 140.1 mW)
   * - BIST
     - 10,280 cycles on the bench; 10,282 on the final netlist, clean and
       with each of the 13 macros stuck in turn, each named
   * - Scan
     - 10 chains of 950 to 951 flops, one lockup latch each
   * - Boundary-scan register
     - 40 cells, 61 registers
   * - Clock slew
     - 141.7 ps
   * - ``clk`` register skew (own check)
     - 0.812 ns slow, 0.473 ns fast (limit 0.87 ns; 0.586 and 0.402 ns in
       r28)

6 Own checks
============

Every own check passed and every twin failed as it must: chains, the
four-state reset check, utilization, clock report, BIST-run IR drop,
signal layers (78,716 routed signal nets, none above Metal5), scan shift
and capture of the final netlist (426 s), the BIST simulation clean and
with each macro stuck, the views read back in all five modes (14 of 14),
boundary order and clocks, the BSDL check (40 cells, 8 instructions), the
boundary-scan simulation of the final netlist from the BSDL (15 s), the
pinout and the chain map.

7 Not run or not checked
========================

The ECO's analysis covers func, shift and capture; extest is judged by
sign-off alone. The kit's extra DRC rules were not run. The ``clk``
register skew is within 0.06 ns of its limit.
