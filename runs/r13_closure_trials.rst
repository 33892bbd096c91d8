.. ==========================================================================
.. r13_closure_trials.rst : clock and repair trials on the r10 placement
.. ==========================================================================

================================================
r13 Clock and repair trials on the r10 placement
================================================

The closure changes were first run from the clock tree on, on a copy of
the r10 placement (``3_place.odb`` of 6211484), with ``NUM_CORES=8``. Two
trials were made. Trial a ran the scripts of 9a7bb58 and trial b those of
e34b58e. Neither was routed to the end or signed off. They served to read
the tree, the hold repair and global routing, and each found a fault that
the next commit mended. The release run r14 builds the same scripts from
an empty build folder.

1 Clock gates
=============

In r10 every lane clock gate hung on the macro tree behind the macro lead
cell, and its registers arrived 1.2 to 1.5 ns after the ``clk`` register
mean at the slow corner. ``cts_post.tcl`` now leaves the gates undelayed,
measures each gate's registers against the register mean with the slow
corner's placement parasitics, and puts the smallest delay cell that
brings them within 0.15 ns in front of each early gate. The log of trial b
reads::

    cts_post: clk register mean 3.232 ns over 5737 registers
    cts_post: ...g_bank\[0\].u_lane.u_operand_gate.u_cell 56 registers +0.104 ns from the mean, behind sg13g2_dlygate4sd3_1
    cts_post: ...g_bank\[2\].u_lane.u_partner_gate.u_cell 64 registers +0.152 ns from the mean, behind sg13g2_dlygate4sd3_1
    cts_post: ...g_bank\[4\].u_lane.u_operand_gate.u_cell 60 registers -0.125 ns from the mean, behind sg13g2_dlygate4sd1_1

All 13 lane gates ended within 0.16 ns of the mean. The project's clock
report on the tree of trial b (placement parasitics, slow corner) gave a
``clk`` register skew of 0.330 ns, against 1.751 ns in r10 (extracted),
and the SRAMs 0.83 to 1.24 ns ahead of the register mean. Hold repair in
the hook inserted 61 delay cells and the mode and corner rounds after it
370 (336 of them in shift at the fast corner), against 187 and 646 in
r10.

2 Wire capacitance at global routing
====================================

The nets of the r10 database were compared between the global-routing
estimate (``5_1_grt.odb``, platform layer values) and the extracted SPEF
of the routed chip, wire capacitance only.

.. list-table:: Extracted against estimated wire capacitance, r10
   :header-rows: 1

   * - Estimate
     - Nets
     - Extracted over estimated, sum
   * - under 5 fF
     - 28,086
     - 0.52
   * - 5 to 20 fF
     - 18,583
     - 0.76
   * - 20 to 50 fF
     - 8,528
     - 0.94
   * - 50 to 100 fF
     - 1,878
     - 1.17
   * - over 100 fF
     - 766
     - 1.23

Sign-off takes the slow corner's capacitance 1.12 times the extraction,
so repair after global routing now sees the platform's capacitance times
1.38 (``flow/set_rc.tcl``, sourced by ``grt_pre.tcl``). On the r10 global
route the worst func slack at the slow corner then read -1.81 ns, against
-0.36 ns with the platform's values and -2.31 ns at sign-off. The worst
endpoint is the same bank write data pin in all three.

3 Faults found
==============

Trial a stopped in the shift-mode hold round::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_pad_res_ready/p2c'.

The held ``res_ready`` delay cell was the only load of the pad's net. The
cell now sits at the pad and that net is held too, so repair buffers the
net behind the cell.

In trial b, global routing repair stopped at -1.07 ns (trial a) and
-0.90 ns (trial b) on ``res_ready`` into the results registers: hold repair
had put four more delay cells on it for the scan modes at the fast
corner, where the results registers clocked 1.24 ns after the ``clk`` pin.
The mux that gives them ``clk`` in the scan modes lies 1.4 mm south of
the pad. A buffer at the pad now drives that wire, and the loop that gives
every root on the ``clk`` pad its lead cell had given that buffer one too
(0.24 ns at the fast corner, 0.50 ns at the slow one). a6260ff keeps the
lead cell off it.

The reset gate's branch into the synchronizers is held. Hold repair then
put the removal delay for the soft reset stretch ahead of the gate, and
``rst_n`` reached the first reset synchronizer in 7.25 ns at the slow
corner on placement parasitics, against 8.0 ns in r10.

4 Not checked
=============

Neither trial was routed to the end, extracted or signed off, and no ECO
ran on them. Every figure above is from placement or global-routing
parasitics unless it names r10.
