# Tools behind the make targets, and how they are called

# Synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck)
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# $(call run_synth,LOG): the synthesis script, driven by the SYNTH_* variables that the Makefile exports
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call run_pnr,SCRIPT,LOG): one layout stage, a Tcl file of OpenROAD commands
run_pnr = $(PNR) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Warnings of the layout tool where a constraint matches nothing
PNR_UNMATCHED := STA-0349|STA-0350|STA-0351|STA-0352|STA-0366|STA-0471

# $(call run_equiv,JOB,LOG): an equivalence job file
run_equiv = $(EQUIV) --config $(1) > $(2) 2>&1
