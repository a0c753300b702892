# ============================================================================
# eco.mk: ECO 1 sources, a patched copy of the release 1.1 sources
# ============================================================================

# The checkout keeps release 1.1's RTL, testbench, model and cases, so that
# make rebuilds its databases. ECO 1 applies its patches to a copy of them.
ECO1_DIR     := eco/eco1
ECO1_BUILD   := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PARTS   := rtl model tb cases
ECO1_PATCHES := $(wildcard $(addprefix $(ECO1_DIR)/,$(addsuffix .patch,$(ECO1_PARTS))))
ECO1_COPIED  := rtl tb model tests/cases
ECO1_STAMP   := $(ECO1_SRC)/applied.txt

$(ECO1_STAMP): $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f 2>/dev/null) eco/eco.mk
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/
	@cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch \
	    || { echo "eco1: $$patch does not apply"; rm -rf $(ECO1_SRC); exit 1; }; \
	  echo "applied $$patch" >> $@; \
	done
	@$(call eco1_scope,$(ECO1_SRC)) || { rm -rf $(ECO1_SRC); exit 1; }
	@cat $@

# ECO 1 is made on the slice alone, so its RTL patch may touch only the
# slice's own files. $(1) patched copy
ECO1_SCOPE_FILES = $(call design_files,pwe_slice)
eco1_scope = changed=$$(for file in $(1)/rtl/*; do name=rtl/$$(basename $$file); cmp -s $$file $$name || echo $$name; done); \
  outside=$$(for file in $$changed; do echo " $(ECO1_SCOPE_FILES) " | grep -q " $$file " || echo $$file; done); \
  [ -z "$$outside" ] || { echo "eco1: the patch changes files outside the slice: $$outside"; false; }

# The bad case patches a prefetcher file in a copy and must be refused.
ECO1_SCOPE_BAD := $(ECO1_BUILD)/scope_bad

.PHONY: eco1-scope-bad
eco1-scope-bad: $(ECO1_STAMP)
	@rm -rf $(ECO1_SCOPE_BAD) && mkdir -p $(ECO1_SCOPE_BAD) && cp -r $(ECO1_SRC)/rtl $(ECO1_SCOPE_BAD)/
	@echo "// changed" >> $(ECO1_SCOPE_BAD)/rtl/pwe_prefetch_fill.sv
	@if ( $(call eco1_scope,$(ECO1_SCOPE_BAD)) ) > $(ECO1_SCOPE_BAD)/scope.txt 2>&1; then \
	  echo "eco1-scope-bad: a change to the prefetcher passed"; exit 1; fi; \
	  sed 's/^/expected: /' $(ECO1_SCOPE_BAD)/scope.txt; \
	  grep -q "outside the slice: rtl/pwe_prefetch_fill.sv" $(ECO1_SCOPE_BAD)/scope.txt \
	    || { echo "eco1-scope-bad: the file is not named"; exit 1; }; \
	  echo "eco1-scope-bad: failed as expected"

.PHONY: eco1-src
eco1-src: $(ECO1_STAMP)

# ----------------------------------------------------------------------------
# Release 1.1 as rebuilt
# ----------------------------------------------------------------------------

# The layouts that make rebuilds from the checkout must be release 1.1's.
# The bad case damages a copy of one stream and must fail on it alone.
RELEASE11_SUMS     := eco/release_1.1.sha256
RELEASE11_BAD      := $(ECO1_BUILD)/release11_bad

# $(1) folder holding the level folders
release11_compare = grep -v '^\#' $(RELEASE11_SUMS) | (cd $(1) && sha256sum --check --strict -)

.PHONY: release11-check release11-check-bad
release11-check:
	@$(call release11_compare,$(BUILD)) | sed 's/^/release 1.1 /'; \
	  status=$${PIPESTATUS[0]}; \
	  [ $$status -eq 0 ] && echo "release11-check: the layouts are release 1.1's" \
	    || { echo "release11-check: the layouts differ from release 1.1"; exit 1; }

release11-check-bad:
	@rm -rf $(RELEASE11_BAD) && mkdir -p $(RELEASE11_BAD)
	@for file in $$(grep -v '^#' $(RELEASE11_SUMS) | awk '{print $$2}'); do \
	  mkdir -p $(RELEASE11_BAD)/$$(dirname $$file) && ln -s $$(realpath $(BUILD)/$$file) $(RELEASE11_BAD)/$$file; \
	done
	@rm $(RELEASE11_BAD)/pwe_top/final.gds && cp $(BUILD)/pwe_top/final.gds $(RELEASE11_BAD)/pwe_top/final.gds && \
	  printf 'X' | dd of=$(RELEASE11_BAD)/pwe_top/final.gds bs=1 seek=100 conv=notrunc status=none
	@$(call release11_compare,$(RELEASE11_BAD)) > $(RELEASE11_BAD)/compare.txt 2>&1; \
	  status=$$?; sed 's/^/expected: /' $(RELEASE11_BAD)/compare.txt | grep -v "OK$$"; \
	  [ $$status -ne 0 ] || { echo "release11-check-bad: the damaged stream passed"; exit 1; }; \
	  [ $$(grep -c "FAILED$$" $(RELEASE11_BAD)/compare.txt) -eq 1 ] && grep -q "^pwe_top/final.gds: FAILED$$" $(RELEASE11_BAD)/compare.txt \
	    || { echo "release11-check-bad: the miss is not the damaged stream alone"; exit 1; }; \
	  echo "release11-check-bad: failed as expected"

# Testbench, model and cases stay as release 1.1 has them, since ECO 1
# changes them only in its patches. The bad case changes one case file in a
# copy and must fail on it alone.
RELEASE11_SOURCES     := eco/release_1.1_sources.sha256
RELEASE11_SOURCES_BAD := $(ECO1_BUILD)/release11_sources_bad

.PHONY: release11-sources-check release11-sources-check-bad
release11-sources-check:
	@grep -v '^\#' $(RELEASE11_SOURCES) | sha256sum --check --strict --quiet - \
	  && echo "release11-sources-check: testbench, model and cases are release 1.1's" \
	  || { echo "release11-sources-check: the checkout differs from release 1.1"; exit 1; }

release11-sources-check-bad:
	@rm -rf $(RELEASE11_SOURCES_BAD) && mkdir -p $(RELEASE11_SOURCES_BAD)
	@cp -r tb model $(RELEASE11_SOURCES_BAD)/ && mkdir -p $(RELEASE11_SOURCES_BAD)/tests && \
	  cp -r tests/cases $(RELEASE11_SOURCES_BAD)/tests/ && echo 00 >> $(RELEASE11_SOURCES_BAD)/tests/cases/ecc_err.hex
	@grep -v '^\#' $(RELEASE11_SOURCES) | (cd $(RELEASE11_SOURCES_BAD) && sha256sum --check --strict --quiet -) \
	  > $(RELEASE11_SOURCES_BAD)/compare.txt 2>&1; \
	  status=$$?; sed 's/^/expected: /' $(RELEASE11_SOURCES_BAD)/compare.txt; \
	  [ $$status -ne 0 ] || { echo "release11-sources-check-bad: the changed case passed"; exit 1; }; \
	  [ $$(grep -c "FAILED$$" $(RELEASE11_SOURCES_BAD)/compare.txt) -eq 1 ] && \
	    grep -q "^tests/cases/ecc_err.hex: FAILED$$" $(RELEASE11_SOURCES_BAD)/compare.txt \
	    || { echo "release11-sources-check-bad: the miss is not the changed case alone"; exit 1; }; \
	  echo "release11-sources-check-bad: failed as expected"

# ----------------------------------------------------------------------------
# Start of the top's frozen check
# ----------------------------------------------------------------------------

# Release 1.2's top is release 1.1's layout, and sign-off refuses a frozen
# start that is byte-equal to the final DEF. The start is therefore release
# 1.1's routed top read into a database of the format that sign-off reads.
OPENROAD ?= openroad
ECO1_TOP_START := $(ECO1_BUILD)/pwe_top/start.odb

# Written afresh each time, from the release's files as they are, so that
# make never remakes release 1.1 for it
$(ECO1_TOP_START): eco/scripts/top_start.tcl flow-force
	@mkdir -p $(@D)
	@START_LEFS="$(KIT_LEFS) $(call flow_macro_lefs,pwe_top)" START_DEF=$(BUILD)/pwe_top/final.def START_ODB=$@ \
	  timeout 600 $(OPENROAD) -no_splash -exit eco/scripts/top_start.tcl > $(@D)/start.log 2>&1 \
	  || { tail -20 $(@D)/start.log; rm -f $@; exit 1; }
	@echo "eco1: frozen start of the top from $(BUILD)/pwe_top/final.def"

.PHONY: eco1-top-start
eco1-top-start: $(ECO1_TOP_START)

# ----------------------------------------------------------------------------
# Early sign-off of release 1.2
# ----------------------------------------------------------------------------

# The ECO's slice on the synthesized patched RTL, and its top on the top's
# netlist, which ECO 1 leaves as it is
EARLY_NETLIST_pwe_slice_eco1 := $(ECO1_BUILD)/pwe_slice/synth/synth.v
EARLY_NETLIST_pwe_top_eco1   := $(BUILD)/pwe_top/synth.v

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------

# The slice's run first, since the top's levels check reads its report
ECO1_SIGNOFF_LEVELS        := pwe_slice_eco1 pwe_top_eco1
SIGNOFF_FN_CHECKS_pwe_top_eco1  ?= lock,design,bench,coverage,mutants
SIGNOFF_FN_THREADS_pwe_top_eco1 ?= 6

$(foreach level,$(ECO1_SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))
$(addprefix signoff-fn-,$(ECO1_SIGNOFF_LEVELS)) $(addprefix signoff-,$(ECO1_SIGNOFF_LEVELS)): $(ECO1_STAMP)
signoff-pwe_top_eco1: $(ECO1_TOP_START) eco1-top-gds

.PHONY: signoff-eco1
signoff-eco1:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-pwe_slice_eco1 SIGNOFF_THREADS=10 || status=1; \
	$(MAKE) --no-print-directory -k signoff-pwe_top_eco1 SIGNOFF_THREADS=10 || status=1; \
	exit $$status

# Reference netlist, changed registers, layout and top stream of ECO 1
-include eco/eco_flow.mk

# Own checks of release 1.2
-include eco/eco_checks.mk

# Testbench runs of release 1.2
-include eco/eco_bench.mk

# ----------------------------------------------------------------------------
# Fill of the ECO's slice
# ----------------------------------------------------------------------------

# Fill and decap cells have no pins, so the frozen check does not see them.
# This check holds every fill and decap cell that the ECO took out or put
# back to the rows of the new cells, next to them, and every other cell to
# release 1.1's. The bad case takes out one fill cell far from them.
ECO1_FILL_CELLS := $(strip $(shell sed -n 's/^FILL_CELLS *= *//p' flow/pwe_slice.cfg))
ECO1_FILL_BAD   := $(ECO1_BUILD)/fill_bad

# $(1) final DEF
eco1_fill_run = $(PYTHON) flow/eco1_fill_check.py --start $(BUILD)/pwe_slice/final.def --final $(1) \
  --fill $(ECO1_FILL_CELLS) --new-prefix eco1_

.PHONY: eco1-fill-check eco1-fill-check-bad
eco1-fill-check:
	@$(call eco1_fill_run,$(ECO1_BUILD)/pwe_slice/final.def)

eco1-fill-check-bad:
	@mkdir -p $(ECO1_FILL_BAD)
	@awk '!done && /^ *- FILLER_0_[0-9]+ / { done = 1; next } { print }' $(ECO1_BUILD)/pwe_slice/final.def \
	  > $(ECO1_FILL_BAD)/final.def
	@$(call eco1_fill_run,$(ECO1_FILL_BAD)/final.def) > $(ECO1_FILL_BAD)/check.txt 2>&1; \
	  status=$$?; sed 's/^/expected: /' $(ECO1_FILL_BAD)/check.txt; \
	  [ $$status -ne 0 ] || { echo "eco1-fill-check-bad: a fill cell taken out far away passed"; exit 1; }; \
	  grep -q "^FAIL fill FILLER_0_[0-9]* removed away from every new cell" $(ECO1_FILL_BAD)/check.txt \
	    || { echo "eco1-fill-check-bad: the far fill cell is not reported"; exit 1; }; \
	  echo "eco1-fill-check-bad: failed as expected"
