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

.PHONY: synth floorplan place cts route finish check-floorplan check-floorplan-bad early FORCE

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
finish:    $(RESULTS)/6_final.odb

# ============================================================================
#  Stage inputs
# ============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns for an edit and not for a touched file.
synth_INPUTS     = flow/config.mk $(VERILOG_FILES) $(SDC)
floorplan_INPUTS = flow/config.mk flow/outline.tcl flow/scan_replace.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
place_INPUTS     = flow/config.mk flow/scan_stitch.tcl
cts_INPUTS       = flow/config.mk flow/post_cts.tcl $(SDC)
route_INPUTS     = flow/config.mk
finish_INPUTS    = flow/config.mk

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
	signoff run signoff/prescott.toml --early $(RESULTS)/3_place.odb
