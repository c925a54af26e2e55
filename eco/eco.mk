# Release 1.1: the clamp flags, as a functional ECO on release 1.0's final database, included by the Makefile

ECO := eco_clamp
ECO_BUILD := build/$(ECO)
ECO_COPY := $(ECO_BUILD)/src
ECO_PATCH := eco/clamp_flags.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_LIST := $(ECO_BUILD)/files.f
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_START := $(RESULTS)/12_final.odb

# What the patch may change: RTL, model, bench, cases and the design description
ECO_COPIED = design.json $(wildcard rtl/* model/*.py tb/*) $(shell find tests/cases -type f)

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
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST)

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
