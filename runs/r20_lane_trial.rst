.. ==========================================================================
.. r20_lane_trial.rst : stage table of the macro loops and the lane trial
.. ==========================================================================

=======================================
r20 Macro loop stages and lane trial
=======================================

Release 1.0 (run r19) missed setup by 0.149 ns in the area bank's
one-cycle read-modify-write and was 0.054 ns short in ``g_bank[4]``'s at
the slow corner. The stage table below splits the worst path of each
one-cycle loop of r19's sign-off database into its stages, and the lanes
were rebuilt from it (350b40a). r20 was the trial build of the first
version of that RTL, commit 727a4a9, which did not land: it differs from
350b40a in the area lane's operand sum (a plain ``+``), the projection
lanes' run-source compare (logic optimization's own tree), the scan-mode
clear of the area lane and the dead equal cell of bit 0. r20 ran ``make
signoff NUM_CORES=10`` in a clean checkout into an empty build folder from
12:42 to 14:55, and its own checks after that.

1 Stage table of r19
====================

The paths were read on r19's sign-off database with its slow-corner SPEF
and effective SDC (OpenSTA, ``report_checks -from`` the macro's clock pin
``-to`` its ``A_DIN``). Delays are in ns. The read is the macro's clock
to read data. Every loop starts and ends at the same macro clock pin, so
its budget is 8.695 - 0.25 ns less the read, plus the data pin's negative
setup (0.43 to 0.84 ns) and the clock pessimism removed.

.. list-table:: Worst path of each loop in r19, slow corner, ns
   :header-rows: 1

   * - Loop
     - Read
     - Wire buffers before the lane
     - Bypass multiplexer
     - Clear or first compare level
     - Carry-save
     - Tree
     - Select or saturation fan-out
     - Last cell and wire
     - Logic in all
     - Slack
   * - ``u_area_bank``
     - 5.560
     - 0
     - 0.279
     - 0.232
     - 0.411
     - 2.069 (11 cells)
     - 0.618 (3 buffers)
     - 0.259
     - 3.868
     - -0.149
   * - ``g_bank[0]``
     - 5.382
     - 0
     - 0.426
     - 0.225
     - n/a
     - 1.208 (8 cells)
     - 0.726 (2 buffers)
     - 0.455
     - 3.040
     - 0.663
   * - ``g_bank[1]``
     - 5.382
     - 0
     - 0.247 (merged with the first level)
     - n/a
     - n/a
     - 1.782 (7 cells)
     - 0.328
     - 0.434
     - 2.791
     - 0.906
   * - ``g_bank[2]``
     - 5.465
     - 0.175
     - 0.232 (merged with the first level)
     - n/a
     - n/a
     - 1.202 (7 cells)
     - 0.595 (2 buffers)
     - 0.440
     - 2.644
     - 0.972
   * - ``g_bank[3]``
     - 5.514
     - 0.668 (3 buffers)
     - 0.285
     - 0.082
     - n/a
     - 1.219 (8 cells)
     - 0.271 (2 buffers)
     - 0.977 (with a wire buffer)
     - 3.502
     - 0.156
   * - ``g_bank[4]``
     - 5.497
     - 0
     - 0.878 (with a wire buffer)
     - 0.225
     - n/a
     - 1.455 (8 cells)
     - 0.770 (4 buffers)
     - 0.338
     - 3.666
     - -0.054
   * - ``g_bank[5]``
     - 5.526
     - 0.519 (3 buffers)
     - 0.233
     - 0.082
     - n/a
     - 1.312 (8 cells)
     - 0.298
     - 0.764 (with a wire buffer)
     - 3.208
     - 0.138
   * - ``u_eq_table`` (reference)
     - 5.214
     - 0
     - 0.968 (merged with the select)
     - n/a
     - n/a
     - 0.554 (3 cells)
     - 0
     - 0.001
     - 1.523
     - 1.998

The area lane's carry tree had become a chain of 11 cells, five of them
a21o in series, although the RTL held a Sklansky tree: logic optimization
takes the macro's read data to arrive with the registers and traded depth
for area. A correct 20- or 24-bit prefix tree needs six cells from the
read data. The projection lanes' four-level compare took seven to nine
cells for the same reason. The bypass multiplexer cost 0.23 to 0.55 ns,
and the buffered fan-out of a compare root or of the overflow 0.3 to
0.8 ns. With about 3.5 ns for the logic, the budget set for the rebuilt
lanes was one cell at the read data (0.15 to 0.3 ns), five or four tree
levels of single inverting cells (about 0.15 ns each), and one or two
cells into the bank with no buffered fan-out, about 2 ns in all. The
changes were:

* the area lane sums source and run from registers, so the loop holds a
  two-operand sum and no carry-save stage;
* the trees are kit cells in the RTL, so they keep their depth;
* the bypass select and the first-update clear are folded into the read
  data's first cell, whose other inputs come from registers;
* the overflow node and the compare root are repeated, one copy for every
  four bits, so no buffer tree follows them.

Saturation is still found after the tree, from the carry out, but in
parallel with the sum bits, and costs one OR cell.

2 Trial result
==============

r20 gave SIGNOFF FAIL. Every macro loop met setup after the ECO, with
more margin than in r19 except ``g_bank[3]`` and ``g_bank[5]``, whose read
data crosses long wires to the lane::

    area 1.122   g_bank[0] 1.406   [1] 1.170   [2] 1.414   [3] 0.171
    [4] 0.483    [5] 0.177         eq_table 1.985

The remaining setup miss, -0.154 ns on 16 write-data pins of the area
bank, started at the lane's increment register
(``u_area_lane.increment[1]`` to ``A_DIN[21]``). The registers are clocked
about 1.5 ns after the macros, and logic optimization gave the
register-side operand sum a chain of 18 cells (4.9 ns). The other
failures and what followed:

.. list-table:: r20 failures and the change that followed
   :header-rows: 1

   * - Failure
     - Cause
     - Change (d04af0a, 350b40a)
   * - setup -0.154 ns, 16 endpoints, TNS -0.75 ns
     - register-side operand sum built as a chain
     - the operand sum and the run-source compare use the kit-cell trees
   * - capacitance at 9 pins, slow corner: ``A_DOUT`` of ``g_bank[3]``,
       ``g_bank[5]`` and ``line_runs_a`` up to 81 fF (64 fF limit), four
       gates up to 326 fF (300 fF)
     - read data wired to lanes beyond the macro's edge; single-load nets
       routed long
     - the ECO buffers macro outputs over 56 fF and gate nets over 250 fF
       or 2.0 ns whatever their slack; on r20's database it planned 8
       macro outputs and every failing gate net
   * - slew at 6 pins, slow corner, up to 2.70 ns (2.51 ns limit)
     - xnor2_1 cells into one load 200 fF away
     - as above
   * - ``die_area_um2`` 7,524,100 (at most 7,518,000)
     - 21,000 um2 more synthesized cells raised the core by one row
     - the core is held to the rows that fit the frozen outline
   * - utilization 54.95% (own check, 53% +/- 1 point)
     - repair growth of 1.26 against 1.18 planned, mostly on the slow
       register-side paths
     - the faster register-side trees; not otherwise changed
   * - views: 24 SPEF drivers unannotated, 448 unconstrained endpoints in
       the func and bist SDC
     - a dead equal cell at bit 0 of each compare with no load; the bank
       bypass registers renamed after the wrapper's new port, so the
       func-mode case analysis missed them
     - bit 0's equal cell removed; ``func.sdc`` holds the registers under
       the new name; the SPEF check lists a driver without a load
   * - lane testbench, ``scan_first_update``, 141 of 298 checks
     - the area lane ignored the first-update select in scan mode
     - the adder's bypass term carries the select

Every other group of the sign-off passed, hold at 0.029 ns at worst, as
did the scan and BIST simulations of the final netlist and the reset
check. The routing group's top-layer item stood under its pending row.
