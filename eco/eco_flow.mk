# ============================================================================
# eco_flow.mk: ECO 1 reference, changed registers, layout and top stream
# ============================================================================

ECO1_RELEASE := $(BUILD)/pwe_slice
ECO1_SLICE   := $(ECO1_BUILD)/pwe_slice
ECO1_TOP     := $(ECO1_BUILD)/pwe_top
ECO1_SYNTH   := $(ECO1_SLICE)/synth
ECO1_DESIGN  := pwe_slice_eco1

# Release 1.1's outputs are read by content and are never make prerequisites.
# Its synthesis goes by date, so a checkout newer than its build would have
# make redo the whole release first. $(1) files read by content
eco1_stamp = mkdir -p $(@D) && $(PYTHON) $(FLOW_DIR)/stamp.py --settings $(FLOW_DIR)/pwe_slice.cfg --out $@ $(1)

# $(1) script, $(2) input database, $(3) corner, $(4) log name, $(5) more settings
eco1_run = $(call flow_env,pwe_slice,$(1),$(2),$(3)) FLOW_LEVEL_DIR=$(ECO1_SLICE) \
    FLOW_OUTPUT=$(ECO1_SLICE)/final.odb $(5) && \
  timeout $(FLOW_TIMEOUT) $(call pnr_run,$(FLOW_DIR)/scripts/$(1).tcl,$(ECO1_SLICE)/$(4).log) \
  || { tail -40 $(ECO1_SLICE)/$(4).log; rm -f $@; exit 1; }

# $(1) LEF, $(2) LEF it must equal
eco1_lef_same = cmp -s $(1) $(2) || { echo "eco1: $(1) differs from $(2):"; diff $(2) $(1) | head -20; false; }

ECO1_SDC := constraints/pwe_slice.sdc $(FLOW_SDC_SOURCES)

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
# The patched RTL through the slice's own synthesis script and options
$(ECO1_SYNTH)/synth.v: $(ECO1_STAMP) designs/$(ECO1_DESIGN).json $(ECO1_SDC) tools/synth.tcl tools/synth.mk
	@echo "synthesis pwe_slice, ECO 1"
	@$(call synth_run,pwe_slice,$(ECO1_SYNTH),,$(ECO1_DESIGN))
	@grep -E '^(cells|area_um2|worst_slack_ps|slvt_percent) ' $(ECO1_SYNTH)/synth_report.txt

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# The reference is proved equal to the patched RTL, and the released routed
# netlist is then compared with it register by register. The registers that
# differ must be those of the patch's list.
ECO1_REGISTERS := $(ECO1_DIR)/registers.txt
ECO1_REFERENCE := $(ECO1_SYNTH)/synth.v
# Work folders under the build
ECO1_PROOF     := eco1/pwe_slice/equiv_reference
ECO1_COMPARED  := eco1/pwe_slice/equiv_registers

$(ECO1_SLICE)/registers.stamp: $(ECO1_REFERENCE) flow-force
	@$(call eco1_stamp,$(ECO1_REFERENCE) $(ECO1_RELEASE)/final.v $(ECO1_RELEASE)/registers.tsv $(ECO1_REGISTERS) \
	  tools/equiv_prep.py tools/equiv_changes.py tools/synth.mk)

$(ECO1_SLICE)/changed_registers.txt: $(ECO1_SLICE)/registers.stamp
	@echo "ECO 1 changed registers"
	@$(call equiv_run,pwe_slice,$(ECO1_REFERENCE),$(ECO1_PROOF),$(ECO1_DESIGN),$(ECO1_SYNTH))
	@$(call equiv_changes_run,pwe_slice,$(ECO1_REFERENCE),$(ECO1_RELEASE)/final.v,$(ECO1_COMPARED),$(ECO1_RELEASE)/registers.tsv,$(ECO1_REGISTERS),$@.new,$(ECO1_PROOF))
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The new gates on the released routed slice, routed and extracted
$(ECO1_SLICE)/layout.stamp: $(ECO1_SLICE)/changed_registers.txt flow-force
	@$(call eco1_stamp,$(ECO1_RELEASE)/final.odb $(ECO1_RELEASE)/scan_chains.tsv $(ECO1_SLICE)/changed_registers.txt \
	  $(FLOW_DIR)/scripts/eco1_layout.tcl $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/settings.py $(FLOW_DIR)/stamp.py \
	  $(PNR_SETTINGS) $(ECO1_SDC))

$(ECO1_SLICE)/final.odb: $(ECO1_SLICE)/layout.stamp
	@echo "layout pwe_slice ECO 1"
	@$(call eco1_run,eco1_layout,$(ECO1_RELEASE)/final.odb,SS,eco1_layout)
	@cp $(ECO1_RELEASE)/scan_chains.tsv $(ECO1_SLICE)/scan_chains.tsv
	@echo "pwe_slice ECO 1: $$(grep -c '^added' $(ECO1_SLICE)/eco1_layout.txt) cells added," \
	  "$$(grep -c '^rerouted' $(ECO1_SLICE)/eco1_layout.txt) nets rerouted"

$(ECO1_SLICE)/final.def $(ECO1_SLICE)/final.v $(ECO1_SLICE)/final.spef $(ECO1_SLICE)/eco1_layout.txt \
  $(ECO1_SLICE)/scan_chains.tsv: $(ECO1_SLICE)/final.odb ;

$(ECO1_SLICE)/final.gds: $(ECO1_SLICE)/final.odb $(FLOW_DIR)/gds.py
	@echo "layout pwe_slice ECO 1 gds"
	@$(PYTHON) $(FLOW_DIR)/gds.py --def $(ECO1_SLICE)/final.def --tech $(KIT_LAYER_TECH) \
	  --lef $(KIT_LEFS) $(call flow_macro_lefs,pwe_slice) --gds $(KIT_GDS) \
	  --allow-empty $(FLOW_GDS_EMPTY) --out $@ > $(ECO1_SLICE)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_SLICE)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO1_SLICE)/gds.log

# Abstract and timing views, one session a corner. The ECO keeps every pin
# and the edge band, so the abstract must equal release 1.1's.
ECO1_VIEWS := $(ECO1_SLICE)/pwe_slice.lef \
  $(foreach c,ss ff tt,$(ECO1_SLICE)/pwe_slice_$(c).lib $(ECO1_SLICE)/pwe_slice_$(c)_clock.txt)

$(ECO1_SLICE)/abstract.stamp: $(ECO1_SLICE)/final.odb $(ECO1_SLICE)/final.gds flow-force
	@$(call eco1_stamp,$(ECO1_SLICE)/final.odb $(ECO1_SLICE)/final.spef $(ECO1_SLICE)/final.gds \
	  $(ECO1_RELEASE)/pwe_slice.lef $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/abstract_pins.py \
	  $(FLOW_DIR)/scripts/load.tcl $(ECO1_SDC))

$(ECO1_VIEWS) &: $(ECO1_SLICE)/abstract.stamp
	@echo "layout pwe_slice ECO 1 abstract"
	@$(call eco1_run,abstract,$(ECO1_SLICE)/final.odb,SS,abstract_ss)
	@$(call eco1_run,abstract,$(ECO1_SLICE)/final.odb,FF,abstract_ff)
	@$(call eco1_run,abstract,$(ECO1_SLICE)/final.odb,TT,abstract_tt)
	@$(call eco1_lef_same,$(ECO1_SLICE)/pwe_slice.lef,$(ECO1_RELEASE)/pwe_slice.lef) \
	  || { mv $(ECO1_SLICE)/pwe_slice.lef $(ECO1_SLICE)/pwe_slice.lef.differs; exit 1; }
	@echo "pwe_slice ECO 1: the abstract equals release 1.1's"

# Timing of release 1.1 and of the ECO at SS and FF, one session each
ECO1_ENDPOINTS := u_core*.error_pulse* g_lane*.u_lane.issue_error* g_lane*.u_lane.issue_valid*
ECO1_TIMINGS   := $(foreach s,release eco1,$(foreach c,ss ff,$(ECO1_SLICE)/timing_$(s)_$(c).txt))
# $(1) release or eco1, $(2) database, $(3) corner
eco1_timing = $(call eco1_run,eco1_timing,$(2),$(3),timing_$(1)_$(call flow_lower,$(3)), \
  ECO1_TIMING=$(ECO1_SLICE)/timing_$(1)_$(call flow_lower,$(3)).txt ECO1_ENDPOINTS="$(ECO1_ENDPOINTS)")

$(ECO1_SLICE)/timing.stamp: $(ECO1_SLICE)/final.odb flow-force
	@$(call eco1_stamp,$(ECO1_RELEASE)/final.odb $(ECO1_RELEASE)/final.spef $(ECO1_SLICE)/final.odb \
	  $(ECO1_SLICE)/final.spef $(FLOW_DIR)/scripts/eco1_timing.tcl $(FLOW_DIR)/scripts/load.tcl \
	  $(FLOW_DIR)/scripts/modes.tcl $(ECO1_SDC))

$(ECO1_TIMINGS) &: $(ECO1_SLICE)/timing.stamp
	@echo "timing pwe_slice, release 1.1 and ECO 1 at SS and FF"
	@$(call eco1_timing,release,$(ECO1_RELEASE)/final.odb,SS)
	@$(call eco1_timing,release,$(ECO1_RELEASE)/final.odb,FF)
	@$(call eco1_timing,eco1,$(ECO1_SLICE)/final.odb,SS)
	@$(call eco1_timing,eco1,$(ECO1_SLICE)/final.odb,FF)

$(ECO1_SLICE)/eco1_report.txt: $(ECO1_SLICE)/changed_registers.txt $(ECO1_SLICE)/final.odb $(ECO1_VIEWS) \
    $(ECO1_TIMINGS) $(FLOW_DIR)/eco1_report.py
	@$(PYTHON) $(FLOW_DIR)/eco1_report.py --registers $(ECO1_SLICE)/changed_registers.txt \
	  --layout $(ECO1_SLICE)/eco1_layout.txt --drc $(ECO1_SLICE)/eco1_drc.rpt --timing $(ECO1_TIMINGS) \
	  --lef $(ECO1_SLICE)/pwe_slice.lef --release-lef $(ECO1_RELEASE)/pwe_slice.lef --out $@
	@echo "pwe_slice ECO 1 report: $@"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed ECO netlist is proved against the patched RTL, and only a proof
# passes
.PHONY: eco1-equiv
eco1-equiv: $(ECO1_SLICE)/final.odb $(ECO1_SYNTH)/synth.v
	@$(call equiv_run,pwe_slice,$(ECO1_SLICE)/final.v,eco1/pwe_slice/equiv_final,$(ECO1_DESIGN),$(ECO1_SYNTH))

# ----------------------------------------------------------------------------
# Assembled top
# ----------------------------------------------------------------------------
# Release 1.1's routed top is streamed with the ECO's slice. The other views
# of the top are copied beside it, so that the folder serves release 1.2.
ECO1_TOP_VIEWS  := final.def final.v final.odb final.spef synth.v scan_chains.tsv
ECO1_PREFETCH   := $(BUILD)/pwe_prefetch

$(ECO1_TOP)/top.stamp: $(ECO1_SLICE)/final.gds $(ECO1_SLICE)/pwe_slice.lef flow-force
	@$(call eco1_stamp,$(addprefix $(BUILD)/pwe_top/,$(ECO1_TOP_VIEWS)) $(ECO1_PREFETCH)/final.gds \
	  $(ECO1_PREFETCH)/pwe_prefetch.lef $(ECO1_SLICE)/final.gds $(ECO1_SLICE)/pwe_slice.lef $(FLOW_DIR)/gds.py)

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/top.stamp
	@echo "layout pwe_top ECO 1 gds"
	@cp $(addprefix $(BUILD)/pwe_top/,$(ECO1_TOP_VIEWS)) $(ECO1_TOP)/
	@$(PYTHON) $(FLOW_DIR)/gds.py --def $(BUILD)/pwe_top/final.def --tech $(KIT_LAYER_TECH) \
	  --lef $(KIT_LEFS) $(ECO1_SLICE)/pwe_slice.lef $(ECO1_PREFETCH)/pwe_prefetch.lef \
	  --gds $(KIT_GDS) $(ECO1_SLICE)/final.gds $(ECO1_PREFETCH)/final.gds \
	  --allow-empty $(FLOW_GDS_EMPTY) --out $@ > $(ECO1_TOP)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO1_TOP)/gds.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco1-synth eco1-registers eco1-layout eco1-top-gds
eco1-synth: $(ECO1_SYNTH)/synth.v
eco1-registers: $(ECO1_SLICE)/changed_registers.txt
eco1-layout: $(ECO1_SLICE)/eco1_report.txt $(ECO1_SLICE)/final.gds $(ECO1_VIEWS)
eco1-top-gds: $(ECO1_TOP)/final.gds

# The register comparison must fail on a reference without the change, and
# the LEF comparison on the ECO's LEF with its first pin rectangle moved by
# 1 um
ECO1_BAD := $(ECO1_BUILD)/bad

.PHONY: eco1-bad
eco1-bad: $(ECO1_SLICE)/pwe_slice.lef
	@mkdir -p $(ECO1_BAD)
	@if $(call equiv_changes_run,pwe_slice,$(ECO1_RELEASE)/synth.v,$(ECO1_RELEASE)/final.v,eco1/bad/equiv_registers,$(ECO1_RELEASE)/registers.tsv,$(ECO1_REGISTERS),$(ECO1_BAD)/changed_registers.txt) \
	  > $(ECO1_BAD)/registers.log 2>&1; then echo "eco1-bad: the unchanged reference passed"; exit 1; fi
	@grep -q "^FAIL .*missing: u_core0.error_pulse u_core1.error_pulse u_core2.error_pulse u_core3.error_pulse" \
	  $(ECO1_BAD)/changed_registers.txt || { echo "eco1-bad: the register fault is not reported"; exit 1; }
	@grep "^FAIL" $(ECO1_BAD)/changed_registers.txt | sed 's/^/expected: /'
	@awk '!moved && $$1 == "RECT" {$$2 += 1; $$4 += 1; moved = 1} 1' $(ECO1_SLICE)/pwe_slice.lef > $(ECO1_BAD)/pwe_slice.lef
	@if $(call eco1_lef_same,$(ECO1_BAD)/pwe_slice.lef,$(ECO1_SLICE)/pwe_slice.lef) > $(ECO1_BAD)/lef.log; \
	  then echo "eco1-bad: the moved pin passed"; exit 1; fi
	@sed 's/^/expected: /' $(ECO1_BAD)/lef.log | head -5
	@echo "eco1-bad: failed as expected"
