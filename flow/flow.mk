# ============================================================================
# flow.mk: layout stages from netlist to routed GDS
# ============================================================================

ifndef pnr_run
include tools/pnr.mk
endif

FLOW_DIR      := flow
FLOW_BUILD    ?= build
PYTHON        ?= python3
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_TIMEOUT  ?= 5400
FLOW_MODE     ?= func
# One set of layouts serves both speed grades, built at the faster one's
# period, 833 ps
FLOW_GRADE    ?= 1200
FLOW_LEVELS   := pwe_slice pwe_prefetch pwe_top

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
KIT_LEF_DIR   := $(PLATFORM_DIR)/lef
KIT_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
KIT_LEFS      := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit's SRAMs ship no layout and stay black boxes in the stream
FLOW_GDS_EMPTY := fakeram* fakeregfile*
# $(1) corner, SS, FF or TT
kit_libs       = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
                   AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   SEQ_$(vt)_$(1)_nldm_220123.lib))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
FLOW_PLAN_pwe_slice      := slice
FLOW_PLAN_pwe_prefetch   := prefetch
FLOW_PLAN_pwe_top        := top
FLOW_MACROS_pwe_slice    := fakeram7_64x256
FLOW_MACROS_pwe_prefetch := fakeregfile_64x64
FLOW_BLOCKS_pwe_top      := pwe_slice pwe_prefetch

# Macro views are typical only and serve every corner
flow_macro_lefs  = $(foreach m,$(FLOW_MACROS_$(1)),$(KIT_LEF_DIR)/$(m).lef) \
                   $(foreach b,$(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/$(b)/$(b).lef)
flow_macro_libs  = $(foreach m,$(FLOW_MACROS_$(1)),$(KIT_LIB_DIR)/$(m).lib) \
                   $(foreach b,$(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/$(b)/$(b)_$(if $(3),budget_)$(2).lib)
flow_block_gds   = $(foreach b,$(FLOW_BLOCKS_$(1)),$(FLOW_BUILD)/$(b)/final.gds)
flow_netlist     = $(or $(FLOW_NETLIST_$(1)),$(FLOW_BUILD)/$(1)/synth.v)
flow_sdc         = $(or $(FLOW_SDC_$(1)),constraints/$(1)$(if $(filter 1200,$(FLOW_GRADE)),_1200).sdc)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of an input or of a setting that one of
# its scripts reads changes, never for a date alone. $(1) level
flow_stamp = mkdir -p $(@D) && $(PYTHON) $(FLOW_DIR)/stamp.py --settings $(FLOW_DIR)/$(1).cfg \
  --out $@ $(filter-out flow-force,$^)

flow_lower = $(subst SS,ss,$(subst FF,ff,$(subst TT,tt,$(1))))

# $(1) level, $(2) stage, $(3) input database, $(4) corner
flow_env = eval "$$($(PYTHON) $(FLOW_DIR)/settings.py $(FLOW_DIR)/$(1).cfg)" && \
  export FLOW_DESIGN=$(1) FLOW_STAGE=$(2) FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_DIR)/scripts \
    FLOW_LEVEL_DIR=$(FLOW_BUILD)/$(1) FLOW_OUTPUT=$(FLOW_BUILD)/$(1)/$(2).odb \
    FLOW_PLAN_LEVEL=$(FLOW_PLAN_$(1)) FLOW_NETLIST=$(call flow_netlist,$(1)) \
    FLOW_SDC=$(call flow_sdc,$(1)) SIGNOFF_MODE=$(FLOW_MODE) FLOW_CORNER=$(4) \
    FLOW_LEFS="$(KIT_LEFS) $(call flow_macro_lefs,$(1))" \
    FLOW_LIBS="$(call kit_libs,$(4)) $(call flow_macro_libs,$(1),$(call flow_lower,$(4)),$(call flow_budgeted,$(1),$(2)))" \
    PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) $(if $(3),FLOW_INPUT=$(3)) FLOW_SWAPS=$(FLOW_DIR)/eco/$(1)_swaps.tsv \
    $(if $(filter pwe_prefetch,$(1)),FLOW_SLICE_PLAN=$(FLOW_BUILD)/pwe_slice/floorplan.json)

# The top is placed, clocked, routed and repaired on budget views of the
# partitions, whose pins are timed from the budget table. Its final stage and
# its own views, like sign-off, read the extracted views.
FLOW_BUDGETS        := constraints/port_budgets.tsv
# Files that the partitions' constraints source
FLOW_SDC_SOURCES    := constraints/port_budgets.tcl $(FLOW_BUDGETS) $(wildcard constraints/*.sdc)
FLOW_BUDGET_CORNERS := ss ff
FLOW_BUDGET_LEVELS  := pwe_top
# Core clock period, setup uncertainty and late derate of the constraints
FLOW_BUDGET_PERIOD      := $(if $(filter 1200,$(FLOW_GRADE)),833,1000)
FLOW_BUDGET_UNCERTAINTY := 30
FLOW_BUDGET_LATE_DERATE := 1.05
# Groups whose budget the top's layout is held to less some ps, as
# GROUP:DIRECTION=PS, in that partition's budget views alone. The hub's
# settings registers reached the prefetcher's control inputs 9.4 ps after
# their 180 ps budget in the flat run while the top's own timing met it, and
# the slices' reset registers reached slice 3's reset pin at its 100 ps
# budget with nothing to spare (r32).
FLOW_BUDGET_TIGHTEN_pwe_slice    := Control:input=15
FLOW_BUDGET_TIGHTEN_pwe_prefetch := Control:input=15
flow_budgeted        = $(if $(filter $(1),$(FLOW_BUDGET_LEVELS)),$(filter-out final abstract,$(2)))

# A level may run its own script for a stage
flow_script = $(FLOW_DIR)/scripts/$(or $(FLOW_SCRIPT_$(1)_$(2)),$(2)).tcl

# $(1) level, $(2) stage, $(3) input database, $(4) corner, $(5) log name
flow_run = $(call flow_env,$(1),$(2),$(3),$(4)) && \
  timeout $(FLOW_TIMEOUT) $(call pnr_run,$(call flow_script,$(1),$(2)),$(FLOW_BUILD)/$(1)/$(or $(5),$(2)).log) \
  || { tail -40 $(FLOW_BUILD)/$(1)/$(or $(5),$(2)).log; rm -f $@; exit 1; }

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) input database, $(4) other inputs, $(5) corner
# if not SS
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).stamp: $(3) $(call flow_script,$(1),$(2)) $(FLOW_DIR)/scripts/load.tcl \
    $(FLOW_DIR)/settings.py $(FLOW_DIR)/stamp.py $(PNR_SETTINGS) $(flow_views_$(1)) $(4) flow-force
	@$$(call flow_stamp,$(1))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).stamp
	@echo "layout $(1) $(2)"
	@$$(call flow_run,$(1),$(2),$(3),$(or $(5),SS))

$(FLOW_BUILD)/$(1)/$(2).def $(FLOW_BUILD)/$(1)/$(2).v: $(FLOW_BUILD)/$(1)/$(2).odb ;
endef

FLOW_SCRIPT_pwe_top_cts := cts_top
# Hold is repaired at FF in sessions of their own, with that corner alone
FLOW_SCRIPT_pwe_slice_cts_hold    := hold
FLOW_SCRIPT_pwe_prefetch_cts_hold := hold
FLOW_SCRIPT_pwe_top_cts_hold      := hold
FLOW_SCRIPT_pwe_slice_eco_hold    := eco
FLOW_SCRIPT_pwe_prefetch_eco_hold := eco
FLOW_SCRIPT_pwe_top_eco_hold      := eco
FLOW_SCRIPT_pwe_top_hold_last     := eco

# Levels whose last repair is hold at FF again, after the one at SS: at the
# top, the repair at SS sized the hold cells ahead of slice 3's handler
# inputs up to fast buffers, and sign-off then read hold at FF 4.9 ps short
# (r22). Elsewhere the final stage reads the design repaired at SS.
FLOW_HOLD_LAST_LEVELS := pwe_top
# Levels whose routed design takes the threshold swaps of flow/eco/LEVEL_swaps.tsv
# after the last repair
FLOW_SWAP_LEVELS := pwe_prefetch pwe_top
flow_repaired    = $(if $(filter $(1),$(FLOW_HOLD_LAST_LEVELS)),hold_last,eco)
flow_final_input = $(if $(filter $(1),$(FLOW_SWAP_LEVELS)),swap,$(call flow_repaired,$(1)))

flow_level_inputs_pwe_prefetch = $(FLOW_BUILD)/pwe_slice/floorplan.json
# Every stage of the top reads the partitions' views
flow_views_pwe_top             = $(foreach b,$(FLOW_BLOCKS_pwe_top),$(FLOW_BUILD)/$(b)/$(b).lef \
                                   $(foreach c,ss tt ff,$(FLOW_BUILD)/$(b)/$(b)_$(c).lib) \
                                   $(foreach c,$(FLOW_BUDGET_CORNERS),$(FLOW_BUILD)/$(b)/$(b)_budget_$(c).lib))
# The top's chain table takes in the partitions' own
flow_stitch_inputs_pwe_top     = $(foreach b,$(FLOW_BLOCKS_pwe_top),$(FLOW_BUILD)/$(b)/scan_chains.tsv)

define flow_level
$(call flow_stage,$(1),floorplan,,$(call flow_netlist,$(1)) $(FLOW_DIR)/floorplan.py \
  $(flow_level_inputs_$(1)))
$(call flow_stage,$(1),scan_swap,$(FLOW_BUILD)/$(1)/floorplan.odb,)
$(call flow_stage,$(1),tapcells,$(FLOW_BUILD)/$(1)/scan_swap.odb,)
$(call flow_stage,$(1),pdn,$(FLOW_BUILD)/$(1)/tapcells.odb,)
$(call flow_stage,$(1),global_place,$(FLOW_BUILD)/$(1)/pdn.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES))
$(call flow_stage,$(1),scan_stitch,$(FLOW_BUILD)/$(1)/global_place.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) \
  $(FLOW_DIR)/scan_plan.py $(flow_stitch_inputs_$(1)))
$(call flow_stage,$(1),detail_place,$(FLOW_BUILD)/$(1)/scan_stitch.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES))
$(call flow_stage,$(1),cts,$(FLOW_BUILD)/$(1)/detail_place.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) \
  $(FLOW_DIR)/scripts/clock.tcl $(FLOW_DIR)/scripts/modes.tcl $(FLOW_DIR)/scripts/tree_window.tcl)
$(call flow_stage,$(1),cts_hold,$(FLOW_BUILD)/$(1)/cts.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) \
  $(FLOW_DIR)/scripts/modes.tcl,FF)
$(call flow_stage,$(1),global_route,$(FLOW_BUILD)/$(1)/cts_hold.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) \
  $(FLOW_DIR)/scripts/modes.tcl)
$(call flow_stage,$(1),detail_route,$(FLOW_BUILD)/$(1)/global_route.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES))
# Hold at FF first, so that the last repair on extracted wires is the one
# at SS, which sees what the hold cells did to setup and slew
$(call flow_stage,$(1),eco_hold,$(FLOW_BUILD)/$(1)/detail_route.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) \
  $(FLOW_BUILD)/$(1)/detail_route.spef $(FLOW_DIR)/scripts/modes.tcl,FF)
$(call flow_stage,$(1),eco,$(FLOW_BUILD)/$(1)/eco_hold.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) $(FLOW_BUILD)/$(1)/eco_hold.spef \
  $(FLOW_DIR)/scripts/modes.tcl)
$(call flow_stage,$(1),hold_last,$(FLOW_BUILD)/$(1)/eco.odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) $(FLOW_BUILD)/$(1)/eco.spef \
  $(FLOW_DIR)/scripts/modes.tcl,FF)
$(call flow_stage,$(1),swap,$(FLOW_BUILD)/$(1)/$(call flow_repaired,$(1)).odb,$(FLOW_DIR)/eco/$(1)_swaps.tsv)
$(call flow_stage,$(1),final,$(FLOW_BUILD)/$(1)/$(call flow_final_input,$(1)).odb,$(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) \
  $(FLOW_DIR)/scripts/modes.tcl)

# Floorplan summary, read by the prefetcher and the checks; chain table
$(FLOW_BUILD)/$(1)/floorplan.json: $(FLOW_BUILD)/$(1)/floorplan.odb
$(FLOW_BUILD)/$(1)/scan_chains.tsv: $(FLOW_BUILD)/$(1)/scan_stitch.odb
$(FLOW_BUILD)/$(1)/detail_route.spef: $(FLOW_BUILD)/$(1)/detail_route.odb
$(FLOW_BUILD)/$(1)/eco_hold.spef: $(FLOW_BUILD)/$(1)/eco_hold.odb
$(FLOW_BUILD)/$(1)/eco.spef: $(FLOW_BUILD)/$(1)/eco.odb
$(FLOW_BUILD)/$(1)/final.spef: $(FLOW_BUILD)/$(1)/final.odb

# Placed timing at SS and the placed design's figures
$(FLOW_BUILD)/$(1)/report.stamp: $(FLOW_BUILD)/$(1)/detail_place.odb $(FLOW_DIR)/scripts/report.tcl \
    $(FLOW_DIR)/scripts/load.tcl $(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) $(flow_views_$(1)) flow-force
	@$$(call flow_stamp,$(1))
$(FLOW_BUILD)/$(1)/report.txt: $(FLOW_BUILD)/$(1)/report.stamp
	@echo "layout $(1) report"
	@$$(call flow_run,$(1),report,$(FLOW_BUILD)/$(1)/detail_place.odb,SS)

# Stream of the routed design, with the cells' and partitions' layouts
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_DIR)/gds.py $(call flow_block_gds,$(1))
	@echo "layout $(1) gds"
	@$(PYTHON) $(FLOW_DIR)/gds.py --def $(FLOW_BUILD)/$(1)/final.def --tech $(KIT_LAYER_TECH) \
	  --lef $(KIT_LEFS) $(call flow_macro_lefs,$(1)) --gds $(KIT_GDS) $(call flow_block_gds,$(1)) \
	  --allow-empty $(FLOW_GDS_EMPTY) --out $$@ > $(FLOW_BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(FLOW_BUILD)/$(1)/gds.log

# Abstract and timing views of the routed design, one session a corner; the
# typical view serves the sign-off checks that read one
$(FLOW_BUILD)/$(1)/abstract.stamp: $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef $(FLOW_BUILD)/$(1)/final.gds \
    $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/abstract_pins.py \
    $(FLOW_DIR)/scripts/load.tcl $(call flow_sdc,$(1)) $(FLOW_SDC_SOURCES) $(flow_views_$(1)) flow-force
	@$$(call flow_stamp,$(1))
$(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_ss.lib $(FLOW_BUILD)/$(1)/$(1)_ff.lib \
    $(FLOW_BUILD)/$(1)/$(1)_tt.lib $(foreach c,ss ff tt,$(FLOW_BUILD)/$(1)/$(1)_$(c)_clock.txt) &: \
    $(FLOW_BUILD)/$(1)/abstract.stamp
	@echo "layout $(1) abstract"
	@$$(call flow_run,$(1),abstract,$(FLOW_BUILD)/$(1)/final.odb,SS,abstract_ss)
	@$$(call flow_run,$(1),abstract,$(FLOW_BUILD)/$(1)/final.odb,FF,abstract_ff)
	@$$(call flow_run,$(1),abstract,$(FLOW_BUILD)/$(1)/final.odb,TT,abstract_tt)

# Budget views for the top's implementation: the extracted view, with the
# setup of every budgeted input and the late arc of every budgeted output
# taken from the budget table and the mean clock arrival
$(foreach c,$(FLOW_BUDGET_CORNERS),$(FLOW_BUILD)/$(1)/$(1)_budget_$(c).lib): \
    $(FLOW_BUILD)/$(1)/$(1)_budget_%.lib: $(FLOW_BUILD)/$(1)/$(1)_%.lib \
    $(FLOW_BUILD)/$(1)/$(1)_%_clock.txt $(FLOW_DIR)/budget_view.py $(FLOW_BUDGETS) $(FLOW_DIR)/flow.mk
	@$(PYTHON) $(FLOW_DIR)/budget_view.py --lib $$< --clock $(FLOW_BUILD)/$(1)/$(1)_$$*_clock.txt \
	  --table $(FLOW_BUDGETS) --level $(1) --grade $(FLOW_GRADE) --period $(FLOW_BUDGET_PERIOD) --uncertainty $(FLOW_BUDGET_UNCERTAINTY) \
	  --late-derate $(FLOW_BUDGET_LATE_DERATE) $$(if $(FLOW_BUDGET_TIGHTEN_$(1)),--tighten $(FLOW_BUDGET_TIGHTEN_$(1))) --out $$@

.PHONY: floorplan-$(1) place-$(1) stitch-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) abstract-$(1) layout-$(1)
floorplan-$(1): $(FLOW_BUILD)/$(1)/pdn.odb
place-$(1): $(FLOW_BUILD)/$(1)/report.txt
stitch-$(1): $(FLOW_BUILD)/$(1)/scan_stitch.odb
cts-$(1): $(FLOW_BUILD)/$(1)/cts.odb
route-$(1): $(FLOW_BUILD)/$(1)/detail_route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/eco.odb
final-$(1): $(FLOW_BUILD)/$(1)/final.odb
gds-$(1): $(FLOW_BUILD)/$(1)/final.gds
abstract-$(1): $(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_ss.lib $(FLOW_BUILD)/$(1)/$(1)_ff.lib \
  $(FLOW_BUILD)/$(1)/$(1)_tt.lib
layout-$(1): place-$(1) gds-$(1) abstract-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

.PHONY: place-all layout-all
place-all: place-pwe_slice place-pwe_prefetch place-pwe_top
# The partitions first: the top is placed from their routed abstracts
layout-all:
	@$(MAKE) --no-print-directory layout-pwe_slice layout-pwe_prefetch
	@$(MAKE) --no-print-directory layout-pwe_top

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Worst setup slack of each path class of a level at a saved stage, on
# placement estimates or on a given extraction:
#   make class-report-pwe_slice CLASS_STAGE=detail_place
CLASS_STAGE ?= detail_place
CLASS_SPEF  ?=

define flow_class_report
.PHONY: class-report-$(1)
class-report-$(1): $(FLOW_BUILD)/$(1)/$(CLASS_STAGE).odb
	@$$(call flow_env,$(1),class_report,$$<,SS) CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(CLASS_SPEF) && \
	  timeout $(FLOW_TIMEOUT) $$(call pnr_run,$(FLOW_DIR)/scripts/class_report.tcl,$(FLOW_BUILD)/$(1)/class_report.log) \
	  || { tail -20 $(FLOW_BUILD)/$(1)/class_report.log; exit 1; }
	@sed -n '1,/^$$$$/p' $(FLOW_BUILD)/$(1)/class_report.txt
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_class_report,$(level))))

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Delay, slew and enable slack of every SRAM clock gate at a saved stage and
# corner, on placement estimates or on the stage's own extraction:
#   make sram-gates-pwe_slice GATES_STAGE=detail_place
#   make sram-gates-pwe_slice GATES_STAGE=final GATES_CORNER=FF
GATES_STAGE  ?= detail_place
GATES_CORNER ?= SS

define flow_sram_gates
.PHONY: sram-gates-$(1)
sram-gates-$(1): $(FLOW_BUILD)/$(1)/$(GATES_STAGE).odb
	@$$(call flow_env,$(1),sram_gates,$$<,$(GATES_CORNER)) GATES_STAGE=$(GATES_STAGE) \
	  GATES_SPEF=$$(wildcard $(FLOW_BUILD)/$(1)/$(GATES_STAGE).spef) && \
	  timeout $(FLOW_TIMEOUT) $$(call pnr_run,$(FLOW_DIR)/scripts/sram_gates.tcl,$(FLOW_BUILD)/$(1)/sram_gates.log) \
	  || { tail -20 $(FLOW_BUILD)/$(1)/sram_gates.log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/sram_gates_$(GATES_STAGE).txt
endef
$(foreach level,pwe_slice pwe_prefetch,$(eval $(call flow_sram_gates,$(level))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The slice through global placement, held to its constraints, macros and
# supplies; global_place.def then goes to the early sign-off run.
FLOW_CI_LEVEL ?= pwe_slice

$(FLOW_BUILD)/$(FLOW_CI_LEVEL)/place_check.txt: $(FLOW_BUILD)/$(FLOW_CI_LEVEL)/global_place.odb \
    $(FLOW_DIR)/scripts/place_check.tcl $(call flow_sdc,$(FLOW_CI_LEVEL))
	@echo "layout $(FLOW_CI_LEVEL) placement check"
	@$(call flow_run,$(FLOW_CI_LEVEL),place_check,$<,SS)

.PHONY: place-ci
place-ci: $(FLOW_BUILD)/$(FLOW_CI_LEVEL)/place_check.txt place-ci-bad
	@echo "placed DEF for the early sign-off run: $(FLOW_BUILD)/$(FLOW_CI_LEVEL)/global_place.def"

# The same check on bad constraints must fail, for both of their faults
FLOW_BAD_SDC    := tests/cases/place_check_bad.sdc
FLOW_BAD_FOLDER := $(FLOW_BUILD)/flow_cases/$(FLOW_CI_LEVEL)

.PHONY: place-ci-bad
place-ci-bad: $(FLOW_BUILD)/$(FLOW_CI_LEVEL)/global_place.odb
	@mkdir -p $(FLOW_BAD_FOLDER)
	@$(call flow_env,$(FLOW_CI_LEVEL),place_check,$<,SS) FLOW_SDC=$(FLOW_BAD_SDC) FLOW_LEVEL_DIR=$(FLOW_BAD_FOLDER) && \
	  if timeout $(FLOW_TIMEOUT) $(call pnr_run,$(FLOW_DIR)/scripts/place_check.tcl,$(FLOW_BAD_FOLDER)/place_check.log); \
	  then echo "place-ci-bad: the bad constraints passed"; exit 1; fi; \
	  sed 's/^/expected: /' $(FLOW_BAD_FOLDER)/place_check.txt; \
	  grep -q "^constraint matches nothing: get_ports fill_input_" $(FLOW_BAD_FOLDER)/place_check.txt && \
	  grep -q "unconstrained endpoints" $(FLOW_BAD_FOLDER)/place_check.txt || \
	    { echo "place-ci-bad: an expected fault is missing"; exit 1; }; \
	  echo "place-ci-bad: failed as expected"

# ----------------------------------------------------------------------------
# Clock tree window
# ----------------------------------------------------------------------------
# The slice's saved tree must pass the check against its own window and fail
# against a narrower one, for its figures
FLOW_BAD_WINDOW    := 205 215
FLOW_WINDOW_FOLDER := $(FLOW_BUILD)/flow_cases/pwe_slice

.PHONY: cts-window-bad
cts-window-bad: $(FLOW_BUILD)/pwe_slice/cts.odb
	@mkdir -p $(FLOW_WINDOW_FOLDER)
	@$(call flow_env,pwe_slice,cts_check,$<,SS) FLOW_LEVEL_DIR=$(FLOW_WINDOW_FOLDER) && \
	  timeout $(FLOW_TIMEOUT) $(call pnr_run,$(FLOW_DIR)/scripts/cts_check.tcl,$(FLOW_WINDOW_FOLDER)/cts_window.log) \
	  || { tail -5 $(FLOW_WINDOW_FOLDER)/cts_window.log; echo "cts-window-bad: the saved tree failed its own window"; exit 1; }
	@grep "inside the window" $(FLOW_WINDOW_FOLDER)/cts_window.log
	@$(call flow_env,pwe_slice,cts_check,$<,SS) FLOW_LEVEL_DIR=$(FLOW_WINDOW_FOLDER) CTS_INSERTION="$(FLOW_BAD_WINDOW)" && \
	  if timeout $(FLOW_TIMEOUT) $(call pnr_run,$(FLOW_DIR)/scripts/cts_check.tcl,$(FLOW_WINDOW_FOLDER)/cts_window_bad.log); \
	  then echo "cts-window-bad: the window of $(word 1,$(FLOW_BAD_WINDOW)) to $(word 2,$(FLOW_BAD_WINDOW)) ps passed"; exit 1; fi; \
	  grep "outside its window" $(FLOW_WINDOW_FOLDER)/cts_window_bad.log | sed 's/^/expected: /'; \
	  grep -q "pwe_slice clock tree in cts.odb .* ps, outside the window of $(word 1,$(FLOW_BAD_WINDOW)) to $(word 2,$(FLOW_BAD_WINDOW)) ps" \
	    $(FLOW_WINDOW_FOLDER)/cts_window_bad.log || { echo "cts-window-bad: the expected miss is not reported"; exit 1; }; \
	  echo "cts-window-bad: failed as expected"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# $(1) level, $(2) DEF
flow_check_floorplan = $(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(1) --def $(2) \
  --settings $(FLOW_DIR)/$(1).cfg --lef $(KIT_LEFS) $(call flow_macro_lefs,$(1))

# The placed design with its chain table, and the routed design also for
# its routing layers and fill
define flow_check_level
.PHONY: check-floorplan-$(1) check-routed-$(1)
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/detail_place.odb $(FLOW_BUILD)/$(1)/scan_chains.tsv
	@$(call flow_check_floorplan,$(1),$(FLOW_BUILD)/$(1)/detail_place.def) \
	  --chains $(FLOW_BUILD)/$(1)/scan_chains.tsv

check-routed-$(1): $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/scan_chains.tsv
	@$(call flow_check_floorplan,$(1),$(FLOW_BUILD)/$(1)/final.def) \
	  --chains $(FLOW_BUILD)/$(1)/scan_chains.tsv --routed
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_check_level,$(level))))

.PHONY: check-floorplan check-routed
check-floorplan: check-floorplan-bad $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))
check-routed: check-routed-bad $(foreach level,$(FLOW_LEVELS),check-routed-$(level))

# A copy of the routed slice with a gap in a row, a wire on M7, a flop off
# its chain and extra buffers must fail for each of them
FLOW_BAD_ROUTED := $(FLOW_BUILD)/flow_cases/pwe_slice/final_bad.def

.PHONY: check-routed-bad
check-routed-bad: $(FLOW_BUILD)/pwe_slice/final.odb $(FLOW_BUILD)/pwe_slice/scan_chains.tsv
	@mkdir -p $(dir $(FLOW_BAD_ROUTED))
	@$(PYTHON) $(FLOW_DIR)/bad_routed.py --def $(FLOW_BUILD)/pwe_slice/final.def --out $(FLOW_BAD_ROUTED)
	@$(call flow_check_floorplan,pwe_slice,$(FLOW_BAD_ROUTED)) --chains $(FLOW_BUILD)/pwe_slice/scan_chains.tsv \
	  --routed > $(FLOW_BUILD)/routed_bad_case.txt; \
	  status=$$?; sed 's/^/expected: /' $(FLOW_BUILD)/routed_bad_case.txt | grep -v "expected: note"; \
	  test $$status -eq 1 || { echo "check-routed-bad: the bad case did not fail"; exit 1; }; \
	  for fault in "gaps in the rows" "routed above M6" "does not end at" "on no chain" \
	               "routed utilization"; do \
	    grep -q "^FAIL .*$$fault" $(FLOW_BUILD)/routed_bad_case.txt || \
	      { echo "check-routed-bad: no fault for '$$fault'"; exit 1; }; \
	  done; echo "check-routed-bad: failed as expected"

# The bad case must fail, and for the faults that it was made with
FLOW_BAD_CASE := tests/cases/floorplan_bad_slice.def

.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@$(call flow_check_floorplan,pwe_slice,$(FLOW_BAD_CASE)) > $(FLOW_BUILD)/floorplan_bad_case.txt; \
	  status=$$?; sed 's/^/expected: /' $(FLOW_BUILD)/floorplan_bad_case.txt; \
	  test $$status -eq 1 || { echo "check-floorplan-bad: the bad case did not fail"; exit 1; }; \
	  for fault in "orientation" "on the east side, planned west" "not level" "not swapped for scan" \
	               "rows shorter than" "utilization"; do \
	    grep -q "^FAIL .*$$fault" $(FLOW_BUILD)/floorplan_bad_case.txt || \
	      { echo "check-floorplan-bad: no fault for '$$fault'"; exit 1; }; \
	  done; echo "check-floorplan-bad: failed as expected"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The layout viewer draws the placed DEF; the committed pictures are made here.
OPENROAD_VIEWER     ?= openroad
PICTURE_DIR         := doc/images
PICTURE_LAYERS_pwe_slice    := M5 M6
PICTURE_LAYERS_pwe_prefetch := M5 M6
PICTURE_LAYERS_pwe_top      := M6 M7 M9
PICTURE_WIDTH_pwe_slice     := 800
PICTURE_WIDTH_pwe_prefetch  := 320
PICTURE_WIDTH_pwe_top       := 1200

# Routed pictures show the signal wires of fewer layers, at a smaller size
PICTURE_ROUTED_LAYERS_pwe_slice    := M4 M5 M6
PICTURE_ROUTED_LAYERS_pwe_prefetch := M4 M5 M6
PICTURE_ROUTED_LAYERS_pwe_top      := M6 M7
PICTURE_ROUTED_WIDTH_pwe_slice     := 440
PICTURE_ROUTED_WIDTH_pwe_prefetch  := 240
PICTURE_ROUTED_WIDTH_pwe_top       := 1000

# $(1) level, $(2) picture, $(3) DEF, $(4) layers, $(5) width, $(6) signal wires shown
define flow_picture
$(PICTURE_DIR)/$(1)_$(2).png: $(3) $(FLOW_DIR)/scripts/picture.tcl
	@mkdir -p $(PICTURE_DIR)
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(KIT_LEFS) $(call flow_macro_lefs,$(1))" \
	  PICTURE_DEF=$(3) PICTURE_FILE=$$@ PICTURE_LAYERS="$(4)" PICTURE_WIDTH=$(5) PICTURE_SIGNALS=$(6) \
	  timeout 600 $(OPENROAD_VIEWER) -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl \
	  > $(FLOW_BUILD)/$(1)/picture_$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/picture_$(2).log; exit 1; }
	@echo "picture $$@"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture,$(level),placed,$(FLOW_BUILD)/$(level)/detail_place.def,$(PICTURE_LAYERS_$(level)),$(PICTURE_WIDTH_$(level)),0)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture,$(level),routed,$(FLOW_BUILD)/$(level)/final.def,$(PICTURE_ROUTED_LAYERS_$(level)),$(PICTURE_ROUTED_WIDTH_$(level)),1)))

.PHONY: layout-pictures
layout-pictures: $(foreach level,$(FLOW_LEVELS),$(PICTURE_DIR)/$(level)_placed.png $(PICTURE_DIR)/$(level)_routed.png)

# ----------------------------------------------------------------------------
# Supply bumps of the top
# ----------------------------------------------------------------------------
# Points on the M9 straps under the bumps, for the sign-off power sources
FLOW_BUMP_PITCH := 50

$(FLOW_BUILD)/pwe_top/power_sources.toml: $(FLOW_BUILD)/pwe_top/final.odb $(FLOW_DIR)/bumps.py
	@$(PYTHON) $(FLOW_DIR)/bumps.py --def $(FLOW_BUILD)/pwe_top/final.def --layer M9 \
	  --pitch $(FLOW_BUMP_PITCH) --out $@

.PHONY: bumps
bumps: $(FLOW_BUILD)/pwe_top/power_sources.toml

-include flow/releases.mk
