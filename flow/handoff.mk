# ============================================================================
# handoff.mk: hand-off views of every level, checked and listed
# ============================================================================

ifndef pnr_run
include tools/pnr.mk
endif

HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_WORK       := $(BUILD)/handoff_work
HANDOFF_LEVELS     := pwe_slice pwe_prefetch pwe_top
HANDOFF_PARTITIONS := pwe_slice pwe_prefetch
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := ss tt ff
HANDOFF_THREADS    ?= 4
HANDOFF_SIGNOFF    ?= $(BUILD)/signoff

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Every view comes from the layouts and sign-off runs of this build, and the
# manifest gives the release that they make.
HANDOFF_RELEASE ?= 2.1.2

# $(1) level or engine, $(2) item
handoff_release = $(HANDOFF_RELEASE)

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# Both grades share one set of layouts, so only the constraints and the SDC
# written from them come once for each grade. Every other view serves both.
HANDOFF_GRADES := 1000 1200

# $(1) grade: suffix of its sign-off levels, constraints and SDC views
handoff_suffix    = $(if $(filter 1200,$(1)),_1200)
# $(1) level, $(2) grade
handoff_level_sdc = constraints/$(1)$(call handoff_suffix,$(2)).sdc
# $(1) grade, $(2) mode: period of clk in ps
handoff_period    = $(if $(filter shift,$(2)),10000,$(if $(filter 1200,$(1)),833,1000))

# $(1) level
handoff_layout  = $(BUILD)/$(1)
handoff_chains  = $(BUILD)/$(1)/scan_chains.tsv
handoff_top_gds = $(BUILD)/pwe_top/final.gds
HANDOFF_DOCS    = doc/budgets.rst doc/bus_plan.rst

# Release, grade and source of every view copied or written from a level's
# constraints, read into the manifest
HANDOFF_SOURCES = $(HANDOFF_DIR)/checks/sources.txt

# $(1) view in the hand-off, $(2) release, $(3) grade, $(4) source
handoff_copy = cp -p $(4) $(HANDOFF_DIR)/$(1) && \
  printf '%s\t%s\t%s\t%s\n' $(1) $(2) $(3) $(4) >> $(HANDOFF_SOURCES)

# Parasitics are sign-off's, taken from the 1200 MHz runs for both grades
# because both grades' runs extract the same layouts. A trial hand-off before
# a level's sign-off run may take the layout's own extraction instead
# (HANDOFF_PARASITICS_LEVEL=layout).
HANDOFF_PARASITICS       ?= signoff
HANDOFF_PARASITICS_GRADE := 1200
handoff_parasitics = $(or $(HANDOFF_PARASITICS_$(1)),$(HANDOFF_PARASITICS))
handoff_run        = $(HANDOFF_SIGNOFF)/$(1)$(call handoff_suffix,$(HANDOFF_PARASITICS_GRADE))

handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# $(1) level; a partition's GDS is read by the check of the top's
handoff_inputs = $(addprefix $(call handoff_layout,$(1))/,final.v final.def $(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
    $(if $(filter $(1),$(HANDOFF_PARTITIONS)),final.gds,power_sources.toml)) \
  $(call handoff_chains,$(1)) $(if $(filter $(1),$(HANDOFF_PARTITIONS)),,$(handoff_top_gds))

# Every level's abstract and chain table; the top also its GDS and bumps
handoff_views = $(1)/$(1).v $(1)/$(1)_scan_chains.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(1)/$(1)$(call handoff_suffix,$(grade))_$(mode)_$(corner).sdc))) \
  $(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib) \
  $(if $(filter $(1),$(HANDOFF_PARTITIONS)),,$(1)/$(1).gds $(1)/$(1)_power_sources.toml)

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) \
  $(addprefix doc/,$(notdir $(HANDOFF_DOCS))) checks/gds.txt checks/sdc.txt checks/slack.txt \
  checks/parasitics.txt checks/sources.txt

.PHONY: handoff-views
handoff-views:
	@missing=0; for input in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level))) $(HANDOFF_DOCS); do \
	  test -s $$input || { echo "handoff: $$input is missing or empty"; missing=1; }; \
	done; exit $$missing
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) doc checks) $(HANDOFF_WORK)
	@printf 'view\trelease\tgrade\tsource\n' > $(HANDOFF_SOURCES)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach view,.v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib), \
	  $(call handoff_copy,$(level)/$(level)$(view),$(call handoff_release,$(level),layout),both, \
	    $(call handoff_layout,$(level))/$(if $(filter .v,$(view)),final.v,$(level)$(view))) && ) \
	  $(call handoff_copy,$(level)/$(level)_scan_chains.tsv,$(call handoff_release,$(level),chains),both, \
	    $(call handoff_chains,$(level))) && ) true
	@$(call handoff_copy,pwe_top/pwe_top.gds,$(call handoff_release,pwe_top,gds),both,$(handoff_top_gds))
	@$(call handoff_copy,pwe_top/pwe_top_power_sources.toml,$(call handoff_release,pwe_top,layout),both, \
	  $(call handoff_layout,pwe_top)/power_sources.toml)
	@$(foreach doc,$(HANDOFF_DOCS),$(call handoff_copy,doc/$(notdir $(doc)),$(call handoff_release,engine,docs),both,$(doc)) && ) true
	@echo "handoff: release $(HANDOFF_RELEASE), netlists, abstracts, timing views, top GDS and documents for both grades copied to $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's extraction of a level counts only when it is no older than the
# level's DEF.
# $(1) level, $(2) corner
handoff_spef_signoff = spef=$(call handoff_run,$(1))/parasitics/$(call handoff_upper,$(2)).spef; \
  release=$(call handoff_release,$(1),run); \
  test -s $$spef || { echo "handoff: $(1) has no sign-off parasitics at $(call handoff_upper,$(2)) ($$spef);" \
    "run sign-off on this layout first"; exit 1; }; \
  test ! $$spef -ot $(call handoff_layout,$(1))/final.def || { echo "handoff: $$spef is older than" \
    "$(call handoff_layout,$(1))/final.def, so it is not of this layout; run sign-off again"; exit 1; }; \
  kind=sign-off

handoff_spef_layout = spef=$(call handoff_layout,$(1))/final.spef; \
  release=$(call handoff_release,$(1),layout); \
  test -s $$spef || { echo "handoff: $(1) has no layout extraction $$spef"; exit 1; }; \
  kind="layout (not signed off)"

.PHONY: handoff-spef
handoff-spef: handoff-views
	@$(foreach level,$(HANDOFF_LEVELS),$(if $(filter-out signoff layout,$(call handoff_parasitics,$(level))), \
	  echo "handoff: HANDOFF_PARASITICS of $(level) must be signoff or layout"; exit 1;))
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_spef_$(call handoff_parasitics,$(level)),$(level),$(corner)) && \
	  $(call handoff_copy,$(level)/$(level)_$(corner).spef,$$release,both,$$spef) && \
	  echo "$(level)  $(call handoff_upper,$(corner))  $$kind  $$spef  $$(date -r $$spef '+%F %T')  $$(sha256sum < $$spef | cut -c1-12)" \
	    >> $(HANDOFF_DIR)/checks/parasitics.txt && )) true
	@sed 's/^/handoff: parasitics /' $(HANDOFF_DIR)/checks/parasitics.txt | cut -c1-150

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode's constraints are read at each corner with the hand-off netlist
# and parasitics, and written as SDC. The budgets of a mode count from the
# register nearest the mean clock arrival of the corner's session, which can
# differ between corners, so each corner has a file of its own.
# $(1) level, $(2) corner
handoff_lefs = $(KIT_LEFS) $(foreach macro,$(FLOW_MACROS_$(1)),$(KIT_LEF_DIR)/$(macro).lef) \
  $(foreach block,$(FLOW_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)
handoff_libs = $(call kit_libs,$(call handoff_upper,$(2))) \
  $(foreach macro,$(FLOW_MACROS_$(1)),$(KIT_LIB_DIR)/$(macro).lib) \
  $(foreach block,$(FLOW_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)

# $(1) level, $(2) grade, $(3) mode, $(4) corner, $(5) constraints, $(6) session name,
# $(7) SDC to write, $(8) hand-off folder if not the built one
handoff_session = export FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=$(1) HANDOFF_GRADE=$(2) \
    HANDOFF_CORNER=$(call handoff_upper,$(4)) \
    HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(4))" \
    HANDOFF_NETLIST=$(or $(8),$(HANDOFF_DIR))/$(1)/$(1).v HANDOFF_SPEF=$(or $(8),$(HANDOFF_DIR))/$(1)/$(1)_$(4).spef \
    HANDOFF_SDC=$(5) SIGNOFF_MODE=$(3) HANDOFF_RESULT=$(HANDOFF_WORK)/$(6).txt $(if $(7),HANDOFF_WRITE=$(7)) && \
  $(call pnr_run,$(FLOW_DIR)/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(6).log) \
  || { tail -20 $(HANDOFF_WORK)/$(6).log; echo "handoff: session $(6) failed"; exit 1; }

# $(1) SDC, $(2) hand-off folder, $(3) grade, $(4) mode
handoff_sdc_check = $(PYTHON) $(FLOW_DIR)/handoff.py sdc --sdc $(1) --folder $(2) \
  --clock clk=$(call handoff_period,$(3),$(4))

# The writer's own header names the libraries it read, which lie outside the
# hand-off, so it gives way to a banner.
# $(1) level, $(2) grade, $(3) mode, $(4) corner, $(5) view name
handoff_banner = { printf '%s\n' \
  "\# ============================================================================" \
  "\# $(5).sdc: $(1) constraints, $(2) MHz grade, $(3) mode at $(call handoff_upper,$(4)), generated" \
  "\# ============================================================================" \
  "\# Generated by make handoff from the level's $(2) MHz constraints; do not edit." \
  "\# Times in ps and loads in fF, as in the kit's Liberty. Port delays count" \
  "\# from the register pin nearest the mean clock arrival, which was:"; \
  sed -n 's/^arrival_ps *\([^ ]*\) \(.*\)/\#   \1 \2 ps/p' $(HANDOFF_WORK)/$(5)_original.txt; \
  grep -v '^\# \(generated-by\|libraries\):' $(HANDOFF_WORK)/$(5)_raw.sdc; } > $(HANDOFF_DIR)/$(1)/$(5).sdc

# $(1) level, $(2) grade, $(3) mode, $(4) corner, $(5) view name
define handoff_constraints
.PHONY: handoff-sdc-$(1)$(call handoff_suffix,$(2))-$(3)-$(4)
handoff-sdc-$(1)$(call handoff_suffix,$(2))-$(3)-$(4): handoff-spef
	@echo "handoff: $(1) constraints, $(2) MHz grade, $(3) mode at $(call handoff_upper,$(4))"
	@$$(call handoff_session,$(1),$(2),$(3),$(4),$(call handoff_level_sdc,$(1),$(2)),$(5)_original,$(HANDOFF_WORK)/$(5)_raw.sdc)
	@$$(call handoff_banner,$(1),$(2),$(3),$(4),$(5))
	@printf '%s\t%s\t%s\t%s\n' $(1)/$(5).sdc $$(call handoff_release,$(1),layout) $(2) $(call handoff_level_sdc,$(1),$(2)) \
	  >> $(HANDOFF_SOURCES)
	@$$(call handoff_sdc_check,$(HANDOFF_DIR)/$(1)/$(5).sdc,$(HANDOFF_DIR),$(2),$(3)) --report $(HANDOFF_DIR)/checks/sdc.txt
	@$$(call handoff_session,$(1),$(2),$(3),$(4),$(HANDOFF_DIR)/$(1)/$(5).sdc,$(5)_written)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(level),$(grade),$(mode),$(corner),$(strip \
    $(level)$(call handoff_suffix,$(grade))_$(mode)_$(corner))))))))

HANDOFF_SDC_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)$(call handoff_suffix,$(grade))_$(mode)_$(corner)))))

handoff_sessions = $(foreach view,$(HANDOFF_SDC_VIEWS), \
  $(foreach kind,txt log,$(foreach role,original written,$(HANDOFF_WORK)/$(view)_$(role).$(kind))))

.PHONY: handoff-sdc
handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(level)$(call handoff_suffix,$(grade))-$(mode)-$(corner)))))
	@$(PYTHON) $(FLOW_DIR)/handoff.py slack --sessions $(handoff_sessions) --report $(HANDOFF_DIR)/checks/slack.txt

# ----------------------------------------------------------------------------
# Assembled GDS
# ----------------------------------------------------------------------------

# The top's stream against each partition's own, cell by cell
# $(1) hand-off folder, $(2) report
handoff_gds_check = $(PYTHON) $(FLOW_DIR)/handoff.py gds --top $(1)/pwe_top/pwe_top.gds \
  --def $(call handoff_layout,pwe_top)/final.def \
  --partition $(foreach level,$(HANDOFF_PARTITIONS),$(level)=$(call handoff_layout,$(level))/final.gds) --report $(2)

.PHONY: handoff-gds
handoff-gds: handoff-views
	@$(call handoff_gds_check,$(HANDOFF_DIR),$(HANDOFF_DIR)/checks/gds.txt)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The manifest's header says where the parasitics of each level came from.
handoff_parasitics_levels = $(strip $(foreach level,$(HANDOFF_LEVELS),$(if $(filter $(1),$(call handoff_parasitics,$(level))),$(level))))
HANDOFF_NOTES = --note "Parasitics serve both grades, whose sign-off runs extract the same layouts." \
  $(if $(call handoff_parasitics_levels,signoff),--note "Parasitics of $(call handoff_parasitics_levels,signoff): sign-off's \
    extraction in the $(HANDOFF_PARASITICS_GRADE) MHz runs ($(HANDOFF_SIGNOFF)/LEVEL$(call handoff_suffix,$(HANDOFF_PARASITICS_GRADE))/parasitics).") \
  $(if $(call handoff_parasitics_levels,layout),--note "Parasitics of $(call handoff_parasitics_levels,layout): the layout's \
    own extraction (final.spef) and not signed off.")

.PHONY: handoff
handoff: handoff-views handoff-spef handoff-sdc handoff-gds
	@$(PYTHON) $(FLOW_DIR)/handoff.py views --folder $(HANDOFF_DIR) --expect $(HANDOFF_VIEWS) \
	  --sources $(HANDOFF_SOURCES) --release $(HANDOFF_RELEASE) --grades $(HANDOFF_GRADES) $(HANDOFF_NOTES)

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# A copy of the hand-off, linked file by file, from which one view is taken,
# whose sources give one view an unknown grade, whose top GDS lacks a cell
# that only the prefetcher uses, whose 1000 MHz slice SDC at TT is the 1200 MHz
# one, whose 1200 MHz slice SDC at SS has a changed uncertainty and whose slice
# SPEF is the prefetcher's, and constraints that do not stand alone. Each
# check must fail, and for the fault planted.
# The cells that only the prefetcher uses change with each build, so the
# case's cell is dropped while it is one of them, else the first by name.
HANDOFF_BAD_CASE := tests/cases/handoff
HANDOFF_BAD_DIR  := $(BUILD)/handoff_cases
include $(HANDOFF_BAD_CASE)/faults.mk

# Files of the copy are links into the hand-off, so a planted fault replaces
# its file and never writes through it.
.PHONY: handoff-bad
handoff-bad:
	@test -s $(HANDOFF_DIR)/MANIFEST || { echo "handoff-bad: no hand-off in $(HANDOFF_DIR); run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR) && cp -al $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)/handoff

	@rm -f $(HANDOFF_BAD_DIR)/handoff/$(HANDOFF_BAD_VIEW) $(HANDOFF_BAD_DIR)/handoff/checks/sources.txt
	@awk -F '\t' -v OFS='\t' '$$1 == "$(HANDOFF_BAD_GRADE_VIEW)" { $$3 = "$(HANDOFF_BAD_GRADE)" } { print }' \
	  $(HANDOFF_SOURCES) > $(HANDOFF_BAD_DIR)/handoff/checks/sources.txt
	@if $(PYTHON) $(FLOW_DIR)/handoff.py views --folder $(HANDOFF_BAD_DIR)/handoff --expect $(HANDOFF_VIEWS) \
	    --sources $(HANDOFF_BAD_DIR)/handoff/checks/sources.txt --release $(HANDOFF_RELEASE) --grades $(HANDOFF_GRADES) \
	    > $(HANDOFF_BAD_DIR)/views.txt 2>&1; then echo "handoff-bad: a hand-off without a view passed"; exit 1; fi
	@sed 's/^/expected: /' $(HANDOFF_BAD_DIR)/views.txt
	@grep -qxF "FAIL $(HANDOFF_BAD_VIEW): missing" $(HANDOFF_BAD_DIR)/views.txt || \
	  { echo "handoff-bad: the removed view was not named"; exit 1; }
	@grep -q "^FAIL $(HANDOFF_BAD_GRADE_VIEW): grade '$(HANDOFF_BAD_GRADE)' is none of" $(HANDOFF_BAD_DIR)/views.txt || \
	  { echo "handoff-bad: the view of an unknown grade was not named"; exit 1; }

	@rm -f $(HANDOFF_BAD_DIR)/handoff/pwe_top/pwe_top.gds
	@cell=$$($(PYTHON) $(FLOW_DIR)/handoff.py only-cell --gds $(HANDOFF_DIR)/pwe_top/pwe_top.gds \
	    --partition pwe_prefetch --prefer $(HANDOFF_BAD_CELL)) || exit 1; \
	  echo "handoff-bad: $$cell dropped from the top GDS"; \
	  $(PYTHON) $(FLOW_DIR)/handoff.py drop-cell --gds $(HANDOFF_DIR)/pwe_top/pwe_top.gds --cell $$cell \
	    --out $(HANDOFF_BAD_DIR)/handoff/pwe_top/pwe_top.gds || exit 1; \
	  if $(call handoff_gds_check,$(HANDOFF_BAD_DIR)/handoff,$(HANDOFF_BAD_DIR)/gds.txt) > $(HANDOFF_BAD_DIR)/gds_run.txt 2>&1; \
	  then echo "handoff-bad: a top GDS without a cell of the prefetcher passed"; exit 1; fi; \
	  sed 's/^/expected: /' $(HANDOFF_BAD_DIR)/gds_run.txt; \
	  grep -qxF "FAIL pwe_prefetch: cell $$cell of the partition is missing from the top" $(HANDOFF_BAD_DIR)/gds.txt || \
	    { echo "handoff-bad: the missing cell was not named"; exit 1; }

	@rm -f $(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_func_tt.sdc
	@cp -p $(HANDOFF_DIR)/pwe_slice/pwe_slice_1200_func_tt.sdc $(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_func_tt.sdc
	@if $(call handoff_sdc_check,$(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_func_tt.sdc,$(HANDOFF_BAD_DIR)/handoff,1000,func) \
	    > $(HANDOFF_BAD_DIR)/grade.txt 2>&1; then echo "handoff-bad: a 1200 MHz SDC passed as the 1000 MHz one"; exit 1; fi
	@sed 's/^/expected: /' $(HANDOFF_BAD_DIR)/grade.txt
	@grep -qxF "FAIL pwe_slice_func_tt.sdc: clock clk has a period of 833.0000 ps, the grade's is 1000 ps" \
	    $(HANDOFF_BAD_DIR)/grade.txt || { echo "handoff-bad: the SDC of the other grade was not found"; exit 1; }

	@rm -f $(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_1200_func_ss.sdc $(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_tt.spef
	@sed '$(HANDOFF_BAD_SDC_EDIT)' $(HANDOFF_DIR)/pwe_slice/pwe_slice_1200_func_ss.sdc \
	  > $(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_1200_func_ss.sdc
	@ln $(HANDOFF_DIR)/$(HANDOFF_BAD_SPEF) $(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_tt.spef
	@$(call handoff_session,pwe_slice,1200,func,ss,$(HANDOFF_BAD_DIR)/handoff/pwe_slice/pwe_slice_1200_func_ss.sdc,pwe_slice_1200_func_ss_bad_sdc,,$(HANDOFF_BAD_DIR)/handoff)
	@$(call handoff_session,pwe_slice,1000,func,tt,$(HANDOFF_DIR)/pwe_slice/pwe_slice_func_tt.sdc,pwe_slice_func_tt_bad_spef,,$(HANDOFF_BAD_DIR)/handoff)
	@if $(PYTHON) $(FLOW_DIR)/handoff.py slack --report $(HANDOFF_BAD_DIR)/slack.txt --sessions \
	    $(foreach role,original.txt bad_sdc.txt original.log bad_sdc.log,$(HANDOFF_WORK)/pwe_slice_1200_func_ss_$(role)) \
	    $(foreach role,original.txt bad_spef.txt original.log bad_spef.log,$(HANDOFF_WORK)/pwe_slice_func_tt_$(role)) \
	    > $(HANDOFF_BAD_DIR)/slack_run.txt 2>&1; then echo "handoff-bad: a changed SDC and a foreign SPEF passed"; exit 1; fi
	@sed 's/^/expected: /' $(HANDOFF_BAD_DIR)/slack_run.txt | cut -c1-160
	@grep -q "^FAIL pwe_slice 1200 MHz func SS: setup" $(HANDOFF_BAD_DIR)/slack_run.txt && \
	  grep -q "^FAIL pwe_slice 1000 MHz func TT: loaded nets without parasitics" $(HANDOFF_BAD_DIR)/slack_run.txt && \
	  grep -q "^FAIL .*pwe_slice_func_tt_bad_spef.log: .* errors or unmatched objects" $(HANDOFF_BAD_DIR)/slack_run.txt || \
	  { echo "handoff-bad: the changed SDC or the foreign SPEF was not found"; exit 1; }

	@if $(PYTHON) $(FLOW_DIR)/handoff.py sdc --sdc $(HANDOFF_BAD_CASE)/pwe_slice_func.sdc --folder $(HANDOFF_DIR) \
	    > $(HANDOFF_BAD_DIR)/sdc.txt 2>&1; then echo "handoff-bad: constraints that do not stand alone passed"; exit 1; fi
	@sed 's/^/expected: /' $(HANDOFF_BAD_DIR)/sdc.txt
	@for fault in "sources a file" "is not an SDC command" "names a file outside the hand-off" \
	              "reads the environment" "holds a variable or a command" "is not a number"; do \
	  grep -q "^FAIL .*$$fault" $(HANDOFF_BAD_DIR)/sdc.txt || { echo "handoff-bad: no fault for '$$fault'"; exit 1; }; \
	done
	@echo "handoff-bad: failed as expected"
