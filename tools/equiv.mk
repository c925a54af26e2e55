# Equivalence of the placed netlist with the RTL (eqcheck), included by the Makefile after its stages

EQUIV_STAGE ?= 7_scan
EQUIV_DIR = $(BUILD)/equiv
EQUIV_WALL ?= 300
EQUIV_FAULT_WALL ?= 900
EQUIV_NETLIST = $(EQUIV_DIR)/$(EQUIV_STAGE).v
EQUIV_FAULT_CASE := tests/cases/equiv_bad/swap_gate.awk

# auto takes dont_care where the reference's findings name an x, free asks the netlist to agree on every value of
# the reference's unknowns. Release 2.1's store reads an x for primitive positions 192 to 255, which the position
# never takes (its bounds assertion), and the findings name it (x u_shell_table.head_primitive): with free the job
# ended without an answer after 300, 600 and 900 s, with auto it proves in under a minute.
EQUIV_GOLDEN_X ?= auto

# Every clock, and scan held off. The scan outputs stay in: the layout gates each chain's end with scan_en, so
# they are 0 in functional mode as in the RTL.
EQUIV_CLOCKS := clk hclk
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED :=

# The libraries of synthesis, macros last
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

.PHONY: equiv equiv-fault

$(EQUIV_NETLIST): $(RESULTS)/$(EQUIV_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(dir $@) $(LOGS)
	@NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_FILE=$@ $(call run_pnr,flow/write_netlist.tcl,$(LOGS)/write_netlist.log) \
	  || (tail -20 $(LOGS)/write_netlist.log; exit 1)

# $(call equiv_prepare,NETLIST,FOLDER,WALL): reference, netlist copy, stages and job file in FOLDER
equiv_prepare = python3 tools/equiv.py --work $(2) --top $(DESIGN) --netlist $(1) --stages $(SYNTH_DIR)/stages \
  --synth $(SYNTH) --wall $(3) --threads $(THREADS) --golden-x $(EQUIV_GOLDEN_X) $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
  $(addprefix --remove-port ,$(EQUIV_REMOVED)) $(RTL_FILES)

# $(call equiv_run,FOLDER): the job in its folder, and the tool's verdict line
equiv_run = cd -P $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1 ; status=$$? ; \
  grep -q "Verdict: " equiv.log && sed -n 's/.*\] Verdict: /Verdict: /p' equiv.log || tail -5 equiv.log ; exit $$status

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference, so it fails like any other.
equiv: $(EQUIV_NETLIST) $(NETLIST)
	@$(call equiv_prepare,$(EQUIV_NETLIST),$(EQUIV_DIR)/check,$(EQUIV_WALL))
	@$(call equiv_run,$(EQUIV_DIR)/check)

# One gate of the netlist is swapped, and the check must find the difference (exit 1). A proof takes well under a
# minute, but finding the difference took 330 s at 105,000 cells, so this job gets a longer budget.
equiv-fault: $(EQUIV_NETLIST) $(NETLIST)
	@mkdir -p $(EQUIV_DIR)
	@awk -f $(EQUIV_FAULT_CASE) $(EQUIV_NETLIST) > $(EQUIV_DIR)/fault.v \
	  || (echo "equiv-fault: $(EQUIV_FAULT_CASE) found no gate to swap"; exit 1)
	@diff $(EQUIV_NETLIST) $(EQUIV_DIR)/fault.v | grep "^[<>]"
	@$(call equiv_prepare,$(EQUIV_DIR)/fault.v,$(EQUIV_DIR)/fault,$(EQUIV_FAULT_WALL))
	@( $(call equiv_run,$(EQUIV_DIR)/fault) ) ; status=$$? ; \
	  grep -m1 "suspect:" $(EQUIV_DIR)/fault/equiv.log | sed 's/.*\] diagnosis: /first /' ; \
	  if [ $$status -eq 1 ] ; then echo "equiv-fault: the altered netlist is rejected" ; \
	  else echo "equiv-fault: exit $$status, where the altered netlist must give 1" ; exit 1 ; fi
