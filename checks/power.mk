# ============================================================================
# power.mk: sign-off power of each level by class
# ============================================================================

PYTHON ?= python3
BUILD  ?= build

# Any sign-off folder can be read, for example a release's kept build:
#   make power-classes POWER_SIGNOFF=DIR POWER_CONFIG_ROOT=DIR
# The configurations give the SRAM power that sign-off adds, so they must be
# those of the commit that the folder was signed off at.
POWER_SIGNOFF     ?= $(BUILD)/signoff
POWER_CONFIG_ROOT ?= .
POWER_BUILD       := $(BUILD)/checks/power
POWER_LEVELS      := pwe_slice_1200 pwe_prefetch_1200 pwe_top_1200 pwe_slice pwe_prefetch pwe_top
power_classes      = $(PYTHON) checks/power_classes.py --root $(POWER_CONFIG_ROOT)

.PHONY: power-classes power-classes-bad $(addprefix power-classes-,$(POWER_LEVELS))
power-classes: $(addprefix power-classes-,$(POWER_LEVELS))

$(addprefix power-classes-,$(POWER_LEVELS)): power-classes-%:
	@mkdir -p $(POWER_BUILD)
	@$(power_classes) $(POWER_SIGNOFF)/$* --json $(POWER_BUILD)/$*.json

# The slice's instances.tsv cut in the middle of a line must stop on that
# line, and cut after a whole line must stop on the sum against sign-off's
POWER_BAD       := $(POWER_BUILD)/bad
POWER_BAD_LEVEL := pwe_slice_1200
POWER_BAD_CASES := mid_line whole_line
POWER_EXPECT_mid_line   := instances.tsv:20001: 3 fields, the header has 6
POWER_EXPECT_whole_line := classes sum to

power-classes-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@source=$(POWER_SIGNOFF)/$(POWER_BAD_LEVEL); \
	  test -f $$source/power/instances.tsv || { echo "power-classes-bad: missing $$source/power/instances.tsv"; exit 1; }; \
	  for case in $(POWER_BAD_CASES); do \
	    folder=$(POWER_BAD)/$$case/$(POWER_BAD_LEVEL); mkdir -p $$folder/power; \
	    ln -s $$(realpath $$source/report.json) $$folder/report.json; \
	    ln -s $$(realpath $$source/activity) $$folder/activity; \
	    ln -s $$(realpath $$source/power/clocks.log) $$folder/power/clocks.log; \
	    head -n 20000 $$source/power/instances.tsv > $$folder/power/instances.tsv; \
	  done; \
	  sed -n 20001p $$source/power/instances.tsv | cut -f1-3 >> $(POWER_BAD)/mid_line/$(POWER_BAD_LEVEL)/power/instances.tsv
	@$(foreach case,$(POWER_BAD_CASES),$(power_classes) $(POWER_BAD)/$(case)/$(POWER_BAD_LEVEL) \
	  > $(POWER_BAD)/$(case).txt 2>&1; status=$$?; sed 's/^/expected: /' $(POWER_BAD)/$(case).txt; \
	  test $$status -eq 1 || { echo "power-classes-bad: case $(case) ended with status $$status"; exit 1; }; \
	  grep -qF "$(POWER_EXPECT_$(case))" $(POWER_BAD)/$(case).txt \
	    || { echo "power-classes-bad: case $(case) does not report: $(POWER_EXPECT_$(case))"; exit 1; }; ) true
	@echo "power-classes-bad: failed as expected"
