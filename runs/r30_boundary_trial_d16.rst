.. ==========================================================================
.. r30_boundary_trial_d16.rst : boundary-scan trial of doorway_pa_d16, flow
.. ==========================================================================

=============================================
r30 Boundary-scan trial of the 16-direction chip
=============================================

r30 is the first run of ``doorway_pa_d16`` with the boundary-scan
register. ``make signoff DIRECTIONS=16 NUM_CORES=4`` started at 23:02 in
a clean checkout of 55b1ad1 into an empty build folder, beside r29, and
its checkout was moved to 70368a7 at 23:27 as r29's was (section 1 of
``r29_boundary_trial.rst``). It reached the first ECO round's route by
02:30 and was stopped there with the session, so it has no sign-off
verdict. The figures below are from its own stages.

1 Loops
=======

The loops at the slow corner read as below (``make loop-report-place``
and ``make loop-report-flow``), against r26, whose databases equal
release 1.2's.

.. list-table:: Loop slack of the derivative in ns
   :header-rows: 1

   * - Database
     - ``g_bank[0..7]``
     - area bank
     - ``eq_table``
   * - r30 placement
     - 0.956, 1.311, 1.114, -2.028, 0.938, 0.037, 1.148, 0.620
     - 0.634
     - 1.969
   * - r26 placement
     - 0.955, 1.281, 1.327, -0.645, 0.867, 0.324, 0.909, 0.863
     - 0.447
     - 1.085
   * - r30 flow, before the ECO
     - 1.227, 1.353, 1.326, -0.379, 0.930, -0.153, 1.309, 1.030
     - 0.793
     - 2.353
   * - r26 flow, before the ECO
     - 1.258, 1.407, 1.500, -0.127, 0.163, -0.028, 1.232, 1.090
     - 0.832
     - 1.446

The middle row's ``g_bank[3]`` and ``g_bank[5]`` start further behind than
in r26. The first ECO round read the worst func setup at -0.63 ns before it
(``g_bank[3]``'s ``A_DIN[32]``) and -0.25 ns after sizing, on estimated
parasitics. Release 1.2 needed both rounds to take ``g_bank[3]`` from
-0.127 ns to 0.169 ns, so the derivative is likely to miss this loop at
sign-off unless the middle row's lanes are placed nearer their pins (the
open design-review row D1).

2 Outline
=========

The derivative's core grew by one row: the die is 3523.00 x 2411.64 um
(8,496,208 um2), against 2407.86 um in release 1.2, because its floorplan
sizes the core from the synthesized cell area, which the boundary cells
raised. It stays under the goal of 8,560,000 um2, and utilization on the
flow's database is 53.21%. The 12-direction chip's core is held to its
released rows and kept its outline (r29).

3 Not run
=========

The second ECO round, the views, sign-off and the own checks did not run.
