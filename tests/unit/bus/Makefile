# Register bus testbench: make run (Verilator), make run-four-state (the simulator)

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_bus
THREADS ?= 1

include $(ROOT)/tools/sim.mk

RTL := $(addprefix $(ROOT)/rtl/,xcq_sync.sv xcq_clock_gate.sv xcq_sram_256x128.sv xcq_reset.sv xcq_ahb_regs.sv xcq_cdc_bridge.sv)
MODELS := $(addprefix $(ROOT)/sim/models/,ICGx1_ASAP7_75t_L.v fakeram_256x128.v)
SOURCES := $(RTL) $(MODELS) $(CURDIR)/tb_bus.sv

.PHONY: run run-four-state clean

run: $(BUILD)/verilator/tb_bus
	$< | tee $(BUILD)/verilator.log
	@grep -q '^PASS' $(BUILD)/verilator.log

$(BUILD)/verilator/tb_bus: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal --threads $(THREADS) -j 4 --top-module tb_bus \
	  -Mdir $(BUILD)/verilator -o tb_bus $(SOURCES) > $(BUILD)/verilator_build.log 2>&1 \
	  || (tail -30 $(BUILD)/verilator_build.log; exit 1)

run-four-state: $(SOURCES)
	@mkdir -p $(BUILD)
	$(call sim_run,tb_bus,$(SOURCES),$(BUILD)/four_state.log)
	@grep -q '^PASS' $(BUILD)/four_state.log

clean:
	rm -rf $(BUILD)
