# ============================================================================
# checks.mk: simulator and layout tool lines of the own checks
# ============================================================================

CHECKS_SIMULATOR ?= poppy
CHECKS_PNR       ?= laypnr
CHECKS_THREADS   ?= 2

# $(1) file list, $(2) top module, $(3) log
checks_simulate_rtl     = $(CHECKS_SIMULATOR) sim --threads $(CHECKS_THREADS) -f $(1) --top $(2) > $(3) 2>&1
# Netlists start from X with the kit's cell models, and their timing is off.
# $(4) plusargs
checks_simulate_netlist = $(CHECKS_SIMULATOR) sim --threads $(CHECKS_THREADS) -nospecify -f $(1) --top $(2) $(4) \
  > $(3) 2>&1

# $(1) Tcl script, $(2) log
checks_pnr_run = $(CHECKS_PNR) -threads $(CHECKS_THREADS) -no_splash -exit $(1) > $(2) 2>&1
