# doorway-pa

doorway-pa is a Feret-diameter particle analyzer chip in IHP SG13G2 with a
115 MHz core clock. It takes 10-bit pixels from a line camera on a 50 MHz
double-data-rate bus, thresholds each line into runs with quarter-pixel
ends, labels connected runs as particles, keeps each particle's extreme
projections onto `DIRECTIONS` directions, and derives maximum Feret
diameter, width and sphericity at closure. These are binned with the area
into four 128-bin histograms read over SPI, and every particle record
leaves on a 16-bit results bus. Production test has full scan in ten
chains, a March C- BIST over all SRAM macros and an IEEE 1149.1 TAP with a
40-cell boundary-scan register. The chip is one flat level, `doorway_pa`,
with its pad ring, built at `DIRECTIONS` = 12 (11 SRAM macros) on a die of
3523.00 x 2131.92 um. The same sources build the 16-direction chip
`doorway_pa_d16` with 13 SRAM macros on a die of 3523.00 x 2407.86 um, with
its own IDCODE, sign-off configuration (`signoff/doorway_pa_d16.toml`),
build folder (`build/d16/`) and views, all named `doorway_pa_d16`.

![Routed layout](runs/layout_final.png)

The picture is r50's database after the timing ECO and its antenna stage
(a0d5003): seven 256x64 banks in the north, the labeler's macros
south-centre and the histogram store south-east, registers coloured by
unit, inside the pad ring. `runs/layout_final_d16.png` is the
derivative's, from r51.

## Status

Release 1.5 is commit b83c07c for both chips, and its release runs r48
and r49 (`runs/r48_release_1_5.rst`) gave SIGNOFF OPEN on the top-layer
'tool:' row alone. Its GDS has faults that sign-off does not show, listed
under "Known issues" below: SRAM input nets over the antenna limit once
the metal inside the SRAM is counted, and the TopMetal2 ring lines 4 um
apart where the kit's rule TM2.bR asks for 5 um.

Commit a0d5003 removes both (section "Antenna diodes and the TopMetal2
ring" below, `runs/r50_antenna_diodes.rst`): a diode in front of every
SRAM and pad input, and ring lines 5 um apart. Its runs r50 (`doorway_pa`)
and r51 (`doorway_pa_d16`) show no TM2.bR pair and no SRAM or pad input
over the limit in either GDS, but the diodes take both chips over the
utilization band (54.06% and 54.12% against 53% +/- 1 point), which
`signoff/pending` lists. After a0d5003's ECO stage, r50's sign-off gave
SIGNOFF OPEN on the top-layer 'tool:' row alone, as release 1.5 did.
r51's sign-off ran in two parts, since its process was killed for memory,
and every group that ran in them passed but the top-layer row.

**Neither chip is signed off**, since only SIGNOFF PASS is. The top-layer
item counts port pins with the nets, and at this level the 45 signal ports
are the bond pads on TopMetal2, so it cannot judge the signal layers
(`signoff/pending`). `make wire-layers` stands in for it and finds no
routed signal net above Metal5.

The JTAG pins are timed for an IEEE 1149.1 board chain at 20 MHz beside
the tester: `tdo` valid 15 ns after the falling edge of `tck`, and `tms`
and `tdi` set up 8 ns before the rising edge, with 2 ns of board wire and
skew (specification, section 7.3). In `extest` the `clk` and `pix_clk`
trees are held at 0 behind the taps of their observe cells, so those cells
are timed like every other input pin.

## Known issues

These break the kit's rules in release 1.5's GDS although sign-off passes
them. Each is named as the GDS check names it.

| Item | Release 1.5 (r48, r49) | a0d5003 (r50, r51) |
|---|---|---|
| `doorway_pa:antenna` (stricter antenna deck, `make antenna-gds`) | three `A_BIST_ADDR` nets of `g_bank[0]`'s SRAM at 232 to 268 against 200 on Metal4 (r48); r49 not read | no gate over 200 (r50 after the ECO stage) |
| `doorway_pa_d16:antenna` (the same) | not read | no gate over 220; two gates of `hold11684` stand at 203.2 (r51) |
| `doorway_pa:drc:rule/TM2.bR` | 2, at (1761.36, 335.76) and (1761.36, 1796.16): the ring lines 4 um apart (r48) | 0 (r50) |
| `doorway_pa_d16:drc:rule/TM2.bR` | the same ring, not read | 0 (r51) |

The kit's own TopMetal2 table does not report TM2.bR on this layout, so
the figures come from a KLayout space check by hand, given in the run
record.

## Antenna diodes and the TopMetal2 ring

a0d5003 puts a diode in front of every SRAM and pad input whose driver is
more than 40 um away and beside every gate that a pad drives, before
global routing (`flow/antenna_diodes.tcl`, specification section 9.6).
The timing ECO adds one again where a repair buffer takes a pin off its
diode's net, and a last ECO stage moves any gate that the router's antenna
rounds leave over the limit into a gap beside a diode of its own
(`flow/eco_antenna.tcl`). The ring lines are 5 um apart and 1 um from the
core. r50 and r51 are clean clones of 7aafc86 (the diodes and the ring)
into empty build folders; r50's database then went through a0d5003's ECO
stage, GDS, views, sign-off and own checks again, since at 7aafc86 it
failed sign-off's antenna check on one net (`runs/r50_antenna_diodes.rst`).

| Figure | `doorway_pa`, r50 | `doorway_pa_d16`, r51 (7aafc86) |
|---|---|---|
| Sign-off | after the ECO stage: SIGNOFF OPEN, the top-layer 'tool:' row alone; 28 groups passed, antenna among them (at 7aafc86: FAIL on one antenna net) | in two parts: 24 groups ended before the process was killed for memory (23 passed, antenna among them; routing open on the 'tool:' row), and drc, ir, mutants and lvs then passed with `--only`; goals not judged |
| Setup, func and bist (slow / typ / fast) | 0.340 / 3.084 / 3.786 | 0.305 / 3.065 / 3.767 |
| Hold, func to capture | 0.307 / 0.177 / 0.074 | 0.285 / 0.164 / 0.081 |
| Setup, shift and capture | 2.138 / 4.130 / 5.206 | 2.807 / 4.496 / 5.430 |
| Extest setup / hold | 1.515 / 1.605 / 1.693; 0.329 / 0.186 / 0.099 | 2.198 / 1.993 / 1.932; 0.329 / 0.189 / 0.109 |
| `tdo` slack, slow / fast | 5.405 / 10.278 | 5.107 / 10.135 |
| Stricter antenna deck on the GDS (`make antenna-gds`) | pass: no gate over 200 (at 7aafc86: `fanout5129` at 469.9) | pass: no gate over 220, two at 203.2 stand |
| TM2.bR pairs (by hand, run record) | 0 | 0 |
| Antenna cells | 2,018, 10,984 um2 | 2,295, 12,492 um2 |
| Utilization (own check) | 54.06%: over 53% +/- 1 point | 54.12%: over 53% +/- 1 point |
| Own checks | every own check and twin passed but utilization: scan shift and capture (770 s), BIST clean and each of the 11 macros stuck and named, boundary-scan simulation from the BSDL (25 s), reset check, views 14 of 14; `clk` skew 0.589 slow, 0.353 fast; BIST-run IR VDD 0.87%, VSS 0.98% at 143.1 mW | every own check and twin passed but utilization: scan shift and capture (755 s), BIST clean and each of the 13 macros stuck and named, boundary-scan simulation from the BSDL (26 s), reset check, views 14 of 14; `clk` skew 0.574 slow, 0.357 fast; BIST-run IR VDD 0.99%, VSS 1.47% at 175.8 mW |

## Targets and results

The table gives release 1.5's runs against the targets. Timing is
sign-off's, on extracted parasitics with 5% OCV, slow / typical / fast in
ns, unless the row names another source; the own checks ran on the same
database of record (the timing ECO's).

| Target | Specification | `doorway_pa`, r48 (b83c07c) | `doorway_pa_d16`, r49 (b83c07c) | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN: the top-layer 'tool:' row alone; 28 groups passed | OPEN: the same row alone; 28 groups passed | open on the 'tool:' row |
| Setup, func and bist | 115 MHz (8.695 ns) at the slow corner, 0.25 ns uncertainty | 0.246 / 3.084 / 3.786 (`u_projection.op_pmax[59]`) | 0.302 / 3.064 / 3.764 (`g_bank[3]` loop) | met |
| One-cycle macro loops (`make loop-report`, slow) | met; 0.3 ns on the flow's database before the ECO | `g_bank[0..5]` 1.098, 1.103, 1.332, 0.424, 0.742, 0.248, area 0.703, `eq_table` 1.582; before the ECO `g_bank[5]` 0.276 | `g_bank[0..7]` 1.295, 1.325, 1.472, 0.209, 0.961, 0.357, 1.153, 1.074, area 0.984, `eq_table` 2.509; before the ECO `g_bank[3]` -0.254, `[5]` -0.339 | met; the aim before the ECO missed in the middle bank row |
| Setup, shift and capture | 20 MHz test clock | 2.734 / 4.481 / 5.426 (`tms`) | 2.892 / 4.536 / 5.448 (`tdi`) | met |
| Setup, extest | 45% of the `tck` period at the pins | 1.473 / 1.565 / 1.656 (`clk` observe cell) | 2.168 / 1.968 / 1.907 (`pix_clk` observe cell) | met |
| Hold, func, bist, shift, capture | 0.05 ns uncertainty | 0.266 / 0.121 / 0.033 | 0.269 / 0.107 / 0.028 | met |
| Hold, extest | 0.05 ns uncertainty | 0.348 / 0.196 / 0.105 | 0.332 / 0.192 / 0.110 | met |
| Recovery, removal | closed | 0.805 and 0.149 | 1.186 and 0.063 | met |
| `tdo`, board chain | valid 15 ns after the falling edge | slack 5.757 slow, 10.433 fast: 8.99 ns from `tck` | 5.220 / 10.228: 9.53 ns | met |
| `tdo` hold | not before the falling edge | 2.830 fast | 2.999 fast | met |
| `tms`, `tdi` | set up 8 ns before the rising edge, held 0 ns after it | setup 2.734 and 3.179 slow; hold 0.47 and 0.66 fast (own OpenSTA session on sign-off's database, fast SPEF and shift constraints) | setup 2.969 and 2.892; hold 0.61 and 0.49 (the same) | met |
| Observe cells of `clk` and `pix_clk` | timed in extest | 1.473 and 2.108 slow | 2.304 and 2.168 slow | met |
| Camera inputs (setup slow, hold fast) | 4.0 ns after each `pix_clk` edge | 1.848 / 0.111 | 1.829 / 0.112 | met |
| `res_ready` setup | 7.5 ns after `res_clk` | 0.900 | 0.437 | met |
| Results bus (setup slow, hold fast) | 7.5 ns output delay into 10 pF | 6.293 / 0.109 | 6.612 / 0.102 | met |
| Clocks, electrical | clock slew 150 ps, port registers near the mean; Liberty's limits, 10 pF board load, 9.5 pF on SPI and JTAG | clock slew 123.0 ps; clocks 49 of 49, electrical 46 of 46 | 120.0 ps; 49 of 49, 46 of 46 | met |
| Crossings, constraints, exceptions | every crossing bounded and listed; each exception with its reason | crossings 19 of 19, constrained 40 of 40, SDC 54 of 54, exceptions 3 of 3 | the same | met |
| Signal layers | Metal1 to Metal5 | no routed signal net above Metal5 (`make wire-layers`) | the same | met by own check; sign-off's item under 'tool:' |
| Run rates (bench) | 57.5 M runs/s; 23 M runs/s with every run merging | 2.000 cycles a run (57.50 M/s); 2.964 merging (38.8 M/s) | the same | met |
| BIST | all macros in under 50,000 cycles; a stuck cell named | 10,280 cycles (bench), 10,282 on the final netlist; each of the 11 macros stuck in turn is named | 10,280 and 10,282; each of the 13 named | met |
| Scan | 10 chains within 5 flops; a lockup latch at each domain crossing | 822 to 823 flops, one lockup latch each; final-netlist shift and capture pass (532 s) | 950 to 951; the same (644 s) | met |
| Boundary scan | 40 cells in pad order, BSDL | 40 cells, 61 registers; the final-netlist simulation from the BSDL passes (17 s) | the same (21 s) | met |
| Bench, gate simulation | every run on RTL, synthesized and final netlists | 12 of 12 runs, gatesim 24 of 24; the runs take 52 s | the same; 70 s | met; run time over 40 s |
| Coverage, mutants | 90% of lines and branches; 85%, 70% in control | 99.54% / 98.36%; 26 of 30, 18 of 20 | 99.44% / 98.23%; the same | met |
| Equivalence | final netlist equal to the synthesized one | 8,353 registers, 21 outputs, 2,532 macro inputs | 9,630, 21, 3,096 | met |
| Reset (`make reset-check`) | no control output unknown after reset (Icarus, four-state) | passes | passes | met |
| Cells | about 31,000 (`DIRECTIONS` 12 to 18) | 48,277, buffers and ties aside | 57,851 | over the plan at every accepted `DIRECTIONS` |
| Utilization (own check) | 53% +/- 1 point | 53.79% | 53.91% | met |
| Die | at most 7,518,000 um2 (12) and 8,560,000 um2 (16) | 3523.00 x 2131.92 um, 7,510,754 um2 | 3523.00 x 2407.86 um, 8,482,891 um2 | met |
| Static IR drop, workload | 1.6% (2% at 1.25 times the dense-scene power) | VDD 0.60%, VSS 0.53% at 101.5 mW | 0.73%, 0.67% at 119.3 mW | met |
| Static IR drop, BIST run (own check) | under 2% at 1.25 times its power | VDD 0.89%, VSS 1.01% at 142.6 mW | 0.99%, 1.47% at 175.3 mW | met |
| `clk` register skew (own check) | at most 0.87 ns | 0.588 slow, 0.347 fast | 0.598, 0.337 | met |
| DRC, LVS, antennas | clean | no marker counted (928 Pad.fR where bond pads meet I/O cells, inside black boxes, noted; extra rules not run); LVS 28 of 28; antennas pass | the same | met, extra rules not run |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 14 of 14 read back | 14 of 14, named `doorway_pa_d16` | met |

## Open

- Utilization is 54.06% (r50) and 54.12% (r51) against 53% +/- 1 point,
  since the antenna diodes take 0.27 and 0.26 points of a core held to
  the released outline (`signoff/pending`).
- r51's sign-off ran in two parts after its process was killed for memory,
  and its goals were not judged there. Neither chip has had a release run
  from an empty build folder at a0d5003.
- TM2.bR is measured by hand: the kit's rule reports nothing on this
  layout in this KLayout, and sign-off runs no recommended rule.
- Sign-off's top-layer item stays open under its 'tool:' rows (signoff
  1.6d, r48 and r49), so neither chip has SIGNOFF PASS.
- `doorway_pa_d16`'s `res_ready` setup is 0.437 ns (r49), below its
  earlier releases (0.514 ns in r35) and the 12-direction chip (0.900 ns),
  because `res_clk` passes the boundary multiplexer.
- The middle bank row misses the 0.3 ns aim before the ECO, which gives it
  its margin: `g_bank[5]` 0.276 ns in r48 (0.248 ns after the ECO), and
  the derivative's `g_bank[3]` and `[5]` -0.254 and -0.339 ns in r49 (0.209
  and 0.357 ns after the ECO).
- Fast hold is 0.033 ns (r48, `u_statistics.capture_projection[283]`'s
  scan input behind a buffer of the ECO's second round) and 0.028 ns (r49,
  `g_bank[1]`'s `operand[45]`), down from 0.082 ns in release 1.4; both
  include the 0.05 ns uncertainty.
- The bench runs take 52 s (r48) and 70 s (r49), over the 40 s that
  sign-off asks.
- The IDCODE manufacturer field is 0 until the customer's JEP106 code is
  entered.
- SAMPLE's capture of live pins is not timed in the functional modes, where
  `boundary_selected` is held at 0; the capture stages are timed in extest.
- The extra rules of the kit's DRC deck were not run on these databases.
- The cell count stays above the planned 31,000 at every accepted
  `DIRECTIONS`, and is neither padded nor cut.

## Earlier releases

Each release has a run record with its figures. Release 1.5 supersedes
them all.

| Release | Commit | Change | Release runs | Record |
|---|---|---|---|---|
| 1.1 | 1b69811 | one-cycle loops closed in the RTL, utilization on target | r25 (`doorway_pa`): OPEN on the 'tool:' row | `runs/r25_release_1_1.rst` |
| 1.2 | ffc384d | the 16-direction chip `doorway_pa_d16` | r28 (`doorway_pa_d16`): OPEN on the 'tool:' row | `runs/r28_release_1_2.rst` |
| 1.3 | 7228d0f | boundary scan, SAMPLE/PRELOAD and EXTEST, BSDL | r35 (`doorway_pa_d16`): OPEN on the 'tool:' row; r34 (`doorway_pa`): FAIL, `res_ready` setup -0.018 ns | `runs/r34_release_1_3.rst`, `runs/r35_release_1_3_d16.rst` |
| 1.4 | 50f0f70 | JTAG chain timing, `extest` observe paths | r43 (`doorway_pa`): OPEN on the 'tool:' row; r44 (`doorway_pa_d16`): OPEN, but `clk` skew 1.132 ns and utilization 54.003% | `runs/r43_release_1_4.rst` |
| 1.5 | b83c07c | gated trees' leaves regrouped, the derivative's second ECO round from 50 fF | r48 and r49: OPEN on the 'tool:' row | `runs/r48_release_1_5.rst` |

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
`make signoff DIRECTIONS=16` run them. CI took 15 minutes on this machine
at bceed67, with an empty HOME and nothing else running.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff run signoff/doorway_pa.toml --only lock,design,bench` |
| `make gpl` | synthesis, pad ring, floorplan, power grid, global placement and scan stitching |
| `make place` | the flow through detailed placement |
| `make cts` | clock tree (`flow/cts_post.tcl`) and hold repair one corner and one mode at a time |
| `make final` | diodes at every SRAM and pad input and at the gates that pads drive (`flow/antenna_diodes.tcl`), global and detailed routing, antenna repair, fill cells and the flow's GDS |
| `make gds` | seal ring and density fill (`flow/gds_finish.py`) into `build/doorway_pa/base/doorway_pa.gds` |
| `make eco` | one extraction of the routed chip, timed in every test mode and corner for hold and clock-pin slew (`flow/eco_session.tcl`, `flow/eco_analyse.tcl`), then a repair round in func at the slow corner (`flow/eco_timing.tcl`: delay on hold paths, buffers on long nets and at slow clock pins, sizing) and a new detailed route (`flow/eco_route.tcl`); a second round of the same scripts on that route's own extraction and its route, then a move of any gate still over the antenna limit into a gap beside a diode of its own (`flow/eco_antenna.tcl`), into `build/doorway_pa/eco/doorway_pa.gds`: the database of record, which `signoff run signoff/doorway_pa.toml` judges by default (`-D variant=base` judges the flow's own) |
| `make views` | the hand-off views of the database of record in `build/views/` (section below) |
| `make views-check` | reads every view once with a tool that uses it; `make views-check-fails` must reject a missing LEF, a cut SPEF, an undefined cell and a timing model without the results port's arcs |
| `make loop-report` | slack of the one-cycle macro loops at the slow corner, enables and addresses included, on the database of record and the views' SPEF; `loop-report-place`, `loop-report-tree` and `loop-report-flow` give the same on the legal placement, after the clock tree and on the flow's routed database before the ECO |
| `make antenna-gds` | the kit's antenna deck on the database of record's GDS, in a copy made at run time that counts a driver or diode only once the metal checked so far joins it, so the metal and gates inside the SRAMs and pads are judged; a ratio up to 220 against 200 may stand (about half an hour); `make antenna-gds-fails` must fail on a gate drawn at ratio 800 |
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
