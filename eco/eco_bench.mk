# ============================================================================
# eco_bench.mk: ECO 1 testbench runs on both RTL releases
# ============================================================================

ECO1_TB        := $(ECO1_BUILD)/tb
ECO1_CASES     := $(ECO1_SRC)/tests/cases/
ECO1_RTL       := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TB_RTL))
ECO1_BENCH     := $(addprefix $(ECO1_SRC)/tb/,pwe_tb_pkg.sv pwe_tb.sv pwe_pin_tb.sv)
ECO1_BENCH_TOP := pwe_pin_tb
ECO1_PLUSARGS   = +test=$$run +period_ns=$(TB_PERIOD_NS) +cases=$(ECO1_CASES)
ECO1_SECONDS   ?= 40

# Runs on release 1.1's RTL: those that hold the new cases must fail, every
# failing line must concern error events, and each failing run must name a
# new case.
ECO1_NEW_RUNS   := ecc core_reset ring_reset
ECO1_NEW_CASES  := poisoned load
ECO1_EVENT_TEXT := sts_error|error event|error bits|poisoned load
ECO1_RTL11_SIM  ?= $(ECO1_TB)/rtl11/pwe_pin_tb_sim
ECO1_RTL11_OUT  := $(ECO1_BUILD)/bench_rtl11.txt

.PHONY: eco1-bench eco1-bench-rtl11 eco1-bench-rtl11-bad eco1-bench-4state
.PHONY: eco1-cases-check eco1-cases-check-bad eco1-cases-patch

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# $(1) build folder, $(2) RTL
define eco1_build
	@mkdir -p $(1)
	$(TB_VERILATOR) --top-module $(ECO1_BENCH_TOP) -Mdir $(1) -o pwe_pin_tb_sim \
	    $(2) $(ECO1_BENCH) > $(1)/build.log 2>&1 \
	    || { grep -A4 '%Error' $(1)/build.log | head -40; exit 1; }
endef

$(ECO1_TB)/eco1/pwe_pin_tb_sim: $(ECO1_STAMP)
	$(call eco1_build,$(ECO1_TB)/eco1,$(ECO1_RTL))

$(ECO1_TB)/rtl11/pwe_pin_tb_sim: $(ECO1_STAMP) $(TB_RTL)
	$(call eco1_build,$(ECO1_TB)/rtl11,$(TB_RTL))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# As tb_runs, with the time of each run and of all together. $(1) command
# of one run, which finds its name in $$run; $(2) log prefix; $(3) seconds
# allowed for all runs, or empty
define eco1_runs
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	    log=$(2)$$run.log; \
	    start=$$(date +%s%N); \
	    $(1) > $$log 2>&1; \
	    status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    total=$$((total + ms)); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	        failed=$$((failed + 1)); \
	        [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict, exit $$status"; \
	    fi; \
	    printf '%-14s %7.2f s  %s\n' $$run $$(echo "scale=2; $$ms / 1000" | bc) "$$(echo $$verdict | cut -c1-140)"; \
	    grep '^FIGURE' $$log | sed 's/^/               /'; \
	done; \
	printf '%-14s %7.2f s\n' total $$(echo "scale=2; $$total / 1000" | bc); \
	echo "$$failed of $(words $(TB_RUNS)) runs failed"; \
	limit="$(3)"; \
	if [ -n "$$limit" ] && [ $$total -gt $$((limit * 1000)) ]; then \
	    echo "the runs took more than $$limit s together"; exit 1; \
	fi; \
	test $$failed -eq 0
endef

eco1-bench: $(ECO1_TB)/eco1/pwe_pin_tb_sim eco1-cases-check
	$(call eco1_runs,$(ECO1_TB)/eco1/pwe_pin_tb_sim $(ECO1_PLUSARGS),$(ECO1_TB)/eco1/run_,$(ECO1_SECONDS))

# Passes when the runs of release 1.1's RTL fail as they must. $(1) log
# prefix, $(2) file of the failing lines
define eco1_rtl11_judge
	bad=0; : > $(2); \
	for run in $(TB_RUNS); do \
	    log=$(1)$$run.log; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	        case " $(ECO1_NEW_RUNS) " in *" $$run "*) echo "$$run passed on release 1.1"; bad=1;; esac; \
	        continue; \
	    fi; \
	    if [ -z "$$verdict" ]; then echo "$$run ended with no verdict"; bad=1; continue; fi; \
	    grep ' ERROR ' $$log | sed 's/^\[[^]]*\] ERROR //' > $$log.errors; \
	    if ! grep -q "$(ECO1_NEW_CASES)" $$log.errors; then echo "$$run failed without naming a new case"; bad=1; fi; \
	    grep -vE "$(ECO1_EVENT_TEXT)" $$log.errors | sed "s/^/unexpected: $$run: /"; \
	    grep -qvE "$(ECO1_EVENT_TEXT)" $$log.errors && bad=1; \
	    grep -E "$(ECO1_EVENT_TEXT)" $$log.errors | sed "s/^/$$run: /" >> $(ECO1_RTL11_OUT); \
	done; \
	sed 's/^/expected: /' $(2); \
	echo "$$(wc -l < $(2)) failing lines in $(2)"; \
	test -s $(2) && test $$bad -eq 0
endef

# The patched bench and cases on release 1.1's RTL, which lacks the event
eco1-bench-rtl11: $(ECO1_RTL11_SIM)
	@mkdir -p $(ECO1_TB)/rtl11
	-$(call eco1_runs,$(ECO1_RTL11_SIM) $(ECO1_PLUSARGS),$(ECO1_TB)/rtl11/run_,)
	@$(call eco1_rtl11_judge,$(ECO1_TB)/rtl11/run_,$(ECO1_RTL11_OUT))

# The bad case judges the runs of the patched RTL, which all pass, and must
# be refused.
eco1-bench-rtl11-bad: $(ECO1_TB)/eco1/pwe_pin_tb_sim
	@mkdir -p $(ECO1_TB)/rtl11_bad
	-$(call eco1_runs,$(ECO1_TB)/eco1/pwe_pin_tb_sim $(ECO1_PLUSARGS),$(ECO1_TB)/rtl11_bad/run_,)
	@if ( $(call eco1_rtl11_judge,$(ECO1_TB)/rtl11_bad/run_,$(ECO1_TB)/rtl11_bad/lines.txt) ) \
	    > $(ECO1_TB)/rtl11_bad/judge.txt 2>&1; then \
	  echo "eco1-bench-rtl11-bad: runs that pass were taken as release 1.1's failures"; exit 1; fi; \
	  sed 's/^/expected: /' $(ECO1_TB)/rtl11_bad/judge.txt; \
	  grep -q "^ecc passed on release 1.1" $(ECO1_TB)/rtl11_bad/judge.txt \
	    || { echo "eco1-bench-rtl11-bad: the passing run is not named"; exit 1; }; \
	  echo "eco1-bench-rtl11-bad: failed as expected"

# The same runs in the four-state simulator, which compiles once into its cache
eco1-bench-4state: $(ECO1_STAMP) eco1-cases-check
	@mkdir -p $(ECO1_TB)/4state
	$(call eco1_runs,$(call sim_four_state,$(ECO1_TB)/4state/cache,$(ECO1_BENCH_TOP),$(ECO1_RTL) $(ECO1_BENCH) $(ECO1_PLUSARGS)),$(ECO1_TB)/4state/run_,)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

ECO1_GENERATED := $(ECO1_BUILD)/cases

# The patched copy's cases must be those that its generator writes. $(1)
# case folder
eco1_cases_compare = stale=0; for file in $(ECO1_GENERATED)/*.hex; do \
    cmp -s $$file $(1)/$$(basename $$file) || { echo "eco1: $$(basename $$file) differs from the generator"; stale=1; }; \
  done; test $$stale -eq 0

eco1-cases-check: $(ECO1_STAMP)
	@rm -rf $(ECO1_GENERATED) && mkdir -p $(ECO1_GENERATED)
	@$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_GENERATED) > /dev/null
	@$(call eco1_cases_compare,$(ECO1_CASES))
	@echo "eco1: $$(ls $(ECO1_GENERATED)/*.hex | wc -l) case files match the generator"

# The bad case changes one case file in a copy and must fail on it alone.
ECO1_CASES_BAD := $(ECO1_BUILD)/cases_bad

eco1-cases-check-bad: eco1-cases-check
	@rm -rf $(ECO1_CASES_BAD) && cp -r $(ECO1_CASES) $(ECO1_CASES_BAD) && echo 0001 >> $(ECO1_CASES_BAD)/ecc_err.hex
	@if ( $(call eco1_cases_compare,$(ECO1_CASES_BAD)) ) > $(ECO1_CASES_BAD)/compare.txt 2>&1; then \
	  echo "eco1-cases-check-bad: the changed case passed"; exit 1; fi; \
	  sed 's/^/expected: /' $(ECO1_CASES_BAD)/compare.txt; \
	  [ "$$(cat $(ECO1_CASES_BAD)/compare.txt)" = "eco1: ecc_err.hex differs from the generator" ] \
	    || { echo "eco1-cases-check-bad: the miss is not the changed case alone"; exit 1; }; \
	  echo "eco1-cases-check-bad: failed as expected"

# Writes cases.patch from the generator of the patched copy
eco1-cases-patch: $(ECO1_STAMP)
	@rm -rf $(ECO1_GENERATED) && mkdir -p $(ECO1_GENERATED)
	@$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_GENERATED) > /dev/null
	@{ rule=$$(printf '=%.0s' $$(seq 76)); \
	   printf '# %s\n# cases.patch: ECO 1 case files from the patched generator\n# %s\n' $$rule $$rule; \
	   for file in $(ECO1_GENERATED)/*.hex; do \
	       name=tests/cases/$$(basename $$file); \
	       diff -u --label a/$$name --label b/$$name $$name $$file; \
	   done; true; } > $(ECO1_DIR)/cases.patch
	@echo "eco1: wrote $(ECO1_DIR)/cases.patch"
