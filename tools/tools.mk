# Tools behind the make targets, and how they are called

# Synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck)
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# Libraries of synthesis at SS, LVT first for the units, the memories last
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

comma := ,
space := $(subst ,, )

# $(call run_synth,LOG): the synthesis script, driven by the SYNTH_* variables that the Makefile exports
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call run_pnr,SCRIPT,LOG): one layout stage, a Tcl file of OpenROAD commands
run_pnr = $(PNR) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Procedures of the layout stages that use the layout tool's own commands (layout_*)
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Warnings of the layout tool where a constraint matches nothing
PNR_UNMATCHED := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471
