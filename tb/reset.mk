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

# Load bad case: the slice core of release 2.1.1, whose ld_data register
# still loads at the edge at which the slice takes its reset, so ld_data
# moves while ld_valid is low. Both core reset runs must fail on the held
# ld_data at each period, and a failure of any other kind is not a catch.
RESET_LOAD_BAD_COMMIT  ?= 302e4aa
RESET_LOAD_BAD         := $(RESET_BUILD)/load_bad
RESET_LOAD_BAD_SOURCES := $(RESET_LOAD_BAD)/src
RESET_LOAD_BAD_FILES   := rtl/pwe_slice_core.sv
RESET_LOAD_BAD_RUNS    := core_reset core_reset_test
RESET_LOAD_BAD_COUNT   := $(words $(foreach period,$(RESET_PERIODS),$(RESET_LOAD_BAD_RUNS)))
RESET_LOAD_BAD_MESSAGE := _ld_data changed with ld_valid low

.PHONY: bench-reset bench-reset-bad bench-reset-load-bad

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# $(1) RTL files, $(2) folder, $(3) log
reset_build = mkdir -p $(2) && $(TB_VERILATOR) --top-module $(RESET_TOP) -Mdir $(2) -o pwe_reset_sim \
  $(1) $(RESET_BENCH) > $(3) 2>&1 || { grep -A4 '%Error' $(3) | head -40; exit 1; }

# Copy of the RTL list with some files taken from a commit, in a new folder
# $(1) target, $(2) commit, $(3) files, $(4) folder, $(5) sources in it
define reset_sources
@test -n "$(TB_RTL)" || { echo "$(1): no RTL list from tb/tb.mk"; exit 1; }
@git cat-file -e '$(2)^{commit}' 2>/dev/null || \
  { echo "$(1): commit $(2) cannot be read"; exit 1; }
@rm -rf $(4) && mkdir -p $(5) && cp --parents $(TB_RTL) $(5)/
@for file in $(3); do \
    [ -f $(5)/$$file ] || { echo "$(1): $$file is not in the RTL list"; exit 1; }; \
    git show $(2):$$file > $(5)/$$file 2>/dev/null && \
      [ -s $(5)/$$file ] || \
      { echo "$(1): $$file cannot be read at $(2)"; exit 1; }; \
    cmp -s $$file $(5)/$$file && same=equal || same=different; \
    echo "$(1): $$file from $(2), $$same to rtl/"; \
done
endef

$(RESET_BUILD)/bench/pwe_reset_sim: $(TB_RTL) $(RESET_BENCH)
	@test -n "$(TB_RTL)" || { echo "bench-reset: no RTL list from tb/tb.mk"; exit 1; }
	@$(call reset_build,$(TB_RTL),$(RESET_BUILD)/bench,$(RESET_BUILD)/bench_build.log)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run goes at each grade's period with the one seed. A run passes only
# when it exits with 0, its last verdict line is BENCH PASS and no line says
# BENCH FAIL. It fails as expected only when it exits non-zero and says BENCH
# FAIL, so a crash never counts as a catch. Given a message, the catch also
# needs that message as the first error of the BENCH FAIL line.
# $(1) simulator, $(2) runs, $(3) log prefix, $(4) message. The counts are
# left in passed and caught.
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
        elif [ $$status -ne 0 ] && grep '^BENCH FAIL' $$log | tail -1 | sed 's/^.*, first: //' | grep -qF -- '$(4)'; then \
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
	$(call reset_sources,$@,$(RESET_BAD_COMMIT),$(RESET_BAD_FILES),$(RESET_BAD),$(RESET_BAD_SOURCES))
	@$(call reset_build,$(addprefix $(RESET_BAD_SOURCES)/,$(TB_RTL)),$(RESET_BAD)/obj,$(RESET_BAD)/build.log)
	@$(call reset_runs,$(RESET_BAD)/obj/pwe_reset_sim,$(RESET_RUNS),$(RESET_BAD)/run_); \
	if [ $$caught -ne $(RESET_COUNT) ]; then \
	    echo "bench-reset-bad: $$caught of $(RESET_COUNT) runs failed on the RTL of $(RESET_BAD_COMMIT)"; \
	    exit 1; \
	fi; \
	echo "bench-reset-bad: failed as expected, $$caught of $(RESET_COUNT) runs, on the RTL of $(RESET_BAD_COMMIT)"

bench-reset-load-bad: $(RESET_BENCH) $(TB_RTL)
	$(call reset_sources,$@,$(RESET_LOAD_BAD_COMMIT),$(RESET_LOAD_BAD_FILES),$(RESET_LOAD_BAD),$(RESET_LOAD_BAD_SOURCES))
	@$(call reset_build,$(addprefix $(RESET_LOAD_BAD_SOURCES)/,$(TB_RTL)),$(RESET_LOAD_BAD)/obj,$(RESET_LOAD_BAD)/build.log)
	@$(call reset_runs,$(RESET_LOAD_BAD)/obj/pwe_reset_sim,$(RESET_LOAD_BAD_RUNS),$(RESET_LOAD_BAD)/run_,$(RESET_LOAD_BAD_MESSAGE)); \
	if [ $$caught -ne $(RESET_LOAD_BAD_COUNT) ]; then \
	    echo "bench-reset-load-bad: $$caught of $(RESET_LOAD_BAD_COUNT) runs failed on the held ld_data with the slice core of $(RESET_LOAD_BAD_COMMIT)"; \
	    exit 1; \
	fi; \
	echo "bench-reset-load-bad: failed as expected, $$caught of $(RESET_LOAD_BAD_COUNT) runs, on the held ld_data with the slice core of $(RESET_LOAD_BAD_COMMIT)"
