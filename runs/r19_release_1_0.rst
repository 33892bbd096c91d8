.. ==========================================================================
.. r19_release_1_0.rst : release run of doorway-pa 1.0
.. ==========================================================================

==============================================
r19 Release run
==============================================

The release run built the chip with ``make signoff NUM_CORES=10`` in a
clean checkout, into an empty build folder, in one uninterrupted run:
synthesis to the base database, the ECO, the views, the whole sign-off
and the project's own checks. It started at 5592f54 at 04:03. At 05:27,
while the ECO's detailed route ran, the checkout was moved to 26b3b95,
which changes only ``signoff/pending``, the README and the run records
(``git diff --stat 5592f54 26b3b95``), so that the sign-off step read the
open items that match this ECO. No stage of the build reads those files.
Release 1.0 is 26b3b95 with the figures below.

r18 ran the same ECO of 5592f54 on a copy of r16's base database, which
r19 rebuilt to the byte (DEF MD5 ``2632112d``), and gave its figures 75
minutes earlier. The open-item list was written from r18.

1 ECO
=====

The ECO extracts the base database once and times it in the test modes
and at every corner before its repair round, which then plans all of its
changes on the unchanged database (``r17_eco_trial.rst``, section 1,
with the additions that r17 decided)::

    eco_analyse: func at fast, 6167 hold endpoints under 0.2 ns, 0 clock pins over 0.14 ns
    eco_analyse: func at typ, 112 hold endpoints under 0.2 ns, 5 clock pins over 0.14 ns
    eco_analyse: capture at fast, 9306 hold endpoints under 0.2 ns, 0 clock pins over 0.14 ns
    eco_timing: func at slow, before
    worst slack max -0.26
    tns max -4.90
    eco_timing: 100 hold pins, 37 long wires, 22 buffers, 5 clock pins
    eco_timing: 3 delay cells ahead of 2 loads of core_scan_en
    eco_timing: 2 delay cells ahead of 1 loads of ready_hold_delay_out
    eco_timing: func at slow, after on estimated parasitics for changed nets
    worst slack max -0.05
    tns max -0.16

Most of the capture-mode endpoints under 0.2 ns start at ``scan_en``,
whose trunk delay is placed apart from the plan. The new detailed route
of 57,509 signal nets ended with no violation after one round of antenna
repair. In r19 the base database took 58 minutes (04:03 to 05:01), the
extraction half a minute, the six analyses 3, the plan and repair 1, the
route 31 and the report 4; r18 and other runs shared the machine. r19's
ECO database equals r18's to the byte (DEF MD5 ``7da431d1``, netlist
``4811e331``).

2 Sign-off
==========

The verdict is SIGNOFF OPEN, and ``make signoff`` exited 0::

    SIGNOFF OPEN doorway_pa (not signed off): 27 passed; open: routing, slack
    fail setup/func/slow_1p08V_125C: -0.14939 ns, u_area_bank A_DOUT[53] to A_DIN[59]; 37 of 16650 endpoints miss, by 2.214 ns in all
    fail setup/bist/slow_1p08V_125C: -0.14939 ns, u_area_bank A_DOUT[53] to A_DIN[59]; 37 of 16649 endpoints miss, by 2.214 ns in all
    fail routing top_layer: 45 nets above Metal5: clk on TopMetal2 at 1856.000 2015.000 um, ...

Both failures stand under the rows of ``signoff/pending``, and every
other group passed. Every figure of the report equals r18's except the
RTL simulation's run time. ``runs/signoff.csv`` is renewed from this run
(``--record``).

.. list-table:: Worst slack by mode and corner, ns (failing endpoints)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup func, bist
     - -0.149 (37), TNS -2.21
     - 2.746
     - 3.554
   * - hold func, bist
     - 0.182
     - 0.107
     - 0.056
   * - setup shift, capture
     - 4.661
     - 6.079
     - 6.849
   * - hold shift, capture
     - 0.182
     - 0.104
     - 0.024
   * - recovery, func
     - 0.334
     - 3.336
     - 4.988
   * - removal, every mode
     - 0.831
     - 0.380
     - 0.130

The one open timing item is setup in the area bank's one-cycle
read-modify-write. Thirty of the 37 endpoints are ``u_area_bank``'s write
data and seven are ``g_bank[4]``'s. The worst path starts with the SRAM's
5.4 ns access, passes the memory bypass multiplexer and the area lane's
adder carry chain, and ends at ``A_DIN[59]``:

.. list-table:: Setup of func at the slow corner across the closure runs
   :header-rows: 1

   * - Run
     - What changed
     - WNS (ns)
     - Endpoints
     - TNS (ns)
   * - r10
     - first routed database
     - -2.307
     - 197
     - not kept
   * - r11
     - ECO sizing on extracted parasitics
     - -1.81
     - 80
     - not kept
   * - r15, r16
     - lane gates at the register mean, slow-corner wire capacitance at
       global routing, ECO sizing
     - -0.273
     - 41
     - -2.55
   * - r17
     - ECO buffers for the write-data pins' slew
     - -0.363
     - 46
     - -5.66
   * - r18, r19
     - ECO buffers beside every gate without a larger size on a long net
       within 0.2 ns of the limit
     - -0.149
     - 37
     - -2.21

The one-cycle macro loops (``make loop-report`` on r18's database,
which r19's equals, slow corner, the views' SPEF) read as follows. The
loop report's session reads 0.02 to 0.07 ns below sign-off on the
failing paths, and -0.023 ns on ``g_bank[2]``'s write data from a
register outside the loop, where sign-off finds no miss.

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
     - 0.529
     - 6.917
     - 5.907
     - 5.971
   * - ``g_bank[1]``
     - 0.799
     - 0.799
     - 7.146
     - 6.090
     - 6.152
   * - ``g_bank[2]``
     - 0.837
     - -0.023
     - 6.913
     - 5.926
     - 5.957
   * - ``g_bank[3]``
     - 0.088
     - 0.088
     - 7.125
     - 6.139
     - 6.196
   * - ``g_bank[4]``
     - -0.121
     - -0.121
     - 7.044
     - 6.004
     - 6.117
   * - ``g_bank[5]``
     - 0.061
     - 0.061
     - 6.925
     - 5.951
     - 5.972
   * - area bank
     - -0.223
     - -0.223
     - 7.127
     - 6.150
     - 6.274
   * - ``eq_table`` (labeler)
     - 1.942
     - 1.942
     - 2.865
     - 6.118
     - 6.227

No loop reaches an address or an enable combinationally. ``g_bank[5]``,
the worst loop of r15 (-0.312 ns), now passes behind the buffers of its
write-data nets.

What remains is logic depth in the loop, which the ECO's sizing and
buffering no longer shorten. The next step is an RTL change of the area
lane's update, with this record as its reason.

3 Electrical, clocks and layout
===============================

Slew, capacitance and fanout pass at every corner; the clock pin slew
is 114.5 ps at worst at typical (150 allowed); every port-register skew
passes (``pix_clk`` 0.52 ns of 0.6 at fast). The power of the
dense-scene frame is 101.0 mW at typical, with an IR drop of 0.63% on
VDD and 0.54% on VSS. DRC found no marker in the main deck, the wells and
density (the extra rules are left out, ``decks.extra_rules``), LVS
compared 499,059 instances and 66,691 nets with 0 opens and 0 shorts,
and antennas pass. The top-layer item fails as before on the 45 bond-pad
pins, under its 'tool:' row, and ``make wire-layers`` passes.

4 Own checks
============

Every own check passed on the ECO database, each with its must-fail twin
seen to fail:

.. list-table:: Own checks of r19
   :header-rows: 1

   * - Check
     - Result
   * - Chains
     - 10 chains of 822 to 823 flops, one lockup latch each, every
       ``SCE`` on ``scan_en``
   * - Utilization
     - 53.82% (1,184,270 um2 of cells, 919,551 um2 of macros, 3,909,290
       um2 of core); at exactly 53% the die would be 7,546,452 um2
   * - Clock report
     - ``clk`` register skew 0.546 ns slow, 0.343 ns fast; SRAMs ahead
       of the register mean by 1.08 to 1.17 ns slow, and ``g_bank[3]``
       by 0.906 ns behind the ECO's buffer at its clock pin
   * - IR drop of the BIST run
     - VDD 1.50%, VSS 1.33% at 144.37 mW (1.25 times 115.49 mW)
   * - Signal layers
     - 57,919 routed signal nets, none above Metal5
   * - Scan simulation of the final netlist
     - pass, 383 s, position code on all 8,228 registers
   * - BIST simulations of the final netlist
     - clean models pass and each of the 11 stuck macros is named, 10,282
       cycles, 78 to 132 s a run
   * - Four-state reset check
     - pass, 20 s
   * - Views
     - 13 of 13 read
   * - Pinout and chain map
     - regenerated, equal to those of r15 apart from the run named in
       their first line

The run ended at 06:51 with ``make`` exiting 0, 2 hours 48 minutes after
it started, while r18 and a CI run shared the machine.

5 What was not run
==================

The DRC deck's extra rules were left out (``decks.extra_rules``). The
loop report was taken from r18's database and views, which equal r19's
to the byte; the layout picture is drawn from r19's database. Hold at the fast corner in shift and capture
has 0.024 ns of margin, which is met but thin.
