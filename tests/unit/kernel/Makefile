# Kernel unit test: make -f tests/unit/kernel/Makefile from the repository root
BUILD ?= build/unit/kernel
RTL = rtl/xcq_kernel.sv rtl/xcq_fma.sv rtl/xcq_invpow43_table.sv

unit-kernel: $(BUILD)/kernel_tb
	$(BUILD)/kernel_tb

VECTORS = tests/cases/kernel_unit/points.hex tests/cases/kernel_unit/flags.hex

$(BUILD)/kernel_tb: tests/unit/kernel/xcq_kernel_tb.sv $(RTL) $(VECTORS)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module xcq_kernel_tb \
	  --Mdir $(BUILD)/obj -o ../kernel_tb tests/unit/kernel/xcq_kernel_tb.sv $(RTL) >$(BUILD)/verilate.log

$(VECTORS) &: tests/unit/kernel/make_vectors.py model/kernel.py model/fp32.py model/evaluators.py model/tables.py
	python3 tests/unit/kernel/make_vectors.py

.PHONY: unit-kernel
