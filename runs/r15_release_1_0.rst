.. ==========================================================================
.. r15_release_1_0.rst : release run of doorway-pa 1.0
.. ==========================================================================

==============================================
r15 Release run
==============================================

The release run built the chip with ``make signoff NUM_CORES=10`` from a
clean checkout into an empty build folder, judged it with the whole
sign-off and ran the project's own checks on the database of record, the
timing ECO's. It was made in four steps, because two faults stopped the
first attempts. r15 continued in a copy of r14's build folder, and every
step ran with ten threads.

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
     - the copied build folder in a clean checkout of 9617aca, its stages
       up to hold repair found up to date (no input of those stages
       changed since a6260ff), then global and detailed
       routing, the flow's GDS and a first ECO, stopped when the base
       database's sign-off showed the test modes' hold misses (section 3)
   * - r15, ECO
     - 1320851
     - ``make eco views`` in the same checkout: the ECO with the test-mode
       delay chains, its GDS and the views
   * - r15, sign-off
     - c87065b
     - ``make signoff`` in the same checkout, every stage found up to date
       (c87065b changes only the open-item list, the records and the
       layout picture): the whole ``signoff run --record -j 10`` and the
       own checks

No stage kept a result built from other inputs than those of c87065b.
The run was not one uninterrupted ``make signoff`` of a clean checkout,
and this record says so wherever a figure depends on it.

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

The ECO (``make eco``) took 38 minutes: two for the repair on the base
database, 28 for the new detailed route of all 57,650 signal nets (143
violations after the first pass, none after the fourth, no antenna fault)
and three for the final report, then the GDS with seal ring and fill. Its
repair read the base database as sign-off did and ended, on estimated
parasitics for the 23 resized cells::

    eco_timing: func at slow, before
    worst slack max -0.26
    tns max -4.90
    eco_timing: 3 delay cells ahead of 2 loads of core_scan_en
    eco_timing: 2 delay cells ahead of 1 loads of ready_hold_delay_out
    eco_timing: func at slow, after on estimated parasitics for changed nets
    worst slack max -0.05
    tns max -0.11

After the new route, sign-off read -0.273 ns on 41 endpoints. The route
moved the bank write-data nets as well, and the worst of them reaches
``g_bank[5]``'s ``A_DIN[33]`` with a 1.06 ns slew, so the sizing gained
less than the estimate showed.

.. list-table:: Sign-off of the base and ECO databases (worst slack, ns, and failing endpoints)
   :header-rows: 1

   * - Check
     - r10 (flow)
     - r15 base (flow)
     - r15 ECO (record)
   * - setup func, slow
     - -2.307 (197)
     - -0.256 (53)
     - -0.273 (41)
   * - setup func, typical and fast
     - met
     - met
     - 2.747, 3.554
   * - hold func, slow / typical / fast
     - -0.638 / -0.274 / -0.058
     - met / met / -0.018 (1)
     - 0.194 / 0.097 / -0.019 (1)
   * - hold shift, slow / fast
     - -0.806 / met
     - -0.761 (28) / -0.355 (64)
     - -0.343 (14) / -0.238 (52)
   * - hold capture, slow / fast
     - -0.806 / met
     - -1.234 (379) / -0.685 (1178)
     - -0.343 (14) / -0.238 (52)
   * - recovery func, slow
     - -0.689
     - met
     - 0.324
   * - clock port skew
     - 0.739 pix_clk, 1.745 capture clk
     - met
     - met
   * - clock slew, typical (ps)
     - 192
     - 201.4
     - 201.5
   * - slew pins over, slow
     - 21
     - 6
     - 6
   * - capacitance pins over
     - 2 (SPI and JTAG pads)
     - 1 (bank read data, 66 fF against 64)
     - 1 (register output, 310 fF against 300)

The remaining test-mode hold misses are chain hops from the results
registers into statistics registers' ``SCD``. Since the scan leg of the
results clock comes from a buffer at the ``clk`` pad, those registers
launch about 0.4 ns earlier in the scan modes than the registers they
feed. The func hold miss at the fast corner is one lane record bit into a
statistics capture register, 19 ps short.

The one-cycle macro loops (``make loop-report``, slow corner, the views'
SPEF) read as follows. The loop report's session reads up to 0.04 ns
below sign-off on the same paths.

.. list-table:: One-cycle macro loops, worst slack (ns)
   :header-rows: 1

   * - Macro
     - Read data to write data
     - Any register to write data
     - Address
     - ``A_MEN``
     - ``A_WEN``
   * - ``g_bank[0]``
     - 0.529
     - 0.523
     - 6.897
     - 5.885
     - 5.931
   * - ``g_bank[1]``
     - 0.823
     - 0.823
     - 7.095
     - 6.068
     - 6.114
   * - ``g_bank[2]``
     - 0.801
     - 0.019
     - 6.898
     - 5.927
     - 5.939
   * - ``g_bank[3]``
     - 0.089
     - 0.089
     - 7.074
     - 6.055
     - 6.124
   * - ``g_bank[4]``
     - -0.170
     - -0.170
     - 7.025
     - 5.992
     - 6.102
   * - ``g_bank[5]``
     - -0.312
     - -0.312
     - 6.907
     - 5.933
     - 5.969
   * - area bank
     - -0.255
     - -0.255
     - 7.100
     - 6.136
     - 6.228
   * - ``eq_table`` (labeler)
     - 1.933
     - 1.933
     - 2.844
     - 6.115
     - 6.193

No loop reaches an address or an enable combinationally: the address and
enables come from registers, as planned, and the labeler's chase goes
through its registered read. Every failing setup endpoint is a bank's
write data in the lane and area loops.

Three attempts were made on this setup class: r11's ECO sizing on
extracted parasitics (-1.81 ns, 80 endpoints), the gated lane branches
at the register mean with slow-corner wire capacitance at global routing
(-0.256 ns, 53 endpoints on the flow's database), and the ECO's sizing on
top of it (-0.273 ns, 41 endpoints after the new route). The next step is
repair of the long write-data nets into the banks on extracted
parasitics, which the ECO does not yet do, because new buffers on a
routed database get no wire estimate (EST-0027).

5 Sign-off
==========

``make signoff`` at c87065b found every stage up to date and ran
``signoff run signoff/doorway_pa.toml --record -j 10`` on the ECO
database in 23 minutes. The verdict was::

    SIGNOFF OPEN doorway_pa (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failure stands under a row of ``signoff/pending``. Passed: lock,
design, size, structure, bench (11 runs), equiv, placement, antenna,
crossings, coverage (99.54% of lines, 98.35% of branches), parasitics,
corners, grid, constrained, exceptions, sdc, gatesim (22 of 22), macros,
power (100.9 mW on the dense-scene frame at the typical corner), rtl, ir
(VDD 0.63%, VSS 0.54%), mutants (26 of 30, 18 of 20 in control), drc, lvs
and goals (``die_area_um2`` 7,470,803 against 7,518,000, run rate 57.50 M
and merge rate 38.8 M runs/s, BIST 10,280 cycles). DRC ran the main deck,
wells and density, and noted::

    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: not counted: 928 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

LVS compared 499,944 instances, 66,545 nets and 49 ports with no open
and no short. ``runs/signoff.csv`` holds the run's figures.

.. list-table:: Worst slack by mode and corner, ECO database (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, bist
     - -0.273 (41)
     - 2.747
     - 3.554
     - 0.194
     - 0.097
     - -0.019 (1)
   * - shift
     - 4.585
     - 6.034
     - 6.824
     - -0.343 (14)
     - -0.265 (29)
     - -0.238 (52)
   * - capture
     - 4.585
     - 6.034
     - 6.824
     - -0.343 (14)
     - -0.265 (29)
     - -0.238 (52)

Recovery is met by 0.324 ns and removal by 0.157 ns at worst. The open
electrical items are six write-data pins of ``g_bank[5]`` over the macro
pin's slew limit (1.06 ns against 0.595 ns at slow) and one register
output (``u_projection.op_pmin[48]``, 310 fF against 300 fF). The open
clock item is the clock-pin slew of one gated ``g_bank[2]`` branch,
201.5 ps at typical against 150 ps. The top-layer item fails on the
bond-pad port pins as before (a fault of the command, with
``make wire-layers`` standing in).

6 Own checks
============

``make own-checks`` ran on the ECO database after sign-off and passed,
and each must-fail twin failed on its bad input. The whole sign-off and
own-check step took 48.5 minutes.

.. list-table:: Own checks on r15
   :header-rows: 1

   * - Check
     - Figure
   * - Chains
     - 10 chains of 822 to 823 registers, one lockup latch each, every
       ``SCE`` on ``scan_en``'s net or its buffers and delay cells
   * - Utilization
     - 53.72%, core 2802.72 x 1394.82 um, die 3523.00 x 2120.58 um; at
       exactly 53% the final cells would need a die 2139.43 um deep
       (7,537,222 um2)
   * - ``clk`` tree, slow
     - insertion 2.519 to 3.064 ns (mean 2.802), skew 0.545 ns against
       the 0.87 ns design figure, SRAMs 1.09 to 1.17 ns ahead of the mean
   * - ``clk`` tree, fast
     - insertion 1.162 to 1.508 ns (mean 1.306), skew 0.346 ns, SRAMs 0.44
       to 0.50 ns ahead
   * - ``pix_clk`` tree, slow
     - skew 0.503 ns, camera port registers 0.139 ns after the mean
   * - IR drop of the BIST run
     - VDD 1.49%, VSS 1.32% at 1.25 times 115.38 mW
   * - Wire layers
     - 57,773 routed signal nets, none above Metal5
   * - Scan, BIST and reset simulations
     - pass (``runs/netlist_simulations.rst``)
   * - Pinout and chain map
     - 67 pads, 10 chains traced; 10 chains, 8,228 registers; both
       documents regenerated from this database and unchanged from r10
       but for their headers
   * - Views
     - 13 of 13 views read by the tools that use them

The chain map and pinout of r15 equal r10's, so the clean rebuild
reproduced r10's synthesis, placement and stitching exactly.

7 Not run or not checked
========================

The kit's extra DRC rules were not run on this GDS. The release run was
not one uninterrupted ``make signoff`` of one commit (the steps above).
The one-cycle loop report and the flow-against-sign-off table come from
project sessions, not from sign-off. No stricter antenna deck was run.
