# Release 1.1: the clamp flags, as a functional ECO on release 1.0's final database, included by the Makefile

ECO := eco_clamp
ECO_BUILD := build/$(ECO)
ECO_COPY := $(ECO_BUILD)/src
ECO_PATCH := eco/clamp_flags.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_LIST := $(ECO_BUILD)/files.f
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_START := $(RESULTS)/12_final.odb

# What the patch may change: RTL, model, bench, cases, the design description and the kernel and egress unit benches
ECO_UNIT_BENCHES = $(wildcard tests/unit/kernel/*) tests/unit/io/Makefile tests/unit/io/xcq_egress_tb.sv
ECO_COPIED = design.json $(wildcard rtl/* model/*.py tb/*) $(shell find tests/cases -type f) $(ECO_UNIT_BENCHES)

.PHONY: eco-sources eco-synth eco-patch

# Patched copy
# The checkout's files are copied to the build and patched there, so release 1.0's sources stay as they are.
# The copy's file list and design description name its files from the project's root.
$(ECO_BUILD)/sources.inputs: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(ECO_COPIED) eco/design.py)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.inputs
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_COPY)
	@patch -p1 -s -d $(ECO_COPY) < $(ECO_PATCH)
	@sed -e 's@//.*@@' -e '/^ *$$/d' -e 's@^@$(ECO_COPY)/@' $(ECO_COPY)/rtl/files.f > $(ECO_RTL_LIST)
	@python3 eco/design.py --copy $(ECO_COPY) --out $(ECO_DESIGN)
	@touch $@
	@echo "patched copy in $(ECO_COPY)"

eco-sources: $(ECO_BUILD)/sources.done

# The patched RTL by the same synthesis script, the reference of the ECO's equivalence
eco-synth: $(ECO_BUILD)/sources.done
	@$(MAKE) --no-print-directory synth ECO_LAYOUT=1 BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST)

# The patch from an edited copy: change the files in the copy, then write the patch again from it. The copy is
# made afresh whenever the patch or a copied file of the checkout changes, so write the patch before that.
eco-patch:
	@test -e $(ECO_BUILD)/sources.done || { echo "eco-patch: no patched copy, run make eco-sources first" ; exit 1 ; }
	@rm -rf $(ECO_BUILD)/base
	@mkdir -p $(ECO_BUILD)/base
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_BUILD)/base
	@cd $(ECO_BUILD) && diff -ruN -x __pycache__ -x '*.pyc' base src \
	  | sed -E -e '/^diff /d' -e 's@^--- base/([^\t]*).*@--- a/\1@' -e 's@^\+\+\+ src/([^\t]*).*@+++ b/\1@' \
	  > $(abspath $(ECO_PATCH)).new ; \
	  test $$? -le 1
	@mv $(ECO_PATCH).new $(ECO_PATCH)
	@rm -rf $(ECO_BUILD)/base
	@echo "$(ECO_PATCH): $$(grep -c '^+++ ' $(ECO_PATCH)) files"
	@$(call stamp,$(ECO_BUILD)/sources.inputs,$(ECO_PATCH) $(ECO_COPIED) eco/design.py)
	@touch $(ECO_BUILD)/sources.done

# Unit benches of the patched copy
# The kernel bench checks each batch's flags against the patched model, and the egress bench checks that the flags
# it is given reach bits 97:96 of their own energy packet. The clock gate's cell model is not copied, so the egress
# bench takes it from the checkout.
ECO_UNIT_SOURCES ?= $(ECO_COPY)
ECO_UNIT_BUILD ?= $(ECO_BUILD)/unit
ECO_UNIT_GATE = rtl/xcq_clock_gate.sv $(abspath sim/models/ICGx1_ASAP7_75t_L.v)

.PHONY: units-eco units-eco-kernel units-eco-egress units-eco-cases

units-eco: $(ECO_BUILD)/sources.done
	@$(MAKE) --no-print-directory units-eco-kernel
	@$(MAKE) --no-print-directory units-eco-egress

units-eco-kernel:
	$(MAKE) -C $(ECO_UNIT_SOURCES) -f tests/unit/kernel/Makefile BUILD=$(abspath $(ECO_UNIT_BUILD))/kernel

units-eco-egress:
	$(MAKE) -C $(ECO_UNIT_SOURCES) -f tests/unit/io/Makefile unit-egress BUILD=$(abspath $(ECO_UNIT_BUILD))/io \
	  GATE="$(ECO_UNIT_GATE)"

# Each case is a small patch on the patched copy's RTL. The bench that the case names must fail on it with the line
# that the case expects. Each case gets a fresh copy from the checkout and the patch, because units-eco may write
# the kernel's vectors in the shared copy at the same time.
UNIT_FLAG_CASES := $(wildcard tests/cases/unit_flags_bad/*.patch)

units-eco-cases:
	@test -n "$(UNIT_FLAG_CASES)" || { echo "units-eco-cases: no cases in tests/cases/unit_flags_bad" ; exit 1 ; }
	@for case in $(UNIT_FLAG_CASES) ; do \
	  name=$$(basename $$case .patch) ; \
	  bench=$$(sed -n 's/^# bench: //p' $$case) ; \
	  expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	  test -n "$$bench" -a -n "$$expected" || { echo "$$name: no bench or expect line" ; exit 1 ; } ; \
	  scratch=$(ECO_BUILD)/unit_cases/$$name ; \
	  rm -rf $$scratch ; \
	  mkdir -p $$scratch/src ; \
	  tar cf - $(ECO_COPIED) | tar xf - -C $$scratch/src ; \
	  patch -p1 -s -d $$scratch/src < $(ECO_PATCH) && patch -p1 -s -d $$scratch/src < $$case \
	    || { echo "$$name: the case does not apply" ; exit 1 ; } ; \
	  if $(MAKE) --no-print-directory units-eco-$$bench ECO_UNIT_SOURCES=$$scratch/src ECO_UNIT_BUILD=$$scratch \
	    > $$scratch/run.log 2>&1 ; then echo "$$name: the $$bench bench passed a bad copy" ; exit 1 ; fi ; \
	  grep -qF -- "$$expected" $$scratch/run.log || { echo "$$name: no line '$$expected'" ; tail -5 $$scratch/run.log ; exit 1 ; } ; \
	  echo "$$name: $$(grep -m1 -F -- "$$expected" $$scratch/run.log)" ; \
	done

# ECO layout
# The plan is made from release 1.0's final netlist and the patched netlist, and the stage applies it to release
# 1.0's final database in three steps (edit, route, final), each from the database of the one before. Each step
# has a stamp of its inputs, so a rerun starts at the first step whose inputs changed. An ECO build defines none
# of these, so that the sub-makes below build nothing of them.
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_START_NETLIST := $(CHECKS_BUILD)/netlist/12_final.v
ECO_START_CHAINS := $(REPORTS)/7_scan_chains.txt
ECO_PLANNER := flow/eco_cones.py
ECO_PLAN := $(ECO_BUILD)/plan.tcl
ECO_FINAL := $(ECO_RESULTS)/12_final.odb
ECO_SCRIPTS := flow/eco_clamp.tcl $(FLOW_COMMON) $(FLOW_CLOSING)

# GDS, views and the own checks of the final database run by the Makefile's own rules on the ECO build. Their
# check folders lie in the ECO build, and the slot table comes from release 1.0's database before the slices.
ECO_MAKE = $(MAKE) --no-print-directory ECO_LAYOUT=1 BUILD=$(ECO_BUILD)
ECO_CHECK_FOLDERS = CHECKS_BUILD=$(ECO_BUILD)/checks_sim LAYOUT_CHECKS=$(ECO_BUILD)/layout_checks \
  LEF_CHECKS=$(ECO_BUILD)/lef_checks VIEW_CHECKS=$(ECO_BUILD)/view_checks LAYOUT_SLOT_SOURCE=$(RESULTS)/4_scan_swap.odb

.PHONY: eco-plan eco-layout eco-gds eco-views eco-checks eco-slots eco-plan-cases

ifndef ECO_LAYOUT
$(ECO_NETLIST): $(ECO_BUILD)/sources.done FORCE
	@$(MAKE) --no-print-directory synth ECO_LAYOUT=1 BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST)

# Plan
# A start gate's output is reused where it equals a patched net under random states and under the states below,
# in which the kernel's last step is ready to issue: random states almost never clear all 26 pending bits at
# step 91, and a reuse that differed only there failed the equivalence of the flag registers.
ECO_PLAN_STATES := u_kernel.step=91,u_kernel.running=1,u_kernel.pending=0,u_kernel.row_pending=0,u_kernel.energy_valid=0 \
  u_kernel.step=91,u_kernel.running=1,u_kernel.pending=0,u_kernel.row_pending=0,u_kernel.energy_valid=1

$(ECO_BUILD)/plan.inputs: $(ECO_START_NETLIST) $(ECO_NETLIST) FORCE
	$(call stamp,$@,$(ECO_START_NETLIST) $(ECO_NETLIST) $(ECO_PLANNER) eco/eco.mk)

$(ECO_PLAN): $(ECO_BUILD)/plan.inputs
	@mkdir -p $(ECO_LOGS)
	@echo "ECO plan"
	@python3 $(ECO_PLANNER) $(ECO_START_NETLIST) $(ECO_NETLIST) --liberty $(SYNTH_LIBS) --plan $@ \
	  --reuse-gates $(addprefix --hold ,$(ECO_PLAN_STATES)) > $(ECO_LOGS)/plan.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/plan.log; rm -f $@; exit 1)

eco-plan: $(ECO_PLAN)

# Steps
$(ECO_RESULTS)/12_0_start.odb: $(ECO_START)
	@mkdir -p $(@D)
	@ln -sf $(abspath $<) $@

# $(call eco_step,NAME,STEP,INPUT[,MORE])
define eco_step
$(ECO_RESULTS)/$(1).inputs: $(3) $(4) FORCE
	$$(call stamp,$$@,$(ECO_SCRIPTS) $(4) $(3))

$(ECO_RESULTS)/$(1).odb: $(ECO_RESULTS)/$(1).inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "ECO $(2)"
	@ECO_STEP=$(2) ECO_PLAN=$(ECO_PLAN) ECO_START_CHAINS=$(ECO_START_CHAINS) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  $$(call run_pnr,flow/eco_clamp.tcl,$(ECO_LOGS)/$(1).log) || (tail -20 $(ECO_LOGS)/$(1).log; exit 1)
	@! grep -E "$(PNR_UNMATCHED)" $(ECO_LOGS)/$(1).log || (echo "ECO $(2): a constraint matches nothing"; exit 1)
endef

$(eval $(call eco_step,12_1_edit,edit,$(ECO_RESULTS)/12_0_start.odb,$(ECO_PLAN) $(ECO_NETLIST) $(ECO_PLANNER) $(ECO_START_CHAINS)))
$(eval $(call eco_step,12_2_route,route,$(ECO_RESULTS)/12_1_edit.odb))
$(eval $(call eco_step,12_final,final,$(ECO_RESULTS)/12_2_route.odb))

eco-layout: $(ECO_FINAL)
	@cat $(ECO_REPORTS)/12_final_eco.txt

eco-gds: $(ECO_FINAL)
	@$(ECO_MAKE) gds

eco-views: $(ECO_FINAL)
	@$(ECO_MAKE) views

eco-checks: $(ECO_FINAL)
	@$(ECO_MAKE) $(ECO_CHECK_FOLDERS) check-final

# The slot table of the bit-slice faults, built ahead of the sign-off, whose faults run before eco-checks
ECO_SLOTS := $(ECO_BUILD)/layout_checks/slots/5_slices.tsv

eco-slots: $(RESULTS)/4_scan_swap.odb
	@$(ECO_MAKE) $(ECO_CHECK_FOLDERS) $(ECO_SLOTS)

signoff: eco-slots

# One own check or damage case on the ECO's final database as it stands, for the sign-off's faults in a copy of
# the build: the database, the slot table and the abstract are taken as they are (-o), so nothing is rebuilt.
eco-fault-%:
	@$(ECO_MAKE) $(ECO_CHECK_FOLDERS) -o $(ECO_FINAL) -o $(ECO_SLOTS) -o $(ECO_BUILD)/views/$(DESIGN).lef $*
endif

# The planner's own check must refuse a plan with one connection taken out of a small pair of netlists.
ECO_BAD := tests/cases/eco_bad
ECO_BAD_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

eco-plan-cases:
	@mkdir -p $(ECO_BUILD)
	@if python3 $(ECO_PLANNER) $(ECO_BAD)/start.v $(ECO_BAD)/patched.v --liberty $(ECO_BAD_LIBS) --plan $(ECO_BAD)/plan.tcl \
	  --check > $(ECO_BUILD)/plan_case.log 2>&1 ; then echo "eco-plan-cases: the check passed a broken plan" ; exit 1 ; fi
	@grep -q "^FAIL" $(ECO_BUILD)/plan_case.log || { echo "eco-plan-cases: no verdict" ; tail -5 $(ECO_BUILD)/plan_case.log ; exit 1 ; }
	@echo "eco-plan-cases: $$(grep -m1 '^FAIL' $(ECO_BUILD)/plan_case.log)"

# Release 1.1's committed timing views against release 1.0's, table point by table point, for the integration
# notes, by the Liberty reader of the view check. The case cuts a view off inside a table, which the comparison
# must refuse.
VIEW_COMPARE := $(ECO_BUILD)/view_compare
view_compare = VIEW_BEFORE=$(1) VIEW_AFTER=$(2) $(call run_pnr,flow/compare_views.tcl,$(3))

compare-views:
	@mkdir -p $(VIEW_COMPARE)
	@for corner in slow fast ; do \
	  $(call view_compare,views/$(DESIGN)_$$corner.lib,views/release_1_1/$(DESIGN)_$$corner.lib,$(VIEW_COMPARE)/$$corner.txt) \
	    || { tail -3 $(VIEW_COMPARE)/$$corner.txt ; exit 1 ; } ; \
	  echo "compare-views: $$corner, $$(grep -m1 '^delays' $(VIEW_COMPARE)/$$corner.txt)" ; \
	done

compare-views-cases:
	@mkdir -p $(VIEW_COMPARE)
	@line=$$(grep -n -m1 'values(.*\\$$' views/$(DESIGN)_slow.lib | cut -d: -f1) ; \
	  head -n $$line views/$(DESIGN)_slow.lib > $(VIEW_COMPARE)/cut.lib
	@if $(call view_compare,views/$(DESIGN)_slow.lib,$(VIEW_COMPARE)/cut.lib,$(VIEW_COMPARE)/cut.txt) ; then \
	  echo "compare-views-cases: a view cut off inside a table was compared" ; exit 1 ; fi
	@grep -q "tables could not be read" $(VIEW_COMPARE)/cut.txt || { echo "compare-views-cases: refused for another reason" ; \
	  tail -1 $(VIEW_COMPARE)/cut.txt ; exit 1 ; }
	@echo "compare-views-cases: $$(grep -m1 'tables could not be read' $(VIEW_COMPARE)/cut.txt)"

.PHONY: compare-views compare-views-cases

# Picture of the ECO's new cells on release 1.0's placement, committed in doc/
ECO_PICTURE := doc/eco_clamp_cells.png

picture-eco: $(ECO_FINAL) flow/picture_eco.py
	@mkdir -p $(ECO_LOGS)
	@$(KLAYOUT) -zz -rd start=$(RESULTS)/12_final.def -rd def=$(ECO_RESULTS)/12_final.def -rd lefs="$(GDS_LEFS)" \
	  -rd out=$(ECO_PICTURE) -rd width=1000 -r flow/picture_eco.py > $(ECO_LOGS)/picture_eco.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/picture_eco.log; exit 1)
	@cat $(ECO_LOGS)/picture_eco.log

.PHONY: picture-eco
