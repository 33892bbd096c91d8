.. ==========================================================================
.. r28_release_1_2.rst : release run of doorway_pa_d16 (release 1.2) at ffc384d
.. ==========================================================================

==============================================
r28 Release run of the 16-direction chip
==============================================

The release run built ``doorway_pa_d16`` with ``make signoff
DIRECTIONS=16 NUM_CORES=12`` in a clean checkout of ffc384d, into an
empty build folder, in one uninterrupted run from 15:18:39 to 19:16:42 (``make`` exit 0):
synthesis to the flow's database, both ECO rounds, the views, the whole
sign-off and the project's own checks. Nothing in the checkout changed
while it ran. Until 17:09 the trial r27 (``r27_eco_trial_d16.rst``) ran
beside it at a lower priority, and CI ran beside it from 17:13 to 17:33.
ffc384d holds the derivative's second-round ECO threshold on top of
r26's inputs and the derivative's top-layer row, and that row is the
whole of its open-item list for ``doorway_pa_d16``; r27, the trial of the
same build inputs, gave SIGNOFF OPEN with that row alone (r27's record,
section 4, says when the list was written).

1 Databases and the 12-direction chip
=====================================

r28's synthesized netlist, floorplan, placement, tree and routed flow
database (``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``6_final.odb`` and ``6_final.def``) equal r26's byte for
byte, so the placement, tree and flow-database loop figures of r26 are
r28's. Its ECO databases, the first round's route, the second round's
plan and the database of record (``eco/6_final.odb``, DEF and netlist)
equal r27's byte for byte.

The 12-direction chip built from ffc384d (``make place NUM_CORES=4`` in
a build folder of its own) gives release 1.1's synthesized netlist once
the ``(* src *)`` attributes are removed (SHA-1 e4471131 for both), and
every floorplan and placement database from ``2_1_floorplan.odb`` to
``3_place.odb`` and the scan chain map equal r25's byte for byte. Its ECO
command lines hold the same words as before ffc384d (``make -n``), and
no script that its build runs changed since r25.

2 Verdict
=========

The verdict is SIGNOFF OPEN::

    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN doorway_pa_d16 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the top-layer item (45 bond-pad ports on TopMetal2),
which stood under its 'tool:' row of the release commit's list. Slack
passed, 78 of 78 items. ``runs/signoff.csv`` is renewed from this run
(``--record``). All 147 figures of sign-off's report equal r27's except
the bench's simulation time (68.3 s against 83.0 s).

3 Timing
========

.. list-table:: Worst slack by mode and corner, ns
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup func, bist
     - 0.232
     - 2.857
     - 3.619
   * - hold func, bist
     - 0.310
     - 0.181
     - 0.092
   * - setup shift, capture
     - 4.700
     - 6.077
     - 6.836
   * - hold shift, capture
     - 0.307
     - 0.181
     - 0.092
   * - recovery, removal
     - 0.442, 1.182 (func); 18.034, 0.546 (capture)
     - 3.393, 0.706; 21.814, 0.284
     - 5.009, 0.434; 23.871, 0.134

The worst setup path runs from the labeler's ``state_q[3]`` to
``u_pool.candidate_label[1]``; ``label_overflow_pulse``, r26's miss, has
0.452 ns. The worst hold path at the fast corner ends at the statistics
unit's ``capture_projection[323]``.

.. list-table:: Loop setup slack at the slow corner, ns
   :header-rows: 1

   * - Loop
     - Placement
     - Flow database before the ECO
     - Database of record
   * - ``g_bank[0]``
     - 0.955
     - 1.258
     - 1.226
   * - ``g_bank[1]``
     - 1.281
     - 1.407
     - 1.352
   * - ``g_bank[2]``
     - 1.327
     - 1.500
     - 1.424
   * - ``g_bank[3]``
     - -0.645
     - -0.127
     - 0.169
   * - ``g_bank[4]``
     - 0.867
     - 0.163
     - 0.258
   * - ``g_bank[5]``
     - 0.324
     - -0.028
     - 0.207
   * - ``g_bank[6]``
     - 0.909
     - 1.232
     - 1.269
   * - ``g_bank[7]``
     - 0.863
     - 1.090
     - 1.047
   * - ``u_area_bank``
     - 0.447
     - 0.832
     - 0.726
   * - ``u_eq_table``
     - 1.085
     - 1.446
     - 1.457

Placement is ``make loop-report-place`` (repair's wire parasitics, ideal
clocks), the flow database ``make loop-report-flow`` (the ECO's first
extraction at the slow corner's scale), both read in r26 on databases
that equal r28's; the database of record is ``make loop-report
DIRECTIONS=16`` with the views' slow SPEF, read on r27's database, which
equals r28's. For ``g_bank[4]`` and the area bank the figure is the worst
path into the bank's write data from any register (their own loops:
1.009 and 0.952 ns on the database of record). ``g_bank[3..5]`` miss the
0.3 ns asked before the ECO.

4 Figures
=========

.. list-table:: Sign-off and own-check figures of r28
   :header-rows: 1

   * - Item
     - Figure
   * - Logic cells, registers
     - 57,681 (59,636 after synthesis), 9,567
   * - Die, core, utilization
     - 3523.00 x 2407.86 um (8,482,891 um2), 2828.64 x 1712.34 um, 53.49%
   * - Clock slew; ``clk`` skew
     - 120.6 ps; 0.586 ns slow, 0.402 ns fast, SRAMs 1.14 to 1.42 ns ahead at slow
   * - IR, workload
     - VDD 0.73%, VSS 0.66% at 118.9 mW
   * - IR, BIST run at 1.25 times its power
     - VDD 1.02%, VSS 1.22% at 177.2 mW; on the first database with its tree 1.02% and 1.27% at 175.4 mW (r26, same database)
   * - BIST
     - 10,280 cycles on the bench; 10,282 on the final netlist, clean and with a stuck bit in each of the 13 macros, each named
   * - Scan
     - 10 chains of 950 to 951 flops, one lockup latch each; scan simulation of the final netlist passes
   * - DRC, LVS
     - 0 (928 Pad.fR inside black boxes noted, extra rules not run); 632,999 instances, 0 opens, 0 shorts
   * - Bench, coverage, mutants, gatesim
     - 12 of 12 runs (68 s together); 99.43% and 98.22%; 26 of 30 and 18 of 20; 24 of 24
   * - Views
     - 13 of 13 read back, named ``doorway_pa_d16``

Own checks, all passing with their must-fail twins (sign-off and own-check
status 0): chains of 950 to 951 flops with one lockup latch each,
utilization 53.49%, clock report, BIST-run IR, 78,140 routed signal nets
none above Metal5, scan simulation of the final netlist (602 s), BIST on
the final netlist clean and with a stuck bit in each of the 13 macros in
turn, each named, reset check with IDCODE 0x1d0a4001, views 13 of 13.
``doc/pinout_d16.rst``, ``doc/chain_map_d16.rst`` and
``runs/layout_final_d16.png`` are r28's database of record.

5 Open
======

* The top-layer item stays under its 'tool:' row; ``make wire-layers
  DIRECTIONS=16`` stands in.
* The 0.3 ns aim before the ECO (design review D1) is missed by
  ``g_bank[3..5]``.
* The bench runs take 68 s together (83 s in r27), over the 40 s that
  sign-off asks.
