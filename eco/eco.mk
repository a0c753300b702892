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
	@cat $@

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

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------

# The slice's run first, since the top's levels check reads its report
ECO1_SIGNOFF_LEVELS        := pwe_slice_eco1 pwe_top_eco1
SIGNOFF_FN_CHECKS_pwe_top_eco1  ?= lock,design,bench,coverage,mutants
SIGNOFF_FN_THREADS_pwe_top_eco1 ?= 8

$(foreach level,$(ECO1_SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))
$(addprefix signoff-fn-,$(ECO1_SIGNOFF_LEVELS)) $(addprefix signoff-,$(ECO1_SIGNOFF_LEVELS)): $(ECO1_STAMP)

.PHONY: signoff-eco1
signoff-eco1:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-pwe_slice_eco1 SIGNOFF_THREADS=10 || status=1; \
	$(MAKE) --no-print-directory -k signoff-pwe_top_eco1 SIGNOFF_THREADS=10 || status=1; \
	exit $$status
