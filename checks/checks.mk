# ============================================================================
# checks.mk: own checks beyond the sign-off command
# ============================================================================

ifndef checks_pnr_run
include tools/checks.mk
endif

PYTHON          ?= python3
BUILD           ?= build
CHECKS_DIR      := checks
CHECKS_BUILD    := $(BUILD)/checks
CHECKS_CASES    := tests/cases/checks
CHECKS_TIMEOUT  ?= 600
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Every level is read from one stage of the layout flow, or from files named
# per level and corner once the design is routed, for example
#   make flat-timing CHECKS_STAGE=final CHECKS_SPEF_pwe_slice_SS=FILE ...
CHECKS_STAGE      ?= detail_place
CHECKS_TOP        := pwe_top
CHECKS_PARTITIONS := pwe_slice pwe_prefetch
CHECKS_LEVELS     := $(CHECKS_PARTITIONS) $(CHECKS_TOP)
CHECKS_MODES      := func shift
CHECKS_CORNERS    := SS FF

checks_netlist = $(or $(CHECKS_NETLIST_$(1)),$(BUILD)/$(1)/$(CHECKS_STAGE).v)
checks_def     = $(or $(CHECKS_DEF_$(1)),$(BUILD)/$(1)/$(CHECKS_STAGE).def)
checks_db      = $(or $(CHECKS_DB_$(1)),$(BUILD)/$(1)/$(CHECKS_STAGE).odb)
CHECKS_NETLISTS = $(foreach level,$(CHECKS_LEVELS),$(call checks_netlist,$(level)))

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
XCHECK_BUILD        := $(CHECKS_BUILD)/xcheck
XCHECK_BENCH        := $(CHECKS_DIR)/xcheck_tb.sv
XCHECK_MACRO_MODELS := macros/fakeram7_64x256.v macros/fakeregfile_64x64.v
XCHECK_CELL_DIR     := $(CHECKS_PLATFORM)/verilog/stdcell
XCHECK_KIT_MODELS   := $(addprefix $(XCHECK_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                         OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
XCHECK_BAD_CASE     := $(CHECKS_CASES)/xcheck_no_reset.txt
XCHECK_BAD_LEVEL    := pwe_slice
XCHECK_BAD_NETLIST  := $(XCHECK_BUILD)/bad/$(XCHECK_BAD_LEVEL).v

# $(1) run name, $(2) simulation line, $(3) file list, $(4) log, $(5) verdict options
xcheck_run = timeout $(CHECKS_TIMEOUT) $(call $(2),$(3),xcheck_tb,$(4)); \
  $(PYTHON) $(CHECKS_DIR)/xcheck.py verdict --name "$(1)" --log $(4) --status $$? $(5)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py rtl --design designs/$(CHECKS_TOP).json \
	  --models macros/ICGx1_ASAP7_75t_R.v $(XCHECK_MACRO_MODELS) --bench $(XCHECK_BENCH) --out $(XCHECK_BUILD)/rtl.f
	@$(call xcheck_run,xcheck rtl,checks_simulate_rtl,$(XCHECK_BUILD)/rtl.f,$(XCHECK_BUILD)/rtl.log)

xcheck-netlist:
	@echo "xcheck netlists: $(CHECKS_NETLISTS)"
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py netlist --netlists $(CHECKS_NETLISTS) --kit-models $(XCHECK_KIT_MODELS) \
	  --macro-models $(XCHECK_MACRO_MODELS) --cells-out $(XCHECK_BUILD)/cells.v --bench $(XCHECK_BENCH) \
	  --out $(XCHECK_BUILD)/netlist.f
	@$(call xcheck_run,xcheck netlist,checks_simulate_netlist,$(XCHECK_BUILD)/netlist.f,$(XCHECK_BUILD)/netlist.log)

# The slice netlist with one register's reset cut must fail on its outputs
xcheck-bad:
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py cut --case $(XCHECK_BAD_CASE) --level $(XCHECK_BAD_LEVEL) \
	  --netlist $(call checks_netlist,$(XCHECK_BAD_LEVEL)) --out $(XCHECK_BAD_NETLIST)
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py netlist \
	  --netlists $(XCHECK_BAD_NETLIST) $(filter-out $(call checks_netlist,$(XCHECK_BAD_LEVEL)),$(CHECKS_NETLISTS)) \
	  --kit-models $(XCHECK_KIT_MODELS) --macro-models $(XCHECK_MACRO_MODELS) --cells-out $(XCHECK_BUILD)/bad/cells.v \
	  --bench $(XCHECK_BENCH) --out $(XCHECK_BUILD)/bad/netlist.f
	@$(call xcheck_run,xcheck bad case,checks_simulate_netlist,$(XCHECK_BUILD)/bad/netlist.f,$(XCHECK_BUILD)/bad/netlist.log,--expect-case $(XCHECK_BAD_CASE))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# make slvt-share LEVEL=pwe_slice for one level; every level and the whole
# engine otherwise. The DEF of each level is counted, or CHECKS_SLVT_LEVEL.
CHECKS_SLVT_LIMIT := 32
CHECKS_PHYSICAL   := 'TAPCELL_.*' 'FILLER.*' 'DECAP.*'
checks_slvt_input = $(or $(CHECKS_SLVT_$(1)),$(call checks_def,$(1)))
slvt_share = $(PYTHON) $(CHECKS_DIR)/slvt_share.py --physical $(CHECKS_PHYSICAL) --limit $(CHECKS_SLVT_LIMIT)

.PHONY: slvt-share slvt-share-bad
slvt-share:
	@$(slvt_share) $(if $(LEVEL),--level $(LEVEL)=$(call checks_slvt_input,$(LEVEL)), \
	  --top $(CHECKS_TOP) --level $(foreach level,$(CHECKS_LEVELS),$(level)=$(call checks_slvt_input,$(level))))

slvt-share-bad:
	@if $(slvt_share) --level pwe_slice=$(CHECKS_CASES)/slvt_over.def; then \
	  echo "slvt-share-bad: the bad case passed"; exit 1; fi; echo "slvt-share-bad: failed as expected"

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
.PHONY: checks checks-bad
checks: xcheck slvt-share
checks-bad: xcheck-bad slvt-share-bad
