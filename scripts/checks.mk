# ============================================================================
#  checks.mk    Own checks of the block and their bad cases
# ============================================================================

CHECKS         := build/checks
CASES          := $(CHECKS)/cases
CHECK_OPENROAD ?= openroad -exit -no_splash -no_init -threads 4

SCAN_ODB           ?= $(RESULTS)/3_place.odb
FOUR_STATE_NETLIST ?= $(RESULTS)/1_2_yosys.v
CLOCK_ODB          ?= $(RESULTS)/4_cts.odb
SPARES_ODB         ?= $(RESULTS)/3_place.odb
UTILIZATION_ODB    ?= $(RESULTS)/2_floorplan.odb

# Instances that the bad cases delay: one SRAM read clock, and one lane of
# link 1 at its capture flip-flop
DELAY_SRAM ?= u_ram_time1.u_sram
DELAY_LANE ?= u_receiver1.capture_data\[5\]*

.PHONY: check-scan check-scan-bad check-four-state check-four-state-bad \
        check-clocks check-clocks-bad check-lanes check-lanes-bad \
        check-utilization check-utilization-bad check-spares check-spares-bad sram-leads

# ============================================================================
#  Scan shift
# ============================================================================

check-scan: $(SCAN_ODB)
	scripts/scan_shift.sh $(SCAN_ODB) $(CHECKS)/scan_shift

# In the damaged copy chain 5 is cut and chain 3 loses a scan enable, so
# both fail the shift, and chain 12 ends on a synchronizer's first stage.
check-scan-bad: $(SCAN_ODB)
	mkdir -p $(CASES)
	CHECK_ODB=$(SCAN_ODB) DAMAGED_ODB=$(CASES)/damaged_scan.odb $(CHECK_OPENROAD) tests/cases/damage_scan.tcl
	scripts/scan_shift.sh $(CASES)/damaged_scan.odb $(CASES)/scan_shift > $(CASES)/scan_shift.log 2>&1; \
	    status=$$?; cat $(CASES)/scan_shift.log; test $$status -ne 0
	grep -Eq '^chain  3 .*FAIL' $(CASES)/scan_shift.log
	grep -Eq '^chain  5 .*FAIL' $(CASES)/scan_shift.log
	test `grep -c '^chain .*FAIL' $(CASES)/scan_shift.log` -eq 2
	grep -Eq "^scan_chains: chain 12 .*FAIL, ends on a synchronizer's first stage" $(CASES)/scan_shift.log

# ============================================================================
#  Four-state reset
# ============================================================================

check-four-state: $(if $(filter $(RESULTS)/%,$(FOUR_STATE_NETLIST)),$(RESULTS)/1_synth.odb)
	RTL_FILES="$(VERILOG_FILES)" scripts/four_state.sh $(FOUR_STATE_NETLIST)

# The copy of the match queue has no reset on its fill count, so match_valid
# must stay unknown. The copy is made from the RTL, and the sed must remove
# exactly one line.
check-four-state-bad:
	mkdir -p $(CASES)
	sed "/fill *<= 5'd0;/d" rtl/match_fifo.v > $(CASES)/match_fifo_no_reset.v
	test `diff rtl/match_fifo.v $(CASES)/match_fifo_no_reset.v | grep -c '^<'` -eq 1
	RTL_FILES="$(filter-out %match_fifo.v,$(VERILOG_FILES)) $(CASES)/match_fifo_no_reset.v" \
	    FOUR_STATE_WORK=$(CASES)/four_state scripts/four_state.sh > $(CASES)/four_state.log 2>&1; \
	    status=$$?; cat $(CASES)/four_state.log; test $$status -ne 0
	grep -q '^ *match_valid is x' $(CASES)/four_state.log

# ============================================================================
#  Clock tree and lanes
# ============================================================================

# Both corners run, one session each, and the target fails if either does.
check-clocks: $(CLOCK_ODB)
	status=0; for corner in slow fast; do \
	    CORNER=$$corner TIMING_ODB=$(CLOCK_ODB) $(CHECK_OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

check-lanes: $(CLOCK_ODB)
	status=0; for corner in slow fast; do \
	    CORNER=$$corner TIMING_ODB=$(CLOCK_ODB) LANE_TABLE=$(CHECKS)/lanes_$$corner.txt \
	        $(CHECK_OPENROAD) scripts/lane_table.tcl || status=1; \
	done; exit $$status

# The SRAM clock leads that each ECO round predicted, against the own clock
# report on each round's final database, at both corners
# (runs/sram_leads.rst). A report that did not finish stops the target.
LEAD_RUN ?= $(notdir $(WORK_HOME))
ROUNDS   := $(WORK_HOME)/results/ihp-sg13g2/prescott

sram-leads: $(FINAL_DB).gds
	mkdir -p $(CHECKS)/leads
	for round in eco eco2 eco3; do for corner in slow fast; do \
	    CORNER=$$corner TIMING_ODB=$(ROUNDS)/$$round/6_final.odb $(CHECK_OPENROAD) scripts/clock_report.tcl \
	        > $(CHECKS)/leads/leads_$${round}_$$corner.log 2>&1; \
	    grep -Eq '^clock_report: (PASS|FAIL)' $(CHECKS)/leads/leads_$${round}_$$corner.log || exit 1; \
	done; done
	python3 scripts/sram_leads.py $(LEAD_RUN) $(WORK_HOME)/logs/ihp-sg13g2/prescott/eco/6_0_eco.log \
	    $(WORK_HOME)/logs/ihp-sg13g2/prescott/eco2/6_0_eco.log $(WORK_HOME)/logs/ihp-sg13g2/prescott/eco3/6_0_eco.log \
	    $(CHECKS)/leads > $(CHECKS)/sram_leads.rst
	cp $(CHECKS)/sram_leads.rst runs/sram_leads.rst

# The SRAM's read clock comes late, so its offset must fail.
check-clocks-bad: $(CLOCK_ODB)
	mkdir -p $(CASES)
	CHECK_ODB=$(CLOCK_ODB) DAMAGED_ODB=$(CASES)/delayed_sram.odb DELAY_INST='$(DELAY_SRAM)' DELAY_PIN=B_CLK \
	    $(CHECK_OPENROAD) tests/cases/delay_pin.tcl
	cp $(basename $(CLOCK_ODB)).sdc $(CASES)/delayed_sram.sdc
	CORNER=slow TIMING_ODB=$(CASES)/delayed_sram.odb $(CHECK_OPENROAD) scripts/clock_report.tcl \
	    > $(CASES)/clock_report.log 2>&1; status=$$?; cat $(CASES)/clock_report.log; test $$status -ne 0
	grep -Eq '^$(DELAY_SRAM) +B_CLK .*FAIL' $(CASES)/clock_report.log

# The lane arrives late, so the spread of link 1 must fail.
check-lanes-bad: $(CLOCK_ODB)
	mkdir -p $(CASES)
	CHECK_ODB=$(CLOCK_ODB) DAMAGED_ODB=$(CASES)/delayed_lane.odb DELAY_INST='$(DELAY_LANE)' DELAY_PIN=D \
	    $(CHECK_OPENROAD) tests/cases/delay_pin.tcl
	cp $(basename $(CLOCK_ODB)).sdc $(CASES)/delayed_lane.sdc
	CORNER=slow TIMING_ODB=$(CASES)/delayed_lane.odb LANE_TABLE=$(CASES)/lanes_slow.txt $(CHECK_OPENROAD) \
	    scripts/lane_table.tcl > $(CASES)/lane_table.log 2>&1; status=$$?; cat $(CASES)/lane_table.log; test $$status -ne 0
	grep -Eq '^link1 .*FAIL' $(CASES)/lane_table.log

# ============================================================================
#  Utilization
# ============================================================================

check-utilization: $(UTILIZATION_ODB)
	UTILIZATION_ODB=$(UTILIZATION_ODB) $(CHECK_OPENROAD) scripts/utilization.tcl

check-utilization-bad: $(UTILIZATION_ODB)
	mkdir -p $(CASES)
	CHECK_ODB=$(UTILIZATION_ODB) DAMAGED_ODB=$(CASES)/no_srams.odb $(CHECK_OPENROAD) tests/cases/drop_srams.tcl
	UTILIZATION_ODB=$(CASES)/no_srams.odb $(CHECK_OPENROAD) scripts/utilization.tcl > $(CASES)/utilization.log 2>&1; \
	    status=$$?; cat $(CASES)/utilization.log; test $$status -ne 0
	grep -q '^utilization: FAIL, ' $(CASES)/utilization.log

# ============================================================================
#  Spare cells
# ============================================================================

# The floorplan check runs the same items on the placed database; this
# target runs them alone on any database, the final one included.
check-spares: $(SPARES_ODB)
	CHECK_ODB=$(SPARES_ODB) $(CHECK_OPENROAD) scripts/check_spares.tcl

# One cluster is removed and a spare of another is off VDD, so the count,
# the reach and the supply item must fail.
check-spares-bad: $(SPARES_ODB)
	mkdir -p $(CASES)
	CHECK_ODB=$(SPARES_ODB) DAMAGED_ODB=$(CASES)/no_cluster.odb $(CHECK_OPENROAD) tests/cases/damage_spares.tcl
	CHECK_ODB=$(CASES)/no_cluster.odb $(CHECK_OPENROAD) scripts/check_spares.tcl > $(CASES)/spares.log 2>&1; \
	    status=$$?; cat $(CASES)/spares.log; test $$status -ne 0
	grep -Eq '^spares +FAIL 139 clusters' $(CASES)/spares.log
	grep -Eq '^spares +FAIL worst distance' $(CASES)/spares.log
	grep -Eq '^spares +FAIL 1 of [0-9]+ supply pins off VDD and VSS: spare_logic_c0_r00_nand2/VDD' $(CASES)/spares.log
	test `grep -c '^spares .*FAIL' $(CASES)/spares.log` -eq 3
