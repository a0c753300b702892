# ============================================================================
# worst_paths.mk: twenty worst flat paths of each mode by class
# ============================================================================

# Slacks depend on the period, so each grade has its own list under
# build/checks/GRADE/worst/, and worst-paths writes those of CHECKS_GRADES.
WORST_COUNT := 20
WORST_RUNS  := func_SS func_FF shift_SS shift_FF
# $(1) grade
checks_worst_build = $(CHECKS_BUILD)/$(1)/worst

# $(1) mode, $(2) corner; the grade is the stem
define worst_session
$(foreach grade,$(CHECKS_ALL_GRADES),$(call checks_worst_build,$(grade))/$(1)_$(2).done): \
    $(call checks_worst_build,%)/$(1)_$(2).done: checks-force $(checks_estimates)
	@echo "worst paths $(1) $(2), grade $$*"
	@mkdir -p $$(@D) && rm -f $$@ && CHECKS_WORST_COUNT=$(WORST_COUNT) \
	  $$(call checks_flat_run,$(CHECKS_DIR)/worst_paths.tcl,$$(@D)/$(1)_$(2).log,$(1),$(2),$$(call checks_sdc,$(CHECKS_TOP),$$*),$$(@D),,$$*,$$@) \
	  && touch $$@
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call worst_session,$(mode),$(corner)))))

.PHONY: worst-paths $(call checks_graded,worst-paths,$(CHECKS_ALL_GRADES))
worst-paths: $(call checks_graded,worst-paths,$(CHECKS_GRADES))

$(call checks_graded,worst-paths,$(CHECKS_ALL_GRADES)): worst-paths-%: \
    $(foreach run,$(WORST_RUNS),$(call checks_worst_build,%)/$(run).done)
	@echo "worst paths, grade $*"
	@$(PYTHON) $(CHECKS_DIR)/worst_paths.py --count $(WORST_COUNT) --out $(call checks_worst_build,$*)/worst_paths.txt \
	  --reports $(call checks_worst_build,$*)/func_SS_max.json $(call checks_worst_build,$*)/func_FF_min.json \
	  $(call checks_worst_build,$*)/shift_SS_max.json $(call checks_worst_build,$*)/shift_FF_min.json
