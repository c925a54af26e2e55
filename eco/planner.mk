# The ECO planner's own check, included by the Makefile. The planner serves the block's next functional ECO: it
# copies the changed registers' fan-in cones from a patched netlist onto a final netlist and proves every reused net.

# The planner's check must refuse a plan with one connection taken out of a small pair of netlists.
PLANNER := flow/eco_cones.py
PLANNER_BUILD := build/planner
PLANNER_CASE := tests/cases/eco_bad
PLANNER_CASE_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

.PHONY: eco-plan-cases

eco-plan-cases:
	@mkdir -p $(PLANNER_BUILD)
	@if python3 $(PLANNER) $(PLANNER_CASE)/start.v $(PLANNER_CASE)/patched.v --liberty $(PLANNER_CASE_LIBS) \
	  --plan $(PLANNER_CASE)/plan.tcl --check > $(PLANNER_BUILD)/plan_case.log 2>&1 ; then \
	  echo "eco-plan-cases: the check passed a broken plan" ; exit 1 ; fi
	@grep -q "^FAIL" $(PLANNER_BUILD)/plan_case.log || { echo "eco-plan-cases: no verdict" ; tail -5 $(PLANNER_BUILD)/plan_case.log ; exit 1 ; }
	@echo "eco-plan-cases: $$(grep -m1 '^FAIL' $(PLANNER_BUILD)/plan_case.log)"
