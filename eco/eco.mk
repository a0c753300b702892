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

# Reference netlist, changed registers, layout and top stream of ECO 1
-include eco/eco_flow.mk
