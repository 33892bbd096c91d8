.. ==========================================================================
.. design_review.rst : findings of the plan review and their cover
.. ==========================================================================

=========================
doorway-pa Design Review
=========================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
reading it for ordinary operation, for limits, errors and mode changes, and
against its budgets. Each finding below was shown with a failing case. A
second reading of the plan added rows S1 to S5. Row L1 was added when the
accumulator lanes' loop logic was rebuilt after a sign-off timing report,
and was checked against the budgets of the specification's section 8.2 in
the same way. Rows D1 to D5 are the review of the 16-direction derivative
``doorway_pa_d16`` (specification, section 12), read against the
requirements across the whole design. Rows B1 to B5 are the review of
the boundary-scan register that release 1.3 adds to both chips, read
against IEEE 1149.1, the board test and the flow, and rows B6 and B7 a
later reading of its constraints against a board chain. The table gives the fix
that the specification now holds and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

2 Findings
==========

The findings, their fixes and their cover are listed in this table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A reallocated label's first update reads the old particle's record, so
       a 2-pixel dot reports a Feret diameter of about 900 pixels.
     - The first update after allocation carries a first bit, and every lane
       takes the run's own values.
     - ``labels`` (more than 256 particles in a frame, every record checked)
   * - R2
     - high
     - Closing a particle only at the end of the next line holds each label
       one line too long, so staggered rows of 171 and 170 dots exhaust 256
       labels.
     - A particle closes when the scan retires its rightmost previous-line
       run unmatched, found from the root's line tag and exact right end.
       No free label sets LABEL_OVERFLOW and discards the frame.
     - ``labels`` (staggered dots without overflow, 257 particles on one line
       with overflow)
   * - R3
     - high
     - Closes and histogram updates on the run path, and a receiver holding
       ``res_ready`` low, stall the camera path without bound.
     - A close queues only the label. Statistics reads the record through an
       in-order READ command and bins every particle. Records wait in the
       banks while the record buffer is busy and are dropped and counted only
       when labels run low.
     - ``backpressure`` (``res_ready`` low for a whole line)
   * - R4
     - medium
     - A threshold written on ``clk`` and used on ``pix_clk`` without a
       synchronizer can be seen half-written for one pixel pair.
     - Shadow settings copied through a toggle handshake while ``pix_fval``
       is low, effective from the next frame.
     - ``settings``; sign-off crossings check
   * - R5
     - medium
     - A particle on frame N's last line merges with one on frame N+1's first
       line.
     - At FRAME_END the last line is retired as if an empty line followed, so
       every particle closes, and the previous-line list is emptied.
     - ``frames``
   * - R6
     - medium
     - A merging run costs 2 + 3 cycles, so a line of merges leaves about 175
       runs queued.
     - The merging run is folded into its last merge (3 cycles).
     - ``merge`` (FIGURE merge_run_cycles); placed timing of the merge path
   * - R7
     - high
     - A combinational RAM bypass closes loops through the one-cycle macro
       paths, so capture mode has live loops.
     - The bypass is a register of scan flops that loads write data XOR
       address and controls on the macro clock.
     - sign-off structure check; scan shift and scan capture simulations
       (Verification Plan, section 4)
   * - R8
     - high
     - ``rst_n`` pulsed during scan capture resets the TAP and drops SCAN.
     - ``rst_n`` resets the TAP only while ``test_mode`` is 0.
     - scan shift simulation with an ``rst_n`` pulse in capture; four-state
       reset check (Verification Plan, section 4)
   * - R9
     - high
     - ``cam_reset`` alone clears only the write pointer of the run FIFO, so
       the read side pops stale entries.
     - Either reset clears both pointers, asserted on both sides and
       released through each side's synchronizer.
     - ``resets`` (``cam_reset`` and ``soft_reset`` alone mid-line, each
       followed by an access right after release)
   * - R10
     - medium
     - A run FIFO sized for the worst line needs thousands of flops.
     - 32 entries, with the supported worst line and the overflow behaviour
       stated.
     - ``overflow`` (model predicts the overflowing frame)
   * - R11
     - medium
     - At ``DIRECTIONS`` = 18 ten banks do not fit three rows.
     - Every count follows ``DIRECTIONS``; the floorplan script adds a fourth
       bank row.
     - first synthesis cell count; BIST over every macro
   * - R12
     - medium
     - The macros' enables need up to 0.85 ns of setup, so an enable decided
       after a read has only about 2.5 ns.
     - Enables in one-cycle loops come from registers; a root chase keeps
       its read enabled and ends by address.
     - placed slow-corner timing of the three macro loops
   * - S1
     - high
     - A merged-away label freed at the next line end is still named by the
       list that becomes the previous line, so a later run joins the wrong
       particle.
     - A merged-away label is held until the second line end after its
       merge.
     - ``labels`` (runs 0-3 and 12-15 of one particle joined by 6-13)
   * - S2
     - high
     - Coarse run ends in the root entry close a particle whose run further
       right is still to come.
     - The root keeps its right end at two-pixel resolution, which is exact
       because runs of one line are at least one pixel apart.
     - ``labels`` (runs 16-17 and 20-21 of one particle)
   * - S3
     - medium
     - After ``cam_reset`` both handshake toggles can be equal, so the
       capture unit keeps default settings while SPI reads back the written
       ones.
     - The core side of the handshake is reset with ``cam_reset``, every
       pixel-domain reset forces a full copy, and no frame is accepted until
       it is loaded.
     - ``settings`` (two writes, then ``cam_reset``)
   * - S4
     - medium
     - With a one-record buffer, 40 particles closing on one line lose about
       half their records although ``res_ready`` stays high.
     - Closed particles wait in the close queue with their records in the
       banks; records are dropped only when fewer than 32 labels are free.
     - ``backpressure`` (40 closes on one line, no record lost)
   * - S5
     - medium
     - Scan capture with ``clk`` and ``pix_clk`` pulsed together races across
       the synchronizers, and no timing check sees it.
     - Each capture pulses only ``clk`` or only ``pix_clk``; the test-house
       hand-off states it.
     - scan capture simulation, one capture of each clock (Verification
       Plan, section 4)
   * - L1
     - high
     - The area bank's read-modify-write misses setup by 0.149 ns at the slow
       corner (run r19): after the 5.56 ns read, the bypass multiplexer, the
       first-update clear, a carry-save stage, a carry chain of 11 cells that
       logic optimization built from the prefix tree and a buffered
       saturation fan-out take 3.87 ns. The projection lanes lose up to
       0.8 ns to the bypass multiplexer's wire and the compare root's
       buffered fan-out.
     - The area lane sums source and run from registers during the read
       access, so the loop holds a two-operand saturating sum. Both lanes'
       loop logic is built from kit cells, with the bypass select and the
       clear folded into the read data's first cell and the overflow and
       compare roots repeated for every four bits. The register-side sum
       and compare use the same trees, because the registers are clocked
       about 1.5 ns after the macros.
     - lane testbench, ``make lane-bench`` (each sum field one below, at
       and past all ones by update and by merge, first updates over stale
       records, back-to-back commands on one label, scan bypass);
       ``accumulator`` (back-to-back updates and merges of one label, stale
       records after ``SOFT_RESET``), ``merge``, ``labels``; sign-off slack
       and the loop report of the release run
   * - D1
     - high
     - The derivative's middle bank row keeps the orientation, channel and
       lane placement with which ``g_bank[3]`` had 0.072 ns of loop slack
       before the timing ECO and 0.271 ns after it (runs r24 and r25), and
       nothing in the plan recovers the 0.23 ns that 0.3 ns before the ECO
       needs.
     - The cause was read from that path and from the placement: the read
       data reached the lane through a buf_2 on 221 fF and the select drove
       190 fF, because 82% of the lane's cells lay more than 120 um from
       the bank's pin edge, south of the third row. With the third row full
       at 16, the second row's lanes still go south of it. Holding each
       lane in a region in front of its bank's pins was tried and dropped:
       the global placer diverges on regions (GPL-0305), the detailed
       placer cannot legalize the other cells left in fenced bands
       (DPL-0036), and lanes mapped into their bands after global placement
       lost their register paths into the banks (-0.37 to -0.76 ns at the
       tree). The lanes are placed as at 12, and the loops' margin rests on
       the timing ECO. The aim of 0.3 ns before the ECO stays open for
       ``g_bank[3]`` (0.139 ns at the tree, run r26).
     - loop report of every bank at placement, at the tree, on the flow's
       database before the ECO and on the database of record, in run r26,
       and on the database of record of the trial r27; sign-off slack
   * - D2
     - medium
     - Built as a level of the release chip, the derivative's open items
       would leave release 1.1 unsigned although nothing in it changed, and
       a new IDCODE edits the frozen TAP.
     - The derivative is a second chip with its own sign-off
       (``make signoff DIRECTIONS=16``), and ``make signoff`` stays the
       12-direction chip's. The IDCODE part number follows ``DIRECTIONS``,
       so the 12-direction chip kept 0x1D0A0001 and its synthesized
       netlist in release 1.2. Release 1.3 sets the version field to 2 in
       both chips.
     - hash of the 12-direction synthesized netlist against release 1.1's;
       every bench run reads the IDCODE of the chip it runs on
   * - D3
     - medium
     - Both chips would write GDS, LEF and Liberty cells named
       ``doorway_pa`` with different outlines, which collide in one library
       or on one shuttle.
     - The derivative's netlist, GDS top cell and views are named
       ``doorway_pa_d16``. Ports, pads, clocks, modes and constraints keep
       their names.
     - ``make views-check DIRECTIONS=16`` with that cell name; the GDS top
       cell checked by the GDS finishing step
   * - D4
     - low
     - The BIST-run drop was scaled by power alone (1.3%). With the 19%
       deeper core it is about 1.56% on VSS at 1.25 times the power, with
       0.44 points of margin.
     - The specification quotes about 1.6%, and the BIST-run drop is
       computed on the first placed grid.
     - ``make ir-bist-tree DIRECTIONS=16`` on the first database with its
       clock tree (1.02% on VDD and 1.27% on VSS, run r26; before the tree
       the registers' clock slew inflates their power fourfold), and
       ``make ir-bist DIRECTIONS=16`` on the final database
   * - D5
     - low
     - The core depth was rounded up (452 rows, 52.95% at the estimate)
       where release 1.1 rounds down, and the outline's headroom was quoted
       as 2.8%.
     - The floorplan rounds the core height down to whole rows, which at the
       estimate gives 451 rows, 1704.78 um and a die of 8,456,257 um2, with
       2.5% of headroom under the outline limit.
     - floorplan script's printed outline and ``make utilization`` on the
       derivative's final database
   * - B1
     - high
     - In EXTEST the tester leaves with five TCK cycles with TMS high and
       then stops ``tck``. A TAP that sets the instruction only on a
       rising edge in Test-Logic-Reset keeps the output pins on the
       boundary-scan register for as long as ``tck`` stays stopped, and
       makes every instruction take effect one rising edge after
       Update-IR.
     - The instruction register and its decodes are loaded on the falling
       edge of ``tck`` in Update-IR. They return to IDCODE on the falling
       edge in Test-Logic-Reset, and asynchronously with the TAP's reset.
       The test procedures give the falling edge as the moment an
       instruction takes effect.
     - ``boundary`` (TAP reset in mid-EXTEST with ``tck`` then stopped,
       pins functional, a results transfer in the next core cycle); the
       same sequence in the boundary-scan simulation of the final netlist,
       ``make boundary-sim``
   * - B2
     - high
     - An ``extest`` mode clocked by ``tck`` alone leaves thousands of
       register clock pins unclocked, and defining the core clocks in it
       fails the divided clock's period check, because the locked limits
       give it a period only in the other modes. Outputs updated on the
       falling edge and timed against the next rising edge keep 2.25 ns,
       while the 30 mA pad needs about 4.1 ns into 10 pF.
     - ``extest.sdc`` holds the ``clk`` and ``pix_clk`` trees after the
       taps of their observe cells and the divided clock constant by case
       analysis, with the reason beside it. The boundary
       cells' capture stages are timed against ``tck`` in ``extest``; func,
       bist, shift and capture hold the TAP's ``boundary_selected`` at 0,
       so SAMPLE's capture of live pins, asynchronous by design, is timed
       in no mode, and the sign-off configuration gives the reason (an
       entry naming the pins made ``res_ready`` asynchronous in func). The
       output pins are timed against the following falling edge of
       ``tck``.
     - sign-off timing, with its constrained and sdc items, in all five
       modes of each chip
   * - B3
     - high
     - With no TRST pin and no pull-up in the pads, a floating ``tdi`` that
       settles low loads 0000 in an instruction scan. Were 0000 EXTEST,
       the pins would be taken from the function, and ``spi_miso`` could
       fight another slave on the SPI net.
     - 0000 stays BYPASS, and EXTEST is 0110 and SAMPLE/PRELOAD 0101. The
       board conditions (pull-ups on ``tms`` and ``tdi``, ``rst_n`` low at
       power-up, then the compliance pattern) are stated.
     - bench run shifting 0000 into the instruction register (one-bit
       BYPASS, pins functional); the BSDL files and the integration notes
   * - B4
     - medium
     - The IDCODE manufacturer field is 0, which is not an assigned JEDEC
       code.
     - The field stays 0 and is listed as open in the specification, the
       BSDL files and the README until the customer's JEP106 code is
       entered.
     - bench reading of each chip's IDCODE (0x2D0A0001 and 0x2D0A4001)
   * - B5
     - medium
     - A flow that restitches the boundary-scan register from the pad order
       breaks the equivalence of the final netlist with the RTL, and the
       RTL testbench no longer sees the order it checks.
     - The RTL wires the order from the pad order. The flow only checks
       it against the placed pads and fails on any difference.
     - ``make boundary-order`` and its twin ``make boundary-order-fails``
       (two pads swapped); ``make boundary-sim`` on the final netlist
   * - B6
     - high
     - In a 20 MHz IEEE 1149.1 chain the next device samples ``tdo`` at the
       rising edge 25 ns after its launching falling edge, and ``tms`` and
       ``tdi`` come from the upstream device's falling edge. Timed for a
       tester alone, ``tdo`` was guaranteed 27.5 ns after its edge and
       ``tms`` and ``tdi`` 27.5 ns of setup, so no mode checked a chain.
     - Every mode times the JTAG pins for the chain beside the tester:
       ``tdo`` valid 15 ns after the falling edge and ``tms`` and ``tdi``
       set up 8 ns before the rising edge, with 2 ns of board wire and
       skew (specification, section 7.3).
     - sign-off timing in all five modes of each chip (r48, r49)
   * - B7
     - medium
     - Case analysis at the ``clk`` and ``pix_clk`` ports in ``extest``
       makes the observe cells of these pins (cells 0 and 32) capture a
       constant, so the board test of the two clock nets rests on
       untimed paths.
     - ``extest`` holds each tree at 0 after the tap of its observe cell,
       and the observe paths are timed like the other input pins. The
       capture and shift gates of every cell are held beside its pad
       (r37: the ``clk`` cell's gates 700 um away missed by 0.07 ns).
     - sign-off timing in ``extest`` of each chip (r48, r49)
