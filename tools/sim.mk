# Simulator calls for the RTL checks and the unit testbenches

ifndef SIM
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# $(call sim_run,TOP,FILES,LOG): compile and run in four states
sim_run = $(SIM) sim --top $(1) --timescale 1ps/1ps --seed 1 $(2) > $(3) 2>&1

# $(call sim_elab,TOP,FILES,LOG): compile and elaborate only
sim_elab = $(SIM) sim --lint-only --top $(1) --timescale 1ps/1ps $(2) > $(3) 2>&1
