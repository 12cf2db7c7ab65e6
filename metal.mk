# Release 1.4: dpde_metal, back-to-back estimates, laid out anew from the
# release's sources with the abort and repeat patches and the bench's BIST
# request parts applied to a copy, in release 1.3's outline, pins, mesh and
# spare groups. The Makefile's own targets run for it in build/dpde_metal.
# Included at the end of the Makefile.
#
# The request repair's patch of the sources (eco/repair_rtl.patch), which
# this level applied before the repair went into the release's RTL, is no
# longer built either.
#
# The metal-only ECO that carried the repeat change alone on release 1.3's
# routed database (scripts/metal_patch.py, scripts/net_arrivals.tcl,
# flow/metal_eco.tcl for this level, scripts/mask_layers.py) is no longer
# built; README.rst names the commit at which it runs.

.PHONY: metal-tree

METAL_BUILD := build/dpde_metal
METAL_PATCHES := eco/abort_rtl.patch eco/abort_bench.patch eco/repeat_rtl.patch eco/repeat_bench.patch eco/repair_bench.patch

$(METAL_BUILD)/tree.hash: FORCE
	@mkdir -p $(METAL_BUILD)/logs
	@$(PYTHON) scripts/stage_hash.py $@ $(METAL_PATCHES) $(DESIGN) $(RTL_FILES) $(BENCH_FILES) scripts/eco_tree.py

$(METAL_BUILD)/design.json: $(METAL_BUILD)/tree.hash
	$(PYTHON) scripts/eco_tree.py --patch $(METAL_PATCHES) --out $(METAL_BUILD)/src --design-out $@ > $(METAL_BUILD)/logs/tree.log 2>&1 || { cat $(METAL_BUILD)/logs/tree.log; exit 1; }
	@tail -1 $(METAL_BUILD)/logs/tree.log

metal-tree: $(METAL_BUILD)/design.json

# any Makefile target on release 1.4's layout: metal-final, metal-signoff,
# metal-measure, metal-bench and so on
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) DESIGN=$(METAL_BUILD)/design.json \
  FLOW_VARIANT=spare FLOW_EXTRA="flow/spares.tcl $(SPARE_GROUPS)" SPARE_TABLE=$(SPARE_GROUPS) REPEAT_CHECK=1 \
  SIGNOFF_CONFIG=signoff/dpde_metal.toml SHIFT_CONFIG=signoff/dpde_metal_shift.toml PICTURE=doc/layout_metal.png \
  LEF_REFERENCE=$(ECO_RELEASE)/handoff/dpde.lef

metal-signoff metal-checks metal-handoff-check: $(ECO_RELEASE)/handoff/dpde.lef

metal-%: $(METAL_BUILD)/design.json FORCE
	@$(METAL_MAKE) $(patsubst metal-%,%,$@)

# Inside release 1.4's own make: REPEAT 15 on the RTL, sixteen whole
# estimates, too long for a listed run of the bench, which sign-off repeats
# at gate level from four starts. The simulator exits 0 on a failing bench,
# so the log decides.
ifneq ($(REPEAT_CHECK),)
.PHONY: repeat-long
repeat-long: $(BUILD)/bench/files.f
	@$(call simulate,$<,+test=repeat_long) > $(BUILD)/logs/repeat_long.log 2>&1; \
	if grep -q '^BENCH PASS' $(BUILD)/logs/repeat_long.log && ! grep -q 'BENCH FAIL' $(BUILD)/logs/repeat_long.log; then \
	  echo "PASS repeat_long: REPEAT 15, 16 estimates checked against the model"; \
	else echo "FAIL repeat_long: see $(BUILD)/logs/repeat_long.log"; exit 1; fi
endif
