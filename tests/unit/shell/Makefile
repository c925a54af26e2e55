# Shell table unit test: make -f tests/unit/shell/Makefile BUILD=build/unit/shell from the repository root
BUILD ?= build/unit/shell
SEEDS ?= 1 2 3 4
ROUNDS ?= 600
VERILATOR ?= verilator
VFLAGS = --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique

RTL = rtl/xcq_shell_table.sv rtl/xcq_clock_gate.sv
MODELS = sim/models/ICGx1_ASAP7_75t_L.v
TEST = tests/unit/shell

# The new store against release 2.0's ring, one run a seed
unit-shell: $(BUILD)/tb
	@for seed in $(SEEDS) ; do \
	  $(BUILD)/tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +rounds=$(ROUNDS) \
	    > $(BUILD)/seed_$$seed.log 2>&1 || { grep -v "^-" $(BUILD)/seed_$$seed.log | tail -5 ; exit 1 ; } ; \
	  grep "^PASS" $(BUILD)/seed_$$seed.log || { echo "seed $$seed: no pass line" ; exit 1 ; } ; \
	done

$(BUILD)/tb: $(TEST)/xcq_shell_table_tb.sv $(TEST)/xcq_shell_table_ring.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module xcq_shell_table_tb --Mdir $(BUILD)/obj -o ../tb $^ >$(BUILD)/verilate.log 2>&1 \
	  || { tail -20 $(BUILD)/verilate.log ; exit 1 ; }

# Each case is a small patch of the store in a copy of the sources, on which the bench must fail with the line
# that the case expects. The last check forces the store's position past its last entry, which its own bounds
# assertion must report.
CASES := $(wildcard tests/cases/shell_unit_bad/*.patch)
CASE_BUILD = $(BUILD)/cases
CASE_SEED ?= 1
CASE_SOURCES = $(RTL) $(MODELS) $(wildcard $(TEST)/*)
BOUNDS_EXPECTED = bounds: xcq_shell_table primitive_position 192 past entry 191

unit-shell-cases: $(BUILD)/tb
	@test -n "$(CASES)" || { echo "unit-shell-cases: no cases in tests/cases/shell_unit_bad" ; exit 1 ; }
	@for case in $(CASES) ; do \
	  name=$$(basename $$case .patch) ; \
	  bench=$$(sed -n 's/^# bench: //p' $$case) ; \
	  expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	  test "$$bench" = shell -a -n "$$expected" || { echo "$$name: no shell bench or expect line" ; exit 1 ; } ; \
	  scratch=$(CASE_BUILD)/$$name ; \
	  rm -rf $$scratch ; \
	  mkdir -p $$scratch/src ; \
	  tar cf - $(CASE_SOURCES) | tar xf - -C $$scratch/src ; \
	  patch -p1 -s -d $$scratch/src < $$case || { echo "$$name: the case does not apply" ; exit 1 ; } ; \
	  if $(MAKE) --no-print-directory -C $$scratch/src -f $(TEST)/Makefile unit-shell SEEDS=$(CASE_SEED) \
	    BUILD=$(abspath $(CASE_BUILD))/$$name/build > $$scratch/run.log 2>&1 ; then \
	    echo "$$name: the shell bench passed a bad copy" ; exit 1 ; fi ; \
	  grep -qF -- "$$expected" $$scratch/run.log || { echo "$$name: no line '$$expected'" ; tail -5 $$scratch/run.log ; exit 1 ; } ; \
	  echo "$$name: $$(grep -m1 -F -- "$$expected" $$scratch/run.log)" ; \
	done
	@mkdir -p $(CASE_BUILD)
	@if $(BUILD)/tb +verilator+rand+reset+2 +verilator+seed+$(CASE_SEED) +seed=$(CASE_SEED) +bad_position \
	  > $(CASE_BUILD)/bad_position.log 2>&1 ; then echo "bad_position: the shell bench passed" ; exit 1 ; fi ; \
	grep -qF -- "$(BOUNDS_EXPECTED)" $(CASE_BUILD)/bad_position.log \
	  || { echo "bad_position: no line '$(BOUNDS_EXPECTED)'" ; tail -5 $(CASE_BUILD)/bad_position.log ; exit 1 ; } ; \
	echo "bad_position: $$(grep -m1 -F -- "$(BOUNDS_EXPECTED)" $(CASE_BUILD)/bad_position.log)"

.PHONY: unit-shell unit-shell-cases
