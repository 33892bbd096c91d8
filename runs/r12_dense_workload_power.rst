.. ==========================================================================
.. r12_dense_workload_power.rst : power and IR drop of the dense scene
.. ==========================================================================

==============================================
r12 Power and IR drop of the dense-scene frame
==============================================

The ``workload`` run now streams one dense-scene frame at the full camera
rate (commit 574a084, verification plan section 2.2), and the ``[power]``
table of ``signoff/doorway_pa.toml`` limits the activity to that frame. The
power and IR drop of the routed r10 database were judged again with it::

    signoff run signoff/doorway_pa.toml --only power,ir --out build/power -j 4

The run took 536 s, of which power (with the workload simulated on the
final netlist) was 324 s. The workload run passed on the netlist, and
sign-off reported::

    note: activity is counted from 23132 to 518053 ns of the run's 1.51364e+06
    100.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
    0.54092 % (at most 1.6), 6.49 mV at clkbuf_7_19_0_core_clk_regs (1841.52, 930.269)
    0.6285 % (at most 1.6), 7.54 mV at clkbuf_4_2_0_core_clk_regs (1774.32, 941.727)

The old workload (81 particles in 1,024 x 40 pixels) was judged over its
whole run, in which the histogram read-out over SPI is the larger part.
The figures of both are compared below.

.. list-table:: Power and IR drop, r10 database
   :header-rows: 1

   * - Figure
     - r10, old workload, whole run
     - r12, dense-scene frame
   * - Window (us)
     - 1,119
     - 495
   * - Power (mW)
     - 72.85
     - 100.79
   * - Switching, of it (mW)
     - 19.07
     - 33.85
   * - Macros, of it (mW)
     - 0.04
     - 4.91
   * - Pads, of it (mW)
     - 10.01
     - 25.54
   * - IR drop, VDD
     - 0.54%
     - 0.63%
   * - IR drop, VSS
     - 0.47%
     - 0.54%

The drop stays under the 1.6% that the specification allows at the
simulated power. The BIST run of r10 (115.27 mW, and VDD 1.36% at 1.25
times that power) remains the worse of the two workloads. Only the power and ir items were run. The database is that
of r10, so the timing, DRC and LVS results of r10 stand unchanged.
