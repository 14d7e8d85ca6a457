# ============================================================================
#  config.mk    ORFS settings for the prescott block
# ============================================================================

PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR     := $(PROJECT_HOME)/flow
SRAM_HOME    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = prescott
export PLATFORM    = ihp-sg13g2

# ============================================================================
#  Design and kit views
# ============================================================================

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))
export SDC_FILE       = $(PROJECT_HOME)/constraints/prescott_func.sdc

# The clock tree step reads the SDC again, after SDC_FILE has been unset
export PRESCOTT_SDC   = $(SDC_FILE)

export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_HOME)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ============================================================================
#  Synthesis
# ============================================================================

export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# ============================================================================
#  Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export CORE_MARGIN          = 10
export PRESCOTT_UTILIZATION = 0.53
export PRESCOTT_ASPECT      = 1.5
export PRESCOTT_DIE_WIDTH   = 1618

export REMOVE_ABC_BUFFERS   = 1
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ============================================================================
#  Placement
# ============================================================================

export PLACE_DENSITY        = 0.55

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. The estimates of every stage and the final
# report use the same factors.
export PRESCOTT_CAP_SCALE    = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Repairs keep a tenth below the slew limits, since routed wires come out
# longer than the placement estimate. The capacitance margin is a quarter:
# in run signoff8 an SRAM read pin (limit 64 fF) drove 71.14 fF at sign-off's
# slow extraction, on a net that the global route stage's repair had left
# inside a margin of a tenth (57.6 fF), so its estimate read that net at
# least 19% short. The SRAM read pins, with the smallest limits of the
# block, are the nets this margin binds on.
export SLEW_MARGIN          = 10
export CAP_MARGIN           = 25
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export HOLD_SLACK_MARGIN    = 0.05
export SETUP_SLACK_MARGIN   = 0.0

# ============================================================================
#  Clock tree
# ============================================================================

# PRE_CTS_TCL holds the SRAM clock pins back from the tree builder, and
# POST_CTS_TCL hangs them on the tree ahead of their flip-flops. With
# PRESCOTT_CLOCK_TRUNK at 1 it also places the core_clk trunk and the lclkN
# branches and hands the builder its own arguments (CTS_ARGS). That trunk
# left the gated branches unbalanced (core_clk skew 2.1 ns, insertion up to
# 3.6 ns), so the stock tree is built from the ports.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export PRESCOTT_CLOCK_TRUNK   = 0
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# ============================================================================
#  Routing and finishing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export DETAILED_ROUTE_END_ITERATION = 40

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# After routing, the first routed ECO (eco2) had 0.18 ns less setup on the
# term hit paths at sign-off's corners than its repair saw.
export ECO_SETUP_MARGIN      = 0.2
