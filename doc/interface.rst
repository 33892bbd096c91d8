.. ==========================================================================
.. interface.rst : ports, registers and protocols of doorway-pa
.. ==========================================================================

===============================
doorway-pa Interface
===============================

1 Pinout
========

The chip has 45 signal pads and 22 supply pads. The results bus,
``res_clk`` and ``irq`` are specified into 10 pF. The SPI and JTAG pins are
specified into 9.5 pF of board load. With the pad's own 0.25 pF this stays
within the 10 pF to which the tri-state pads of ``spi_miso`` and ``tdo``
are characterized. The bond-pad positions are given in the pinout.

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Dir
     - Pad cell
     - Function
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - asynchronous reset, active low
   * - ``pix_clk``
     - in
     - sg13g2_IOPadIn
     - camera clock, 50 MHz, data on both edges
   * - ``pix_data[9:0]``
     - in
     - sg13g2_IOPadIn
     - pixels; scan input of chain k on bit k
   * - ``pix_lval``, ``pix_fval``
     - in
     - sg13g2_IOPadIn
     - line and frame valid
   * - ``res_clk``
     - out
     - sg13g2_IOPadOut30mA
     - results clock, ``clk`` / 2
   * - ``res_data[15:0]``
     - out
     - sg13g2_IOPadOut30mA
     - record data; scan output of chain k on bit k
   * - ``res_valid``
     - out
     - sg13g2_IOPadOut30mA
     - results data valid
   * - ``res_ready``
     - in
     - sg13g2_IOPadIn
     - receiver ready
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - SPI slave
   * - ``spi_miso``
     - out
     - sg13g2_IOPadTriOut16mA
     - SPI data out, high impedance while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - sg13g2_IOPadOut16mA
     - interrupt, active high level
   * - ``tck``, ``tms``, ``tdi``
     - in
     - sg13g2_IOPadIn
     - JTAG
   * - ``tdo``
     - out
     - sg13g2_IOPadTriOut16mA
     - JTAG data out, driven only in Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - sg13g2_IOPadIn
     - test mode, 0 in the field
   * - ``scan_en``
     - in
     - sg13g2_IOPadIn
     - scan shift enable

The pads stand in this order, each edge read clockwise from its left end
as seen from outside the die turned to face it, which is west to east on
the south and north edges and south to north on the east and west edges.

.. list-table:: Pad order
   :header-rows: 1

   * - Edge
     - Pads
   * - South
     - pix_fval, pix_lval, pix_data[0] to [4], pix_clk, pix_data[5] to [9],
       IOVSS, IOVDD, IOVDD, IOVSS, res_data[0] to [7], res_clk, res_valid,
       res_ready, res_data[8] to [15]
   * - North
     - IOVDD, VSS, VDD, tck, tms, tdi, tdo, clk, rst_n, test_mode, scan_en,
       VDD, VSS, IOVSS
   * - East
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq, VDD, VDD, VSS, VSS,
       IOVDD, IOVSS
   * - West
     - VDD, VDD, VSS, VSS, IOVDD, IOVSS

2 Camera bus
============

The camera changes ``pix_data``, ``pix_lval`` and ``pix_fval`` between 0
and 4.0 ns after each ``pix_clk`` edge. Pixel 2k and the framing signals
are sampled at a falling edge and pixel 2k+1 at the next rising edge. Line
blanking must last at least 2 pixel clocks and frame blanking at least 32.

3 Results bus
=============

``res_data`` and ``res_valid`` are valid from 7.5 ns before each rising
edge of ``res_clk`` at the pins, and are held 0 ns after it. The receiver
changes ``res_ready`` at most 7.5 ns after a rising edge of ``res_clk``.
A transfer takes place at a rising edge with ``res_valid`` and
``res_ready`` high.

A record is 4 (D/2 + 1) transfers, 28 at D = 12. Transfer 4w + h carries
bits 16h + 15 to 16h of record word w.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Contents
   * - w = 0 ... D/2 - 1
     - {max of direction 2w+1, min of direction 2w+1, max of direction 2w,
       min of direction 2w}, 16-bit two's complement each, in quarter pixels
   * - D/2
     - {top[19:0], runs[19:0], area[23:0]}

Records leave in the order in which the particles close, except that
records dropped under the rules of the specification leave a gap.

4 SPI
=====

SPI mode 0: ``spi_sclk`` idles low, the host changes ``spi_mosi`` after
falling edges and the chip samples it at rising edges; the chip changes
``spi_miso`` after falling edges. Bits go most significant first.

A transaction is 40 bits while ``spi_cs_n`` is low: a command byte and a
32-bit data word. The command byte holds the direction in bit 7 (1 for
read) and the register address in bits 6:0. In a read, ``spi_miso``
carries 0 during the command byte and the register value during the data
word. A read takes the register's value 4 to 5 core cycles after the
eighth rising edge of ``spi_sclk``. In a write, the register is written
after the 40th rising edge. A transaction that ends early writes nothing.
``spi_cs_n`` must stay high for at least 8 core cycles between
transactions.

The interface is sampled by ``clk`` through synchronizers, so its timing is
given in core cycles.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Limit
   * - ``spi_sclk`` high time and low time
     - at least 8 core cycles (69.6 ns); fastest ``spi_sclk`` 7.19 MHz
   * - ``spi_mosi`` valid after the falling edge (host)
     - at most 45% of the ``spi_sclk`` period, and no later than the rising
       edge
   * - ``spi_mosi`` held after the rising edge (host)
     - at least 3 core cycles
   * - ``spi_miso`` valid after the falling edge (chip)
     - at most 4 core cycles plus the pad, within 45% of the period
   * - ``spi_cs_n`` low to first rising edge
     - at least 4 core cycles
   * - ``rst_n`` high to ``spi_cs_n`` low
     - at least 8 core cycles; a chip select that is low when the reset
       ends opens no transaction until it has been high

5 Registers
===========

Registers are 32 bits wide. Undefined addresses read 0 and ignore writes.
Unused bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0xD0A5010C
     - [7:0] DIRECTIONS (12 as built), [15:8] version 1, [31:16] 0xD0A5
   * - 0x01
     - CONTROL
     - RW
     - 0x0
     - [0] CAPTURE_ENABLE, [1] CAM_RESET, [2] SOFT_RESET (reads 0),
       [3] HIST_CLEAR (reads 0)
   * - 0x02
     - CAPTURE
     - RW
     - 0x200
     - [9:0] THRESHOLD, [16] POLARITY
   * - 0x03
     - BINNING
     - RW
     - 0x822
     - [3:0] FERET_SHIFT, [7:4] WIDTH_SHIFT, [12:8] AREA_SHIFT
   * - 0x04
     - STATUS
     - R, W1C
     - 0x0
     - [0] FRAME_DONE, [1] FIFO_OVERFLOW, [2] LABEL_OVERFLOW,
       [3] LINE_OVERFLOW, [4] RECORD_DROPPED (sticky, write 1 to clear);
       [8] CORE_BUSY, [9] HIST_BUSY (read only)
   * - 0x05
     - IRQ_ENABLE
     - RW
     - 0x0
     - [4:0] enable for STATUS[4:0]
   * - 0x06
     - FRAMES
     - R
     - 0
     - frames ended, discarded ones included
   * - 0x07
     - PARTICLES
     - R
     - 0
     - particles binned
   * - 0x08
     - RECORDS_SENT
     - R
     - 0
     - records whose last transfer took place
   * - 0x09
     - RECORDS_DROPPED
     - R
     - 0
     - records dropped
   * - 0x0A
     - HIST_ADDR
     - RW
     - 0
     - [8:0] histogram bin address
   * - 0x0B
     - HIST_DATA
     - R
     - 0
     - count at HIST_ADDR; reading it advances HIST_ADDR by one

``irq`` is high while any STATUS bit 4:0 and its enable are both set.
An event in the cycle of its write-1-to-clear leaves the bit set.
FRAME_DONE is set and FRAMES counts when the labeler has processed a frame
end, so every particle of the frame has been queued. CORE_BUSY is high
while the FIFO, the labeler, the close queue, the accumulator, statistics
or the record buffer holds work. Histograms of a frame are complete when
FRAME_DONE is set and CORE_BUSY is low.

Writes to read-only registers are ignored. HIST_ADDR wraps from 511 to 0.
HIST_DATA returns a prefetched count. The prefetch reads ``hist_store`` at
HIST_ADDR when HIST_ADDR is written and after every read of HIST_DATA, in a
cycle in which binning does not use the store. HIST_CLEAR also clears the
prefetched count, so HIST_DATA reads 0 from the HIST_CLEAR on, also while
HIST_BUSY is set. A HIST_DATA read advances HIST_ADDR once its command byte
is complete, also if the transaction then ends early. Binning continues
during a read-out, so a count read while particles are being binned is the
count at the prefetch, and the order of the two is free. A counter that
increments during a read returns the value before or after the increment.

Reads and writes of CONTROL, CAPTURE and BINNING take effect in the core
immediately, except the capture settings, which take effect from the next
accepted frame.

6 TAP and boundary scan
=======================

6.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and a
boundary-scan register of 40 cells on the signal pins, selected by
SAMPLE/PRELOAD (0101) and EXTEST (0110). ``tdo`` changes on falling edges
of ``tck``, and the tester strobes it at the following falling edge. An
instruction takes effect on the falling edge of ``tck`` in Update-IR. The
instructions, the IDCODE value, the BIST status register, the cells of the
boundary-scan register and the test procedures are given in the test
specification (sections 2 and 5).

6.2 Pins in each instruction
----------------------------

The pins show the values below in each instruction. Output pins are
``res_data``, ``res_clk``, ``res_valid``, ``spi_miso`` and ``irq``, and
``tdo`` is left out because it belongs to the TAP in every instruction.

.. list-table:: Pins in each instruction
   :header-rows: 1

   * - Instruction
     - Output pins
     - Input pins
   * - BYPASS, IDCODE, BIST_RUN, BIST_STATUS
     - functional
     - functional
   * - SCAN
     - functional, and with ``test_mode`` 1 ``res_data[9:0]`` carry the
       scan outputs
     - functional, and with ``test_mode`` 1 ``pix_data[9:0]`` are the scan
       inputs
   * - SAMPLE/PRELOAD
     - functional, and the core's values are sampled at Capture-DR
     - functional, and sampled at Capture-DR
   * - EXTEST
     - driven from the update stages, ``spi_miso`` through its control
       cell
     - observed at Capture-DR, and still taken by the core

In EXTEST the core keeps running on its own clocks, but none of its
outputs reaches a pin.

6.3 TAP events
--------------

The pins and the boundary-scan register change at the TAP events below.

.. list-table:: TAP events
   :header-rows: 1

   * - Event
     - Instruction
     - Output pins
     - Boundary-scan register
   * - Falling edge of ``tck`` in Update-IR
     - loaded from the instruction shift register
     - follow the new instruction: entering EXTEST drives the update
       stages, leaving it returns every pin to its functional driver
     - kept
   * - Rising edge of ``tck`` in Capture-DR, SAMPLE/PRELOAD or EXTEST
     - kept
     - kept
     - capture stages load the input pins and the core's outputs
   * - Falling edge of ``tck`` in Update-DR, SAMPLE/PRELOAD or EXTEST
     - kept
     - in EXTEST, the new update values
     - update stages loaded
   * - Falling edge of ``tck`` in Test-Logic-Reset
     - IDCODE
     - functional
     - kept
   * - ``rst_n`` low with ``test_mode`` 0
     - IDCODE at once, held while ``rst_n`` is low
     - functional at once
     - kept
   * - ``rst_n`` low with ``test_mode`` 1
     - kept
     - kept
     - kept

6.4 Concurrent requests
-----------------------

Where two requests meet, the outcome is as listed below.

.. list-table:: Concurrent requests
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - TAP reset by TMS during EXTEST
     - The pins return to their functional drivers on the falling edge of
       ``tck`` in Test-Logic-Reset, with no further edge. ``tck`` stopped
       high in that state leaves them on the register.
   * - ``rst_n`` low during EXTEST
     - With ``test_mode`` 0 the TAP is reset at once and the pins are
       functional, showing the core in reset. With ``test_mode`` 1 the TAP
       is not reset and EXTEST goes on while the core is reset.
   * - Instruction change while a pin is driven
     - The pin changes on the falling edge of ``tck`` in Update-IR. A change
       from EXTEST to any other instruction returns the pin to its
       functional driver at that edge. Entering EXTEST drives the update
       stage's value, which is whatever was last preloaded, so a
       SAMPLE/PRELOAD scan must come first.
   * - SAMPLE while the function drives the same pin
     - SAMPLE captures the functional value at the rising edge of ``tck``
       in Capture-DR. The capture is asynchronous to the core and has no
       synchronizer, so a bit that changes within the setup and hold window
       of that edge may read either value. The function is not disturbed.
   * - EXTEST while the core is running
     - The core's outputs are lost and its inputs still reach it, so a
       record sent while the board drives ``res_ready`` high is lost. The
       results port's receiver must not take data during EXTEST, because
       ``res_clk`` and ``res_valid`` then carry test patterns.
   * - ``spi_miso`` shared with another SPI slave
     - In EXTEST the control cell (cell 4) sets the pad enable. Its safe
       value 0 leaves the net in high impedance for the other slave. In
       every other instruction ``spi_miso`` is driven while ``spi_cs_n`` is
       low, and is released a few core cycles after ``spi_cs_n`` rises,
       within the 8 core cycles required between transactions, because
       the chip select is sampled through a synchronizer.
   * - Contents of the boundary-scan register
     - No reset changes them, neither ``rst_n`` nor a TAP reset nor
       ``SOFT_RESET``. They are unknown after power-up until a data
       register scan loads them, and are kept from one instruction to the
       next.
