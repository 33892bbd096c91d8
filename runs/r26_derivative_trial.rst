.. ==========================================================================
.. r26_derivative_trial.rst : first build of the 16-direction chip
.. ==========================================================================

==================================================
r26 Trial of the 16-direction chip doorway_pa_d16
==================================================

r26 is the first build of ``doorway_pa_d16`` (specification, section 12),
``make signoff DIRECTIONS=16 NUM_CORES=12`` in a clean checkout of 84aca1f
with an empty build folder, started at 08:55. It ran uninterrupted to 12:33 by its own clock and gave SIGNOFF FAIL on two
items: one setup endpoint and the top-layer item (section 6). Every own
check and both final-netlist simulations passed on the same database.

1 The 12-direction chip unchanged
=================================

The derivative changes the RTL only in the TAP's part number and in the
top module's name under a define, and adds branches to shared scripts
that a build at 12 directions does not take. The 12-direction chip was
rebuilt from 675c06c with the scripts of this work and compared with
release 1.1's run r25 (1b69811):

* The synthesized netlist ``1_2_yosys.v`` equals r25's once the
  ``(* src *)`` attributes are removed (SHA-1 e4471131 for both), which
  carry line numbers of the two edited RTL files.
* Every floorplan and placement database, ``2_1_floorplan.odb`` to
  ``3_place.odb``, and the scan chain map equal r25's byte for byte. Each
  of these stages ran with 4 threads against r25's 12.
* The views written from r25's database of record by the renamed view
  scripts equal r25's views, the SPEF dates aside, and ``make
  views-check`` passes 13 of 13. The GDS finishing step on r25's ECO GDS
  gives r25's GDS, record for record, apart from the dates of the library
  and of its 386 cells.
* The reset check, a clean BIST run, the BIST run with a stuck cell in
  macro 3 and the scan simulation on r25's final netlist give r25's
  results and logs.
* ``signoff/doorway_pa.toml`` and ``signoff/chip.toml`` together hold the
  text of r25's configuration, the include line aside.
* The clock tree, hold, routing and ECO scripts are unchanged.

The IDCODE part number follows ``DIRECTIONS``, so the 12-direction chip
keeps 0x1D0A0001, and every bench run prints the IDCODE that it reads
(0x1d0a0001 and 0x1d0a4001).

2 Size and outline
==================

.. list-table:: Synthesis and floorplan
   :header-rows: 1

   * - Quantity
     - Estimate
     - r26
   * - Logic cells after synthesis
     - about 55,800
     - 59,636 (49,344 at 12)
   * - Flip-flops
     - about 9,100 scan flops
     - 9,505 scan flops and 62 TAP flops
   * - Cell area A_cells
     - 1,163,000 um2
     - 1,171,945 um2
   * - Core
     - 2828.64 x 1704.78 um (451 rows)
     - 2828.64 x 1712.34 um (453 rows)
   * - Die
     - 3523.00 x 2400.30 um, 8,456,257 um2
     - 3523.00 x 2407.86 um, 8,482,891 um2

The cell area is 0.8% above the estimate. The logic cells are 1.21 times
those of the 12-direction chip where the first synthesis gave 1.17, so the
count is 7% above its estimate. The die is 0.9% under the outline limit of
8,560,000 um2.

3 Lane placement
================

The 12-direction chip's ``g_bank[3]`` had 0.072 ns of loop slack before
the ECO. In r25's placement 82% of its lane's cells lay more than 120 um
from the bank's pin edge, south of the bank, where the third row held
only the area bank. At 16 the third row is full, and global placement
still put 76% of ``g_bank[3]``'s lane cells, 82% of ``g_bank[5]``'s and
92% of the area lane's more than 120 um from their pin edges, south of
the third row: each lane has about as many connections to the control and
the projection unit in the south as to its bank.

Four ways of holding each lane in a band of 784.48 x 75.6 um in front of
its bank's pins were tried on the same netlist:

* the bands as inclusive or exclusive placement regions: the global
  placer counted every fixed cell of the die into each region's area,
  read a utilization of -1.5% and diverged (GPL-0305);
* each lane cell outside its band moved to the band's nearest point, the
  lanes as inclusive regions: the detailed placer failed on 2,450 other
  cells that global placement had left in the bands (DPL-0036);
* the lanes mapped into their bands without regions, by their spread in x
  and their distance from the pin edge (scaled), or by the x of the bank
  pins they meet and their hops from them (anchored), then legalized;
* after the mapping, a second global placement of the lane cells alone,
  with the other cells held, diverged (GPL-0305).

The loop report on the legal placement (``make loop-report-place``:
repair's wire parasitics, ideal clocks) gave the figures below. The second
figure of a cell is the worst path from any register into the bank's
write data where it is worse than the loop.

.. list-table:: Loop setup slack at placement, ns
   :header-rows: 1

   * - Bank
     - Global placement (r26)
     - Scaled into bands
     - Anchored in bands
   * - ``g_bank[0]``
     - 0.955
     - 0.931
     - 1.039
   * - ``g_bank[1]``
     - 1.281
     - 1.299
     - 1.122
   * - ``g_bank[2]``
     - 1.327
     - 1.105
     - 1.049 / 0.975
   * - ``g_bank[3]``
     - -0.645
     - -0.262 / -2.491
     - -0.190 / -2.740
   * - ``g_bank[4]``
     - 0.867
     - 0.941 / -1.026
     - 0.936 / -1.176
   * - ``g_bank[5]``
     - 0.324
     - -0.108 / -2.686
     - -0.183 / -2.424
   * - ``g_bank[6]``
     - 0.909
     - 0.907
     - 0.853
   * - ``g_bank[7]``
     - 0.863
     - 0.836
     - 0.835
   * - ``u_area_bank``
     - 0.447
     - -0.293 / -0.803
     - -0.649 / -1.178
   * - ``u_eq_table``
     - 1.085
     - 1.073
     - 1.058

After the clock tree and its repair (``make loop-report-tree``: platform
parasitics, propagated clocks) the plain placement and the scaled bands
gave:

.. list-table:: Loop setup slack after the clock tree, ns
   :header-rows: 1

   * - Bank
     - Global placement (r26)
     - Scaled into bands
     - r25 at 12
   * - ``g_bank[0]``
     - 1.274
     - 1.076 / 0.970
     - 1.468
   * - ``g_bank[1]``
     - 1.531
     - 1.525
     - 1.408
   * - ``g_bank[2]``
     - 1.557
     - 1.235 / 0.405
     - 1.411
   * - ``g_bank[3]``
     - 0.139
     - 0.562 / -0.369
     - 1.220
   * - ``g_bank[4]``
     - 1.237 / 0.950
     - 1.275 / -0.288
     - 0.814
   * - ``g_bank[5]``
     - 0.791
     - 0.634 / -0.446
     - 1.052
   * - ``g_bank[6]``
     - 1.231
     - 1.082 / 0.980
     -
   * - ``g_bank[7]``
     - 1.212
     - 1.064 / 0.940
     -
   * - ``u_area_bank``
     - 0.930 / 0.896
     - -0.038 / -0.757
     - 1.093 / 0.932
   * - ``u_eq_table``
     - 1.601
     - 1.589
     - 1.580

The bands shorten ``g_bank[3]``'s loop but lengthen the paths from the
lanes' own registers into the banks. Those registers also feed the
statistics unit and the results output in the south, and in the bands
their outputs carry 0.24 pF to both (``g_bank[3]`` ``record[6]``, 1.5 ns
of slew). The mapping was therefore dropped (84aca1f), and the lanes are
placed by global placement alone, as at 12. ``g_bank[3]``'s loop path
after the tree is the read data through two wire buffers, the write
tree's third level (a restoring node on 70 fF, 0.89 ns) and its root
(0.77 ns) into the select, so the ECO's second round, which repairs to
0.3 ns, can size the tree cells that the tree stage left alone at
positive slack.

4 BIST-run drop on the placed grid
==================================

``flow/ir_bist.tcl`` on r26's legal placement (placement parasitics, the
BIST activity of the script) read 4.10% on VDD and 4.82% on VSS, at a
BIST power of 461 mW (576 mW at 1.25 times). The same script on r25's
placement reads 3.30% on VSS at 319 mW, where r25's final database drew
115.3 mW. Before the clock tree every register's clock pin sees the slew
of one unbuffered net, and the registers' internal power reads 374 mW
against 19 mW once the tree is built:

::

  Group                  Internal  Switching    Leakage      Total
  Sequential             3.74e-01   1.17e-04   3.60e-05   3.74e-01  81.1%   3_place.odb
  Sequential             1.89e-02   1.16e-04   3.60e-05   1.90e-02  13.6%   4_cts.odb

The first database with its tree (``make ir-bist-tree``, placement
parasitics) gives the drop of the plan's estimate:

::

  IR BIST power 140.30 mW, scaled by 1.25 to 175.38 mW
  IR PASS VDD worst drop 11.00 mV, 1.02% of 1.08 V, limit 2.00%
  IR PASS VSS worst drop 13.70 mV, 1.27% of 1.08 V, limit 2.00%

On the database of record ``make ir-bist`` gave 1.02% on VDD and 1.22%
on VSS at 177.2 mW (1.25 times 141.75 mW).

5 Bench at 16 directions
========================

``signoff run signoff/doorway_pa_d16.toml --only
lock,design,bench,coverage,mutants`` passed every check: run rate 2.000
cycles, merge rate 2.964 cycles, BIST 10,280 cycles over 13 macros,
coverage 99.43% of lines and 98.22% of branches, mutants 26 of 30 and 18
of 20 in control logic, with the same six survivors as at 12. The first
run at 16 failed in ``workload``: 47 of 920 records were dropped. The
chip was right: a record takes 72 cycles on the results bus at 16, and the
model had sent records back to back. The model now counts the gap before
the next read, and the 16-direction workload holds 827 particles. The
first mutant run caught 25 of 30: the overflow case reached the bit-12
compare of ``g_bank[4]`` only at 12 directions, and now searches the frame
width and line pair for each build. The bench runs take 44 to 60 s
together on a loaded machine, over the 40 s that sign-off asks.

6 Flow and sign-off
===================

Routing ended with no overflow and 0 violations. The loops at the slow
corner were:

.. list-table:: Loop setup slack, ns
   :header-rows: 1

   * - Bank
     - Placement
     - Tree
     - Flow database before the ECO
     - Database of record
   * - ``g_bank[0..2]``
     - 0.955, 1.281, 1.327
     - 1.274, 1.531, 1.557
     - 1.258, 1.407, 1.500
     - 1.226, 1.351, 1.424
   * - ``g_bank[3..5]``
     - -0.645, 0.867, 0.324
     - 0.139, 0.950, 0.791
     - -0.127, 0.163, -0.028
     - 0.169, 0.257, 0.208
   * - ``g_bank[6]``, ``g_bank[7]``
     - 0.909, 0.863
     - 1.231, 1.212
     - 1.232, 1.090
     - 1.269, 1.047
   * - ``u_area_bank``
     - 0.447
     - 0.896
     - 0.832
     - 0.726
   * - ``u_eq_table``
     - 1.085
     - 1.601
     - 1.446
     - 1.457

Every loop meets at sign-off; ``g_bank[3]`` and ``[5]`` miss before the
ECO and the 0.3 ns aim is missed by ``g_bank[3..5]`` there.

::

  FAIL  slack        76 of 78 items passed
        fail setup/func/slow_1p08V_125C: -0.20139 ns, u_core.u_labeler.state_q[2]$_DFF_PN0_/Q
             to u_core.u_labeler.label_overflow_pulse$_DFF_PN0_/D; 1 of 19122 endpoints miss
  FAIL  routing      5 of 6 items passed (top_layer: 45 bond-pad ports on TopMetal2)
  SIGNOFF FAIL doorway_pa_d16 (not signed off): 27 passed; failed: routing, slack

The ECO's second round left that endpoint at +0.070 ns before its route;
the route moved it to -0.201 ns. The top-layer item is the 'tool:' row of
the 12-direction chip, which ``signoff/pending`` did not yet list for the
derivative.

.. list-table:: Sign-off figures of r26
   :header-rows: 1

   * - Item
     - Figure
   * - Setup func/bist, slow, typical, fast
     - -0.201, 2.857, 3.619 ns
   * - Setup shift/capture, slow, typical, fast
     - 4.700, 6.077, 6.836 ns
   * - Hold func/bist, slow, typical, fast
     - 0.306, 0.181, 0.092 ns
   * - Hold shift/capture, slow, typical, fast
     - 0.300, 0.181, 0.092 ns
   * - Recovery, removal at worst
     - 0.434, 0.134 ns
   * - Logic cells, registers
     - 57,681, 9,567
   * - Die, utilization
     - 8,482,891 um2, 53.49%
   * - Clock slew, IR (workload)
     - 120.6 ps, 0.73% at 118.9 mW
   * - DRC, LVS, gatesim, coverage, mutants
     - 0, clean, 24 of 24, 99.43/98.22%, 26 of 30 and 18 of 20

Own checks, all passing with their must-fail twins: chains 950 to 951
with one lockup latch each, utilization 53.49%, clock report (clk skew
0.586 ns slow), BIST-run IR 1.02/1.22%, 78,136 nets none above Metal5,
scan simulation (604 s), BIST clean and with a stuck bit in each of the
13 macros, each named (10,282 cycles), reset check with IDCODE
0x1d0a4001, views 13 of 13 named ``doorway_pa_d16``.

7 Open
======

* The labeler endpoint above (-0.201 ns) needs a repair before a release
  commit can be written; no release run was made.
* The top-layer row needs its 'tool:' entry for ``doorway_pa_d16``.
* The 0.3 ns aim before the ECO (design review D1) is missed by
  ``g_bank[3..5]``.
* The bench runs take over 40 s together.

