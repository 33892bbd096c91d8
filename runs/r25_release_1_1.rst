.. ==========================================================================
.. r25_release_1_1.rst : release run of doorway-pa 1.1 at 1b69811
.. ==========================================================================

==============================================
r25 Release run
==============================================

The release run built the chip with ``make signoff NUM_CORES=12`` in a
clean checkout of 1b69811, into an empty build folder, in one
uninterrupted run from 02:54 to 06:03: synthesis to the base database,
both ECO rounds, the views, the whole sign-off and the project's own
checks. Nothing in the checkout changed while it ran. 1b69811 holds the
ECO changes ef643bd and 493b86a on top of r23's inputs, and its open-item
list was written from r24 (``r24_eco_trial.rst``), the trial of the same
build inputs.

1 Verdict
=========

The verdict is SIGNOFF OPEN, and ``make signoff`` exited 0::

    SIGNOFF OPEN doorway_pa (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the top-layer row, which stood under its 'tool:'
row of the release commit's list. ``runs/signoff.csv`` is renewed from
this run (``--record``). All 147
figures of sign-off's report equal those of the trial r24 except the
bench's simulation time (61.9 s against 55.5 s), and the ECO's first-round
database and the base netlist are the same files as r24's, byte for
byte.

.. list-table:: Worst slack by mode and corner, ns
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup func, bist
     - 0.249
     - 3.068
     - 3.776
   * - hold func, bist
     - 0.250
     - 0.172
     - 0.093
   * - setup shift, capture
     - 4.370
     - 5.896
     - 6.737
   * - hold shift, capture
     - 0.250
     - 0.172
     - 0.093
   * - recovery, removal
     - 0.599, 1.132 (func); 17.368, 1.029 (capture)
     - 3.464, 0.670; 21.535, 0.506
     - 5.019, 0.409; 23.830, 0.218

The worst setup path runs from the labeler's ``member_label_q[0]`` to
``u_pool.candidate_label[3]``, and the worst hold path at the fast corner
from ``g_bank[5]`` ``record[58]`` to the results register
``u_output.record[378]``.

2 Macro loops before and after
==============================

The loops were timed from each macro's clock pin to its own write data
at the slow corner. The flow columns are the base database before the
ECO with its extraction scaled by 1.12 (``flow/report_loops.tcl``); the
after columns are the database of record with the views' slow SPEF
(``make loop-report``), for r19 and r21 OpenSTA on sign-off's database,
SPEF and effective SDC. r19 is release 1.0, r21 and r23 the earlier
release runs of 1.1. The r25 flow column was read on r25's own
base database and equals r23's. The r25 after column gives the same
figures with sign-off's own slow-corner SPEF.

.. list-table:: Loop setup slack, ns
   :header-rows: 1

   * - Loop
     - r19 flow
     - r21 flow
     - r25 flow
     - r19 after
     - r21 after
     - r23 after
     - r25 after
   * - ``u_area_bank``
     - -0.197
     - 0.802
     - 0.986
     - -0.149
     - 0.861
     - 0.974
     - 0.990
   * - ``g_bank[0]``
     - 0.531
     - 1.235
     - 1.382
     - 0.663
     - 1.336
     - 1.417
     - 1.325
   * - ``g_bank[1]``
     - 0.821
     - 1.236
     - 1.270
     - 0.906
     - 1.338
     - 1.261
     - 1.243
   * - ``g_bank[2]``
     - 0.800
     - 1.308
     - 1.318
     - 0.972
     - 1.444
     - 1.299
     - 1.316
   * - ``g_bank[3]``
     - -0.203
     - 0.383
     - 0.072
     - 0.156
     - 0.535
     - 0.124
     - 0.271
   * - ``g_bank[4]``
     - -0.303
     - 0.353
     - 0.295
     - -0.054
     - 0.453
     - 0.386
     - 0.422
   * - ``g_bank[5]``
     - -0.179
     - 0.316
     - 0.235
     - 0.138
     - 0.419
     - 0.285
     - 0.348
   * - ``u_eq_table``
     - 1.941
     - 1.733
     - 1.273
     - 1.998
     - 1.600
     - 1.428
     - 1.317

Every loop meets at sign-off. ``g_bank[3]``, ``[4]`` and ``[5]``, in the
middle bank row, are below the 0.3 ns asked of the flow's database, and
the ECO's second round, which repairs to 0.3 ns, gives them 0.271 ns or
more. Their lane cells lie far from the bank's pins
(``r22_release_trial.rst``, section 4).

3 Own checks
============

Every own check passed, each must-fail twin failed on its bad input, and
``make signoff`` exited 0:

* utilization 53.20%;
* ``clk`` register skew 0.820 ns at slow (limit 0.87 ns);
* BIST-run IR drop VDD 0.86%, VSS 1.14% at 144.16 mW (1.25 times
  115.33 mW);
* 64,193 routed signal nets, none above Metal5;
* chains of 822 to 823 registers with one lockup latch each; scan shift
  and capture simulation of the final netlist passed (554 s);
* BIST simulation clean and with a stuck bit in each of the 11 macros,
  each named, 10,282 cycles; reset check passed;
* pinout and chain map regenerated from this database, views 13 of 13.

The layout picture (``layout_final.png``) is drawn from this database.

4 Open
======

Only the top-layer row stays open, as a 'tool:' row: at this level the
45 signal ports are the bond pads on TopMetal2, which the check counts
with the nets, and ``make wire-layers`` stands in. Not run: the extra
rules of the DRC deck.
