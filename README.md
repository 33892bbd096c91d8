# doorway-pa

doorway-pa is a Feret-diameter particle analyzer chip in IHP SG13G2 with a
115 MHz core clock. It takes 10-bit pixels from a line camera on a 50 MHz
double-data-rate bus, thresholds each line into runs with quarter-pixel
ends, labels connected runs as particles, keeps each particle's extreme
projections onto `DIRECTIONS` directions, and derives maximum Feret
diameter, width and sphericity at closure. These are binned with the area
into four 128-bin histograms read over SPI, and every particle record
leaves on a 16-bit results bus. Production test has full scan in ten
chains, a March C- BIST over all SRAM macros and an IEEE 1149.1 TAP. The
chip is one flat level, `doorway_pa`, with its pad ring, built at
`DIRECTIONS` = 12 (11 SRAM macros).

![Routed layout](runs/layout_final.png)

The picture is the routed database of run r10: seven 256x64 banks in the
north, the labeler's macros south-centre and the histogram store
south-east, registers coloured by unit among the fill cells, inside the
pad ring.

The design is **not signed off**. The table gives each target against the
latest measured figure, with the run and the commit that produced it.
Open items stand in `signoff/pending`. Run r10 rebuilt the chip from an
empty build folder at 6211484 and repeated r09's figures exactly. Run r11
is the timing ECO (`make eco`) on the r10 database, judged by a partial
sign-off of timing, electrical, clock, routing, antenna and placement
items only. `make signoff` still judges the flow's database.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup (func, bist) | 115 MHz (8.695 ns) at the slow corner with 5% OCV and 0.25 ns uncertainty | WNS -2.31 ns, TNS -118.4 ns, 197 endpoints; worst in a bank lane's compare-select into its bank. After `make eco`: -1.81 ns, TNS -46.0 ns, 80 endpoints | r10, 6211484, sign-off; r11, ad9de46, partial sign-off | open |
| Hold, all modes | closed at the fast and slow corners, 0.05 ns uncertainty | func -0.06 ns fast and -0.64 ns slow (chain hops into lane registers); shift and capture -0.81 ns slow from `res_ready`. After `make eco`: func -0.04 ns slow, met at fast; shift and capture -0.79 ns | r10, 6211484, sign-off; r11, ad9de46, partial sign-off | open |
| Reset recovery | closed | -0.69 ns on the two results reset synchronizer stages; met after `make eco` | r10, 6211484, sign-off; r11, ad9de46, partial sign-off | open |
| Port registers near the mean arrival | 3% of the period (0.6 ns at `pix_clk`) | falling-edge camera registers 0.74 ns after the mean at the slow corner | r10, 6211484, sign-off | open |
| Slew, capacitance | Liberty's limits; 10 pF board load | 21 pins over the slow slew limit (15 after `make eco`); `spi_miso` and `tdo` pads 10.25 pF against tables ending at 10 pF | r10, 6211484, sign-off; r11 | open |
| Crossings, constraints, exceptions | every crossing bounded and listed | pass | r10, 6211484, sign-off | met |
| Signal layers | Metal1 to Metal5 | every routed signal wire on Metal5 or below (own check); sign-off counts the 45 bond-pad port pins on TopMetal2 | r10, 6211484, own check | met by own check, sign-off item listed as a tool fault |
| Run rate, no merges | 57.5 M runs/s (2 cycles a run) | 2.000 cycles, 57.5 M runs/s | bench throughput run, e8a82bc | met |
| Run rate, every run merging | 23 M runs/s (5 cycles a run) | 2.964 cycles, 38.8 M runs/s | bench merge run, e8a82bc | met |
| BIST length | under 50,000 cycles | 10,280 cycles (bench), 10,282 on the final netlist | bench, r10 own check | met |
| Bench, gate simulation | every run passes on RTL, synthesized and final netlists | 11 of 11 runs; gatesim 22 of 22 | r10, sign-off | met |
| Coverage | 90% of lines and branches | 99.38% lines, 98.10% branches; checked in CI | r10, sign-off | met |
| Mutants | at least 85%, and 70% in control logic | 26 of 30 (86.7%), 18 of 20 in control (90%) | r10, sign-off | met |
| Equivalence, RTL match | final netlist equal to the synthesized one and to the RTL | pass | r10, sign-off | met |
| Cells | about 31,000 (DIRECTIONS 12 to 18) | 40,406 at the first synthesis at 12, 46,107 logic cells after the timing fixes (no ABC buffers) | r01, r03 | over the plan at every accepted DIRECTIONS |
| Utilization | 53% | 53.51% (standard cells and macros over the core) | r10, own check | met |
| Die | south edge sets the width, depth from 53% | 3523.00 x 2120.58 um; at exactly 53%: 3523.00 x 2133.97 um, 7,517,961 um2 | r10, own check | proposed for freeze |
| Scan | 10 chains, no chain more than 5 flops longer than the shortest, one lockup latch each | 822 to 823 flops, one lockup latch each; shift, capture and `rst_n`-pulse simulation of the final netlist passes | r10, own checks | met |
| Static IR drop, workload | 1.6% at the workload's power (2% at 1.25 times) | VDD 0.63%, VSS 0.54% at 100.8 mW, the dense-scene frame's power (VDD 0.54%, VSS 0.47% with the old workload at r10) | r12, 574a084 on the r10 database, power and ir items | met |
| Static IR drop, BIST run | under 2% at 1.25 times its power | VDD 1.36%, VSS 1.31% at 144 mW | r10, own check | met |
| Clock tree | macros ahead of the registers; fanout 8 | SRAMs lead the `clk` register mean by 1.16 to 1.28 ns (slow) and 0.46 to 0.55 ns (fast); clk skew 1.75 ns slow | r10, own check | built; skew open |
| DRC, LVS, antennas, density | clean | DRC pass: no marker in the main deck, wells, density or extra rules (928 Pad.fR at the kit's bond pads, inside black-box cells, noted and not counted); LVS pass; antennas pass | r10, 6211484, sign-off | met |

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

The test command is `make ci` (run by `.ci/run`): the case generator's
check, the bench with mutants and coverage under `signoff`, the flow
through global placement with the scan chains stitched, `signoff run
--early` on the placed database, and the floorplan and chain checks with
their bad inputs.

| Command | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff run signoff/doorway_pa.toml --only lock,design,bench` |
| `make gpl` | synthesis, pad ring, floorplan, power grid, global placement and scan stitching |
| `make place` | the flow through detailed placement |
| `make cts` | clock tree (`flow/cts_post.tcl`) and hold repair one corner and one mode at a time |
| `make final` | global and detailed routing, antenna repair, fill cells and the flow's GDS |
| `make gds` | seal ring and density fill (`flow/gds_finish.py`) into `build/doorway_pa/base/doorway_pa.gds` |
| `make eco` | timing repair on extracted parasitics and a new detailed route of the routed chip (`flow/eco_timing.tcl`, `flow/eco_route.tcl`), into `build/doorway_pa/eco/doorway_pa.gds`: the database of record, which `signoff run signoff/doorway_pa.toml` judges by default (`-D variant=base` judges the flow's own) |
| `make views` | the hand-off views of the database of record in `build/views/` (section below) |
| `make views-check` | reads every view once with a tool that uses it; `make views-check-fails` must reject a missing LEF, a cut SPEF and an undefined cell |
| `make own-checks` | the project's own checks of the final layout and netlist, each with its must-fail twin |
| `make signoff` | everything above from a clean checkout, through `make eco` and `make views`, the whole `signoff run --record` on the ECO's database, then the own checks on the same database |
| `make chain-map` | regenerates `doc/chain_map.rst` (every chain's full register order) from the chain map of the database of record |
| `make pinout` | regenerates `doc/pinout.rst` from the database of record; `make pinout-fails` must fail on a database and on a pad order that miss a pad |
| `make ci` | the continuous-integration set above |

The flow runs with `NUM_CORES` threads (8 unless given). `build/` is the
build folder; it may be a link to a folder elsewhere.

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
| Timing model, per corner | `doorway_pa_{slow,typ,fast}.lib` | `write_timing_model` in the functional mode, one OpenROAD session per corner | OpenSTA: read without warning, a pin for each netlist port, timing arcs present |
| Parasitics, per corner | `doorway_pa_{slow,typ,fast}.spef` | OpenRCX with the kit's nominal rules; capacitance times 1.12 (slow) and 0.88 (fast) through `*C_UNIT`, as sign-off takes it | OpenSTA `read_spef` on the netlist: no warning, only unconnected outputs and bond-pad nets unannotated |
| Constraints, per mode | `doorway_pa_{func,bist,shift,capture}.sdc` | `write_sdc` after the mode's constraints, clocks propagated, one session per mode | OpenSTA on the netlist and typical Liberty: read without warning, `check_setup` clean, timed |

The timing models carry no arcs for the results port, because it runs on
the divided clock and `write_timing_model` relates arcs only to clocks
defined on input ports. `scan_en` and `test_mode` are constant in the
functional mode and have none either.
