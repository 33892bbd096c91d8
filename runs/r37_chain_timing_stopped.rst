.. ==========================================================================
.. r37_chain_timing_stopped.rst : release runs r37 to r40, stopped or failed
.. ==========================================================================

=============================================
r37 to r40, stopped or failed before routing
=============================================

r37 (``make signoff NUM_CORES=8``) and r38 (``make signoff DIRECTIONS=16
NUM_CORES=7``) were started at 00:36 as release runs of 5ab1d23, clean
clones into empty build folders. 5ab1d23 changes the constraints alone:
the JTAG pins are timed for a 20 MHz board chain beside the tester, and
``extest`` holds the ``clk`` and ``pix_clk`` trees at 0 after the taps of
their observe cells instead of at the ports. Both runs passed the
constraint check of all five modes on the floorplan netlist
(``2_check_extest.log``: "extest.sdc passes"). They were stopped at 00:56,
r37 in global routing and r38 in hold repair, after the reading below.

1 The miss
==========

The ``extest`` hold repair at the slow corner ended with a setup slack of
-0.07 ns. An OpenROAD session of its own on r37's ``4_cts.odb``, with the
``extest`` constraints, the slow libraries and placement parasitics, showed
the new observe path of ``clk`` (cell 0)::

    22.50   47.50 v input external delay
     1.49   48.99 v u_pad_clk/p2c (sg13g2_IOPadIn)       0.28 pF
     1.47   50.46 ^ _158794_/Y (sg13g2_a22oi_1)          0.07 pF
     0.24   50.71 v _158796__9833/Y (sg13g2_inv_1)
     1.11   51.82 ^ _158797_/Y (sg13g2_a22oi_1)          0.10 pF
     0.29   52.11 v _158799__9835/Y (sg13g2_inv_1)
            52.11   data arrival time
            52.04   data required time
            -0.07   slack (VIOLATED)

The boundary register stood 175 um from the pad, but the two
``a22oi_1`` gates of its capture and shift multiplexer, which synthesis
had merged into generated names, stood near (2302, 937) and (1851, 941) um,
about 700 um away. The placer had followed the TAP's enable nets and the
cell's serial output, which runs to the TAP as ``boundary_tdo``. The same
structure kept the ``scan_en`` cell at 0.165 ns in r34.

The JTAG chain paths had room in the same session: ``tdo`` 4.70 ns
against its 15 ns from the falling edge (10.05 ns from the ``tck`` pin to
the ``tdo`` pin), ``tdi`` 4.50 ns and ``tms`` 3.99 ns against 8 ns of
setup.

2 The fix
=========

de62c3e holds every gate that feeds nothing but one cell's registers
beside its pad with them (``flow/boundary_place.tcl``): four gates for an
input cell, five for an output cell and ten for ``spi_miso``, 264 cells
and gates in all. The release run r39 of de62c3e read, at the same stage
and in the same session:

.. list-table:: Extest setup at the slow corner after hold repair, placement parasitics
   :header-rows: 1

   * - Run
     - Worst endpoint
     - Slack (ns)
   * - r37 (5ab1d23)
     - ``u_bsr_clk.serial_out``
     - -0.07
   * - r39 (de62c3e)
     - ``u_bsr_clk.serial_out``
     - 2.47

In r39 ``tdo`` has 4.64 ns, ``tdi`` 4.29 ns and ``tms`` 3.29 ns in the
same session. Neither r37 nor r38 reached routing, and r38's tree was not
read.

3 r40 and the row end
=====================

r40, the derivative's release run of de62c3e (``make signoff
DIRECTIONS=16 NUM_CORES=7``), failed in detailed placement eight minutes
in::

    [WARNING DPL-0004] Placed in rows check failed (1).
     u_bsr_irq.serial_out$_DFFE_PP_
    [ERROR DPL-0033] detailed placement checks failed.

The held register had been placed at the east end of its row, and the
placement repair had upsized it to ``sg13g2_dfrbpq_2``, whose right edge
stood at 3176.16 um against the row's 3175.68 um. fc0432b gives every held
cell its own width of free sites beside it. r39 was stopped in detailed
routing at 01:41, since a release needs both chips at one commit, and the
release runs r41 and r42 of fc0432b followed.
