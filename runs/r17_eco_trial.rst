.. ==========================================================================
.. r17_eco_trial.rst : ECO with test-mode and corner analysis, first trial
.. ==========================================================================

=====================================
r17 ECO trial on the release base
=====================================

The open items of release 1.0 sit on the routed database, where only
extraction shows them, and the ECO's repair saw the func mode at the
slow corner alone. r17 tried an ECO that first times the routed base
database in the other modes and corners and then mends what they show
(9be5b01). It ran ``make signoff NUM_CORES=10`` in a clean checkout of
9be5b01 on a copy of r15's build folder without its ECO results: the base
database is r16's to the byte (``r16_clean_rebuild.rst``), so only the
ECO, the views and the sign-off ran. The own checks were stopped, since
the trial decided the next change before they ended.

1 What the ECO does
===================

``eco_session.tcl`` extracts the base database once and reads the SPEF
at each corner with capacitance scaled as sign-off scales it.
``eco_analyse.tcl`` times func at the fast corner, shift and capture at
the slow and fast corners and func at typical, and lists each hold
endpoint's worst path with its pins, and every register or macro clock
pin over 140 ps at typical. ``eco_timing.tcl`` then plans every change on
the unchanged database, in func at the slow corner:

* delay cells on the first pin back from each hold endpoint whose func
  setup slack can carry them, sized from the kit's Liberty for the need
  at the slow and the fast corner (``scan_en`` and ``res_ready`` keep
  their trunk delay);
* a buf_16 beside the driver of each macro input over 0.5 ns of slew, and
  of each register net over 270 fF, driving its far loads;
* a buf_16 at each slow clock pin.

Extraction took 3 minutes, the six analyses 2.5, the plan and repair
0.6, the new detailed route 23 and the report 3.5. The plan held 93 hold
pins, 13 long wires and 5 clock pins::

    eco_timing: func at slow, before
    worst slack max -0.26
    tns max -4.90
    eco_timing: 93 hold pins, 13 long wires, 5 clock pins
    eco_timing: func at slow, after on estimated parasitics for changed nets
    worst slack max -0.05
    tns max -0.11

2 Result
========

.. list-table:: Sign-off of r16 and r17 (worst slack in ns, failing endpoints)
   :header-rows: 1

   * - Check
     - r16 (c87065b's ECO)
     - r17 (9be5b01's ECO)
   * - setup func and bist, slow
     - -0.273 (41)
     - -0.363 (46), TNS -5.66
   * - hold func and bist, fast
     - -0.019 (1)
     - -0.015 (2)
   * - hold shift and capture, slow / typical / fast
     - -0.343 (14) / -0.265 (29) / -0.238 (52)
     - -0.052 (1) / -0.051 (1) / -0.050 (4)
   * - clock pin slew, typical
     - 201.5 ps (4 pins)
     - 132.2 ps, met
   * - slew
     - 6 macro pins, worst 1.06 ns
     - 2 cell inputs, 2.542 ns against 2.507 ns
   * - capacitance
     - 310 fF against 300 fF
     - met

The verdict was SIGNOFF FAIL, because the rows for clock slew and
capacitance now covered nothing, as a passing item's row must be removed.
The chain hops out of the results registers, the macro pins' slew, the
clock pins and the register capacitance were mended. Three new misses
decided the next change (86ba1f0 and 5592f54):

* Setup. ``g_bank[4]``'s ``A_DOUT[24]`` reaches write data through an
  a21oi_2 that drives 280 fF across the bank (1.81 ns of slew, 1.36 ns of
  delay). The net had 237 fF on the base database and its path -0.13 ns,
  but it was not the worst path to any endpoint, which is all the drive
  plan looked at. Gates without a larger size that drive more than 100 fF
  within 0.2 ns of the setup limit now get a buffer for their far loads.
* Hold at the fast corner. ``g_bank[2]``'s ``operand[34]`` net was split,
  and its scan hop to ``u_output.record[358]/SCD``, which stayed on the
  register's output, lost 0.22 ns: the output now drives 27 fF instead of
  287 fF. The analysis now lists endpoints within 0.2 ns of a hold miss;
  a split is left where a load lies on such a path, and the near scan
  hops of a split register get a delay cell.
* ``res_ready`` into ``sent_toggle`` in shift and capture, 0.05 ns short
  at every corner behind sd3 and sd1 delay cells: the second cell is
  now an sd3 (1.08 ns of func setup slack at that net).
* Slew behind ``fanout7668``, a buf_2 of placement's fanout repair that
  drives 722 fF (2.58 ns on the base database). Small buffers on more
  than 250 fF are now sized to buf_8, 22 of them on the base database.

Power was 101.0 mW and the IR drop 0.63% (sign-off), utilization 53.77%.
