.. ==========================================================================
.. r23_release_1_1.rst : release run of doorway-pa 1.1 at 2175e56
.. ==========================================================================

==============================================
r23 Release run
==============================================

The release run built the chip with ``make signoff NUM_CORES=12`` in a
clean checkout of 2175e56, into an empty build folder, in one
uninterrupted run from 21:32 to 00:50: synthesis to the base
database, both ECO rounds, the views, the whole sign-off and the
project's own checks. Nothing in the checkout changed while it ran.
2175e56 holds the floorplan of db6071c and the ECO of ac705b5, and its
open-item list was written from r22 (``r22_release_trial.rst``), the
trial of the same build inputs.

1 Verdict
=========

The verdict is SIGNOFF OPEN, and ``make signoff`` exited 0::

    SIGNOFF OPEN doorway_pa (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

Every failed item stood under a row of the release commit's list, and
``runs/signoff.csv`` is renewed from this run (``--record``). All 147
figures of sign-off's report equal those of the trial r22 except the
bench's simulation time (59.7 s against 56.7 s), so the worst paths are
the ones described in ``r22_release_trial.rst``, section 3: setup at the
labeler's ``candidate_label[3]`` after the second ECO round's full route,
and hold at ``g_bank[0]`` ``operand[7]/D`` behind that round's clock-pin
buffer. The top-layer item stood under its 'tool:' row, as it did when
tried again in r22.

.. list-table:: Worst slack by mode and corner, ns (failing endpoints)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup func, bist
     - -0.066 (1)
     - 3.062
     - 3.774
   * - hold func, bist
     - 0.169
     - 0.051
     - -0.011 (1)
   * - setup shift, capture
     - 4.383
     - 5.904
     - 6.735
   * - hold shift, capture
     - 0.169
     - 0.051
     - -0.011 (1)
   * - recovery, removal
     - 0.580, 1.122 (func); 17.273, 1.069 (capture)
     - 3.453, 0.664; 21.492, 0.530
     - 5.013, 0.404; 23.816, 0.232

2 Macro loops before and after
==============================

The loops were timed from each macro's clock pin to its own write data
at the slow corner. The flow columns are the base database before the
ECO with its extraction scaled by 1.12 (``flow/report_loops.tcl``); the
after columns are the database of record with the views' slow SPEF
(``make loop-report``), for r19 and r21 OpenSTA on sign-off's database,
SPEF and effective SDC. r19 is release 1.0 and r21 the first release run
of 1.1.  The r23 after
column was read on r23's own database and SPEF, and equals r22's. The
r23 flow column is r22's, whose build inputs are the same.

.. list-table:: Loop setup slack, ns
   :header-rows: 1

   * - Loop
     - r19 flow
     - r21 flow
     - r23 flow
     - r19 after
     - r21 after
     - r23 after
   * - ``u_area_bank``
     - -0.197
     - 0.802
     - 0.986
     - -0.149
     - 0.861
     - 0.974
   * - ``g_bank[0]``
     - 0.531
     - 1.235
     - 1.382
     - 0.663
     - 1.336
     - 1.417
   * - ``g_bank[1]``
     - 0.821
     - 1.236
     - 1.270
     - 0.906
     - 1.338
     - 1.261
   * - ``g_bank[2]``
     - 0.800
     - 1.308
     - 1.318
     - 0.972
     - 1.444
     - 1.299
   * - ``g_bank[3]``
     - -0.203
     - 0.383
     - 0.072
     - 0.156
     - 0.535
     - 0.124
   * - ``g_bank[4]``
     - -0.303
     - 0.353
     - 0.295
     - -0.054
     - 0.453
     - 0.386
   * - ``g_bank[5]``
     - -0.179
     - 0.316
     - 0.235
     - 0.138
     - 0.419
     - 0.285
   * - ``u_eq_table``
     - 1.941
     - 1.733
     - 1.273
     - 1.998
     - 1.600
     - 1.428

Every loop meets. ``g_bank[3]``, ``[4]`` and ``[5]``, in the middle bank
row, are below the 0.3 ns asked of the flow's database, and ``g_bank[3]``
keeps 0.124 ns after the ECO: its lane cells lie far from the bank's
pins (``r22_release_trial.rst``, section 4).

3 Own checks
============

Every own check passed, each must-fail twin failed on its bad input, and
``make signoff`` exited 0:

* utilization 53.12%;
* ``clk`` register skew 0.809 ns at slow (limit 0.87 ns);
* BIST-run IR drop VDD 0.86%, VSS 1.16% at 144.21 mW (1.25 times
  115.37 mW);
* 63,984 routed signal nets, none above Metal5;
* chains of 822 to 823 registers with one lockup latch each; scan shift
  and capture simulation of the final netlist passed (399 s);
* BIST simulation clean and with a stuck bit in each of the 11 macros,
  each named, 10,282 cycles; reset check passed (17 s);
* pinout and chain map regenerated from this database, views 13 of 13.

The layout picture (``layout_final.png``) is drawn from this database. It
shows registers of the middle bank row's lanes on both sides of that row,
which matches the long read-data and write-data wires of ``g_bank[3]``.

4 Open
======

The two slack items of the release commit's list stand as listed, with
the top-layer row. Not run: the extra rules of the DRC deck. The causes
and the next step are in ``r22_release_trial.rst``, section 6.
