# ============================================================================
# pnr.mk: place-and-route tool invocation
# ============================================================================

PNR_EXE     ?= laypnr
PNR_OPTIONS  = -threads $$FLOW_THREADS -no_splash -exit
# Settings of the tool's own, read by every stage after its database
PNR_SETTINGS := tools/pnr_settings.tcl

# $(1) stage script, $(2) log file
pnr_run = env FLOW_TOOL_SETTINGS=$(PNR_SETTINGS) $(PNR_EXE) $(PNR_OPTIONS) $(1) > $(2) 2>&1
