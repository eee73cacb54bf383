# NETLIST SIMULATION
# netlist_sim runs a bench on a gate-level netlist with Poppy in four states,
# from X, with the cell models' specify blocks off. Arguments: the file list,
# the bench's top, a cache folder and the plusargs.
NETLIST_SIM_THREADS ?= 3

netlist_sim = poppy sim -f $(1) --top $(2) --seed 1 --threads $(NETLIST_SIM_THREADS) \
  --build-threads $(NETLIST_SIM_THREADS) --cache $(3) --timescale 1ns/1ps -nospecify $(4)
