# Ingress, scatter and egress unit tests: make -f tests/unit/io/Makefile from the repository root
BUILD ?= build/unit/io
LANE_COUNTS ?= 2 3 4
SEED ?= 1
VERILATOR ?= verilator
VFLAGS = --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
RUN_FLAGS = +verilator+rand+reset+2 +verilator+seed+$(SEED)

GATE = rtl/xcq_clock_gate.sv sim/models/ICGx1_ASAP7_75t_L.v
SCATTER_RTL = rtl/xcq_scatter.sv rtl/xcq_fadd.sv rtl/xcq_regfile_128x64.sv sim/models/fakeregfile_128x64.v $(GATE)
TEST = tests/unit/io

unit-io: unit-ingress unit-scatter unit-egress

# Ingress
unit-ingress: $(BUILD)/ingress/tb
	$(BUILD)/ingress/tb $(RUN_FLAGS)

$(BUILD)/ingress/tb: $(TEST)/xcq_ingress_tb.sv rtl/xcq_ingress.sv $(GATE)
	mkdir -p $(BUILD)/ingress
	$(VERILATOR) $(VFLAGS) --top-module xcq_ingress_tb --Mdir $(BUILD)/ingress/obj -o ../tb $^ >$(BUILD)/ingress/verilate.log

# Scatter, at every lane count
unit-scatter: $(foreach lanes,$(LANE_COUNTS),scatter-$(lanes))

scatter-%: $(BUILD)/scatter_%/tb $(BUILD)/scatter_%/cases/cases.txt
	$(BUILD)/scatter_$*/tb +cases=$(BUILD)/scatter_$*/cases $(RUN_FLAGS)

$(BUILD)/scatter_%/tb: $(TEST)/xcq_scatter_tb.sv $(SCATTER_RTL)
	mkdir -p $(BUILD)/scatter_$*
	$(VERILATOR) $(VFLAGS) -GLANES=$* --top-module xcq_scatter_tb --Mdir $(BUILD)/scatter_$*/obj -o ../tb $^ \
	  >$(BUILD)/scatter_$*/verilate.log

$(BUILD)/scatter_%/cases/cases.txt: $(TEST)/make_scatter_cases.py model/fp32.py
	python3 $(TEST)/make_scatter_cases.py $* $(BUILD)/scatter_$*/cases

# Egress
unit-egress: $(BUILD)/egress/tb
	$(BUILD)/egress/tb $(RUN_FLAGS)

$(BUILD)/egress/tb: $(TEST)/xcq_egress_tb.sv rtl/xcq_egress.sv $(GATE)
	mkdir -p $(BUILD)/egress
	$(VERILATOR) $(VFLAGS) --top-module xcq_egress_tb --Mdir $(BUILD)/egress/obj -o ../tb $^ >$(BUILD)/egress/verilate.log

.PHONY: unit-io unit-ingress unit-scatter unit-egress
.SECONDARY:
