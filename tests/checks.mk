# Scan shift and unknown-value simulations, included by the Makefile after its stages

ifndef sim_netlist_run
include tools/sim.mk
endif

CHECKS_BUILD := build/checks_sim
CHECKS_MODELS := $(sort $(wildcard sim/models/*.v))

.PHONY: scan-shift scan-shift-cases xcheck xcheck-rtl xcheck-synth xcheck-stitched xcheck-cases

# $(call timed,NAME,COMMAND): the command's wall time, with its exit status kept in status
timed = start=$$(date +%s%N) ; $(2) ; status=$$? ; tenths=$$(( ($$(date +%s%N) - start) / 100000000 )) ; \
  echo "$(1): $$(( tenths / 10 )).$$(( tenths % 10 )) s"

# Cell models
# The kit has behavioural models of its RVT cells only. The copies take the LVT and SLVT names that the netlists
# use, for the same functions. Every flop and latch output gets 20 ps, so that a flop on a deeper branch of a clock
# never takes the new value of a flop that was clocked in the same instant.
KIT_CELL_FILES := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
CELL_LIBRARIES := $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v

$(CHECKS_BUILD)/cells/asap7_%.v: $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	@cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' > $@
	@grep -q "buf #(0.02)" $@ || (echo "$@: no flop output to delay"; rm -f $@; exit 1)

# Netlist of a layout stage
$(CHECKS_BUILD)/netlist/%.v: $(RESULTS)/%.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_STAGE=$* NETLIST_FILE=$@ $(call run_pnr,flow/write_netlist.tcl,$(@D)/$*.log) || (tail -20 $(@D)/$*.log; exit 1)

# Scan shift
# Chains are stitched at 7_scan and ordered again by clock leaf at 8_cts, whose order later stages keep. Any of them
# can be named here, and the chain lengths come from the report of the order that the stage holds.
SCAN_SHIFT_STAGE ?= 7_scan
SCAN_DIR := $(CHECKS_BUILD)/scan
SCAN_NETLIST := $(CHECKS_BUILD)/netlist/$(SCAN_SHIFT_STAGE).v
SCAN_CHAIN_REPORT := $(REPORTS)/$(if $(filter 7_scan,$(SCAN_SHIFT_STAGE)),7_scan,8_cts_scan)_chains.txt
SCAN_TB := tests/scan/scan_shift_tb.sv
SCAN_MUTATE := tests/cases/scan_bad/mutate.py
SCAN_CASES := skip_flop bypass_lockup

# $(call scan_shift_run,NETLIST,LOG): chain lengths from the report, scan flops counted in the netlist
scan_shift_run = $(call sim_netlist_run,scan_shift_tb,$(CHECKS_MODELS) $(1) $(SCAN_TB) \
  $$(sed -n 's/^chain *\([0-9]*\): *\([0-9]*\) flops.*/+length\1=\2/p' $(SCAN_CHAIN_REPORT)) \
  +scan_flops=$$(grep -c '^ *SDFH' $(1)),$(CELL_LIBRARIES),$(2))

scan-shift: $(SCAN_NETLIST) $(CELL_LIBRARIES) $(SCAN_TB)
	@mkdir -p $(SCAN_DIR)
	@$(call timed,scan-shift on $(SCAN_SHIFT_STAGE),$(call scan_shift_run,$<,$(SCAN_DIR)/scan_shift.log)) ; \
	  grep -v "every bit matched" $(SCAN_DIR)/scan_shift.log ; \
	  [ $$status -eq 0 ] && grep -qx "SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

# Each case breaks one chain of the netlist, and the test must fail on it.
scan-shift-cases: $(SCAN_NETLIST) $(CELL_LIBRARIES) $(SCAN_TB)
	@mkdir -p $(SCAN_DIR)/cases
	@for case in $(SCAN_CASES) ; do \
	  netlist=$(SCAN_DIR)/cases/$$case.v ; \
	  log=$(SCAN_DIR)/cases/$$case.log ; \
	  python3 $(SCAN_MUTATE) --netlist $< --out $$netlist --case $$case > $$log.change || exit 1 ; \
	  if $(call scan_shift_run,$$netlist,$$log) ; then echo "$$case: the test passed a broken chain" ; exit 1 ; fi ; \
	  grep -q "SCAN SHIFT FAIL" $$log || { echo "$$case: no verdict in $$log" ; exit 1 ; } ; \
	  echo "$$case: $$(cat $$log.change)" ; \
	  grep "expected" $$log | sed "s/^/$$case: /" ; \
	done

# Unknown values on the control outputs
# The stitched netlist runs in functional mode, where scan_out shows the last flop of each chain.
XCHECK_DIR := $(CHECKS_BUILD)/xcheck
XCHECK_TB := tests/xcheck/xcheck_tb.sv

# $(call xcheck_verdict,RUN,LOG): each output's line, then the verdict from the exit status and the pass line
xcheck_verdict = grep -E "^[a-z_]+: (known|unknown)|received" $(2) | sed 's/^/$(1): /' ; \
  if [ $$status -eq 0 ] && grep -qx "XCHECK PASS" $(2) ; then echo "$(1): XCHECK PASS" ; \
  else echo "$(1): XCHECK FAIL ($(2))" ; false ; fi

xcheck: xcheck-rtl xcheck-synth xcheck-stitched

xcheck-rtl: $(XCHECK_TB)
	@mkdir -p $(XCHECK_DIR)
	@$(call timed,xcheck-rtl,$(call sim_run,xcheck_tb,$(CHECKS_MODELS) $(RTL_FILES) $(XCHECK_TB),$(XCHECK_DIR)/rtl.log)) ; \
	  $(call xcheck_verdict,rtl,$(XCHECK_DIR)/rtl.log)

xcheck-synth: $(NETLIST) $(CELL_LIBRARIES) $(XCHECK_TB)
	@mkdir -p $(XCHECK_DIR)
	@$(call timed,xcheck-synth,$(call sim_netlist_run,xcheck_tb,$(CHECKS_MODELS) $(NETLIST) $(XCHECK_TB),$(CELL_LIBRARIES),$(XCHECK_DIR)/synth.log)) ; \
	  $(call xcheck_verdict,synth,$(XCHECK_DIR)/synth.log)

xcheck-stitched: $(SCAN_NETLIST) $(CELL_LIBRARIES) $(XCHECK_TB)
	@mkdir -p $(XCHECK_DIR)
	@$(call timed,xcheck-stitched,$(call sim_netlist_run,xcheck_tb,$(CHECKS_MODELS) $(SCAN_NETLIST) $(XCHECK_TB),$(CELL_LIBRARIES),$(XCHECK_DIR)/stitched.log)) ; \
	  $(call xcheck_verdict,$(SCAN_SHIFT_STAGE),$(XCHECK_DIR)/stitched.log)

# Each case edits one RTL file, named on its '# file:' line, and the check must fail on the result.
xcheck-cases: $(XCHECK_TB)
	@mkdir -p $(XCHECK_DIR)/cases
	@for case in tests/cases/xcheck_bad/*.sed ; do \
	  name=$$(basename $$case .sed) ; \
	  target=$$(sed -n 's/^# file: //p' $$case) ; \
	  copy=$(XCHECK_DIR)/cases/$$name/$$(basename $$target) ; \
	  log=$(XCHECK_DIR)/cases/$$name.log ; \
	  mkdir -p $$(dirname $$copy) ; \
	  sed -f $$case $$target > $$copy ; \
	  ! cmp -s $$target $$copy || { echo "$$name: $$case changed nothing" ; exit 1 ; } ; \
	  files=$$(echo $(RTL_FILES) | sed "s@$$target@$$copy@") ; \
	  if $(call sim_run,xcheck_tb,$(CHECKS_MODELS) $$files $(XCHECK_TB),$$log) ; then \
	    echo "$$name: the check passed the edited RTL" ; exit 1 ; fi ; \
	  grep -q "XCHECK FAIL" $$log || { echo "$$name: no verdict in $$log" ; exit 1 ; } ; \
	  diff $$target $$copy | sed -n "s/^[<>] */$$name: &/p" ; \
	  grep ": unknown" $$log | sed "s/^/$$name: /" ; \
	done
