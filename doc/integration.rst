.. ==========================================================================
.. integration.rst : board and test integration notes for doorway-pa
.. ==========================================================================

==============================
doorway-pa Integration Notes
==============================

doorway-pa replaces the previous analyzer chip on the same board. The camera
and results buses share the south edge in the previous part's pin order,
with their I/O supplies between them. SPI, JTAG, the clock, the reset, the
interrupt, the test pins and the core supplies take the other edges. The
pinout (``doc/pinout.rst``) gives every pad with its bond-pad centre, and
the test specification (``doc/test.rst``) the production test. The
16-direction chip ``doorway_pa_d16`` fits the same board with the same
pins and pad order on a deeper die (specification, section 12). Its
pinout is ``doc/pinout_d16.rst``, its IDCODE 0x2D0A4001, and its views
carry its own name in place of ``doorway_pa`` in every file, cell and
library name, so both chips can stand in one library. Figures
marked r25 come from the release run of the database of record
(``runs/r25_release_1_1.rst``).

1 Board
=======

1.1 Supplies
------------

The core runs from 1.2 V (1.08 V to 1.32 V) and the pad ring from 3.3 V.
The supply pads are spread over the edges as listed below.

.. list-table:: Supply pads
   :header-rows: 1

   * - Net
     - Supply
     - Pads
     - South
     - North
     - East
     - West
   * - ``VDD``
     - core, 1.2 V
     - 6
     - 0
     - 2
     - 2
     - 2
   * - ``VSS``
     - core ground
     - 6
     - 0
     - 2
     - 2
     - 2
   * - ``IOVDD``
     - pad ring, 3.3 V
     - 5
     - 2
     - 1
     - 1
     - 1
   * - ``IOVSS``
     - pad ring ground
     - 5
     - 2
     - 1
     - 1
     - 1

Every VDD and VSS pad feeds the core ring on TopMetal1 and TopMetal2, so
all six of each must be bonded for the IR drop of section 6 to hold.

1.2 Loads
---------

The board loads that the constraints and the sign-off limits assume are
given below. Every input is driven with a 1.0 ns transition.

.. list-table:: Board loads
   :header-rows: 1

   * - Pins
     - Load
   * - ``res_data[15:0]``, ``res_valid``, ``res_clk``, ``irq``
     - 10 pF
   * - ``spi_miso``, ``tdo`` and the other SPI and JTAG pins
     - 9.5 pF

``spi_miso`` and ``tdo`` are tri-state pads (``sg13g2_IOPadTriOut16mA``).
The SPI and JTAG pins are specified into 9.5 pF of board load. With the
pad's own 0.25 pF this stays within the 10 pF to which the tri-state pads
are characterized. The requirements give no load for these pins.
Being tri-state, they can share a board net without a multiplexer.

2 Clocks
========

The chip takes three clocks and forwards one, with the relations below.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 115 MHz (8.695 ns)
     - core clock
   * - ``pix_clk``
     - 50 MHz, data on both edges
     - asynchronous to ``clk``
   * - ``tck``
     - up to 20 MHz
     - asynchronous to ``clk``
   * - ``res_clk`` (output)
     - 57.5 MHz, ``clk`` divided by 2
     - forwarded with the results bus, which changes after its rising edge

Every crossing between ``clk`` and ``pix_clk`` or ``tck`` passes a
synchronizer, so the clocks need no phase relation. In scan the tester
drives ``clk``, ``pix_clk`` and ``tck`` at 20 MHz, and ``res_clk`` follows
``clk``.

3 Port timing
=============

The ports are constrained as listed below, at the slow corner (1.08 V,
125 C) with 0.25 ns of setup and 0.05 ns of hold uncertainty and a 5%
derate on every delay. Hold is also checked at the fast corner. Each delay
is taken at the pins.

.. list-table:: Port timing
   :header-rows: 1

   * - Pins
     - Reference
     - Timing
   * - ``pix_data[9:0]``, ``pix_lval``, ``pix_fval``
     - each edge of ``pix_clk``
     - change 0 to 4.0 ns after the edge
   * - ``res_data[15:0]``, ``res_valid``
     - rising edge of ``res_clk``
     - valid 7.5 ns before the edge, held 0 ns after it
   * - ``res_ready``
     - rising edge of ``res_clk``
     - change 0 to 7.5 ns after the edge
   * - ``tms``, ``tdi``
     - rising edge of ``tck``
     - set up 8 ns before the edge, held 0 ns after it
   * - ``tdo``
     - falling edge of ``tck``
     - valid at most 15 ns after the edge, unchanged before it
   * - ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - none
     - asynchronous, each reaches its first synchronizer stage within
       8.0 ns
   * - ``spi_miso``, ``irq``
     - none
     - asynchronous, at most 8.0 ns from the launching register to the pin
   * - ``test_mode``, ``scan_en``
     - none
     - 0 in the field, tester pins in scan

The JTAG figures serve a tester and an IEEE 1149.1 board chain at 20 MHz
alike (specification, section 7.3). The SPI timing is a protocol in core
cycles, given in the interface specification (section 4), because the pins
are sampled through synchronizers. ``scan_en`` drives the scan enable of every scan register
directly, so it must be held at 0 on the board together with
``test_mode``.

4 Resets
========

``rst_n`` may be asserted at any time and must stay low for at least four
cycles of the slowest running clock. It asserts asynchronously and is
released through a synchronizer in each of ``clk``, ``pix_clk`` and the
divided results clock. After the release ``res_clk`` starts within three
core cycles, the histograms are cleared in 512 core cycles, SPI may start
as the interface specification (section 4) allows, and the capture unit
loads its settings in the next frame blanking of 32 pixel clocks. During
any reset no port accepts a transfer.

Each domain can also be reset alone. The resets clear what is listed
below.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Clears
     - Keeps
   * - ``rst_n`` low
     - all
     - everything, configuration to its defaults, and the TAP while
       ``test_mode`` is 0
     - the TAP while ``test_mode`` is 1, the boundary-scan register
   * - ``CAM_RESET`` (CONTROL bit 1)
     - ``pix_clk``
     - capture unit and its settings copy, both run FIFO pointers, and the
       frame in progress, which is discarded without flags
     - configuration, labels of finished frames, histograms
   * - ``SOFT_RESET`` (CONTROL bit 2, self-clearing)
     - ``clk`` and results
     - run FIFO pointers, labeler, accumulator queue, statistics, the
       counters FRAMES to RECORDS_DROPPED, HIST_ADDR, histograms, results
       bus (``res_valid`` low)
     - configuration, STATUS, capture unit, BIST results
   * - TAP reset (five TCK cycles with TMS high)
     - ``tck``
     - instruction to IDCODE, scan selection and EXTEST off
     - BIST results, the boundary-scan register

5 Software sequence
===================

A typical start-up writes CAPTURE (threshold and polarity), BINNING and
IRQ_ENABLE, then sets CAPTURE_ENABLE. The first frame that starts after a
frame blanking of 32 pixel clocks is processed. At each FRAME_DONE interrupt
software may read the counters, and once CORE_BUSY is low it may read the
four histograms through HIST_ADDR and HIST_DATA and clear them with
HIST_CLEAR.

6 Power
=======

The power and the static IR drop of the release database (run r25) are
given below for the dense-scene workload and for the BIST run, in which
every macro is accessed in every core cycle. Both drops stay under the
specification's 2% at 1.25 times the power, which is 1.6% at the
simulated power.

.. list-table:: Power and IR drop, run r25
   :header-rows: 1

   * - Case
     - Power
     - IR drop VDD
     - IR drop VSS
     - Taken at
     - Source
   * - Dense-scene workload
     - 100.8 mW (typical corner)
     - 0.60%
     - 0.53%
     - the simulated power
     - r25 sign-off
   * - BIST run, all 11 macros
     - 115.33 mW (slow corner)
     - 0.86%
     - 1.14%
     - 1.25 times the power (144.2 mW)
     - r25, ``make ir-bist``

The BIST run is the worse case for the supply. A BIST destroys the memory contents,
so ``rst_n`` or ``SOFT_RESET`` must follow it before images are processed.

7 Test
======

7.1 Production test
-------------------

Scan and BIST are controlled through the TAP, as the test specification
describes. On a board JTAG chain the chip shows its IDCODE after a TAP
reset, its 40-bit boundary-scan register in SAMPLE/PRELOAD and EXTEST, and
a one-bit BYPASS register in every other instruction but BIST_STATUS.
There is no TRST pin. The TAP is reset by TMS or by ``rst_n`` while
``test_mode`` is 0.

7.2 Board test
--------------

The boundary-scan register lets a board tester drive the chip's output
pins and observe its input pins (test specification, section 5). The chip
meets IEEE 1149.1 under the board conditions below.

- ``tms`` and ``tdi`` are pulled up, because the pads have no pull-up.
- ``rst_n`` is low at power-up with ``test_mode`` 0, which resets the TAP.
- ``test_mode`` is held at 0 and ``rst_n`` at 1 for the whole board test.
  These are the compliance-enable pins. ``rst_n`` low resets the TAP and
  ends EXTEST, and with ``test_mode`` 1 ``rst_n`` no longer resets the TAP.

The BSDL files ``doc/doorway_pa.bsd`` and ``doc/doorway_pa_d16.bsd``,
generated from the placed design, describe each chip for the board tool.
The IDCODE manufacturer field (bits 11 to 1) is still open. The chip and
both files hold 0 there, which is not an assigned JEDEC code, until the
customer's JEP106 code is entered.

The board nets reach the register as listed below. The pinout gives each
pin's cell numbers.

.. list-table:: Board nets in the board test
   :header-rows: 1

   * - Pins
     - Board test
   * - ``pix_data[9:0]``, ``pix_lval``, ``pix_fval``, ``pix_clk``,
       ``res_ready``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``clk``,
       ``scan_en``
     - observed by an input cell
   * - ``res_data[15:0]``, ``res_clk``, ``res_valid``, ``irq``
     - driven by an output cell in EXTEST
   * - ``spi_miso``
     - driven by an output cell in EXTEST, or left in high impedance by
       its control cell
   * - ``rst_n``, ``test_mode``
     - not testable, because they hold the compliance pattern
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - not testable through the register, because they are the TAP's own
       pins

The output cells capture the core's values rather than their pins, so a
driven net is checked at the devices that receive it.

``tck`` runs at up to 20 MHz, both from a tester and on a board chain.
The JTAG pin timing of section 3 lets a chain of devices with the same
figures close at 20 MHz with 2 ns of board wire and TCK skew between
neighbours (specification, section 7.3), and the tester timing is given in
the test specification (section 5.3). Between two devices on one chain, an
output changes on the falling edge in Update-DR and is captured at least
two and a half TCK periods later, at the rising edge in Capture-DR.

The board test is left with five TCK cycles with TMS high, the last of
them ending with ``tck`` low. The output pins return to their functional
drivers on the falling edge of ``tck`` in Test-Logic-Reset. The core has
meanwhile taken the test patterns on its inputs, SPI and camera pins
among them, as ordinary signals, so ``rst_n`` is pulsed before the board
is used.

8 Timing views
==============

The hand-off views (``make views``) contain a Liberty model of the chip for
each corner (``doorway_pa_slow.lib``, ``doorway_pa_typ.lib`` and
``doorway_pa_fast.lib``), together with the netlist, the SPEF of each
corner and the SDC of each mode. The models relate the results bus to the
``clk`` pin with the arcs listed below.

.. list-table:: Results bus arcs of the timing models
   :header-rows: 1

   * - Pin
     - Arc from ``clk``
     - Content
   * - ``res_clk``
     - ``rising_edge``
     - rise and fall of the forwarded clock, each after the rising edge of
       ``clk`` that causes it
   * - ``res_data[15:0]``, ``res_valid``
     - ``rising_edge``
     - clock to output
   * - ``res_ready``
     - ``setup_rising``, ``hold_rising``
     - checks at the results registers

Only every other rising edge of ``clk`` starts a cycle of ``res_clk``, and
the bus changes and is sampled at those edges alone. A receiver timed on
the model must be given this relation, or the timer takes one ``clk``
period instead of two between launch and capture. With the chip instance
named ``u_chip``, the lines below complete the constraints of section 3:

.. code-block:: tcl

   create_generated_clock -name res_clk -source [get_pins u_chip/clk] \
     -divide_by 2 [get_pins u_chip/res_clk]
   set_multicycle_path -setup 2 -start -from [get_clocks clk] -to [get_clocks res_clk]
   set_multicycle_path -hold  1 -start -from [get_clocks clk] -to [get_clocks res_clk]
   set_multicycle_path -setup 2 -end   -from [get_clocks res_clk] -to [get_clocks clk]
   set_multicycle_path -hold  1 -end   -from [get_clocks res_clk] -to [get_clocks clk]

The model holds the late delays of its corner only, without the derate
and uncertainty of section 3. Its hold figures are therefore estimates.
The bus is timed as sign-off times it from the netlist
(``doorway_pa.v``), the kit's Liberty of one corner, that corner's SPEF
(``doorway_pa_<corner>.spef``) and ``doorway_pa_func.sdc``. In that SDC
the results registers run on ``res_clk_div``, and the bus is constrained
against ``res_clk``, a generated clock on the ``res_clk`` port. Each corner
must be timed in its own session, because with several corners loaded the
latency of a generated clock mixes corners.
