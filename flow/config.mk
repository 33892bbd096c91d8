# ==========================================================================
# config.mk : OpenROAD-flow-scripts settings for doorway_pa
# ==========================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = doorway_pa
export DESIGN_NICKNAME = doorway_pa
export PLATFORM        = ihp-sg13g2

# ==========================================================================
# Sources and constraints
# ==========================================================================

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          ?= $(FLOW_DIR)/constraints/func.sdc

# DIRECTIONS=16 is the derivative doorway_pa_d16, which the define selects.
# Another value builds a variant of doorway_pa in a folder of its own.
ifeq ($(DIRECTIONS),16)
export DESIGN_NAME     = doorway_pa_d16
export DESIGN_NICKNAME = doorway_pa_d16
export VERILOG_DEFINES = -D DOORWAY_PA_D16
else ifneq ($(DIRECTIONS),)
export VERILOG_TOP_PARAMS = DIRECTIONS $(DIRECTIONS)
export FLOW_VARIANT       = d$(DIRECTIONS)
endif

# ==========================================================================
# Libraries
# ==========================================================================

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Repair and timing see both corners; synthesis maps against the slow one
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads stay out of synthesis and repair, or ABC takes input pads for
# buffers. The platform appends its own list, which holds sg13g2_slgcp_1:
# the clock gate wrappers instantiate that cell, and no tool adds more.
export DONT_USE_CELLS = sg13g2_IOPad*

# ==========================================================================
# Synthesis
# ==========================================================================

# ABC's speed script was measured against its area script on the same
# RTL, placed and buffered: 41,000 against 44,500 cells, 0.69 against
# 0.66 mm2, and a worst slack of -5.6 against -6.3 ns with 2,100 against
# 3,300 failing endpoints before timing repair. The speed script is used.
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA              ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 8695

# ABC leaves about one buffer for every logic cell, removed at the floorplan
export REMOVE_ABC_BUFFERS    ?= 1

# ==========================================================================
# Floorplan
# ==========================================================================

# The die and core are sized by floorplan_pre.tcl from the netlist
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl

export TARGET_UTILIZATION = 0.53
export DIE_AREA_LIMIT     = $(if $(filter 16,$(DIRECTIONS)),8560000,7518000)
# Rows of the released core (floorplan_pre.tcl): the outline stays as released
export CORE_ROWS          = $(if $(filter 16,$(DIRECTIONS)),453,380)
export DONT_BUFFER_PORTS  = 1

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_checks.tcl

# ==========================================================================
# Placement
# ==========================================================================

# Timing-driven placement is kept off. It starts by removing every buffer,
# the divided-clock buffer of the constraints too, and it is unstable on
# this kit once scan flops are in.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY         ?= 0.60

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# Boundary-scan cells are held beside their pads before global placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/boundary_place.tcl

# The scan chains are stitched on the global placement, in its order
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# Leaves of at most 8 sinks keep the kit's fanout limit on the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# A gated tree with a register this far from its leaf has its leaves
# regrouped, cut first at gaps this wide between its registers
# (cts_post.tcl)
export CTS_LEAF_FAR_UM = 300
export CTS_LEAF_GAP_UM = 50

# Repair runs in the hook, after the registers' tree is delayed behind
# the macros' and the constraints are read again with the lockup latches
export SKIP_CTS_REPAIR_TIMING   = 1
export POST_CTS_TCL             = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC                 = $(FLOW_DIR)/constraints/func.sdc
export MACRO_CLOCK_LEAD_CELL  = sg13g2_dlygate4sd2_1
export PIXEL_CLOCK_LEAD_CELL  = sg13g2_dlygate4sd2_1
export RESULTS_BUS_DELAY_CELL = sg13g2_dlygate4sd3_1
export READY_DELAY_CELL       = sg13g2_dlygate4sd3_1
export SCAN_LEG_BUFFER_CELL   = sg13g2_buf_16
export HOLD_SLACK_MARGIN        = 0.05
export HOLD_SETUP_GUARD_CELLS   = 2.2
export HOLD_SETUP_GUARD_NETS    = 2.0

# ==========================================================================
# Routing
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Metal1 carries the rails and pin access, Metal2 to Metal5 the signals
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Repair buffers to 70% of the slew and capacitance limits. Estimated
# parasitics fell short of the extracted ones, and r05 left 296 pins over
# the slow corner's slew limit after routing.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 30

# Decap cells are left out of the fill: they add nothing to static drop
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export SKIP_REPORT_METRICS ?= 1
