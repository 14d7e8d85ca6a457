# ============================================================================
#  views.mk    Hand-off views, their check and the lane table
# ============================================================================

VIEWS         ?= $(WORK_HOME)/views
VIEWS_DB      ?= $(FINAL_DB)
VIEWS_SPEF    ?= $(WORK_HOME)/signoff/parasitics
VIEWS_SPEF_DB ?= $(VIEWS_SPEF)/../layout/final.odb
VIEWS_JOBS    ?= 4
VIEW_CHECKS   ?= build/checks/views
VIEW_CASES    ?= $(VIEW_CHECKS)/cases
VIEW_OPENROAD ?= openroad -exit -no_splash -no_init -threads 1
VIEW_STA      ?= sta -no_splash -exit

VIEW_MODES   := func shift
VIEW_CORNERS := slow typ fast

# ============================================================================
#  Corners
# ============================================================================

# Corner names as sign-off writes its parasitics, and the SRAM corner that
# goes with each
corner_slow := slow_1p08V_125C
corner_typ  := typ_1p20V_25C
corner_fast := fast_1p32V_m40C
sram_slow   := slow_1p08V_125C
sram_typ    := typ_1p20V_25C
sram_fast   := fast_1p32V_m55C

KIT_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

liberty = $(KIT_LIB)/sg13g2_stdcell_$(corner_$(1)).lib $(SRAM_VIEW)_$(sram_$(1)).lib

VIEW_SDCS  := $(foreach mode,$(VIEW_MODES),$(VIEWS)/prescott_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/prescott_$(corner).spef)
VIEW_LIBS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/prescott_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS)/prescott.gds $(VIEWS)/prescott.v $(VIEWS)/prescott.lef $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEW_LIBS)

# A session writes its log beside the views and shows the end of it if it fails
logged = > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }

FLAT_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/flat_$(mode)_$(corner).txt))

.PHONY: views view-files check-views check-views-bad lane-table lane-table-bad

# ============================================================================
#  Views
# ============================================================================

# Each session runs on one thread, and up to VIEWS_JOBS run side by side.
views:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) view-files
	@ls -l $(VIEW_FILES)

view-files: $(VIEW_FILES)

$(VIEWS)/prescott.gds: $(VIEWS_DB).gds
	mkdir -p $(@D)/logs
	cp $< $@

$(VIEWS)/prescott.v: $(VIEWS_DB).v
	mkdir -p $(@D)/logs
	cp $< $@

$(VIEWS)/prescott.lef: $(VIEWS_DB).odb scripts/view_lef.tcl
	mkdir -p $(@D)/logs
	VIEW_ODB=$< VIEW_LEF=$@ VIEW_CELL_LEFS="$(CELL_LEFS)" \
	    $(VIEW_OPENROAD) scripts/view_lef.tcl $(call logged,lef)

# Sign-off keeps the database that it extracted beside its parasitics, and
# it must be the database of the views.
define spef_rule
$(VIEWS)/prescott_$(1).spef: $(VIEWS_SPEF)/$(corner_$(1)).spef $(VIEWS_DB).odb
	mkdir -p $$(@D)/logs
	cmp $(VIEWS_SPEF_DB) $(VIEWS_DB).odb
	cp $$< $$@
endef

# The SDC session loads every corner, each with its Liberty and SPEF
every_corner = VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS), \
               VIEW_LIBERTY_$(corner)="$(call liberty,$(corner))" VIEW_SPEF_$(corner)=$(VIEWS)/prescott_$(corner).spef)

define sdc_rule
$(VIEWS)/prescott_$(1).sdc: $(VIEWS_DB).odb $(VIEW_SPEFS) $(SDC) scripts/view_sdc.tcl
	mkdir -p $$(@D)/logs
	VIEW_MODE=$(1) VIEW_ODB=$(VIEWS_DB).odb VIEW_SDC=$$@ $$(every_corner) \
	    $(VIEW_OPENROAD) scripts/view_sdc.tcl $(call logged,sdc_$(1))
endef

define model_rule
$(VIEWS)/prescott_$(1)_$(2).lib: $(VIEWS)/prescott_$(1).sdc $(VIEWS)/prescott_$(2).spef $(VIEWS_DB).odb scripts/view_model.tcl scripts/view_corner.tcl
	mkdir -p $$(@D)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_ODB=$(VIEWS_DB).odb VIEW_SPEF=$(VIEWS)/prescott_$(2).spef \
	    VIEW_SDC=$(VIEWS)/prescott_$(1).sdc VIEW_LIBERTY="$(call liberty,$(2))" VIEW_LIB=$$@ \
	    $(VIEW_OPENROAD) scripts/view_model.tcl $(call logged,model_$(1)_$(2))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call spef_rule,$(corner))))
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_rule,$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# ============================================================================
#  Check of the views
# ============================================================================

# The routed block is timed at each mode and corner as the model saw it, and
# each model is then read in OpenSTA and timed the same way.
define flat_rule
$(VIEW_CHECKS)/flat_$(1)_$(2).txt: $(VIEWS)/prescott_$(1).sdc $(VIEWS)/prescott_$(2).spef $(VIEWS_DB).odb \
        scripts/flat_timing.tcl scripts/port_timing.tcl scripts/view_corner.tcl
	mkdir -p $$(@D)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_ODB=$(VIEWS_DB).odb VIEW_SPEF=$(VIEWS)/prescott_$(2).spef \
	    VIEW_SDC=$(VIEWS)/prescott_$(1).sdc VIEW_LIBERTY="$(call liberty,$(2))" PORT_TABLE=$$@.new \
	    $(VIEW_OPENROAD) scripts/flat_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.new $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

check_model = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(3) VIEW_SDC=$(VIEWS)/prescott_$(1).sdc \
              FLAT_TABLE=$(4) CHECK_WORK=$(5) $(VIEW_STA) scripts/check_views.tcl

check-views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(FLAT_TABLES)
	status=0; \
	VIEW_LEF=$(VIEWS)/prescott.lef tclsh scripts/check_lef.tcl || status=1; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	    $(call check_model,$(mode),$(corner),$(VIEWS)/prescott_$(mode)_$(corner).lib,$(VIEW_CHECKS)/flat_$(mode)_$(corner).txt,$(VIEW_CHECKS)) \
	    || status=1;)) \
	exit $$status

# One setup arc of the func model at the slow corner moves by 50 ps, and
# lclk1 moves to the north edge. Each check must fail on exactly its damage,
# and the timing check must fail when it has no routed block to compare with.
check-views-bad: $(VIEW_FILES) $(VIEW_CHECKS)/flat_func_slow.txt
	mkdir -p $(VIEW_CASES)
	VIEW_LIB=$(VIEWS)/prescott_func_slow.lib VIEW_LEF=$(VIEWS)/prescott.lef DAMAGED=$(VIEW_CASES) \
	    tclsh tests/cases/damage_views.tcl
	$(call check_model,func,slow,$(VIEW_CASES)/prescott_func_slow.lib,$(VIEW_CHECKS)/flat_func_slow.txt,$(VIEW_CASES)) \
	    > $(VIEW_CASES)/check_views.log 2>&1; status=$$?; cat $(VIEW_CASES)/check_views.log; test $$status -ne 0
	grep -Eq '^check_views: func slow: setup link2_data\[5\] lclk2 rise: model ' $(VIEW_CASES)/check_views.log
	test `grep -c '^check_views: func slow: ' $(VIEW_CASES)/check_views.log` -eq 1
	VIEW_LEF=$(VIEW_CASES)/prescott.lef tclsh scripts/check_lef.tcl > $(VIEW_CASES)/check_lef.log 2>&1; \
	    status=$$?; cat $(VIEW_CASES)/check_lef.log; test $$status -ne 0
	grep -q '^check_lef: lclk1 lies on the north edge, not west' $(VIEW_CASES)/check_lef.log
	test `grep -c 'lies on the' $(VIEW_CASES)/check_lef.log` -eq 1
	$(call check_model,func,slow,$(VIEWS)/prescott_func_slow.lib,$(VIEW_CASES)/no_such_table.txt,$(VIEW_CASES)) \
	    > $(VIEW_CASES)/no_table.log 2>&1; status=$$?; cat $(VIEW_CASES)/no_table.log; test $$status -ne 0
	grep -q '^check_views: FAIL' $(VIEW_CASES)/no_table.log

# ============================================================================
#  Lane table
# ============================================================================

# Both corners are timed with sign-off's parasitics, and the table is written
# even when a lane misses, so that the miss can be read in it.
LANE_ODB  ?= $(FINAL_DB).odb
LANE_SPEF ?= $(WORK_HOME)/signoff/parasitics
LANE_WORK ?= build/checks/lanes
LANE_RUN  ?=
LANE_RST  ?= runs/lane_table.rst

lane-table: $(LANE_ODB)
	mkdir -p $(LANE_WORK)
	rm -f $(LANE_WORK)/lanes_slow.tsv $(LANE_WORK)/lanes_fast.tsv
	status=0; \
	$(foreach corner,slow fast,CORNER=$(corner) TIMING_ODB=$(LANE_ODB) TIMING_SPEF=$(LANE_SPEF)/$(corner_$(corner)).spef \
	    LANE_TABLE=$(LANE_WORK)/lanes_$(corner).txt LANE_ROWS=$(LANE_WORK)/lanes_$(corner).tsv \
	    $(CHECK_OPENROAD) scripts/lane_table.tcl > $(LANE_WORK)/lanes_$(corner).log 2>&1 || status=1; \
	    tail -8 $(LANE_WORK)/lanes_$(corner).log;) \
	LANE_ROWS_SLOW=$(LANE_WORK)/lanes_slow.tsv LANE_ROWS_FAST=$(LANE_WORK)/lanes_fast.tsv \
	    LANE_ODB=$(patsubst $(CURDIR)/%,%,$(LANE_ODB)) LANE_RUN=$(LANE_RUN) LANE_RST=$(LANE_RST) \
	    tclsh scripts/lane_rst.tcl || status=1; \
	exit $$status

# The rows of the slow corner get one lane 2.5 ns late on link 1, so the
# generator must fail on its setup slack and on the spread of link 1 only.
# The rows are those of the last lane-table run.
lane-table-bad: $(LANE_WORK)/lanes_slow.tsv $(LANE_WORK)/lanes_fast.tsv
	mkdir -p $(LANE_WORK)/cases
	LANE_ROWS=$(LANE_WORK)/lanes_slow.tsv DAMAGED_ROWS=$(LANE_WORK)/cases/lanes_slow.tsv \
	    tclsh tests/cases/damage_lane_rows.tcl
	LANE_ROWS_SLOW=$(LANE_WORK)/cases/lanes_slow.tsv LANE_ROWS_FAST=$(LANE_WORK)/lanes_fast.tsv \
	    LANE_ODB=$(LANE_ODB) LANE_RST=$(LANE_WORK)/cases/lane_table.rst tclsh scripts/lane_rst.tcl \
	    > $(LANE_WORK)/cases/lane_rst.log 2>&1; status=$$?; cat $(LANE_WORK)/cases/lane_rst.log; test $$status -ne 0
	grep -q '^lane_rst: link1_data\[5\] has negative slack at the slow corner' $(LANE_WORK)/cases/lane_rst.log
	grep -q '^lane_rst: link 1 spreads by .* at the slow corner' $(LANE_WORK)/cases/lane_rst.log
	test `grep -c '^lane_rst: link' $(LANE_WORK)/cases/lane_rst.log` -eq 2
