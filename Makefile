# ==========================================================================
# Makefile : build, flow and checks of doorway-pa
# ==========================================================================

# DIRECTIONS=16 builds the 16-direction derivative doorway_pa_d16 from the
# same sources, in a build folder of its own
CHIP      = $(if $(filter 16,$(DIRECTIONS)),doorway_pa_d16,doorway_pa)
SUFFIX    = $(if $(filter 16,$(DIRECTIONS)),_d16)
BUILD    ?= $(if $(filter 16,$(DIRECTIONS)),build/d16,build)
NUM_CORES ?= 8

# ==========================================================================
# Physical flow
# ==========================================================================

FLOW_WORK = $(abspath $(BUILD))/orfs
FLOW_MAKE = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
            NUM_CORES=$(NUM_CORES)

FLOW_VARIANT_DIR = $(if $(filter-out 16,$(DIRECTIONS)),d$(DIRECTIONS),base)
FLOW_RESULTS     = $(FLOW_WORK)/results/ihp-sg13g2/$(CHIP)/$(FLOW_VARIANT_DIR)
PLACED_DB        = $(abspath $(BUILD))/$(CHIP)/placed.odb

.PHONY: synth floorplan check-setup gpl place place-repair place-timing cts route final layout-image \
        check-floorplan check-floorplan-fails check-gpl-fails clean-flow

MODES = func bist shift capture extest

synth:
	$(FLOW_MAKE) synth

# The power grid stage checks macro legality and supplies (floorplan_checks.tcl)
floorplan:
	$(FLOW_MAKE) floorplan

# Every mode's constraints on the floorplan netlist (check_setup.tcl)
check-setup: floorplan
	$(foreach mode,$(MODES),$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_setup.tcl \
	  CHECK_SDC=$(CURDIR)/flow/constraints/$(mode).sdc RUN_LOG_NAME_STEM=2_check_$(mode) &&) true

# Global placement only: the scan chains are stitched on this database
gpl: check-setup
	$(FLOW_MAKE) 3_3_place_gp
	mkdir -p $(dir $(PLACED_DB))
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(PLACED_DB)

place: check-setup
	$(FLOW_MAKE) place

# Setup repair on the legal placement, as a stage of its own: the clock
# tree starts from 3_place.odb, and this one shows what repair can reach
place-repair: place
	$(FLOW_MAKE) place_repair_timing

# Setup slack of every mode before the tree, into the build folder
TIMING_DB ?= 3_place.odb

place-timing:
	$(foreach mode,$(MODES),$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_place_timing.tcl \
	  TIMING_DB=$(TIMING_DB) TIMING_SDC=$(CURDIR)/flow/constraints/$(mode).sdc \
	  RUN_LOG_NAME_STEM=timing_$(basename $(TIMING_DB))_$(mode) &&) true

# Clock tree with the macros clocked ahead (cts_post.tcl), hold repair at
# one corner and one mode at a time (hold_repair.tcl), then global and
# detailed routing with antenna repair and fill cells, and the flow's GDS
HOLD_STEPS = func:fast shift:fast capture:fast capture:slow extest:fast extest:slow func:slow

HOLD_DONE  = $(FLOW_RESULTS)/4_2_hold.done

cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory $(HOLD_DONE)

$(HOLD_DONE): $(FLOW_RESULTS)/4_1_cts.odb
	$(foreach step,$(HOLD_STEPS),$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl \
	  HOLD_MODE=$(word 1,$(subst :, ,$(step))) HOLD_CORNER=$(word 2,$(subst :, ,$(step))) \
	  HOLD_DB=$(FLOW_RESULTS)/4_cts.odb RUN_LOG_NAME_STEM=4_2_hold_$(subst :,_,$(step)) &&) true
	touch $@

route: cts
	$(FLOW_MAKE) route

final: route
	$(FLOW_MAKE) finish

layout-image: final
	openroad -python -exit flow/draw_layout.py \
	  --db $(FLOW_RESULTS)/6_final.odb --png runs/layout_final$(SUFFIX).png

# --------------------------------------------------------------------------
# GDS with seal ring and fill
# --------------------------------------------------------------------------

.PHONY: gds

FINAL_GDS = $(abspath $(BUILD))/$(CHIP)/$(FLOW_VARIANT_DIR)/$(CHIP).gds
KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds flow/gds_finish.py
	mkdir -p $(dir $@)
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/gds_finish.py -rd top=$(CHIP) \
	  -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$@

$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory final

# --------------------------------------------------------------------------
# Timing ECO on the routed chip
# --------------------------------------------------------------------------

.PHONY: eco

# One extraction of the routed chip (eco_session.tcl), timed in each test
# mode and at each corner for the hold and clock slew misses that the
# repair round should mend (eco_analyse.tcl). The round itself
# (eco_timing.tcl) runs in func at the slow corner: delay on hold paths,
# buffers on long wires and at clock pins, setup and hold repair. Then one
# detailed route of every signal net (eco_route.tcl). A second round of
# the same scripts starts from that route's own extraction, because the
# full route moves wires that the first round judged on the old ones
# (r21: a statistics path at +0.06 ns before the route and -0.256 ns
# after). It repairs to 0.3 ns of setup and 0.1 ns of hold, and its route
# takes only the nets that it changed, so every other path keeps the
# wires that it was judged on; with a full route instead, one path moved
# by 0.146 ns (r22). That route gives the flow's final report and GDS,
# seal ring and fill. A round of capture-mode hold repair cleared the res_ready hold
# misses but put 214 results record registers over setup in func, which
# that session cannot see, so it is not run.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(CHIP)/eco
ECO_ROUND_2 = $(ECO_RESULTS)/round_2
ECO_GDS     = $(abspath $(BUILD))/$(CHIP)/eco/$(CHIP).gds
# Capture-mode hold on SCE needs 1.23 ns at the slow corner and 0.68 ns
# at the fast one, and shift-mode hold from res_ready 0.76 and 0.35 ns
# (r15). A second delay cell of 0.25 ns left res_ready 0.05 ns short at
# every corner (r17).
# The 12-direction chip's res_ready trunk keeps one cell, and the round's
# hold plan gives sent_toggle, which needs 0.31 ns fast and 0.75 ns slow
# before the ECO against 0.16 ns slow at the next endpoint, delay on its
# own path (eco_timing.tcl). Behind two trunk cells the results record
# registers missed setup from res_ready by 0.018 ns in r34. The
# derivative keeps two trunk cells and leaves res_ready to them, with
# which release 1.2 and the release run r35 were judged.
ECO_SCAN_EN_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
ECO_READY_CELLS   = $(if $(filter 16,$(DIRECTIONS)),sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd3_1)
ECO_HOLD_SKIP     = scan_en $(if $(filter 16,$(DIRECTIONS)),res_ready)
ECO_FLOW    = $(FLOW_MAKE) FLOW_VARIANT=eco
ECO_ANALYSIS_RUNS = func_fast func_typ shift_slow shift_fast capture_slow capture_fast
# Clock pin slew is held to 150 ps at the typical corner. A buffer at a
# clock pin delays that register's capture clock by up to 0.25 ns, so hold
# is analysed to 0.35 ns.
ECO_CLOCK_SLEW    = 0.14
ECO_LIMITS  = ECO_MACRO_SLEW=0.5 ECO_REGISTER_PF=0.27 ECO_FAR_UM=100 ECO_DRIVE_SETUP=0.2 ECO_SPLIT_HOLD=0.2 \
              ECO_DRIVE_SLACK=0.2 ECO_BUFFER_PF=0.25 ECO_BUFFER_CELL=sg13g2_buf_8 \
              ECO_DRIVE_CELL=sg13g2_buf_16 ECO_CLOCK_CELL=sg13g2_buf_16 \
              ECO_MACRO_OUTPUT_PF=0.056 ECO_MACRO_OUTPUT_CELL=sg13g2_buf_8 ECO_GATE_SLEW=2.0 ECO_GATE_PF=0.25 \
              ECO_CLOCK_HOLD=0.25
# Gate outputs from 100 fF get a buffer beside them, and from 80 fF in the
# second round. In the derivative's trial r26 a nor4_2 into 89 fF over
# 450 um (1.2 ns of slew) held the labeler's label_overflow_pulse at
# -0.201 ns after that round, which had only sized cells and swapped pins on
# the path. In r29 a nand3_1 into 99 fF held the labeler's candidate_label
# at -0.413 ns in the 12-direction chip, which had kept 100 fF. At 80 fF
# the same endpoint still missed by 0.0003 ns in r31, behind an a221oi_1
# into 65 fF (1.24 ns) and a nand3_1 into 55 fF (0.64 ns), which the
# second round had read at +0.19 ns after sizing cells and swapping pins on
# nets that it then timed without their extraction (EST-0027). The
# second round of both chips takes gates from 50 fF: at 80 fF the
# derivative's line_overflow_pulse missed by 0.100 ns in r46, behind an
# o21ai_1 into 68.5 fF (0.70 ns) and a nor4_2 into 69.1 fF (0.84 ns),
# which the plan at 50 fF buffers (r47).
ECO_DRIVE_PF_1 = 0.1
ECO_DRIVE_PF_2 = 0.05

eco: $(ECO_GDS)

# Round 1 on the flow's database, round 2 on round 1's route
$(ECO_RESULTS)/nominal.spef: $(FINAL_GDS) flow/eco_session.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	$(ECO_FLOW) ECO_WORK=$(ECO_RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/eco_session.tcl \
	  RUN_LOG_NAME_STEM=eco_0_extract ECO_MODE=func ECO_CORNER=typ ECO_INPUT_DB=$(FLOW_RESULTS)/6_final.odb

$(ECO_ROUND_2)/nominal.spef: $(ECO_RESULTS)/eco_2_route.odb flow/eco_session.tcl
	mkdir -p $(ECO_ROUND_2)
	rm -f $@
	$(ECO_FLOW) ECO_WORK=$(ECO_ROUND_2) run RUN_SCRIPT=$(CURDIR)/flow/eco_session.tcl \
	  RUN_LOG_NAME_STEM=eco_3_extract ECO_MODE=func ECO_CORNER=typ ECO_INPUT_DB=$<

$(ECO_RESULTS)/analysis_%.txt: $(ECO_RESULTS)/nominal.spef flow/eco_analyse.tcl
	$(ECO_FLOW) ECO_WORK=$(ECO_RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/eco_analyse.tcl RUN_LOG_NAME_STEM=eco_0_$* \
	  ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	  ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW) ECO_ANALYSIS_MARGIN=0.35 \
	  ECO_INPUT_DB=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT=$@

$(ECO_ROUND_2)/analysis_%.txt: $(ECO_ROUND_2)/nominal.spef flow/eco_analyse.tcl
	$(ECO_FLOW) ECO_WORK=$(ECO_ROUND_2) run RUN_SCRIPT=$(CURDIR)/flow/eco_analyse.tcl RUN_LOG_NAME_STEM=eco_3_$* \
	  ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	  ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW) ECO_ANALYSIS_MARGIN=0.35 \
	  ECO_INPUT_DB=$(ECO_RESULTS)/eco_2_route.odb ECO_OUTPUT=$@

# The six timing sessions of a round run side by side
ECO_ANALYSIS_1 = $(foreach run,$(ECO_ANALYSIS_RUNS),$(ECO_RESULTS)/analysis_$(run).txt)
ECO_ANALYSIS_2 = $(foreach run,$(ECO_ANALYSIS_RUNS),$(ECO_ROUND_2)/analysis_$(run).txt)

$(ECO_RESULTS)/analysis.done: $(ECO_RESULTS)/nominal.spef flow/eco_analyse.tcl
	$(MAKE) --no-print-directory -j $(words $(ECO_ANALYSIS_RUNS)) $(ECO_ANALYSIS_1)
	touch $@

$(ECO_ROUND_2)/analysis.done: $(ECO_ROUND_2)/nominal.spef flow/eco_analyse.tcl
	$(MAKE) --no-print-directory -j $(words $(ECO_ANALYSIS_RUNS)) $(ECO_ANALYSIS_2)
	touch $@

# The delay in the scan_en and res_ready trunks goes in once, in round 1
$(ECO_RESULTS)/eco_1_func.odb: $(ECO_RESULTS)/analysis.done flow/eco_timing.tcl flow/eco_session.tcl
	$(ECO_FLOW) ECO_WORK=$(ECO_RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_1_func \
	  ECO_MODE=func ECO_CORNER=slow ECO_STEPS="scan_hold setup hold" ECO_PREFIX=eco \
	  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 \
	  ECO_SCAN_EN_CELLS="$(ECO_SCAN_EN_CELLS)" ECO_READY_CELLS="$(ECO_READY_CELLS)" \
	  ECO_ANALYSIS="$(ECO_ANALYSIS_1)" ECO_HOLD_SKIP="$(ECO_HOLD_SKIP)" $(ECO_LIMITS) ECO_DRIVE_PF=$(ECO_DRIVE_PF_1) \
	  ECO_INPUT_DB=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT_DB=$@

$(ECO_ROUND_2)/eco_4_func.odb: $(ECO_ROUND_2)/analysis.done flow/eco_timing.tcl flow/eco_session.tcl
	$(ECO_FLOW) ECO_WORK=$(ECO_ROUND_2) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_4_func \
	  ECO_MODE=func ECO_CORNER=slow ECO_STEPS="setup hold" ECO_PREFIX=eco2 \
	  ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.1 \
	  ECO_ANALYSIS="$(ECO_ANALYSIS_2)" ECO_HOLD_SKIP="$(ECO_HOLD_SKIP)" $(ECO_LIMITS) ECO_DRIVE_PF=$(ECO_DRIVE_PF_2) \
	  ECO_INPUT_DB=$(ECO_RESULTS)/eco_2_route.odb ECO_OUTPUT_DB=$@

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_RESULTS)/eco_1_func.odb flow/eco_route.tcl flow/antenna_diodes.tcl
	$(ECO_FLOW) ECO_WORK=$(ECO_RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	  ECO_INPUT_DB=$< ECO_OUTPUT_DB=$@

$(ECO_RESULTS)/eco_5_route.odb: $(ECO_ROUND_2)/eco_4_func.odb flow/eco_route.tcl flow/antenna_diodes.tcl
	$(ECO_FLOW) ECO_WORK=$(ECO_ROUND_2) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_5_route \
	  ECO_ROUTE_NETS=$(ECO_ROUND_2)/eco_nets.txt ECO_INPUT_DB=$< ECO_OUTPUT_DB=$@

# A gate that the route's antenna rounds leave over the limit moves, with a
# diode of its own, into the nearest gap that holds both (eco_antenna.tcl)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_5_route.odb flow/eco_antenna.tcl
	$(ECO_FLOW) ECO_WORK=$(ECO_ROUND_2) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=eco_6_antenna \
	  ECO_INPUT_DB=$< ECO_OUTPUT_DB=$@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/scan_chains.csv $(ECO_RESULTS)/scan_chains.csv

$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) ECO_WORK=$(ECO_RESULTS) do-6_report do-gds

$(ECO_GDS): $(ECO_RESULTS)/6_final.gds flow/gds_finish.py
	mkdir -p $(dir $@)
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/gds_finish.py -rd top=$(CHIP) \
	  -rd input=$< -rd output=$@

check-floorplan: gpl
	openroad -python -exit flow/check_floorplan.py \
	  --db $(PLACED_DB) --config flow/config.mk

# The check must reject signals above Metal5 and a rotated macro
ROTATED_DB = $(abspath $(BUILD))/$(CHIP)/rotated.odb

check-floorplan-fails: gpl
	! openroad -python -exit flow/check_floorplan.py \
	  --db $(PLACED_DB) --config tests/cases/floorplan/signals_on_topmetal1.mk
	PLACED_DB=$(PLACED_DB) ROTATED_DB=$(ROTATED_DB) \
	  openroad -exit -no_splash tests/cases/floorplan/rotate_macro.tcl
	! openroad -python -exit flow/check_floorplan.py \
	  --db $(ROTATED_DB) --config flow/config.mk

# Each CI check must reject its bad input, and for the expected reason
FLOORPLAN_DB = $(FLOW_RESULTS)/2_floorplan.odb
BAD_DB       = $(abspath $(BUILD))/$(CHIP)/bad_floorplan.odb
BAD_LOG      = $(abspath $(BUILD))/$(CHIP)/bad_floorplan.log

check-gpl-fails: floorplan
	mkdir -p $(dir $(BAD_DB))
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_setup.tcl RUN_LOG_NAME_STEM=2_check_bad \
	  CHECK_SDC=$(CURDIR)/tests/cases/floorplan/unmatched_name.sdc > $(BAD_LOG) 2>&1; \
	  test $$? -ne 0 && grep -q 'STA-0363' $(BAD_LOG)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_setup.tcl RUN_LOG_NAME_STEM=2_check_bad \
	  CHECK_SDC=$(CURDIR)/tests/cases/floorplan/unconstrained_output.sdc > $(BAD_LOG) 2>&1; \
	  test $$? -ne 0 && grep -q 'CHECK unconstrained endpoints: res_data' $(BAD_LOG)
	PLACED_DB=$(FLOORPLAN_DB) ROTATED_DB=$(BAD_DB) \
	  openroad -exit -no_splash tests/cases/floorplan/rotate_macro.tcl
	CHECK_DB=$(BAD_DB) openroad -exit -no_splash flow/floorplan_checks.tcl > $(BAD_LOG) 2>&1; \
	  test $$? -ne 0 && grep -q 'FLW-0021' $(BAD_LOG)
	FLOORPLAN_DB=$(FLOORPLAN_DB) BAD_DB=$(BAD_DB) \
	  openroad -exit -no_splash tests/cases/floorplan/overlap_macros.tcl
	CHECK_DB=$(BAD_DB) openroad -exit -no_splash flow/floorplan_checks.tcl > $(BAD_LOG) 2>&1; \
	  test $$? -ne 0 && grep -q 'FLW-0021' $(BAD_LOG)
	FLOORPLAN_DB=$(FLOORPLAN_DB) BAD_DB=$(BAD_DB) \
	  openroad -exit -no_splash tests/cases/floorplan/unconnected_supply.tcl
	CHECK_DB=$(BAD_DB) openroad -exit -no_splash flow/floorplan_checks.tcl > $(BAD_LOG) 2>&1; \
	  test $$? -ne 0 && grep -q 'PSM-0069' $(BAD_LOG)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

.PHONY: views views-check views-check-fails

# From the ECO's database and GDS by default. A database and GDS given as
# VIEWS_DB and VIEWS_GDS are read as they are, and nothing is rebuilt.
VIEWS_DB     ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS    ?= $(ECO_GDS)
VIEWS_DIR     = $(abspath $(BUILD))/views
VIEW_CORNERS  = slow typ fast
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEW_ENV      = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

VIEWS = $(VIEWS_DIR)/$(CHIP).gds $(VIEWS_DIR)/$(CHIP).lef $(VIEWS_DIR)/$(CHIP).v \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(CHIP)_$(corner).lib $(VIEWS_DIR)/$(CHIP)_$(corner).spef) \
        $(foreach mode,$(MODES),$(VIEWS_DIR)/$(CHIP)_$(mode).sdc)

views: $(VIEWS)

$(VIEWS_DIR)/$(CHIP).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(CHIP).lef $(VIEWS_DIR)/$(CHIP).v &: $(VIEWS_DB) flow/write_abstract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_TOP=$(CHIP) $(VIEW_ENV) openroad -exit -no_splash flow/write_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1

# One corner per session, so that no corner takes another's delays
$(VIEWS_DIR)/$(CHIP)_%.lib $(VIEWS_DIR)/$(CHIP)_%.spef: $(VIEWS_DB) flow/write_views.tcl flow/views_common.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=$* VIEWS_TOP=$(CHIP) $(VIEW_ENV) openroad -exit -no_splash flow/write_views.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1

$(VIEWS_DIR)/$(CHIP)_%.sdc: $(VIEWS_DB) flow/write_mode_sdc.tcl flow/views_common.tcl $(wildcard flow/constraints/*)
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$* VIEWS_TOP=$(CHIP) $(VIEW_ENV) openroad -exit -no_splash flow/write_mode_sdc.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1

# Every view read once by a tool that takes it
views-check:
	python3 flow/check_views.py --views $(VIEWS_DIR) --tech-lef $(TECH_LEF) --top $(CHIP)

# A view missing, a SPEF cut short, a netlist with an undefined module and
# a timing model without the results port's arcs must each fail, and for
# that reason
BAD_VIEWS = $(abspath $(BUILD))/views_bad

views-check-fails:
	python3 tests/cases/views/break_views.py --views $(VIEWS_DIR) --out $(BAD_VIEWS)/missing_lef --case missing_lef --top $(CHIP)
	python3 flow/check_views.py --views $(BAD_VIEWS)/missing_lef --tech-lef $(TECH_LEF) --top $(CHIP) > $(BAD_VIEWS)/missing_lef.out 2>&1; \
	  test $$? -eq 1 && grep -q '^VIEWS FAIL lef .*: missing' $(BAD_VIEWS)/missing_lef.out
	python3 tests/cases/views/break_views.py --views $(VIEWS_DIR) --out $(BAD_VIEWS)/cut_spef --case cut_spef --top $(CHIP)
	python3 flow/check_views.py --views $(BAD_VIEWS)/cut_spef --tech-lef $(TECH_LEF) --top $(CHIP) > $(BAD_VIEWS)/cut_spef.out 2>&1; \
	  test $$? -eq 1 && grep -q '^VIEWS FAIL spef slow .* unannotated' $(BAD_VIEWS)/cut_spef.out
	python3 tests/cases/views/break_views.py --views $(VIEWS_DIR) --out $(BAD_VIEWS)/missing_module --case missing_module --top $(CHIP)
	python3 flow/check_views.py --views $(BAD_VIEWS)/missing_module --tech-lef $(TECH_LEF) --top $(CHIP) > $(BAD_VIEWS)/missing_module.out 2>&1; \
	  test $$? -eq 1 && grep -q '^VIEWS FAIL netlist .*not part of the design' $(BAD_VIEWS)/missing_module.out
	python3 tests/cases/views/break_views.py --views $(VIEWS_DIR) --out $(BAD_VIEWS)/no_results_arcs --case no_results_arcs --top $(CHIP)
	python3 flow/check_views.py --views $(BAD_VIEWS)/no_results_arcs --tech-lef $(TECH_LEF) --top $(CHIP) > $(BAD_VIEWS)/no_results_arcs.out 2>&1; \
	  test $$? -eq 1 && grep -q '^VIEWS FAIL liberty fast .*no rising_edge arc from clk' $(BAD_VIEWS)/no_results_arcs.out

# --------------------------------------------------------------------------
# Own checks of the final layout
# --------------------------------------------------------------------------

.PHONY: utilization utilization-fails clock-report clock-report-fails ir-bist ir-bist-tree ir-bist-fails \
        wire-layers wire-layers-fails

# The database of record is the timing ECO's (make eco)
RECORD_RESULTS = $(ECO_RESULTS)
FINAL_DB       = $(RECORD_RESULTS)/6_final.odb
FINAL_SPEF     = $(RECORD_RESULTS)/6_final.spef
OWN_LOG    = $(abspath $(BUILD))/own_check.log

# Standard cells and macros over the core, against 53%
utilization:
	openroad -python -exit flow/report_utilization.py --db $(FINAL_DB)

utilization-fails:
	openroad -python -exit flow/report_utilization.py --db $(FINAL_DB) \
	  @tests/cases/utilization/target_60.args > $(OWN_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q 'UTILIZATION FAIL' $(OWN_LOG)

# Insertion delay, skew, macro lead and port registers, one corner a session
# The clk tree is designed to a register skew of a tenth of the period
# (0.87 ns) at both corners, the gated lane branches included, with every
# SRAM ahead of the register mean
CLK_MAX_SKEW_NS ?= 0.87

clock-report:
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLK_MAX_SKEW_NS=$(CLK_MAX_SKEW_NS) \
	  openroad -exit -no_splash flow/report_clocks.tcl

clock-report-fails:
	CLOCK_DB=$(FLOW_RESULTS)/3_place.odb CLOCK_CORNER=slow \
	  openroad -exit -no_splash flow/report_clocks.tcl > $(OWN_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q 'FAIL no tree' $(OWN_LOG)
	set -a && . tests/cases/clocks/tight_skew.env && CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) \
	  openroad -exit -no_splash flow/report_clocks.tcl > $(OWN_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q 'FAIL clk skew' $(OWN_LOG)

# Routed signal and clock wires on Metal5 at most. It stands in for
# sign-off's top-layer item, which counts the bond-pad pins of the signal
# ports on TopMetal2 as nets above Metal5.
wire-layers:
	openroad -python -exit flow/check_wire_layers.py --db $(FINAL_DB)

wire-layers-fails:
	openroad -python -exit flow/check_wire_layers.py --db $(FINAL_DB) \
	  @tests/cases/routing/top_layer_metal4.args > $(OWN_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q 'WIRES FAIL' $(OWN_LOG)

# Antenna ratios in the GDS, with the metal and gates inside the SRAMs and
# pads. The kit's deck counts a driver that only a higher metal joins, so
# the run-time copy counts a driver or diode only from the metal checked
# so far. A ratio up to 220 against the deck's 200 may stand.
ANTENNA_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR     = $(abspath $(BUILD))/antenna_gds
ANTENNA_DECK    = $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_THREADS ?= 4

.PHONY: antenna-gds antenna-gds-fails antenna-deck

antenna-deck:
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_RULES)'|" $(ANTENNA_RULES)/antenna.drc > $(ANTENNA_DECK)
	! grep -q 'area(d) > 0.16 ? 1 : 0' $(ANTENNA_DECK)
	grep -q '{ "d" => diode, var =>' $(ANTENNA_DECK)
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DECK)

antenna-gds: antenna-deck
	klayout -b -r $(ANTENNA_DECK) -rd input=$(ECO_GDS) -rd topcell=$(CHIP) -rd threads=$(ANTENNA_THREADS) \
	  -rd report=$(ANTENNA_DIR)/$(CHIP).lyrdb > $(ANTENNA_DIR)/$(CHIP).log 2>&1
	openroad -python -exit flow/check_antenna_gds.py --rdb $(ANTENNA_DIR)/$(CHIP).lyrdb --db $(FINAL_DB)

antenna-gds-fails: antenna-deck
	klayout -b -r tests/cases/antenna/make_gates.py -rd output=$(ANTENNA_DIR)/gates.gds
	klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_DIR)/gates.gds -rd topcell=antenna_gates -rd threads=1 \
	  -rd report=$(ANTENNA_DIR)/gates.lyrdb > $(ANTENNA_DIR)/gates.log 2>&1
	python3 flow/check_antenna_gds.py --rdb $(ANTENNA_DIR)/gates.lyrdb > $(OWN_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q '^ANTENNA FAIL gate at (0.500, 0.500): 800.0 on Metal1' $(OWN_LOG) \
	  && grep -q '^ANTENNA STANDS gate at (100.500, 0.500): 208.1 on Metal1' $(OWN_LOG) \
	  && ! grep -q '(200.500, 0.500)' $(OWN_LOG)

# Static drop of the all-macro BIST run at 1.25 times its power, against 2%
ir-bist:
	IR_DB=$(FINAL_DB) IR_SPEF=$(FINAL_SPEF) IR_DIR=$(abspath $(BUILD))/ir_bist \
	  openroad -exit -no_splash flow/ir_bist.tcl

# The same on the first database with its clock tree, with placement
# parasitics. Before the tree the registers' clock pins see the slew of
# one unbuffered net, which multiplies their internal power (r26).
ir-bist-tree:
	IR_DB=$(FLOW_RESULTS)/4_cts.odb IR_DIR=$(abspath $(BUILD))/ir_bist_tree \
	  openroad -exit -no_splash flow/ir_bist.tcl

ir-bist-fails:
	set -a && . tests/cases/ir_bist/one_pad_per_rail.env && IR_DB=$(FINAL_DB) IR_SPEF=$(FINAL_SPEF) \
	  IR_DIR=$(abspath $(BUILD))/ir_bist_bad openroad -exit -no_splash flow/ir_bist.tcl > $(OWN_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q 'IR FAIL VDD' $(OWN_LOG)

# Slack of the one-cycle macro loops at the slow corner, enables included
.PHONY: loop-report

loop-report:
	LOOP_DB=$(FINAL_DB) LOOP_SPEF=$(VIEWS_DIR)/$(CHIP)_slow.spef \
	  openroad -exit -no_splash flow/report_loops.tcl

# The same on the legal placement, on the database with its tree and hold
# repair, and on the flow's routed database before the ECO, with the
# ECO's first extraction at the slow corner's scale
FLOW_SLOW_SPEF = $(ECO_RESULTS)/flow_slow.spef

.PHONY: loop-report-place loop-report-tree loop-report-flow

loop-report-place:
	LOOP_DB=$(FLOW_RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash flow/report_loops.tcl

loop-report-tree:
	LOOP_DB=$(FLOW_RESULTS)/4_cts.odb LOOP_TREE=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash flow/report_loops.tcl

loop-report-flow: $(ECO_RESULTS)/nominal.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $< > $(FLOW_SLOW_SPEF)
	LOOP_DB=$(FLOW_RESULTS)/6_final.odb LOOP_SPEF=$(FLOW_SLOW_SPEF) \
	  openroad -exit -no_splash flow/report_loops.tcl

# --------------------------------------------------------------------------
# Simulations of the final netlist
# --------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-fails bist-sim bist-sim-fails reset-check reset-check-fails \
        boundary-sim boundary-sim-fails

NETSIM_NETLIST ?= $(RECORD_RESULTS)/6_final.v
NETSIM_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.csv
NETSIM_WORK     = $(abspath $(BUILD))/netsim

# Flush, loads and unloads of every chain, captures pulsing one clock, an
# rst_n pulse in capture after which SCAN must still be held, and a
# position code that gives every register of the chip a value of its own
scan-sim:
	python3 tb/netlist/scan_sim.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) \
	  --top $(CHIP) --work $(NETSIM_WORK)/scan

# Wrong chain maps, one simulation each, NETSIM_JOBS side by side: two
# neighbouring registers swapped, one left out, two registers two bits
# apart swapped and one exchanged with the same bit of another chain. The
# last two leave the alternating load as it was and must fail on the
# position code.
NETSIM_JOBS ?= 4
SCAN_TWINS   = scan-twin-swapped scan-twin-short scan-twin-two-apart scan-twin-exchanged
CORRUPT_MAP  = python3 tests/cases/scan/corrupt_chain_map.py --map $(NETSIM_CHAINS)

.PHONY: $(SCAN_TWINS)

scan-sim-fails:
	$(MAKE) --no-print-directory -k -j$(NETSIM_JOBS) --output-sync=target $(SCAN_TWINS)

scan-twin-swapped:
	mkdir -p $(NETSIM_WORK)
	$(CORRUPT_MAP) --out $(NETSIM_WORK)/swapped_chains.csv --mode swap
	python3 tb/netlist/scan_sim.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_WORK)/swapped_chains.csv \
	  --top $(CHIP) --work $(NETSIM_WORK)/scan_swapped > $(NETSIM_WORK)/scan_swapped.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL alternating load' $(NETSIM_WORK)/scan_swapped.out

scan-twin-short:
	mkdir -p $(NETSIM_WORK)
	$(CORRUPT_MAP) --out $(NETSIM_WORK)/short_chains.csv --mode drop
	python3 tb/netlist/scan_sim.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_WORK)/short_chains.csv \
	  --top $(CHIP) --work $(NETSIM_WORK)/scan_short > $(NETSIM_WORK)/scan_short.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL flush ' $(NETSIM_WORK)/scan_short.out

scan-twin-two-apart:
	mkdir -p $(NETSIM_WORK)
	$(CORRUPT_MAP) --out $(NETSIM_WORK)/two_apart_chains.csv --mode swap --chain 5 --distance 2
	python3 tb/netlist/scan_sim.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_WORK)/two_apart_chains.csv \
	  --top $(CHIP) --work $(NETSIM_WORK)/scan_two_apart > $(NETSIM_WORK)/scan_two_apart.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL position code' $(NETSIM_WORK)/scan_two_apart.out && \
	  grep -q '^PASS alternating load' $(NETSIM_WORK)/scan_two_apart.out

scan-twin-exchanged:
	mkdir -p $(NETSIM_WORK)
	$(CORRUPT_MAP) --out $(NETSIM_WORK)/exchanged_chains.csv --mode exchange --chain 3 --other 7
	python3 tb/netlist/scan_sim.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_WORK)/exchanged_chains.csv \
	  --top $(CHIP) --work $(NETSIM_WORK)/scan_exchanged > $(NETSIM_WORK)/scan_exchanged.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL position code' $(NETSIM_WORK)/scan_exchanged.out && \
	  grep -q '^PASS alternating load' $(NETSIM_WORK)/scan_exchanged.out

# BIST through the TAP on clean models, then with one stuck cell in each
# macro in turn, which must be named. Every run is a single-threaded
# simulation of its own (one to two minutes), NETSIM_JOBS side by side.
NETSIM_MACROS = $(shell seq 0 $$(( $(or $(DIRECTIONS),12) / 2 + 4 )))
BIST_STUCK    = $(addprefix bist-run-stuck-,$(NETSIM_MACROS))
BIST_SIM      = python3 tb/netlist/bist_sim.py --netlist $(NETSIM_NETLIST) --macros $(words $(NETSIM_MACROS))

.PHONY: bist-run-clean $(BIST_STUCK) bist-twin-judged-clean bist-twin-wrong-index

bist-sim:
	$(MAKE) --no-print-directory -k -j$(NETSIM_JOBS) --output-sync=target bist-run-clean $(BIST_STUCK)

bist-run-clean:
	$(BIST_SIM) --top $(CHIP) --faults none --work $(NETSIM_WORK)/bist_clean

$(BIST_STUCK): bist-run-stuck-%:
	$(BIST_SIM) --top $(CHIP) --faults $* --no-clean --work $(NETSIM_WORK)/bist_stuck_$*

# The stuck run of macro 7 judged as a clean run, and as if it named macro 8
bist-sim-fails:
	$(MAKE) --no-print-directory -k -j$(NETSIM_JOBS) --output-sync=target \
	  bist-twin-judged-clean bist-twin-wrong-index

bist-twin-judged-clean:
	mkdir -p $(NETSIM_WORK)
	$(BIST_SIM) --top $(CHIP) --faults 7 --no-clean --expect clean --work $(NETSIM_WORK)/bist_judged_clean \
	  > $(NETSIM_WORK)/bist_judged_clean.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL stuck macro 7 ' $(NETSIM_WORK)/bist_judged_clean.out

bist-twin-wrong-index:
	mkdir -p $(NETSIM_WORK)
	$(BIST_SIM) --top $(CHIP) --faults 7 --no-clean --expect 8 --work $(NETSIM_WORK)/bist_wrong_index \
	  > $(NETSIM_WORK)/bist_wrong_index.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL stuck macro 7 .*first_fail 8$$' $(NETSIM_WORK)/bist_wrong_index.out

# Four-state reset in Icarus: no control output unknown after rst_n
reset-check:
	python3 tb/netlist/reset_check.py --netlist $(NETSIM_NETLIST) --macros $(words $(NETSIM_MACROS)) \
	  --top $(CHIP) --work $(NETSIM_WORK)/reset

reset-check-fails:
	mkdir -p $(NETSIM_WORK)
	python3 tests/cases/reset_check/tie_reset.py --netlist $(NETSIM_NETLIST) --out $(NETSIM_WORK)/tied_reset.v
	python3 tb/netlist/reset_check.py --netlist $(NETSIM_WORK)/tied_reset.v --top $(CHIP) --work $(NETSIM_WORK)/reset_tied \
	  > $(NETSIM_WORK)/reset_tied.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL during rst_n' $(NETSIM_WORK)/reset_tied.out

# Boundary scan through the pins with the register, cells and codes read
# from the BSDL file alone: IDCODE, every BYPASS code, SAMPLE/PRELOAD of the
# inputs, EXTEST of every output and of the spi_miso enable, and a TAP reset
# by five TCK cycles in the middle of an EXTEST scan
BSDL_FILE ?= doc/$(CHIP).bsd

boundary-sim:
	python3 tb/netlist/boundary_sim.py --netlist $(NETSIM_NETLIST) --bsdl $(BSDL_FILE) \
	  --top $(CHIP) --work $(NETSIM_WORK)/boundary

# The BSDL file with the ports of cells 25 and 26 exchanged
boundary-sim-fails:
	mkdir -p $(NETSIM_WORK)
	python3 tests/cases/bsdl/corrupt_bsdl.py --bsdl $(BSDL_FILE) --out $(NETSIM_WORK)/swapped_cells.bsd \
	  --mode swap --cells 25,26
	python3 tb/netlist/boundary_sim.py --netlist $(NETSIM_NETLIST) --bsdl $(NETSIM_WORK)/swapped_cells.bsd \
	  --top $(CHIP) --work $(NETSIM_WORK)/boundary_swapped > $(NETSIM_WORK)/boundary_swapped.out 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL extest outputs .* cell 25 (res_data\[0\])' $(NETSIM_WORK)/boundary_swapped.out

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

.PHONY: check-chains check-chains-fails

# Chains are traced on the stitched global placement, or on CHAINS_DB
CHAINS_DB  ?= $(PLACED_DB)
CHAIN_MAP   = $(FLOW_RESULTS)/scan_chains.csv
BROKEN_DB   = $(abspath $(BUILD))/$(CHIP)/broken_chains.odb

check-chains: gpl
	openroad -python -exit flow/check_chains.py --db $(CHAINS_DB)

# The check must reject an unbalanced chain, a chain that ends on a
# synchronizer's first stage, and a scan enable off the scan_en pad
check-chains-fails: gpl
	$(foreach case,unbalance_chains end_on_first_stage stray_scan_enable, \
	  STITCHED_DB=$(PLACED_DB) CHAIN_MAP=$(CHAIN_MAP) BROKEN_DB=$(BROKEN_DB) \
	    openroad -exit -no_splash tests/cases/scan/$(case).tcl && \
	  ! openroad -python -exit flow/check_chains.py --db $(BROKEN_DB) &&) true

# --------------------------------------------------------------------------
# Boundary-scan register
# --------------------------------------------------------------------------

.PHONY: boundary-order boundary-order-fails boundary-clocks boundary-clocks-fails

# The register is traced from the tdi pad on the stitched global placement,
# or on BOUNDARY_DB, and its order compared with the pads around the ring
BOUNDARY_DB  ?= $(PLACED_DB)
SWAPPED_DB    = $(abspath $(BUILD))/$(CHIP)/swapped_pads.odb
BOUNDARY_LOG  = $(abspath $(BUILD))/$(CHIP)/boundary_check.log

boundary-order: gpl
	openroad -python -exit flow/check_boundary_order.py --db $(BOUNDARY_DB)

# Two neighbouring results pads exchanged in a copy of the database
boundary-order-fails: gpl
	openroad -python -exit tests/cases/boundary/swap_pads.py --db $(BOUNDARY_DB) --out $(SWAPPED_DB)
	openroad -python -exit flow/check_boundary_order.py --db $(SWAPPED_DB) > $(BOUNDARY_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q '^BOUNDARY FAIL order at pad' $(BOUNDARY_LOG)

# Observe taps on the clk and pix_clk pad nets ahead of their trees, and
# the tck tree at every boundary register, once the trees are built
BOUNDARY_TREE_DB ?= $(FLOW_RESULTS)/4_cts.odb
TAP_ON_TREE_DB    = $(abspath $(BUILD))/$(CHIP)/tap_on_tree.odb

boundary-clocks:
	openroad -python -exit flow/check_boundary_clocks.py --db $(BOUNDARY_TREE_DB)

# The clk tap moved onto a tree net, and the placement before the trees
boundary-clocks-fails:
	mkdir -p $(dir $(TAP_ON_TREE_DB))
	openroad -python -exit tests/cases/boundary/tap_on_tree.py --db $(BOUNDARY_TREE_DB) --out $(TAP_ON_TREE_DB)
	openroad -python -exit flow/check_boundary_clocks.py --db $(TAP_ON_TREE_DB) > $(BOUNDARY_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q '^BOUNDARY FAIL tap clk on the tree' $(BOUNDARY_LOG)
	openroad -python -exit flow/check_boundary_clocks.py --db $(FLOW_RESULTS)/3_place.odb > $(BOUNDARY_LOG) 2>&1; \
	  test $$? -eq 1 && grep -q '^BOUNDARY FAIL tck at u_bsr_' $(BOUNDARY_LOG)

clean-flow:
	rm -rf $(FLOW_WORK) $(abspath $(BUILD))/$(CHIP)

# --------------------------------------------------------------------------
# Pinout and chain map for the test house
# --------------------------------------------------------------------------

.PHONY: pinout pinout-fails chain-map chain-map-fails bsdl bsdl-check bsdl-check-fails

# Both come from the database of record, the timing ECO's. The ECO repairs
# timing only and stitches no chain, so it carries the stitcher's map.
RECORD_DB        ?= $(FINAL_DB)
RECORD_CHAIN_MAP ?= $(ECO_RESULTS)/scan_chains.csv
RECORD_RUN       ?=
RECORD_BUILD     ?= $(BUILD)
DOC_WORK          = $(abspath $(BUILD))/doc_checks

# Paths are printed in the documents from the build folder on
in_build = $(patsubst $(abspath $(RECORD_BUILD))/%,build/%,$(abspath $(1)))

pinout:
	openroad -python -exit flow/pinout.py --db $(RECORD_DB) --out doc/pinout$(SUFFIX).rst \
	  --label "$(call in_build,$(RECORD_DB))$(if $(RECORD_RUN), of run $(RECORD_RUN))"

# A pad missing from the database, and a pad missing from the pad order
pinout-fails:
	mkdir -p $(DOC_WORK)
	openroad -python -exit tests/cases/pinout/remove_pad.py --db $(RECORD_DB) \
	  --out $(DOC_WORK)/without_irq.odb --pad irq
	openroad -python -exit flow/pinout.py --db $(DOC_WORK)/without_irq.odb \
	  --out $(DOC_WORK)/pinout.rst > $(DOC_WORK)/pinout_without_irq.out 2>&1; \
	  test $$? -eq 1 && grep -q '^PINOUT FAIL 1 pads missing from the database: u_pad_irq' \
	  $(DOC_WORK)/pinout_without_irq.out
	python3 tests/cases/pinout/drop_from_pad_order.py --order flow/pad_order.tcl \
	  --out $(DOC_WORK)/pad_order_without_irq.tcl --pad irq
	openroad -python -exit flow/pinout.py --db $(RECORD_DB) --pad-order $(DOC_WORK)/pad_order_without_irq.tcl \
	  --out $(DOC_WORK)/pinout.rst > $(DOC_WORK)/pinout_order.out 2>&1; \
	  test $$? -eq 1 && grep -q '^PINOUT FAIL 1 pads not in the pad order: u_pad_irq' \
	  $(DOC_WORK)/pinout_order.out

# BSDL file of each chip, with the register traced in the database from
# tdi to tdo and the codes read from the TAP source
bsdl:
	openroad -python -exit flow/bsdl.py --db $(RECORD_DB) --out doc/$(CHIP).bsd \
	  --label "$(call in_build,$(RECORD_DB))$(if $(RECORD_RUN), of run $(RECORD_RUN))"

bsdl-check:
	openroad -python -exit flow/bsdl.py --db $(RECORD_DB) --check doc/$(CHIP).bsd

# The ports of cells 25 and 26 exchanged, and EXTEST on a BYPASS code
bsdl-check-fails:
	mkdir -p $(DOC_WORK)
	python3 tests/cases/bsdl/corrupt_bsdl.py --bsdl doc/$(CHIP).bsd --out $(DOC_WORK)/swapped_cells.bsd \
	  --mode swap --cells 25,26
	openroad -python -exit flow/bsdl.py --db $(RECORD_DB) --check $(DOC_WORK)/swapped_cells.bsd \
	  > $(DOC_WORK)/bsdl_swapped.out 2>&1; \
	  test $$? -eq 1 && grep -q '^BSDL FAIL cell 25 port is res_data\[0\] in the BSDL, res_data\[1\] in the database' \
	  $(DOC_WORK)/bsdl_swapped.out
	python3 tests/cases/bsdl/corrupt_bsdl.py --bsdl doc/$(CHIP).bsd --out $(DOC_WORK)/extest_code.bsd \
	  --mode opcode --instruction EXTEST --code 0111
	openroad -python -exit flow/bsdl.py --db $(RECORD_DB) --check $(DOC_WORK)/extest_code.bsd \
	  > $(DOC_WORK)/bsdl_extest_code.out 2>&1; \
	  test $$? -eq 1 && grep -q '^BSDL FAIL instruction EXTEST has codes 0111, the TAP 0110' \
	  $(DOC_WORK)/bsdl_extest_code.out

chain-map:
	python3 flow/chain_map.py --map $(RECORD_CHAIN_MAP) --out doc/chain_map$(SUFFIX).rst \
	  --label $(call in_build,$(RECORD_CHAIN_MAP)) $(if $(RECORD_RUN),--run $(RECORD_RUN))

# A lockup latch one place late in chain 0
chain-map-fails:
	mkdir -p $(DOC_WORK)
	python3 tests/cases/scan/move_lockup.py --map $(RECORD_CHAIN_MAP) --out $(DOC_WORK)/late_lockup.csv
	python3 flow/chain_map.py --map $(DOC_WORK)/late_lockup.csv --out $(DOC_WORK)/chain_map.rst \
	  > $(DOC_WORK)/chain_map_late_lockup.out 2>&1; \
	  test $$? -eq 1 && grep -q '^CHAIN MAP FAIL chain 0 has a register outside pix_clk before its lockup latch' \
	  $(DOC_WORK)/chain_map_late_lockup.out

# --------------------------------------------------------------------------
# Sign-off of the chip
# --------------------------------------------------------------------------

.PHONY: signoff own-checks

SIGNOFF_JOBS ?= 10

# Every own check and the twin that must fail on its bad input
OWN_CHECKS = check-chains check-chains-fails utilization utilization-fails \
             clock-report clock-report-fails ir-bist ir-bist-fails wire-layers wire-layers-fails \
             scan-sim scan-sim-fails bist-sim bist-sim-fails reset-check reset-check-fails \
             pinout pinout-fails chain-map chain-map-fails views-check views-check-fails \
             boundary-order boundary-order-fails boundary-clocks boundary-clocks-fails \
             bsdl-check bsdl-check-fails boundary-sim boundary-sim-fails \
             antenna-gds antenna-gds-fails

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) CHAINS_DB=$(FINAL_DB) BOUNDARY_DB=$(FINAL_DB) \
	  BOUNDARY_TREE_DB=$(FINAL_DB)

# From a clean checkout: the flow, the timing ECO to its finished GDS and
# the views, the whole sign-off run on the ECO's database, then the own
# checks. Both run even when the first fails, and the target fails if
# either did.
signoff: eco views
	signoff run signoff/$(CHIP).toml --record -j $(SIGNOFF_JOBS); echo $$? > $(abspath $(BUILD))/signoff.status
	$(MAKE) --no-print-directory own-checks; echo $$? > $(abspath $(BUILD))/own_checks.status
	test "$$(cat $(abspath $(BUILD))/signoff.status)" = 0
	test "$$(cat $(abspath $(BUILD))/own_checks.status)" = 0

# ==========================================================================
# Reference model, bench and sign-off
# ==========================================================================

SIGNOFF   = signoff run signoff/$(CHIP).toml
CI_OUT    = $(abspath $(BUILD))/signoff-ci

.PHONY: cases cases-check bench mutants early ci

cases:
	python3 model/make_cases.py --out tests/cases
	python3 model/make_cases.py --directions 16 --out tests/cases/d16

cases-check:
	python3 model/make_cases.py --check --out tests/cases
	python3 model/make_cases.py --check --directions 16 --out tests/cases/d16

bench:
	$(SIGNOFF) --only lock,design,bench --out $(CI_OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mutants

early: gpl
	$(SIGNOFF) --early $(PLACED_DB) --out $(CI_OUT)/early

# --------------------------------------------------------------------------
# Accumulator lane testbench
# --------------------------------------------------------------------------

.PHONY: lane-bench lane-bench-fails

# Icarus stops on the saturating adder's sum-cell connections, so the lanes
# and the kit's cell models are built with Verilator
LANE_WORK  = $(abspath $(BUILD))/lane_bench
LANE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LANE_RTL   = rtl/area_lane.sv rtl/projection_lane.sv rtl/prefix_node.sv rtl/loop_select.sv \
             rtl/sum_cell.sv rtl/clock_gate.sv
LANE_BUILD = verilator --binary -O2 --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
             --x-assign unique --x-initial unique --top-module lane_tb -o lane_tb \
             tb/lanes/lane_tb.sv $(LANE_RTL) $(LANE_CELLS)/sg13g2_stdcell.v $(LANE_CELLS)/sg13g2_udp.v
LANE_RUN   = +verilator+rand+reset+2

lane-bench:
	mkdir -p $(LANE_WORK)
	$(LANE_BUILD) rtl/saturating_adder.sv --Mdir $(LANE_WORK)/rtl > $(LANE_WORK)/rtl_build.log 2>&1 || \
	  { tail -20 $(LANE_WORK)/rtl_build.log; false; }
	$(LANE_WORK)/rtl/lane_tb $(LANE_RUN) > $(LANE_WORK)/rtl.out 2>&1; status=$$?; \
	  grep "^LANE" $(LANE_WORK)/rtl.out | tail -32; test $$status -eq 0 && grep -q '^LANES PASS' $(LANE_WORK)/rtl.out

# Adder copies with the area field's bit 19 always propagating a carry
# (the sign-off mutant of saturating_adder.sv line 40) and with bit 21
# never saturating. Each must fail on a named area sum.
lane-bench-fails:
	python3 tests/cases/lanes/break_adder.py --case carry_bit19 --out $(LANE_WORK)/carry_bit19/saturating_adder.sv
	$(LANE_BUILD) $(LANE_WORK)/carry_bit19/saturating_adder.sv --Mdir $(LANE_WORK)/carry_bit19 \
	  > $(LANE_WORK)/carry_bit19/build.log 2>&1 || { tail -20 $(LANE_WORK)/carry_bit19/build.log; false; }
	$(LANE_WORK)/carry_bit19/lane_tb $(LANE_RUN) > $(LANE_WORK)/carry_bit19.out 2>&1; \
	  test $$? -ne 0 && grep -q '^LANE FAIL area sums ' $(LANE_WORK)/carry_bit19.out
	python3 tests/cases/lanes/break_adder.py --case no_saturation --out $(LANE_WORK)/no_saturation/saturating_adder.sv
	$(LANE_BUILD) $(LANE_WORK)/no_saturation/saturating_adder.sv --Mdir $(LANE_WORK)/no_saturation \
	  > $(LANE_WORK)/no_saturation/build.log 2>&1 || { tail -20 $(LANE_WORK)/no_saturation/build.log; false; }
	$(LANE_WORK)/no_saturation/lane_tb $(LANE_RUN) > $(LANE_WORK)/no_saturation.out 2>&1; \
	  test $$? -ne 0 && grep -q '^LANE FAIL area sums ' $(LANE_WORK)/no_saturation.out

# The continuous-integration set of the 12-direction chip: cases, bench
# with mutants, the lane testbench and its twin, the flow through global
# placement, its early sign-off, the floorplan, scan chain and boundary
# register checks
.PHONY: ci-12 ci-d16

ci-12: cases-check mutants lane-bench lane-bench-fails early check-floorplan check-floorplan-fails \
    check-gpl-fails check-chains check-chains-fails boundary-order boundary-order-fails

# The derivative's bench, early sign-off on its global placement, and its
# floorplan, chain and boundary register checks
ci-d16:
	$(MAKE) --no-print-directory DIRECTIONS=16 bench early check-floorplan check-chains boundary-order

# Both sets side by side, the derivative's output after the other's
CI_D16_LOG = $(abspath build)/ci_d16.log

ci:
	mkdir -p $(dir $(CI_D16_LOG))
	$(MAKE) --no-print-directory ci-d16 > $(CI_D16_LOG) 2>&1 & derivative=$$!; \
	  $(MAKE) --no-print-directory ci-12; main=$$?; \
	  wait $$derivative; derivative_status=$$?; \
	  cat $(CI_D16_LOG); echo "ci-12 exit $$main, ci-d16 exit $$derivative_status"; \
	  test $$main -eq 0 && test $$derivative_status -eq 0
