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
# Speed grades
# ----------------------------------------------------------------------------
# One set of layouts, built at 833 ps, is signed off at two speed grades: the
# 1000 MHz grade, clk at 1000 ps, and the 1200 MHz grade, clk at 833 ps. Each
# check that depends on the period runs for each grade on the same layouts,
# with the grade's constraint files, its column of the budget table and its
# sign-off runs, and writes under build/checks/GRADE/, so that the outputs of
# both grades stand side by side. Such a check has a target for each grade,
# CHECK-1000 and CHECK-1200, and CHECK runs it for every grade of
# CHECKS_GRADES: both, or the one grade that CHECKS_GRADE names.
CHECKS_ALL_GRADES := 1000 1200
CHECKS_GRADE      ?=
CHECKS_GRADES     := $(or $(strip $(CHECKS_GRADE)),$(CHECKS_ALL_GRADES))
ifneq ($(filter-out $(CHECKS_ALL_GRADES),$(CHECKS_GRADES))$(word 2,$(CHECKS_GRADE)),)
$(error CHECKS_GRADE=$(CHECKS_GRADE) is not one of the grades $(CHECKS_ALL_GRADES))
endif

# Core clock period in ps, suffix of the grade's constraint files, sign-off
# configurations and runs, and the budget table's functional column
CHECKS_PERIOD_1000 := 1000
CHECKS_PERIOD_1200 := 833
CHECKS_SUFFIX_1000 :=
CHECKS_SUFFIX_1200 := _1200
CHECKS_COLUMN_1000 := func
CHECKS_COLUMN_1200 := func_1200
checks_other_grade  = $(filter-out $(1),$(CHECKS_ALL_GRADES))

# The clock arrivals do not depend on the period, so insertion and skew run
# once, with the constraints and sign-off parasitics of this grade: the
# layouts' own, or the one grade asked for.
CHECKS_ONCE_GRADE := $(lastword $(CHECKS_GRADES))

# $(1) level, $(2) grade. A file named per level serves every grade, one
# named per level and grade that grade alone.
checks_sdc     = constraints/$(1)$(CHECKS_SUFFIX_$(2)).sdc
checks_signoff = $(or $(CHECKS_SIGNOFF_$(1)_$(2)),$(CHECKS_SIGNOFF_$(1)),$(CHECKS_SIGNOFF)/$(1)$(CHECKS_SUFFIX_$(2)))
checks_config  = $(or $(CHECKS_CONFIG_$(1)_$(2)),$(CHECKS_CONFIG_$(1)),signoff/$(1)$(CHECKS_SUFFIX_$(2)).toml)
# $(1) check, $(2) grades: the check's target of each grade
checks_graded  = $(foreach check,$(1),$(foreach grade,$(2),$(check)-$(grade)))
checks_comma  := ,

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Every level is read from the routed database of the layout flow, or from
# another stage, or from files named per level, for example
#   make flat-timing CHECKS_SPEF_pwe_slice_SS=FILE CHECKS_NETLIST_pwe_top=FILE
# A missing input stops the check, whatever the stage.
CHECKS_STAGE      ?= final
CHECKS_SIGNOFF    ?= $(BUILD)/signoff
CHECKS_TOP        := pwe_top
CHECKS_PARTITIONS := pwe_slice pwe_prefetch
CHECKS_LEVELS     := $(CHECKS_PARTITIONS) $(CHECKS_TOP)
CHECKS_MODES      := func shift
CHECKS_CORNERS    := SS FF

checks_netlist = $(or $(CHECKS_NETLIST_$(1)),$(BUILD)/$(1)/$(CHECKS_STAGE).v)
checks_def     = $(or $(CHECKS_DEF_$(1)),$(BUILD)/$(1)/$(CHECKS_STAGE).def)
checks_db      = $(or $(CHECKS_DB_$(1)),$(BUILD)/$(1)/$(CHECKS_STAGE).odb)
checks_chains  = $(or $(CHECKS_CHAINS_$(1)),$(BUILD)/$(1)/scan_chains.tsv)
checks_stamp   = $(or $(CHECKS_STAMP_$(1)),$(BUILD)/$(1)/$(CHECKS_STAGE).stamp)
CHECKS_NETLISTS = $(foreach level,$(CHECKS_LEVELS),$(call checks_netlist,$(level)))

# RTL read by the four-state run and the bus plan, and the tracked sources
# whose commit the bus plan records
XCHECK_DESIGN      ?= designs/$(CHECKS_TOP).json
CHECKS_RTL         ?= rtl
CHECKS_RTL_SOURCES ?= $(CHECKS_RTL)

# No check depends on a file of the layout flow, since make would then
# rebuild the layout. Every check runs afresh and reads its inputs as they are.
.PHONY: checks-force
checks-force:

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
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py rtl --design $(XCHECK_DESIGN) \
	  --models macros/ICGx1_ASAP7_75t_R.v macros/ICGx5_ASAP7_75t_R.v $(XCHECK_MACRO_MODELS) --bench $(XCHECK_BENCH) --out $(XCHECK_BUILD)/rtl.f
	@$(call xcheck_run,xcheck rtl,checks_simulate_rtl,$(XCHECK_BUILD)/rtl.f,$(XCHECK_BUILD)/rtl.log)

xcheck-netlist:
	@echo "xcheck netlists: $(CHECKS_NETLISTS)"
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py netlist --netlists $(CHECKS_NETLISTS) --kit-models $(XCHECK_KIT_MODELS) \
	  --macro-models $(XCHECK_MACRO_MODELS) --cells-out $(XCHECK_BUILD)/cells.v --bench $(XCHECK_BENCH) \
	  --out $(XCHECK_BUILD)/netlist.f
	@$(call xcheck_run,xcheck netlist,checks_simulate_netlist,$(XCHECK_BUILD)/netlist.f,$(XCHECK_BUILD)/netlist.log)

# The slice netlist with one register's reset cut must fail on the outputs
# that its case names, beside those that the unchanged netlists leave unknown
xcheck-bad:
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py netlist --netlists $(CHECKS_NETLISTS) --kit-models $(XCHECK_KIT_MODELS) \
	  --macro-models $(XCHECK_MACRO_MODELS) --cells-out $(XCHECK_BUILD)/bad/baseline_cells.v --bench $(XCHECK_BENCH) \
	  --out $(XCHECK_BUILD)/bad/baseline.f
	@timeout $(CHECKS_TIMEOUT) $(call checks_simulate_netlist,$(XCHECK_BUILD)/bad/baseline.f,xcheck_tb,$(XCHECK_BUILD)/bad/baseline.log); \
	  grep -q "^XCHECK samples:" $(XCHECK_BUILD)/bad/baseline.log \
	    || { echo "xcheck-bad: the unchanged netlists did not run, see $(XCHECK_BUILD)/bad/baseline.log"; exit 1; }
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py cut --case $(XCHECK_BAD_CASE) --level $(XCHECK_BAD_LEVEL) \
	  --netlist $(call checks_netlist,$(XCHECK_BAD_LEVEL)) --out $(XCHECK_BAD_NETLIST)
	@$(PYTHON) $(CHECKS_DIR)/xcheck.py netlist \
	  --netlists $(XCHECK_BAD_NETLIST) $(filter-out $(call checks_netlist,$(XCHECK_BAD_LEVEL)),$(CHECKS_NETLISTS)) \
	  --kit-models $(XCHECK_KIT_MODELS) --macro-models $(XCHECK_MACRO_MODELS) --cells-out $(XCHECK_BUILD)/bad/cells.v \
	  --bench $(XCHECK_BENCH) --out $(XCHECK_BUILD)/bad/netlist.f
	@$(call xcheck_run,xcheck bad case,checks_simulate_netlist,$(XCHECK_BUILD)/bad/netlist.f,$(XCHECK_BUILD)/bad/netlist.log,--expect-case $(XCHECK_BAD_CASE) --baseline $(XCHECK_BUILD)/bad/baseline.log)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Every chain of the top's chain table is shifted from scan_in to scan_out on
# the netlists of all levels, and its length, output polarity and pattern
# are judged. SCAN_PATTERN bits must arrive intact behind the longest chain.
SCAN_BUILD   := $(CHECKS_BUILD)/scan_shift
SCAN_BENCH   := $(CHECKS_DIR)/scan_shift_tb.sv
SCAN_PORTS   := 42
SCAN_PATTERN := 256
SCAN_CASES   := $(CHECKS_CASES)/scan_swap.txt $(CHECKS_CASES)/scan_cut.txt
checks_close := )
scan_shift   = $(PYTHON) $(CHECKS_DIR)/scan_shift.py

# $(1) run name, $(2) netlists, $(3) output folder, $(4) verdict options
scan_shift_run = $(PYTHON) $(CHECKS_DIR)/xcheck.py netlist --netlists $(2) --kit-models $(XCHECK_KIT_MODELS) \
    --macro-models $(XCHECK_MACRO_MODELS) --cells-out $(3)/cells.v --bench $(SCAN_BENCH) --out $(3)/netlist.f && \
  cycles=$$($(scan_shift) cycles --chains $(call checks_chains,$(CHECKS_TOP)) --count $(SCAN_PORTS) \
    --pattern $(SCAN_PATTERN)) && \
  { timeout $(CHECKS_TIMEOUT) $(call checks_simulate_netlist,$(3)/netlist.f,scan_shift_tb,$(3)/shift.log,+cycles=$$cycles); \
    $(scan_shift) verdict --name "$(1)" --chains $(call checks_chains,$(CHECKS_TOP)) --log $(3)/shift.log \
      --status $$? --pattern $(SCAN_PATTERN) --report $(3)/chains.tsv $(4); }

.PHONY: scan-shift scan-shift-bad
scan-shift:
	@echo "scan shift: $(CHECKS_NETLISTS), chains of $(call checks_chains,$(CHECKS_TOP))"
	@mkdir -p $(SCAN_BUILD) && $(call scan_shift_run,scan shift,$(CHECKS_NETLISTS),$(SCAN_BUILD))

# A copy of one level's netlist with two scan inputs swapped, and one with a
# scan input cut, must fail on exactly the chains that each case names
scan-shift-bad:
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); folder=$(SCAN_BUILD)/bad/$$name; \
	  level=$$(awk '$$1 == "level" {print $$2}' $$case); \
	  case $$level in $(foreach level,$(CHECKS_LEVELS),$(level)$(checks_close) netlist=$(call checks_netlist,$(level));;) \
	    *) echo "scan-shift-bad: $$case names no level"; exit 1;; esac; \
	  mkdir -p $$folder && $(scan_shift) mutate --case $$case --level $$level --netlist $$netlist \
	    --out $$folder/$$level.v || exit 1; \
	  netlists=$$(echo $(CHECKS_NETLISTS) | sed "s|$$netlist|$$folder/$$level.v|"); \
	  $(call scan_shift_run,scan shift $$name,$$netlists,$$folder,--expect-case $$case) || exit 1; \
	done; echo "scan-shift-bad: failed as expected"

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
# Parasitics
# ----------------------------------------------------------------------------
# Each level's SPEF at a corner is, in order: the file given as
# CHECKS_SPEF_LEVEL_CORNER, the grade's sign-off extraction at that corner
# (max RC at SS, min RC at FF), then the layout's own extraction of the
# stage. An extraction older than its level's DEF is passed over, and the
# reports name every file read and every file passed over.
# CHECKS_PARASITICS=signoff takes sign-off's extraction alone. Placed stages
# have no extraction: CHECKS_PARASITICS=estimated estimates every level's
# wires from its placed database instead, once for both grades.
CHECKS_PARASITICS ?= extracted

# $(1) level, $(2) corner, $(3) grade: candidates as kind and file
checks_spef_candidates = $(if $(CHECKS_SPEF_$(1)_$(2)),given $(CHECKS_SPEF_$(1)_$(2)), \
  $(if $(filter estimated,$(CHECKS_PARASITICS)),estimated $(CHECKS_BUILD)/parasitics/$(1).spef, \
  sign-off $(call checks_signoff,$(1),$(3))/parasitics/$(2).spef \
  $(if $(filter signoff,$(CHECKS_PARASITICS)),,layout $(BUILD)/$(1)/$(CHECKS_STAGE).spef)))
# $(1) corner, $(2) grade
checks_spefs = $(foreach level,$(CHECKS_LEVELS),$(level) {$(strip $(call checks_spef_candidates,$(level),$(1),$(2)))})
checks_defs  = $(foreach level,$(CHECKS_LEVELS),$(level) $(call checks_def,$(level)))
checks_estimates = $(if $(filter estimated,$(CHECKS_PARASITICS)), \
  $(foreach level,$(CHECKS_LEVELS),$(if $(CHECKS_SPEF_$(level)_SS)$(CHECKS_SPEF_$(level)_FF),,$(CHECKS_BUILD)/parasitics/$(level).spef)))

CHECKS_LIB_DIR        := $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_TYPICAL_MACROS := fakeram7_64x256 fakeregfile_64x64
# $(1) corner; the macros have a typical view only
checks_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_, \
                AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                SEQ_$(vt)_$(1)_nldm_220123.lib)) \
              $(foreach macro,$(CHECKS_TYPICAL_MACROS),$(CHECKS_LIB_DIR)/$(macro).lib)

define checks_estimate
$(CHECKS_BUILD)/parasitics/$(1).spef: $(CHECKS_DIR)/estimate_parasitics.tcl checks-force
	@echo "parasitics $(1) estimated from $(call checks_db,$(1))"
	@mkdir -p $$(@D) && rm -f $$@ && CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_LIBS="$(call checks_libs,SS)" \
	  CHECKS_DB=$(call checks_db,$(1)) CHECKS_SPEF=$$@ PLATFORM_DIR=$(CHECKS_PLATFORM) \
	  timeout $(CHECKS_TIMEOUT) $(call checks_pnr_run,$(CHECKS_DIR)/estimate_parasitics.tcl,$$(@D)/$(1).log) \
	  || { tail -5 $$(@D)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_estimate,$(level))))

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------
# A flat session links the three levels, reads their parasitics at one corner
# and the top's constraints of one grade in one mode, and records the grade
# and the clk period that the constraints set, which every judge compares
# with the grade that it was asked for.

# A clock net with more sinks than this is taken for the clock port's own net,
# before any tree is built
CHECKS_TREE_FANOUT  := 64
CHECKS_MACRO_DERATE := 0.10

# $(1) mode, $(2) corner, $(3) SDC, $(4) output folder, $(5) segments or none,
# $(6) grade
checks_flat_env = CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_LIBS="$(call checks_libs,$(2))" \
  CHECKS_NETLISTS="$(CHECKS_NETLISTS)" CHECKS_TOP=$(CHECKS_TOP) CHECKS_STAGE=$(CHECKS_STAGE) \
  CHECKS_SPEFS="$(call checks_spefs,$(2),$(6))" CHECKS_DEFS="$(checks_defs)" \
  CHECKS_SDC=$(3) SIGNOFF_MODE=$(1) CHECKS_CORNER=$(2) \
  CHECKS_TREE_FANOUT=$(CHECKS_TREE_FANOUT) CHECKS_MACRO_DERATE=$(CHECKS_MACRO_DERATE) \
  CHECKS_TYPICAL_MACROS="$(CHECKS_TYPICAL_MACROS)" CHECKS_OUT=$(4) CHECKS_SEGMENTS=$(5) CHECKS_CLOCK=clk

# $(1) script, $(2) log, $(3) to $(8) the environment's words, $(9) output
# removed on failure, since the session writes it before its last queries
checks_flat_run = $(call checks_flat_env,$(3),$(4),$(5),$(6),$(7),$(8)) \
  timeout $(CHECKS_TIMEOUT) $(call checks_pnr_run,$(1),$(2)) \
  || { grep -E "^CHECKS FAIL|^Error" $(2) | head -5; rm -f $(9); exit 1; }

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# $(1) grade
checks_flat_build = $(CHECKS_BUILD)/$(1)/flat
checks_flat_files = $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(call checks_flat_build,$(1))/$(mode)_$(corner).json))
CHECKS_SEGMENTS  := $(CHECKS_BUILD)/bus_plan/segments.tcl

# $(1) mode, $(2) corner; the grade is the stem
define checks_flat_session
$(foreach grade,$(CHECKS_ALL_GRADES),$(call checks_flat_build,$(grade))/$(1)_$(2).json): \
    $(call checks_flat_build,%)/$(1)_$(2).json: checks-force $(checks_estimates) $(if $(filter func,$(1)),$(CHECKS_SEGMENTS))
	@echo "flat timing $(1) $(2), grade $$*, stage $(CHECKS_STAGE)"
	@mkdir -p $$(@D) && rm -f $$@ && \
	  $$(call checks_flat_run,$(CHECKS_DIR)/flat_timing.tcl,$$(@D)/$(1)_$(2).log,$(1),$(2),$$(call checks_sdc,$(CHECKS_TOP),$$*),$$(@D),$(if $(filter func,$(1)),$(CHECKS_SEGMENTS)),$$*,$$@)
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_flat_session,$(mode),$(corner)))))

# $(1) folder, $(2) modes, $(3) corners, $(4) grade, $(5) other options
flat_timing_judge = $(PYTHON) $(CHECKS_DIR)/flat_timing.py --folder $(1) --modes $(2) --corners $(3) \
  --grade $(4) --period $(CHECKS_PERIOD_$(4)) --physical $(CHECKS_PHYSICAL) $(5)

.PHONY: flat-timing flat-timing-bad $(call checks_graded,flat-timing flat-timing-bad,$(CHECKS_ALL_GRADES))
flat-timing: $(call checks_graded,flat-timing,$(CHECKS_GRADES))

$(call checks_graded,flat-timing,$(CHECKS_ALL_GRADES)): flat-timing-%: $(call checks_flat_files,%)
	@echo "flat timing, $*"
	@$(call flat_timing_judge,$(call checks_flat_build,$*),$(CHECKS_MODES),$(CHECKS_CORNERS),$*)

# The grade's constraints with 700 ps more setup uncertainty must show
# negative slack, and the same session judged as the other grade's must be
# refused for its grade and period
FLAT_BAD_SDC_1000 := $(CHECKS_CASES)/flat_timing_uncertainty.sdc
FLAT_BAD_SDC_1200 := $(CHECKS_CASES)/flat_timing_uncertainty_1200.sdc
checks_flat_bad    = $(CHECKS_BUILD)/$(1)/flat_bad

flat-timing-bad: $(call checks_graded,flat-timing-bad,$(CHECKS_GRADES))

$(call checks_graded,flat-timing-bad,$(CHECKS_ALL_GRADES)): flat-timing-bad-%: checks-force $(checks_estimates)
	@mkdir -p $(call checks_flat_bad,$*) && rm -f $(call checks_flat_bad,$*)/func_SS.json && \
	  $(call checks_flat_run,$(CHECKS_DIR)/flat_timing.tcl,$(call checks_flat_bad,$*)/func_SS.log,func,SS,$(FLAT_BAD_SDC_$*),$(call checks_flat_bad,$*),,$*,$(call checks_flat_bad,$*)/func_SS.json)
	@$(call flat_timing_judge,$(call checks_flat_bad,$*),func,SS,$*,--bad-case)
	@$(call flat_timing_judge,$(call checks_flat_bad,$*),func,SS,$(call checks_other_grade,$*),--bad-case) \
	  > $(call checks_flat_bad,$*)/other_grade.txt 2>&1; \
	  status=$$?; sed 's/^/expected: /' $(call checks_flat_bad,$*)/other_grade.txt; \
	  test $$status -ne 0 || { echo "flat-timing-bad-$*: the session passed as the $(call checks_other_grade,$*) MHz grade's"; exit 1; }; \
	  grep -q "func SS: constraints of grade $*, judged as grade $(call checks_other_grade,$*)" $(call checks_flat_bad,$*)/other_grade.txt \
	    && grep -q "func SS: clk at $(CHECKS_PERIOD_$*) ps, the grade's period is $(CHECKS_PERIOD_$(call checks_other_grade,$*)) ps" \
	      $(call checks_flat_bad,$*)/other_grade.txt \
	    || { echo "flat-timing-bad-$*: the other grade's session is not refused for its grade and period"; exit 1; }; \
	  echo "flat-timing-bad-$*: failed as expected"

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------
# The plan gives every segment's flat setup slack at the period of each grade,
# 833 ps first, from the functional sessions of the flat timing check. With
# both grades it is doc/bus_plan.rst, with one grade alone
# build/checks/GRADE/bus_plan.rst.
BUS_PLAN_DOC    := doc/bus_plan.rst
BUS_PLAN_GRADES := $(filter 1200,$(CHECKS_GRADES)) $(filter 1000,$(CHECKS_GRADES))
BUS_PLAN        := $(if $(filter-out $(CHECKS_GRADES),$(CHECKS_ALL_GRADES)),$(CHECKS_BUILD)/$(CHECKS_GRADES)/bus_plan.rst,$(BUS_PLAN_DOC))
BUS_PLAN_RTL    := $(wildcard $(CHECKS_RTL)/*.sv)
BUS_PLAN_SESSIONS = $(foreach grade,$(1),$(foreach corner,$(CHECKS_CORNERS),$(call checks_flat_build,$(grade))/func_$(corner).json))

# $(1) grade and its flat folder of each grade, as GRADE=FOLDER
bus_plan_grade  = $(firstword $(subst =, ,$(1)))
bus_plan_folder = $(lastword $(subst =, ,$(1)))
bus_plan_flats  = $(foreach grade,$(1),$(grade)=$(call checks_flat_build,$(grade)))
bus_plan_setups = $(foreach pair,$(1),$(call bus_plan_grade,$(pair))=$(call bus_plan_folder,$(pair))/segments_func_SS)

# $(1) grades with their flat folders, $(2) setup folder of each grade as
# GRADE=FOLDER, $(3) output
bus_plan_write = $(PYTHON) $(CHECKS_DIR)/bus_plan.py write \
  --top-netlist $(call checks_netlist,$(CHECKS_TOP)) \
  --partition-netlists $(foreach level,$(CHECKS_PARTITIONS),$(call checks_netlist,$(level))) \
  --levels $(CHECKS_LEVELS) --netlists $(CHECKS_NETLISTS) --defs $(foreach level,$(CHECKS_LEVELS),$(level)=$(call checks_def,$(level))) \
  --grades $(foreach pair,$(1),$(call bus_plan_grade,$(pair))=$(CHECKS_PERIOD_$(call bus_plan_grade,$(pair)))) \
  --setup-folders $(2) \
  --setup-summaries $(foreach pair,$(1),$(call bus_plan_grade,$(pair))=$(call bus_plan_folder,$(pair))/func_SS.json) \
  --hold-folders $(foreach pair,$(1),$(foreach corner,$(CHECKS_CORNERS),$(call bus_plan_grade,$(pair)):$(corner)=$(call bus_plan_folder,$(pair))/segments_func_$(corner))) \
  --hold-summaries $(foreach pair,$(1),$(foreach corner,$(CHECKS_CORNERS),$(call bus_plan_grade,$(pair)):$(corner)=$(call bus_plan_folder,$(pair))/func_$(corner).json)) \
  --layouts $(foreach level,$(CHECKS_LEVELS),$(level)=$(dir $(call checks_stamp,$(level)))) \
  --sdc $(foreach pair,$(1),$(call bus_plan_grade,$(pair))=$(call checks_sdc,$(CHECKS_TOP),$(call bus_plan_grade,$(pair)))) \
  --typical-macros $(CHECKS_TYPICAL_MACROS) --macro-libs $(foreach macro,$(CHECKS_TYPICAL_MACROS),$(CHECKS_LIB_DIR)/$(macro).lib) \
  --revision-paths $(CHECKS_DIR) tools/checks.mk constraints $(CHECKS_RTL_SOURCES) --out $(3)

$(CHECKS_SEGMENTS): $(CHECKS_DIR)/bus_plan.py $(BUS_PLAN_RTL) checks-force
	@$(PYTHON) $(CHECKS_DIR)/bus_plan.py segments --rtl $(CHECKS_RTL) --top-netlist $(call checks_netlist,$(CHECKS_TOP)) \
	  --partition-netlists $(foreach level,$(CHECKS_PARTITIONS),$(call checks_netlist,$(level))) --out $@

.PHONY: bus-plan bus-plan-bad
bus-plan: $(call BUS_PLAN_SESSIONS,$(BUS_PLAN_GRADES))
	@$(call bus_plan_write,$(call bus_plan_flats,$(BUS_PLAN_GRADES)),$(call bus_plan_setups,$(call bus_plan_flats,$(BUS_PLAN_GRADES))),$(BUS_PLAN))

# A segment whose report holds no path must stop the document, and so must
# one grade's sessions given as the other grade's
BUS_PLAN_BAD       := $(CHECKS_BUILD)/bus_plan/bad_case
BUS_PLAN_BAD_GRADE := $(firstword $(BUS_PLAN_GRADES))
BUS_PLAN_SWAPPED   := $(call checks_other_grade,$(BUS_PLAN_BAD_GRADE))

# $(1) case, $(2) expected message; follows the case's command
bus_plan_bad_case = status=$$?; sed 's/^/expected: /' $(BUS_PLAN_BAD)/$(1).txt; \
  test $$status -ne 0 || { echo "bus-plan-bad: case $(1) passed"; exit 1; }; \
  grep -qF "$(2)" $(BUS_PLAN_BAD)/$(1).txt || { echo "bus-plan-bad: case $(1) is not reported"; exit 1; }

bus-plan-bad: $(call BUS_PLAN_SESSIONS,$(BUS_PLAN_GRADES))
	@rm -rf $(BUS_PLAN_BAD) && mkdir -p $(BUS_PLAN_BAD)/no_path
	@cp $(call checks_flat_build,$(BUS_PLAN_BAD_GRADE))/segments_func_SS/*.json $(BUS_PLAN_BAD)/no_path/
	@cp $(CHECKS_CASES)/bus_plan_no_path.json $(BUS_PLAN_BAD)/no_path/F3_slice_2_setup.json
	@$(call bus_plan_write,$(call bus_plan_flats,$(BUS_PLAN_GRADES)),$(BUS_PLAN_BAD_GRADE)=$(BUS_PLAN_BAD)/no_path \
	  $(call bus_plan_setups,$(call bus_plan_flats,$(filter-out $(BUS_PLAN_BAD_GRADE),$(BUS_PLAN_GRADES)))),$(BUS_PLAN_BAD)/no_path.rst) \
	  > $(BUS_PLAN_BAD)/no_path.txt 2>&1; \
	  $(call bus_plan_bad_case,no_path,F3_slice_2_setup.json: no path between the stations)
	@$(call bus_plan_write,$(BUS_PLAN_SWAPPED)=$(call checks_flat_build,$(BUS_PLAN_BAD_GRADE)), \
	  $(call bus_plan_setups,$(BUS_PLAN_SWAPPED)=$(call checks_flat_build,$(BUS_PLAN_BAD_GRADE))),$(BUS_PLAN_BAD)/swapped.rst) \
	  > $(BUS_PLAN_BAD)/swapped.txt 2>&1; \
	  $(call bus_plan_bad_case,swapped,constraints of grade $(BUS_PLAN_BAD_GRADE) given as grade $(BUS_PLAN_SWAPPED))
	@echo "bus-plan-bad: failed as expected"

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# For each grade, each partition's port budgets as its constraint files of
# the grade give them, against the flat run at the partition pins at the
# grade's period and the grade's column of the budget table, and each level's
# IR drop from the grade's sign-off run. The figures of each grade are kept
# in build/checks/GRADE/budgets/figures.json, and budgets-GRADE judges them.
# make budgets writes them into the document: with both grades
# doc/budgets.rst, with one grade alone build/checks/GRADE/budgets.rst.
BUDGETS_DOC       := doc/budgets.rst
BUDGETS_OUT       := $(if $(filter-out $(CHECKS_GRADES),$(CHECKS_ALL_GRADES)),$(CHECKS_BUILD)/$(CHECKS_GRADES)/budgets.rst,$(BUDGETS_DOC))
BUDGETS_TABLE     := constraints/port_budgets.tsv
BUDGETS_CORNER    := SS
BUDGETS_IR_SHARES := pwe_slice=0.8 pwe_prefetch=0.8 pwe_top=2.2
# $(1) grade
checks_budgets_build = $(CHECKS_BUILD)/$(1)/budgets
checks_budgets_views = $(foreach level,$(CHECKS_PARTITIONS),$(foreach mode,$(CHECKS_MODES),$(call checks_budgets_build,$(1))/$(level)_$(mode).sdc))
checks_budgets_joins = $(foreach mode,$(CHECKS_MODES),$(call checks_budgets_build,$(1))/joins_$(mode)_$(BUDGETS_CORNER).tsv)
checks_budgets_figures = $(call checks_budgets_build,$(1))/figures.json

# Each partition's constraints of the grade as the layout tool evaluates them;
# $(1) level, $(2) mode, and the grade is the stem
define budgets_view
$(foreach grade,$(CHECKS_ALL_GRADES),$(call checks_budgets_build,$(grade))/$(1)_$(2).sdc): \
    $(call checks_budgets_build,%)/$(1)_$(2).sdc: checks-force
	@mkdir -p $$(@D) && rm -f $$@ && CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_LIBS="$(call checks_libs,$(BUDGETS_CORNER))" \
	  CHECKS_NETLIST=$(call checks_netlist,$(1)) CHECKS_LEVEL=$(1) CHECKS_SDC=$$(call checks_sdc,$(1),$$*) \
	  SIGNOFF_MODE=$(2) CHECKS_OUT=$$@ \
	  timeout $(CHECKS_TIMEOUT) $(call checks_pnr_run,$(CHECKS_DIR)/budget_constraints.tcl,$$(@D)/$(1)_$(2).log) \
	  || { grep -E "^CHECKS FAIL|^Error" $$(@D)/$(1)_$(2).log | head -5; rm -f $$@; exit 1; }
endef
$(foreach level,$(CHECKS_PARTITIONS),$(foreach mode,$(CHECKS_MODES),$(eval $(call budgets_view,$(level),$(mode)))))

# The flat run of the grade at every partition pin; $(1) mode
define budgets_joins
$(foreach grade,$(CHECKS_ALL_GRADES),$(call checks_budgets_build,$(grade))/joins_$(1)_$(BUDGETS_CORNER).tsv): \
    $(call checks_budgets_build,%)/joins_$(1)_$(BUDGETS_CORNER).tsv: checks-force $(checks_estimates)
	@echo "flat joins $(1) $(BUDGETS_CORNER), grade $$*, stage $(CHECKS_STAGE)"
	@mkdir -p $$(@D) && rm -f $$@ && \
	  $$(call checks_flat_run,$(CHECKS_DIR)/budget_joins.tcl,$$(@D)/joins_$(1).log,$(1),$(BUDGETS_CORNER),$$(call checks_sdc,$(CHECKS_TOP),$$*),$$(@D),,$$*,$$@)
endef
$(foreach mode,$(CHECKS_MODES),$(eval $(call budgets_joins,$(mode))))

# $(1) grade, $(2) join reports as MODE=TSV, $(3) sign-off run folders as
# LEVEL=FOLDER, $(4) budget table, $(5) output. The measure exits with 1
# when a budget or drop is missed, after it has written its figures, and
# with 2 when it cannot give them.
budgets_measure = $(PYTHON) $(CHECKS_DIR)/budgets.py measure --grade $(1) --period $(CHECKS_PERIOD_$(1)) \
  --table $(4) --column $(CHECKS_COLUMN_$(1)) --levels $(CHECKS_PARTITIONS) \
  --sdc $(foreach level,$(CHECKS_PARTITIONS),$(level)=$(call checks_sdc,$(level),$(1))) \
  --sources constraints/port_budgets.tcl $(BUDGETS_TABLE) \
  --configs $(foreach level,$(CHECKS_PARTITIONS),$(level)=$(call checks_config,$(level),$(1))) \
  --stamps $(foreach level,$(CHECKS_PARTITIONS),$(level)=$(call checks_stamp,$(level))) \
  --views $(foreach level,$(CHECKS_PARTITIONS),$(foreach mode,$(CHECKS_MODES),$(level):$(mode)=$(call checks_budgets_build,$(1))/$(level)_$(mode).sdc)) \
  --joins $(2) --signoff $(3) --ir-shares $(BUDGETS_IR_SHARES) \
  --revision-paths $(CHECKS_DIR) tools/checks.mk constraints signoff --out $(5)
budgets_joins_of   = $(foreach mode,$(CHECKS_MODES),$(mode)=$(call checks_budgets_build,$(1))/joins_$(mode)_$(BUDGETS_CORNER).tsv)
budgets_signoff_of = $(foreach level,$(CHECKS_LEVELS),$(level)=$(call checks_signoff,$(level),$(1)))

$(foreach grade,$(CHECKS_ALL_GRADES),$(call checks_budgets_figures,$(grade))): \
    $(call checks_budgets_figures,%): checks-force $(call checks_budgets_views,%) $(call checks_budgets_joins,%)
	@rm -f $@; $(call budgets_measure,$*,$(call budgets_joins_of,$*),$(call budgets_signoff_of,$*),$(BUDGETS_TABLE),$@) \
	  > $(@D)/measure.txt 2>&1; status=$$?; grep -v '^budgets: miss' $(@D)/measure.txt; \
	  test $$status -le 1 -a -f $@

.PHONY: budgets budgets-bad $(call checks_graded,budgets budgets-bad,$(CHECKS_ALL_GRADES))
$(call checks_graded,budgets,$(CHECKS_ALL_GRADES)): budgets-%: $(call checks_budgets_figures,%)
	@$(PYTHON) $(CHECKS_DIR)/budgets.py judge --figures $<

budgets: $(foreach grade,$(CHECKS_GRADES),$(call checks_budgets_figures,$(grade)))
	@$(PYTHON) $(CHECKS_DIR)/budgets.py document --figures $(foreach grade,$(CHECKS_GRADES),$(grade)=$(call checks_budgets_figures,$(grade))) \
	  --doc $(BUDGETS_DOC) --out $(BUDGETS_OUT)

# Each grade's measure must fail on three cases: a fill input that arrives
# after its budget, a sign-off report without the drop, and a copy of the
# budget table whose column of the grade differs from the constraints. A
# copy whose other grade's column differs must pass the table's comparison.
# All but the second take the drops of the case folder, so that they run
# without a sign-off.
BUDGETS_DROPS := $(CHECKS_CASES)/budgets_drops
# $(1) grade
checks_budgets_bad = $(call checks_budgets_build,$(1))/bad
# A cell of the budget table: $(1) level, $(2) group, $(3) direction, $(4) column
budgets_table_value = $(shell awk -F '\t' '/^\# level\t/ {sub(/^\# /, ""); for (i = 1; i <= NF; i++) column[$$i] = i; next} \
  /^\#/ {next} $$1 == "$(1)" && $$2 == "$(2)" && $$3 == "$(3)" {print $$column["$(4)"]}' $(BUDGETS_TABLE))
# The late input's budget in the grade's column; $(1) grade
BUDGETS_BAD_FILL  = $(call budgets_table_value,pwe_slice,Fill$(checks_comma) west,input,$(CHECKS_COLUMN_$(1)))

# $(1) grade, $(2) case, $(3) join reports, $(4) sign-off folders, $(5) table,
# $(6) expected message
budgets_bad_case = $(call budgets_measure,$(1),$(3),$(4),$(5),$(call checks_budgets_bad,$(1))/$(2).json) \
  > $(call checks_budgets_bad,$(1))/$(2).txt 2>&1; \
  status=$$?; sed 's/^/expected: /' $(call checks_budgets_bad,$(1))/$(2).txt; \
  test $$status -ne 0 || { echo "budgets-bad-$(1): case $(2) passed"; exit 1; }; \
  grep -qF "$(6)" $(call checks_budgets_bad,$(1))/$(2).txt || { echo "budgets-bad-$(1): case $(2) is not reported"; exit 1; }

# $(1) grade, $(2) column, $(3) copy: the table with the budget of the
# prefetcher's status outputs in the column moved by 5 ps
budgets_moved_table = awk -F '\t' -v OFS='\t' -v name='$(2)' \
  '/^\# level\t/ {line = $$0; sub(/^\# /, ""); for (i = 1; i <= NF; i++) column[$$i] = i; print line; next} \
   /^\#/ {print; next} $$1 == "pwe_prefetch" && $$2 == "Control" && $$3 == "output" {$$column[name] += 5; moved++} \
   {print} END {exit moved != 1}' \
  $(BUDGETS_TABLE) > $(3) || { echo "budgets-bad-$(1): no budget of the prefetcher's status outputs to move in $(2)"; exit 1; }
BUDGETS_BAD_MOVED = $(call budgets_table_value,pwe_prefetch,Control,output,$(CHECKS_COLUMN_$(1)))

budgets-bad: $(call checks_graded,budgets-bad,$(CHECKS_GRADES))

$(call checks_graded,budgets-bad,$(CHECKS_ALL_GRADES)): budgets-bad-%: $(call checks_budgets_views,%) $(call checks_budgets_joins,%)
	@rm -rf $(call checks_budgets_bad,$*) && mkdir -p $(call checks_budgets_bad,$*)
	@awk -F '\t' -v OFS='\t' '$$1 == "u_slice1" && $$3 == "fill_in_data[5]" {$$6 = 5000} {print}' \
	  $(call checks_budgets_build,$*)/joins_func_$(BUDGETS_CORNER).tsv > $(call checks_budgets_bad,$*)/joins_func_late.tsv
	@$(call budgets_bad_case,$*,late_fill,func=$(call checks_budgets_bad,$*)/joins_func_late.tsv \
	  $(filter-out func=%,$(call budgets_joins_of,$*)),$(foreach level,$(CHECKS_LEVELS),$(level)=$(BUDGETS_DROPS)/measured), \
	  $(BUDGETS_TABLE),at u_slice1/fill_in_data[5] against a budget of $(or $(call BUDGETS_BAD_FILL,$*),none) ps)
	@$(call budgets_bad_case,$*,no_drop,$(call budgets_joins_of,$*), \
	  $(foreach level,$(CHECKS_PARTITIONS),$(level)=$(BUDGETS_DROPS)/measured) $(CHECKS_TOP)=$(BUDGETS_DROPS)/not_measured, \
	  $(BUDGETS_TABLE),no figure ir_drop_pct)
	@$(call budgets_moved_table,$*,$(CHECKS_COLUMN_$*),$(call checks_budgets_bad,$*)/table_moved.tsv)
	@$(call budgets_bad_case,$*,table_moved,$(call budgets_joins_of,$*),$(foreach level,$(CHECKS_LEVELS),$(level)=$(BUDGETS_DROPS)/measured), \
	  $(call checks_budgets_bad,$*)/table_moved.tsv,pwe_prefetch func Control (output): the constraints give \
	  $(call BUDGETS_BAD_MOVED,$*) ps$(checks_comma) the table's column $(CHECKS_COLUMN_$*) gives $(shell echo $$(( $(call BUDGETS_BAD_MOVED,$*) + 5 ))) ps)
	@$(call budgets_moved_table,$*,$(CHECKS_COLUMN_$(call checks_other_grade,$*)),$(call checks_budgets_bad,$*)/table_other.tsv)
	@$(call budgets_measure,$*,$(call budgets_joins_of,$*),$(foreach level,$(CHECKS_LEVELS),$(level)=$(BUDGETS_DROPS)/measured), \
	  $(call checks_budgets_bad,$*)/table_other.tsv,$(call checks_budgets_bad,$*)/table_other.json) \
	  > $(call checks_budgets_bad,$*)/table_other.txt 2>&1; \
	  test $$? -le 1 -a -f $(call checks_budgets_bad,$*)/table_other.json \
	    || { cat $(call checks_budgets_bad,$*)/table_other.txt; echo "budgets-bad-$*: the measure on the other column's move did not run"; exit 1; }; \
	  if grep "the table's column" $(call checks_budgets_bad,$*)/table_other.txt; then \
	    echo "budgets-bad-$*: a move in column $(CHECKS_COLUMN_$(call checks_other_grade,$*)) is taken for the grade's"; exit 1; fi
	@echo "budgets-bad-$*: failed as expected"

# ----------------------------------------------------------------------------
# Flat insertion delay and skew
# ----------------------------------------------------------------------------
# The clock arrivals do not depend on the period: insertion-skew runs once,
# for CHECKS_ONCE_GRADE, and insertion-skew-GRADE for a grade of one's choice.
CHECKS_MAX_INSERTION := 600
CHECKS_MAX_SKEW      := 100
checks_insertion_build = $(CHECKS_BUILD)/$(1)/insertion
checks_insertion_files = $(foreach corner,$(CHECKS_CORNERS),$(call checks_insertion_build,$(1))/insertion_$(corner).tsv)

# $(1) corner; the grade is the stem
define checks_insertion_session
$(foreach grade,$(CHECKS_ALL_GRADES),$(call checks_insertion_build,$(grade))/insertion_$(1).tsv): \
    $(call checks_insertion_build,%)/insertion_$(1).tsv: checks-force $(checks_estimates)
	@echo "clock arrivals $(1), grade $$*, stage $(CHECKS_STAGE)"
	@mkdir -p $$(@D) && rm -f $$@ && \
	  $$(call checks_flat_run,$(CHECKS_DIR)/insertion_skew.tcl,$$(@D)/insertion_$(1).log,func,$(1),$$(call checks_sdc,$(CHECKS_TOP),$$*),$$(@D),,$$*,$$@)
endef
$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_insertion_session,$(corner))))

insertion_skew = $(PYTHON) $(CHECKS_DIR)/insertion_skew.py \
  --max-insertion $(CHECKS_MAX_INSERTION) --max-skew $(CHECKS_MAX_SKEW)

.PHONY: insertion-skew insertion-skew-bad $(call checks_graded,insertion-skew,$(CHECKS_ALL_GRADES))
insertion-skew: insertion-skew-$(CHECKS_ONCE_GRADE)

$(call checks_graded,insertion-skew,$(CHECKS_ALL_GRADES)): insertion-skew-%: $(call checks_insertion_files,%)
	@echo "insertion and skew, with the constraints and parasitics of grade $*"
	@$(insertion_skew) --arrivals $(foreach corner,$(CHECKS_CORNERS),$(corner)=$(call checks_insertion_build,$*)/insertion_$(corner).tsv) \
	  --logs $(foreach corner,$(CHECKS_CORNERS),$(call checks_insertion_build,$*)/insertion_$(corner).log) --physical $(CHECKS_PHYSICAL)

INSERTION_BAD := $(CHECKS_BUILD)/insertion_bad

insertion-skew-bad:
	@mkdir -p $(INSERTION_BAD)
	@$(insertion_skew) --arrivals SS=$(CHECKS_CASES)/insertion_wide.tsv > $(INSERTION_BAD)/bad_case.txt; \
	  status=$$?; sed 's/^/expected: /' $(INSERTION_BAD)/bad_case.txt; \
	  test $$status -ne 0 || { echo "insertion-skew-bad: the bad case passed"; exit 1; }; \
	  grep -q "SS insertion 655.5 ps" $(INSERTION_BAD)/bad_case.txt && grep -q "SS skew 200.5 ps" $(INSERTION_BAD)/bad_case.txt \
	    || { echo "insertion-skew-bad: an expected miss is not reported"; exit 1; }; \
	  echo "insertion-skew-bad: failed as expected"

# ----------------------------------------------------------------------------
# Fill bandwidth
# ----------------------------------------------------------------------------
# Sign-off's bench figure bench_fill_gbps, from the workload run at the
# grade's period, read from the grade's top sign-off run and held to the goal
# of the grade's limits. The run's bench must have applied the grade's clk
# period, or that period lengthened by its whole-ps half periods (834 ps for
# 833), at which the figure is a lower bound of the grade's.
FILL_BUILD   := $(CHECKS_BUILD)/fill_bandwidth
FILL_FIGURE  := bench_fill_gbps
# $(1) grade
checks_fill_limits = signoff/$(CHECKS_TOP)$(CHECKS_SUFFIX_$(1)).limits.toml
# $(1) grade, $(2) sign-off report, $(3) output
fill_bandwidth = $(PYTHON) $(CHECKS_DIR)/fill_bandwidth.py --grade $(1) --period $(CHECKS_PERIOD_$(1)) \
  --report $(2) --limits $(call checks_fill_limits,$(1)) --figure $(FILL_FIGURE) --out $(3)

.PHONY: fill-bandwidth fill-bandwidth-bad $(call checks_graded,fill-bandwidth,$(CHECKS_ALL_GRADES))
fill-bandwidth: $(call checks_graded,fill-bandwidth,$(CHECKS_GRADES))

$(call checks_graded,fill-bandwidth,$(CHECKS_ALL_GRADES)): fill-bandwidth-%:
	@mkdir -p $(CHECKS_BUILD)/$*
	@$(call fill_bandwidth,$*,$(call checks_signoff,$(CHECKS_TOP),$*)/report.json,$(CHECKS_BUILD)/$*/fill_bandwidth.txt)

# Reports of the case folder, each judged as the grade that it names, must
# fail for the reason given: no report, no figure, a figure under the goal,
# a bench that applied the other grade's period, a shorter one, and one
# longer by more than the bench's whole-ps rounding
FILL_CASES      := $(CHECKS_CASES)/fill_bandwidth
FILL_BAD_CASES  := missing no_figure under_goal other_period faster two_ps_longer
FILL_BAD_missing      := 1200 $(FILL_CASES)/missing/report.json
FILL_BAD_no_figure    := 1000 $(FILL_CASES)/no_figure/report.json
FILL_BAD_under_goal   := 1200 $(FILL_CASES)/under_goal/report.json
FILL_BAD_other_period := 1200 $(FILL_CASES)/other_period/report.json
FILL_BAD_faster        := 1200 $(FILL_CASES)/faster/report.json
FILL_BAD_two_ps_longer := 1200 $(FILL_CASES)/two_ps_longer/report.json
FILL_EXPECT_missing      := no sign-off report $(FILL_CASES)/missing/report.json
FILL_EXPECT_no_figure    := no figure $(FILL_FIGURE)
FILL_EXPECT_under_goal   := 45.00 GB/s$(checks_comma) under the goal of 50 GB/s
FILL_EXPECT_other_period := the bench applied clk at 1 ns$(checks_comma) the grade's period is 0.833 ns
FILL_EXPECT_faster        := the bench applied clk at 0.832 ns$(checks_comma) the grade's period is 0.833 ns
FILL_EXPECT_two_ps_longer := the bench applied clk at 0.835 ns$(checks_comma) the grade's period is 0.833 ns

fill-bandwidth-bad:
	@rm -rf $(FILL_BUILD)/bad && mkdir -p $(FILL_BUILD)/bad
	@$(foreach case,$(FILL_BAD_CASES),$(call fill_bandwidth,$(word 1,$(FILL_BAD_$(case))),$(word 2,$(FILL_BAD_$(case))),$(FILL_BUILD)/bad/$(case).out) \
	  > $(FILL_BUILD)/bad/$(case).txt 2>&1; status=$$?; sed 's/^/expected: /' $(FILL_BUILD)/bad/$(case).txt; \
	  test $$status -ne 0 || { echo "fill-bandwidth-bad: case $(case) passed"; exit 1; }; \
	  grep -qF "$(FILL_EXPECT_$(case))" $(FILL_BUILD)/bad/$(case).txt \
	    || { echo "fill-bandwidth-bad: case $(case) does not report: $(FILL_EXPECT_$(case))"; exit 1; }; ) true
	@echo "fill-bandwidth-bad: failed as expected"

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# The checks that do not depend on the period run once: the four-state run,
# the scan shift, the SLVT share, and insertion and skew (with one grade's
# constraints). Every other check runs for each grade, and the bus plan and
# the budgets document take the figures of both.
CHECKS_ONCE := xcheck scan-shift slvt-share insertion-skew
CHECKS_GRADE_CHECKS := flat-timing worst-paths fill-bandwidth budgets

.PHONY: checks checks-bad $(call checks_graded,checks,$(CHECKS_ALL_GRADES))
checks: $(CHECKS_ONCE) flat-timing worst-paths fill-bandwidth bus-plan budgets
checks-bad: xcheck-bad scan-shift-bad slvt-share-bad flat-timing-bad bus-plan-bad budgets-bad insertion-skew-bad \
  fill-bandwidth-bad

# Every check of one grade that depends on the period
$(call checks_graded,checks,$(CHECKS_ALL_GRADES)): checks-%: $(addsuffix -%,$(CHECKS_GRADE_CHECKS))
-include checks/power.mk
