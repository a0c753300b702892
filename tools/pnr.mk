# ============================================================================
# pnr.mk: place-and-route tool invocation
# ============================================================================

PNR_EXE     ?= laypnr
PNR_OPTIONS  = -threads $$FLOW_THREADS -no_splash -exit

# $(1) stage script, $(2) log file
pnr_run = $(PNR_EXE) $(PNR_OPTIONS) $(1) > $(2) 2>&1
