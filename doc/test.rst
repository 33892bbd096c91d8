.. ==========================================================================
.. test.rst : production test access, TAP and test procedures
.. ==========================================================================

=============================
doorway-pa Production Test
=============================

doorway-pa is tested in two parts. Full scan tests the logic for stuck-at
faults, with every SRAM replaced by a bypass register of scan flops. A
March C- BIST tests the 11 SRAM macros at the core clock (13 in the
16-direction chip ``doorway_pa_d16``). Both are controlled through an
IEEE 1149.1 TAP, which also serves a boundary-scan register of 40 cells on
the signal pins for the board test (section 5). The pads and their
bond-pad positions are given in the pinout (``doc/pinout.rst``), and the
order of every scan register in the scan chain map
(``doc/chain_map.rst``). Figures marked with a run come from that run's
database and simulations.

1 Test pins
===========

The pins are used in the tests as listed below.

.. list-table:: Pins in test
   :header-rows: 1

   * - Pin
     - Scan
     - BIST
     - Boundary scan
   * - ``test_mode``
     - 1
     - 0
     - 0
   * - ``scan_en``
     - 1 in shift, 0 in capture
     - 0
     - observed (cell 1)
   * - ``clk``
     - shift and capture clock, 20 MHz
     - core clock, 115 MHz
     - observed (cell 0)
   * - ``pix_clk``
     - shift and capture clock, 20 MHz
     - not used
     - observed (cell 32)
   * - ``rst_n``
     - high in shift, may be pulsed low in a capture
     - pulsed low before the run
     - low at power-up, then 1
   * - ``pix_data[k]``
     - scan input of chain k (k = 0 to 9)
     - not used
     - observed
   * - ``res_data[k]``
     - scan output of chain k (k = 0 to 9)
     - not used
     - driven in EXTEST
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - load SCAN
     - load BIST_RUN, read BIST_STATUS
     - load SAMPLE/PRELOAD and EXTEST, shift the register
   * - other inputs
     - primary inputs, timed like the scan inputs
     - held at a constant level
     - observed
   * - other outputs
     - primary outputs, strobed like the scan outputs
     - not used
     - driven in EXTEST

2 TAP
=====

2.1 Instructions
----------------

The instruction register is 4 bits long and is shifted least significant
bit first. Capture-IR loads 0001. The instruction and its decoded selects
are registers loaded on the falling edge of ``tck`` in Update-IR, so every
instruction, SCAN and BIST_RUN among them, takes effect on that edge.

A TAP reset selects IDCODE, which ends the scan selection and EXTEST. Five
TCK cycles with TMS high, each with its rising and its falling edge, take
the TAP to Test-Logic-Reset from any state, and the instruction becomes
IDCODE on the falling edge of ``tck`` in that state. No further edge is
needed, so ``tck`` may stop low there. ``rst_n`` low resets the TAP
asynchronously, but only while ``test_mode`` is 0. The chip has no TRST
pin. ``tdo`` changes on the falling edge of ``tck`` and is in high
impedance outside Shift-IR and Shift-DR.

The instructions and the data register each selects are given below.
Every data register is shifted out from bit 0, and ``tdi`` enters at its
top bit.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Capture-DR loads
     - Effect
   * - 0001
     - IDCODE
     - identification
     - 32
     - 0x2D0A0001 (``doorway_pa_d16``: 0x2D0A4001)
     - selected after a TAP reset
   * - 0010
     - SCAN
     - BYPASS
     - 1
     - 0
     - with ``test_mode`` 1, the ten chains take ``pix_data[9:0]`` and
       ``res_data[9:0]``
   * - 0011
     - BIST_RUN
     - BYPASS
     - 1
     - 0
     - every Update-IR with this code starts a new BIST run
   * - 0100
     - BIST_STATUS
     - BIST status
     - 17
     - the BIST result (section 2.3)
     - none
   * - 0101
     - SAMPLE/PRELOAD
     - boundary scan
     - 40
     - the input pins and the core's outputs (section 5.1)
     - none on the pins; Update-DR loads the update stages
   * - 0110
     - EXTEST
     - boundary scan
     - 40
     - as SAMPLE/PRELOAD
     - the output pins and the ``spi_miso`` enable are driven from the
       update stages
   * - 1111
     - BYPASS
     - BYPASS
     - 1
     - 0
     - none
   * - 0000, 0111 to 1110
     - BYPASS
     - BYPASS
     - 1
     - 0
     - none

The effects in the last column start and end on the falling edge in
Update-IR. An instruction other than SCAN ends the scan selection there,
and one other than EXTEST returns the output pins to their functional
drivers. 0000 is BYPASS, so an instruction scan with ``tdi`` held low
takes no pin.

2.2 IDCODE
----------

The identification register holds 0x2D0A0001 in ``doorway_pa`` and
0x2D0A4001 in ``doorway_pa_d16``, with the fields below. The part number
is 0xD0A0 plus ``DIRECTIONS`` - 12, so a tester can tell every build of
the chip apart. Version 2 marks the release with the boundary-scan
register, and earlier releases read version 1.

.. list-table:: IDCODE fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x2
   * - 27:12
     - part number
     - 0xD0A0 + ``DIRECTIONS`` - 12 (0xD0A0, 0xD0A4 in ``doorway_pa_d16``)
   * - 11:1
     - manufacturer identity
     - 0x000, open
   * - 0
     - fixed
     - 1

The manufacturer field (bits 11 to 1) is 0, which is not an assigned
JEDEC code. It stays open until the customer's JEP106 code is entered,
and the BSDL files (section 5.7) carry the same value.

2.3 BIST status register
------------------------

The BIST status register is 6 + M bits long, where M is the number of
macros (11 in ``doorway_pa``, so 17 bits, and 13 in ``doorway_pa_d16``,
so 19 bits). Capture-DR loads the bits below once the
BIST has ended. Before that it loads done 0, pass 0, no fail flag and
first_fail 15.

.. list-table:: BIST status register
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - done
     - 1 when the last BIST run has ended
   * - 1
     - pass
     - 1 when that run ended with no mismatch in any macro
   * - 2 to 12
     - fail[0] to fail[10]
     - fail flag of macro index 0 to 10 (section 2.4)
   * - 13 to 16
     - first_fail[0] to first_fail[3]
     - index of the first failing macro, 15 when none has failed

At other values of ``DIRECTIONS`` the fail flags take bits 2 to M + 1 and
first_fail bits M + 2 to M + 5. In ``doorway_pa_d16`` these are bits 2 to
14 and 15 to 18.

The results are held until the next BIST_RUN or ``rst_n``. A TAP reset
and ``SOFT_RESET`` keep them. A TAP reset or ``SOFT_RESET`` does not stop a
running BIST, but ``rst_n`` does.

2.4 Macro indices
-----------------

The fail flags and first_fail use the macro indices below, in the order
of the specification (section 6.2). Instances are named as in the layout
netlist.

.. list-table:: Macro indices as built
   :header-rows: 1

   * - Index
     - Memory
     - Macro instance
     - Macro
   * - 0
     - ``proj_bank[0]``
     - ``u_core.u_accumulator.g_bank[0].u_bank.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 1
     - ``proj_bank[1]``
     - ``u_core.u_accumulator.g_bank[1].u_bank.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 2
     - ``proj_bank[2]``
     - ``u_core.u_accumulator.g_bank[2].u_bank.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 3
     - ``proj_bank[3]``
     - ``u_core.u_accumulator.g_bank[3].u_bank.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 4
     - ``proj_bank[4]``
     - ``u_core.u_accumulator.g_bank[4].u_bank.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 5
     - ``proj_bank[5]``
     - ``u_core.u_accumulator.g_bank[5].u_bank.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 6
     - ``area_bank``
     - ``u_core.u_accumulator.u_area_bank.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 7
     - ``eq_table``
     - ``u_core.u_labeler.u_eq_table.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
   * - 8
     - ``line_runs_a``
     - ``u_core.u_labeler.u_line_runs_a.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - 9
     - ``line_runs_b``
     - ``u_core.u_labeler.u_line_runs_b.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - 10
     - ``hist_store``
     - ``u_core.u_statistics.u_hist_store.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist

In ``doorway_pa_d16`` the banks ``proj_bank[0]`` to ``proj_bank[7]`` take
indices 0 to 7, and ``area_bank``, ``eq_table``, ``line_runs_a``,
``line_runs_b`` and ``hist_store`` take 8 to 12 in the same order.

3 Scan test
===========

3.1 Tester timing
-----------------

Shift and capture run at 20 MHz. The ``shift`` and ``capture`` constraints
cover the tester timing below, in which every time is taken from the
rising edge of the clocks at the pins. ``clk`` and ``pix_clk`` are the
same waveform, and a clock that is not pulsed in a cycle stays low.

.. list-table:: Scan tester timing
   :header-rows: 1

   * - Parameter
     - Value
   * - Period of ``clk``, ``pix_clk`` and ``tck``
     - 50 ns
   * - ``clk`` and ``pix_clk`` pulse
     - high from 0 to 25 ns
   * - Inputs change (``pix_data``, ``scan_en``, ``rst_n`` and the other
       inputs)
     - 0 to 22.5 ns
   * - Outputs strobed (``res_data``, ``res_valid``, ``spi_miso``,
       ``irq``)
     - from 27.5 ns to the next rising edge
   * - ``tms`` and ``tdi`` change
     - 0 to 22.5 ns after the rising edge of ``tck``
   * - ``tdo`` strobed
     - from 27.5 ns after the falling edge of ``tck`` that launched it to
       the next falling edge

3.2 Entering scan
-----------------

Scan is entered as follows.

1. With ``test_mode`` 0 and ``scan_en`` 0, ``rst_n`` is held low for at
   least four clock pulses and released. This resets every register and
   the TAP.
2. ``test_mode`` is set to 1. From here ``rst_n`` no longer resets the TAP.
3. Five TCK cycles with TMS high, then one with TMS low, take the TAP to
   Run-Test/Idle. SCAN (0010) is shifted into the instruction register.
   Capture-IR shifts out 0001 at the same time. From the falling edge of
   ``tck`` in Update-IR the chains take the camera and results data pins.
4. TCK is stopped in Run-Test/Idle with TMS low. A data register scan at
   this point shows the one-bit BYPASS register.

The TAP must not be reset while scan is in use. The results clock then
follows ``clk``, and every reset synchronizer is bypassed so that
``rst_n`` reaches every register directly.

3.3 Shift
---------

``scan_en`` is 1 and ``clk`` and ``pix_clk`` are pulsed together in every
shift cycle. A load takes as many cycles as the longest chain (823 in run
r19), and the unload of one pattern overlaps the load of the next. Each
chain passes its ``pix_clk`` registers, then a lockup latch that is open
while ``pix_clk`` is low, then its ``clk`` registers. The chain map gives
the register at every bit position.

3.4 Capture
-----------

A capture is one tester cycle with ``scan_en`` 0 in which exactly one of
``clk`` and ``pix_clk`` is pulsed, never both, because the two domains
exchange data through synchronizers that no timing check covers. Pulsing
``clk`` captures the core domain and leaves every ``pix_clk`` register
as loaded, and pulsing ``pix_clk`` does the reverse. ``scan_en`` falls
after the last shift pulse and rises after the capture pulse, within the
input window of section 3.1. In a ``clk`` capture the SRAM wrappers'
bypass registers load their write data, address and controls folded by
XOR (specification section 6.1), and their BIST compare registers capture
0, so no bit of the unload is unknown.

3.5 Reset in capture
--------------------

A capture cycle may pulse ``rst_n`` low with no clock. Every scan flop then
holds 0. The TAP keeps SCAN, because ``rst_n`` resets it only while
``test_mode`` is 0, so shifting continues in the next cycle with ``rst_n``
high again.

3.6 Leaving scan
----------------

Five TCK cycles with TMS high reset the TAP, and the scan selection ends
on the falling edge of ``tck`` in Test-Logic-Reset. ``test_mode`` then
returns to 0, and ``rst_n`` must be pulsed before functional use.

4 Memory BIST
=============

4.1 Sequence
------------

The BIST is run through the TAP as follows.

1. ``test_mode`` and ``scan_en`` are 0, and ``clk`` runs at 115 MHz.
   ``rst_n`` is pulsed low, which clears the BIST results and resets the
   TAP, and is high for at least 16 core cycles before step 3.
2. Five TCK cycles with TMS high, then one with TMS low, take the TAP to
   Run-Test/Idle.
3. BIST_RUN (0011) is shifted into the instruction register. The start
   is requested on the falling edge of ``tck`` in Update-IR and reaches
   the core clock through a synchronizer.
4. BIST_STATUS (0100) is shifted into the instruction register, and the
   TAP waits in Run-Test/Idle for the length of the run (section 4.2).
5. A data register scan of 17 bits reads the status. When done is 0, the
   scan is repeated.

The run accesses every macro in every core cycle, so the supply carries
its highest current (integration notes, section 6).

4.2 Length
----------

The March C- runs once with a solid and once with a checkerboard
background over a shared sweep of 512 addresses. Its length in core
cycles is given below.

.. list-table:: BIST length
   :header-rows: 1

   * - Item
     - Core cycles
   * - March elements, 2 x 10 x 512
     - 10,240
   * - Start synchronizer and result drain
     - fewer than 16
   * - Update-IR of BIST_RUN to done read through the TAP, final netlist
       of run r19, TCK at 20 MHz
     - 10,282
   * - Limit of the specification
     - fewer than 50,000

A tester that does not poll waits at least 2,000 TCK cycles at 20 MHz
(100 us) in Run-Test/Idle before reading the status. That covers the
10,256 cycles of the run with a core clock up to 10% slower than 115 MHz.

4.3 Result
----------

The macros pass when done and pass are both 1. A macro failed when its
fail flag is 1, and first_fail gives the index of the macro that failed in
the earliest cycle, the lowest index first when several failed in one
cycle. The final-netlist simulation of run r19 read pass with no fail flag
on clean models, and, with one stuck cell planted in each macro in turn,
only that macro's fail flag with first_fail equal to its index
(``runs/netlist_simulations.rst``).
After a BIST the memory contents are lost.

5 Boundary scan
===============

5.1 Register
------------

The boundary-scan register has 40 cells in both chips. It runs from
``tdi`` around the pad ring in pad order: past the west edge, which holds
supply pads only, along the south edge from west to east, up the east edge
from south to north and back along the north edge from east to west to
``tdo``. Cell 0 is next to ``tdo`` and is shifted out first, and ``tdi``
enters at cell 39, so the first bit of a 40-bit scan ends in cell 0.

Every cell is clocked by ``tck``. Capture-DR and Shift-DR act on the
rising edge, and the update stage of an output or control cell loads on
the falling edge in Update-DR. No cell has a reset, so the register holds
unknown values after power-up until it is shifted, and no reset changes it
afterwards. The cells are not scan flops and are in none of the ten scan
chains.

An input cell (BC_4) observes the pad's output to the core and leaves the
functional path as it is. An output cell (BC_1) captures the value that the
core presents to the pad, after its function and scan multiplexers, and
drives the pad from its update stage in EXTEST through a
``sg13g2_mux2_2``. The tri-state ``spi_miso`` pad has a control cell for
its enable as well as an output cell. ``rst_n`` and ``test_mode`` hold the
compliance pattern (section 5.2) and have no cell, and neither have
``tck``, ``tms``, ``tdi`` and ``tdo``. Each cell is named after its pad
with the prefix ``u_bsr_`` (``u_bsr_res_data0``), and the control cell is
``u_bsr_spi_miso_enable``. In the synthesized netlist an output cell's
multiplexer is named like ``u_bsr_res_data0.u_mux.u_cell``.

The cells are listed below. The safe value is the one to preload before
EXTEST when a pin's board net is not under test.

.. list-table:: Boundary-scan register
   :header-rows: 1
   :widths: 8 17 17 22 24 12

   * - Cell
     - Pin
     - Kind (BSDL)
     - Capture-DR loads
     - Update stage drives in EXTEST
     - Safe value
   * - 0
     - ``clk``
     - BC_4, clock
     - the pin
     - no update stage
     - none
   * - 1
     - ``scan_en``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 2
     - ``irq``
     - BC_1, output2
     - the core's ``irq``
     - the pin
     - 0
   * - 3
     - ``spi_miso``
     - BC_1, output3
     - the core's ``spi_miso``
     - the pin, while cell 4 holds 1
     - 0
   * - 4
     - ``spi_miso`` enable
     - BC_1, control
     - the core's ``spi_miso`` enable
     - the pad enable, 1 drives and 0 leaves the pin in high impedance
     - 0
   * - 5
     - ``spi_mosi``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 6
     - ``spi_cs_n``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 7
     - ``spi_sclk``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 8
     - ``res_data[15]``
     - BC_1, output2
     - the core's ``res_data[15]``
     - the pin
     - 0
   * - 9
     - ``res_data[14]``
     - BC_1, output2
     - the core's ``res_data[14]``
     - the pin
     - 0
   * - 10
     - ``res_data[13]``
     - BC_1, output2
     - the core's ``res_data[13]``
     - the pin
     - 0
   * - 11
     - ``res_data[12]``
     - BC_1, output2
     - the core's ``res_data[12]``
     - the pin
     - 0
   * - 12
     - ``res_data[11]``
     - BC_1, output2
     - the core's ``res_data[11]``
     - the pin
     - 0
   * - 13
     - ``res_data[10]``
     - BC_1, output2
     - the core's ``res_data[10]``
     - the pin
     - 0
   * - 14
     - ``res_data[9]``
     - BC_1, output2
     - the core's ``res_data[9]``
     - the pin
     - 0
   * - 15
     - ``res_data[8]``
     - BC_1, output2
     - the core's ``res_data[8]``
     - the pin
     - 0
   * - 16
     - ``res_ready``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 17
     - ``res_valid``
     - BC_1, output2
     - the core's ``res_valid``
     - the pin
     - 0
   * - 18
     - ``res_clk``
     - BC_1, output2
     - the core's ``res_clk``
     - the pin
     - 0
   * - 19
     - ``res_data[7]``
     - BC_1, output2
     - the core's ``res_data[7]``
     - the pin
     - 0
   * - 20
     - ``res_data[6]``
     - BC_1, output2
     - the core's ``res_data[6]``
     - the pin
     - 0
   * - 21
     - ``res_data[5]``
     - BC_1, output2
     - the core's ``res_data[5]``
     - the pin
     - 0
   * - 22
     - ``res_data[4]``
     - BC_1, output2
     - the core's ``res_data[4]``
     - the pin
     - 0
   * - 23
     - ``res_data[3]``
     - BC_1, output2
     - the core's ``res_data[3]``
     - the pin
     - 0
   * - 24
     - ``res_data[2]``
     - BC_1, output2
     - the core's ``res_data[2]``
     - the pin
     - 0
   * - 25
     - ``res_data[1]``
     - BC_1, output2
     - the core's ``res_data[1]``
     - the pin
     - 0
   * - 26
     - ``res_data[0]``
     - BC_1, output2
     - the core's ``res_data[0]``
     - the pin
     - 0
   * - 27
     - ``pix_data[9]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 28
     - ``pix_data[8]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 29
     - ``pix_data[7]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 30
     - ``pix_data[6]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 31
     - ``pix_data[5]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 32
     - ``pix_clk``
     - BC_4, clock
     - the pin
     - no update stage
     - none
   * - 33
     - ``pix_data[4]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 34
     - ``pix_data[3]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 35
     - ``pix_data[2]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 36
     - ``pix_data[1]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 37
     - ``pix_data[0]``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 38
     - ``pix_lval``
     - BC_4, input
     - the pin
     - no update stage
     - none
   * - 39
     - ``pix_fval``
     - BC_4, input
     - the pin
     - no update stage
     - none

The pinout gives each pin's cell numbers.

5.2 Compliance and board conditions
-----------------------------------

``rst_n`` and ``test_mode`` are the compliance-enable pins, and the
compliance pattern is ``rst_n`` 1 and ``test_mode`` 0. The chip has no TRST
pin and its input pads have no pull-up, so it meets IEEE 1149.1 only under
the board conditions below.

- ``tms`` and ``tdi`` are pulled up on the board.
- ``rst_n`` is low at power-up with ``test_mode`` 0, which resets the TAP.
- ``rst_n`` is then 1 and ``test_mode`` 0 for as long as the TAP is used.

With ``rst_n`` low and ``test_mode`` 0 the TAP is held in reset, and with
``test_mode`` 1 ``rst_n`` no longer resets it. Because the two pins must
hold the compliance pattern, they have no cell, and the board interconnect
to them cannot be tested through the register. Neither can the
interconnect to the four TAP pins.

5.3 Tester timing
-----------------

Boundary scan runs at up to 20 MHz with the timing below. The tester
strobes the output pins as it strobes ``tdo``, at the falling edge after
the one that changed them. A strobe of an output pin at the next rising
edge, half a period after the change, would leave 2.5 ns beyond the 45%
budget, less than an output pad needs into 10 pF (specification, section
7.2). ``tdo`` alone also meets the tighter timing of a board chain, valid
15 ns after the falling edge, and ``tms`` and ``tdi`` need only 8 ns of
setup before the rising edge (specification, section 7.3).

.. list-table:: Boundary-scan tester timing
   :header-rows: 1

   * - Parameter
     - Value
   * - Period of ``tck``
     - at least 50 ns (20 MHz)
   * - ``tms`` and ``tdi`` change
     - 0 to 22.5 ns after the rising edge of ``tck``
   * - Input pins change
     - 0 to 22.5 ns (45% of the period) after a falling edge of ``tck``,
       as the driving devices update their cells in Update-DR, and are
       captured at the next rising edge in Capture-DR
   * - Output pins change
     - after the falling edge of ``tck`` in Update-DR, or in Update-IR when
       EXTEST is entered
   * - Output pins strobed
     - at the next falling edge of ``tck`` after the change
   * - ``tdo`` strobed
     - at the falling edge after the one that launched it

5.4 SAMPLE/PRELOAD
------------------

SAMPLE/PRELOAD takes a snapshot of the input pins and of the core's
outputs while the chip works, and loads the update stages before EXTEST.
It is run as follows.

1. Five TCK cycles with TMS high, then one with TMS low, take the TAP to
   Run-Test/Idle.
2. SAMPLE/PRELOAD (0101) is shifted into the instruction register. From
   the falling edge of ``tck`` in Update-IR the register lies between
   ``tdi`` and ``tdo``. Every pin keeps its function.
3. A data register scan of 40 bits is made. At the rising edge of ``tck``
   in Capture-DR each input cell takes its pin and each output and
   control cell the core's value for its pad, and these bits are shifted
   out. The 40 bits shifted in at the same time load the update stages on
   the falling edge in Update-DR. They reach no pin in this instruction.

The sample is taken asynchronously to the core and without a
synchronizer, so a bit that changes within the setup and hold window of
the capture edge may read either value. The function is not disturbed.

5.5 EXTEST
----------

EXTEST drives the output pins from the register and observes the input
pins. It is run as follows.

1. SAMPLE/PRELOAD is shifted into the instruction register, and a 40-bit
   data register scan preloads the first pattern, with the safe value in
   every cell whose net is not under test (section 5.4). The update stages
   have no reset, and entering EXTEST drives whatever they hold, so this
   step must come first.
2. EXTEST (0110) is shifted into the instruction register. On the falling
   edge of ``tck`` in Update-IR every output pin takes the value of its
   update stage, and ``spi_miso`` is driven when cell 4 holds 1 and left in
   high impedance when it holds 0.
3. Each data register scan captures the input pins at the rising edge in
   Capture-DR, shifts them out and shifts in the next pattern, which
   reaches the output pins on the falling edge in Update-DR.

The output and control cells capture the core's values in EXTEST too, and
these bits are masked. The core keeps running on its own clocks and takes
its inputs from the pins as usual, but none of its outputs reaches a pin.

5.6 Leaving EXTEST
------------------

Five TCK cycles with TMS high take the TAP to Test-Logic-Reset. The
instruction becomes IDCODE on the falling edge of ``tck`` in that state, and
every output pin returns to its functional driver at the same edge, with no
further edge of ``tck``. The fifth cycle must include its falling edge,
because ``tck`` stopped high in Test-Logic-Reset leaves the pins on the
register. Loading any other instruction ends EXTEST on the falling edge in
Update-IR, and ``rst_n`` low with ``test_mode`` 0 ends it at once.

The core has taken the test patterns on its input pins, SPI and camera
pins among them, as ordinary signals. ``rst_n`` is therefore pulsed before
functional use.

5.7 BSDL files
--------------

The BSDL files ``doc/doorway_pa.bsd`` and ``doc/doorway_pa_d16.bsd``
describe the TAP and the register of each chip, with the instruction codes,
the IDCODE, the compliance pattern and the cells of section 5.1. They are
generated from the placed design.
