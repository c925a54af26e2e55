# Bit slices, Vt mix and clock trees of a layout database, included by the Makefile after its stages

LAYOUT_CHECKS := build/layout_checks
LAYOUT_DB ?= $(RESULTS)/12_final.odb
LAYOUT_SLOT_SOURCE ?= $(RESULTS)/4_scan_swap.odb
LAYOUT_SLOTS := $(LAYOUT_CHECKS)/slots/5_slices.tsv
LAYOUT_CASES := $(wildcard tests/cases/slices_*.tcl tests/cases/vt_*.tcl tests/cases/clocks_*.tcl)

.PHONY: check-layout check-slices check-vt check-clocks check-layout-cases layout-damage

# Slots
# The slice script runs again on its own input database, in a folder of its own, and its table of slots is the
# reference for every later stage.
$(LAYOUT_SLOTS): $(LAYOUT_SLOT_SOURCE) flow/slices.tcl flow/config.tcl flow/load.tcl
	@mkdir -p $(@D)
	@ln -sf $(abspath $(LAYOUT_SLOT_SOURCE)) $(@D)/4_scan_swap.odb
	@RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) $(call run_pnr,flow/slices.tcl,$(@D)/slices.log) || (tail -20 $(@D)/slices.log; exit 1)

# $(call layout_check,SCRIPT,CASE,LOG): one check on LAYOUT_DB, damaged first by CASE if one is named
layout_check = CHECK_DB=$(LAYOUT_DB) CHECK_SLOTS=$(LAYOUT_SLOTS) CHECK_CASE=$(2) $(call run_pnr,$(1),$(3))

# $(call layout_verdict,NAME): the check's result lines, and its exit status
layout_verdict = $(call layout_check,tests/check_$(1).tcl,,$(LAYOUT_CHECKS)/$(1).log) ; status=$$? ; \
  grep -E "^(PASS|FAIL)" $(LAYOUT_CHECKS)/$(1).log || tail -5 $(LAYOUT_CHECKS)/$(1).log ; exit $$status

check-layout: check-slices check-vt check-clocks

# The sign-off's faults run check-slices in a copy of the build with the slot table taken as it is (-o), and a
# clean build has no table until check-final, which comes after the sign-off: build it first.
signoff: $(LAYOUT_SLOTS)

check-slices: $(LAYOUT_DB) $(LAYOUT_SLOTS) tests/check_slices.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "bit slices of $(LAYOUT_DB)"
	@$(call layout_verdict,slices)

check-vt: $(LAYOUT_DB) tests/check_vt.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "Vt mix of $(LAYOUT_DB)"
	@$(call layout_verdict,vt)

check-clocks: $(LAYOUT_DB) tests/check_clocks.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "clock trees of $(LAYOUT_DB)"
	@$(call layout_verdict,clocks)

# Each case damages the database in one way, and its check must fail on it with the line that the case expects.
check-layout-cases: $(LAYOUT_DB) $(LAYOUT_SLOTS)
	@mkdir -p $(LAYOUT_CHECKS)/cases
	@for case in $(LAYOUT_CASES) ; do \
	  name=$$(basename $$case .tcl) ; \
	  script=tests/check_$${name%%_*}.tcl ; \
	  expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	  log=$(LAYOUT_CHECKS)/cases/$$name.log ; \
	  if $(call layout_check,$$script,$$case,$$log) ; then \
	    echo "$$name: the check passed a bad database" ; exit 1 ; \
	  fi ; \
	  grep -q -- "$$expected" $$log || { echo "$$name: no line '$$expected'" ; tail -5 $$log ; exit 1 ; } ; \
	  echo "$$name: $$(grep -m1 -- "$$expected" $$log)" ; \
	done

# LAYOUT_DB damaged in place by the case CHECK_CASE, for fault runs on a copy of the build. It has no
# prerequisites, so that it never rebuilds the database that it is about to damage.
layout-damage:
	@mkdir -p $(LAYOUT_CHECKS)
	@CHECK_DB=$(LAYOUT_DB) CHECK_CASE=$(CHECK_CASE) $(call run_pnr,tests/damage_layout.tcl,$(LAYOUT_CHECKS)/damage.log) || (tail -20 $(LAYOUT_CHECKS)/damage.log; exit 1)
	@grep -m1 "^case" $(LAYOUT_CHECKS)/damage.log
