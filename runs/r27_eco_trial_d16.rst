.. ==========================================================================
.. r27_eco_trial_d16.rst : ECO trial of doorway_pa_d16 at ffc384d
.. ==========================================================================

=============================================
r27 ECO trial of the 16-direction chip
=============================================

r27 is the trial of release 1.2's build inputs (ffc384d) for
``doorway_pa_d16``. It took a copy of r26's build folder, whose flow
stages and first ECO round ffc384d does not change, with every file's date
set after the checkout's so that ``make`` would keep them, and with the
second ECO round and all that follows it removed. ``make signoff
DIRECTIONS=16 NUM_CORES=12`` then ran the second round, its route, the
views, the whole sign-off and the own checks, from 15:01 to 17:09, uninterrupted, with the release run r28 starting beside it at 15:18 (section 4).

1 Cause of r26's setup miss
===========================

r26 missed setup by 0.201 ns at one endpoint, the labeler's
``label_overflow_pulse``, fed from ``state_q[2]``. On r26's database of
record, with sign-off's slow SPEF, the path's last gate is a
``sg13g2_nor4_2`` at x = 1704 um that drives 89 fF: a 450 um wire to a
wire buffer at x = 2152 um, which drives 450 um more to the register at
x = 2604 um, beside the SPI status register that its output feeds. The
gate's output slew is 1.22 ns and its delay 1.02 ns. The path's logic
runs from x = 1700 um to 2500 um and back.

The second ECO round read this endpoint at -0.14 ns before it, and
repaired it by sizing cells and swapping pins to +0.070 ns. A pin swap
leaves the net without its extracted parasitics for the rest of the round,
so that figure is optimistic; after the route sign-off read -0.201 ns.
The round's rule for gates on long nets (a buffer beside the driver,
taking its loads beyond 100 um) starts at 100 fF, and this net has 89 fF
at the slow corner.

2 Change
========

The derivative's second ECO round takes gates from 80 fF
(``ECO_DRIVE_PF_2`` in the Makefile); its first round and both rounds of
the 12-direction chip keep 100 fF. On r26's first-round route, with the
round's own extraction at the slow corner, three gates within 0.2 ns of
setup drive 80 to 100 fF with a load beyond 100 um (``sg13g2_and3_2`` on
84 fF, ``sg13g2_mux2_2`` and ``sg13g2_nor4_2`` on 89 fF). In r27 the
round put a ``sg13g2_buf_16`` beside four gates more than r26's round
(``_104356_``, ``_116506_``, ``_160257_`` and ``_160785_``, 12 against
8); every other entry of its plan equals r26's.

The 12-direction chip's ECO command lines, printed with ``make -n`` for
both repair rounds and every step before them, hold the same words
before and after the change, in another order, and no script changed.

3 Result
========

After the round's route the ECO's own session, with a new extraction,
read the endpoint at +0.452 ns and the worst setup slack in func at the
slow corner at +0.23 ns. The nor4_2 now drives 21 fF (0.35 ns), the new
buffer the long wire (0.26 ns), and the round sized the wire buffer to
``sg13g2_buf_16``.

::

  OPEN  routing      5 of 6 items passed (top_layer: 45 bond-pad ports on TopMetal2)
  SIGNOFF OPEN doorway_pa_d16 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Sign-off read ``label_overflow_pulse`` at +0.452 ns. The one open item
is the top-layer row, which ffc384d lists for the derivative.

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
``u_pool.candidate_label[1]`` (0.230 ns in r26).

.. list-table:: Loop setup slack on the database of record, slow corner, ns
   :header-rows: 1

   * - Loop
     - r26
     - r27
   * - ``g_bank[0..2]``
     - 1.226, 1.351, 1.424
     - 1.226, 1.352, 1.424
   * - ``g_bank[3..5]``
     - 0.169, 0.257, 0.208
     - 0.169, 0.258, 0.207
   * - ``g_bank[6]``, ``g_bank[7]``
     - 1.269, 1.047
     - 1.269, 1.047
   * - ``u_area_bank``
     - 0.726
     - 0.726
   * - ``u_eq_table``
     - 1.457
     - 1.457

The figure of ``g_bank[4]`` and of the area bank is the worst path into
the bank's write data from any register (its own loop: 1.009 and 0.952
ns). The placement, tree and flow-database figures are r26's, whose
databases r27 used.

Other figures equal r26's: 57,681 logic cells and 9,567 registers, die
3523.00 x 2407.86 um, utilization 53.49%, clock slew 120.6 ps, workload
IR 0.73% on VDD and 0.66% on VSS at 118.9 mW, DRC 0 (928 Pad.fR inside
black boxes noted), LVS clean on 632,999 instances, coverage 99.43% and
98.22%, mutants 26 of 30 and 18 of 20, gatesim 24 of 24, equivalence of
9,567 registers and 3,096 macro inputs.

Own checks, all passing with their must-fail twins (``make signoff``
status 0 for both): chains of 950 to 951 flops with one lockup latch each,
utilization 53.49%, ``clk`` skew 0.586 ns slow and 0.402 ns fast with the
SRAMs 1.14 to 1.42 ns ahead at slow, BIST-run IR 1.02% on VDD and 1.22%
on VSS at 177.2 mW, 78,140 routed signal nets none above Metal5, scan
simulation of the final netlist (664 s), BIST on the final netlist clean
and with a stuck bit in each of the 13 macros, each named (10,282
cycles), reset check with IDCODE 0x1d0a4001, views 13 of 13 named
``doorway_pa_d16``.

4 Release commit and open items
===============================

ffc384d holds the change and the derivative's top-layer row, which is
the whole of its open-item list for ``doorway_pa_d16``. That list was
written before r27 ran, from r26's sign-off, and the release run r28 of
ffc384d started at 15:18, once r27's second round and route had run and
the ECO's own session read the endpoint at +0.452 ns, but before r27's
sign-off. r27's sign-off gave SIGNOFF OPEN with that row alone at 16:18, and its own checks and simulations passed by 17:09, so the list
that r28 reads is r27's.

5 Open
======

* The top-layer item stays under its 'tool:' row; ``make wire-layers
  DIRECTIONS=16`` stands in.
* The 0.3 ns aim before the ECO (design review D1) is still missed by
  ``g_bank[3..5]``.
* The bench runs take 83 s together, over the 40 s that
  sign-off asks.
