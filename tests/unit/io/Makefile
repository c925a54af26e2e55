# Ingress, scatter and egress unit tests: make -f tests/unit/io/Makefile from the repository root
BUILD ?= build/unit/io
LANE_COUNTS ?= 2 3 4
SPACE_LATENCY ?= 4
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
SCATTER = $(BUILD)/scatter_latency$(SPACE_LATENCY)

unit-scatter: $(foreach lanes,$(LANE_COUNTS),scatter-$(lanes))

scatter-%: $(SCATTER)_%/tb $(BUILD)/scatter_cases_%/cases.txt
	$(SCATTER)_$*/tb +cases=$(BUILD)/scatter_cases_$* $(RUN_FLAGS)

$(SCATTER)_%/tb: $(TEST)/xcq_scatter_tb.sv $(SCATTER_RTL)
	mkdir -p $(SCATTER)_$*
	$(VERILATOR) $(VFLAGS) -GLANES=$* -GSPACE_LATENCY=$(SPACE_LATENCY) --top-module xcq_scatter_tb \
	  --Mdir $(SCATTER)_$*/obj -o ../tb $^ >$(SCATTER)_$*/verilate.log

$(BUILD)/scatter_cases_%/cases.txt: $(TEST)/make_scatter_cases.py model/fp32.py
	python3 $(TEST)/make_scatter_cases.py $* $(BUILD)/scatter_cases_$*

# Egress
unit-egress: $(BUILD)/egress/tb
	$(BUILD)/egress/tb $(RUN_FLAGS)

$(BUILD)/egress/tb: $(TEST)/xcq_egress_tb.sv rtl/xcq_egress.sv $(GATE)
	mkdir -p $(BUILD)/egress
	$(VERILATOR) $(VFLAGS) --top-module xcq_egress_tb --Mdir $(BUILD)/egress/obj -o ../tb $^ >$(BUILD)/egress/verilate.log

.PHONY: unit-io unit-ingress unit-scatter unit-egress
.SECONDARY:
