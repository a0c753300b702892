# ============================================================================
# eco_checks.mk: own checks on the release 1.2 layouts
# ============================================================================

# Release 1.2 is the slice after ECO 1 beside release 1.1's prefetcher and
# top. Only the slice's views and the sign-off runs of the slice and the top
# differ from release 1.1, so every check reads 1.1's files for the rest.
ECO1_CHECKS := $(ECO1_BUILD)/checks
ECO1_JOBS   ?= 4

ECO1_SIGNOFF_pwe_slice    := $(BUILD)/signoff/pwe_slice_eco1
ECO1_SIGNOFF_pwe_prefetch := $(BUILD)/signoff/pwe_prefetch
ECO1_SIGNOFF_pwe_top      := $(BUILD)/signoff/pwe_top_eco1

# ----------------------------------------------------------------------------
# Inputs by level
# ----------------------------------------------------------------------------
ECO1_NETLIST_pwe_slice := $(ECO1_SLICE)/final.v
ECO1_DEF_pwe_slice     := $(ECO1_SLICE)/final.def
ECO1_DB_pwe_slice      := $(ECO1_SLICE)/final.odb
ECO1_LEF_pwe_slice     := $(ECO1_SLICE)/pwe_slice.lef
ECO1_CHAINS_pwe_slice  := $(ECO1_SLICE)/scan_chains.tsv
ECO1_CONFIG_pwe_slice  := signoff/pwe_slice_eco1.toml

# The ECO stage has no final stage stamp. Its layout stamp records the
# constraints that the budgets compare.
ECO1_STAMP_pwe_slice := $(ECO1_SLICE)/layout.stamp

# $(1) level
eco1_netlist = $(or $(ECO1_NETLIST_$(1)),$(BUILD)/$(1)/final.v)
eco1_def     = $(or $(ECO1_DEF_$(1)),$(BUILD)/$(1)/final.def)
eco1_lef     = $(or $(ECO1_LEF_$(1)),$(BUILD)/$(1)/$(1).lef)
eco1_chains  = $(or $(ECO1_CHAINS_$(1)),$(BUILD)/$(1)/scan_chains.tsv)
eco1_lefs    = $(KIT_LEFS) $(foreach macro,$(FLOW_MACROS_$(1)),$(KIT_LEF_DIR)/$(macro).lef) \
               $(foreach block,$(FLOW_BLOCKS_$(1)),$(call eco1_lef,$(block)))

# Patched sources, same file names
ECO1_TB_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TB_RTL))
ECO1_TB_LATENCY := $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(TB_LATENCY))

# Variables of the checks for release 1.2. The bus plan and the budgets are
# written under build/eco1, since doc/ holds those of release 1.1.
ECO1_CHECK_INPUTS = CHECKS_BUILD=$(ECO1_CHECKS) CHECKS_PARASITICS=signoff \
  CHECKS_NETLIST_pwe_slice=$(ECO1_NETLIST_pwe_slice) CHECKS_DEF_pwe_slice=$(ECO1_DEF_pwe_slice) \
  CHECKS_DB_pwe_slice=$(ECO1_DB_pwe_slice) CHECKS_CHAINS_pwe_slice=$(ECO1_CHAINS_pwe_slice) \
  CHECKS_STAMP_pwe_slice=$(ECO1_STAMP_pwe_slice) CHECKS_CONFIG_pwe_slice=$(ECO1_CONFIG_pwe_slice) \
  $(foreach level,$(CHECKS_LEVELS),CHECKS_SIGNOFF_$(level)=$(ECO1_SIGNOFF_$(level))) \
  XCHECK_DESIGN=designs/pwe_top_eco1.json CHECKS_RTL=$(ECO1_SRC)/rtl 'CHECKS_RTL_SOURCES=rtl $(ECO1_DIR)' \
  BUS_PLAN=$(ECO1_BUILD)/bus_plan.rst BUDGETS_OUT=$(ECO1_BUILD)/budgets.rst \
  LATENCY_BUILD=$(ECO1_CHECKS)/latency 'TB_RTL=$(ECO1_TB_RTL)' 'TB_LATENCY=$(ECO1_TB_LATENCY)'

# tb/ holds release 1.1 unchanged, so the netlists of its latency runs are
# chosen here, by the same per-level variables as the other checks
latency_netlist = $(or $(CHECKS_NETLIST_$(1)),$(BUILD)/$(1)/final.v)

# ----------------------------------------------------------------------------
# Floorplan, scan and routing targets
# ----------------------------------------------------------------------------
# The ECO changes the routed slice only, so each level's routed DEF is held
# to the targets of check-routed, which take in those of check-floorplan.
ECO1_ROUTED := $(ECO1_CHECKS)/routed

# $(1) level, $(2) DEF
eco1_check_routed = $(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(1) --def $(2) \
  --settings $(FLOW_DIR)/$(1).cfg --lef $(call eco1_lefs,$(1)) --chains $(call eco1_chains,$(1)) --routed

define eco1_routed_level
.PHONY: eco1-routed-$(1)
eco1-routed-$(1):
	@mkdir -p $(ECO1_ROUTED)
	@echo "routed check $(1) on $(call eco1_def,$(1)), chains of $(call eco1_chains,$(1))"
	@set -o pipefail; $(call eco1_check_routed,$(1),$(call eco1_def,$(1))) | tee $(ECO1_ROUTED)/$(1).txt
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call eco1_routed_level,$(level))))

# Bad case of check-routed
ECO1_BAD_ROUTED := $(ECO1_ROUTED)/pwe_slice_bad.def

.PHONY: eco1-routed-bad
eco1-routed-bad:
	@mkdir -p $(ECO1_ROUTED)
	@$(PYTHON) $(FLOW_DIR)/bad_routed.py --def $(call eco1_def,pwe_slice) --out $(ECO1_BAD_ROUTED)
	@$(call eco1_check_routed,pwe_slice,$(ECO1_BAD_ROUTED)) > $(ECO1_ROUTED)/bad_case.txt; \
	  status=$$?; sed 's/^/expected: /' $(ECO1_ROUTED)/bad_case.txt | grep -v "expected: note"; \
	  test $$status -eq 1 || { echo "eco1-routed-bad: the bad case did not fail"; exit 1; }; \
	  for fault in "gaps in the rows" "routed above M6" "does not end at" "on no chain" \
	               "routed utilization"; do \
	    grep -q "^FAIL .*$$fault" $(ECO1_ROUTED)/bad_case.txt || \
	      { echo "eco1-routed-bad: no fault for '$$fault'"; exit 1; }; \
	  done; echo "eco1-routed-bad: failed as expected"

# ----------------------------------------------------------------------------
# Inputs list
# ----------------------------------------------------------------------------
ECO1_INPUTS_LIST := $(ECO1_CHECKS)/inputs.txt

# $(1) level, $(2) view, $(3) file
eco1_input_line = printf '%-13s %-8s %-58s %s %s\n' $(1) $(2) $(3) \
  "$$(date -u -r $(3) '+%F %T')" "$$(sha256sum < $(3) | cut -c1-12)" >> $(ECO1_INPUTS_LIST)

.PHONY: eco1-inputs
eco1-inputs:
	@mkdir -p $(ECO1_CHECKS) && rm -f $(ECO1_INPUTS_LIST)
	@missing=0; for file in $(foreach level,$(CHECKS_LEVELS),$(call eco1_netlist,$(level)) $(call eco1_def,$(level)) \
	    $(call eco1_chains,$(level)) $(foreach corner,$(CHECKS_CORNERS),$(ECO1_SIGNOFF_$(level))/parasitics/$(corner).spef)) \
	    $(ECO1_DB_pwe_slice) $(ECO1_LEF_pwe_slice) $(ECO1_STAMP_pwe_slice) $(ECO1_CONFIG_pwe_slice) $(ECO1_STAMP); do \
	  test -s $$file || { echo "eco1-inputs: $$file is missing or empty"; missing=1; }; \
	done; exit $$missing
	@$(foreach level,$(CHECKS_LEVELS),$(call eco1_input_line,$(level),netlist,$(call eco1_netlist,$(level))) && \
	  $(call eco1_input_line,$(level),DEF,$(call eco1_def,$(level))) && \
	  $(call eco1_input_line,$(level),chains,$(call eco1_chains,$(level))) && \
	  $(foreach corner,$(CHECKS_CORNERS),$(call eco1_input_line,$(level),SPEF_$(corner),$(ECO1_SIGNOFF_$(level))/parasitics/$(corner).spef) && ) ) true
	@$(call eco1_input_line,pwe_slice,LEF,$(ECO1_LEF_pwe_slice))
	@$(call eco1_input_line,pwe_slice,stamp,$(ECO1_STAMP_pwe_slice))
	@$(call eco1_input_line,pwe_slice,config,$(ECO1_CONFIG_pwe_slice))
	@printf '%-13s %-8s %s\n' engine RTL "$(ECO1_SRC)/rtl, $$(paste -sd ' ' $(ECO1_STAMP))" >> $(ECO1_INPUTS_LIST)
	@cat $(ECO1_INPUTS_LIST)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each step is one make run, so that it has a time of its own. The bus plan
# is written in the run of the flat timing, whose functional sessions it reads.
ECO1_CHECK_STEPS := xcheck-rtl xcheck-netlist scan-shift slvt-share flat-timing,bus-plan budgets insertion-skew \
                    worst-paths latency-netlist $(addprefix eco1-routed-,$(FLOW_LEVELS))

# The bad cases that read the layouts; those of slvt-share, insertion-skew
# and check-floorplan read their case files alone, and cts-window-bad reads
# the slice's tree before routing, which the ECO leaves as it was.
ECO1_BAD_STEPS := xcheck-bad scan-shift-bad flat-timing-bad bus-plan-bad budgets-bad latency-netlist-bad \
                  eco1-routed-bad

# $(1) steps, $(2) summary file
define eco1_steps
@set -o pipefail; mkdir -p $(ECO1_CHECKS)/logs && rm -f $(2); passed=0; failed=0; missed=; \
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory -j $(ECO1_JOBS) $${step//,/ } $(ECO1_CHECK_INPUTS) 2>&1 \
      | tee $(ECO1_CHECKS)/logs/$${step//,/_}.txt; then \
    passed=$$((passed + 1)); verdict=PASS; \
  else \
    failed=$$((failed + 1)); verdict=FAIL; missed="$$missed $$step"; \
  fi; \
  echo "$$verdict $${step//,/ and }, $$(( $$(date +%s) - start )) s" | tee -a $(2); \
done; \
[ -z "$$missed" ] || echo "failed:$$missed" | tee -a $(2); \
echo "$$passed passed, $$failed failed" | tee -a $(2); \
[ $$failed -eq 0 ]
endef

.PHONY: eco1-checks eco1-checks-bad
eco1-checks: $(ECO1_STAMP)
	@$(MAKE) --no-print-directory eco1-inputs
	$(call eco1_steps,$(ECO1_CHECK_STEPS),$(ECO1_CHECKS)/summary.txt)

eco1-checks-bad: $(ECO1_STAMP)
	@$(MAKE) --no-print-directory eco1-inputs
	$(call eco1_steps,$(ECO1_BAD_STEPS),$(ECO1_CHECKS)/summary_bad.txt)
