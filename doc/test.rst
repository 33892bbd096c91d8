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
IEEE 1149.1 TAP. The pads and their bond-pad
positions are given in the pinout (``doc/pinout.rst``), and the order of
every scan register in the scan chain map (``doc/chain_map.rst``). Figures
marked with a run come from that run's database and simulations.

1 Test pins
===========

The pins are used in the two tests as listed below.

.. list-table:: Pins in test
   :header-rows: 1

   * - Pin
     - Scan
     - BIST
   * - ``test_mode``
     - 1
     - 0
   * - ``scan_en``
     - 1 in shift, 0 in capture
     - 0
   * - ``clk``
     - shift and capture clock, 20 MHz
     - core clock, 115 MHz
   * - ``pix_clk``
     - shift and capture clock, 20 MHz
     - not used
   * - ``rst_n``
     - high in shift, may be pulsed low in a capture
     - pulsed low before the run
   * - ``pix_data[k]``
     - scan input of chain k (k = 0 to 9)
     - not used
   * - ``res_data[k]``
     - scan output of chain k (k = 0 to 9)
     - not used
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - load SCAN
     - load BIST_RUN, read BIST_STATUS
   * - other inputs
     - primary inputs, timed like the scan inputs
     - held at a constant level
   * - other outputs
     - primary outputs, strobed like the scan outputs
     - not used

2 TAP
=====

2.1 Instructions
----------------

The instruction register is 4 bits long and is shifted least significant
bit first. Capture-IR loads 0001. A TAP reset selects IDCODE and ends the
scan selection. The TAP is reset by five rising TCK edges with TMS high,
and by ``rst_n`` low only while ``test_mode`` is 0. The chip has no TRST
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
     - 0x1D0A0001 (``doorway_pa_d16``: 0x1D0A4001)
     - selected after a TAP reset
   * - 0010
     - SCAN
     - BYPASS
     - 1
     - 0
     - from Update-IR, with ``test_mode`` 1, the ten chains take
       ``pix_data[9:0]`` and ``res_data[9:0]``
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
   * - 0000, 0101 to 1111
     - BYPASS
     - BYPASS
     - 1
     - 0
     - none

An Update-IR with any code but SCAN ends the scan selection.

2.2 IDCODE
----------

The identification register holds 0x1D0A0001 in ``doorway_pa`` and
0x1D0A4001 in ``doorway_pa_d16``, with the fields below. The part number
is 0xD0A0 plus ``DIRECTIONS`` - 12, so a tester can tell every build of
the chip apart.

.. list-table:: IDCODE fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xD0A0 + ``DIRECTIONS`` - 12 (0xD0A0, 0xD0A4 in ``doorway_pa_d16``)
   * - 11:1
     - manufacturer identity
     - 0x000, none assigned
   * - 0
     - fixed
     - 1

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
and ``SOFT_RESET`` keep them.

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
   Capture-IR shifts out 0001 at the same time. From Update-IR the chains
   take the camera and results data pins.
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

Five TCK cycles with TMS high reset the TAP and end the scan selection.
``test_mode`` then returns to 0, and ``rst_n`` must be pulsed before
functional use.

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
3. BIST_RUN (0011) is shifted into the instruction register. The BIST
   starts at Update-IR.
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
