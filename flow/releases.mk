# ============================================================================
# releases.mk: earlier releases' layouts held to their checksums
# ============================================================================

# Release 2.0 misses release 2.1's power goals, so it is rebuilt from its own
# commit (34fe51c) and its layouts must equal those of r27:
#   git clone REPO r20 && cd r20 && git checkout 34fe51c && make synth layout-all
#   make release20-check RELEASE20_BUILD=r20/build
RELEASE20_SUMS  := releases/release_2.0.sha256
RELEASE20_BUILD ?= $(FLOW_BUILD)
RELEASE20_BAD   := $(FLOW_BUILD)/release20_bad

# $(1) build folder; prints a line a file and fails on any miss
release20_compare = grep -v '^\#' $(RELEASE20_SUMS) | (cd $(1) && sha256sum --check --strict -)

.PHONY: release20-check release20-check-bad
release20-check:
	@set -o pipefail; $(call release20_compare,$(RELEASE20_BUILD)) 2>&1 | sed 's/^/release 2.0 /'; \
	  status=$$?; \
	  [ $$status -eq 0 ] && echo "release20-check: the layouts in $(RELEASE20_BUILD) are release 2.0's" \
	    || { echo "release20-check: the layouts in $(RELEASE20_BUILD) differ from release 2.0"; exit 1; }

# The bad case: a copy of the given build with one byte of the top's stream
# changed must fail on that file alone
release20-check-bad:
	@rm -rf $(RELEASE20_BAD) && mkdir -p $(RELEASE20_BAD)
	@for file in $$(grep -v '^#' $(RELEASE20_SUMS) | awk '{print $$2}'); do \
	  mkdir -p $(RELEASE20_BAD)/$$(dirname $$file) && cp $(RELEASE20_BUILD)/$$file $(RELEASE20_BAD)/$$file || exit 1; \
	done
	@printf 'X' | dd of=$(RELEASE20_BAD)/pwe_top/final.gds bs=1 seek=100 conv=notrunc status=none
	@$(call release20_compare,$(RELEASE20_BAD)) > $(RELEASE20_BAD)/compare.txt 2>&1; \
	  status=$$?; \
	  [ $$status -ne 0 ] || { echo "release20-check-bad: the changed stream passed"; exit 1; }; \
	  [ $$(grep -c 'FAILED$$' $(RELEASE20_BAD)/compare.txt) -eq 1 ] && grep -q '^pwe_top/final.gds: FAILED$$' $(RELEASE20_BAD)/compare.txt \
	    || { cat $(RELEASE20_BAD)/compare.txt; echo "release20-check-bad: the miss is not the changed stream alone"; exit 1; }; \
	  echo "release20-check-bad: failed as expected, on pwe_top/final.gds"
