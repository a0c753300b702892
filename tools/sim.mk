# ============================================================================
# sim.mk: simulator lines of the four-state and netlist runs
# ============================================================================

SIM_FOUR_STATE ?= poppy
SIM_THREADS    ?= 1

# $(1) cache folder, $(2) top, $(3) sources and plusargs
sim_four_state = $(SIM_FOUR_STATE) sim --threads $(SIM_THREADS) --cache $(1) --top $(2) $(3)

# Netlist runs
SIM_NETLIST_THREADS ?= 2

# Timing is off, and every flop of the kit's models starts at a random value
# of the seed. Unknown start values of registers without reset would spread
# through the gates where the RTL takes one branch of a choice.
# $(1) file list, $(2) top, $(3) seed, $(4) log
sim_netlist = $(SIM_FOUR_STATE) sim --threads $(SIM_NETLIST_THREADS) -nospecify -initreg random:$(3) \
  -f $(1) --top $(2) > $(4) 2>&1
