# Tools behind the make targets, and how they are called

# Synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck)
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# Libraries of synthesis at SS, LVT first for the units, the memories last
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

comma := ,
space := $(subst ,, )

# $(call run_synth,LOG): the synthesis script, driven by the SYNTH_* variables that the Makefile exports
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call run_pnr,SCRIPT,LOG): one layout stage, a Tcl file of OpenROAD commands
run_pnr = $(PNR) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Warnings of the layout tool where a constraint matches nothing
PNR_UNMATCHED := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through a link and inputs in its own folder, so it runs in the build folder's real
# path with every input one folder below. Registers keep their RTL names, and the stages of synthesis guide the
# search. scan_en is held low, so the scan paths are compared in functional mode only.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(SYNTH_LIBS)

$(BUILD)/equiv/ref/$(DESIGN).v: $(BUILD)/synth.inputs
	@mkdir -p $(dir $@)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(BUILD)/equiv/ref/findings.txt -o $@ $(RTL_FILES) > $(LOGS)/equiv_ref.log 2>&1

$(BUILD)/equiv/job.yaml: $(BUILD)/equiv/ref/$(DESIGN).v $(BUILD)/equiv/net/$(DESIGN).v
	@rm -rf $(BUILD)/equiv/stages && cp -r $(SYNTH_DIR)/stages $(BUILD)/equiv/stages
	@( echo "input_paths:" ; \
	   echo "  - ['ref/$(DESIGN).v', 'ref/$(DESIGN).v.boxes']" ; \
	   echo "  - ['net/$(DESIGN).v', 'ref/$(DESIGN).v.boxes']" ; \
	   echo "verilog_design1_top: '$(DESIGN)'" ; \
	   echo "verilog_design2_top: '$(DESIGN)'" ; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" ; \
	   echo "mode: replace" ; \
	   echo "golden_x: dont_care" ; \
	   echo "coarse_cells: true" ; \
	   echo "clock: ['clk', 'hclk']" ; \
	   echo "control_rule: off" ; \
	   echo "constants: {scan_en: 0}" ; \
	   echo "hints: ['stages']" ; \
	   echo "threads: $(THREADS)" ; \
	   echo "budget_wall_s: 3600" ; \
	   echo "report_json: 'report.json'" ) > $@

# $(call run_equiv,LOG): the job in its folder; only exit 0 is a proof
run_equiv = (cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml) > $(1) 2>&1
