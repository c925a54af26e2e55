# Simulator calls for the RTL checks and the unit testbenches

ifndef SIM
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# $(call sim_run,TOP,FILES,LOG): compile and run in four states
sim_run = $(SIM) sim --top $(1) --timescale 1ps/1ps --seed 1 $(2) > $(3) 2>&1

# $(call sim_elab,TOP,FILES,LOG): compile and elaborate only
sim_elab = $(SIM) sim --lint-only --top $(1) --timescale 1ps/1ps $(2) > $(3) 2>&1

# $(call sim_netlist_run,TOP,FILES,CELL_LIBRARIES,LOG): a gate-level netlist in four states, with the cells' timing
# paths and checks off. A module of a cell library is taken only where no other file defines it.
SIM_THREADS ?= 4
sim_netlist_run = $(SIM) sim --top $(1) --timescale 1ps/1ps --seed 1 --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) -nospecify $(2) $(addprefix -v ,$(3)) > $(4) 2>&1
