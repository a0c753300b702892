# ============================================================================
# designs.mk: design files of the 1200 MHz grade, generated from the 1000 MHz ones
# ============================================================================

PYTHON ?= python3
BUILD  ?= build

# designs/LEVEL_1200.json is designs/LEVEL.json with clk at 0.833 ns and
# flow.sdc naming constraints/LEVEL_1200.sdc
DESIGNS_LEVELS    := pwe_slice pwe_prefetch pwe_top
DESIGNS_GRADE     := 1200
DESIGNS_GENERATOR := signoff/design_grades.py
DESIGNS_BUILD     := $(BUILD)/signoff/designs
DESIGNS_BAD       := $(BUILD)/signoff/designs_bad

# $(1) folder of the 1000 MHz design files, $(2) output folder
designs_write = $(foreach level,$(DESIGNS_LEVELS),$(PYTHON) $(DESIGNS_GENERATOR) \
  --design $(1)/$(level).json --grade $(DESIGNS_GRADE) --out $(2)/$(level)_$(DESIGNS_GRADE).json &&) true

# Exit status of diff: 1 where a committed file differs, 2 where one is missing
# $(1) folder of the generated files
designs_compare = status=0; \
  for level in $(DESIGNS_LEVELS); do \
    diff -u designs/$${level}_$(DESIGNS_GRADE).json $(1)/$${level}_$(DESIGNS_GRADE).json; \
    found=$$?; [ $$found -le $$status ] || status=$$found; \
  done; exit $$status

.PHONY: design-files design-files-check design-files-check-bad

# Committed files, written again after a change of a 1000 MHz design file
design-files:
	@$(call designs_write,designs,designs)

design-files-check:
	@rm -rf $(DESIGNS_BUILD) && mkdir -p $(DESIGNS_BUILD)
	@$(call designs_write,designs,$(DESIGNS_BUILD))
	@( $(call designs_compare,$(DESIGNS_BUILD)) ) || \
	  { echo "design-files-check: the committed design files of the $(DESIGNS_GRADE) MHz grade are not generated from designs/LEVEL.json (make design-files)"; exit 1; }
	@echo "design-files-check: $(foreach level,$(DESIGNS_LEVELS),designs/$(level)_$(DESIGNS_GRADE).json) equal the generated ones"

# A copy of the slice's 1000 MHz design file names another slice instance as
# the bench's. The comparison must fail on that line of the slice's 1200 MHz
# file and on nothing else.
DESIGNS_BAD_LEVEL := pwe_slice
DESIGNS_BAD_FROM  := "instance": "dut.u_slice0"
DESIGNS_BAD_TO    := "instance": "dut.u_slice1"

design-files-check-bad:
	@rm -rf $(DESIGNS_BAD) && mkdir -p $(DESIGNS_BAD)/source $(DESIGNS_BAD)/generated
	@cp $(foreach level,$(DESIGNS_LEVELS),designs/$(level).json) $(DESIGNS_BAD)/source/
	@[ "$$(grep -cF '$(DESIGNS_BAD_FROM)' $(DESIGNS_BAD)/source/$(DESIGNS_BAD_LEVEL).json)" -eq 1 ] || \
	  { echo "design-files-check-bad: no single line '$(DESIGNS_BAD_FROM)' in designs/$(DESIGNS_BAD_LEVEL).json to change"; exit 1; }
	@sed -i 's/$(DESIGNS_BAD_FROM)/$(DESIGNS_BAD_TO)/' $(DESIGNS_BAD)/source/$(DESIGNS_BAD_LEVEL).json
	@$(call designs_write,$(DESIGNS_BAD)/source,$(DESIGNS_BAD)/generated)
	@( $(call designs_compare,$(DESIGNS_BAD)/generated) ) > $(DESIGNS_BAD)/compare.txt; found=$$?; \
	  sed 's/^/expected: /' $(DESIGNS_BAD)/compare.txt; \
	  if [ $$found -eq 0 ]; then echo "design-files-check-bad: the changed design file passed"; exit 1; fi; \
	  if [ $$found -ne 1 ]; then echo "design-files-check-bad: the comparison did not run"; exit 1; fi; \
	  [ "$$(grep -c '^+++ ' $(DESIGNS_BAD)/compare.txt)" -eq 1 ] && \
	  grep -q '^+++ $(DESIGNS_BAD)/generated/$(DESIGNS_BAD_LEVEL)_$(DESIGNS_GRADE).json' $(DESIGNS_BAD)/compare.txt && \
	  [ "$$(grep -c '^+[^+]' $(DESIGNS_BAD)/compare.txt)" -eq 1 ] && \
	  [ "$$(grep -c '^-[^-]' $(DESIGNS_BAD)/compare.txt)" -eq 1 ] && \
	  grep -qF '+    $(DESIGNS_BAD_TO)' $(DESIGNS_BAD)/compare.txt || \
	    { echo "design-files-check-bad: the difference is not the changed line alone"; exit 1; }; \
	  echo "design-files-check-bad: failed as expected"
