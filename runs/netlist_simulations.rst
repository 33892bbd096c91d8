.. ==========================================================================
.. netlist_simulations.rst : scan and BIST simulations of the final netlist
.. ==========================================================================

===============================================
Scan and BIST simulations of the final netlist
===============================================

The scan and BIST simulations ran on the netlist of the database of
record of release 1.0 (run r19, the ECO's ``6_final.v`` with the chain
map ``scan_chains.csv``), as part of ``make own-checks`` inside
``make signoff`` (``runs/r19_release_1_0.rst``), with Icarus 13.0. Every simulation is
single-threaded, and up to four ran side by side.

1 Results
=========

Every simulation passed. The scan simulation flushed every chain, loaded
and unloaded an alternating pattern, captured once pulsing only ``clk``
(2,205 registers changed), once pulsing only ``pix_clk`` (107 changed)
and once with an ``rst_n`` pulse after which the TAP still held SCAN, and
shifted a 14-bit maximal-length code through all ten chains, which gave
each of the 8,228 scan registers a code of its own at its place in the
chain map. It took 383 s. Each BIST run took 78 to 132 s. Each stuck-cell
run set only its own macro's fail flag, with first_fail equal to the
macro's index. Cycles are tester cycles of 50 ns and TCK cycles for the
scan simulation, and core cycles from BIST_RUN to the capture that shows
done for the BIST.

.. list-table:: Simulations of the r19 netlist
   :header-rows: 1

   * - Simulation
     - Cycles
     - Result
   * - ``scan-sim``
     - 4,234 tester, 42 TCK
     - pass, 26 checks, 0 of 8,228 bits unknown after either capture, position code matched on all 8,228 registers
   * - BIST, clean models
     - 10,282
     - pass set, no fail flag, first_fail 15
   * - BIST, stuck ``g_bank[0]`` (address 131, bit 3 at 0)
     - 10,282
     - fail 00000000001, first_fail 0
   * - BIST, stuck ``g_bank[1]`` (address 131, bit 8 at 1)
     - 10,282
     - fail 00000000010, first_fail 1
   * - BIST, stuck ``g_bank[2]`` (address 131, bit 13 at 0)
     - 10,282
     - fail 00000000100, first_fail 2
   * - BIST, stuck ``g_bank[3]`` (address 131, bit 18 at 1)
     - 10,282
     - fail 00000001000, first_fail 3
   * - BIST, stuck ``g_bank[4]`` (address 131, bit 23 at 0)
     - 10,282
     - fail 00000010000, first_fail 4
   * - BIST, stuck ``g_bank[5]`` (address 131, bit 28 at 1)
     - 10,282
     - fail 00000100000, first_fail 5
   * - BIST, stuck ``u_area_bank`` (address 131, bit 33 at 0)
     - 10,282
     - fail 00001000000, first_fail 6
   * - BIST, stuck ``u_eq_table`` (address 131, bit 6 at 1)
     - 10,282
     - fail 00010000000, first_fail 7
   * - BIST, stuck ``u_line_runs_a`` (address 259, bit 11 at 0)
     - 10,282
     - fail 00100000000, first_fail 8
   * - BIST, stuck ``u_line_runs_b`` (address 259, bit 16 at 1)
     - 10,282
     - fail 01000000000, first_fail 9
   * - BIST, stuck ``u_hist_store`` (address 259, bit 21 at 0)
     - 10,282
     - fail 10000000000, first_fail 10

The four-state reset check in Icarus (``make reset-check``) passed in
20 s with no control output unknown after reset.

2 Must-fail twins
=================

Each twin ran on the same netlist and failed for its expected reason.

.. list-table:: Twins of the r19 netlist
   :header-rows: 1

   * - Twin
     - Bad input
     - First failing line
   * - ``scan-twin-swapped``
     - two neighbouring registers of chain 0 swapped in the chain map
     - ``FAIL alternating load 2 mismatches, first chain 0 bit 468``
   * - ``scan-twin-short``
     - one register left out of the chain map
     - ``FAIL flush 29 mismatches, first chain 0 cycle 823``
   * - ``scan-twin-two-apart``
     - two registers of chain 5 two bits apart swapped (the alternating
       pattern cannot see it)
     - ``FAIL position code``, with ``PASS alternating load``
   * - ``scan-twin-exchanged``
     - chain 3 bit 469 exchanged with chain 7 bit 469
     - ``FAIL position code``, with ``PASS alternating load``
   * - ``bist-twin-judged-clean``
     - macro 7's stuck run judged as clean
     - ``FAIL stuck macro 7``
   * - ``bist-twin-wrong-index``
     - macro 7's stuck run judged as naming macro 8
     - ``FAIL stuck macro 7 ... first_fail 8``
   * - ``reset-check-fails``
     - ``res_valid_q``'s reset tied high
     - ``FAIL during rst_n``

3 Not run
=========

The simulations carry no timing, so they show function and chain order,
not timing at the tester's rate. Only one stuck cell was planted in each
macro, and no other memory fault. The same simulations had passed on the
r10, r15 and r16 netlists before, with equal results.
