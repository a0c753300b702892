# ============================================================================
# eco_flow.mk: ECO 1 reference, changed registers, layout and top stream
# ============================================================================

ECO1_RELEASE := $(BUILD)/pwe_slice
ECO1_SLICE   := $(ECO1_BUILD)/pwe_slice
ECO1_SYNTH   := $(ECO1_SLICE)/synth
ECO1_DESIGN  := pwe_slice_eco1

# Release 1.1's outputs are read by content and are never make prerequisites.
# Its synthesis goes by date, so a checkout newer than its build would have
# make redo the whole release first. $(1) files read by content
eco1_stamp = mkdir -p $(@D) && $(PYTHON) $(FLOW_DIR)/stamp.py --settings $(FLOW_DIR)/pwe_slice.cfg --out $@ $(1)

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
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco1-synth eco1-registers
eco1-synth: $(ECO1_SYNTH)/synth.v
eco1-registers: $(ECO1_SLICE)/changed_registers.txt
