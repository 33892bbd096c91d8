.. ==========================================================================
.. r50_antenna_diodes.rst : antenna diodes and ring spacing on both chips
.. ==========================================================================

=====================================================
r50 and r51, antenna diodes and the TopMetal2 ring
=====================================================

r48's GDS, read with a stricter copy of the kit's antenna deck in which a
driver or a diode counts only once the metal checked so far joins it, had
three ``A_BIST_ADDR`` nets of ``g_bank[0]``'s SRAM over the cumulative
ratio of 200 on Metal4 (232 to 268). The SRAM LEF gives only part of the
metal behind an input pin, so the router's check and repair passed them.
The same GDS broke TM2.bR twice: the two TopMetal2 ring lines, 8 um wide
and the full core edge long, were 4 um apart on the south and north sides,
where a line wider than 5 um needs 5 um over a run of more than 50 um. The
kit's deck does not report that rule on this layout, and neither does
sign-off.

7aafc86 adds ``antenna_diodes.tcl`` before global routing: a diode in the
first free site in front of every SRAM and pad input whose net has no
driver within 40 um, and one beside every gate that a pad drives
(specification, section 9.6). The ring lines are now 5 um apart and 1 um
from the core, so the outer line keeps its 5 um to the pads. 1547010 adds
the own check ``make antenna-gds`` with the stricter deck.

r50 (``make signoff NUM_CORES=7``) and r51 (``make signoff DIRECTIONS=16
NUM_CORES=8``) are clean clones of 7aafc86 into empty build folders, side
by side from 19:35.

1 Diodes
========

.. list-table:: Diodes placed by the flow
   :header-rows: 1

   * - Step
     - r50 (``doorway_pa``)
     - r51 (``doorway_pa_d16``)
   * - Before global routing: SRAM and pad inputs
     - 1,454 (1,101 inputs with a driver within 40 um)
     - 1,679 (1,440)
   * - Before global routing: gates that pads drive
     - 49
     - 51
   * - ECO round 1 route: pins that repair moved off their diode's net
     - 190 and 3
     - 195 and 3
   * - ECO stage ``eco_antenna.tcl`` (a0d5003)
     - 1
     - not run (no miss left)
   * - Antenna cells in the database of record
     - 2,018, 10,984 um2
     - 2,295, 12,492 um2

Only the diodes were legalized; every other cell kept its site. The first
global route had no overflow, and the flow's detailed route ended with no
violation and no antenna fault on both chips.

2 Antennas in the GDS
=====================

``make antenna-gds`` (25 to 35 minutes at 3 threads) on the GDS of each
chip:

.. list-table:: Stricter antenna deck, gates over the limit of 200
   :header-rows: 1

   * - GDS
     - Result
   * - r50, flow's GDS before the ECO
     - PASS; two gates of ``fanout3537`` (``sg13g2_buf_1``) stand at 200.4
   * - r50, ECO GDS
     - FAIL; ``fanout5129`` (``sg13g2_buf_1``) at 469.9 on Metal3
   * - r51, ECO GDS
     - PASS; two gates of ``hold11684`` (``sg13g2_dlygate4sd3_1``) stand
       at 203.2 on Metal2

No SRAM or pad input is listed in any of the three. The twin
``antenna-gds-fails`` passed on r51's build folder.

r50's miss is new and is the router's own. Its second ECO route left one
net over the limit after three rounds of ``repair_antennas``::

    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0001] Found 1 pin violations.

and sign-off's antenna check failed on the same pin::

    FAIL  antenna      0 of 1 items passed, 124 s
            fail nets: 1 nets break an antenna rule: net5176 on Metal3 at
            fanout5129/A (ratio 469.14, at most 200.00)

``fanout5129`` sits in the first row below the area bank's pin halo, which
the input diodes now fill. ``repair_antennas`` legalized its 20 diodes 60
to 80 um away, on a part of the net that joins the gate only above Metal3.
a0d5003 adds the ECO stage ``eco_antenna.tcl``: a gate that the route's
antenna rounds leave over the limit moves, with a diode of its own, into
the nearest row gap that holds both, and its nets are routed again. On
r50's second-round database (4 threads) it moved ``fanout5129`` 79 um south
and routed 2 nets, with no routing violation and no antenna violation
left::

    eco_antenna: 1 gate pins over the limit: fanout5129/A
    eco_antenna: fanout5129/A moved from 1712640 1186920 to {1715040 1107540} beside antenna_gate_0
    eco_antenna: 0 gate pins over the limit after the move:

r51 had no antenna violation after its ECO route, and the stage then
writes its input unchanged.

3 TM2.bR
========

The kit's TopMetal2 table (run_drc.py ``--table topmetal2``, recommended
rules on) reports nothing on two 8 um lines 4 um apart over 60 um, so it
cannot judge this rule in this KLayout. The rule was measured with the
KLayout script below, which was run by hand and is not part of the flow:
a space check of 5.0 um by projection over more than 50 um on merged
TopMetal2, keeping each pair with an edge on a part wider than 5 um.

::

    tm2 = db.Region(cell.begin_shapes_rec(layout.layer(134, 0)))
    tm2.merge()
    wide = tm2.sized(-2500).sized(2500)
    pairs = tm2.space_check(5000, False, db.Metrics.Projection, None, 50001, None)
    # a pair counts when either edge touches wide

.. list-table:: TM2.bR pairs
   :header-rows: 1

   * - GDS
     - Pairs
   * - r50, flow's GDS, with the south inner ring line moved back 1 um
     - 1, at (1761.36, 335.76), 4.000 um over 2846.6 um
   * - r50, flow's GDS
     - 0 (395 TopMetal2 polygons, 337 wider than 5 um)
   * - r50, ECO GDS with seal ring and fill, at 7aafc86 and after a0d5003's stage
     - 0 and 0
   * - r51, ECO GDS with seal ring and fill
     - 0

The first row reproduces the marker of r48 at the same place, which shows
that the script sees the fault.

4 Sign-off and own checks
=========================

r50 at 7aafc86 gave SIGNOFF FAIL on the antenna net above, with the
routing group open on its 'tool:' row and 27 groups passed. Its database
then went through a0d5003's ECO stage as its own stage (its output taken
from the run above, at 4 threads), the final report, GDS and views again
(``make eco views NUM_CORES=4`` in r50's folder), and the whole sign-off
and the own checks side by side on the new database of record.

::

    SIGNOFF OPEN doorway_pa (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Antenna passed (1 of 1), and so did DRC (no marker counted; 928 Pad.fR
inside black boxes noted; extra rules not run) and LVS (28 of 28). The
sign-off ran from 00:08 to 00:54, beside the own checks.

r51's sign-off passed every group that ended before its process was
killed, antenna among them, with routing open on the 'tool:' row. Of the
groups run afterwards with ``--only``, drc (no marker counted; 928 Pad.fR
inside black boxes noted), ir, mutants and lvs (28 of 28) passed. goals
could not be judged in that run, since its figures come from the bench
and placement groups that it did not run, so the derivative's goals were
not judged on r51.

.. list-table:: Worst slack in ns, sign-off on extracted parasitics, slow / typical / fast
   :header-rows: 1

   * - Mode
     - r50 setup
     - r50 hold
     - r51 setup
     - r51 hold
   * - func, bist
     - 0.340 / 3.084 / 3.786
     - 0.307 / 0.177 / 0.095
     - 0.305 / 3.065 / 3.767
     - 0.285 / 0.164 / 0.092
   * - shift, capture
     - 2.138 / 4.130 / 5.206
     - 0.307 / 0.177 / 0.074
     - 2.807 / 4.496 / 5.430
     - 0.285 / 0.164 / 0.081
   * - extest
     - 1.515 / 1.605 / 1.693
     - 0.329 / 0.186 / 0.099
     - 2.198 / 1.993 / 1.932
     - 0.329 / 0.189 / 0.109

r50's worst func setup is ``u_output.record[366]`` (0.340 ns; 0.246 ns in
r48), and its worst fast hold ``u_output.record[320]`` in shift and
capture (0.074 ns; 0.033 ns in r48). ``tdo`` has 5.405 ns slow and 10.278
ns fast. At 7aafc86, before the stage, the figures were 0.340 ns and
0.074 ns as well. r51's worst func setup is ``u_output.record[283]`` from ``stage_id``
(0.305 ns), and its worst fast hold ``u_output.record[243]`` in shift and
capture (0.081 ns, 0.028 ns in r49). ``tdo`` has 5.107 ns slow and 10.135
ns fast.

Own checks on r51's database: every check and twin passed except
utilization (section 5). Scan shift and capture through every chain took
755 s, BIST passed clean and with each of the 13 macros stuck in turn and
named, the boundary-scan simulation from the BSDL took 26 s, and the views
read back 14 of 14. ``clk`` skew is 0.574 ns slow and 0.357 ns fast, and
the BIST-run drop is 0.99% on VDD and 1.47% on VSS at 175.8 mW (1.25 times
140.7 mW).

Own checks on r50's new database: every check and twin passed except
utilization (section 5). Scan shift and capture took 770 s, BIST passed
clean and with each of the 11 macros stuck in turn and named, the
boundary-scan simulation took 25 s, and the views read back 14 of 14.
``clk`` skew is 0.589 ns slow and 0.353 ns fast, and the BIST-run drop is
0.87% on VDD and 0.98% on VSS at 143.1 mW (1.25 times 114.5 mW).

5 Utilization
=============

The diodes cost utilization. r50's database of record fills 54.06% of
the core (1,265,827 um2 of cells and 10,984 um2 of diodes, and 919,551
um2 of macros, over 4,063,058 um2) and r51's 54.12%, against 53% +/- 1
point; r48 and r49 filled 53.79% and 53.91%. The die is held to its goal
(7,518,000 and 8,560,000 um2) and the core to the released outline, so
the 0.27 and 0.26 points of diodes take the chips over the band. The miss
is listed in ``signoff/pending``.

6 Not run or not read
=====================

r51's sign-off process was killed by the kernel for memory at 23:2x, after
24 of its groups had ended (23 passed, routing open on the 'tool:' row),
while the stricter antenna deck of both chips and a trial of the ECO
stage ran beside the two sign-offs. Its remaining groups (mutants, ir,
drc, lvs, goals) were run afterwards with ``--only`` into a folder of their
own. The extra rules of the kit's DRC deck were not run. The bench runs
take over the 40 s that sign-off asks.
