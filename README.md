# doorway-pa

doorway-pa is a Feret-diameter particle analyzer chip in IHP SG13G2 with a
115 MHz core clock. It takes 10-bit pixels from a line camera on a 50 MHz
double-data-rate bus, thresholds each line into runs with quarter-pixel
ends, labels connected runs as particles, keeps each particle's extreme
projections onto `DIRECTIONS` directions, and derives maximum Feret
diameter, width and sphericity at closure. These are binned with the area
into four 128-bin histograms read over SPI, and every particle record
leaves on a 16-bit results bus. Production test has full scan in ten
chains, a March C- BIST over all SRAM macros and an IEEE 1149.1 TAP, which
from release 1.3 also serves a 40-cell boundary-scan register. The
chip is one flat level, `doorway_pa`, with its pad ring, built at
`DIRECTIONS` = 12 (11 SRAM macros). The same sources build the 16-direction
derivative `doorway_pa_d16` with 13 SRAM macros (release 1.2 below).

![Routed layout](runs/layout_final.png)

The picture is the database of record of run r45 (9985d19, after the
timing ECO): seven 256x64 banks in the north, the labeler's macros
south-centre and the histogram store south-east, registers coloured by
unit, inside the pad ring.

Neither chip is signed off, since only SIGNOFF PASS is: sign-off's
top-layer item cannot judge a level whose ports are bond pads, and stays
open under its 'tool:' row. Release 1.4 (50f0f70, run r43) is the
12-direction chip of record, with SIGNOFF OPEN on that row alone, and
release 1.3 (7228d0f, run r35) the derivative's: the derivative's
release-1.4 run r44 failed two own checks (`clk` register skew and
utilization). 9985d19 regroups the leaves of the gated clock trees. Its
runs r45 and r46, from the clock tree on, give the 12-direction chip
SIGNOFF OPEN on the 'tool:' row alone with every own check passing, and
the derivative a `clk` skew of 0.598 ns and 53.90% utilization, but
SIGNOFF FAIL on one setup endpoint (-0.100 ns); neither is a release run.
The sections below give each release in turn; the last one, "After
release 1.4", is the present state.

## Release 1.1

Release 1.1 is commit 1b69811. **The design is not signed off**, because
sign-off's top-layer item cannot judge this level and stays open under
its 'tool:' row. The release run r25 (`runs/r25_release_1_1.rst`) built
the chip with `make signoff NUM_CORES=12` in one uninterrupted run from a
clean checkout of 1b69811 and an empty build folder, and gave SIGNOFF
OPEN with that row alone, which is the whole of the release commit's
open-item list, written from the trial r24 (`runs/r24_eco_trial.rst`)
of the same build inputs. Every other sign-off group passed, slack
among them (setup 0.249 ns and hold 0.093 ns at worst), and so did every
own check and both simulations of the final netlist. The release runs
before it, r21 at 42f2203 and r23 at 2175e56, had missed on one to three
timing endpoints each; the floorplan and the ECO's two rounds followed
from them. The extra rules of the kit's DRC deck are left out of the
release run, as a sign-off release of over 10,000 cells does; they last
ran in r10 and found no marker.

Every figure below is from r25 at 1b69811 unless the row names another
run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup (func, bist) | 115 MHz (8.695 ns) at the slow corner with 5% OCV and 0.25 ns uncertainty | WNS 0.249 ns (labeler `member_label_q[0]` to `u_pool.candidate_label[3]`); 3.07 ns at typical, 3.78 ns at fast | r25, 1b69811, sign-off | met |
| One-cycle macro loops, setup | met at the slow corner; 0.3 ns before the ECO | database of record: area bank 0.990 ns, `g_bank[0..5]` 1.325, 1.243, 1.316, 0.271, 0.422, 0.348 ns, `eq_table` 1.317 ns; flow database before the ECO: 0.986, 1.382, 1.270, 1.318, 0.072, 0.295, 0.235, 1.273 ns | r25, 1b69811, path reports | met; `g_bank[3]`, `[4]` and `[5]` below 0.3 ns before the ECO |
| Setup, shift and capture | 20 MHz test clock | 4.37 ns at slow | r25, 1b69811, sign-off | met |
| Hold, func and bist | 0.05 ns uncertainty at every corner | 0.250 ns slow, 0.172 ns typical, 0.093 ns fast | r25, 1b69811, sign-off | met |
| Hold, shift and capture | 0.05 ns uncertainty at every corner | 0.250 ns slow, 0.172 ns typical, 0.093 ns fast | r25, 1b69811, sign-off | met |
| Reset recovery and removal | closed | recovery 0.599 ns, removal 0.218 ns at worst | r25, 1b69811, sign-off | met |
| Port registers near the mean arrival | 3% of the period (0.6 ns at `pix_clk`, 1.5 ns in capture) | pass at every corner and mode (`pix_clk` 0.28 ns at slow) | r25, 1b69811, sign-off | met |
| Clock slew | 150 ps | 138.3 ps | r25, 1b69811, sign-off | met |
| Slew, capacitance | Liberty's limits; 10 pF board load, 9.5 pF on the SPI and JTAG pins | no pin over at any corner | r25, 1b69811, sign-off | met |
| Crossings, constraints, exceptions | every crossing bounded and listed | 17 of 17 crossing items, 33 of 33 constrained, 3 of 3 exceptions, 44 of 44 SDC items pass | r25, 1b69811, sign-off | met |
| Signal layers | Metal1 to Metal5 | 64,193 routed signal nets, none with wires above Metal5 (`make wire-layers`); sign-off counts the 45 bond-pad port pins on TopMetal2 | r25, 1b69811, own check | met by own check; the sign-off item cannot judge a level whose ports are bond pads |
| Run rate, no merges | 57.5 M runs/s (2 cycles a run) | 2.000 cycles, 57.50 M runs/s | r25, 1b69811, bench | met |
| Run rate, every run merging | 23 M runs/s (5 cycles a run) | 2.964 cycles, 38.8 M runs/s | r25, 1b69811, bench | met |
| BIST length | under 50,000 cycles | 10,280 cycles (bench), 10,282 on the final netlist, where the clean models pass and a stuck cell in each of the 11 macros in turn is named by its index | r25, 1b69811, bench and own check | met |
| Bench, gate simulation | every run passes on RTL, synthesized and final netlists | 12 of 12 runs on RTL; gatesim 24 of 24; lane testbench 53,469 checks (`make lane-bench`, in CI) | r25, 1b69811, sign-off | met |
| Coverage | 90% of lines and branches | 99.54% of lines, 98.35% of branches | r25, 1b69811, sign-off | met |
| Mutants | at least 85%, and 70% in control logic | 26 of 30 (86.7%), 18 of 20 in control (90%); the survivors are in `doc/verification.rst`, and `saturating_adder.sv:40` is killed by the lane testbench | r25, 1b69811, sign-off | met |
| Equivalence, RTL match | final netlist equal to the synthesized one and to the RTL | 8,290 registers, 21 outputs and 2,532 macro inputs proved equal to the synthesized netlist; RTL match passes | r25, 1b69811, sign-off | met |
| Cells | about 31,000 (DIRECTIONS 12 to 18) | 47,682 cells at DIRECTIONS 12, buffers and ties aside | r25, 1b69811, sign-off | over the plan at every accepted DIRECTIONS |
| Utilization | 53% | 53.20%: 1,241,899 um2 of cells and 919,551 um2 of macros over 4,063,058 um2 of core | r25, 1b69811, own check | met |
| Die | at most 7,518,000 um2: the south edge sets the width, 53% the depth | 3523.00 x 2131.92 um, 7,510,754 um2; the core of 2828.64 x 1436.40 um is held to the rows that fit the outline | r25, 1b69811, sign-off | met |
| Scan | 10 chains, no chain more than 5 flops longer than the shortest, one lockup latch each | 10 chains of 822 to 823 flops, one lockup latch each, every `SCE` on `scan_en`; the final netlist's shift and capture simulation passes | r25, 1b69811, own checks | met |
| Static IR drop, workload | 1.6% at the dense-scene frame's power (2% at 1.25 times) | VDD 0.60%, VSS 0.53% at 100.8 mW (dense-scene frame, typical corner) | r25, 1b69811, sign-off | met |
| Static IR drop, BIST run | under 2% at 1.25 times its power | VDD 0.86%, VSS 1.14% at 144.2 mW (1.25 times the BIST run's 115.3 mW) | r25, 1b69811, own check | met |
| Clock tree | `clk` register skew at most 0.87 ns (a tenth of the period); macros ahead of the registers; fanout 8 | `clk` register skew 0.820 ns slow, 0.517 ns fast; SRAMs ahead of the `clk` register mean by 1.09 to 1.30 ns slow; every leaf within 8 sinks | r25, 1b69811, own check | met |
| DRC, LVS, antennas, density | clean | DRC: no marker in the main deck, wells or density (928 Pad.fR where bond pads meet I/O cells, inside black boxes, noted and not counted; extra rules not run); LVS: 0 opens, 0 shorts; antennas pass | r25, 1b69811, sign-off | met, extra rules not run |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 13 of 13 read back; each Liberty view has arcs from `clk` to `res_clk`, `res_valid`, `res_data[15:0]` and the checks of `res_ready` | r25, 1b69811, own check | met |

### Closed in this release

The one-cycle read-modify-write loops of the accumulator are closed in
the RTL. The area lane sums the source record and the run from registers
during the read access, so the write cycle holds a two-operand sum, and
both lanes' loop trees are kit cells that keep their depth through
synthesis, with the scan bypass select folded into the read data's first
cell (stage table and trial in `runs/r20_lane_trial.rst`). Against r19,
the area bank's loop went from -0.149 ns to 0.990 ns and `g_bank[4]`'s
from -0.054 ns to 0.422 ns at sign-off. Utilization is back on target:
the core ring is narrower and the core fills the frozen outline (r22).
The ECO repairs a second time on the extraction of its own route, to
0.3 ns of setup and 0.1 ns of hold, and routes only the nets that this
round changed. A register that gets a clock-pin buffer has that buffer's
delay added to its data pins' hold need. The Liberty views carry the
results bus, and the top-layer row states why the check cannot judge
this level.

### Open

Sign-off's top-layer item counts port pins with the nets, as its
documentation states, and at this level the 45 signal ports are the bond
pads on TopMetal2, so it cannot judge the signal layers. It stays in
`signoff/pending` as a 'tool:' row, and `make wire-layers` stands in.

`g_bank[3]`, `[4]` and `[5]`, in the middle bank row, have less than the
0.3 ns asked of the loops on the flow's database before the ECO (0.072,
0.295 and 0.235 ns), so the ECO, not the flow, gives them their margin
(0.271 ns or more at sign-off). The extra rules of the DRC deck were not
run on this database. The cell count stays above the planned 31,000 at
every accepted `DIRECTIONS`, and is neither padded nor cut.

## Release 1.2: the 16-direction chip doorway_pa_d16

`doorway_pa_d16` is the same design at `DIRECTIONS` = 16, the planned
direction count, with eight projection banks, the area bank and 13 SRAM
macros, on a die of 3523.00 x 2407.86 um (specification, section 12). It
has its own IDCODE (0x1D0A4001), sign-off configuration
(`signoff/doorway_pa_d16.toml`), build folder (`build/d16/`) and views,
all named `doorway_pa_d16`, and is built and signed off with
`make signoff DIRECTIONS=16`. The 12-direction chip stays the release of
record (release 1.1 above).

![Routed layout of doorway_pa_d16](runs/layout_final_d16.png)

The picture is the derivative's database of record (run r28, after the
timing ECO): eight 256x64 projection banks and the area bank in three
rows of three in the north, the labeler's macros south-centre and the
histogram store south-east, registers coloured by unit, inside the pad
ring.

Release 1.2 is commit ffc384d. **The derivative is not signed off**, for
the same reason as the 12-direction chip: sign-off's top-layer item
cannot judge a level whose signal ports are bond pads, and it stays open
under its 'tool:' row. The release run r28 (`runs/r28_release_1_2.rst`) built
the derivative with `make signoff DIRECTIONS=16 NUM_CORES=12` in one
uninterrupted run from a clean checkout of ffc384d and an empty build
folder, and gave SIGNOFF OPEN with that row alone, which is the whole of
the release commit's open-item list for the derivative, and which the
trial r27 of the same build inputs gave too (`runs/r27_eco_trial_d16.rst`;
its section 4 says when the list was written). Every other sign-off
group passed, slack among them (setup 0.232 ns and hold 0.092 ns at
worst), and so did every own check and both simulations of the final
netlist. The trial r26 at 84aca1f had missed setup by 0.201 ns at one
labeler endpoint, where a nor4_2 drove a 450 um wire; ffc384d lets the
derivative's second ECO round buffer such gates from 80 fF.

The 12-direction chip is unchanged by this release. Its synthesized
netlist equals release 1.1's once the `(* src *)` attributes are removed,
and its floorplan and placement databases equal r25's byte for byte
(`runs/r26_derivative_trial.rst`, section 1, and `runs/r28_release_1_2.rst`,
section 1). The one change to the ECO, the derivative's second-round
threshold, leaves the 12-direction chip's ECO command lines with the same
words; no script that its build runs changed in effect.

Every figure below is from r28 at ffc384d unless the row names another
run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup (func, bist) | 115 MHz (8.695 ns) at the slow corner with 5% OCV and 0.25 ns uncertainty | WNS 0.232 ns (labeler `state_q[3]` to `u_pool.candidate_label[1]`); 2.857 ns at typical, 3.619 ns at fast; `label_overflow_pulse`, -0.201 ns in r26, at 0.452 ns | r28, ffc384d, sign-off | met |
| One-cycle macro loops, setup | met at the slow corner; 0.3 ns before the ECO | database of record: `g_bank[0..7]` 1.226, 1.352, 1.424, 0.169, 0.258, 0.207, 1.269, 1.047 ns, area bank 0.726 ns, `eq_table` 1.457 ns; flow database before the ECO: 1.258, 1.407, 1.500, -0.127, 0.163, -0.028, 1.232, 1.090, 0.832, 1.446 ns; placement: 0.955, 1.281, 1.327, -0.645, 0.867, 0.324, 0.909, 0.863, 0.447, 1.085 ns | database of record read on r27's, which equals r28's byte for byte; placement and flow database read in r26, whose databases equal r28's; ffc384d, path reports | met at sign-off; `g_bank[3..5]` below 0.3 ns before the ECO |
| Setup, shift and capture | 20 MHz test clock | 4.700 ns at slow, 6.077 typical, 6.836 fast | r28, ffc384d, sign-off | met |
| Hold, func and bist | 0.05 ns uncertainty at every corner | 0.310 ns slow, 0.181 ns typical, 0.092 ns fast | r28, ffc384d, sign-off | met |
| Hold, shift and capture | 0.05 ns uncertainty at every corner | 0.307 ns slow, 0.181 ns typical, 0.092 ns fast | r28, ffc384d, sign-off | met |
| Reset recovery and removal | closed | recovery 0.442 ns, removal 0.134 ns at worst | r28, ffc384d, sign-off | met |
| Port registers near the mean arrival | 3% of the period (0.6 ns at `pix_clk`, 1.5 ns in capture) | pass at every corner and mode (`pix_clk` 0.504 ns at fast) | r28, ffc384d, sign-off | met |
| Clock slew | 150 ps | 120.6 ps | r28, ffc384d, sign-off | met |
| Slew, capacitance, crossings, constraints | as for `doorway_pa` | every electrical item (37 of 37), 17 of 17 crossing items, 33 of 33 constrained, 3 of 3 exceptions, 44 of 44 SDC items pass | r28, ffc384d, sign-off | met |
| Signal layers | Metal1 to Metal5 | 78,140 routed signal nets, none with wires above Metal5 (`make wire-layers DIRECTIONS=16`); sign-off counts the 45 bond-pad port pins on TopMetal2 | r28, ffc384d, own check | met by own check; the sign-off item cannot judge a level whose ports are bond pads |
| Run rates | 2 cycles a run; 5 with every run merging | 2.000 and 2.964 cycles | r28, ffc384d, bench | met |
| BIST length | under 50,000 cycles over 13 macros | 10,280 cycles (bench), 10,282 on the final netlist, where the clean models pass and a stuck cell in each of the 13 macros in turn is named by its index | r28, ffc384d, bench and own check | met |
| Bench, gate simulation | every run passes on RTL, synthesized and final netlists | 12 of 12 runs on RTL, gatesim 24 of 24; the bench runs take 68 s together against 40 s | r28, ffc384d, sign-off | met; run time over |
| Coverage, mutants | 90% of lines and branches; 85%, 70% in control | 99.43% of lines, 98.22% of branches; 26 of 30, 18 of 20 in control | r28, ffc384d, sign-off | met |
| Equivalence | final netlist equal to the synthesized one | 9,567 registers, 21 outputs and 3,096 macro inputs proved equal | r28, ffc384d, sign-off | met |
| Cells | about 31,000 (DIRECTIONS 12 to 18); about 55,800 estimated at 16 | 57,681 cells, buffers and ties aside; 59,636 logic cells after synthesis | r28, ffc384d, sign-off | over the plan, as at 12 |
| Utilization | 53% | 53.49%: 1,485,105 um2 of cells and 1,105,912 um2 of macros over 4,843,593 um2 of core | r28, ffc384d, own check | met |
| Die | at most 8,560,000 um2 | 3523.00 x 2407.86 um, 8,482,891 um2 | r28, ffc384d, sign-off | met |
| Scan | 10 chains within 5 flops, one lockup latch each | 10 chains of 950 to 951 flops, one lockup latch each; the final netlist's shift and capture simulation passes | r28, ffc384d, own checks | met |
| Static IR drop, workload | 1.6% | VDD 0.73%, VSS 0.66% at 118.9 mW | r28, ffc384d, sign-off | met |
| Static IR drop, BIST run | under 2% at 1.25 times its power | final database: VDD 1.02%, VSS 1.22% at 177.2 mW; first database with its tree: 1.02%, 1.27% at 175.4 mW | r28 (final), r26 (tree), ffc384d, own check | met |
| Clock tree | `clk` register skew at most 0.87 ns; macros ahead; fanout 8 | `clk` skew 0.586 ns slow, 0.402 ns fast; SRAMs ahead of the register mean by 1.14 to 1.42 ns slow; every leaf within 8 sinks | r28, ffc384d, own check | met |
| DRC, LVS, antennas | clean | DRC: no marker in the main deck, wells or density (928 Pad.fR where bond pads meet I/O cells, inside black boxes, noted and not counted; extra rules not run); LVS: 632,999 instances, 0 opens, 0 shorts; antennas pass | r28, ffc384d, sign-off | met, extra rules not run |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, named `doorway_pa_d16` | 13 of 13 read back | r28, ffc384d, own check | met |

### Open in the derivative

- The top-layer item, under its 'tool:' row; `make wire-layers
  DIRECTIONS=16` stands in.
- The 0.3 ns asked of the loops before the ECO is missed by `g_bank[3..5]`
  (design review D1): holding the lanes in regions failed in the placer
  (`runs/r26_derivative_trial.rst`, section 3).
- The bench runs take 68 s together in r28 (83 s in r27), over the 40 s
  that sign-off asks.

## Release 1.3: IEEE 1149.1 boundary scan

Release 1.3 adds a boundary-scan register, SAMPLE/PRELOAD (0101) and
EXTEST (0110) to both chips from the same sources, so that a board can
test its interconnect to the chip and the test house gets a BSDL
description. 0000 and every other unused code stay BYPASS. The
instruction is latched on the falling edge of `tck` in Update-IR and set
to IDCODE on the falling edge in Test-Logic-Reset, so a TMS reset ends
EXTEST without a further edge. IDCODE carries version 2 (0x2D0A0001 and
0x2D0A4001). Its manufacturer field is 0, which is no assigned JEDEC code,
and stays open until the customer's JEP106 code is entered. The 40 cells
run from `tdi` around the ring in pad order (`doc/test.rst`, section 5),
are placed at their pads, and are timed in a fifth sign-off mode,
`extest`. The BSDL files `doc/doorway_pa.bsd` and `doc/doorway_pa_d16.bsd`
are generated from the placed design (`make bsdl`), and a third simulation
of the final netlist (`make boundary-sim`) drives the chip from the BSDL
alone. `rst_n` and `test_mode` are the compliance-enable pins, and the chip
claims the standard only with pull-ups on `tms` and `tdi` and `rst_n` low
at power-up (`doc/integration.rst`).

Release 1.3 is commit 7228d0f. Its release runs, each a clean clone of
7228d0f into an empty build folder, untouched, ran side by side:

- **`doorway_pa_d16` is released at 7228d0f.** r35
  (`runs/r35_release_1_3_d16.rst`, `make signoff DIRECTIONS=16
  NUM_CORES=7`) gave SIGNOFF OPEN with the top-layer 'tool:' row alone, and
  every own check and all three final-netlist simulations (scan shift,
  BIST, boundary scan) passed on its database. It is not signed off, since
  only SIGNOFF PASS is.
- **`doorway_pa` is not released at 7228d0f.** r34
  (`runs/r34_release_1_3.rst`, `make signoff NUM_CORES=8`) gave SIGNOFF
  FAIL on setup alone: `res_ready` to nine results record registers missed
  by up to 0.018 ns, behind the ECO's two trunk delay cells, which only
  one endpoint's test-mode hold needed. Every own check passed. ab300df
  changes this chip's ECO only: one trunk cell, and the hold plan gives
  `sent_toggle` a delay on its own path. The trial r36
  (`runs/r36_eco_trial.rst`, r34's flow stages with ab300df's ECO) gave
  SIGNOFF OPEN with the top-layer row alone and `res_ready` 0.604 ns. No
  release run of ab300df has been made, so release 1.1 (1b69811) stays the
  12-direction chip of record.

Both runs read the lock group as not applicable, because their clones
lay outside the project's parent folder; run alone from a clone of
7228d0f beside the lock, it passed for both chips. The pinout, chain map
and BSDL of `doorway_pa_d16` are generated from r35's database, those of
`doorway_pa` from r36's.

The table gives each run's figures against the targets: r34 and r35 are
release runs of 7228d0f, r36 a trial of ab300df.

| Target | Specification | `doorway_pa` r34 (7228d0f) | `doorway_pa` r36 (trial, ab300df) | `doorway_pa_d16` r35 (7228d0f) | State |
|---|---|---|---|---|---|
| Setup, func and bist | met at the slow corner | **-0.018** ns slow (`res_ready` into `u_output.res_data_q[15]`), 3.133 typical, 3.814 fast | 0.275 / 3.133 / 3.815 ns | 0.228 ns slow (`g_bank[5]` loop), 3.099 typical, 3.797 fast | missed in r34; met in r36 and r35 |
| Setup, shift and capture | 20 MHz test clock | 4.215 / 5.799 / 6.660 ns | 4.251 / 5.818 / 6.671 ns | 4.491 / 5.955 / 6.759 ns | met |
| Setup, extest | 45% of the `tck` period at the pins | 0.165 / 0.864 / 1.289 ns | 0.194 / 0.883 / 1.303 ns | 0.505 / 0.994 / 1.321 ns | met |
| Hold, func and bist | 0.05 ns uncertainty | 0.308 / 0.185 / 0.099 ns | 0.322 / 0.190 / 0.101 ns | 0.204 / 0.160 / 0.094 ns | met |
| Hold, shift and capture | 0.05 ns uncertainty | 0.269 / 0.183 / 0.098 ns | 0.322 / 0.190 / 0.098 ns | 0.095 / 0.065 / 0.042 ns | met |
| Hold, extest | 0.05 ns uncertainty | 0.329 / 0.189 / 0.107 ns | 0.332 / 0.191 / 0.104 ns | 0.341 / 0.196 / 0.109 ns | met |
| Recovery, removal | closed | 0.861 and 0.377 ns | 0.792 and 0.375 ns | 0.847 and 0.135 ns | met |
| Loops after the ECO (`make loop-report`) | met at the slow corner; 0.3 ns before the ECO | `g_bank[0..5]` 1.382, 1.107, 1.164, 0.563, 0.643, 0.310, area 0.658, `eq_table` 1.560; before the ECO `g_bank[5]` 0.289 | 1.377, 1.104, 1.168, 0.270, 0.736, 0.293, area 0.706, `eq_table` 1.498 | `g_bank[0..7]` 1.100, 1.243, 1.199, 0.187, 0.999, 0.134, 1.201, 1.006, area 0.614, `eq_table` 2.538; before the ECO `g_bank[3]` -0.058, `[5]` -0.190 | met; the aim before the ECO missed by `g_bank[5]` (12) and `g_bank[3]`, `[5]` (16) |
| Camera ports (setup slow, hold fast) | as released: r25 1.811 / 0.105, r28 1.511 / 0.115 | 1.793 / 0.102 | 1.942 / 0.115 | 1.866 / 0.100 | met |
| `res_ready` setup | as released: r25 0.638, r28 0.777 | **-0.018** | 0.604 | 0.514 | missed in r34; `res_clk` passes its boundary multiplexer |
| Results bus (setup slow, hold fast) | as released: r25 6.000 / 0.132, r28 5.814 / 0.145 | 5.838 / 0.117 | 5.841 / 0.115 | 6.139 / 0.136 | met |
| Crossings, electrical, clocks | every crossing listed; Liberty's limits | 19 of 19, 46 of 46, 49 of 49 | the same | the same | met |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 52 s; 99.54 / 98.36%; 26 of 30, 18 of 20 | 52 s; the same | 72 s; 99.44 / 98.23%; 26 of 30, 18 of 20 | met; bench over 40 s |
| Utilization, die | 53%; outline as released | 53.75%; 3523.00 x 2131.92 um | 53.74% (sign-off); the same | 53.82%; 3523.00 x 2407.86 um | met |
| IR drop, workload and BIST run | 1.6%; under 2% at 1.25 times | 0.60% at 101.2 mW; VDD 0.94%, VSS 1.12% at 142.4 mW | the same | 0.72% at 119.3 mW; VDD 1.03%, VSS 1.31% at 175.4 mW | met |
| `clk` register skew | at most 0.87 ns | 0.559 slow, 0.322 fast | 0.568 slow, 0.327 fast | 0.617 slow, 0.443 fast | met |
| DRC, LVS | clean | no marker counted (928 Pad.fR inside black boxes noted; extra rules not run); LVS clean | the same | the same | met, extra rules not run |
| BIST, scan, boundary scan | under 50,000 cycles; 10 balanced chains; 40 cells in pad order | 10,280 cycles (10,282 on the netlist, each of 11 stuck macros named); chains 822 to 823; 40 cells, 61 registers | the same chains and cells | 10,280 (10,282, each of 13 named); chains 950 to 951; 40 cells, 61 registers | met |
| Own checks, views | every check passes, every twin fails; views in five modes | all pass, 14 of 14 views | all pass, 14 of 14 views | all pass, 14 of 14 views | met |

### Open in release 1.3

- The release run of `doorway_pa` at ab300df or later. For one release
  commit of both chips, the derivative's run at the same commit: its
  build inputs at ab300df differ from 7228d0f's only in ECO lines that it
  does not take.
- The derivative's middle bank row: the lanes of `g_bank[3]` and `[5]`
  are placed below the third bank row, away from their pins, as in
  release 1.2; those loops miss the 0.3 ns aim before the ECO (-0.058 and
  -0.190 ns in r35) and end at 0.187 and 0.134 ns. In r34 `g_bank[5]`
  missed the aim by 0.011 ns.
- The derivative's shift-mode hold from `res_ready` to `res_valid_q` is
  0.042 ns at the fast corner (r35), behind its two trunk cells.
- `res_ready` setup is below the released chips (0.514 ns in r35, 0.604
  in r36), because `res_clk` passes the boundary multiplexer.
- Extest setup at the `scan_en` boundary cell is 0.165 ns in r34 (0.924 in
  r33): the ECO's analysis covers func, shift and capture, and extest is
  judged by sign-off alone.
- The top-layer item stays under its 'tool:' rows; signoff 1.6d still
  counts the bond-pad port pins (r34, r35, r36).
- The IDCODE manufacturer field is open until the customer's JEP106 code
  is entered.
- SAMPLE's capture of live pins is not timed in the functional modes, where
  `boundary_selected` is held at 0; the capture stages are timed in extest.
- The bench runs take 52 s (r34) and 72 s (r35) together, over the 40 s
  that sign-off asks.

## Release 1.4: JTAG chain timing

Release 1.4 changes constraints, the placement of the boundary-scan cells
and the timing ECO, and no RTL. Every mode times the JTAG pins for an
IEEE 1149.1 board chain at 20 MHz beside the tester: `tdo` valid 15 ns
after the falling edge of `tck`, and `tms` and `tdi` set up 8 ns before
the rising edge, with 2 ns of board wire and skew (specification, section
7.3). In `extest` the `clk` and `pix_clk` trees are held at 0 behind the
taps of their observe cells rather than at the ports, so cells 0 and 32 are
timed like every other input pin. Each boundary-scan cell's capture and
shift gates are held beside its pad with its registers, with room for the
placement repair to upsize them. The ECO buffers an inverter or a delay
cell that drives a heavy net, as it does other gates, unless a load is
close to a hold miss.

Release 1.4 is commit 50f0f70. Its release runs, each a clean clone of
50f0f70 beside the project's folder into an empty build folder, ran side
by side from 06:43, untouched (`runs/r43_release_1_4.rst`):

- **`doorway_pa` is released at 50f0f70.** r43 (`make signoff
  NUM_CORES=7`) gave SIGNOFF OPEN with the top-layer 'tool:' row alone, 28
  groups passed, DRC and LVS among them. Every own check passed and
  every twin failed as it must, the three final-netlist simulations among
  them: scan shift and capture (560 s), BIST clean and with each of the
  11 macros stuck and named, and the boundary-scan simulation driven from
  the BSDL (22 s).
- **`doorway_pa_d16` is not released at 50f0f70.** r44 (`make signoff
  DIRECTIONS=16 NUM_CORES=8`) gave SIGNOFF OPEN with the same row alone,
  28 groups passed, but two of its own checks fail: `clk` register skew
  is 1.132 ns at the slow corner against 0.87 ns, on `g_bank[1]`'s gated
  operand branch, and utilization is 54.003% against 53% +/- 1 point.
  Every other own check passed, the three final-netlist simulations
  among them (scan 837 s, BIST with each of the 13 macros stuck and
  named, boundary scan 19 s). Release 1.3 (7228d0f, r35) stays the derivative's chip of
  record; it predates the JTAG chain timing and the `extest` observe
  paths of this release.

Neither chip is signed off, since only SIGNOFF PASS is. The trials before
these runs, r37 to r42, are recorded in `runs/r37_chain_timing_stopped.rst`
and `runs/r41_chain_timing.rst`. The pinout, chain map and BSDL of each
chip are generated from its release-1.4 run's database (r43, r44).

The table gives both release runs against the targets; timing is
sign-off's, on extracted parasitics, slow / typical / fast, in ns.

| Target | Specification | `doorway_pa` r43 (50f0f70) | `doorway_pa_d16` r44 (50f0f70) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, or OPEN on the 'tool:' row | OPEN: routing's top-layer row alone; 28 groups passed | OPEN: routing's top-layer row alone; 28 groups passed | open on the 'tool:' row alone |
| Setup, func and bist | 115 MHz at the slow corner | 0.278 / 3.080 / 3.782 (labeler `candidate_label[2]`) | 0.088 / 3.065 / 3.767 (labeler `line_overflow_pulse`) | met |
| Setup, shift and capture | 20 MHz test clock; chain inputs 8 ns before the rising edge | 2.514 / 4.360 / 5.356 (`tms`) | 2.944 / 4.602 / 5.498 (`tms`, `tdi`) | met |
| Setup, extest | 45% of the `tck` period at the pins | 1.506 / 1.590 / 1.675 (`clk` observe cell) | 2.070 / 1.937 / 1.908 (`clk` observe cell) | met |
| Hold, func and bist | 0.05 ns uncertainty | 0.300 / 0.173 / 0.082 | 0.289 / 0.164 / 0.082 | met |
| Hold, shift and capture | 0.05 ns uncertainty | 0.300 / 0.173 / 0.082 | 0.289 / 0.164 / 0.061 | met |
| Hold, extest | 0.05 ns uncertainty | 0.335 / 0.186 / 0.101 | 0.332 / 0.191 / 0.110 | met |
| Recovery, removal | closed | 0.794 and 0.145 | 1.074 and 0.049 | met |
| `tdo`, board chain | valid 15 ns after the falling edge | slack 5.696 slow, 10.399 fast: the path takes 9.05 ns | 5.215 / 10.202: 9.54 ns | met |
| `tdo` hold | not before the falling edge | 2.861 fast | 3.023 fast | met |
| `tms`, `tdi`, board chain | 8 ns of setup | 2.514 and 3.180 slow | 2.944 and 3.000 slow | met |
| `tms`, `tdi` hold | 0 ns after the rising edge (tester) | `tms` 0.54, `tdi` 0.66 fast (own OpenSTA session on sign-off's database and fast SPEF, shift mode) | `tms` 0.60, `tdi` 0.44 fast (the same) | met |
| Observe cells of `clk` and `pix_clk` | timed in extest | 1.506 and 2.108 slow | 2.070 and 2.214 slow | met |
| Camera ports (setup slow, hold fast) | as released: r25 1.811 / 0.105, r28 1.511 / 0.115 | 1.846 / 0.104 | 1.831 / 0.117 | met |
| `res_ready` setup | as released: r25 0.638, r28 0.777 | 0.895 | 0.438 | met; the derivative below its earlier releases |
| Results bus (setup slow, hold fast) | as released: r25 6.000 / 0.132, r28 5.814 / 0.145 | 6.276 / 0.116 | 6.633 / 0.100 | met |
| Loops after the ECO (`make loop-report`) | met at the slow corner | `g_bank[0..5]` 1.083, 1.117, 1.346, 0.434, 0.560, 0.375, area 0.866, `eq_table` 1.745; before the ECO `g_bank[3]` 0.221 | `g_bank[0..7]` 1.280, 1.356, 1.446, 0.197, 0.960, 0.196, 1.175, 1.081, area 0.966, `eq_table` 2.478; before the ECO `g_bank[3]` -0.094, `[5]` -0.360 | met; the aim before the ECO missed by `g_bank[3]` (12) and `g_bank[3]`, `[5]` (16) |
| Crossings, electrical, clocks, exceptions | every crossing listed; Liberty's limits | 19 of 19, 46 of 46, 49 of 49, 3 of 3 | the same | met |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 58 s; 99.54 / 98.36%; 26 of 30, 18 of 20 | 78 s; 99.44 / 98.23%; 26 of 30, 18 of 20 | met; bench over 40 s |
| Utilization, die | 53% +/- 1 point; outline as released | 53.73%; 3523.00 x 2131.92 um | **54.003%**; 3523.00 x 2407.86 um | met in r43; missed in r44 by 0.003 points |
| IR drop, workload and BIST run | 1.6%; under 2% at 1.25 times | 0.60% at 101.6 mW; VDD 0.90%, VSS 1.13% at 142.9 mW | 0.73% at 119.4 mW; VDD 0.99%, VSS 1.49% at 175.8 mW | met |
| `clk` register skew | at most 0.87 ns | 0.640 slow, 0.394 fast | **1.132** slow, 0.706 fast | met in r43; missed in r44 |
| DRC, LVS | clean | no marker counted (928 Pad.fR inside black boxes noted; extra rules not run); LVS 28 of 28 | the same | met, extra rules not run |
| BIST, scan, boundary scan | under 50,000 cycles; 10 balanced chains; 40 cells in pad order | 10,280 cycles (10,282 on the netlist, each of 11 stuck macros named); chains 822 to 823, one lockup latch each; 40 cells, 61 registers | 10,280 (10,282, each of 13 named); chains 950 to 951, one lockup latch each; 40 cells, 61 registers | met |
| Own checks, views | every check passes, every twin fails; views in five modes | all pass, 14 of 14 views | **utilization and clock report fail**; every other check passes, 14 of 14 views | met in r43; missed in r44 |

### Open in release 1.4

- `doorway_pa_d16` is not released at 50f0f70 (r44):
  - `clk` register skew is 1.132 ns at the slow corner against 0.87 ns
    (0.706 ns fast). The late registers are `g_bank[1]`'s lane operands
    behind the lane's operand clock gate: the tree's balancing delay cell
    ahead of the gate (0.73 ns), five levels of the gated tree, a leaf net
    of 445 fF to four far registers, and the ECO's buffer at each slow
    clock pin (0.26 ns) put `operand[35]` 0.9 ns after the mean. The trial
    r42 had the same branch at 1.081 ns.
  - Utilization is 54.003% against 53% +/- 1 point (r42: 53.99%).
  - Release 1.3 (7228d0f, r35) stays its chip of record.
- Sign-off's top-layer item stays under its 'tool:' rows: signoff 1.6d
  counts the 45 bond-pad port pins on TopMetal2 (r43, r44), and
  `make wire-layers` stands in.
- `doorway_pa_d16`: `res_ready` setup is 0.438 ns (r44), below its
  earlier releases (0.514 ns in r35) and the 12-direction chip (0.895 ns
  in r43), because `res_clk` passes the boundary multiplexer.
- The middle bank row misses the 0.3 ns aim before the ECO, which gives
  it its margin: `g_bank[3]` 0.221 ns in r43 (0.434 ns after the ECO);
  the derivative's `g_bank[3]` and `[5]` -0.094 and -0.360 ns in r44 (0.197
  and 0.196 ns after the ECO).
- The bench runs take 58 s (r43) and 78 s (r44), over the 40 s that
  sign-off asks.
- The IDCODE manufacturer field is open until the customer's JEP106 code
  is entered.
- SAMPLE's capture of live pins is not timed in the functional modes, where
  `boundary_selected` is held at 0; the capture stages are timed in extest.

## After release 1.4: the gated trees' leaves

9985d19 changes the clock tree alone (`flow/cts_post.tcl`, specification
section 9.5). The tree builder clusters no leaves on a clock gate's tree
of a few dozen registers, and where a lane's registers lie on both sides
of a macro stack its leaves were legalized far from them: in r44 the leaf
of `g_bank[1]`'s operand registers 24, 27 and 35 sat 780 um from them,
and `clk` register skew was 1.132 ns. A gated tree with a register more
than 300 um from its leaf now has its registers handed down the tree in
parts, cut first at gaps of 50 um or more, and each leaf moves to the
centre of its group.

The runs r45 (`doorway_pa`, `make signoff NUM_CORES=7`) and r46
(`doorway_pa_d16`, `make signoff DIRECTIONS=16 NUM_CORES=8`) of 9985d19
ran side by side, untouched, from the clock tree on, on copies of r43's
and r44's build folders, whose synthesis, floorplan and placement
9985d19 does not change (`runs/r45_gated_leaves.rst`). They are not
release runs, since they did not begin from an empty build folder:

- `doorway_pa` (r45): SIGNOFF OPEN with the top-layer 'tool:' row alone,
  28 groups passed, DRC and LVS among them. Every own check passed and
  every twin failed as it must, the three final-netlist simulations among
  them (scan 524 s, BIST with each of the 11 macros stuck and named,
  boundary scan 20 s).
- `doorway_pa_d16` (r46): SIGNOFF FAIL on slack alone: the labeler's
  `line_overflow_pulse` from `state_q[2]` misses setup by 0.100 ns at the
  slow corner in func and bist. Every own check passed, `clk` register
  skew (0.598 ns) and utilization (53.90%) among them, and so did the
  three final-netlist simulations (scan 1,016 s beside sign-off, BIST with
  each of the 13 macros stuck and named, boundary scan 65 s).

Timing is sign-off's, on extracted parasitics, slow / typical / fast, in
ns; the own checks are on the ECO's database.

| Target | Specification | `doorway_pa` r45 (9985d19) | `doorway_pa_d16` r46 (9985d19) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, or OPEN on the 'tool:' row | OPEN: routing's top-layer row alone; 28 groups passed | **FAIL**: slack, 91 of 93 items | met in r45; missed in r46 |
| Setup, func and bist | 115 MHz at the slow corner | 0.246 / 3.084 / 3.786 (`u_projection.op_pmax[59]`) | **-0.100** / 3.064 / 3.764 (labeler `line_overflow_pulse`) | met in r45; missed in r46 |
| Setup, shift and capture | 20 MHz test clock; chain inputs 8 ns before the rising edge | 2.734 / 4.481 / 5.426 (`tms`) | 2.892 / 4.536 / 5.448 (`tdi`) | met |
| Setup, extest | 45% of the `tck` period at the pins | 1.473 / 1.565 / 1.656 (`clk` observe cell) | 2.168 / 1.968 / 1.907 | met |
| Hold, every mode | 0.05 ns uncertainty | func, bist, shift, capture 0.266 / 0.121 / 0.033; extest 0.348 / 0.196 / 0.105 | 0.270 / 0.108 / 0.029; extest 0.332 / 0.192 / 0.110 | met |
| Recovery, removal | closed | 0.805 and 0.149 | 1.186 and 0.062 | met |
| `tdo`, board chain | valid 15 ns after the falling edge | slack 5.757 slow, 10.433 fast: the path takes 8.99 ns | 5.206 / 10.226: 9.54 ns | met |
| `tdo` hold | not before the falling edge | 2.830 fast | 3.000 fast | met |
| `tms`, `tdi` | 8 ns of setup; hold at the pins | setup 2.734 and 3.179 slow; hold 0.47 and 0.66 fast (own OpenSTA session on sign-off's database and fast SPEF, shift mode) | setup 2.969 and 2.892; hold 0.61 and 0.49 (the same) | met |
| Observe cells of `clk` and `pix_clk` | timed in extest | 1.473 and 2.108 slow | 2.304 and 2.168 slow | met |
| Ports (func) | camera, `res_ready`, results | camera 1.848 / 0.111; `res_ready` 0.900; results 6.293 / 0.109 | 1.829 / 0.112; 0.437; 6.612 / 0.102 | met; the derivative's `res_ready` below its earlier releases |
| Loops after the ECO (`make loop-report`) | met at the slow corner; 0.3 ns before the ECO | `g_bank[0..5]` 1.098, 1.103, 1.332, 0.424, 0.742, 0.248, area 0.703, `eq_table` 1.582; before the ECO `g_bank[5]` 0.276 | `g_bank[0..7]` 1.295, 1.325, 1.472, 0.209, 0.961, 0.357, 1.153, 1.075, area 0.984, `eq_table` 2.509; before the ECO `g_bank[3]` -0.254, `[5]` -0.339 | met; the aim before the ECO missed by `g_bank[5]` (12) and `g_bank[3]`, `[5]` (16) |
| `clk` register skew (own check) | at most 0.87 ns | 0.588 slow, 0.347 fast | 0.598 slow, 0.337 fast (r44: 1.132, 0.706) | met |
| Utilization (own check) | 53% +/- 1 point | 53.79% | 53.90% (r44: 54.003%) | met |
| IR drop, workload and BIST run | 1.6%; under 2% at 1.25 times | 0.60% at 101.5 mW; VDD 0.89%, VSS 1.01% at 142.6 mW | workload drop passed in sign-off, figure not read; BIST run VDD 0.99%, VSS 1.47% at 175.3 mW | met |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 72 s; 99.54 / 98.36%; 26 of 30, 18 of 20 | 94 s beside other runs; coverage passed; mutants still running at the records | met in r45; bench over 40 s |
| DRC, LVS | clean | no marker counted (928 Pad.fR inside black boxes noted; extra rules not run); LVS 28 of 28 | still running at the records | met in r45; not recorded in r46 |
| Own checks, views | every check passes, every twin fails; views in five modes | all pass, 14 of 14 views | all pass, 14 of 14 views | met |

### Open after release 1.4

- `doorway_pa_d16`'s setup miss in r46: `state_q[2]` to
  `line_overflow_pulse`, -0.100 ns at the slow corner (r44: +0.088 ns).
  Two weak gates into long nets take 1.54 ns of the path: an `o21ai_1`
  into 68.5 fF and a `nor4_2` into 69.1 fF. The derivative's second ECO
  round buffers a gate's net only from 80 fF, the 12-direction chip's from
  50 fF. With 50 fF, the round's plan on r46's analysis buffers both
  gates (r47, `runs/r45_gated_leaves.rst`); its route had not ended when
  these records were written. The Makefile now gives both chips' second
  round 50 fF; no run has been made of it yet.
- r46's mutants, DRC and LVS were still running when these records were
  written and are not recorded.
- Both chips at one commit in release runs from empty build folders.
  Until then release 1.4 (50f0f70, r43) and release 1.3 (7228d0f, r35)
  stay the chips of record.
- Sign-off's top-layer item stays under its 'tool:' rows: signoff 1.6d
  counts the 45 bond-pad port pins on TopMetal2 (r45, r46), and
  `make wire-layers` stands in.
- `doorway_pa_d16`: `res_ready` setup is 0.437 ns (r46), below its
  earlier releases (0.514 ns in r35) and the 12-direction chip (0.900 ns
  in r45), because `res_clk` passes the boundary multiplexer.
- The middle bank row misses the 0.3 ns aim before the ECO, which gives
  it its margin: `g_bank[5]` 0.276 ns in r45 (0.248 ns after the ECO);
  the derivative's `g_bank[3]` and `[5]` -0.254 and -0.339 ns in r46
  (0.209 and 0.357 ns after the ECO).
- Fast hold is 0.033 ns (r45) and 0.029 ns (r46) at the statistics
  unit's `capture_projection[283]` scan input, down from 0.082 ns in r43
  and r44.
- The bench runs take 72 s (r45) and 94 s (r46, beside other runs), over the 40 s that
  sign-off asks.
- The IDCODE manufacturer field is open until the customer's JEP106 code
  is entered.
- SAMPLE's capture of live pins is not timed in the functional modes, where
  `boundary_selected` is held at 0; the capture stages are timed in extest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `doorway_pa.sv` is the top with the pads |
| `tb/` | self-checking top-level testbench; `tb/netlist/` holds the final-netlist simulations |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases and the project's own bad inputs for its checks |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, GDS finishing and own checks; `flow/constraints/` holds the SDC of each mode |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, test specification (TAP, scan and BIST procedures), pinout, design review, verification plan, scan chain map |
| `runs/` | table of runs, run records, report excerpts and the layout picture |

## Tools

The project needs the `signoff` command (the sign-off of record), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

The test command is `make ci` (run by `.ci/run`). For `doorway_pa` it
runs the case generator's check of both chips' cases, the bench with
mutants and coverage under `signoff`, the lane testbench, the flow through
global placement with the scan chains stitched, `signoff run --early` on
the placed database, and the floorplan, chain and boundary-scan order
checks with their bad inputs. For `doorway_pa_d16`, beside it, it runs
the bench under `signoff`, the flow through global placement,
`signoff run --early` on that database and the floorplan, chain and
boundary-scan order checks. CI leaves out the
derivative's coverage and mutants, the gate-level simulations of both
chips and everything after global placement; `make signoff` and
`make signoff DIRECTIONS=16` run them. CI took 14 minutes on this machine
at 7151300, 20 minutes at b71c016 beside the own checks of r43 and r44,
and 48 minutes at ad7de04 beside r46's sign-off and r47's route.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff run signoff/doorway_pa.toml --only lock,design,bench` |
| `make gpl` | synthesis, pad ring, floorplan, power grid, global placement and scan stitching |
| `make place` | the flow through detailed placement |
| `make cts` | clock tree (`flow/cts_post.tcl`) and hold repair one corner and one mode at a time |
| `make final` | global and detailed routing, antenna repair, fill cells and the flow's GDS |
| `make gds` | seal ring and density fill (`flow/gds_finish.py`) into `build/doorway_pa/base/doorway_pa.gds` |
| `make eco` | one extraction of the routed chip, timed in every test mode and corner for hold and clock-pin slew (`flow/eco_session.tcl`, `flow/eco_analyse.tcl`), then a repair round in func at the slow corner (`flow/eco_timing.tcl`: delay on hold paths, buffers on long nets and at slow clock pins, sizing) and a new detailed route (`flow/eco_route.tcl`); a second round of the same scripts on that route's own extraction and its route, into `build/doorway_pa/eco/doorway_pa.gds`: the database of record, which `signoff run signoff/doorway_pa.toml` judges by default (`-D variant=base` judges the flow's own) |
| `make views` | the hand-off views of the database of record in `build/views/` (section below) |
| `make views-check` | reads every view once with a tool that uses it; `make views-check-fails` must reject a missing LEF, a cut SPEF, an undefined cell and a timing model without the results port's arcs |
| `make loop-report` | slack of the one-cycle macro loops at the slow corner, enables and addresses included, on the database of record and the views' SPEF; `loop-report-place`, `loop-report-tree` and `loop-report-flow` give the same on the legal placement, after the clock tree and on the flow's routed database before the ECO |
| `make own-checks` | the project's own checks of the final layout and netlist, each with its must-fail twin |
| `make signoff` | everything above from a clean checkout, through `make eco` and `make views`, the whole `signoff run --record` on the ECO's database, then the own checks on the same database |
| `make chain-map` | regenerates `doc/chain_map.rst` (every chain's full register order) from the chain map of the database of record |
| `make pinout` | regenerates `doc/pinout.rst` from the database of record, with each pin's boundary-scan cells; `make pinout-fails` must fail on a database and on a pad order that miss a pad |
| `make bsdl` | regenerates the BSDL description `doc/doorway_pa.bsd` from the database of record, with the register traced from `tdi` to `tdo`; `make bsdl-check` compares the file with the database and the TAP, and `make bsdl-check-fails` must reject two cells exchanged and EXTEST on a BYPASS code |
| `make boundary-order` | traces the boundary-scan register in the placed database and compares its order with the pads around the ring; `make boundary-order-fails` must fail on two pads exchanged |
| `make boundary-clocks` | checks that the observe cells of `clk` and `pix_clk` take their pads' nets ahead of the trees and that the `tck` tree reaches every boundary register; `make boundary-clocks-fails` must fail on a tap moved onto a tree net and on the database before the trees |
| `make boundary-sim` | SAMPLE/PRELOAD, EXTEST of every output, every BYPASS code and a TMS reset in mid-EXTEST on the final netlist, with the register and codes taken from the BSDL file alone; `make boundary-sim-fails` must fail on a BSDL file with two cells exchanged |
| `make ci` | the continuous-integration set above |

The flow runs with `NUM_CORES` threads (8 unless given). `build/` is the
build folder; it may be a link to a folder elsewhere. Every target takes
`DIRECTIONS=16` to act on the derivative `doorway_pa_d16`, whose results,
views and documents (`doc/pinout_d16.rst`, `doc/chain_map_d16.rst`,
`runs/layout_final_d16.png`) are named for it and built in `build/d16/`.

## Hand-off views

`make views` writes the views into `build/views/` from the database of
record (`VIEWS_DB`, by default the timing ECO's `6_final.odb`) and its
finished GDS (`VIEWS_GDS`). No view is committed. `make views-check` reads
each view once with a tool that uses it.

| View | File | Written by | Checked by |
|---|---|---|---|
| GDS with seal ring and fill | `doorway_pa.gds` | copy of the finished GDS | KLayout: one top cell `doorway_pa`, shapes on the seal-ring layer and on the fill datatype |
| Abstract | `doorway_pa.lef` | `write_abstract_lef` | OpenROAD with the kit's technology LEF: macro found, every pin has a shape, no warning |
| Netlist | `doorway_pa.v` | `write_verilog`, without fill, decap, pad filler, corner and bond-pad cells | Yosys `hierarchy -check` against the kit's Liberty |
| Timing model, per corner | `doorway_pa_{slow,typ,fast}.lib` | `write_timing_model` in the functional mode, one OpenROAD session per corner, results pins from a second model | OpenSTA: read without warning, a pin for each netlist port, timing arcs present, and arcs from `clk` to every results pin |
| Parasitics, per corner | `doorway_pa_{slow,typ,fast}.spef` | OpenRCX with the kit's nominal rules; capacitance times 1.12 (slow) and 0.88 (fast) through `*C_UNIT`, as sign-off takes it | OpenSTA `read_spef` on the netlist: no warning, only unconnected outputs and bond-pad nets unannotated |
| Constraints, per mode | `doorway_pa_{func,bist,shift,capture,extest}.sdc` | `write_sdc` after the mode's constraints, clocks propagated, one session per mode | OpenSTA on the netlist and typical Liberty: read without warning, `check_setup` clean, timed |

The timing models relate the results port to `clk`, with clock-to-output
arcs to `res_clk`, `res_valid` and `res_data[15:0]` and the setup and hold
checks of `res_ready`. `write_timing_model` gives arcs only to clocks whose
source is a port, and `res_clk_div` starts on the divider buffer. For that
reason `flow/write_views.tcl` writes a second model in which `clk` is a
further source of `res_clk_div`, and takes the results pins from it. Only
every other rising edge of `clk` moves the bus, which a receiver timed on
the model must be told (`doc/integration.rst`, section 8). `scan_en` and
`test_mode` are constant in the functional mode and have no arcs.
