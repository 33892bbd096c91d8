.. ==========================================================================
.. specification.rst : doorway-pa functional specification
.. ==========================================================================

===========================================
doorway-pa Feret-Diameter Particle Analyzer
===========================================

1 Overview
==========

doorway-pa measures particles in the image stream of a line camera for
dynamic image analysis. Ten-bit pixels arrive two per pixel clock on a
double-data-rate bus. Each line is thresholded into runs with sub-pixel
ends. Runs are connected into particles (8-connectivity), and every particle
keeps the minimum and maximum projection of its outline onto ``DIRECTIONS``
directions, its area and its edge counts. When the scan has passed a
particle, its maximum Feret diameter, minimum Feret diameter (width) and
sphericity are derived and binned, with its area, into four 128-bin
histograms, and its record is sent on a 16-bit results bus. An SPI slave
configures the chip and reads the histograms. An IEEE 1149.1 TAP controls
full scan, a memory BIST and a boundary-scan register on the signal pins.

The chip is built in IHP SG13G2 as one flat level, ``doorway_pa``, pad ring
included. The core clock is 115 MHz.

The main parameter is ``DIRECTIONS`` (D), even, from 12 to 18. Every count
below follows it, and the value built is given by the ID register. The chip
is built at D = 12 (section 11).

The sizes that follow D are given in the table below.

.. list-table:: Sizes that follow ``DIRECTIONS``
   :header-rows: 1

   * - Quantity
     - Value
     - At D = 12
   * - Projection banks
     - D/2
     - 6
   * - SRAM macros
     - D/2 + 5
     - 11
   * - Record length, 64-bit words
     - D/2 + 1
     - 7
   * - Record length, bus transfers
     - 4 (D/2 + 1)
     - 28

2 Normal operation
==================

2.1 Camera input and thresholding
---------------------------------

The camera launches ``pix_data``, ``pix_lval`` and ``pix_fval`` up to 4.0 ns
after each ``pix_clk`` edge. The chip samples pixel 2k of a line, together
with ``pix_lval`` and ``pix_fval``, at a falling edge of ``pix_clk``, and
pixel 2k+1 at the following rising edge. So the camera drives an even pixel
and the framing signals after a rising edge, and an odd pixel after a
falling edge.

A frame is the interval in which ``pix_fval`` is sampled high. A line is a
run of pixel pairs in which ``pix_lval`` is sampled high within a frame.
Lines are numbered y = 0, 1, ... from the first line of the frame, and pixels
x = 0, 1, ... from the first pixel of the line. A line holds an even number
of pixels, at most 1,024. Pixels after the 1,024th of a line are ignored.
A frame holds at most 4,096 lines (section 4.3).

Each pixel value g is first made a value v, which is g when ``POLARITY`` is
0 and 1023 - g when it is 1. A pixel belongs to a particle when
v < ``THRESHOLD``. So with the default polarity the particles are darker than
the threshold, as in back-lit imaging.

The line blanking (``pix_lval`` low within a frame) must last at least two
pixel clocks, and the frame blanking (``pix_fval`` low) at least 32 pixel
clocks, so that new settings can be copied (section 2.7).

2.2 Runs and sub-pixel ends
---------------------------

A run is a maximal horizontal sequence of particle pixels xs to xe on one
line. Its ends are given in quarter pixels, in a frame where pixel x covers
the interval [x, x+1) and its centre lies at x + 0.5.

The left end lies where the gray level crosses the threshold between the
centres of pixels xs - 1 and xs. With a = v[xs-1] - T and
b = v[xs-1] - v[xs] (so 0 <= a < b)::

    f  = (4a >= b) + (4a >= 2b) + (4a >= 3b)        (0 to 3)
    qL = 4 xs - 2 + f                              when xs > 0
    qL = 0                                         when xs = 0

The right end is found in the same way between xe and xe + 1, with
a = T - v[xe] and b = v[xe+1] - v[xe] (so 0 < a <= b)::

    f  = (4a >= b) + (4a >= 2b) + (4a >= 3b)        (0 to 3)
    qR = 4 xe + 2 + f                              when xe < W - 1
    qR = 4 W                                       when xe = W - 1

W is the number of pixels in the line. qL and qR are unsigned 13-bit
values. The pixel ends follow from them as xs = (qL + 2) >> 2 and
xe = (qR - 2) >> 2. The vertical position of a run is its line centre,
yq = 4 y + 2 quarter pixels.

At most one run ends in each pixel pair, so the capture unit delivers at
most 50 M runs/s.

2.3 Run FIFO
------------

Runs and framing marks cross from ``pix_clk`` to ``clk`` in a 32-entry
asynchronous FIFO with Gray-coded pointers. Each 28-bit entry is one of
the following.

.. list-table:: Run FIFO entries
   :header-rows: 1

   * - Type
     - Code
     - Payload
     - Written
   * - RUN
     - 0
     - qL[12:0], qR[12:0]
     - when a run ends
   * - LINE_END
     - 1
     - none
     - when ``pix_lval`` falls within a frame, after the line's last run
   * - FRAME_START
     - 2
     - none
     - when ``pix_fval`` rises and the frame is accepted
   * - FRAME_END
     - 3
     - bit 0: discard
     - when ``pix_fval`` falls after an accepted frame

The entry layout is ``{type[1:0], qL[12:0], qR[12:0]}``, most significant
bit first. A FRAME_END with the discard bit set reports an overflow of the
FIFO in that frame (section 4.1).

2.4 Labeling
------------

The labeler connects each run of the current line with the runs of the
previous line that it touches. Run c touches previous run p when
``p.xs <= c.xe + 1`` and ``c.xs <= p.xe + 1`` (8-connectivity). All runs
that are connected, directly or through other runs, belong to one particle.

A particle is named by a label from 0 to 255. The labeler keeps the
equivalence table ``eq_table`` (256 x 16) and two line lists
(``line_runs_a``, ``line_runs_b``, 512 x 32), which hold the current and the
previous line in turn. A line list entry is ``{xs[9:0], xe[9:0], label[7:0]}``
in bits 27:0.

Each ``eq_table`` entry has one of four forms, selected by bits 15:14.

.. list-table:: Equivalence table entries
   :header-rows: 1

   * - Form
     - Bits 15:14
     - Payload
     - Meaning
   * - ROOT
     - 01
     - bit 9: line tag, bits 8:0: right end (xe >> 1)
     - label names an open particle
   * - MEMBER
     - 10
     - bits 7:0: parent label
     - label was merged into its parent
   * - CLOSED
     - 11
     - bits 7:0: next label in the close queue
     - particle closed, waiting for statistics
   * - FREE
     - 00
     - bits 7:0: next label in the free list
     - label is free

The line tag of a root is the parity of the line on which it last received
a run, and its right end is the pixel end of its rightmost run on that line,
halved. Runs on one line are at least one pixel apart, so two runs of a line
never share a halved end.

The runs of the current line are processed in order. For each run c:

1. Every previous-line run that lies left of c without touching it
   (``p.xe + 1 < c.xs``) is retired (below).
2. Every previous-line run that touches c is matched. Its label is resolved
   to its root by following parent pointers. The first root found becomes
   the run's root R. Each further root S found is merged into R: S becomes a
   MEMBER with parent R. A matched previous run whose end does not extend
   beyond c (``p.xe <= c.xe``) is retired, and the others stay for the next
   run.
3. When c touches no previous run, a new label is allocated for it.
4. The root entry of R is written with the current line's tag and c's right
   end, and c is appended to the current line list with the label R.
5. Commands go to the accumulator (section 2.5).

A previous-line run that is retired without ever having been matched is
checked: when its root still carries the previous line's tag and its
right end equals the run's halved end, the particle has no run on the
current line and no run left to match, so it is closed. Its label becomes
CLOSED and joins the close queue. At LINE_END every previous-line run left
is retired in the same way, the lists change roles and the line number
advances. At FRAME_END the labeler first does the work of LINE_END and then
retires the whole last line as if an empty line followed, so every particle
of the frame closes, in the order of the x position of its rightmost run on
the last line. The previous-line list is then empty for the next frame.

A label merged away (MEMBER) can still be named by entries of the current
and the previous line list. It returns to the free list only after the
second line end that follows the merge, when neither list can name it. At a
frame end every MEMBER label is freed.

Labels are allocated from those never used since reset first, in ascending
order, and then from the free list, last freed first. Label numbers are not
visible at any port.

2.5 Accumulation
----------------

For every run the projection unit computes, for each direction
d = 0 ... D-1 at angle theta_d = pi d / D::

    C_d = round(16384 cos theta_d)        S_d = round(16384 sin theta_d)
    p_d(xq) = (xq C_d + yq S_d + 8192) >>> 14     (floor, signed 16 bit)
    pmin_d  = min(p_d(qL), p_d(qR))       pmax_d = max(p_d(qL), p_d(qR))

``round`` takes halves away from zero. The constants of the chip as built
(D = 12) are these, with the run height T_d of section 2.6.

.. list-table:: Projection constants at D = 12
   :header-rows: 1

   * - d
     - C_d
     - S_d
     - T_d
   * - 0
     - 16384
     - 0
     - 0
   * - 1
     - 15826
     - 4240
     - 1
   * - 2
     - 14189
     - 8192
     - 2
   * - 3
     - 11585
     - 11585
     - 3
   * - 4
     - 8192
     - 14189
     - 3
   * - 5
     - 4240
     - 15826
     - 4
   * - 6
     - 0
     - 16384
     - 4
   * - 7
     - -4240
     - 15826
     - 4
   * - 8
     - -8192
     - 14189
     - 3
   * - 9
     - -11585
     - 11585
     - 3
   * - 10
     - -14189
     - 8192
     - 2
   * - 11
     - -15826
     - 4240
     - 1

The run also gives three increments: area ``qR - qL`` (in units of a
quarter pixel times one line), one run, and its top edges
``(xe - xs + 1) - covered``, where ``covered`` is the number of pixels of c
that have a particle pixel of a touching previous run directly above them::

    covered = sum over touching p of max(0, min(c.xe, p.xe) - max(c.xs, p.xs) + 1)

A particle's record holds, for every direction, the least pmin_d and the
greatest pmax_d over its runs, and the saturating sums of the increments.
Record word b (b < D/2) is projection bank b, and word D/2 is the area bank.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Bits 15:0
     - Bits 31:16
     - Bits 47:32
     - Bits 63:48
   * - b = 0 ... D/2 - 1
     - min of direction 2b
     - max of direction 2b
     - min of direction 2b + 1
     - max of direction 2b + 1
   * - D/2 (area)
     - area[15:0]
     - area[23:16], runs[7:0]
     - runs[19:8], top[3:0]
     - top[19:4]

The area word is ``{top[19:0], runs[19:0], area[23:0]}``. Area saturates at
2^24 - 1, runs and top at 2^20 - 1. Projections are two's complement.

The labeler issues three commands, in order, through a short queue.

.. list-table:: Accumulator commands
   :header-rows: 1

   * - Command
     - Issued for
     - Effect
     - Bank cycles
   * - UPDATE(L, first, run)
     - a run with no merge
     - record L combined with the run; with first set (new label) record L
       becomes the run's own values
     - 2
   * - MERGE(S, L, run or none)
     - each root S merged into L; the last merge of a run carries the run,
       whose top count is known only once its matching ends
     - record L becomes the combination of records S and L and the run
     - 3
   * - READ(L)
     - a closed particle taken by statistics
     - record L is read out
     - 1

The first bit means that a label's earlier contents are never read, so no
record is ever cleared.

Each sum field of the area word is written in the command's last cycle as
follows, with S the source record's field (zero unless the command is a
merge), I the run's increment (zero for a merge without a run), R the
stored field as read in the cycle before and M the field's all-ones value::

    operand = min(S + I, M)
    written = operand                  first update
    written = min(R + operand, M)      otherwise

Because no term is negative, this equals min(R + S + I, M), so a field
that reaches M stays there. The operand depends only on registers loaded
before the write cycle. A projection field is written with the candidate
(the run, or in a merge the extreme of run and source) when the candidate
lies beyond the stored value or the update is the first, and keeps the
stored value otherwise.

2.6 Statistics and histograms
-----------------------------

Statistics takes closed labels from the head of the close queue through
READ commands, so each record is read after every earlier command. Up to
four READs may be outstanding while labels run low or a frame is being
discarded. Otherwise a READ is issued only while the record buffer is free
and no other READ is outstanding. From the record it derives, in quarter pixels::

    e_d    = max_d - min_d + T_d            T_d = round(4 sin theta_d)
    feret  = max over d of e_d
    width  = min over d of e_d
    Pc     = 2 (runs + top)                 (edge count perimeter)
    sphere = min(127, floor(652 area / Pc^2))

T_d adds the one-pixel height of a run seen in direction d. ``sphere`` is
128 times 4 pi A / P^2, with A = area / 4 and P = (pi/4) Pc, the edge count
corrected for random orientation.

The four histograms and their bins follow. A bin index above 127 is
counted in bin 127.

.. list-table:: Histograms
   :header-rows: 1

   * - Histogram
     - hist_store addresses
     - Bin
   * - Maximum Feret diameter
     - 0 to 127
     - feret >> FERET_SHIFT
   * - Width
     - 128 to 255
     - width >> WIDTH_SHIFT
   * - Sphericity
     - 256 to 383
     - sphere
   * - Area
     - 384 to 511
     - area >> AREA_SHIFT

Each bin is a 32-bit count that saturates at 2^32 - 1. After reset, after
``soft_reset`` and on ``HIST_CLEAR`` all 512 counts are cleared, which
takes 512 core cycles. Binning waits for a clear to finish.

Statistics takes one particle every 8 core cycles at most, the four
read-modify-write updates of ``hist_store`` being interleaved. Labels
therefore stay free only while, on average, no more than 2.3 (W/2 + B) / 8
particles close in a line time, 147 on 1,024-pixel lines with 2 pixel
clocks of blanking. Rows of 171 one-line dots need 83 pixel clocks of line
blanking.

The record of a particle is sent on the results bus when the record buffer
is free. While the buffer is busy, closed particles wait in the close queue
with their records in the banks. When fewer than 32 labels are free, or a
frame is being discarded, statistics takes the next particle even though
the buffer is busy: the particle is binned and its record is dropped and
counted in ``RECORDS_DROPPED``. Every closed particle of a frame that is not
discarded is binned exactly once.

2.7 Configuration and settings transfer
---------------------------------------

``THRESHOLD``, ``POLARITY`` and ``CAPTURE_ENABLE`` are written on ``clk`` and
used on ``pix_clk``. The capture unit keeps shadow copies. While
``pix_fval`` is low it requests a copy through a toggle handshake, the core
side holds the values stable and acknowledges, and the capture unit loads
them. A write therefore takes effect from the next frame whose frame
blanking lasted 32 pixel clocks after the write. After every reset of the
pixel domain (``rst_n`` or ``cam_reset``) the shadows hold no valid
settings, and no frame is accepted until a complete copy has been loaded.
A frame is accepted when its ``pix_fval`` rises after 32 pixel clocks of
frame blanking that follow the release of ``rst_n`` or the write that ends
CAM_RESET. A frame is accepted only when ``CAPTURE_ENABLE`` was set in the
copy.

2.8 Results bus
---------------

``res_clk`` is ``clk`` divided by two and forwarded. Outside scan it
rests low while ``rst_n`` is low and starts toggling within three core
cycles of the release. ``res_data[15:0]`` and ``res_valid`` change after
the rising edge of ``res_clk``. A transfer takes
place at a rising edge of ``res_clk`` at which ``res_valid`` and
``res_ready`` are both high. While ``res_valid`` is high and ``res_ready``
is low the data is held. A record is 4 (D/2 + 1) transfers: word 0 to word
D/2, each word least significant half-word first. The receiver finds record
boundaries by counting transfers from reset. ``res_valid`` is low during
and after every reset until a record is ready. A record is never broken by
anything but a reset of the core.

2.9 Throughput
--------------

The accumulator takes one run every 2 core cycles (57.5 M runs/s) when no
run merges, and one run every 3 cycles (38.3 M runs/s) when every run
merges once. The labeler works ahead of it through the command queue with
one ``eq_table`` access a cycle. The cost of each item is given in the table
below, so the labeler is faster than the accumulator on ordinary scenes and
line ends are hidden behind the accumulator's queue.

.. list-table:: Labeler cycles per item
   :header-rows: 1

   * - Item
     - Cycles
   * - run matching a previous run whose label is a root
     - 1 (root entry write)
   * - each further previous run touched by the same run, merge included
     - 1
   * - previous run matched by the run before it (its root is kept)
     - 1
   * - run matching a label merged away in the last two lines
     - 2, and 2 more for each parent pointer followed (4 for a member whose
       parent is a root)
   * - new run, label never used or just released
     - 1
   * - new run, label from the free list
     - 2
   * - previous run retired without a match (closure check)
     - 2, and 2 more for each parent pointer followed
   * - close
     - 0 (folded into the closure check)
   * - line end or frame start
     - 2
   * - READ for statistics
     - 1, at most one every 2 cycles

3 Resets
========

.. list-table:: What each reset clears
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` low
     - everything, configuration to defaults; the TAP only while
       ``test_mode`` is 0
     - the TAP while ``test_mode`` is 1
   * - ``cam_reset`` (CONTROL bit 1, level)
     - capture unit and shadows, both FIFO pointers; the frame in progress
       is discarded without flags
     - configuration, labels of finished frames, histograms
   * - ``soft_reset`` (CONTROL bit 2, self-clearing)
     - both FIFO pointers, labeler, accumulator queue, statistics, counters
       FRAMES to RECORDS_DROPPED, HIST_ADDR, histograms, results bus
       (``res_valid`` low)
     - configuration and STATUS registers, capture unit
   * - TAP reset (five TCK with TMS high)
     - IR to IDCODE, scan selection and EXTEST off
     - BIST results, boundary-scan register

During a reset no port accepts a transfer: SPI transactions are ignored
with ``spi_miso`` in high impedance, camera data is not taken, and
``res_valid`` is low. A reset of the FIFO is asserted on both sides at
once and released through each side's own synchronizer. The read side
stays empty until both sides are released, and the writing side then waits
for the next frame start.

.. list-table:: The first access after each reset
   :header-rows: 1

   * - After
     - Access
     - Result
   * - ``rst_n``
     - SPI read of any register
     - reset value, except STATUS bit 9 (HIST_BUSY), which is 1 until the
       clear of the 512 counts after the release ends. HIST_DATA reads 0.
   * - ``rst_n`` or ``cam_reset``
     - the first frame
     - accepted only after the settings copy; the frame whose ``pix_fval``
       rose before the copy was loaded is ignored whole
   * - ``soft_reset``
     - SPI read of a counter or HIST_DATA
     - 0
   * - ``soft_reset``
     - the results bus
     - no transfer until a particle of a later frame closes
   * - TAP reset
     - Shift-DR
     - IDCODE

4 Limits and overflow
=====================

4.1 Run FIFO
------------

The camera cannot be stalled. The core needs, per line, the larger of the
accumulator's work (2 cycles for each run that merges nothing, 3 for each
merge) and the labeler's work (section 2.9). A line of W pixels with B pixel
clocks of blanking gives the core 2.3 (W/2 + B) cycles. A line is supported
when the FIFO never holds more than 28 entries, each entry counted from the
pixel clock at which it is written and taken at the costs above. The other 4
of its 32 entries cover the delay of its full flag. Runs that merge at one a
pixel clock fill it after about 145 runs. A line of 1,024 pixels with 512
single-pixel runs and no merges is supported.

When the capture unit finds the FIFO full, it drops the rest of the frame
and writes a FRAME_END with the discard bit when the frame ends. The
labeler then discards the frame (section 4.4) and sets ``FIFO_OVERFLOW``.
LINE_END and FRAME_START entries cost the core no cycle of their own while
runs are waiting, because the labeler changes lines while the accumulator
works through its queue.

4.2 Labels
----------

256 labels serve any scene in which no more than 256 particles are open at
once and particles close no faster than statistics takes them (section
2.6). A particle is open from its first run until the scan passes its last
run on the following line, and a merged-away label is held until the second
line end after its merge. When a run needs a label and none is free, the
labeler sets ``LABEL_OVERFLOW`` and discards the frame.

4.3 Lines
---------

A run on line 4,096 or later sets ``LINE_OVERFLOW`` and discards the frame.
A run on line 4,096 discards the frame before any previous-line run is
retired, so every particle with a run on line 4,095 is dropped.

4.4 Discarding a frame
----------------------

The rest of the frame's FIFO entries are dropped until its FRAME_END.
Particles closed before the discard are binned. Open particles are dropped
without binning, every label is then made free, and the next frame starts
clean. STATUS bits and ``irq`` report the cause. A discarded frame still
sets FRAME_DONE and counts in FRAMES. A frame cut short by ``cam_reset``,
``soft_reset`` or ``rst_n`` has no frame end and is not counted.

5 Registers
===========

The register map, SPI protocol, results bus format and pad order are given
in the interface specification. The TAP instructions and data registers
are given in the test specification, and the bond-pad positions in the
pinout.

6 Test
======

6.1 Scan
--------

Every register outside the TAP and the boundary-scan register is a scan
flop. The ten chains run from ``pix_data[k]`` to ``res_data[k]`` while
``test_mode`` is 1 and the TAP holds SCAN. Each chain passes its
pixel-domain flops first, then one lockup latch, then its core-domain
flops. In scan modes the reset synchronizers are bypassed, the results
clock is replaced by ``clk``, the twelve falling-edge camera registers are
clocked on the rising edge of ``pix_clk`` through a clock multiplexer, and
each SRAM wrapper's read data comes from its bypass register, which loads
on the macro clock::

    bypass[i] <= din[i] ^ addr[i mod AW] ^ men ^ (i odd ? ren : wen)

AW is the macro's address width. The falling-edge registers are moved to
the rising edge because the tester changes its inputs, ``rst_n`` among
them, up to 45% into its 50 ns cycle, which would leave 2.5 ns before a
falling edge. A capture cycle pulses either ``clk`` or
``pix_clk``, never both, because the two domains exchange data through
synchronizers that no timing check covers.

6.2 Memory BIST
---------------

BIST_RUN starts a March C- over every macro in parallel at the core clock,
through the macros' BIST ports::

    up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

It runs first with a solid background (0) and then with a checkerboard, in
which bit i of address a is (i + a) mod 2. A macro of depth N is accessed
at addresses 0 to N-1 of a shared 512-address sweep. The run takes
2 x 10 x 512 = 10,240 cycles plus fewer than 16. Each macro has a sticky
fail flag. The first failing macro is the one that fails in the earliest
cycle, the lowest index first. After a BIST the macro contents are lost,
so a ``soft_reset`` or ``rst_n`` must follow before images are processed.

The fail flags and the first failing macro use the indices below.

.. list-table:: Macro indices
   :header-rows: 1

   * - Index
     - At D = 12
     - Macro
   * - 0 to D/2 - 1
     - 0 to 5
     - ``proj_bank[0]`` to ``proj_bank[D/2-1]``
   * - D/2
     - 6
     - ``area_bank``
   * - D/2 + 1
     - 7
     - ``eq_table``
   * - D/2 + 2
     - 8
     - ``line_runs_a``
   * - D/2 + 3
     - 9
     - ``line_runs_b``
   * - D/2 + 4
     - 10
     - ``hist_store``

6.3 Boundary scan
-----------------

A boundary-scan register of 40 cells stands between the core and the
signal pads of the pad-level top, in pad order from ``tdi`` to ``tdo``.
SAMPLE/PRELOAD and EXTEST select it. Each input pad has an observe-only
cell, and each output pad a cell whose update stage drives the pad through
a multiplexer in EXTEST alone. ``spi_miso`` also has a control cell for
its enable. ``rst_n`` and ``test_mode`` are the compliance-enable pins (1
and 0) and have no cell, and neither have the four TAP pins. Every cell is
clocked by ``tck``, has no reset and is in no scan chain. The cells, the
board conditions and the procedures are given in the test specification
(section 5).

7 Clocks and modes
==================

7.1 Clocks
----------

The constraints define five clocks, listed below. The sign-off limits refer
to them by these names.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk``
     - pad ``clk``
     - 8.695 ns (115 MHz)
     - core clock
   * - ``pix_clk``
     - pad ``pix_clk``
     - 20.0 ns, both edges used
     - asynchronous to ``clk``
   * - ``tck``
     - pad ``tck``
     - 50.0 ns (20 MHz)
     - asynchronous to ``clk``
   * - ``res_clk_div``
     - ``clk`` divided by 2, defined on the output of the buffer after the
       divider register
     - 17.39 ns
     - synchronous to ``clk``
   * - ``res_clk``
     - output port ``res_clk``, generated from ``res_clk_div``
     - 17.39 ns
     - forwarded with the results bus

The results registers are clocked by ``res_clk_div``, and ``res_clk`` leaves
from the same net, so the bus and its clock start from one edge. The divided
clock is defined on a buffer instance of the RTL rather than on the divider
register, because synthesis and repair keep that buffer and its name. The
port ``res_clk`` has no data check of its own. It carries an output delay of
45% of its period against ``res_clk_div`` only so that it counts as a
constrained output.

Every path between ``clk`` and ``pix_clk`` or ``tck`` ends in a two-flop
synchronizer or in a register qualified by one. Each such path, and each
path from or to an asynchronous port (``rst_n``, the SPI pins, ``irq``), is
bounded to 8.0 ns without clock latency and has no hold check. The bound
lies below one core period, so the bits of a Gray pointer reach their
synchronizer less than one cycle of either clock apart.

The capture stages of the boundary-scan register take the input pins and
the core's outputs into ``tck`` registers with no synchronizer. Only
SAMPLE/PRELOAD and EXTEST read them, and a bit that changes near the
capture edge may read either value, so no bound would make a SAMPLE
capture exact. In the four modes other than ``extest`` the register is
held unselected by case analysis, its capture stages take a constant, and
these SAMPLE crossings are not timed. The capture stages are timed in
``extest`` alone (section 7.2).

7.2 Modes
---------

Sign-off times five modes, each held by the case analysis given in the
table below.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, the ``clk`` leg of the results clock
       multiplexer disabled, SRAM bypass registers at 0
     - as in section 7.1
   * - ``bist``
     - as ``func``, with the enable register of the BIST controller at 1
     - as in section 7.1
   * - ``shift``
     - ``test_mode`` 1, scan select of the TAP at 1, ``scan_en`` 1
     - ``clk``, ``pix_clk`` and ``tck`` at 50 ns
   * - ``capture``
     - ``test_mode`` 1, scan select of the TAP at 1, ``scan_en`` timed as
       an input
     - ``clk``, ``pix_clk`` and ``tck`` at 50 ns
   * - ``extest``
     - ``test_mode`` 0, ``rst_n`` 1, the ``clk`` and ``pix_clk`` trees at 0
       after the taps of their observe cells, the divided clock at 0,
       boundary-scan output multiplexers on their update stages
     - ``tck`` at 50 ns

In ``func`` and ``bist`` the ``clk`` leg of the results clock multiplexer is
disabled, so that the results registers see only ``res_clk_div``. The SRAM
bypass registers are clocked only in scan modes and are held at their reset
value. The ``bist`` mode times the macros and their wrappers with the BIST
bus in charge, as through a whole March run.

In both scan modes the results clock multiplexer passes ``clk`` in place of
the divided clock, so the results registers shift with the rest of their
chains, and ``res_clk`` is generated from ``clk`` without division. The TAP
registers are in no chain, so its scan select holds 1 through the test.
The tester drives and strobes every pin with 45% of its 50 ns period
(22.5 ns). The camera pins are timed against ``pix_clk``, because each chain
starts with pixel-domain registers, and the other pins against ``clk``. The
reset synchronizers are bypassed, so ``rst_n`` is timed as a tester input
to every register's reset.

Capture runs at the tester's 20 MHz, because the test is a stuck-at test.
``scan_en`` is left free in ``capture`` and timed as an input, so that its
paths to the scan flops are checked. Each capture pulses only one of
``clk`` and ``pix_clk`` (section 6.1), so no capture launches in one domain
and captures in the other. The crossings keep the bounds of section 7.1 in
this mode too.

``extest`` times the boundary-scan register with the pins under its
control. In the other four modes the output multiplexers of the register
are held on their functional input. In a board test ``clk`` and
``pix_clk`` carry test values, and no path between the core's registers
and the pins is used, so the two clocks and the divided clock are held at
0 by case analysis rather than defined. Defined, the divided clock would
fail its period check, because the sign-off limits give it a period only
in the other four modes, and left out, the clocks would leave the core's
register clock pins unclocked. Each of ``clk`` and ``pix_clk`` is
observed by its boundary cell (cells 0 and 32) through a tap on the pad's
net ahead of its clock tree, and the case analysis holds every other load
of that net, so the two observe paths are timed like those of the other
input pins.

Every observed input pin is timed in ``extest`` from the falling edge of
``tck``, at which the driving devices update their cells, with the
tester's 45% budget of ``tms`` and ``tdi``, to the rising edge in
Capture-DR. An output
pin changes on the falling edge of ``tck`` in Update-DR and is strobed at
the following falling edge, as ``tdo`` is (section 7.3). Against the next
rising edge it would keep 25 - 22.5 - 0.25 = 2.25 ns, while the
``sg13g2_IOPadOut30mA`` pad alone takes about 4.1 ns into 10 pF. The
output delays are therefore referred to the falling edge of ``tck``, which
leaves 27.25 ns.

7.3 JTAG port
-------------

The TAP state changes on the rising edge of ``tck``, at which ``tms`` and
``tdi`` are sampled. The instruction and its decoded selects change on the
falling edge in Update-IR, and return to IDCODE on the falling edge in
Test-Logic-Reset and asynchronously while ``rst_n`` is low with
``test_mode`` 0. A TAP reset by TMS takes effect on the falling edge of its
fifth cycle at the latest and needs no further edge of ``tck``. ``tdo``
changes on the falling edge of ``tck``.

Every mode times the JTAG pins for two sources of TCK at 20 MHz, a tester
and an IEEE 1149.1 board chain, and the tighter of the two binds. The
guaranteed timing at the pins is given below.

.. list-table:: JTAG pin timing
   :header-rows: 1

   * - Parameter
     - Guaranteed
     - Bound by
   * - ``tms``, ``tdi`` setup to the rising edge of ``tck``
     - at most 8 ns
     - board chain
   * - ``tms``, ``tdi`` hold after the rising edge of ``tck``
     - 0 ns
     - tester
   * - ``tdo`` valid after the falling edge of ``tck``
     - at most 15 ns
     - board chain
   * - ``tdo`` held after the falling edge of ``tck``
     - at least 0 ns
     - tester

In a chain each device changes TDO on the falling edge, and the next device
samples it at the rising edge half a period later. Those 25 ns hold the
upstream device's clock-to-TDO, the board's wire and the TCK skew between
the two devices, and the downstream device's setup. The board's wire and
skew are given 2 ns. A neighbour with this chip's own figures, at most
15 ns clock-to-TDO and 8 ns of setup, then closes the half period
exactly (15 + 2 + 8 = 25 ns), so a chain of such devices works at 20 MHz.
The constraints therefore take ``tms`` and ``tdi`` as valid 17 ns after the
falling edge of ``tck`` and ``tdo`` as sampled 10 ns ahead of the next
rising edge, by a neighbour with up to 3 ns of hold. Data that changes on
the falling edge is half a period away from the sampling edge on both
sides, so the chain's hold is met by construction, and the check confirms
it.

The tester changes ``tms`` and ``tdi`` up to 22.5 ns (45% of the period)
after a rising edge and strobes ``tdo`` at the falling edge after the one
that launched it, one full period later (50 - 22.5 = 27.5 ns). Its inputs
may change at the rising edge itself, which sets the hold of 0 ns. Both
sets of figures are checked in every mode and at every corner,
with the margins of section 8.1.

7.4 SPI
-------

The SPI pins are sampled by ``clk`` through synchronizers, so the interface
has no port timing of its own. Its 45% budget becomes a protocol in core
cycles, given in the interface specification. ``spi_sclk`` must stay high
and low for at least 8 core cycles each (69.6 ns, at most 7.19 MHz), and the
host's and the chip's margins are counted in core cycles too. The constraints bound each pin only
to its first synchronizer stage (section 7.1). The budget is proved by the
testbench, whose host runs at the fastest ``spi_sclk`` and changes
``spi_mosi`` and samples ``spi_miso`` at 45% of the period after each
falling edge.

8 Timing budgets
================

8.1 Margins
-----------

Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and
the fast corner. Every path carries 0.25 ns of setup and 0.05 ns of hold
uncertainty and a 5% derate on cell and net delays (late 1.05, early 0.95).
The figures below are at the slow corner.

8.2 One-cycle macro loops
-------------------------

The kit's slow-corner Liberty gives the macro figures below.

.. list-table:: SRAM figures at the slow corner
   :header-rows: 1

   * - Macro
     - Clock to read data
     - Setup, address and data
     - Setup, ``A_MEN`` and ``A_WEN``
     - Input hold
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 5.15 ns
     - -0.9 to -0.5 ns
     - +0.3 to +0.85 ns
     - 0.7 to 1.0 ns
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 5.0 ns
     - -0.7 to -0.5 ns
     - +0.3 to +0.85 ns
     - 0.7 to 0.85 ns
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 6.4 ns
     - -0.8 to -0.5 ns
     - +0.3 to +0.85 ns
     - 0.7 to 0.9 ns

Three paths run from a macro's read data back to an input of the same macro
in one core cycle: the compare-select of each projection lane (update and
merge), the adder of the area lane, and the root chase of the labeler, which
writes a MEMBER word back unchanged through one multiplexer while the parent
pointer is registered for the next read. The time left for logic and wire,
itself derated, is::

    logic = T - uncertainty - 1.05 t_read - t_setup

    256x64, address or data   8.695 - 0.25 - 1.05 x 5.15 + 0.5  = 3.54 ns
    256x64, enable            8.695 - 0.25 - 1.05 x 5.15 - 0.85 = 2.19 ns
    256x16, address or data   8.695 - 0.25 - 1.05 x 5.0  + 0.5  = 3.70 ns
    256x16, enable            8.695 - 0.25 - 1.05 x 5.0  - 0.85 = 2.35 ns

So a loop has about 3.5 ns into an address or data pin but only about
2.5 ns (2.2 to 2.9 ns over the setup range) into an enable. The enables in
these loops therefore come from registers. The labeler knows a cycle ahead
from its label pool whether a lookup meets a MEMBER, so no decision waits
for the read data. A path from read data to a register carries no logic but
a multiplexer whose select is decided a cycle ahead, because a register's
setup leaves about 1 ns less than a macro input's. Each compare-select and adder is placed in
front of its own bank's pins (section 9.3), the operands and write controls
are registered at each bank one cycle ahead, and no long wire lies inside
the loop. A loop starts and ends at the same macro clock pin, so clock skew
does not enter it.

Logic optimization cannot see that the read data arrives about 5.4 ns
after the registers, so the loop logic of both lanes is built from kit
cells in the RTL and keeps its depth. The read data meets one cell, whose
other inputs are worked out from registers during the access, with the
scan bypass select and the first-update clear folded in. The registers
are clocked about 1.5 ns after the macros (section 8.3), so the area lane's
sum of source and run and the projection lanes' compare of run and source
are built from the same kit-cell trees. The table gives the stages of the
loop at the slow corner.

.. list-table:: Loop stages at the slow corner
   :header-rows: 1

   * - Stage
     - Area lane
     - Projection lane
   * - First cell, read data on its fast input
     - AOI or select cell
     - select cell
   * - Tree
     - Kogge-Stone, 5 levels, fan-out 2
     - compare, 4 levels
   * - Last stage
     - sum XNOR and saturating OR, overflow node in one copy for every
       four bits
     - select into the bank, root in one copy for every four bits
   * - Cells in series
     - 8
     - 6

At roughly 0.15 to 0.3 ns a cell, either lane needs about 2 ns of the
3.54 ns, which leaves room for wire and placement.

The 512x32 macros leave 8.695 - 0.25 - 1.05 x 6.4 = 1.73 ns after their read
access, before any setup. Their read data is always registered at the macro
before use.

8.3 Macro input hold
--------------------

The macros need 0.7 to 1.0 ns of input hold at the slow corner and up to
0.84 ns at the fast one, more than a register's clock-to-output and a short
wire give. The clock tree serves the macro clock pins ahead of the
registers that drive them (useful skew), rather than delaying thousands of
address, data and enable inputs. The paths from registers into the macros
lose this skew from a full cycle, and the paths from the macros into
registers gain it. Section 9.5 gives the tree that does this.

8.4 Camera input
----------------

The camera changes the bus up to 4.0 ns after each ``pix_clk`` edge, and the
chip samples it at the next edge, 10 ns later. Setup leaves
10 - 4.0 - 0.25 = 5.75 ns for the input pad, the wire and the capture
register's setup, plus the insertion delay of ``pix_clk`` to that register.
The minimum of 0 ns gives no hold margin at the pins, so the path from each
camera pad to its capture register must be longer than the insertion delay
of ``pix_clk`` to that register plus its hold. The capture unit sits behind
the camera pads, with ``pix_clk`` in the middle of them, to keep both paths
short and alike.

8.5 Results output
------------------

``res_data`` and ``res_valid`` must be valid at their pins 7.5 ns before
the next rising edge of ``res_clk`` at its pin, into 10 pF, and be held 0 ns
after it. The data pads and the ``res_clk`` pad are the same cell
(``sg13g2_IOPadOut30mA``, about 4.1 ns into 10 pF at the slow corner), so
their delays cancel to first order and the budget applies to the difference
of the two paths from ``res_clk_div``::

    setup   data path - res_clk path  <=  17.39 - 7.5 - 0.25 = 9.64 ns
    hold    data path - res_clk path  >=  0.05 ns

The data path runs through a results register, so it lags ``res_clk`` by
at least that register's clock-to-output as long as ``res_clk`` leaves the
divided-clock net no later than the registers are clocked. The results
registers sit behind their pads. ``res_ready`` changes up to 7.5 ns after
``res_clk`` at its pin, so its path to a ``res_clk_div`` register has
17.39 - 0.25 - 7.5 ns less the ``res_clk`` output pad, about 5.5 ns for its
input pad, wire and setup.

9 Floorplan
===========

9.1 Die and core
----------------

The die is as wide as the south pads need and only as deep as the
utilization target allows::

    die width    = 2 (IO offset + corner) + 36 x 80 + 3 x 1
                 = 2 (140 + 180) + 2880 + 3                     = 3523 um
    core width   = die width - 2 (IO offset + pad length + ring space)
                 = 3523 - 2 (140 + 180 + 27)                    = 2828.6 um
    core height  = (1.25 A_cells + A_macros) / 0.53 / core width
    die height   = core height + 2 x 347.76

The IO offset (140 um) holds the bond pads and the seal ring, and the corner
cell and the pads are 180 um long. The south edge holds 36 pads of 80 um,
and a 1 um filler separates each of the three pairs of supply pads that
would otherwise abut. The core ring takes 27 um between the pads and the
core: two rings of 8 um, 5 um apart and 1 um from the core, and 5 um of
clearance to the pads. TopMetal2 lines wider than 5 um need 5 um of space
over a parallel run of more than 50 um (the kit's rule TM2.bR), which sets
both the space between the rings and their clearance. The core width is rounded down to the 0.48 um site
grid, the core height up to whole 3.78 um rows, and the core offset of
347 um up to the row grid (347.76 um). A_cells is the cell area of the
synthesized netlist with its scan flops, less the buffers that ABC leaves
and the floorplan removes. A_macros is the area of the macros
(section 11).

The factor 1.25 is the growth from the clock tree, repair and timing ECO
measured on the release 1.1 database of run r21. With the 18% first
planned and a 40 um ring space, that database reached 54.78%. The die
area was frozen at 7,518,000 um2 at RTL freeze, so the core height is
held to the rows that fit in that outline, which at this growth ends
7.6 um short of 53%.

A released outline stays. From release 1.3 the floorplan takes the core
height as a number of rows, ``CORE_ROWS`` in the flow configuration: 380
rows (1436.40 um) for ``doorway_pa`` and 453 rows (1712.34 um) for
``doorway_pa_d16``, each as its first release left it. The estimate
above is still printed beside it, and a row count whose die would pass
the die area limit stops the floorplan. With the boundary-scan cells of
release 1.3 the derivative's estimate is 1716.12 um, one row more than
released.

The floorplan script printed the figures below for the netlist of run r22.

.. list-table:: Floorplan of run r22
   :header-rows: 1

   * - Quantity
     - Value
   * - A_cells
     - 993,758 um2
   * - 1.25 A_cells
     - 1,242,197 um2
   * - A_macros
     - 919,551 um2
   * - Core
     - 2828.6 x 1436.4 um (4.06 mm2), held from 1443.96 um by the die area
   * - Die
     - 3523.0 x 2131.9 um (7.51 mm2)

9.2 Pads
--------

The pad order of each edge is given in the interface specification. The
south pads abut, because their count sets the die width. The camera pads
take the west part with ``pix_clk`` in their middle, the four I/O supply
pads follow, and the results pads take the east part with ``res_clk``
among them. The north, east and west pads are spread evenly along their
edges. ``clk`` stands near the middle of the north edge, so the clock tree
starts at the centre of the die's width.

9.3 Macros
----------

Every SRAM has its pins on its bottom edge. Macros are placed only in R0
(pins facing south) and MX (pins facing north), and are fixed before
placement. The placement at D = 12 is given in the table below.

.. list-table:: Macro placement at D = 12
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - ``proj_bank[0]`` to ``proj_bank[2]``
     - top row, at the north edge of the core
     - R0
   * - ``proj_bank[3]`` to ``proj_bank[5]``
     - second row, across the lane channel from the top row
     - MX
   * - ``area_bank``
     - third row, alone and centred, facing the accumulator control and the
       projection unit
     - R0
   * - ``line_runs_a``, ``eq_table``, ``line_runs_b``
     - south-centre, 80 um above the core edge, 20 um apart
     - MX
   * - ``hist_store``
     - south-east corner, against the east edge of the core
     - MX

A row holds as many banks as the core width allows with at least 60 um
between them (three of 784.5 um), so the D/2 + 1 banks set the number of
rows, and D = 18 adds a fourth row. A full row is then spread over the core
with 45 um at each end, which gives gaps of 179.5 um at D = 12. A bank
blocks Metal1 to Metal4, so no signal crosses it vertically, and every
route between the lane channel and the logic to the south passes these
gaps. With 60 um gaps, global routing overflowed at the second row. Each bank's lane and wrapper logic close the
one-cycle loops of section 8.2 through that bank's pins, so they are kept
in a band in front of the pins, sized from the largest lane at half density
(34.0 um at D = 12). The first two rows face each other across a channel
that holds both rows' bands and pin keep-outs (108 um). Soft blockages keep
cells out of the gaps between the banks of a row, which carry the routes
between the lanes and the control to the south.

The labeler sits between its three memories and the bank rows, and
statistics and the result output sit around ``hist_store`` behind the
results pads. The capture unit and the run FIFO sit in the south-west behind
the camera pads. SPI, the TAP and the BIST controller sit between their
pads and the centre. These units are not fenced, and their connections to
the pads and the macros place them. An 80 um strip below the south macros
carries the logic and routes that run along the pads.

Each macro has a keep-out of 20 um on its pin edge and 10 um on its other
edges, covered by a hard placement blockage.

9.4 Utilization
---------------

Utilization is the area of the standard cells and the macros over the core
area. Its target is 53% on the final placed database. At the floorplan, before
the clock tree and repair, the D = 12 netlist fills 49% of the core. The
routed database of run r09 fills 53.5% of a 2802.7 x 1394.8 um core. With
the south edge's width kept, the die at which the same cells fill exactly
53% is 3523.00 x 2133.97 um (7,517,961 um2), which is the outline proposed
as the goal at RTL freeze.

9.5 Clock tree
--------------

The trees of ``clk``, ``pix_clk``, ``tck`` and the divided results clock are
built by the flow's tree builder with leaves of at most 8 sinks, the
library's fanout limit, and buffers at most 100 um apart. A clock net that
still drives more than 8 pins afterwards is split into branches of 8.

The builder clusters no leaves on a clock gate's tree of a few dozen
registers: it cuts their bounding box as an H-tree and hangs up to four
registers on each branch point. A lane's registers can lie in the channels
on both sides of a macro stack, and branch points on the macros are then
legalized beside them, far from their registers. A gated tree with a
register more than 300 um from its leaf has its registers handed down the
tree in parts, cut first at gaps of 50 um or more between registers and
else in proportion to the leaves below each branch, with at most 8
registers a leaf. Each leaf moves to the centre of its group; a leaf left
without registers is removed with any buffer above it that then drives
nothing, and the builder's dummy loads on the tree's leaves are removed.

The builder gives the SRAM clock pins a short tree of their own from the
``clk`` pad, about 0.55 ns ahead of the register tree at the fast corner.
A delay cell in front of the register tree's root, and of no other root on
the ``clk`` pad, widens that lead until the macros' fast-corner input hold
is met by the registers' clock-to-output alone. The lead costs the paths
into the macros nothing that they need, because their address and data
setup is negative and their enables come from registers (section 8.2).

Hold is then repaired with one corner and one mode loaded at a time, as
sign-off times it: ``func``, ``shift`` and ``capture`` at the fast corner,
then ``capture`` and ``func`` at the slow one. The flow's own repair loads
both corners together, which mixes the latencies of the divided, forwarded
and inverted clocks between them and reports hold misses that do not exist
(up to 4.8 ns on ``res_data``). The camera inputs need delay equal to the
``pix_clk`` insertion delay, because their hold at the pins is 0 ns
(section 8.4), and the tester's inputs in scan modes need the same against
``clk``.

Each ``res_data`` and ``res_valid`` output gets one delay cell in front of
its pad. The output pad rises more slowly than it falls, so a falling data
bit could reach its pin ahead of the rising ``res_clk`` at the fast corner
(section 8.5). The cells are excluded from later repair.

9.6 Antenna diodes
------------------

The router's antenna check knows only the metal and gate area that a
macro's LEF gives. An SRAM input's own wire inside the macro takes up to 41%
of the kit's cumulative ratio of 200, and the pad views give no gate and no
diffusion at all. Before global routing, every signal input of an SRAM or a
pad gets an ``sg13g2_antennanp`` diode in the first free site in front of
its pin, unless the net's driver has its output within 40 um of the pin,
which is no farther than that first free site beyond the 20 um macro halo.
Every gate that a pad drives gets a diode beside it. An SRAM output states
its driver's diffusion in the LEF, so the router's check and repair count
it. Only the diodes are legalized, so every other cell keeps its site.

Each diode carries the name of the pin that it serves. The timing ECO adds
a diode again wherever a repair buffer has moved a pin onto a net without
its diode, and routes that net again.

The finished GDS is checked with the kit's antenna rules over the metal
and gates inside the macros, counting a driver or a diode only once the
metal checked so far joins it. A cumulative ratio up to 220 may stand.

10 Power
========

The supply layers are used as listed below. Signals are routed on Metal1 to
Metal5 only.

.. list-table:: Supply layers
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - standard cell rails, 0.44 um, along every row
   * - Metal4
     - macro supply pins (``VDD!`` over the periphery, ``VDDARRAY!`` over
       the array, ``VSS!`` over the full height)
   * - Metal5
     - macro grid, 2.0 um straps at a 20 um pitch across every macro,
       joined to the Metal4 pins and to TopMetal1
   * - TopMetal1, TopMetal2
     - core grid, 4.0 um VDD and VSS straps at a 75.6 um pitch, and the core
       ring, 8 um wide and 5 um apart, in the space between pads and core

``VDD!`` and ``VDDARRAY!`` of every macro are on ``VDD``. The Metal1 rails
join the TopMetal1 straps through via stacks. The ring is fed from six VDD and six
VSS pads, two of each on the north, east and west edges.

The static drop must stay under 2% on each rail at 1.25 times the power of
the worse of two workloads: a dense-scene frame and the BIST run with every
macro active. Static drop scales with current, so the limit is
2% / 1.25 = 1.6% at the simulated power. The chip is one flat level, so the
whole budget is its own. The dense-scene frame has lines of 1,024 pixels at
the full camera rate with the shortest line blanking (section 2.1), and
holds as many particles as the labels serve without a dropped record
(section 2.6), with merges. Sign-off judges it with the activity of the
testbench's workload run over that frame. The project's own script judges
the BIST run, in which every macro is accessed in every core cycle.

11 Sizes
========

The first synthesis of the full RTL gave the counts below. Logic cells
exclude pads, macros and the buffers that ABC leaves, which the floorplan
removes.

.. list-table:: First synthesis
   :header-rows: 1

   * - D
     - Logic cells
     - Flip-flops
     - Macros
   * - 16
     - 47,264
     - 7,469
     - 13
   * - 12
     - 40,406
     - 6,690
     - 11

Each direction costs about 1,700 cells, so 14 and 18 would give about
44,000 and 51,000. The chip is built at D = 12, the accepted value nearest
the planned 31,000 cells. The count is above the plan at every accepted
value of D, by 30% at D = 12, the lowest. No function was cut to reach a
size.

The macros at D = 12 are listed below with their areas.

.. list-table:: Macros at D = 12
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 7
     - 784.48 x 118.78
     - 652,264
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - 236.80 x 118.78
     - 28,127
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 3
     - 416.64 x 191.34
     - 239,160
   * - Total
     - 11
     -
     - 919,551

12 Derivative with 16 directions
================================

12.1 Identity
-------------

``doorway_pa_d16`` is the chip built at D = 16 from the same sources, with
eight projection banks, the area bank and 13 macros. The define
``DOORWAY_PA_D16`` selects it: the top module then takes that name and D
defaults to 16. Ports, pads, clocks, modes and constraints keep the names of
``doorway_pa``, and its netlist, GDS top cell, LEF, Liberty and every other
view are named ``doorway_pa_d16``, so both chips can stand in one library.
It is built with ``make DIRECTIONS=16`` in a build folder of its own and
signed off with ``make signoff DIRECTIONS=16``.

The two chips differ only where a value follows D, as listed below.

.. list-table:: Values that differ between the two chips
   :header-rows: 1

   * - Quantity
     - ``doorway_pa``
     - ``doorway_pa_d16``
   * - ID register
     - 0xD0A5010C
     - 0xD0A50110
   * - IDCODE
     - 0x2D0A0001
     - 0x2D0A4001
   * - SRAM macros
     - 11
     - 13
   * - BIST status register
     - 17 bits
     - 19 bits
   * - Record length, bus transfers
     - 28
     - 36

The IDCODE part number is 0xD0A0 plus D - 12, so the TAP of each build
reports its own.

12.2 Size
---------

Synthesis of the derivative gave the figures below, with those of the
12-direction chip from the same flow. Logic cells exclude pads, macros,
tie cells and the buffers that ABC leaves, which the floorplan removes.

.. list-table:: Synthesis at D = 16 and D = 12
   :header-rows: 1

   * - D
     - Logic cells
     - Flip-flops
     - Cell area (um2)
     - Macros
   * - 16
     - 59,636
     - 9,567
     - 1,171,945
     - 13
   * - 12
     - 49,344
     - 8,290
     - 993,758
     - 11

The derivative has 1.21 times the logic cells of the 12-direction chip,
and its cell area is 0.8% above the 1.163 mm2 estimated from the first
synthesis. The count is above the planned 31,000 cells, by 92%. No
function was cut to reach a size.

12.3 Die and core
-----------------

The south edge is that of ``doorway_pa``, so the die and core keep their
widths (section 9.1). The core height follows the same formula, rounded
down to whole rows::

    A_cells      = 1,171,945 um2
    A_macros     = 9 x 93,181 + 28,127 + 3 x 79,720     = 1,105,912 um2
    core height  = (1.25 x 1,171,945 + 1,105,912) / 0.53 / 2828.64
                 = 1714.84 um, rounded down to 453 rows = 1712.34 um
    die height   = 1712.34 + 2 x 347.76                  = 2407.86 um
    die area     = 3523.00 x 2407.86                      = 8,482,891 um2

The outline limit for the derivative is a die area of 8,560,000 um2, which
holds a core of up to 1731.24 um.

From release 1.3 the core is held at these 453 rows (section 9.1), where
the estimate with the boundary-scan cells gives 1716.12 um.

12.4 Macros
-----------

The nine banks stand in three full rows of three, with the same gaps and
side margins as the 12-direction chip. The placement is given in the
table below.

.. list-table:: Macro placement at D = 16
   :header-rows: 1

   * - Macros
     - Lower-left corner (um)
     - Orientation
   * - ``proj_bank[0]``, ``proj_bank[1]``, ``proj_bank[2]``
     - (392.16, 1939.14), (1368.96, 1939.14), (2345.76, 1939.14)
     - R0
   * - ``proj_bank[3]``, ``proj_bank[4]``, ``proj_bank[5]``
     - (392.16, 1625.40), (1368.96, 1625.40), (2345.76, 1625.40)
     - MX
   * - ``proj_bank[6]``, ``area_bank``, ``proj_bank[7]``
     - (392.16, 1493.10), (1368.96, 1493.10), (2345.76, 1493.10)
     - R0
   * - ``line_runs_a``, ``eq_table``, ``line_runs_b``
     - (1206.24, 427.14), (1642.56, 427.14), (1899.36, 427.14)
     - MX
   * - ``hist_store``
     - (2759.04, 427.14)
     - MX

The first two rows face each other across the lane channel (191.2 um),
and the third row faces south onto the accumulator control and the
projection unit. As at D = 12, each lane has a band of 784.48 x 75.6 um in
front of its own bank's pins, sized from the largest lane at half
density, and the lanes are not fenced. Global placement leaves most of
the cells of the second and third rows' lanes south of the third row,
because each lane has about as many connections to the control and the
projection unit as to its bank. The global placer diverges with the bands
as placement regions (GPL-0305), and lanes mapped into their bands after
global placement lost the arrangement that it had given them, so their
register paths into the banks became the longest (run r26, section 3).

12.5 Pads
---------

The pad order of every edge is that of ``doorway_pa``. The east and west
edges are 276 um longer, and their pads are spread evenly along them. The
bond-pad positions are given in ``doc/pinout_d16.rst``.

12.6 Test
---------

Scan and BIST work as in section 6. The ten chains hold 950 or 951 scan
flops each (9,505 in all), with one lockup latch where each chain passes
from ``pix_clk`` to ``clk``. The BIST runs the 13 macros in parallel in
the same sweep as at D = 12, 10,280 cycles from BIST_RUN to done in the
testbench. The BIST status register holds 19 bits, with the macro
indices of ``doc/test.rst``. The boundary-scan register has the same 40
cells in the same order as at D = 12.

12.7 Power
----------

The grid, the ring and the six VDD and six VSS pads are those of
``doorway_pa``. The dense-scene frame of the derivative's workload holds
827 particles: a record takes 72 cycles on the results bus against 56 at
D = 12, so the columns are spread to 2.5 pixels to keep the labels from
running short. The drop of the BIST run at 1.25 times its power is judged
by the project's script on the first database with its clock tree
(``make ir-bist-tree``) and on the final database (``make ir-bist``). On
the former, run r26 gave 1.02% on VDD and 1.27% on VSS at 175 mW. Before
the tree, every register's clock pin sees the slew of one unbuffered net,
which makes the registers' power read 20 times too high.
