# ============================================================================
# netlist.mk: fill and credit latency on the routed netlists
# ============================================================================

ifndef TB_LATENCY
include tb/tb.mk
endif
ifndef XCHECK_KIT_MODELS
include checks/checks.mk
endif

PYTHON          ?= python3
BUILD           ?= build
LATENCY_BUILD   := $(BUILD)/latency
LATENCY_BAD     := $(LATENCY_BUILD)/bad
LATENCY_TIMEOUT ?= 600
LATENCY_SEEDS   ?= 1 2
latency_script   = $(PYTHON) tb/latency_netlist.py

# The runs are zero-delay and count cycles of clk, so the bench's 1 ns clock
# serves both speed grades: the latency does not depend on the period, and
# the test runs once for the 1000 and 1200 MHz grades on the one set of
# layouts. Bounds of the plan, in cycles of clk
LATENCY_FILL_BOUND   := 6
LATENCY_CREDIT_BOUND := 4

# The kit's clock gate model is read with its other cells, so of the own
# models only the SRAMs are added.
LATENCY_KIT_MODELS   := $(XCHECK_KIT_MODELS)
LATENCY_MACRO_MODELS := macros/fakeram7_64x256.v macros/fakeregfile_64x64.v
LATENCY_PARTITIONS   := pwe_slice pwe_prefetch
latency_netlist       = $(BUILD)/$(1)/final.v
latency_inputs        = $(foreach level,pwe_top $(LATENCY_PARTITIONS),$(level)=$(call latency_netlist,$(level)))

# $(1) folder of the logs, $(2) table
latency_compare = $(latency_script) compare --rtl $(1)/rtl \
  --netlist $(foreach seed,$(LATENCY_SEEDS),$(1)/netlist_$(seed)) --seeds $(LATENCY_SEEDS) \
  --fill-bound $(LATENCY_FILL_BOUND) --credit-bound $(LATENCY_CREDIT_BOUND) --inputs $(latency_inputs) \
  --revision-paths tb rtl macros tools/sim.mk --table $(2)

# $(1) command, $(2) run, whose status file gets the exit status and the time in milliseconds
latency_timed = start=$$(date +%s%N); $(1); \
  echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(LATENCY_BUILD)/$(2).status

.PHONY: latency-netlist latency-netlist-runs latency-netlist-bad

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The RTL runs as make latency does, in a folder of its own. Each run leaves
# NAME.log and NAME.status, and a run that crashes or times out is judged by
# them, never skipped.
latency-netlist-runs:
	@rm -f $(LATENCY_BUILD)/*.log $(LATENCY_BUILD)/*.status $(LATENCY_BUILD)/rtl/latency.log
	@mkdir -p $(LATENCY_BUILD)/rtl
	@echo "latency netlists: $(latency_inputs)"
	@$(latency_script) files --top $(call latency_netlist,pwe_top) \
	  --partitions $(foreach level,$(LATENCY_PARTITIONS),$(level)=$(call latency_netlist,$(level))) \
	  --kit-models $(LATENCY_KIT_MODELS) --models $(LATENCY_MACRO_MODELS) --bench $(TB_LATENCY) --out $(LATENCY_BUILD)

	@$(call latency_timed,$(MAKE) --no-print-directory latency TB_BUILD=$(LATENCY_BUILD)/rtl \
	  > $(LATENCY_BUILD)/rtl/make.log 2>&1,rtl); \
	  if [ -f $(LATENCY_BUILD)/rtl/latency.log ]; then cp $(LATENCY_BUILD)/rtl/latency.log $(LATENCY_BUILD)/rtl.log; fi

	@for seed in $(LATENCY_SEEDS); do \
	  $(call latency_timed,timeout $(LATENCY_TIMEOUT) \
	    $(call sim_netlist,$(LATENCY_BUILD)/netlist.f,pwe_latency_tb,$$seed,$(LATENCY_BUILD)/netlist_$$seed.log),netlist_$$seed); \
	done

latency-netlist: latency-netlist-runs
	@$(call latency_compare,$(LATENCY_BUILD),$(LATENCY_BUILD)/latency.rst)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Copies of the logs, each altered by a sed script, must fail the comparison
# with the fault named. A script that changes no line fails the case as well.
LATENCY_BAD_CASES := fill_differs credit_missing fill_over

# Slice 2's fill one cycle longer in the RTL log than in the netlist logs
LATENCY_BAD_RTL_fill_differs     := s/^fill slice 2: [0-9]+ cycles \([0-9]+ to [0-9]+ /fill slice 2: 5 cycles (5 to 5 /
LATENCY_BAD_EXPECT_fill_differs  := fill of slice 2 differs from the RTL

# Core 9's credit line lost from the netlist logs
LATENCY_BAD_NETLIST_credit_missing := /^credit core 9 /d
LATENCY_BAD_EXPECT_credit_missing  := no credit figure for core 9

# Slice 3's fill over the bound in every log
LATENCY_BAD_RTL_fill_over       := s/^fill slice 3: [0-9]+ cycles \([0-9]+ to [0-9]+ /fill slice 3: 7 cycles (7 to 7 /
LATENCY_BAD_NETLIST_fill_over   := $(LATENCY_BAD_RTL_fill_over)
LATENCY_BAD_EXPECT_fill_over    := fill of slice 3 is 7 cycles, bound $(LATENCY_FILL_BOUND)

# $(1) case, $(2) log name, $(3) sed script or nothing
latency_bad_log = cp $(LATENCY_BUILD)/$(2).status $(LATENCY_BAD)/$(1)/ && \
  sed -E '$(3)' $(LATENCY_BUILD)/$(2).log > $(LATENCY_BAD)/$(1)/$(2).log && \
  { [ -z '$(3)' ] || ! cmp -s $(LATENCY_BUILD)/$(2).log $(LATENCY_BAD)/$(1)/$(2).log || \
    { echo "latency-netlist-bad: case $(1) changes nothing in $(2).log"; exit 1; }; }

define latency_bad_case
@rm -rf $(LATENCY_BAD)/$(1) && mkdir -p $(LATENCY_BAD)/$(1)
@$(call latency_bad_log,$(1),rtl,$(LATENCY_BAD_RTL_$(1)))
@$(foreach seed,$(LATENCY_SEEDS),$(call latency_bad_log,$(1),netlist_$(seed),$(LATENCY_BAD_NETLIST_$(1))) && ) true
@$(call latency_compare,$(LATENCY_BAD)/$(1),$(LATENCY_BAD)/$(1)/latency.rst) > $(LATENCY_BAD)/$(1).txt 2>&1; \
  status=$$?; grep -E '^latency-netlist: .*(RTL|netlist, seed)' $(LATENCY_BAD)/$(1).txt | sed 's/^/expected: /'; \
  test $$status -ne 0 || { echo "latency-netlist-bad: case $(1) passed"; exit 1; }; \
  grep -qF '$(LATENCY_BAD_EXPECT_$(1))' $(LATENCY_BAD)/$(1).txt \
    || { echo "latency-netlist-bad: case $(1) does not report: $(LATENCY_BAD_EXPECT_$(1))"; exit 1; }
@echo "latency-netlist-bad: case $(1) failed as expected"

endef

latency-netlist-bad: latency-netlist-runs
	$(foreach case,$(LATENCY_BAD_CASES),$(call latency_bad_case,$(case)))
	@echo "latency-netlist-bad: failed as expected"
