# Lint and elaboration of the whole top: make -f rtl/rtl.mk lint elab (from the repository root)

RTL_LIST ?= rtl/files.f
RTL_CHECK_BUILD ?= build/rtl_check
LANES ?= 3
MACRO_MODELS := $(wildcard sim/models/*.v)

include tools/sim.mk

.PHONY: lint elab

lint:
	@mkdir -p $(RTL_CHECK_BUILD)
	verilator --lint-only --top-module xcq_engine -GLANES=$(LANES) -f $(RTL_LIST) $(MACRO_MODELS) \
	  > $(RTL_CHECK_BUILD)/lint.log 2>&1 || (cat $(RTL_CHECK_BUILD)/lint.log; exit 1)
	@echo "lint: xcq_engine at LANES=$(LANES) clean"

elab:
	@mkdir -p $(RTL_CHECK_BUILD)
	$(call sim_elab,xcq_engine,-GLANES=$(LANES) -f $(RTL_LIST) $(MACRO_MODELS),$(RTL_CHECK_BUILD)/elab.log) \
	  || (cat $(RTL_CHECK_BUILD)/elab.log; exit 1)
	@echo "elaboration: xcq_engine at LANES=$(LANES) clean"
