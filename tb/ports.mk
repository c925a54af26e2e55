# Port timing testbench: make -f tb/ports.mk bench-ports runs its tests in the open simulator.
# PORTS_RTL_ROOT builds it against a copy of the sources in another folder.

PORTS_TOP := xcq_ports_tb
PORTS_FILES := tb/xcq_ports_tb.sv
PORTS_RTL_ROOT ?= .
PORTS_RTL_LIST = $(PORTS_RTL_ROOT)/rtl/files.f
PORTS_RTL = $(addprefix $(PORTS_RTL_ROOT)/,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(PORTS_RTL_LIST) 2>/dev/null))
PORTS_MODELS ?= $(sort $(wildcard sim/models/*.v))
PORTS_CASE := $(wildcard tests/cases/ports/*.hex)
PORTS_BUILD ?= build/ports
PORTS_TESTS := timing numbers markers
PORTS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: bench-ports $(PORTS_TESTS:%=bench-ports-%)

bench-ports: $(PORTS_TESTS:%=bench-ports-%)

$(PORTS_BUILD)/verilator/$(PORTS_TOP): $(PORTS_FILES) $(PORTS_MODELS) $(PORTS_RTL) $(PORTS_RTL_LIST)
	@mkdir -p $(@D)
	$(PORTS_VERILATOR) --top-module $(PORTS_TOP) --Mdir $(@D) -o $(PORTS_TOP) $(PORTS_MODELS) $(PORTS_RTL) \
	  $(PORTS_FILES) > $(PORTS_BUILD)/verilator.log 2>&1 || (tail -40 $(PORTS_BUILD)/verilator.log; exit 1)

# A test passes when it prints BENCH PASS and no BENCH FAIL, and exits with 0
$(PORTS_TESTS:%=bench-ports-%): bench-ports-%: $(PORTS_BUILD)/verilator/$(PORTS_TOP) $(PORTS_CASE)
	@mkdir -p $(PORTS_BUILD)/logs
	@log=$(PORTS_BUILD)/logs/$*.log; \
	  $< +test=$* > $$log 2>&1; status=$$?; \
	  grep -E "^(case|timing|numbers|markers|trial)" $$log; \
	  grep "^BENCH FAIL" $$log | head -n 12; \
	  grep "%Error" $$log | head -n 4; \
	  grep -E "^BENCH (PASS|FAIL: [0-9]+ errors)" $$log; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  ports $*"; \
	  else \
	    echo "FAIL  ports $*  ($$log)"; exit 1; \
	  fi
