# Simulation runs in Poppy, in four states.

SIMULATOR ?= poppy
SIM_THREADS ?= 8

# $(call simulate,TOP,FILES,OPTIONS): compile and run at once, with the
# configuration defines of the level's release
simulate = $(SIMULATOR) sim --top $(1) --seed 1 --threads $(SIM_THREADS) $(addprefix -D ,$(CHECK_DEFINES)) $(3) $(2)

# $(call simulate_netlist,TOP,FILES,CELL_MODELS,OPTIONS): a gate-level
# netlist from unknown, with the cells' specify blocks off
simulate_netlist = $(SIMULATOR) sim --top $(1) --seed 1 --threads $(SIM_THREADS) -nospecify \
  $(addprefix -v ,$(3)) $(4) $(2)
