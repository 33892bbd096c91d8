.. ==========================================================================
.. r35_release_1_3_d16.rst : release run of doorway_pa_d16 at 7228d0f
.. ==========================================================================

=============================================
r35 release run of the 16-direction chip
=============================================

r35 is the release run of ``doorway_pa_d16`` for release 1.3: a clean
clone of 7228d0f into an empty build folder, ``make signoff DIRECTIONS=16
NUM_CORES=7``, from 11:01:35 to 16:02:53, untouched, beside r34 and then
r36. Make exited 0: sign-off gave SIGNOFF OPEN with the top-layer 'tool:'
row alone, and every own check passed.

The clone lay outside the project's parent folder, so sign-off's lock
group found no lock and read "not applicable". The lock group run alone
from a clone of 7228d0f beside the lock (``signoff run
signoff/doorway_pa_d16.toml --only lock``) passed, 2 of 2 items.

1 Verdict
=========

::

    SIGNOFF OPEN doorway_pa_d16 (not signed off): 27 passed; open: routing

Every group but routing passed: bench (72 s), coverage (99.44% of lines,
98.23% of branches), mutants (26 of 30, 18 of 20 in control), gatesim,
equivalence, crossings 19 of 19, constrained 40 of 40, sdc 54 of 54,
exceptions, clocks 49 of 49, electrical 46 of 46, slack 93 of 93, IR drop,
DRC (no marker counted; 928 Pad.fR inside black boxes noted; extra rules
not run) and LVS. Routing is open on its top-layer row, whose 'tool:'
reason stands: signoff 1.6d counts the 45 bond-pad port pins on
TopMetal2, and ``make wire-layers`` finds 78,750 routed signal nets, none
above Metal5.

2 Slack
=======

.. list-table:: Worst slack of r35 in ns (sign-off, extracted)
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - 0.228
     - 3.099
     - 3.797
     - 0.204
     - 0.160
     - 0.094
   * - shift, capture
     - 4.491
     - 5.955
     - 6.759
     - 0.095
     - 0.065
     - 0.042
   * - extest
     - 0.505
     - 0.994
     - 1.321
     - 0.341
     - 0.196
     - 0.109

Recovery 0.847 ns and removal 0.135 ns at worst. The worst setup path is
``g_bank[5]``'s loop, ``A_DOUT[49]`` to ``A_DIN[59]`` of its macro. The
worst test-mode hold is ``res_ready`` to ``u_output.res_valid_q``, 0.042 ns
at the fast corner (0.089 in r32): this chip keeps two trunk cells on
``res_ready`` and leaves its paths to them.

3 Loops
=======

.. list-table:: Loop slack of r35 in ns, slow corner
   :header-rows: 1

   * - Database
     - ``g_bank[0..7]``
     - area bank
     - ``eq_table``
   * - placement
     - 0.943, 1.147, 1.143, -1.489, 0.970, 0.426, 0.971, 0.839
     - 0.704
     - 2.006
   * - flow, before the ECO
     - 1.161, 1.273, 1.253, -0.058, 0.963, -0.190, 1.240, 1.026
     - 0.613
     - 2.497
   * - database of record
     - 1.100, 1.243, 1.199, 0.187, 0.999, 0.134, 1.201, 1.006
     - 0.614
     - 2.538

``g_bank[3]`` and ``[5]`` miss the 0.3 ns aim before the ECO, as in r32
and release 1.2, and end at 0.187 and 0.134 ns on the views' slow
parasitics (``make loop-report``); sign-off reads ``g_bank[5]`` at
0.228 ns.

4 Ports
=======

Worst slack per group in func from sign-off's path data (setup at the slow
corner, hold at the fast one): camera inputs 1.866 / 0.100 ns,
``res_ready`` 0.514 ns, results outputs 6.139 / 0.136 ns (r25: 1.811 /
0.105, 0.638, 6.000 / 0.132; r28: 1.511 / 0.115, 0.777, 5.814 / 0.145).

5 Other figures
===============

.. list-table:: Figures of r35
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3523.00 x 2407.86 um, 8,482,891 um2, as released
   * - Utilization (own check)
     - 53.82%: 1,500,857 um2 of cells and 1,105,912 um2 of macros over
       4,843,593 um2 of core
   * - Cells
     - 57,851 logic cells, 9,630 registers
   * - Workload IR drop
     - 0.72% at 119.3 mW
   * - BIST-run IR drop (own check)
     - VDD 1.03%, VSS 1.31% at 175.4 mW (1.25 times 140.3 mW)
   * - BIST
     - 10,280 cycles on the bench; 10,282 on the final netlist, clean and
       with each of the 13 macros stuck in turn, each named
   * - Scan
     - 10 chains of 950 to 951 flops, one lockup latch each
   * - Boundary-scan register
     - 40 cells, 61 registers, all on the ``tck`` tree
   * - Clock slew
     - 133.6 ps
   * - ``clk`` register skew (own check)
     - 0.617 ns slow, 0.443 ns fast (limit 0.87 ns)

6 Own checks
============

Every own check passed and every twin failed as it must: chains,
the four-state reset check, utilization, clock report, BIST-run IR drop,
signal layers, scan shift and capture of the final netlist (617 s), the
BIST simulation clean and with each macro stuck, the views read back in
all five modes (14 of 14), boundary order and clocks, the BSDL check (40
cells, 8 instructions), the boundary-scan simulation of the final netlist
from the BSDL (19 s), the pinout and the chain map.

7 Not run or not checked
========================

The kit's extra DRC rules were not run. The lock group ran apart from the
run, as the introduction says. The ECO's analysis covers func, shift and
capture; extest is judged by sign-off alone.
