# ============================================================================
# worst_paths.mk: twenty worst flat paths of each mode by class
# ============================================================================

WORST_BUILD := $(CHECKS_BUILD)/worst
WORST_COUNT := 20
WORST_RUNS  := func_SS func_FF shift_SS shift_FF

define worst_session
$(WORST_BUILD)/$(1)_$(2).done: checks-force $(checks_estimates)
	@echo "worst paths $(1) $(2)"
	@mkdir -p $$(@D) && rm -f $$@ && CHECKS_WORST_COUNT=$(WORST_COUNT) \
	  $$(call checks_flat_run,$(CHECKS_DIR)/worst_paths.tcl,$$(@D)/$(1)_$(2).log,$(1),$(2),$(CHECKS_SDC),$$(@D),,$$@) \
	  && touch $$@
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call worst_session,$(mode),$(corner)))))

.PHONY: worst-paths
worst-paths: $(foreach run,$(WORST_RUNS),$(WORST_BUILD)/$(run).done)
	@$(PYTHON) $(CHECKS_DIR)/worst_paths.py --count $(WORST_COUNT) --out $(WORST_BUILD)/worst_paths.txt \
	  --reports $(WORST_BUILD)/func_SS_max.json $(WORST_BUILD)/func_FF_min.json \
	  $(WORST_BUILD)/shift_SS_max.json $(WORST_BUILD)/shift_FF_min.json
