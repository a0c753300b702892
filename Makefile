# ============================================================================
# Makefile: synthesis, layout, equivalence and sign-off of the engine
# ============================================================================

SHELL   := bash
PYTHON  ?= python3
SIGNOFF ?= signoff
BUILD   ?= build
LEVELS  := pwe_slice pwe_prefetch pwe_top
# Speed grade that the layouts are built at; both grades sign them off
FLOW_GRADE ?= 1200
# Sign-off levels: each layout level at 1000 MHz (LEVEL) and at 1200 MHz
# (LEVEL_1200), both on the same layouts
SIGNOFF_LEVELS := $(addsuffix _1200,$(LEVELS)) $(LEVELS)

.PHONY: all
all: synth

include tools/synth.mk
-include tools/pnr.mk
-include flow/flow.mk
-include tb/tb.mk
-include tb/ready.mk
-include tb/reset.mk
-include model/model.mk
-include checks/checks.mk
-include flow/handoff.mk
-include tb/netlist.mk
-include checks/worst_paths.mk
-include signoff/ports.mk
-include signoff/designs.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The placed slice from the layout flow, or any netlist of a level:
# make equiv EQUIV_LEVEL=pwe_prefetch EQUIV_NETLIST=build/pwe_prefetch/synth.v
EQUIV_LEVEL   ?= pwe_slice
EQUIV_NETLIST ?= $(BUILD)/$(EQUIV_LEVEL)/synth.v

.PHONY: equiv equiv-synth equiv-placed
equiv: $(EQUIV_NETLIST) $(BUILD)/$(EQUIV_LEVEL)/synth.v
	@$(call equiv_run,$(EQUIV_LEVEL),$(EQUIV_NETLIST),$(EQUIV_LEVEL)/equiv_$(basename $(notdir $(EQUIV_NETLIST))))

equiv-synth: $(BUILD)/pwe_slice/synth.v
	@$(call equiv_run,pwe_slice,$<,pwe_slice/equiv_synth)

# The layout flow writes each stage's netlist beside its database.
equiv-placed: $(BUILD)/pwe_slice/global_place.odb $(BUILD)/pwe_slice/synth.v
	@$(call equiv_run,pwe_slice,$(BUILD)/pwe_slice/global_place.v,pwe_slice/equiv_global_place)

# ----------------------------------------------------------------------------
# Equivalence with release 1.2
# ----------------------------------------------------------------------------

# Release 2.0 keeps release 1.2's function at every port, cycle for cycle.
# make equiv-release12 proves each level that 2.0 may change equal to release
# 1.2's RTL, read from git at RELEASE12_COMMIT (the target fails if it cannot
# be read). Each level passes four proofs, and only exit 0 of each passes:
#   release     release 1.2's netlist, from the same synthesis script and
#               constraints, against release 1.2's RTL
#   registers   the level's netlist ($(SYNTH_BUILD)/LEVEL/synth.v) against
#               release 1.2's netlist, register by register, paired by name
#   netlist     the level's netlist against release 1.2's RTL
#   own         the level's netlist against its own RTL, as make equiv
# A register whose next state changes only while it is unread cannot pass
# the register-by-register proof and needs a proof of its own. The 2.1 RTL
# fails these proofs at the gated SRAM clock pins, so sign-off runs
# equiv-release20 in their place.
RELEASE12_COMMIT  ?= 7e979ef
RELEASE12_LEVELS  ?= pwe_slice pwe_prefetch
RELEASE12_DIR     := $(SYNTH_BUILD)/release12
# Sources that the proofs read, and their work folder under the build
RELEASE12_SOURCES ?= $(RELEASE12_DIR)/src
RELEASE12_WORK    ?= release12

# $(1) level, $(2) folder with release 1.2's rtl/ and designs/
release12_files = $(addprefix $(2)/,$(call json_files,$(2)/designs/$(1).json))

.PHONY: release12-sources equiv-release12 equiv-release12-bad
release12-sources:
	@rm -rf $(RELEASE12_DIR)/src && mkdir -p $(RELEASE12_DIR)/src
	@git cat-file -e '$(RELEASE12_COMMIT)^{commit}' || { echo "release 1.2 commit $(RELEASE12_COMMIT) cannot be read"; exit 1; }
	@files=$$(git ls-tree -r --name-only $(RELEASE12_COMMIT) -- rtl designs) && [ -n "$$files" ] || \
	  { echo "release 1.2 commit $(RELEASE12_COMMIT) lists no rtl/ or designs/"; exit 1; }; \
	for file in $$files; do \
	  mkdir -p $(RELEASE12_DIR)/src/$$(dirname $$file) && \
	  git show $(RELEASE12_COMMIT):$$file > $(RELEASE12_DIR)/src/$$file || exit 1; \
	done; \
	echo "release 1.2 sources from $(RELEASE12_COMMIT): $$(echo $$files | wc -w) files in $(RELEASE12_DIR)/src"

equiv-release12: $(addprefix equiv-release12-,$(RELEASE12_LEVELS))

define release12_level
.PHONY: equiv-release12-$(1)
equiv-release12-$(1): release12-sources $(SYNTH_BUILD)/$(1)/synth.v
	@echo "synthesis $(1) of $(RELEASE12_SOURCES)"
	@$$(call synth_run,$(1),$(SYNTH_BUILD)/$(RELEASE12_WORK)/$(1)/synth,,,$$(call release12_files,$(1),$(RELEASE12_SOURCES)))
	@$$(call equiv_run,$(1),$(SYNTH_BUILD)/$(RELEASE12_WORK)/$(1)/synth/synth.v,$(RELEASE12_WORK)/$(1)/release,,$(SYNTH_BUILD)/$(RELEASE12_WORK)/$(1)/synth,$$(call release12_files,$(1),$(RELEASE12_SOURCES)))
	@$$(call equiv_pair_run,$(1),$(SYNTH_BUILD)/$(RELEASE12_WORK)/$(1)/synth/synth.v,$(SYNTH_BUILD)/$(1)/synth.v,$(RELEASE12_WORK)/$(1)/registers)
	@$$(call equiv_run,$(1),$(SYNTH_BUILD)/$(1)/synth.v,$(RELEASE12_WORK)/$(1)/netlist,,,$$(call release12_files,$(1),$(RELEASE12_SOURCES)))
	@$$(call equiv_run,$(1),$(SYNTH_BUILD)/$(1)/synth.v,$(RELEASE12_WORK)/$(1)/own)
	@echo "PASS equiv-release12-$(1): equal to release 1.2 ($(RELEASE12_COMMIT)), register by register"
endef

$(foreach level,$(RELEASE12_LEVELS),$(eval $(call release12_level,$(level))))

# The bad case: release 1.2's slice with one operator of the error event
# changed (a LOAD whose offset wraps no longer raises the event) must fail,
# and fail on a difference that the register-by-register proof finds.
RELEASE12_BAD_SOURCES := $(SYNTH_BUILD)/release12_bad/src
RELEASE12_BAD_FILE    := rtl/pwe_slice_core.sv
equiv-release12-bad: release12-sources
	@rm -rf $(RELEASE12_BAD_SOURCES) && mkdir -p $(dir $(RELEASE12_BAD_SOURCES)) && \
	  cp -r $(RELEASE12_DIR)/src $(RELEASE12_BAD_SOURCES) && \
	  sed -i 's/(load_fire & (read_error | offset_wrap))/(load_fire \& read_error)/' $(RELEASE12_BAD_SOURCES)/$(RELEASE12_BAD_FILE) && \
	  ! cmp -s $(RELEASE12_DIR)/src/$(RELEASE12_BAD_FILE) $(RELEASE12_BAD_SOURCES)/$(RELEASE12_BAD_FILE) || \
	  { echo "equiv-release12-bad: the change to $(RELEASE12_BAD_FILE) was not made"; exit 1; }
	@if $(MAKE) --no-print-directory equiv-release12-pwe_slice RELEASE12_SOURCES=$(RELEASE12_BAD_SOURCES) \
	  RELEASE12_WORK=release12_bad; then \
	  echo "equiv-release12-bad: the changed copy of $(RELEASE12_BAD_FILE) passed"; exit 1; fi
	@$(call equiv_found_difference,$(SYNTH_BUILD)/release12_bad/pwe_slice/registers/run.log) || \
	  { echo "equiv-release12-bad: the register-by-register proof did not find the difference"; exit 1; }
	@echo "equiv-release12-bad: failed as expected, on the changed error event"

# ----------------------------------------------------------------------------
# Equivalence with release 2.0
# ----------------------------------------------------------------------------

# Release 2.1 adds a clock gate ahead of every SRAM clock pin, enabled by the
# SRAM's own enable, and changes nothing else. make equiv-release20 proves
# each level equal to release 2.0's RTL, read from git at RELEASE20_COMMIT,
# by the four proofs of equiv-release12, with the SRAMs as black boxes
# compared at their pins. Only exit 0 of each proof passes.
#
# The registers and netlist proofs leave out one difference, the SRAM clock
# pins (clk of the window SRAM, rclk and wclk of the staging SRAM). Each is
# compared as the clock ahead of its gate, and a gate whose enable is not the
# net on its SRAM's ce_in, ren_in or wen_in fails the proof. The gate then
# removes only edges at which the SRAM does nothing, which the proof cannot
# show and the locked testbench checks on the RTL and the routed netlists.
# Every other SRAM pin and every register is compared, and the own proof
# compares the gated pins against the 2.1 RTL.
#
# Release 2.1.2 changes the reset behaviour of the handshakes and the core
# ports, and RELEASE212_PATCH holds that change. It is applied to release
# 2.0's sources before every proof, so the proofs compare against release 2.0
# with these registers and ports changed and nothing else:
#   u_hub.u_settings.dst_ack, u_hub.u_status.dst_ack   reset to 1, not 0
#   coreN_cmd_ready                                     register renamed _q,
#                                                       port gated by rst_n
#   coreN_ld_data                                       loads only out of reset
#   pb_req_valid                                        register renamed _q,
#                                                       port gated by rst_n
# Release 2.1.1's patch, which also gated ld_valid and ld_error, stays in
# releases/ as the record of that release.
RELEASE20_COMMIT  ?= 34fe51c
RELEASE212_PATCH  ?= releases/release_2.1.2_resets.patch
RELEASE20_LEVELS  ?= pwe_slice pwe_prefetch pwe_top
RELEASE20_DIR     := $(SYNTH_BUILD)/release20
RELEASE20_SOURCES ?= $(RELEASE20_DIR)/src
RELEASE20_WORK    ?= release20

# $(1) level, $(2) folder with release 2.0's rtl/ and designs/
release20_files = $(addprefix $(2)/,$(call json_files,$(2)/designs/$(1).json))

.PHONY: release20-sources equiv-release20 equiv-release20-bad
release20-sources:
	@rm -rf $(RELEASE20_DIR)/src && mkdir -p $(RELEASE20_DIR)/src
	@git cat-file -e '$(RELEASE20_COMMIT)^{commit}' || { echo "release 2.0 commit $(RELEASE20_COMMIT) cannot be read"; exit 1; }
	@files=$$(git ls-tree -r --name-only $(RELEASE20_COMMIT) -- rtl designs) && [ -n "$$files" ] || \
	  { echo "release 2.0 commit $(RELEASE20_COMMIT) lists no rtl/ or designs/"; exit 1; }; \
	for file in $$files; do \
	  mkdir -p $(RELEASE20_DIR)/src/$$(dirname $$file) && \
	  git show $(RELEASE20_COMMIT):$$file > $(RELEASE20_DIR)/src/$$file || exit 1; \
	done; \
	echo "release 2.0 sources from $(RELEASE20_COMMIT): $$(echo $$files | wc -w) files in $(RELEASE20_DIR)/src"
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(RELEASE20_DIR)/src < $(RELEASE212_PATCH) > $(RELEASE20_DIR)/patch.log 2>&1 || \
	  { cat $(RELEASE20_DIR)/patch.log; echo "$(RELEASE212_PATCH) does not apply to release 2.0's sources"; exit 1; }
	@echo "release 2.1.2's reset changes applied from $(RELEASE212_PATCH): $$(grep -c '^patching file' $(RELEASE20_DIR)/patch.log) files"

equiv-release20: $(addprefix equiv-release20-,$(RELEASE20_LEVELS))

define release20_level
.PHONY: equiv-release20-$(1)
equiv-release20-$(1): release20-sources $(SYNTH_BUILD)/$(1)/synth.v
	@echo "synthesis $(1) of $(RELEASE20_SOURCES)"
	@$$(call synth_run,$(1),$(SYNTH_BUILD)/$(RELEASE20_WORK)/$(1)/synth,,,$$(call release20_files,$(1),$(RELEASE20_SOURCES)))
	@$$(call equiv_run,$(1),$(SYNTH_BUILD)/$(RELEASE20_WORK)/$(1)/synth/synth.v,$(RELEASE20_WORK)/$(1)/release,,$(SYNTH_BUILD)/$(RELEASE20_WORK)/$(1)/synth,$$(call release20_files,$(1),$(RELEASE20_SOURCES)))
	@$$(call equiv_run,$(1),$(SYNTH_BUILD)/$(1)/synth.v,$(RELEASE20_WORK)/$(1)/own)
	@$$(call equiv_pair_run,$(1),$(SYNTH_BUILD)/$(RELEASE20_WORK)/$(1)/synth/synth.v,$(SYNTH_BUILD)/$(1)/synth.v,$(RELEASE20_WORK)/$(1)/registers,sram_clocks,$(RELEASE20_WORK)/$(1)/release,$(RELEASE20_WORK)/$(1)/own)
	@$$(call equiv_run,$(1),$(SYNTH_BUILD)/$(1)/synth.v,$(RELEASE20_WORK)/$(1)/netlist,,,$$(call release20_files,$(1),$(RELEASE20_SOURCES)),sram_clocks)
	@pins=$(SYNTH_BUILD)/$(RELEASE20_WORK)/$(1)/registers/sram_clock_pins.txt && [ -f $$$$pins ] && \
	  echo "PASS equiv-release20-$(1): equal to release 2.0 ($(RELEASE20_COMMIT)), register by register," \
	  "with $$$$(grep -c '^net.v .* left out' $$$$pins) gated SRAM clock pins (clk, rclk, wclk) left out" \
	  "and every other SRAM pin compared, after release 2.1.2's reset changes to dst_ack, cmd_ready, ld_data" \
	  "and pb_req_valid"
endef

$(foreach level,$(RELEASE20_LEVELS),$(eval $(call release20_level,$(level))))

# The bad case: release 2.0's slice with one operator of the window SRAM's
# enable changed (every LOAD and every cycle with the window open enable the
# SRAM) must fail, and fail at the window SRAMs' ce_in pins alone.
RELEASE20_BAD_SOURCES := $(SYNTH_BUILD)/release20_bad/src
RELEASE20_BAD_FILE    := rtl/pwe_slice_core.sv
equiv-release20-bad: release20-sources
	@rm -rf $(RELEASE20_BAD_SOURCES) && mkdir -p $(dir $(RELEASE20_BAD_SOURCES)) && \
	  cp -r $(RELEASE20_DIR)/src $(RELEASE20_BAD_SOURCES) && \
	  sed -i 's/fill_write | (load_fire & window_open)/fill_write | (load_fire | window_open)/' $(RELEASE20_BAD_SOURCES)/$(RELEASE20_BAD_FILE) && \
	  ! cmp -s $(RELEASE20_DIR)/src/$(RELEASE20_BAD_FILE) $(RELEASE20_BAD_SOURCES)/$(RELEASE20_BAD_FILE) || \
	  { echo "equiv-release20-bad: the change to $(RELEASE20_BAD_FILE) was not made"; exit 1; }
	@if $(MAKE) --no-print-directory equiv-release20-pwe_slice RELEASE20_SOURCES=$(RELEASE20_BAD_SOURCES) \
	  RELEASE20_WORK=release20_bad; then \
	  echo "equiv-release20-bad: the changed copy of $(RELEASE20_BAD_FILE) passed"; exit 1; fi
	@$(call equiv_found_difference_at,$(SYNTH_BUILD)/release20_bad/pwe_slice/registers/run.log,u_sram_(even|odd)\.u_ram\.ce_in) || \
	  { echo "equiv-release20-bad: the registers proof did not find the difference at the SRAM enable"; exit 1; }
	@echo "equiv-release20-bad: failed as expected, on the changed SRAM enable"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's run draws the mutants over every module of both levels, so the
# partitions, which the same bench tests where they stand, skip them. Both
# grades have the same RTL and bench, so the 1000 MHz levels check only their
# lock here, and the 1200 MHz levels the rest.
SIGNOFF_FN_CHECKS                ?= lock,design,bench
SIGNOFF_FN_CHECKS_pwe_top_1200   ?= lock,design,bench,coverage,mutants
SIGNOFF_FN_CHECKS_pwe_slice      ?= lock
SIGNOFF_FN_CHECKS_pwe_prefetch   ?= lock
SIGNOFF_FN_CHECKS_pwe_top        ?= lock
SIGNOFF_FN_THREADS_pwe_top_1200  ?= 6
signoff_fn_checks           = $(or $(SIGNOFF_FN_CHECKS_$(1)),$(SIGNOFF_FN_CHECKS))
SIGNOFF_FN_THREADS         ?= 4
signoff_fn_threads          = $(or $(SIGNOFF_FN_THREADS_$(1)),$(SIGNOFF_FN_THREADS))

# Whole runs take up to 20 GB each, so no more than two run side by side.
SIGNOFF_THREADS ?= 8
# make signoff records its verdicts in runs/signoff.csv
SIGNOFF_RECORD  ?=

# Routed outputs that the runs read. While the layout is reworked in the same
# build folder, freeze a copy first, so that no run reads two layouts:
#   make signoff-snapshot && make signoff-pwe_slice SIGNOFF_LAYOUTS=build/signoff/snapshot
SIGNOFF_LAYOUTS  ?= $(BUILD)
SIGNOFF_SNAPSHOT := $(BUILD)/signoff/snapshot

# The hand-off takes its parasitics from the whole runs.
HANDOFF_SIGNOFF = $(BUILD)/signoff

# $(1) level, $(2) words for signoff run, $(3) output folder
signoff_run = mkdir -p $(dir $(3)) && $(SIGNOFF) run signoff/$(1).toml $(2) --out $(3) > $(3).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)|^ +(fail|error) ' $(3).log | cut -c1-240; exit $$status

# Layout level of a sign-off level: both grades read the same layouts
signoff_layout = $(patsubst %_1200,%,$(1))

# Placed DEF of a level's layout when the layout flow has one, else its
# netlist or the netlist that a level names in EARLY_NETLIST_level
early_netlist = $(or $(EARLY_NETLIST_$(1)),$(BUILD)/$(call signoff_layout,$(1))/synth.v)
early_input   = $(firstword $(wildcard $(BUILD)/$(call signoff_layout,$(1))/global_place.def) $(call early_netlist,$(1)))

define signoff_level
.PHONY: signoff-fn-$(1) early-$(1) signoff-$(1)
signoff-fn-$(1):
	@echo "sign-off $(1): $$(call signoff_fn_checks,$(1))"
	@$$(call signoff_run,$(1),--only $$(call signoff_fn_checks,$(1)) -j $$(call signoff_fn_threads,$(1)),$(BUILD)/signoff-fn/$(1))

early-$(1): $(call early_netlist,$(1))
	@echo "early sign-off $(1) on $$(call early_input,$(1))"
	@$$(call signoff_run,$(1),--early $$(call early_input,$(1)),$(BUILD)/signoff-early/$(1))

signoff-$(1):
	@echo "sign-off $(1) on $(SIGNOFF_LAYOUTS)"
	@$$(call signoff_run,$(1),-j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) -D layouts=$(SIGNOFF_LAYOUTS),$(BUILD)/signoff/$(1))
endef

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))

.PHONY: signoff-fn early signoff
# The 1200 MHz top, with its mutants, runs beside the partitions' benches and
# the 1000 MHz levels' lock checks.
signoff-fn:
	@$(MAKE) --no-print-directory -k -j 2 signoff-fn-pwe_top_1200 signoff-fn-partitions

.PHONY: signoff-fn-partitions
signoff-fn-partitions:
	@status=0; for level in pwe_slice_1200 pwe_prefetch_1200 pwe_slice pwe_prefetch pwe_top; do \
	  $(MAKE) --no-print-directory signoff-fn-$$level SIGNOFF_FN_THREADS=3 || status=1; \
	done; exit $$status

# The early runs of both grades side by side, each on one thread
early:
	@$(MAKE) --no-print-directory -k -j 6 $(addprefix early-,$(SIGNOFF_LEVELS))

# Views of each level that sign-off reads
signoff_views = synth.v final.def final.gds \
  $(if $(filter pwe_top,$(1)),,$(1).lef $(foreach corner,ss tt ff,$(1)_$(corner).lib))

# The bump list is written again from the frozen DEF, by the flow's generator,
# since the flow renews it only on make bumps.
.PHONY: signoff-snapshot
signoff-snapshot:
	@rm -rf $(SIGNOFF_SNAPSHOT)
	@$(foreach level,$(LEVELS),mkdir -p $(SIGNOFF_SNAPSHOT)/$(level) && \
	  cp -p $(addprefix $(BUILD)/$(level)/,$(call signoff_views,$(level))) $(SIGNOFF_SNAPSHOT)/$(level)/ && ) true
	@$(PYTHON) $(FLOW_DIR)/bumps.py --def $(SIGNOFF_SNAPSHOT)/pwe_top/final.def --layer M9 \
	  --pitch $(FLOW_BUMP_PITCH) --out $(SIGNOFF_SNAPSHOT)/pwe_top/power_sources.toml
	@cd $(SIGNOFF_SNAPSHOT) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "sign-off inputs frozen in $(SIGNOFF_SNAPSHOT), listed in $(SIGNOFF_SNAPSHOT)/MANIFEST"

# Supply sources of the top, the flow's bump list under a generated banner.
# make signoff-bumps renews the committed copy after a new routed top.
SIGNOFF_BUMPS := $(BUILD)/signoff/bumps/pwe_top_power.toml

$(SIGNOFF_BUMPS): $(SIGNOFF_LAYOUTS)/pwe_top/power_sources.toml
	@mkdir -p $(@D)
	@{ printf '%s\n' \
	  "# ============================================================================" \
	  "# pwe_top_power.toml: supply bumps of the top, generated" \
	  "# ============================================================================" \
	  "# Generated by make signoff-bumps from the bump list of make bumps; do not edit." \
	  && cat $<; } > $@

.PHONY: signoff-bumps
signoff-bumps: $(SIGNOFF_BUMPS)
	@cp $< signoff/pwe_top_power.toml
	@echo "signoff/pwe_top_power.toml renewed from $<"

# The flow's target that lays out every level to GDS
SIGNOFF_LAYOUT ?= layout-all

# Both grades sign off the same layouts. The partitions of both grades
# first, a grade at a time, since each top reads its grade's partition runs
# (their views and their verdicts); then both tops. At most two whole runs go
# side by side. The project's own checks of what sign-off does not measure
# follow the runs whose parasitics they read.
SIGNOFF_CHECKS := checks scan-shift latency-netlist check-routed equiv-release20 equiv-release20-bad \
                  power-classes power-classes-bad

signoff:
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory $(SIGNOFF_LAYOUT)
	@$(MAKE) --no-print-directory $(SIGNOFF_BUMPS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-pwe_slice_1200 signoff-pwe_prefetch_1200 SIGNOFF_THREADS=6 \
	  SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-pwe_slice signoff-pwe_prefetch signoff-checks-partitions \
	  SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-pwe_top_1200 signoff-pwe_top SIGNOFF_THREADS=7 \
	  SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# Checks that read no parasitics of any sign-off run: the bench in both
# simulators, the latency test and the clock tree window's bad case, beside
# the 1000 MHz partitions' runs
.PHONY: signoff-checks-partitions
signoff-checks-partitions:
	@$(MAKE) --no-print-directory -k bench bench-4state latency cts-window-bad bench-ready bench-reset

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The layout flow gives place-ci (the slice through global placement) and the
# check of the placed slice against its floorplan and scan targets, with the
# check's own bad case.
LAYOUT_CHECK ?= check-floorplan-bad check-floorplan-pwe_slice
TEST_STEPS   ?= signoff-fn synth place-ci early equiv-placed equiv-release20 equiv-release20-bad layout-check \
                xcheck-rtl latency port-entries-check port-entries-check-bad design-files-check design-files-check-bad bench-ready bench-ready-bad \
                bench-reset bench-reset-bad bench-reset-load-bad

.PHONY: layout-check test
layout-check:
	@$(MAKE) --no-print-directory $(LAYOUT_CHECK)

test:
	@passed=0; failed=0; missed=; \
	for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; missed="$$missed $$step"; \
	  fi; \
	  echo "$$verdict $$step, $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
