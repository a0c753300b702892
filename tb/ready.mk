# ============================================================================
# ready.mk: bench of the prefetcher's takes with the ready low
# ============================================================================

READY_BUILD     := build/tb_ready
READY_TOP       := pwe_ready_tb
READY_BENCH     := tb/pwe_ready_tb.sv
READY_RUNS      := idle_take busy_take mixed_ready
READY_PERIOD_NS := 0.833

# Bad case: a copy of the RTL in which the prefetcher window's credits ignore
# core 6's take while the ready is low, as sign-off's mutant 107 does
# (take_by_ready[6] stuck at 0 in the credit select). Its next half still
# moves on. Both runs that take with the ready low must fail on it.
READY_BAD         := $(READY_BUILD)/bad
READY_BAD_SOURCES := $(READY_BAD)/src
READY_BAD_FILE    := rtl/pwe_prefetch_window.sv
READY_BAD_RUNS    := idle_take busy_take
READY_BAD_LINE    := if (ready == 0 \&\& core == 6 \&\& !open_hit[core]) credits_by_ready[ready][core] = credits[core] + ret_in_credit[core];

.PHONY: bench-ready bench-ready-bad

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# $(1) RTL files, $(2) folder, $(3) log
ready_build = mkdir -p $(2) && $(TB_VERILATOR) --top-module $(READY_TOP) -Mdir $(2) -o pwe_ready_sim \
  $(1) $(READY_BENCH) > $(3) 2>&1 || { grep -A4 '%Error' $(3) | head -40; exit 1; }

$(READY_BUILD)/bench/pwe_ready_sim: $(TB_RTL) $(READY_BENCH)
	@test -n "$(TB_RTL)" || { echo "bench-ready: no RTL list from tb/tb.mk"; exit 1; }
	@$(call ready_build,$(TB_RTL),$(READY_BUILD)/bench,$(READY_BUILD)/bench_build.log)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when it exits with 0, its last verdict line is BENCH PASS
# and no line says BENCH FAIL. It fails as expected only when it exits
# non-zero and says BENCH FAIL, so a crash never counts as a catch.
# $(1) simulator, $(2) runs, $(3) log prefix. The counts are left in passed
# and caught.
define ready_runs
passed=0; caught=0; \
for run in $(2); do \
    log=$(3)$$run.log; \
    $(1) +test=$$run +period_ns=$(READY_PERIOD_NS) > $$log 2>&1; \
    status=$$?; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
    if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$verdict" = "BENCH PASS" ]; then \
        passed=$$((passed + 1)); \
    elif [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log; then \
        caught=$$((caught + 1)); \
    fi; \
    [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict, exit $$status"; \
    printf '%-12s %s\n' $$run "$$(echo $$verdict | cut -c1-150)"; \
    grep -E '^[a-z_]+: ' $$log | sed 's/^/             /'; \
done
endef

bench-ready: $(READY_BUILD)/bench/pwe_ready_sim
	@$(call ready_runs,$<,$(READY_RUNS),$(READY_BUILD)/run_); \
	echo "$$((  $(words $(READY_RUNS)) - passed )) of $(words $(READY_RUNS)) runs failed"; \
	test $$passed -eq $(words $(READY_RUNS))

bench-ready-bad: $(READY_BENCH) $(TB_RTL)
	@test -n "$(TB_RTL)" || { echo "bench-ready-bad: no RTL list from tb/tb.mk"; exit 1; }
	@rm -rf $(READY_BAD) && mkdir -p $(READY_BAD_SOURCES) && cp --parents $(TB_RTL) $(READY_BAD_SOURCES)/
	@sed -i '/^                if (!rst_n) begin$$/i\                $(READY_BAD_LINE)' $(READY_BAD_SOURCES)/$(READY_BAD_FILE)
	@[ "$$(diff $(READY_BAD_FILE) $(READY_BAD_SOURCES)/$(READY_BAD_FILE) | grep -c '^>')" = 1 ] || \
	  { echo "bench-ready-bad: the change to $(READY_BAD_FILE) was not made once"; exit 1; }
	@$(call ready_build,$(addprefix $(READY_BAD_SOURCES)/,$(TB_RTL)),$(READY_BAD)/obj,$(READY_BAD)/build.log)
	@$(call ready_runs,$(READY_BAD)/obj/pwe_ready_sim,$(READY_BAD_RUNS),$(READY_BAD)/run_); \
	if [ $$caught -ne $(words $(READY_BAD_RUNS)) ]; then \
	    echo "bench-ready-bad: $$caught of $(words $(READY_BAD_RUNS)) runs failed on the changed copy of $(READY_BAD_FILE)"; \
	    exit 1; \
	fi; \
	echo "bench-ready-bad: failed as expected, $$caught of $(words $(READY_BAD_RUNS)) runs, on core 6's credit"
