.. ==========================================================================
.. verification.rst : verification plan of doorway-pa
.. ==========================================================================

============================
doorway-pa Verification Plan
============================

1 Reference model and cases
===========================

The reference model (``model/doorway_model.py``) computes everything that
the specification makes visible at the ports, bit for bit: run ends,
labeling with its allocation order, records, histograms, counters, STATUS
and ``irq``. FIFO overflow, record drops and the label margin depend on the
core's timing. They come from an estimate of the labeler's service time, by
the cost rules of the specification (sections 2.9 and 4.1), and of the
record buffer. Nothing else in the model reads that estimate.

The case generator (``model/make_cases.py``) builds each case from scenes,
runs the model on it and writes ``tests/cases/NAME/``: a step script for the
testbench (``script.hex``), the pixel stream (``pixels.hex``), the expected
records (``records.hex``) and the expected histograms (``hist.hex``). Scenes
are rendered with anti-aliased edges and gray-level noise (discs, ellipses,
rods, rings, U, V and comb shapes, touching pairs and single pixels), or are
drawn as exact runs where a case needs them. The generator stops when a
case does not show what it is written for, such as an expected overflow or
a register value. Where bench steps fall inside a running stream, their
position is estimated from the bench's SPI time, so the model is run again
with that time doubled and quadrupled, and every outcome must agree.

Cases are made for one value of ``DIRECTIONS`` each: 12 in
``tests/cases/NAME/`` for ``doorway_pa`` and 16 in ``tests/cases/d16/NAME/``
for ``doorway_pa_d16``, which the testbench selects with the define
``DOORWAY_PA_D16``. Every script starts by reading ID, and the testbench
stops when the chip reports another value. ``make cases`` writes both sets,
and ``make cases-check`` regenerates each into a scratch folder and fails
on any difference.

2 Testbench
===========

2.1 Drivers and checks
----------------------

The testbench (``tb/doorway_pa_tb.sv``) drives the pins as the interface
specification states. The camera launches 2 ns after each ``pix_clk`` edge
(at most 4 ns). The SPI host runs mode 0 at the fastest ``spi_sclk`` and
changes ``spi_mosi`` and samples ``spi_miso`` at 45% of the period. The
JTAG host strobes ``tdo`` at the falling edge after the one that launched
it, and the output pins in EXTEST the same way. Input patterns for a
boundary-scan capture are applied 45% of the TCK period before the rising
edge in Capture-DR. The results receiver drives ``res_ready`` at a level
set by the script or from a pseudo-random sequence.

Every run makes the checks below.

- Every record received equals the model's, in order. Where drops are
  allowed, the records received form an in-order subsequence of the
  model's.
- The histograms equal the model's. They are read in full, or by their
  non-zero bins with each of the four histograms summing to PARTICLES.
- Every register read equals the model's value, or its bits under a mask.
- ``res_data`` and ``res_valid`` hold while ``res_ready`` is low.
- ``spi_miso`` and ``tdo`` are released outside their transfers and during
  ``rst_n``, which is found by flipping a weak keeper on each pin.
- ``res_valid`` is low during ``rst_n`` and after ``SOFT_RESET``.
- A watchdog sized from the script ends a run that hangs.

A run ends with ``FIGURE cycles`` (core cycles of the run) and
``BENCH PASS`` or ``BENCH FAIL``.

2.2 Runs
--------

The runs are selected by ``+test`` and listed below. Sign-off accepts at
most twelve runs, so the boundary-scan steps share the ``tap`` run with
the other TAP instructions.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Covers
   * - ``workload``
     - One dense-scene frame at the full camera rate: 48 lines of 1,024
       pixels, two pixels a 20 ns ``pix_clk`` and line blanking of 2 pixel
       clocks. Columns of rendered particles, one clear pixel apart, fill
       the whole line from the first pixel to the last and are cut by the
       frame's top and bottom. Wide columns hold U, V, comb and ring shapes,
       whose arms merge. At 12 directions the frame holds 920 particles
       and 84 merges, with 183 runs per line on average and 201 at most.
       At 16 a record takes 72 cycles on the results bus against 56, so the
       columns are spread to 2.5 pixels and the frame holds 827 particles
       with 166 runs per line on average. At most 201 labels are
       in use at once (open, held after a merge, or closed and waiting for
       the results bus). The generator requires the fewest free labels to
       lie from 48 to 63, which is as dense as the labels allow without a
       dropped record (32 free, and the model's margin of 16). Every record,
       the counters and the histograms are checked. The activity between
       the run's two window figures gives the power of sign-off.
   * - ``throughput``
     - Frames of 4 and 14 lines of 200 one-pixel vertical stripes, with the
       pixel clock shortened so that the run FIFO keeps the accumulator
       busy. No run merges.
   * - ``merge``
     - Combs of 16 and 44 teeth, in which every run of the second line joins
       two particles. The first line takes all 256 labels, so the run after
       the comb finds none and LABEL_OVERFLOW ends the measurement. Then an
       ordinary frame.
   * - ``tap``
     - TAP reset, IDCODE, BYPASS with 1111 and 0000, BIST_RUN with
       BIST_STATUS polled until done (pass set, every fail flag clear,
       first_fail 15), then ``SOFT_RESET`` and an ordinary frame. The
       boundary-scan register follows, seen at the pins only.
       SAMPLE/PRELOAD is scanned six times while records are sent and once
       during an SPI read. Each captured bit must equal its pin just
       before or just after the capture edge, and the records must still
       match. The register is 40 cells long under SAMPLE/PRELOAD and
       EXTEST, and 0000 and 0111 to 1110 give the one-bit BYPASS and keep a
       driving preload off the pins. With ``clk`` and ``pix_clk`` held,
       four input patterns are captured under SAMPLE/PRELOAD, and 44
       EXTEST scans walk a one and a zero through the 19 input cells and
       the 20 output cells, with ``spi_miso`` released and driven through
       cell 4. Every output keeps its value up to the falling edge in
       Update-DR (in Update-IR when EXTEST is entered), shows the new one
       before the next rising edge, and holds it at the falling edge after,
       where a tester strobes it. ``rst_n`` in test mode leaves EXTEST
       in place. ``rst_n`` with ``test_mode`` 0 releases ``spi_miso`` and
       clears ``res_valid`` at once and leaves IDCODE selected. Last, five
       TCK cycles with TMS high from Shift-DR, with ``tck`` then stopped
       low, must return the pins at the falling edge in Test-Logic-Reset,
       and the record word held behind ``res_ready`` low must be sent at
       the next ``res_clk`` edge.
   * - ``resets``
     - ``rst_n``, ``cam_reset`` alone and ``soft_reset`` alone, each in
       mid-line. ``rst_n`` and ``soft_reset`` are followed by register
       reads at the first access the interface allows, and the frame running
       when ``cam_reset`` ends is ignored. A TAP reset by TMS during a frame,
       then IDCODE.
   * - ``spi``
     - Reset values of every register, undefined addresses, writes to
       read-only registers, field widths, self-clearing bits, STATUS
       write-1-to-clear and its ``irq`` masks, HIST_DATA prefetch and
       address wrap, HIST_CLEAR, and ``SOFT_RESET`` keeping configuration
       and STATUS.
   * - ``backpressure``
     - ``res_ready`` low over a whole frame (records dropped and counted,
       histograms complete), 40 particles closing on one line with no record
       lost, and ``res_ready`` at random.
   * - ``labels``
     - More than 256 particles in a frame with labels reused, a label merged
       away while a line list still names it, coarse run ends, staggered
       rows of 171 and 170 dots without overflow, and more than 256
       particles on one line with LABEL_OVERFLOW. Then an ordinary frame.
   * - ``settings``
     - A threshold written mid-frame (old value to the frame's end), two
       CAPTURE writes followed by ``cam_reset`` with inverted polarity, and
       binning shifts of 0 kept through ``soft_reset``, with large values
       landing in bin 127.
   * - ``frames``
     - Seven frames with particles on the shared columns of one frame's last
       line and the next frame's first, a frame two pixels wide and a frame
       of one line. Then one solid particle the full 1,024 pixels wide and
       129 lines tall, with line blanking of 2 pixel clocks. Each line adds
       4,096 quarter pixels, so the stored area reaches 2^19 after line 128
       and the update of line 129 reads bit 19 set (area 528,384). Last, a
       comb of 512 teeth closed by the frame end. FRAMES counts them.
   * - ``overflow``
     - A line of merging runs at the full camera rate (FIFO_OVERFLOW, no
       record), 4,097 lines (LINE_OVERFLOW), each followed by an ordinary
       frame. On lines 1,449 and 1,450 of the long frame a particle's
       direction 9 minimum falls from 4,097 to 4,091, so bit 12 alone
       decides a projection lane's compare.
   * - ``accumulator``
     - A frame whose second line first merges six particles into one label
       and then updates another label twelve times and merges a particle
       into it, each command following the last with no idle cycle. A
       block of eight lines to the right leaves a large record. After
       ``SOFT_RESET`` the labels start again from 0, so the ten particles
       of the next frame, which lie inside the block, each meet a stale
       record in their first update. The sums stay far from saturation,
       because no run of a few seconds reaches 2^20 runs or top edges
       through the camera.

2.3 Figures
-----------

Three runs print a figure of the specification, listed below. Each frame of
a pair is timed from its start to the rise of ``irq``. The figure is the
difference of the two frames' cycles over the difference of their runs, so
the fixed latency cancels.

.. list-table:: Testbench figures
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
     - Limit
   * - ``run_cycles``
     - ``throughput``
     - core cycles per run, no merges
     - at most 2.0 (57.5 M runs/s)
   * - ``merge_run_cycles``
     - ``merge``
     - core cycles per run, every run merging
     - at most 5.0 (23 M runs/s)
   * - ``bist_cycles``
     - ``tap``
     - core cycles from BIST_RUN to the capture that shows done
     - at least 10,240, at most 16 cycles and 14 TCK periods more, and
       under 50,000

Sign-off reads them as ``bench_run_cycles``, ``bench_merge_run_cycles`` and
``bench_bist_cycles``, and the ``FIGURE cycles`` line of ``workload`` as
``bench_cycles``. The ``workload`` run also prints ``FIGURE window_start_ns``
and ``FIGURE window_end_ns`` at the start and end of its pixel stream. The
``[power]`` table of ``signoff/doorway_pa.toml`` takes them as the window of
the activity for power, so the histogram read-out that follows the frame is
left out.

2.4 Mutants
-----------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and runs the testbench on each (section 3). At r10, with the
dense-scene workload of 574a084 (``make mutants``) and in the release runs
r19, r21, r23 and r25, it caught 26 of 30 and 18 of 20, above its bars of 85% and 70%. Each
of the six survivors was traced in the RTL. None changes a pin
in a way that the specification fixes, so none can be caught by a run that
checks the pins against the specification. They are listed below with the
reason.

The boundary-scan register of release 1.3 moves the draw. On its sources
(``make mutants`` before commit) sign-off caught 25 of 30, one below its
bar, and 18 of 20. Four mutants fell in the new logic: the shift stage of
an input cell and of an output cell, a next-state term of the TAP, and
the functional input of an output multiplexer. The ``tap`` run caught the
first three and the functional runs the fourth. The five survivors over all modules
are ``bank_men`` of bank 5 and both bypass folds from the table below, the
area adder bit described after it, and ``scan_out_mux.sv:18``, the
chain-end tie cell of chain 9 stuck at 0. That is the value the tie cell
drives, so no input can show it, but the proof cuts the cell out and
leaves it undecided.

The solid particle of the ``frames`` run (section 2.2) was added for the
area adder bit. With it, ``make mutants`` on the same draw caught 26 of 30
and 18 of 20, the adder bit being caught by ``frames``. The four survivors
over all modules are the other four named above.

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run of the testbench reaches it
   * - ``sram_512x32.sv:132``, ``addr[5]`` stuck at 0 in the bypass fold
       of ``hist_store``, and ``sram_256x16.sv:133``, the term
       ``din[i] ^ addr[i % AW]`` inverted in the fold of ``eq_table``
     - The bypass registers load only in scan modes. In the RTL the chain
       ends are tie cells until scan stitching, so no chain loads or
       unloads them through ``pix_data`` and ``res_data``. With
       ``test_mode`` at 1 their contents reach a pin only through the core
       logic running on bypass data, and the data, address and enables at
       a wrapper in each such cycle are not specified, so no pin value can
       be predicted. The scan simulation (section 4.1) shifts these
       registers on the netlist and checks their capture against the
       netlist's own logic, not against the fold as specified.
   * - ``label_pool.sv:57``, ``HELD_NEW`` read as ``HELD_OLD`` where the
       frame end frees held labels
     - No label is held when the frame end frees them. A merge happens only
       on a run, and the LINE_END of the frame's last line and the line-end
       work that FRAME_END does first each age every held label by one
       line, so all of them are free before the frame end acts. No run
       takes the branch, although the workload merges four times on its
       last line and six times on the line before (coverage lists the
       line).
   * - ``projection_lane.sv:43``, ``bank_men`` of bank 5 never reset, and
       ``feret_statistics.sv:665``, ``store_men`` never reset
     - Without its reset the register still loads its next value on every
       ``clk`` edge, which is 0 while the logic in front of it is in reset.
       It differs only up to the first edge after the reset is asserted,
       and at that edge the macro's write and read enables are already 0,
       so the macro makes no access. Its only other load, the scan bypass
       register, is held in reset at the same time.
   * - ``spi_config.sv:342``, the request test of the settings transfer
       stuck at 1
     - The transfer registers then follow CAPTURE and CONTROL every second
       core cycle instead of holding the values loaded for a request. The
       handshake still completes once for each request, and the capture
       unit loads a whole copy at one ``pix_clk`` edge, so in simulation the
       only effect is that a write can reach a frame a few pixel clocks
       sooner. The specification makes a write take effect after 32 pixel
       clocks of frame blanking and leaves a shorter interval open, so no
       check drawn from it tells the two apart. The values held stable
       matter only with real delays across the crossing.

The mutant ``saturating_adder.sv:40`` holds bit 19 of the area field's
``propagate_when_high`` at 1. It changes a sum only when the stored area
has bit 19 set and the operand has it clear, which takes a particle of at
least 2^19 quarter pixels (131,072 pixels). In the ``frames`` run the solid
particle reaches 2^19 after line 128, and the update of line 129 then
drops bit 19, so its record gives area[23:16] as 0x00 against 0x08. A
copy of the adder with the same fault, written by
``tests/cases/lanes/break_adder.py --case carry_bit19``, passes the run
without the particle and fails it with that record at 12 directions. The
particle lengthens the run from 1.8 s to 9.5 s at 12 directions and from
2.1 s to 11.9 s at 16 (Verilator, one thread). The lane testbench
(section 2.5) also kills the mutant in its saturation cases and in its
random commands, and ``make lane-bench-fails`` runs it as a copy of the
adder.

2.5 Lane testbench
------------------

The lane testbench (``tb/lanes/lane_tb.sv``) instantiates ``area_lane``
and ``projection_lane`` with the kit's cell models and drives both from
one command stream, as ``shape_accumulator.sv`` does. Each lane has a
256 x 64 bank model in the testbench. A read at a rising edge shows on
``bank_read`` for the next cycle and the output holds after it, a write
stores ``bank_din`` at the edge where ``bank_men`` and ``bank_wen`` are
high, and ``bank_dout`` is ``bank_read`` with ``scan_mode`` at 0 and
``bank_bypass`` with it at 1. The bypass register takes a new random value
every cycle. The commands follow the accumulator's sequencer: UPDATE in 2
cycles, MERGE in 3 and READ in 1, with the record capture of a READ on the
controls of the cycle after it. The operands are valid only in the cycle in
which the lanes load them and are random in every other cycle.

Every write is compared, address and data, with the formula of section 2.5
of the specification, evaluated in the testbench on its own copy of the
records or, in scan mode, on the bypass values of the data cycles. The bank
pins are compared every cycle, and the source register after every READ
and MERGE. The cases are listed below with their commands at seed 1.

.. list-table:: Lane testbench cases
   :header-rows: 1
   :widths: 20 12 68

   * - Case
     - Commands
     - Covers
   * - ``sums``
     - 1,230
     - Area, runs and top with stored value, source and increment at 0, 1,
       2, the field's all-ones value M and 1 and 2 below it, M less the
       largest increment, and half of M, by an update, a merge without a
       run and a merge with one. This holds a source that alone fills the
       field and a record already full. Every bit boundary is crossed by
       2^k - 1 plus 1 from the stored value, the source and the increment,
       and by 2^k plus 2^k.
   * - ``stale``
     - 145
     - A first update right after reset, with the macro output unknown,
       and first updates after a READ of the same label, whose stale record
       is all ones, random, or at the projection limits
   * - ``back_to_back``
     - 1,776
     - Every ordered pair of UPDATE, MERGE into the label, MERGE from the
       label and READ on one label with no idle cycle, so the write of one
       command and the read of the next fall on consecutive edges
   * - ``projection_limits``
     - 972
     - Stored value, source and run at -32768, -32767, -1, 0, 1, 4660, 32766,
       32767 and random, equal values included, in min and max fields, by
       an update, a first update and a merge with and without a run
   * - ``random``
     - 4,000
     - Random commands, mostly on six labels and at times on any label,
       with records biased to the field limits and random idle cycles
   * - ``scan_bypass``
     - 784
     - ``scan_mode`` at 1, with the raw read data unknown and then random,
       directed limits and random commands

Both lanes are checked on every command. A run prints ``LANE CASE`` lines
with the checks of each case, ``LANE FAIL`` and the command for each
mismatch, and ends with ``LANES PASS`` or ``LANES FAIL``. It exits non-zero
on any mismatch, on a write that never comes and on a case without a
check. ``make lane-bench`` builds it with Verilator, because Icarus 13.0
rejects the conditional bit index of the sum cells' carry in
``saturating_adder.sv``. Verilator is two-state, so an unknown read data
is simulated as a random value. The build takes about 17 s and the 27,154
cycles of the run 0.2 s (``make lane-bench``, seed 1).

The case ``scan_first_update`` checks a first update with ``scan_mode``
at 1 (298 checks): both lanes must write the run's own values, as outside
scan mode. Its first run failed on the area lane, which folded the bypass
value into the sum whatever the first-update select, and the adder's
bypass term now carries the select.

``make lane-bench-fails`` builds two copies of ``saturating_adder.sv``,
one with the sign-off mutant of section 2.4 and one with the saturation of
area bit 21 removed. Each must fail with a ``LANE FAIL area sums`` line.

3 Sign-off
==========

Sign-off is the installed ``signoff`` command, configured in
``signoff/doorway_pa.toml`` with the locked limits. Its checks are grouped
below.

.. list-table:: Sign-off checks
   :header-rows: 1
   :widths: 14 86

   * - Group
     - Checks
   * - function
     - The testbench on the RTL, on the synthesized and on the final
       netlist (from random starts and from all ones), line and branch
       coverage, and mutants.
   * - logic
     - Cell count, equivalence of the final netlist to the synthesized one
       and to the RTL, structure (no loop, latch or undriven net beyond the
       lockup latches), and every crossing against its listed scheme.
   * - timing
     - Setup, hold and pulse width in ``func``, ``bist``, ``shift`` and
       ``capture`` at the slow and the fast corner with extracted
       parasitics, the clock tree, slew, capacitance and fanout, port
       budgets, and every exception with its reason.
   * - layout
     - Placement, macros, supply grid, routing, antennas, power of the
       dense-scene frame of the ``workload`` run and its static IR drop
       (1.6%).
   * - decks
     - DRC and LVS of the GDS with the kit's decks.
   * - project
     - Locked files, goals (section 2.3) and the run table.

Continuous integration runs ``make ci``: the case check, the testbench with
mutants, the flow through global placement with the early sign-off on its
database, and ``flow/check_floorplan.py``. That script holds the placed
database and the flow settings to the floorplan: pad sides and order,
supply pads parted by fillers, macros in R0 or MX, keep-outs under hard
blockages, utilization (within 3
points of 53% with the growth still to come, and no more than 54% now),
signals on Metal1 to Metal5, and every register outside the TAP a scan flop
on ``scan_en``. It is also run on a database with a rotated macro and on
settings with signals on TopMetal1, and must fail on both. CI also traces
the ten scan chains on the stitched global placement with
``flow/check_chains.py`` (section 4), and runs it on an unbalanced chain
on a chain that ends on a synchronizer's first stage, and on a register
whose scan enable is taken off ``scan_en``, where it must fail. The lane
testbench and its twin (section 2.5) run in CI as well.

4 Own checks of the final netlist and layout
============================================

The checks below cover what sign-off does not measure. They run on the
flow's final netlist (``6_final.v``) and routed database (``6_final.odb``
with ``6_final.spef``), and each has a Makefile target and a twin that
must fail on a bad input kept under ``tests/cases/``. ``make signoff``
runs them all after the sign-off command.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 18 50 32

   * - Target
     - Passes when
     - Bad input that must fail
   * - ``scan-sim``
     - See section 4.1.
     - chain maps with two neighbouring registers swapped, with a register
       left out, with two registers two bits apart swapped, and with a
       register exchanged for the same bit of another chain
   * - ``bist-sim``
     - See section 4.2.
     - the stuck-cell run of macro 7 judged as a clean run, and judged as
       if it named macro 8
   * - ``reset-check``
     - See section 4.3.
     - a netlist copy whose ``res_valid`` register has its reset tied high
   * - ``check-chains``
     - Ten chains run from ``pix_data[k]`` to ``res_data[k]``, every scan
       flop lies on exactly one, no chain is more than five flops longer
       than the shortest, each chain holds exactly one lockup latch where
       it passes from ``pix_clk`` to ``clk`` registers, no chain or
       domain segment ends on a synchronizer's first stage, and every
       ``SCE`` pin lies on the ``scan_en`` pad's net or its buffers. The
       last item is the proof behind the false hold paths into the
       results registers' ``SCD`` pins in ``func.sdc``, since with
       ``scan_en`` at 0 no scan flop selects ``SCD``.
     - eight registers moved from chain 0 to chain 1, chain 0 ending on a
       first stage, and a register whose ``SCE`` is taken off ``scan_en``
   * - ``utilization``
     - Standard cells (fill, taps and the pad ring left out) and macros
       over the core area lie within one point of 53%. It also prints the
       die outline at which the same cells give exactly 53%.
     - a target of 60%
   * - ``clock-report``
     - Each of ``clk``, ``pix_clk``, ``tck`` and ``res_clk_div`` has a
       built tree, at each corner in a session of its own. It prints
       insertion delay, skew, each SRAM's lead over the register mean and
       the port registers against the mean.
     - the placed database (no tree), and a skew limit of 10 ps
   * - ``wire-layers``
     - No routed signal or clock wire of the final database lies above
       Metal5.
     - Metal4 as the top layer
   * - ``ir-bist``
     - The static drop of the all-macro BIST run at 1.25 times its power
       stays under 2% of 1.08 V on ``VDD`` and on ``VSS``, fed from the six
       core supply pads of each.
     - only one pad of each rail as a source
   * - ``antenna-gds``
     - The kit's antenna deck, in a copy made at run time in which a
       driver or a diode counts only once the metal checked so far joins
       it, finds no gate of the GDS, inside the macros and pads too, whose
       cumulative metal ratio exceeds 220 (the deck's limit is 200), and
       no item of any other antenna rule. Each gate between 200 and 220 is
       listed with the instance that holds it. The run takes about half
       an hour.
     - three gates drawn by ``tests/cases/antenna/make_gates.py``: one at
       ratio 800 must fail, one at 208 must stand, and one drained by a
       diode must not be listed

4.1 Scan shift and capture simulation
-------------------------------------

The simulation runs in Icarus on the netlist with the kit's cell, pad and
SRAM models. Every register, latch and macro output gets 0.1 ns of output
delay in a generated wrapper, because with zero delay the kit's models lose
bits behind the clock tree. The tester cycle is 50 ns: inputs change while
every clock is low, outputs are strobed before the pulse, and pulsed clocks
are high from 12.5 to 37.5 ns. Chain lengths, domains and lockup latches
are read from the chain map.

1. After a functional reset, SCAN is loaded through the TAP with
   ``test_mode`` 1. Capture-IR must shift out 0001 and a data-register scan
   must show the one-bit BYPASS.
2. A flush with ``clk`` and ``pix_clk`` pulsed together must unload 0 from
   every register, and then ``res_data[k]`` must equal ``pix_data[k]``
   delayed by exactly the chain's length. ``res_clk`` must follow ``clk``.
3. Two captures pulse one clock each. Pulsing only ``clk``, every
   ``pix_clk`` register must unload the bit it was loaded with, and the
   reverse. The registers of the pulsed domain must unload the response
   that a separate three-valued evaluation of the netlist from the Liberty
   functions computes for the loaded pattern, and no bit may be unknown
   beyond those that the evaluation itself finds unknown. The SRAM
   wrappers hold their BIST compare off in scan modes, so no bit is
   unknown on the r09 netlist (58 were, from raw macro read data, on r05).
4. A capture cycle pulses ``rst_n`` low with no clock. Every register must
   then hold 0, a data-register scan must still show BYPASS (the TAP has
   kept SCAN), the unload must give 0 everywhere, and a second flush,
   which loads an alternating pattern, must pass.
5. A position code tells every register apart. Each chain shifts in its own
   phase of one maximal-length sequence, with phases one longest chain
   apart, and the registers are read after each of the last 14 shift
   cycles. Each register then shows a 14-bit window of the sequence that
   no other register of the chip shows, and it must be the window of the
   register's own place in the chain map. The same shift unloads the
   alternating pattern. The code length is the shortest whose sequence
   period (16,383 at 14 bits) covers the chain count times the longest
   chain.

Two twins are made for the position code: two registers two bits apart
swapped in chain 5, and a register of chain 3 exchanged with the same bit
of chain 7. Neither changes what the alternating pattern loads, and each
must fail on the position code while the alternating load passes. The
simulations of the four twins run side by side.

4.2 BIST simulation
-------------------

With ``clk`` at 8.695 ns, the TAP loads BIST_RUN and then polls
BIST_STATUS. The first poll must show done low, and done must come 10,240
to 10,336 cycles after BIST_RUN. On clean models the status must read done,
pass, no fail flag and first_fail 15. In each further run a model wrapper
plants one stuck cell (one address, one bit) in one macro, each of the 11
macros in turn. That run must show pass low, only that macro's fail flag,
and first_fail equal to its index, and the script prints the macro's
instance name. Every run is a simulation of its own from reset, and
``make bist-sim`` runs the 12 of them four side by side
(``NETSIM_JOBS``). The macro count is D/2 + 5, and a netlist that holds
another count fails.

4.3 Four-state reset check
--------------------------

Icarus starts from unknown state with ``test_mode`` 0, ``scan_en`` 0 and
every input driven. ``rst_n`` is held low for 200 ns with every clock
running and TMS low, so that only ``rst_n`` can reset the TAP. During reset
``res_clk``, ``res_valid`` and ``irq`` must be 0, ``res_data`` known, and
``spi_miso`` and ``tdo`` released. After release ``res_clk`` must run at
half the ``clk`` rate and the other outputs keep their values. A data
register scan must return the IDCODE, and an SPI read of the ID register
must return its value and release ``spi_miso``.

4.4 Documents for the test house
--------------------------------

``make pinout`` writes ``doc/pinout.rst`` from the database of record with
``flow/pinout.py``. It must find every pad of ``flow/pad_order.tcl`` and no
other, each with its bond pad on the same net, on its edge and in its
order, and it traces each chain's scan input from its ``pix_data`` pad to
a scan flop and its scan output from the chain's output multiplexer to
its ``res_data`` pad. ``make pinout-fails`` runs it on a database copy
without the ``irq`` pad and on a pad order without it, and both must
fail. ``make chain-map`` writes ``doc/chain_map.rst`` from the chain map of
the database of record and must find ten chains, each numbered without a
gap, with one lockup latch between its ``pix_clk`` and ``clk`` registers.
``make chain-map-fails`` moves the lockup latch of chain 0 one place late,
which must fail. Neither target is part of ``make own-checks``, because
both write committed documents.
