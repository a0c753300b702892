# ============================================================================
# ports.mk: sign-off port entries generated from the budget table
# ============================================================================

PYTHON ?= python3
BUILD  ?= build

PORTS_LEVELS    := pwe_slice pwe_prefetch
PORTS_TABLE     := constraints/port_budgets.tsv
PORTS_GENERATOR := signoff/port_entries.py
PORTS_BUILD     := $(BUILD)/signoff/ports
PORTS_BAD       := $(BUILD)/signoff/ports_bad

# The banner names the table by the path given, so a copy of the table is
# read from a folder of its own under the same relative path.
# $(1) folder that holds constraints/port_budgets.tsv, $(2) output folder
ports_write = $(foreach level,$(PORTS_LEVELS),(cd $(1) && $(PYTHON) $(CURDIR)/$(PORTS_GENERATOR) \
  --table $(PORTS_TABLE) --level $(level) --rtl $(CURDIR)/rtl/$(level).sv \
  --out $(abspath $(2))/$(level)_ports.toml) &&) true

# Exit status of diff: 1 where a committed file differs, 2 where one is missing
# $(1) folder of the generated files
ports_compare = status=0; \
  for level in $(PORTS_LEVELS); do \
    diff -u signoff/$${level}_ports.toml $(1)/$${level}_ports.toml; \
    found=$$?; [ $$found -le $$status ] || status=$$found; \
  done; exit $$status

.PHONY: port-entries port-entries-check port-entries-check-bad

# Committed files, written again after a change of the table
port-entries:
	@$(call ports_write,.,signoff)

port-entries-check:
	@rm -rf $(PORTS_BUILD) && mkdir -p $(PORTS_BUILD)
	@$(call ports_write,.,$(PORTS_BUILD))
	@( $(call ports_compare,$(PORTS_BUILD)) ) || \
	  { echo "port-entries-check: the committed port entries are not those of $(PORTS_TABLE) (make port-entries)"; exit 1; }
	@echo "port-entries-check: $(foreach level,$(PORTS_LEVELS),signoff/$(level)_ports.toml) equal the table's"

# Moves the func budget of the slice's handler valid inputs by 5 ps in a copy
# of the table. The comparison must fail on that entry and on nothing else.
PORTS_BAD_LEVEL  := pwe_slice
PORTS_BAD_GROUP  := Handler cores, valid
PORTS_BAD_BUDGET := input_ns = [0.0, 0.655]

port-entries-check-bad:
	@rm -rf $(PORTS_BAD) && mkdir -p $(PORTS_BAD)/constraints $(PORTS_BAD)/generated
	@awk -F '\t' -v OFS='\t' '$$1 == "$(PORTS_BAD_LEVEL)" && $$2 == "$(PORTS_BAD_GROUP)" { $$6 += 5; moved++ } \
	  { print } END { exit moved != 1 }' $(PORTS_TABLE) > $(PORTS_BAD)/$(PORTS_TABLE) || \
	  { echo "port-entries-check-bad: no row '$(PORTS_BAD_GROUP)' of $(PORTS_BAD_LEVEL) to move"; exit 1; }
	@$(call ports_write,$(PORTS_BAD),$(PORTS_BAD)/generated)
	@( $(call ports_compare,$(PORTS_BAD)/generated) ) > $(PORTS_BAD)/compare.txt; found=$$?; \
	  sed 's/^/expected: /' $(PORTS_BAD)/compare.txt; \
	  if [ $$found -eq 0 ]; then echo "port-entries-check-bad: the moved budget passed"; exit 1; fi; \
	  if [ $$found -ne 1 ]; then echo "port-entries-check-bad: the comparison did not run"; exit 1; fi; \
	  grep -qxF '+$(PORTS_BAD_BUDGET)' $(PORTS_BAD)/compare.txt && \
	  [ "$$(grep -c '^+++ ' $(PORTS_BAD)/compare.txt)" -eq 1 ] && \
	  grep -q '^+++ $(PORTS_BAD)/generated/$(PORTS_BAD_LEVEL)_ports.toml' $(PORTS_BAD)/compare.txt || \
	    { echo "port-entries-check-bad: the difference is not the moved budget alone"; exit 1; }; \
	  echo "port-entries-check-bad: failed as expected"
