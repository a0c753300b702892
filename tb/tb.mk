# ============================================================================
# tb.mk: testbench runs, latency test and case generation
# ============================================================================

TB_BUILD     := build/tb
TB_RUNS      := workload short long credit_burst core_reset ring_reset ecc reopen \
                offsets ring_regs advance_end limits
TB_PERIOD_NS := 1

TB_PACKAGES  := $(wildcard rtl/*_pkg.sv)
TB_RTL       := $(wildcard macros/*.v) $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(wildcard rtl/*.sv))
# The pin bench wraps the bench and also checks the slices' error pins
TB_BENCH     := tb/pwe_tb_pkg.sv tb/pwe_tb.sv tb/pwe_pin_tb.sv
TB_TOP       := pwe_pin_tb
TB_LATENCY   := tb/pwe_tb_pkg.sv tb/pwe_latency_tb.sv
TB_CASES     := $(wildcard tests/cases/*.hex)

TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2

include tools/sim.mk

.PHONY: bench bench-4state latency cases

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(TB_BUILD)/bench/pwe_tb_sim: $(TB_RTL) $(TB_BENCH)
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module $(TB_TOP) -Mdir $(TB_BUILD)/bench -o pwe_tb_sim \
	    $(TB_RTL) $(TB_BENCH) > $(TB_BUILD)/bench_build.log 2>&1 \
	    || { grep -A4 '%Error' $(TB_BUILD)/bench_build.log | head -40; exit 1; }

$(TB_BUILD)/latency/pwe_latency_sim: $(TB_RTL) $(TB_LATENCY)
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module pwe_latency_tb -Mdir $(TB_BUILD)/latency -o pwe_latency_sim \
	    $(TB_RTL) $(TB_LATENCY) > $(TB_BUILD)/latency_build.log 2>&1 \
	    || { grep -A4 '%Error' $(TB_BUILD)/latency_build.log | head -40; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when it exits with 0, its last verdict line is BENCH
# PASS and no line says BENCH FAIL; a crash or a missing verdict fails it.
# $(1) command of one run, which finds its name in $$run; $(2) log prefix
define tb_runs
	@failed=0; \
	for run in $(TB_RUNS); do \
	    log=$(2)$$run.log; \
	    $(1) > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	        failed=$$((failed + 1)); \
	        [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict, exit $$status"; \
	    fi; \
	    printf '%-14s %s\n' $$run "$$(echo $$verdict | cut -c1-150)"; \
	    grep '^FIGURE' $$log | sed 's/^/               /'; \
	done; \
	echo "$$failed of $(words $(TB_RUNS)) runs failed"; \
	test $$failed -eq 0
endef

bench: $(TB_BUILD)/bench/pwe_tb_sim $(TB_CASES)
	$(call tb_runs,$(TB_BUILD)/bench/pwe_tb_sim +test=$$run +period_ns=$(TB_PERIOD_NS),$(TB_BUILD)/run_)

# The same runs in the four-state simulator, which compiles once into its cache
bench-4state: $(TB_RTL) $(TB_BENCH) $(TB_CASES)
	@mkdir -p $(TB_BUILD)/4state
	$(call tb_runs,$(call sim_four_state,$(TB_BUILD)/4state/cache,$(TB_TOP),$(TB_RTL) $(TB_BENCH) +test=$$run +period_ns=$(TB_PERIOD_NS)),$(TB_BUILD)/4state/run_)

latency: $(TB_BUILD)/latency/pwe_latency_sim
	@log=$(TB_BUILD)/latency.log; \
	$(TB_BUILD)/latency/pwe_latency_sim > $$log 2>&1; \
	grep -E '^(fill|credit|LATENCY|\[)' $$log; \
	grep -q '^LATENCY PASS' $$log && ! grep -q '^LATENCY FAIL' $$log

cases:
	python3 model/gen_cases.py --out tests/cases
