.. ==========================================================================
.. runs.rst : table of flow runs
.. ==========================================================================

===============
doorway-pa Runs
===============

Each row is one run of the flow, named by the commit whose RTL and scripts
it used. Slack is in the func mode at the slow corner and hold at the fast
corner. Up to r04 it was taken with ideal clocks and placement parasitics,
and from r05 on it is sign-off's, on extracted parasitics, unless the row
says otherwise. Area is standard-cell area without fill.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - r01 synthesis, DIRECTIONS 16
     - 4524d6b
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.80 (no ABC buffers)
     - r01_first_synthesis.rst
   * - r01 synthesis, DIRECTIONS 12
     - 4524d6b
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.69 (no ABC buffers)
     - r01_first_synthesis.rst
   * - r02 placement, DIRECTIONS 12
     - c2539e7
     - placement repair
     - -6.53 before, -2.47 after repair
     - -2453 before, -1254 after
     - not run
     - not run
     - not run
     - 0.83 at the floorplan
     - r02_placement_timing.rst
   * - r02 rerun, new labeler
     - cba4f5f
     - placement repair
     - -8.41 before, -2.50 after repair
     - -2357 before, -313 after
     - not run
     - not run
     - not run
     - 0.83 at the floorplan
     - r02_placement_timing.rst
   * - r03 placement, timing fixes
     - 197337f
     - placement repair
     - -6.94 before, -0.27 after repair
     - -0.42 after
     - 233 hold buffers, ideal clocks
     - not run
     - not run
     - 1.15 at the floorplan
     - r03_placement_timing.rst
   * - r04 label pool trial
     - 197337f with a new label_pool.sv
     - placement repair
     - -0.44 after repair
     - -0.68 after
     - ideal clocks
     - not run
     - not run
     - not measured
     - r04_label_pool_trial.rst
   * - r05 first full pass
     - bfe890d (sign-off at 9184b67)
     - GDS, whole sign-off
     - -1.94 (288 endpoints)
     - -123.8
     - -0.07 fast func (29 endpoints); -1.47 shift and capture
     - 0
     - 0 counted (928 Pad.fR noted), density failed
     - 1.16
     - r05_first_full_pass.rst
   * - r07 and r08 trials
     - 44559f8, bf86a71
     - hold repair after the tree
     - -3.74, placement parasitics
     - not taken
     - +0.05 on placement parasitics
     - not run
     - not run
     - not measured
     - r06_tree_hold_trials.rst
   * - r09 routed at the freeze RTL
     - e8a82bc (placement of r07 at 00959af)
     - GDS, whole sign-off
     - -2.31 (197 endpoints)
     - -118.4
     - -0.06 fast func (7 endpoints); -0.81 slow shift and capture
     - 0
     - 0 counted (928 Pad.fR noted), density clean; see record
     - 1.17
     - r09_routed_sign_off.rst
   * - r10 clean rebuild
     - 6211484 (RTL of 00959af)
     - GDS, whole sign-off
     - -2.31 (197 endpoints)
     - -118.4
     - -0.06 fast func (7 endpoints); -0.81 slow shift and capture
     - 0
     - 0 counted (928 Pad.fR noted), density clean
     - 1.17
     - r10_clean_rebuild_sign_off.rst
   * - r11 timing ECO (make eco)
     - ad9de46 on the r10 database
     - ECO GDS, partial sign-off
     - -1.81 (80 endpoints)
     - -46.0
     - -0.04 slow func (6 endpoints); -0.79 slow shift and capture
     - 0
     - not run
     - 1.18
     - r11_timing_eco.rst
   * - r12 dense-scene workload
     - 574a084 on the r10 database
     - power and IR drop only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.17 (r10)
     - r12_dense_workload_power.rst
   * - r13 closure trials a and b
     - 9a7bb58, e34b58e on the r10 placement
     - global routing (not routed)
     - -1.07 and -0.90 at global routing, false misses on res_ready
     - not timed at sign-off
     - not signed off
     - not run
     - not run
     - not measured
     - r13_closure_trials.rst
   * - r14 release, first attempt
     - a6260ff, empty build folder
     - stopped in global routing (ODB-0373 in antenna repair)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - r15_release_1_0.rst
   * - r15 release 1.0, flow database
     - 9617aca, continued from r14's build folder
     - GDS, timing, clock and electrical sign-off
     - -0.256 (53 endpoints)
     - -4.90
     - -0.018 fast func (1); -1.23 slow capture (379)
     - 0
     - not run on this database
     - 1.18
     - r15_release_1_0.rst
   * - r15 release 1.0, ECO database of record
     - c87065b
     - ECO GDS, whole sign-off
     - -0.273 (41 endpoints)
     - -2.55
     - -0.019 fast func (1); -0.343 slow shift and capture (14)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.18
     - r15_release_1_0.rst
   * - r16 clean rebuild of release 1.0
     - 31d300b (design inputs of c87065b), empty build folder
     - ECO GDS, whole sign-off, own checks
     - -0.273 (41 endpoints)
     - -2.55
     - -0.019 fast func (1); -0.343 slow shift and capture (14)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.18
     - r16_clean_rebuild.rst
   * - r17 ECO trial with test-mode analysis
     - 9be5b01 on a copy of the base database
     - ECO GDS, whole sign-off
     - -0.363 (46 endpoints)
     - -5.66
     - -0.015 fast func (2); -0.052 slow shift and capture (1)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.18
     - r17_eco_trial.rst
   * - r18 ECO of 5592f54 on a copy of the base database
     - 5592f54 on a copy of r16's base database
     - ECO GDS, whole sign-off, own checks
     - -0.149 (37 endpoints)
     - -2.21
     - met (0.056 fast func; 0.024 fast shift and capture)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.18
     - r19_release_1_0.rst
   * - r19 release 1.0
     - 5592f54, checkout moved to 26b3b95 before sign-off; empty build folder
     - ECO GDS, whole sign-off, own checks
     - -0.149 (37 endpoints)
     - -2.21
     - met (0.056 fast func; 0.024 fast shift and capture)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.18
     - r19_release_1_0.rst
   * - r20 lane trial
     - 727a4a9 (first lane RTL, not on main), empty build folder
     - ECO GDS, whole sign-off, own checks
     - -0.154 (16 endpoints)
     - -0.75
     - 0.029 fast
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.25
     - r20_lane_trial.rst
   * - r21 release 1.1
     - 42f2203, empty build folder
     - ECO GDS, whole sign-off, own checks
     - -0.256 (3 endpoints)
     - -0.34
     - -0.003 fast (1 endpoint)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.24
     - r21_release_1_1.rst
   * - r22 release trial
     - ac705b5 (build inputs of 2175e56), empty build folder
     - ECO GDS, whole sign-off, own checks
     - -0.066 (1 endpoint)
     - -0.07
     - -0.011 fast (1 endpoint)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.24
     - r22_release_trial.rst
   * - r23 release 1.1
     - 2175e56, empty build folder
     - ECO GDS, whole sign-off, own checks
     - -0.066 (1 endpoint)
     - -0.07
     - -0.011 fast (1 endpoint)
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.24
     - r23_release_1_1.rst
   * - r24 ECO trial
     - 6d67ad6 (build inputs of 1b69811); r23's flow stages, ECO onwards run again
     - ECO GDS, whole sign-off, own checks
     - 0.249
     - 0
     - 0.093 fast
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.24
     - r24_eco_trial.rst
   * - r25 release 1.1
     - 1b69811, empty build folder
     - ECO GDS, whole sign-off, own checks
     - 0.249
     - 0
     - 0.093 fast
     - 0
     - 0 counted (928 Pad.fR noted); extra rules not run
     - 1.24
     - r25_release_1_1.rst
   * - r26 trial, doorway_pa_d16
     - 84aca1f, empty build folder
     - ECO GDS, whole sign-off, own checks
     - -0.201
     - -0.201
     - 0.092 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.48
     - r26_derivative_trial.rst
   * - r27 ECO trial, doorway_pa_d16
     - ffc384d; r26's flow stages and first ECO round, second round onwards run again
     - ECO GDS, whole sign-off, own checks
     - 0.232
     - 0
     - 0.092 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.49
     - r27_eco_trial_d16.rst
   * - r28 release 1.2, doorway_pa_d16
     - ffc384d, empty build folder
     - ECO GDS, whole sign-off, own checks
     - 0.232
     - 0
     - 0.092 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.49
     - r28_release_1_2.rst
   * - r29 boundary-scan trial
     - 55b1ad1, 70368a7 from the tree stage (tests only)
     - ECO GDS, whole sign-off, own checks
     - -0.413 (extest -2.017)
     - -0.596
     - 0.099 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.27
     - r29_boundary_trial.rst
   * - r30 boundary-scan trial, doorway_pa_d16
     - 55b1ad1, 70368a7 from the tree stage (tests only)
     - first ECO round's route, stopped
     - -0.63 in the ECO's own session before its first round
     - not read
     - not read
     - 0
     - not run
     - 1.48
     - r30_boundary_trial_d16.rst
   * - r31 boundary-scan trial
     - ea4a55c; ECO script of 29f2f35, then 1314fc1, from the second
       round
     - whole sign-off, stopped in DRC, LVS and mutants
     - -0.0003
     - -0.0003
     - 0.098 fast
     - 0
     - not finished
     - 1.27
     - r31_boundary_trial.rst
   * - r32 boundary-scan trial, doorway_pa_d16
     - e39d540; ECO script of 1314fc1 from the second round
     - ECO GDS, whole sign-off, own checks
     - 0.251
     - 0
     - 0.089 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.50
     - r32_boundary_trial_d16.rst
   * - r33 ECO trial
     - r31's flow and first round; 500c422 second round onward
     - ECO GDS, whole sign-off, own checks
     - 0.176
     - 0
     - 0.098 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.27
     - r33_eco_trial.rst
   * - r34 release run of release 1.3, doorway_pa
     - 7228d0f
     - ECO GDS, whole sign-off, own checks
     - -0.018
     - -0.087
     - 0.098 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.26
     - r34_release_1_3.rst
   * - r35 release run of release 1.3, doorway_pa_d16
     - 7228d0f
     - ECO GDS, whole sign-off, own checks
     - 0.228
     - 0
     - 0.042 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.50
     - r35_release_1_3_d16.rst
   * - r36 ECO trial, doorway_pa
     - r34's flow stages; ab300df ECO onward
     - ECO GDS, whole sign-off, own checks
     - 0.275
     - 0
     - 0.098 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.26
     - r36_eco_trial.rst
   * - r37 release run of 5ab1d23, doorway_pa, stopped
     - 5ab1d23
     - global routing, stopped
     - not read (extest -0.07 after the tree, placement parasitics)
     - not read
     - not read
     - not reached
     - not reached
     - not read
     - r37_chain_timing_stopped.rst
   * - r38 release run of 5ab1d23, doorway_pa_d16, stopped
     - 5ab1d23
     - hold repair, stopped
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - not read
     - r37_chain_timing_stopped.rst
   * - r39 release run of de62c3e, doorway_pa, stopped
     - de62c3e
     - detailed routing, stopped
     - not read (extest 2.47 after the tree, placement parasitics)
     - not read
     - not read
     - not read
     - not reached
     - not read
     - r37_chain_timing_stopped.rst
   * - r40 release run of de62c3e, doorway_pa_d16, failed
     - de62c3e
     - detailed placement, failed (DPL-0033)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - r37_chain_timing_stopped.rst
   * - r41 run of fc0432b, doorway_pa, sign-off stopped
     - fc0432b
     - ECO GDS; sign-off stopped before DRC and LVS; own checks
     - 0.278
     - 0
     - 0.082 fast
     - 0
     - not run
     - not read
     - r41_chain_timing.rst
   * - r42 run of fc0432b, doorway_pa_d16, sign-off stopped
     - fc0432b
     - ECO GDS; sign-off stopped before routing, DRC and LVS; own checks
     - 0.104
     - 0
     - 0.091 fast
     - not read
     - not run
     - not read
     - r41_chain_timing.rst
   * - r43 release run of release 1.4, doorway_pa
     - 50f0f70
     - ECO GDS, whole sign-off, own checks
     - 0.278
     - 0
     - 0.082 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.26
     - r43_release_1_4.rst
   * - r44 release run of release 1.4, doorway_pa_d16; own checks fail on clk skew and utilization
     - 50f0f70
     - ECO GDS, whole sign-off, own checks
     - 0.088
     - 0
     - 0.061 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.51
     - r43_release_1_4.rst
   * - r45 run of 9985d19, doorway_pa, from the clock tree on r43's placement
     - 9985d19
     - ECO GDS, whole sign-off, own checks
     - 0.246
     - 0
     - 0.033 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.27
     - r45_gated_leaves.rst
   * - r46 run of 9985d19, doorway_pa_d16, from the clock tree on r44's placement; setup fails on one endpoint
     - 9985d19
     - ECO GDS, whole sign-off, own checks
     - -0.100
     - -0.100
     - 0.029 fast
     - 0
     - not recorded (running at the records)
     - not read
     - r45_gated_leaves.rst
   * - r48 release run of release 1.5, doorway_pa
     - b83c07c
     - ECO GDS, whole sign-off, own checks
     - 0.246
     - 0
     - 0.033 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.27
     - r48_release_1_5.rst
   * - r49 release run of release 1.5, doorway_pa_d16
     - b83c07c
     - ECO GDS, whole sign-off, own checks
     - 0.302
     - 0
     - 0.028 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.51
     - r48_release_1_5.rst
   * - r50 antenna diodes and ring spacing, doorway_pa, then a0d5003's ECO stage
     - 7aafc86, a0d5003
     - ECO GDS, whole sign-off, own checks
     - 0.340
     - 0
     - 0.074 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.28
     - r50_antenna_diodes.rst
   * - r51 antenna diodes and ring spacing, doorway_pa_d16
     - 7aafc86
     - ECO GDS, sign-off in two parts, own checks
     - 0.305
     - 0
     - 0.081 fast
     - 0
     - 0 (928 Pad.fR noted); extra rules not run
     - 1.52
     - r50_antenna_diodes.rst
