.. ==========================================================================
.. r10_clean_rebuild_sign_off.rst : clean rebuild and whole sign-off
.. ==========================================================================

==============================================
r10 Clean rebuild and whole sign-off
==============================================

Run r10 rebuilt the chip from an empty build folder at commit 6211484
with ``make gds NUM_CORES=10``, from synthesis to the finished GDS in
41 minutes, and ran ``signoff run signoff/doorway_pa.toml --record -j 10``
on it in the project's own checkout. The RTL is that of 00959af, and the
flow's inputs are those of r09 (e8a82bc). Every timing, clock, electrical
and layout figure came out equal to r09's, so the flow repeats exactly at
a fixed thread count. Unlike r09, this run also passed the lock check.

1 Sign-off
==========

Sign-off passed lock, design, size, bench, structure, placement, equiv,
crossings, antenna, coverage (99.38% of lines, 98.10% of branches), grid,
parasitics, corners, constrained, exceptions, sdc, gatesim, power (72.8 mW
in the workload), macros, rtl, ir (VDD 0.54%, VSS 0.47%), mutants (26 of
30, 18 of 20 in control), lvs, drc and goals. The verdict was SIGNOFF
OPEN: every failure stands under a row of ``signoff/pending``. The run
took 4 h 14 min, of which the DRC of the extra rules was most (15,175 s);
``signoff run --record`` wrote its figures to ``runs/signoff.csv``. The
failing classes are listed below with their causes, read from the paths in
sign-off's reports and from a session on the same database with the slow
corner loaded.

.. list-table:: Failing classes of the r10 sign-off
   :header-rows: 1
   :widths: 22 30 48

   * - Class
     - Figure
     - Cause
   * - setup, func and bist, slow
     - -2.307 ns, 197 of 16,644 endpoints, TNS -118.4 ns
     - see section 2.1
   * - hold, func and bist
     - -0.638 ns slow (35 endpoints), -0.274 ns typical, -0.058 ns fast
     - chain hops from ``u_output.record`` into the gated lane registers
       of ``g_bank[2]``. The launch is on an ungated branch and the
       capture on the late gated one, and the timer checks ``SCD`` with
       ``scan_en`` at 0 because the Liberty check has no condition.
   * - hold, shift and capture
     - -0.806 ns slow (190 endpoints), -0.559 ns typical
     - ``res_ready`` into the results registers' ``D`` pins. Their hold
       cells were removed by the flow's setup repair at global routing,
       which times the functional mode alone.
   * - recovery, func and bist, slow
     - -0.689 ns, 2 endpoints
     - see section 2.2
   * - slew
     - 21 pins over 2.507 ns at slow (worst 3.135 ns), one macro BIST
       address pin 2 ps over at typical and fast
     - buffers of size 1 and 2 on long wires, sized on global routing
       estimates and never repaired on extracted parasitics
   * - capacitance
     - ``spi_miso`` and ``tdo`` pads at 10.25 pF
     - the specified 10 pF board load plus the pad's own pin, against
       ``sg13g2_IOPadTriOut16mA`` tables that end at 10 pF. The kit's
       30 mA tri-state pad has the same table range, so no pad of the
       kit lifts it.
   * - clock port skew
     - ``pix_clk`` port registers 0.739 ns from their mean (0.6 allowed),
       capture-mode ``clk`` port registers 1.745 ns (1.5 allowed)
     - the ``pix_clk`` pad's falling edge, inverted for the falling-edge
       camera registers, arrives about 0.75 ns after the rising one, and
       the gated lane branches run late (section 2.1)
   * - clock slew
     - 192 ps at typical on 4 lane register pins (150 allowed)
     - one gated branch of ``g_bank[2]`` with a long last wire
   * - routing, top layer
     - 45 nets on TopMetal2
     - the 45 signal ports' bond-pad pins (a fault of the check, listed
       with the reason 'tool:'). ``make wire-layers`` found 57,841 routed
       signal nets and none above Metal5.

2 Causes
========

2.1 Setup into the banks
------------------------

Every failing endpoint of the worst group is a bank lane's record
register into its own bank's write data. The register's clock arrives
2.8 ns after the macro's. About 1.3 ns of that is the intended macro
lead, and the rest is the gated lane branch, 1.5 ns behind the ``clk``
register mean. Two weak cells on the longest wires take 3.6 ns (slow
corner, nominal extraction)::

    g_bank[2].u_lane.record[59]/CLK           4.490  clock network delay
    g_bank[2].u_lane.record[59]/Q    0.226 pF  slew 1.423  delay 1.285
    _115791_ (sg13g2_a221oi_1)       0.142 pF  slew 2.787  delay 2.308
    g_bank[2].u_bank.u_macro/A_CLK            1.667  clock network delay
    slack (VIOLATED)                                  -1.808

Sign-off's slow corner scales the extracted capacitance by 1.12 and reads
-2.307 ns on the same path. The flow's repair at global routing saw
-0.075 ns there, so it left these cells as they were.

2.2 Reset recovery
------------------

``rst_n`` reaches the results reset synchronizer through six delay cells
(6.1 ns at the slow corner, nominal extraction). Hold repair placed three
of them on ``rst_n``'s shared net, which in scan modes drives the reset of
every register, and three on the branch to the synchronizer. In ``func``
the path is held to the 8.0 ns bound on asynchronous inputs, which it
misses.

3 DRC
=====

The kit's decks found no marker in the main deck, the wells, the density
check or any of the six tiles of the extra rules. The main deck noted 928
``Pad.fR`` markers (560 on Metal2, 100 on TopMetal2, the rest on Metal3
to TopMetal1) where each bond pad meets its I/O cell, inside cells that
sign-off treats as black boxes, and did not count them, as in r09. LVS
passed with the SRAMs, pads, bond pads and I/O fillers as black boxes.

4 Own checks
============

``make own-checks`` on the r10 database passed every check, and each
twin failed on its bad input. The figures equal r09's.

.. list-table:: Own checks on r10
   :header-rows: 1

   * - Check
     - Figure
   * - Chains
     - 10 chains of 822 to 823 registers, one lockup latch each, every
       ``SCE`` on ``scan_en``
   * - Utilization
     - 53.51%, core 2802.72 x 1394.82 um, die 3523.00 x 2120.58 um
   * - Die at exactly 53%
     - 3523.00 x 2133.97 um, ``die_area_um2`` 7,517,961
   * - ``clk`` tree, slow
     - insertion 2.779 to 4.530 ns (mean 3.010), skew 1.751 ns, SRAM lead
       1.160 to 1.284 ns
   * - ``clk`` tree, fast
     - insertion 1.298 to 2.051 ns (mean 1.404), skew 0.753 ns, SRAM lead
       0.464 to 0.554 ns
   * - IR drop of the BIST run
     - VDD 1.36%, VSS 1.31% at 1.25 times 115.27 mW
   * - Scan shift and capture
     - passed in 356 s, 0 of 8,228 bits unknown after either capture
   * - BIST of the final netlist
     - 10,282 cycles on clean models; the stuck bit named
       ``u_hist_store`` (macro 10)
   * - Four-state reset check
     - passed, no control output unknown after reset
   * - Wire layers
     - 57,841 routed signal nets, none above Metal5

5 Next work
===========

The setup and hold classes call for no RTL change. The lane paths need
the gated lane branches brought back to the register mean, and the weak
cells on long wires sized on extracted parasitics. ``rst_n`` needs the
hold cells of the scan modes moved off the branch that feeds the reset
synchronizers. These are flow and ECO work on the frozen RTL. The first
ECO on this database is run r11 (``r11_timing_eco.rst``).
