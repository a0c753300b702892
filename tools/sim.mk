# ============================================================================
# sim.mk: simulator lines of the four-state testbench runs
# ============================================================================

SIM_FOUR_STATE ?= poppy
SIM_THREADS    ?= 1

# $(1) cache folder, $(2) top, $(3) sources and plusargs
sim_four_state = $(SIM_FOUR_STATE) sim --threads $(SIM_THREADS) --cache $(1) --top $(2) $(3)
