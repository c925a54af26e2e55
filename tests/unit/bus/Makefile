# Register bus testbenches: make run (Verilator), make run-four-state (the simulator)
# tb_bus holds the slave, the bridge and the reset unit, tb_engine_bus the whole engine.

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_bus
THREADS ?= 1

include $(ROOT)/tools/sim.mk

UNIT_RTL := $(addprefix $(ROOT)/rtl/,xcq_sync.sv xcq_clock_gate.sv xcq_sram_256x128.sv xcq_reset.sv xcq_ahb_regs.sv xcq_cdc_bridge.sv)
UNIT_MODELS := $(addprefix $(ROOT)/sim/models/,ICGx1_ASAP7_75t_L.v fakeram_256x128.v)
ENGINE_RTL := $(addprefix $(ROOT)/,$(shell sed -e 's@//.*@@' $(ROOT)/rtl/files.f))
ENGINE_MODELS := $(wildcard $(ROOT)/sim/models/*.v)

tb_bus_SOURCES := $(UNIT_RTL) $(UNIT_MODELS) $(CURDIR)/tb_bus.sv
tb_engine_bus_SOURCES := $(ENGINE_RTL) $(ENGINE_MODELS) $(CURDIR)/tb_engine_bus.sv
BENCHES := tb_bus tb_engine_bus

.PHONY: run run-four-state clean
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%/simulation

run: $(addprefix $(BUILD)/,$(addsuffix /verilator.log,$(BENCHES)))

run-four-state: $(addprefix $(BUILD)/,$(addsuffix /four_state.log,$(BENCHES)))

$(BUILD)/%/simulation: $$($$*_SOURCES) $(CURDIR)/ahb_master.svh
	@mkdir -p $(BUILD)/$*
	verilator --binary --timing -Wno-fatal --threads $(THREADS) -j 4 -I$(CURDIR) --top-module $* \
	  -Mdir $(BUILD)/$*/verilator -o ../simulation $($*_SOURCES) > $(BUILD)/$*/verilator_build.log 2>&1 \
	  || (tail -30 $(BUILD)/$*/verilator_build.log; exit 1)

$(BUILD)/%/verilator.log: $(BUILD)/%/simulation FORCE
	$< > $@ 2>&1; status=$$?; grep -h 'checks' $@; grep -q '^PASS' $@ && test $$status -eq 0

$(BUILD)/%/four_state.log: $$($$*_SOURCES) $(CURDIR)/ahb_master.svh FORCE
	@mkdir -p $(BUILD)/$*
	$(call sim_run,$*,-I$(CURDIR) $($*_SOURCES),$@); status=$$?; grep -h 'checks' $@; grep -q '^PASS' $@ && test $$status -eq 0

FORCE:

clean:
	rm -rf $(BUILD)
