.. ==========================================================================
.. r16_clean_rebuild.rst : clean rebuild of the release database
.. ==========================================================================

=====================================
r16 Clean rebuild of release 1.0
=====================================

r15 built the release database in four steps, continued in copies of one
build folder. r16 built it again in one uninterrupted run:
``make signoff NUM_CORES=10`` in a clean checkout of 31d300b, whose RTL,
constraints, flow scripts and sign-off configuration are those of the
release commit c87065b (31d300b changes only documents and records), into
an empty build folder. The run started at 01:53 and nothing else changed
its checkout or build folder.

1 Flow
======

Synthesis to the base database's GDS took 45 minutes (01:52 to 02:38),
the ECO 30 minutes, the views 4, the whole sign-off 40 and the own checks
(listed below). No stage stopped, and detailed routing ended with no
violation and no antenna fault in both routes.

The databases equal r15's. The base database's DEF and the ECO's DEF have
the same MD5 sums as r15's (``2632112d`` and ``3312a802``), and the
finished GDS differs from r15's only in its time stamps. Every one of the
147 figures of sign-off's report equals r15's, except the RTL
simulation's run time (30.1 s against 30.7 s).

2 Sign-off
==========

The verdict is SIGNOFF OPEN, with every failure under a row of
``signoff/pending`` as written at c87065b, and ``make signoff`` exited 0::

    fail setup/func/slow_1p08V_125C: -0.273 ns, g_bank[5] A_DOUT[41] to A_DIN[33]; 41 of 16650 endpoints miss, by 2.549 ns in all
    fail hold/func/fast_1p32V_m40C: -0.019329 ns, g_bank[0].u_lane.record[14] to u_statistics.capture_projection[14]; 1 of 16588 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.34294 ns, u_output.res_data_q[13] to u_statistics.transport_area_word[3]/SCD; 14 of 17809 endpoints miss
    fail slew/func/typ_1p20V_25C (clocks): 201.5 ps (at most 150), g_bank[2].u_lane.g_field[2].take/CLK; 4 of 7748 pins over
    fail slew/func/slow_1p08V_125C: 6 pins over; worst g_bank[5] A_DIN[33] 1.06 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_projection.op_pmin[48]/Q 310.3 fF (at most 300)
    fail routing top_layer: 45 nets above Metal5: clk on TopMetal2 at 1856.000 2015.000 um, ...

The figures of every mode and corner are r15's (``r15_release_1_0.rst``,
section 5). The top-layer item was tried again on this database with
signoff 1.6d and is unchanged: it counts the 45 bond-pad port pins.

3 Own checks
============

Every own check passed on the ECO database, with each must-fail twin
seen to fail, and the figures equal r15's:

.. list-table:: Own checks of r16
   :header-rows: 1

   * - Check
     - Result
   * - Chains
     - 10 chains of 822 to 823 flops, one lockup latch each, every
       ``SCE`` on ``scan_en``
   * - Utilization
     - 53.72% (1,180,378 um2 of cells, 919,551 um2 of macros, 3,909,290
       um2 of core)
   * - Clock report
     - ``clk`` register skew 0.545 ns slow, 0.346 ns fast; SRAMs ahead
       of the register mean by 1.09 to 1.17 ns slow
   * - IR drop of the BIST run
     - VDD 1.49%, VSS 1.32% at 144.22 mW (1.25 times 115.38 mW)
   * - Signal layers
     - 57,773 routed signal nets, none above Metal5
   * - Scan simulation of the final netlist
     - pass, 394 s
   * - BIST simulations of the final netlist
     - clean models pass and each of the 11 stuck macros is named, 10,282
       cycles
   * - Four-state reset check
     - pass, 17 s
   * - Views
     - 13 of 13 read
   * - Pinout and chain map
     - regenerated, equal to the committed ``doc/pinout.rst`` and
       ``doc/chain_map.rst`` apart from the run named in their first line

The run ended at 04:24 with ``make`` exiting 0, 2 hours 31 minutes after
it started, while other runs shared the machine from 02:45 on.

4 What it decided
=================

The release database of 1.0 is rebuilt from committed files by one
``make signoff`` of a clean checkout, with the same result to the byte,
so the flow is repeatable at ten threads. The open items stay as r15 left
them, and the closure work that followed (r17 to r19) starts from this
base database.
