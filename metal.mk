# Release 1.4: dpde_metal, back-to-back estimates made as a metal-only ECO
# on release 1.3's routed database. The repeat patches are applied after
# the abort patches to a copy of the sources, the copy is synthesized in
# full, and scripts/metal_patch.py reduces that netlist to spare cells
# rewired on release 1.3's final layout. The Makefile's own targets run for
# it in build/dpde_metal. Included at the end of the Makefile.

.PHONY: metal-tree

METAL_BUILD := build/dpde_metal
METAL_PATCHES := $(ECO_PATCHES) eco/repeat_rtl.patch eco/repeat_bench.patch eco/repair_rtl.patch
METAL_BASE := $(SPARE_BUILD)

$(METAL_BUILD)/tree.hash: FORCE
	@mkdir -p $(METAL_BUILD)/logs
	@$(PYTHON) scripts/stage_hash.py $@ $(METAL_PATCHES) $(DESIGN) $(RTL_FILES) $(BENCH_FILES) scripts/eco_tree.py

$(METAL_BUILD)/design.json: $(METAL_BUILD)/tree.hash
	$(PYTHON) scripts/eco_tree.py --patch $(METAL_PATCHES) --out $(METAL_BUILD)/src --design-out $@ > $(METAL_BUILD)/logs/tree.log 2>&1 || { cat $(METAL_BUILD)/logs/tree.log; exit 1; }
	@tail -1 $(METAL_BUILD)/logs/tree.log

metal-tree: $(METAL_BUILD)/design.json

# any Makefile target on the metal-only layout: metal-final, metal-signoff,
# metal-measure, metal-bench and so on
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) DESIGN=$(METAL_BUILD)/design.json \
  FLOW_VARIANT=spare SPARE_TABLE=$(SPARE_GROUPS) METAL_START=$(METAL_BASE) \
  SIGNOFF_CONFIG=signoff/dpde_metal.toml SHIFT_CONFIG=signoff/dpde_metal_shift.toml PICTURE=doc/layout_metal.png \
  LEF_REFERENCE=$(ECO_RELEASE)/handoff/dpde.lef

metal-signoff metal-checks metal-handoff-check: $(ECO_RELEASE)/handoff/dpde.lef

# The start is release 1.3's layout as make rebuilds it; make signoff
# builds it before the levels run side by side.
metal-%: $(METAL_BUILD)/design.json spare-final FORCE
	@$(METAL_MAKE) $(patsubst metal-%,%,$@)

# Inside the metal-only level's own make: its scan chain definition
# against the one that release 1.3's chains and netlist give, and for the
# hand-off the ECO's change list and the layers whose shapes differ from
# the start's GDS.
ifneq ($(METAL_START),)
.PHONY: repeat-long

# REPEAT 15 on the RTL: sixteen whole estimates, too long for a listed run
# of the bench, which sign-off repeats at gate level from four starts. The
# simulator exits 0 on a failing bench, so the log decides.
repeat-long: $(BUILD)/bench/files.f
	@$(call simulate,$<,+test=repeat_long) > $(BUILD)/logs/repeat_long.log 2>&1; \
	if grep -q '^BENCH PASS' $(BUILD)/logs/repeat_long.log && ! grep -q 'BENCH FAIL' $(BUILD)/logs/repeat_long.log; then \
	  echo "PASS repeat_long: REPEAT 15, 16 estimates checked against the model"; \
	else echo "FAIL repeat_long: see $(BUILD)/logs/repeat_long.log"; exit 1; fi

$(HANDOFF)/dpde_eco_changes.txt: $(BUILD)/metal_edits.txt
	@mkdir -p $(@D)
	cp $(BUILD)/reports/metal_patch.txt $@

$(HANDOFF)/dpde_mask_layers.txt: $(BUILD)/6_final.gds $(METAL_START)/6_final.gds scripts/mask_layers.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/mask_layers.py $(METAL_START)/6_final.gds $(BUILD)/6_final.gds \
	  --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@

.PHONY: scan-definition-check
scan-definition-check: $(HANDOFF)/dpde_scan.json
	@$(PYTHON) scripts/scan_definition.py $(METAL_START)/scan_chains.txt $(METAL_START)/6_final.v $(BUILD)/reports/start_scan.json > /dev/null
	@if cmp -s $(BUILD)/reports/start_scan.json $(HANDOFF)/dpde_scan.json; then \
	  echo "PASS scan definition: byte for byte as $(METAL_START)'s chains give it"; \
	else echo "FAIL scan definition: differs from $(METAL_START)'s"; exit 1; fi
endif
