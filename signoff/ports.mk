# ============================================================================
# ports.mk: sign-off port entries generated from the budget table
# ============================================================================

PYTHON ?= python3
BUILD  ?= build

PORTS_LEVELS    := pwe_slice pwe_prefetch
# Speed grades in MHz: 1000 reads the table's func column, 1200 its func_1200
PORTS_GRADES    := 1000 1200
PORTS_TABLE     := constraints/port_budgets.tsv
PORTS_GENERATOR := signoff/port_entries.py
PORTS_BUILD     := $(BUILD)/signoff/ports
PORTS_BAD       := $(BUILD)/signoff/ports_bad

# Entries of a level at a grade: LEVEL_ports.toml at 1000 MHz, LEVEL_1200_ports.toml at 1200 MHz
# $(1) level, $(2) grade
ports_file  = $(1)$(if $(filter 1200,$(2)),_1200)_ports.toml
PORTS_FILES := $(foreach level,$(PORTS_LEVELS),$(foreach grade,$(PORTS_GRADES),$(call ports_file,$(level),$(grade))))

# The banner names the table by the path given, so a copy of the table is
# read from a folder of its own under the same relative path.
# $(1) folder that holds constraints/port_budgets.tsv, $(2) output folder
ports_write = $(foreach level,$(PORTS_LEVELS),$(foreach grade,$(PORTS_GRADES),(cd $(1) && \
  $(PYTHON) $(CURDIR)/$(PORTS_GENERATOR) --table $(PORTS_TABLE) --level $(level) --grade $(grade) \
  --rtl $(CURDIR)/rtl/$(level).sv --out $(abspath $(2))/$(call ports_file,$(level),$(grade))) &&)) true

# Exit status of diff: 1 where a committed file differs, 2 where one is missing
# $(1) folder of the generated files
ports_compare = status=0; \
  for file in $(PORTS_FILES); do \
    diff -u signoff/$$file $(1)/$$file; \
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
	@echo "port-entries-check: $(addprefix signoff/,$(PORTS_FILES)) equal the table's"

# A copy of the table moves one budget of each grade by 5 ps: the func
# budget of the slice's scan inputs and the func_1200 budget of the
# prefetcher's packet buffer ready input. Each is a budget of its own entry,
# so the comparison must fail on those two lines, each in its own grade's
# file, and on nothing else.
PORTS_BAD_CASES := pwe_slice.1000 pwe_prefetch.1200
# Per case LEVEL.GRADE: the row's group and direction, the table's column
# that is moved (6 func, 7 func_1200) and the line that the generator must
# then write in place of the committed one
PORTS_BAD_ROW_pwe_slice.1000        := Scan input
PORTS_BAD_COLUMN_pwe_slice.1000     := 6
PORTS_BAD_BUDGET_pwe_slice.1000     := input_ns = [0.0, 0.425]
PORTS_BAD_ROW_pwe_prefetch.1200     := Packet buffer, ready input
PORTS_BAD_COLUMN_pwe_prefetch.1200  := 7
PORTS_BAD_BUDGET_pwe_prefetch.1200  := input_ns = [0.045, 0.565]
ports_bad_level = $(word 1,$(subst ., ,$(1)))
ports_bad_file  = $(call ports_file,$(call ports_bad_level,$(1)),$(word 2,$(subst ., ,$(1))))
# $(1) case: the row's fields 1 to 3 joined by tabs, as awk's $1 FS $2 FS $3
ports_bad_row   = $(call ports_bad_level,$(1))\t$(strip $(patsubst %$(lastword $(PORTS_BAD_ROW_$(1))),%,$(PORTS_BAD_ROW_$(1))))\t$(lastword $(PORTS_BAD_ROW_$(1)))

port-entries-check-bad:
	@rm -rf $(PORTS_BAD) && mkdir -p $(PORTS_BAD)/constraints $(PORTS_BAD)/generated
	@cp $(PORTS_TABLE) $(PORTS_BAD)/table.tsv
	@$(foreach case,$(PORTS_BAD_CASES),awk -F '\t' -v OFS='\t' -v row='$(call ports_bad_row,$(case))' \
	  '$$1 FS $$2 FS $$3 == row { $$$(PORTS_BAD_COLUMN_$(case)) += 5; moved++ } { print } END { exit moved != 1 }' \
	  $(PORTS_BAD)/table.tsv > $(PORTS_BAD)/moved.tsv && mv $(PORTS_BAD)/moved.tsv $(PORTS_BAD)/table.tsv || \
	  { echo "port-entries-check-bad: no row '$(PORTS_BAD_ROW_$(case))' of $(call ports_bad_level,$(case)) to move"; exit 1; }; ) \
	  mv $(PORTS_BAD)/table.tsv $(PORTS_BAD)/$(PORTS_TABLE)
	@$(call ports_write,$(PORTS_BAD),$(PORTS_BAD)/generated)
	@( $(call ports_compare,$(PORTS_BAD)/generated) ) > $(PORTS_BAD)/compare.txt; found=$$?; \
	  sed 's/^/expected: /' $(PORTS_BAD)/compare.txt; \
	  if [ $$found -eq 0 ]; then echo "port-entries-check-bad: the moved budgets passed"; exit 1; fi; \
	  if [ $$found -ne 1 ]; then echo "port-entries-check-bad: the comparison did not run"; exit 1; fi; \
	  [ "$$(grep -c '^+++ ' $(PORTS_BAD)/compare.txt)" -eq $(words $(PORTS_BAD_CASES)) ] && \
	  [ "$$(grep -c '^+[^+]' $(PORTS_BAD)/compare.txt)" -eq $(words $(PORTS_BAD_CASES)) ] && \
	  [ "$$(grep -c '^-[^-]' $(PORTS_BAD)/compare.txt)" -eq $(words $(PORTS_BAD_CASES)) ] && \
	  $(foreach case,$(PORTS_BAD_CASES),awk -v file='+++ $(PORTS_BAD)/generated/$(call ports_bad_file,$(case))' \
	    -v line='+$(PORTS_BAD_BUDGET_$(case))' 'index($$0, file) == 1 { inside = 1; next } /^\+\+\+ / { inside = 0 } \
	    inside && $$0 == line { found = 1 } END { exit !found }' $(PORTS_BAD)/compare.txt &&) true || \
	    { echo "port-entries-check-bad: the difference is not the moved budgets alone, each in its grade's file"; exit 1; }; \
	  echo "port-entries-check-bad: failed as expected, on $(foreach case,$(PORTS_BAD_CASES),$(call ports_bad_file,$(case)))"
