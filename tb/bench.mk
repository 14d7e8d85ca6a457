# ============================================================================
#  bench.mk    Verilator runs of the testbench outside sign-off
# ============================================================================

BENCH_BUILD    ?= build/tb/verilator
BENCH_VARIANTS ?= build/tb/variants
VARIANT_RTL    ?= rtl
BENCH_JOBS     ?= 4
BENCH_RTL      ?= $(sort $(wildcard rtl/*.v))
BENCH_SOURCES  := model/prescott_model.sv tb/prescott_tb.sv
BENCH_HEADERS  := tb/prescott_tests.svh

KIT_REF        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS     = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
                  -DFUNCTIONAL --top-module prescott_tb -Itb --build-jobs $(BENCH_JOBS)

BENCH_RUNS     = workload ready regreset coincident wrap linkreset ended resets registers sequencer \
                 random1 random2

# Plus arguments of each run; the core clock period comes last, as in sign-off
bench_args     = $(if $(filter random1,$1),+test=random +seed=1, \
                 $(if $(filter random2,$1),+test=random +seed=2,+test=$1)) +period_ns=8.333

.PHONY: bench bench-build bench-variants $(addprefix bench-,$(BENCH_RUNS))

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------

$(BENCH_BUILD)/prescott_tb: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_BUILD) -o prescott_tb \
	    $(KIT_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || (grep -A3 "%Error" $(BENCH_BUILD)/build.log | head -60; exit 1)

bench-build: $(BENCH_BUILD)/prescott_tb

# ----------------------------------------------------------------------------
#  Runs
# ----------------------------------------------------------------------------

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/prescott_tb
	@$(BENCH_BUILD)/prescott_tb $(call bench_args,$*) > $(BENCH_BUILD)/$*.log 2>&1; \
	    grep -q '^BENCH PASS$$' $(BENCH_BUILD)/$*.log && ! grep -q '^BENCH FAIL' $(BENCH_BUILD)/$*.log \
	    && echo "$* pass" || (grep -m 5 -E 'ERROR|Error|BENCH' $(BENCH_BUILD)/$*.log; echo "$* FAIL"; exit 1)

bench: $(BENCH_BUILD)/prescott_tb
	@status=0; for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory -f tb/bench.mk bench-$$run || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
#  Review variants
# ----------------------------------------------------------------------------

# Each copy of the RTL lacks one fix of the design review, and its runs must
# fail there. The target fails when one of them passes.
bench-variants:
	@status=0; for variant in $$(python3 tb/review_variants.py --list); do \
	    runs=$$(python3 tb/review_variants.py --rtl $(VARIANT_RTL) --build $(BENCH_VARIANTS) \
	        $$variant) || exit 1; \
	    dir=$(BENCH_VARIANTS)/$$variant; \
	    verilator $(VERILATOR_FLAGS) --Mdir $$dir/obj -o prescott_tb $(KIT_MODELS) $$dir/rtl/*.v \
	        $(BENCH_SOURCES) > $$dir/build.log 2>&1 || { echo "$$variant: build failed"; exit 1; }; \
	    for run in $$runs; do \
	        $$dir/obj/prescott_tb $(call bench_args,$$run) > $$dir/$$run.log 2>&1; \
	        if grep -q '^BENCH PASS$$' $$dir/$$run.log; then \
	            echo "$$variant: $$run passes without the fix"; status=1; \
	        else \
	            echo "$$variant: $$run fails, $$(grep -m 1 ERROR $$dir/$$run.log)"; \
	        fi; \
	    done; \
	done; exit $$status
