# Unit tests of the floating-point units, run alone (make -C tests/unit unit-fp) or included by the top Makefile

UNIT_FP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
UNIT_FP_ROOT := $(abspath $(UNIT_FP_DIR)/../..)
UNIT_FP_BUILD ?= $(UNIT_FP_ROOT)/build/unit-fp
UNIT_FP_CASES := $(UNIT_FP_ROOT)/tests/cases
UNIT_FP_MODULES := fma fadd

VERILATOR ?= verilator
PYTHON ?= python3
UNIT_FP_THREADS ?= 4

ifndef sim_run
-include $(UNIT_FP_ROOT)/tools/sim.mk
endif

.PHONY: unit-fp unit-fp-lint unit-fp-vectors $(UNIT_FP_MODULES:%=unit-fp-%) $(UNIT_FP_MODULES:%=unit-fp-four-state-%)

unit-fp: unit-fp-lint $(UNIT_FP_MODULES:%=unit-fp-%) $(UNIT_FP_MODULES:%=unit-fp-four-state-%)

unit-fp-lint:
	$(foreach module,$(UNIT_FP_MODULES),$(VERILATOR) --lint-only -Wall $(UNIT_FP_ROOT)/rtl/xcq_$(module).sv &&) true

# Every vector of each file, back to back with bubbles and resets, in Verilator
$(UNIT_FP_BUILD)/%/tb: $(UNIT_FP_ROOT)/rtl/xcq_%.sv $(UNIT_FP_ROOT)/tests/unit/tb_xcq_%.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O2 -j $(UNIT_FP_THREADS) --Mdir $(@D)/obj \
	  --top-module tb_xcq_$* -o ../tb $^ > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

$(UNIT_FP_MODULES:%=unit-fp-%): unit-fp-%: $(UNIT_FP_BUILD)/%/tb
	$< +vectors=$(UNIT_FP_CASES)/fp32_$*.hex > $(UNIT_FP_BUILD)/$*/run.log 2>&1 || (tail -20 $(UNIT_FP_BUILD)/$*/run.log; false)
	@grep "PASS" $(UNIT_FP_BUILD)/$*/run.log

# The same vectors in the four-state simulator
$(UNIT_FP_MODULES:%=unit-fp-four-state-%): unit-fp-four-state-%:
	@test -n "$(sim_run)" || (echo "unit-fp: no simulator call, tools/sim.mk defines sim_run"; false)
	@mkdir -p $(UNIT_FP_BUILD)/$*
	$(call sim_run,tb_xcq_$*,$(UNIT_FP_ROOT)/rtl/xcq_$*.sv $(UNIT_FP_ROOT)/tests/unit/tb_xcq_$*.sv +vectors=$(UNIT_FP_CASES)/fp32_$*.hex,$(UNIT_FP_BUILD)/$*/four_state.log) \
	  || (tail -20 $(UNIT_FP_BUILD)/$*/four_state.log; false)
	@grep "PASS" $(UNIT_FP_BUILD)/$*/four_state.log

# Vectors are committed, so this runs only when the model or the generator changes
unit-fp-vectors:
	$(PYTHON) $(UNIT_FP_ROOT)/tests/unit/gen_fp32_vectors.py --out $(UNIT_FP_CASES)
