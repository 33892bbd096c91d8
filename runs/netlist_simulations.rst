.. ==========================================================================
.. netlist_simulations.rst : scan and BIST simulations of the r10 netlist
.. ==========================================================================

============================================
Scan and BIST simulations of the r10 netlist
============================================

The scan and BIST simulations of the final netlist were run on the netlist
of run r10, the reference database (``6_final.v`` with its
``scan_chains.csv``), with the scripts of commit 5e46f52 and Icarus 13.0.
The four targets ran one after another from an empty work folder, one
make call each, with ``NETSIM_NETLIST`` and ``NETSIM_CHAINS`` set to those
two files of r10::

    make TARGET NETSIM_JOBS=4 NETSIM_NETLIST=.../6_final.v NETSIM_CHAINS=.../scan_chains.csv

Every simulation is single-threaded, and no more than four ran at once.
The machine carried other jobs (load 6 to 9 on 15 cores), so BIST runs of
equal length took from 64 to 176 s. The simulations will be run again on
the final database.

1 Results
=========

Every simulation passed. Scan shift and capture gave 0 of 8,228 bits
unknown after both captures, with 2,205 ``clk`` and 107 ``pix_clk``
registers changed, and the 14-bit position code matched on all 8,228
registers. Each stuck-cell run set only its own macro's fail flag, with
first_fail equal to the macro's index. The simulations are listed below.
Cycles are tester cycles of 50 ns and TCK cycles for the scan simulation,
and core cycles from BIST_RUN to the capture that shows done for the BIST.

.. list-table:: Simulations of the r10 netlist
   :header-rows: 1

   * - Simulation
     - Cycles
     - Duration
     - Result
   * - ``scan-sim``
     - 4,234 tester, 42 TCK
     - 431 s
     - pass, 26 checks
   * - BIST, clean models
     - 10,282
     - 110 s
     - pass set, no fail flag, first_fail 15
   * - BIST, stuck ``g_bank[0]`` (address 131, bit 3 at 0)
     - 10,282
     - 64 s
     - fail 00000000001, first_fail 0
   * - BIST, stuck ``g_bank[1]`` (address 131, bit 8 at 1)
     - 10,282
     - 106 s
     - fail 00000000010, first_fail 1
   * - BIST, stuck ``g_bank[2]`` (address 131, bit 13 at 0)
     - 10,282
     - 109 s
     - fail 00000000100, first_fail 2
   * - BIST, stuck ``g_bank[3]`` (address 131, bit 18 at 1)
     - 10,282
     - 136 s
     - fail 00000001000, first_fail 3
   * - BIST, stuck ``g_bank[4]`` (address 131, bit 23 at 0)
     - 10,282
     - 106 s
     - fail 00000010000, first_fail 4
   * - BIST, stuck ``g_bank[5]`` (address 131, bit 28 at 1)
     - 10,282
     - 107 s
     - fail 00000100000, first_fail 5
   * - BIST, stuck ``u_area_bank`` (address 131, bit 33 at 0)
     - 10,282
     - 89 s
     - fail 00001000000, first_fail 6
   * - BIST, stuck ``u_eq_table`` (address 131, bit 6 at 1)
     - 10,282
     - 84 s
     - fail 00010000000, first_fail 7
   * - BIST, stuck ``u_line_runs_a`` (address 259, bit 11 at 0)
     - 10,282
     - 176 s
     - fail 00100000000, first_fail 8
   * - BIST, stuck ``u_line_runs_b`` (address 259, bit 16 at 1)
     - 10,282
     - 126 s
     - fail 01000000000, first_fail 9
   * - BIST, stuck ``u_hist_store`` (address 259, bit 21 at 0)
     - 10,282
     - 154 s
     - fail 10000000000, first_fail 10

``make bist-sim`` took 376 s for its 12 runs, four side by side, so
``scan-sim`` and ``bist-sim`` together took 807 s. ``scan-sim-fails``
took 426 s and ``bist-sim-fails`` 141 s, which makes 23 minutes for the
four targets.

2 Twins
=======

Each twin failed as it must. The table gives the bad input and the line
that each target requires.

.. list-table:: Twins on the r10 netlist
   :header-rows: 1

   * - Twin
     - Bad input
     - Required failure, as reported
   * - ``scan-twin-swapped``
     - chain 0 bits 468 and 469 swapped in the map
     - ``FAIL alternating load`` with 2 mismatches (3 checks failed)
   * - ``scan-twin-short``
     - chain 0 bit 468 left out of the map
     - ``FAIL flush`` with a measured delay of 822 on chain 0 (13 checks
       failed)
   * - ``scan-twin-two-apart``
     - chain 5 bits 468 and 470 swapped in the map
     - ``FAIL position code``, each register showing the other's code,
       while the alternating load passed (5 checks failed)
   * - ``scan-twin-exchanged``
     - chain 3 bit 469 exchanged with chain 7 bit 469
     - ``FAIL position code``, each register showing the code of the other
       chain, while the alternating load passed (6 checks failed)
   * - ``bist-twin-judged-clean``
     - the stuck run of macro 7 judged as clean
     - ``FAIL stuck macro 7``, expected pass 1, fail 00000000000
   * - ``bist-twin-wrong-index``
     - the stuck run of macro 7 judged as naming macro 8
     - ``FAIL stuck macro 7``, expected fail 00100000000, first_fail 8

3 Not run
=========

The four-state reset check (``reset-check``) was not run here. The
simulations use the kit's functional models with no delay back-annotated,
so they show the logic of shift, capture and BIST but not their timing,
which sign-off checks in the ``shift``, ``capture`` and ``bist`` modes.
Each stuck run plants one stuck cell in one macro, and no other memory
fault (coupling, address decoder) was simulated. The BIST ran at 8.695 ns
only. None of these figures comes from the final database.
