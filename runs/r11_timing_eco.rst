.. ==========================================================================
.. r11_timing_eco.rst : timing ECO on the routed r10 database
.. ==========================================================================

=====================================
r11 Timing ECO on the routed database
=====================================

The flow's repair at global routing saw -0.075 ns where sign-off reads
-2.31 ns (run r10), so the last repair has to be made on extracted
parasitics. ``make eco`` does this as a stage of its own on the routed
r10 database (``flow/eco_timing.tcl`` and ``flow/eco_route.tcl``, 8
threads, 38 minutes to the finished GDS). The run used the scripts of
ad9de46, which differ from those run only in comments and in a
fast-corner branch that this slow-corner round does not take. Its result was judged with
``signoff run signoff/doorway_pa.toml -D variant=eco --only
slack,electrical,clocks,routing,antenna,placement`` (a partial run, so no
sign-off). DRC, LVS and the own checks were not run on it, and
``make signoff`` still signs off the flow's database.

1 Trials
========

Two trials came first, each from the r10 database and each judged by the
same partial sign-off.

The first rerouted only the changed nets. The router stopped on wires of
untouched nets that it had drawn itself::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(438.24, 1636.74)
      end=(438.35, 1636.87), layer Metal2 on net u_core.u_accumulator.g_bank\[0\].u_bank.macro_dout\[2\]

These are the off-track accesses to macro and pad pins. With those nets
rerouted as well, the first iteration reported about 460,000 violations
against 24,772 for a full route, and the run was stopped. Every signal
net is now routed again from its guides, which took 25 to 30 minutes and
ended clean. This trial also ran ``repair_design``, which buffered new
nets with no wire estimate (EST-0027). One of its size-1 buffers ended on
468 fF of the core reset tree at 2.9 ns slew, and recovery fell to
-1.23 ns on 745 endpoints.

The second trial ran timing repair with sizing and pin swaps only, since
rebuffering stopped on a net with detailed wires (RSZ-0074) and buffer
removal crashed (signal 11 in ``estimateSlewsAfterBufferRemoval``). It
then repaired hold in the ``capture`` mode at the slow corner. The
``res_ready`` hold misses fell to -0.16 ns, but 216 delay cells put 214
``u_output.record`` registers over setup in ``func``, which a session with
the capture constraints cannot see. That round is therefore not run.

2 Result
========

``make eco`` repairs setup (370 cells upsized, 105 pin swaps) and hold
(4 delay cells) in ``func`` at the slow corner, then routes every signal
net again with three rounds of antenna repair. The table compares the
partial sign-off of r11 with the whole sign-off of r10.

.. list-table:: r10 against r11
   :header-rows: 1

   * - Item
     - r10 (flow)
     - Trial 1
     - Trial 2
     - r11 (``make eco``)
   * - setup, func and bist, slow
     - -2.307 ns, 197 endpoints, TNS -118.4
     - -1.605 ns, 57, TNS -40.2
     - -1.636 ns, 305, TNS -151.1
     - -1.810 ns, 80, TNS -46.0
   * - hold, func and bist
     - -0.638 ns slow, -0.058 fast
     - met
     - met
     - -0.040 ns slow (6 endpoints), met at fast
   * - hold, shift and capture, slow
     - -0.806 ns, 190 endpoints
     - -0.765 ns, 130 endpoints
     - -0.164 ns, 1 endpoint
     - -0.794 ns, 167 endpoints
   * - recovery, slow
     - -0.689 ns, 2 endpoints
     - -1.225 ns, 745 endpoints
     - -0.361 ns, 2 endpoints
     - met
   * - slew, slow
     - 21 pins, worst 3.135 ns
     - 21 pins, worst 3.296 ns
     - not read
     - 15 pins, worst 3.466 ns
   * - routing and antennas
     - clean (top layer: tool row)
     - not run
     - not run
     - clean (top layer: tool row)

Of the 80 setup misses in r11, 77 are bank write data (TNS -45.8 ns), all
on the late gated lane branches that the r10 record describes. Sizing cannot
reach them, so the next step is the tree: those branches must come back
to the register mean. The recovery row in ``signoff/pending`` stays,
because it holds for the flow's database, and the partial run on r11
reports it as a row with nothing under it. The ``res_ready`` hold needs a
repair that also sees ``func`` setup.
