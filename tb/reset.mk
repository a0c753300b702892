# ============================================================================
# reset.mk: bench of the core and ring resets at the ports
# ============================================================================

RESET_BUILD     := build/tb_reset
RESET_TOP       := pwe_reset_tb
RESET_BENCH     := tb/pwe_tb_pkg.sv tb/pwe_reset_tb.sv
RESET_RUNS      := ring_reset_status core_reset core_reset_test both_resets
RESET_PERIODS   := 0.833 1.0
RESET_SEED      := 1
RESET_COUNT     := $(words $(foreach period,$(RESET_PERIODS),$(RESET_RUNS)))

# Bad case: a copy of the RTL with the handshake, the slice core and the
# prefetch scheduler of release 2.1 as signed off, whose status copy is stale
# after a ring reset and whose ports still take transfers at the edge at
# which the logic samples its reset. Every run must fail on it.
RESET_BAD_COMMIT  ?= 2be1d26
RESET_BAD         := $(RESET_BUILD)/bad
RESET_BAD_SOURCES := $(RESET_BAD)/src
RESET_BAD_FILES   := rtl/pwe_handshake.sv rtl/pwe_slice_core.sv rtl/pwe_prefetch_scheduler.sv

.PHONY: bench-reset bench-reset-bad

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# $(1) RTL files, $(2) folder, $(3) log
reset_build = mkdir -p $(2) && $(TB_VERILATOR) --top-module $(RESET_TOP) -Mdir $(2) -o pwe_reset_sim \
  $(1) $(RESET_BENCH) > $(3) 2>&1 || { grep -A4 '%Error' $(3) | head -40; exit 1; }

$(RESET_BUILD)/bench/pwe_reset_sim: $(TB_RTL) $(RESET_BENCH)
	@test -n "$(TB_RTL)" || { echo "bench-reset: no RTL list from tb/tb.mk"; exit 1; }
	@$(call reset_build,$(TB_RTL),$(RESET_BUILD)/bench,$(RESET_BUILD)/bench_build.log)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run goes at each grade's period with the one seed. A run passes only
# when it exits with 0, its last verdict line is BENCH PASS and no line says
# BENCH FAIL. It fails as expected only when it exits non-zero and says BENCH
# FAIL, so a crash never counts as a catch.
# $(1) simulator, $(2) runs, $(3) log prefix. The counts are left in passed
# and caught.
define reset_runs
passed=0; caught=0; \
for run in $(2); do \
    for period in $(RESET_PERIODS); do \
        log=$(3)$${run}_$$period.log; \
        start=$$(date +%s); \
        $(1) +test=$$run +period_ns=$$period +seed=$(RESET_SEED) > $$log 2>&1; \
        status=$$?; \
        seconds=$$(( $$(date +%s) - start )); \
        verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
        if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$verdict" = "BENCH PASS" ]; then \
            passed=$$((passed + 1)); \
        elif [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log; then \
            caught=$$((caught + 1)); \
        fi; \
        [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict, exit $$status"; \
        printf '%-18s %-6s %s, %s s\n' $$run $$period "$$(echo $$verdict | cut -c1-240)" $$seconds; \
        grep -E '^[a-z_]+: ' $$log | sed 's/^/                          /'; \
    done; \
done
endef

bench-reset: $(RESET_BUILD)/bench/pwe_reset_sim
	@$(call reset_runs,$<,$(RESET_RUNS),$(RESET_BUILD)/run_); \
	echo "$$(( $(RESET_COUNT) - passed )) of $(RESET_COUNT) runs failed"; \
	test $$passed -eq $(RESET_COUNT)

bench-reset-bad: $(RESET_BENCH) $(TB_RTL)
	@test -n "$(TB_RTL)" || { echo "bench-reset-bad: no RTL list from tb/tb.mk"; exit 1; }
	@git cat-file -e '$(RESET_BAD_COMMIT)^{commit}' 2>/dev/null || \
	  { echo "bench-reset-bad: commit $(RESET_BAD_COMMIT) cannot be read"; exit 1; }
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD_SOURCES) && cp --parents $(TB_RTL) $(RESET_BAD_SOURCES)/
	@for file in $(RESET_BAD_FILES); do \
	    [ -f $(RESET_BAD_SOURCES)/$$file ] || { echo "bench-reset-bad: $$file is not in the RTL list"; exit 1; }; \
	    git show $(RESET_BAD_COMMIT):$$file > $(RESET_BAD_SOURCES)/$$file 2>/dev/null && \
	      [ -s $(RESET_BAD_SOURCES)/$$file ] || \
	      { echo "bench-reset-bad: $$file cannot be read at $(RESET_BAD_COMMIT)"; exit 1; }; \
	    cmp -s $$file $(RESET_BAD_SOURCES)/$$file && same=equal || same=different; \
	    echo "bench-reset-bad: $$file from $(RESET_BAD_COMMIT), $$same to rtl/"; \
	done
	@$(call reset_build,$(addprefix $(RESET_BAD_SOURCES)/,$(TB_RTL)),$(RESET_BAD)/obj,$(RESET_BAD)/build.log)
	@$(call reset_runs,$(RESET_BAD)/obj/pwe_reset_sim,$(RESET_RUNS),$(RESET_BAD)/run_); \
	if [ $$caught -ne $(RESET_COUNT) ]; then \
	    echo "bench-reset-bad: $$caught of $(RESET_COUNT) runs failed on the RTL of $(RESET_BAD_COMMIT)"; \
	    exit 1; \
	fi; \
	echo "bench-reset-bad: failed as expected, $$caught of $(RESET_COUNT) runs, on the RTL of $(RESET_BAD_COMMIT)"
