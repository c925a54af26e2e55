# Power split of the sign-off's power report, included by the Makefile

POWER_PYTHON ?= $(or $(PYTHON_EXE),python3)
POWER_REPORT ?= build/signoff/xcq_engine_1ghz/power/instances.tsv
POWER_DEF ?= $(RESULTS)/12_final.def
POWER_LIMITS ?= signoff/xcq_engine_1ghz.limits.toml
POWER_LABEL ?= the sign-off run

.PHONY: power-split power-split-cases

# The inputs are not prerequisites: the split reads the sign-off run that is there and never starts a layout.
power-split:
	@mkdir -p $(BUILD)
	@$(POWER_PYTHON) flow/power_split.py --power $(POWER_REPORT) --def $(POWER_DEF) --limits $(POWER_LIMITS) \
	  --label "$(POWER_LABEL)" --out $(BUILD)/power_split.rst --tsv $(BUILD)/power_split.tsv

# The small case must give its expected figures. Each bad input stands in for the small case's file of its kind,
# and the split must fail on it with the message that cases.txt gives.
POWER_CASES := tests/cases/power_split
POWER_BAD_CASES := tests/cases/power_split_bad
POWER_CASE_BUILD := build/power_split_cases

power-split-cases:
	@rm -rf $(POWER_CASE_BUILD)
	@mkdir -p $(POWER_CASE_BUILD)
	@$(POWER_PYTHON) flow/power_split.py --power $(POWER_CASES)/power.tsv --def $(POWER_CASES)/design.def \
	  --limits $(POWER_CASES)/limits.toml --label "the small case" --tsv $(POWER_CASE_BUILD)/small.tsv \
	  > $(POWER_CASE_BUILD)/small.rst || { echo "power-split-cases: the small case failed" ; exit 1 ; }
	@diff $(POWER_CASES)/expected.tsv $(POWER_CASE_BUILD)/small.tsv || \
	  { echo "power-split-cases: the small case gave other figures" ; exit 1 ; }
	@echo "power-split-cases: small: $$(grep -c . $(POWER_CASE_BUILD)/small.tsv) lines as expected"
	@test -s $(POWER_BAD_CASES)/cases.txt || { echo "power-split-cases: no cases in $(POWER_BAD_CASES)" ; exit 1 ; }
	@while read -r name expected ; do \
	  power=$(POWER_CASES)/power.tsv ; def=$(POWER_CASES)/design.def ; limits=$(POWER_CASES)/limits.toml ; \
	  case $$name in \
	    *.tsv) power=$(POWER_BAD_CASES)/$$name ;; \
	    *.def) def=$(POWER_BAD_CASES)/$$name ;; \
	    *.toml) limits=$(POWER_BAD_CASES)/$$name ;; \
	  esac ; \
	  if $(POWER_PYTHON) flow/power_split.py --power $$power --def $$def --limits $$limits \
	    > $(POWER_CASE_BUILD)/$$name.out 2> $(POWER_CASE_BUILD)/$$name.err ; then \
	    echo "power-split-cases: $$name: the bad case was split" ; exit 1 ; fi ; \
	  grep -qF -- "$$expected" $(POWER_CASE_BUILD)/$$name.err || { \
	    echo "power-split-cases: $$name: refused for another reason" ; cat $(POWER_CASE_BUILD)/$$name.err ; exit 1 ; } ; \
	  echo "power-split-cases: $$name: $$(cat $(POWER_CASE_BUILD)/$$name.err)" ; \
	done < $(POWER_BAD_CASES)/cases.txt
