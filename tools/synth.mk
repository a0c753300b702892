# ============================================================================
# synth.mk: synthesis and equivalence tool lines
# ============================================================================

GATESYN        ?= gatesyn
EQCHECK        ?= eqcheck
PYTHON         ?= python3
SYNTH_BUILD    ?= build
SYNTH_TIMEOUT  ?= 1800
EQUIV_TIMEOUT  ?= 1800
SYNTH_LEVELS   := pwe_slice pwe_prefetch pwe_top
# Constraint file of a level at the layout's speed grade
synth_sdc       = constraints/$(1)$(if $(filter 1200,$(FLOW_GRADE)),_1200).sdc

# $(1) design file: the RTL files it lists, as written in it
json_files   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
# $(1) design file name, the level's own by default: the RTL files it lists
design_files = $(call json_files,designs/$(1).json)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The top is built around the partitions, from their placed abstracts once
# the layout flow has written them.
SYNTH_OPTIONS_pwe_top = blackbox=pwe_slice blackbox=pwe_prefetch \
  $(foreach block,pwe_slice pwe_prefetch,$(addprefix box_lib=,$(wildcard $(SYNTH_BUILD)/$(block)/$(block)_ss.lib)))

# $(1) level, $(2) output folder, $(3) extra options, $(4) design file name
# if not the level's, $(5) RTL files in place of a design file's
synth_run = mkdir -p $(2) && \
  timeout $(SYNTH_TIMEOUT) $(GATESYN) tools/synth.tcl $(1) $(2) sdc=$(call synth_sdc,$(1)) $(SYNTH_OPTIONS_$(1)) $(3) -- $(or $(5),$(call design_files,$(or $(4),$(1)))) \
    > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
  grep -E 'FLOW-04[0-4]' $(2)/synth.log | sed 's/^/estimate         /' >> $(2)/synth_report.txt

define synth_level
$(SYNTH_BUILD)/$(1)/synth.v: designs/$(1).json $(call design_files,$(1)) constraints/$(1).sdc $(call synth_sdc,$(1)) constraints/port_budgets.tcl constraints/port_budgets.tsv \
    tools/synth.tcl tools/synth.mk $(foreach block,pwe_slice pwe_prefetch,$(if $(filter pwe_top,$(1)),$(wildcard $(SYNTH_BUILD)/$(block)/$(block)_ss.lib)))
	@echo "synthesis $(1)"
	@$$(call synth_run,$(1),$(SYNTH_BUILD)/$(1))
	@grep -E '^(cells|area_um2|worst_slack_ps|slvt_percent) ' $(SYNTH_BUILD)/$(1)/synth_report.txt

.PHONY: synth-$(1)
synth-$(1): $(SYNTH_BUILD)/$(1)/synth.v
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# Scratch runs with a parameter override, never shipped:
# make synth-trial LEVEL=pwe_slice PARAMETER=ALIGN_LANES=2
.PHONY: synth-trial
synth-trial:
	@echo "synthesis $(LEVEL) with $(PARAMETER)"
	@$(call synth_run,$(LEVEL),$(SYNTH_BUILD)/synth_trials/$(LEVEL)-$(subst =,-,$(PARAMETER)),parameter=$(PARAMETER))
	@grep -E '^(cells|area_um2|worst_slack_ps|slvt_percent) ' $(SYNTH_BUILD)/synth_trials/$(LEVEL)-$(subst =,-,$(PARAMETER))/synth_report.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
                  $(EQUIV_LIB_DIR)/fakeram7_64x256.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_CLOCKS_pwe_slice    := clk
EQUIV_CLOCKS_pwe_prefetch := clk
EQUIV_CLOCKS_pwe_top      := clk ring_clk
EQUIV_REF_OPTIONS_pwe_top := --blackbox pwe_slice --blackbox pwe_prefetch

# Release 2.1 gates each SRAM clock pin by the SRAM's own enable. A proof
# against an earlier release takes these pins ahead of their gates, which
# leaves them out of the comparison. Every other SRAM pin is compared, and the
# script refuses a gate whose enable is not the net on the SRAM's enable pin.
EQUIV_SRAM_CLOCKS := fakeram7_64x256/clk/ce_in fakeregfile_64x64/rclk/ren_in fakeregfile_64x64/wclk/wen_in

# $(1) the word sram_clocks: the options that leave out the gated SRAM clock pins
equiv_sram_clock_options = $(if $(filter sram_clocks,$(1)),$(addprefix --sram-clock ,$(EQUIV_SRAM_CLOCKS)))

# eqcheck refuses paths through a link and inputs in its working folder, so
# the job runs in the real build folder with its inputs one folder below.
# $(1) level, $(2) netlist, $(3) work folder under the build, $(4) design file
# name if not the level's, $(5) synthesis folder of the hints if not the level's,
# $(6) RTL files of the reference in place of a design file's, $(7) sram_clocks
# to leave out the netlist's gated SRAM clock pins
equiv_run = base=$$(realpath $(SYNTH_BUILD)) && [ -n "$$base" ] && work=$$base/$(3) && \
  rm -rf $$work && mkdir -p $$work/in && echo "equivalence $(1): $(2) against $(if $(6),the RTL in $(dir $(firstword $(6))),the RTL of $(or $(4),$(1)))" && \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_REF_OPTIONS_$(1)) --remove-port scan_out \
    --findings $$work/in/findings.txt -o $$work/in/ref.v $(or $(6),$(call design_files,$(or $(4),$(1)))) > $$work/ref.log 2>&1 && \
  cp -r $(or $(5),$(SYNTH_BUILD)/$(1))/stages $$work/in/stages && \
  $(PYTHON) tools/equiv_prep.py --top $(1) --netlist $(2) --work $$work $(addprefix --lib ,$(EQUIV_LIBS)) \
    $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) --remove-port scan_out $(call equiv_sram_clock_options,$(7)) && \
  cd $$work && timeout $(EQUIV_TIMEOUT) $(EQCHECK) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h 'Verdict' $$work/run.log 2>/dev/null || tail -5 $$work/run.log $$work/ref.log 2>/dev/null; exit $$status


# Register-by-register proof of two netlists of a level from the same
# synthesis script, which keeps every register's name: the job pairs the
# registers by name and compares every register's next state and every
# output, with the pulse rule on. Only exit 0 passes; a difference (1) or no
# answer (2) fails.
# $(1) level, $(2) golden netlist, $(3) netlist, $(4) work folder under the
# build, $(5) sram_clocks to leave out the gated SRAM clock pins of both,
# $(6) and $(7) work folders of the proofs of the golden and of the netlist
# against their RTL, whose references give the ports of black boxes
equiv_pair_run = base=$$(realpath $(SYNTH_BUILD)) && [ -n "$$base" ] && work=$$base/$(4) && \
  rm -rf $$work && mkdir -p $$work && echo "register-by-register equivalence $(1): $(3) against $(2)" && \
  $(PYTHON) tools/equiv_prep.py --top $(1) --netlist $(3) --golden $(2) --work $$work $(addprefix --lib ,$(EQUIV_LIBS)) \
    $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) --remove-port scan_out --control-rule $(call equiv_sram_clock_options,$(5)) \
    $(if $(6),--golden-boxes $$base/$(6)/in/ref.v.boxes) $(if $(7),--boxes $$base/$(7)/in/ref.v.boxes) && \
  cd $$work && timeout $(EQUIV_TIMEOUT) $(EQCHECK) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h 'Verdict' $$work/run.log 2>/dev/null || tail -5 $$work/run.log 2>/dev/null; exit $$status

# Succeeds when the proof whose log is $(1) found a difference, as a bad
# case needs
equiv_found_difference = grep -q 'Verdict: NOT-EQUIVALENT' $(1)

# Succeeds when the proof whose log is $(1) found differences, and only at
# points whose names match the pattern $(2)
equiv_found_difference_at = grep -q 'Verdict: NOT-EQUIVALENT' $(1) && \
  grep 'Found difference for PO' $(1) | grep -qE '$(2)' && \
  ! grep 'Found difference for PO' $(1) | grep -vqE '$(2)'
