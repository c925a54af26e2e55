# Core unit test: make -f tests/unit/core/Makefile [LANES=3] from the repository root
BUILD ?= build/unit/core
LANES ?= 3
KERNEL_LATENCY ?= 133
CASES = full small mixed empty markers
BENCH = $(BUILD)/lanes$(LANES)/core_tb
RUN = $(BENCH) +kernel_latency=$(KERNEL_LATENCY)

RTL = rtl/xcq_sequencer.sv rtl/xcq_slot_planner.sv rtl/xcq_item_walk.sv rtl/xcq_basis_window.sv \
      rtl/xcq_density_stream.sv rtl/xcq_chain_file.sv rtl/xcq_lane.sv rtl/xcq_fma.sv rtl/xcq_clock_gate.sv \
      rtl/xcq_sram_256x64.sv rtl/xcq_sram_256x256.sv
MODELS = sim/models/ICGx1_ASAP7_75t_L.v sim/models/fakeram_256x64.v sim/models/fakeram7_256x256.v

# Every case, then the mixed, empty and markers cases under random delays and stalls
unit-core: $(BENCH) $(BUILD)/cases/full/sizes.hex
	@for c in $(CASES); do $(RUN) +case=$(BUILD)/cases/$$c > $(BUILD)/lanes$(LANES)/$$c.log; \
	  grep -E '^(RATE|LOST|PASS|FAIL)|Error' $(BUILD)/lanes$(LANES)/$$c.log; \
	  grep -q '^PASS' $(BUILD)/lanes$(LANES)/$$c.log || exit 1; done
	@for s in 1 2 3; do for c in mixed empty markers; do \
	  $(RUN) +case=$(BUILD)/cases/$$c +stress=1 +seed=$$s > $(BUILD)/lanes$(LANES)/$$c.stress$$s.log; \
	  grep -E '^(PASS|FAIL)|Error' $(BUILD)/lanes$(LANES)/$$c.stress$$s.log; \
	  grep -q '^PASS' $(BUILD)/lanes$(LANES)/$$c.stress$$s.log || exit 1; done; done

unit-core-all:
	@for l in 2 3 4; do $(MAKE) -f tests/unit/core/Makefile LANES=$$l BUILD=$(BUILD) || exit 1; done

$(BENCH): tests/unit/core/xcq_core_tb.sv $(RTL) $(MODELS)
	mkdir -p $(dir $@)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -GLANES=$(LANES) \
	  --top-module xcq_core_tb --Mdir $(dir $@)obj -o ../core_tb \
	  tests/unit/core/xcq_core_tb.sv $(RTL) $(MODELS) > $(dir $@)verilate.log 2>&1

$(BUILD)/cases/full/sizes.hex: tests/unit/core/make_core_cases.py model/core.py model/fp32.py
	python3 tests/unit/core/make_core_cases.py $(BUILD)/cases

.PHONY: unit-core unit-core-all
