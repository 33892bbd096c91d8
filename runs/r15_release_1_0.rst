.. ==========================================================================
.. r15_release_1_0.rst : release run of doorway-pa 1.0
.. ==========================================================================

==============================================
r15 Release run
==============================================

The release run built the chip with ``make signoff NUM_CORES=10`` from a
clean checkout into an empty build folder, judged it with the whole
sign-off and ran the project's own checks on the database of record, the
timing ECO's. It was made in three steps, because two faults stopped the
first attempts. Every step used the same build folder and ten threads.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - Step
     - Commit
     - What ran
   * - r14
     - a6260ff
     - ``make signoff`` from a clean checkout and an empty build folder,
       through synthesis, placement, the clock tree and hold repair (28
       min). It stopped in global routing's antenna repair (section 1).
   * - r15, flow
     - 9617aca
     - the same build folder in a clean checkout of 9617aca, its stages
       up to hold repair found up to date (9617aca changes only
       ``grt_pre.tcl``), then global and detailed routing, the flow's GDS
       and a first ECO, stopped when the base database's sign-off showed
       the test modes' hold misses (section 3)
   * - r15, ECO and sign-off
     - RELEASE
     - ``make signoff`` in the same checkout at RELEASE, which changes only
       the ECO, the records and the open-item list: the ECO, the views,
       the whole ``signoff run --record -j 10`` and the own checks

No stage was built twice with different inputs, and the flow inputs of
each stage are those of RELEASE. The run was not one uninterrupted
``make signoff`` of a clean checkout, and this record says so wherever a
figure depends on it.

1 First attempt (r14)
=====================

Global routing stopped in its antenna repair::

    [INFO GRT-0012] Found 79 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net7558

``net7558`` is ``rst_n``'s own net behind its pad buffer. It reaches the
configuration reset synchronizer directly and crosses the die, and
``cts_post.tcl`` holds every reset synchronizer's net so that hold repair
puts the soft reset's removal delay ahead of the reset gate. The hold is
needed only by the tree's and the mode rounds' hold repair, so
``grt_pre.tcl`` now frees those nets before global routing (9617aca).

2 Flow
======

Synthesis took 2.2 minutes, placement 2.4, the clock tree with its hook
6.0, the five hold rounds 5, global routing with repair 14.2, detailed
routing 21.0 and the final report 3.0 (r14 and r15 logs). Global routing
ended with no overflow on any layer, and detailed routing with no
violation and no antenna fault.

The clock hook left every lane clock gate within 0.16 ns of the ``clk``
register mean at the slow corner on placement parasitics (mean 2.859 ns
over 5,737 registers), behind one delay cell of its own each. The hook's
repair inserted 61 hold cells and the mode rounds 371 (332 in shift at
the fast corner), against 187 and 646 in r10.

Repair after global routing saw the slow corner's wire capacitance
(``set_rc.tcl``) and ended at -0.908 ns, 111 endpoints, all on paths from
``res_ready`` into the results registers::

    final |  98 |  809 |  390 |  0 |  214 | +0.4% | -0.908 | -2.7 | -32.8 | 111 | u_core.u_output.res_data_q\[1\]$_DFFE_PN0P_/D

Those misses are not real. The flow loads both corners in one session,
and the forwarded ``res_clk``, which launches ``res_ready``, then takes
latencies of both. A session with the slow corner alone on the same
database and parasitics reads +1.59 ns on that endpoint, and -0.665 ns
worst, into the area bank's write data. Repair spent its effort on the
false misses and removed 98 buffers, hold cells on ``res_ready`` among
them (section 3).

The flow's estimate, its own extraction and sign-off agree as follows on
the base database (func, slow corner). The global-routing figures come
from a session with the slow corner alone and ``set_rc.tcl``, the
extracted ones from the ECO's first report, which extracts with the
kit's rules and scales capacitance by 1.12, and the sign-off ones from
``signoff run --only slack,clocks,electrical -D variant=base``.

.. list-table:: Setup at the slow corner, base database
   :header-rows: 1

   * - Figure
     - Global routing estimate
     - Flow, extracted
     - Sign-off
   * - WNS (ns)
     - -0.665
     - -0.26
     - -0.256
   * - TNS (ns)
     - -61.9
     - -4.90
     - -4.903
   * - ``g_bank[4]`` write data ``A_DIN[24]`` (ns)
     - -0.379
     - not reported
     - -0.256
   * - ``pair_odd[4]`` camera register (ns)
     - 1.195
     - not reported
     - 1.493

The flow's extracted figures equal sign-off's to 0.01 ns, so the ECO
repairs what sign-off judges. The global-routing estimate is 0.3 to
0.4 ns pessimistic on the worst paths, by the margin built into
``set_rc.tcl`` for short nets.

3 Test-mode hold before the ECO
===============================

Sign-off of the base database (timing, clock and electrical groups
only) read::

    fail setup/func/slow_1p08V_125C: -0.25591 ns, g_bank[4] A_DOUT[23] to A_DIN[24]; 53 of 16650 endpoints miss, by 4.903 ns in all
    fail hold/func/fast_1p32V_m40C: -0.017964 ns, g_bank[0].u_lane.record[14] to u_statistics.capture_projection[14]; 1 endpoint
    fail hold/shift/slow_1p08V_125C: -0.7613 ns, res_ready to u_core.u_output.sent_toggle/D; 28 endpoints
    fail hold/shift/fast_1p32V_m40C: -0.35492 ns, res_ready to u_core.u_output.sent_toggle/D; 64 endpoints
    fail hold/capture/slow_1p08V_125C: -1.2336 ns, scan_en to g_bank[1].u_lane.operand[28]/SCE; 379 endpoints
    fail hold/capture/fast_1p32V_m40C: -0.68463 ns, scan_en to g_bank[1].u_lane.operand[28]/SCE; 1178 endpoints

Recovery and the port skew of every clock passed. Capture-mode hold on
``SCE`` was new: repair after global routing had rebuffered ``scan_en``'s
tree against the higher wire capacitance, and the faster tree reached the
late lane registers before their hold ended. The ``res_ready`` misses
came back because that repair removed its hold cells. ``scan_en`` is held
at 0 in func and bist, so the ECO (1320851) puts three delay cells in its
trunk at the pad, and two behind ``res_ready``'s held pad cell, where
only ``res_ready``'s own paths pass. The first ECO run was stopped for
this.

4 ECO
=====

ECOFIGURES

5 Sign-off
==========

SIGNOFFFIGURES

6 Own checks
============

OWNFIGURES
