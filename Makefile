# ============================================================================
#  Makefile    Flow stages, checks and sign-off of the prescott block
# ============================================================================

NUM_CORES     ?= 8
VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))

WORK_HOME ?= $(CURDIR)/build/orfs
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/prescott/base
STAMPS    := $(WORK_HOME)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(VERILOG_FILES))"

SDC = $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts route finish eco signoff own-checks picture check-floorplan check-floorplan-bad early FORCE

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
finish:    $(RESULTS)/6_final.gds

# ============================================================================
#  Stage inputs
# ============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns for an edit and not for a touched file.
synth_INPUTS     = flow/config.mk $(VERILOG_FILES) $(SDC)
floorplan_INPUTS = flow/config.mk flow/layer_rc.tcl flow/outline.tcl flow/scan_replace.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
place_INPUTS     = flow/config.mk flow/netlist.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/spares.tcl
cts_INPUTS       = flow/config.mk flow/netlist.tcl flow/clock_common.tcl flow/clock_trunk.tcl flow/post_cts.tcl $(SDC)
route_INPUTS     = flow/config.mk flow/global_route.tcl
finish_INPUTS    = flow/config.mk flow/final_timing.tcl
eco_INPUTS       = flow/config.mk flow/netlist.tcl flow/clock_common.tcl flow/eco_common.tcl flow/eco.tcl \
                   flow/final_timing.tcl
eco_setup_INPUTS = flow/config.mk flow/netlist.tcl flow/clock_common.tcl flow/eco_common.tcl flow/eco_setup.tcl \
                   flow/final_timing.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
#  Stages
# ============================================================================

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/finish.sum
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ============================================================================
#  Routed ECO and sign-off
# ============================================================================

# The routed database is extracted by sign-off's own parasitics step, and
# the ECO repairs it against those parasitics in the flow variant eco. A
# buffer that the first round moves to a new feed brings a wire that is not
# in the extraction it read, so its prediction of the SRAM clock leads is
# off (record eco10). The first round's database is therefore extracted
# again, by the same step into a folder of its own, and a second round in
# the variant eco2 chooses the SRAM clock buffers' cells on that extraction,
# moving the feed only of a pin that no cell brings inside its window. A
# third round in the variant eco3 times the second round's database on its
# own extraction, sets the cells of the SRAM clock buffers whose leads still
# lie outside, moving no feed, and resizes the slowest stage of each path
# that is still short of setup (record signoff12). Sign-off and the own
# checks judge the third round's database.
ECO_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/prescott/eco
ECO2_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/prescott/eco2
ECO_SPEF     = $(WORK_HOME)/routed_parasitics/parasitics
ECO2_SPEF    = $(WORK_HOME)/eco_parasitics/parasitics
ECO3_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/prescott/eco3
ECO3_SPEF    = $(WORK_HOME)/eco2_parasitics/parasitics
SIGNOFF_VARS = -D work=$(notdir $(WORK_HOME))

# Sign-off's extraction of flow variant $(1)'s final database into the
# folder $(2)
define extract
signoff run signoff/prescott.toml $(SIGNOFF_VARS) -D variant=$(1) --only parasitics \
    --out $(WORK_HOME)/$(2) -j $(NUM_CORES)
test -s $@
endef

# ECO round $(1) in the folder of the target, flow variant $(2), on the
# final database in the folder $(3), against the extraction in $(4), with
# the script $(5)
define eco_round
mkdir -p $(@D)
cp $(3)/6_final.odb $(3)/6_final.sdc $(@D)/
cp $(3)/6_final.sdc $(@D)/6_1_fill.sdc
ECO_ROUND=$(1) ECO_SPEF=$(4) $(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/$(5) RUN_LOG_NAME_STEM=6_0_eco
$(ORFS) FLOW_VARIANT=$(2) do-6_report
endef

$(ECO_SPEF)/slow_1p08V_125C.spef: $(RESULTS)/6_final.gds
	$(call extract,base,routed_parasitics)

$(ECO_RESULTS)/6_final.odb: $(ECO_SPEF)/slow_1p08V_125C.spef $(STAMPS)/eco.sum
	$(call eco_round,1,eco,$(RESULTS),$(ECO_SPEF),eco.tcl)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

$(ECO2_SPEF)/slow_1p08V_125C.spef: $(ECO_RESULTS)/6_final.gds
	$(call extract,eco,eco_parasitics)

$(ECO2_RESULTS)/6_final.odb: $(ECO2_SPEF)/slow_1p08V_125C.spef $(STAMPS)/eco.sum
	$(call eco_round,2,eco2,$(ECO_RESULTS),$(ECO2_SPEF),eco.tcl)

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco2 do-gds

$(ECO3_SPEF)/slow_1p08V_125C.spef: $(ECO2_RESULTS)/6_final.gds
	$(call extract,eco2,eco2_parasitics)

$(ECO3_RESULTS)/6_final.odb: $(ECO3_SPEF)/slow_1p08V_125C.spef $(STAMPS)/eco_setup.sum
	$(call eco_round,3,eco3,$(ECO2_RESULTS),$(ECO3_SPEF),eco_setup.tcl)

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco3 do-gds

eco: $(ECO3_RESULTS)/6_final.gds

# The sign-off run and the own checks each run to the end, and the target
# fails if either failed.
FINAL_DB = $(ECO3_RESULTS)/6_final

signoff: $(FINAL_DB).gds
	status=0; \
	signoff run signoff/prescott.toml $(SIGNOFF_VARS) --record --out $(WORK_HOME)/signoff -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: $(FINAL_DB).gds
	status=0; \
	for check in check-utilization check-four-state check-scan check-clocks check-lanes check-spares; do \
	    $(MAKE) --no-print-directory $$check SCAN_ODB=$(FINAL_DB).odb CLOCK_ODB=$(FINAL_DB).odb SPARES_ODB=$(FINAL_DB).odb \
	        FOUR_STATE_NETLIST=$(FINAL_DB).v || status=1; \
	done; exit $$status

# ============================================================================
#  Checks
# ============================================================================

check-floorplan: $(RESULTS)/3_place.odb
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# The damaged copy must be refused, so this target passes only when the
# check fails.
check-floorplan-bad: $(RESULTS)/3_place.odb
	mkdir -p build/flow/cases
	CHECK_ODB=$(RESULTS)/3_place.odb DAMAGED_ODB=build/flow/cases/damaged.odb openroad -exit -no_splash -no_init tests/cases/damage_floorplan.tcl
	! CHECK_ODB=build/flow/cases/damaged.odb CHECK_CONFIG=flow/config.mk openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

early: $(RESULTS)/3_place.odb
	signoff run signoff/prescott.toml --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/early

# ============================================================================
#  Layout picture
# ============================================================================

picture: $(FINAL_DB).gds
	PICTURE_GDS=$(FINAL_DB).gds PICTURE_PNG=runs/layout.png \
	    PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(PYTHON_EXE) scripts/layout_picture.py

include scripts/checks.mk
include scripts/views.mk
