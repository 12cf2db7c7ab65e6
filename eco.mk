# Release 1.1: the abort command, built as a functional ECO on release 1.0's
# final layout. The release's sources are patched in a copy under the ECO's
# build folder, and the Makefile's own targets then run there, with the
# routed database made by flow/functional_eco.tcl. Included at the end of
# the Makefile.

.PHONY: eco-tree

ECO_BUILD := build/dpde_eco
# the abort command, and the BIST request parts of the bench, which the
# levels built from these sources share (the request repair itself is in
# the release's RTL)
ECO_PATCHES := eco/abort_rtl.patch eco/abort_bench.patch eco/repair_bench_1_1.patch
ECO_RELEASE := build/dpde

# Inside the ECO's own make, where ECO_START is set: the edits that copy
# each changed register's new fan-in cone from the patched synthesis.
ECO_REGISTERS := eco/abort_registers.txt
ifneq ($(ECO_START),)
$(BUILD)/eco_edits.hash: $(BUILD)/1_synth.v
$(BUILD)/eco_edits.hash: STAGE_INPUTS = $(BUILD)/1_synth.v $(ECO_RELEASE)/1_synth.v $(ECO_REGISTERS) scripts/eco_cones.py

$(BUILD)/eco_edits.tcl: $(BUILD)/eco_edits.hash
	$(PYTHON) scripts/eco_cones.py --old $(ECO_RELEASE)/1_synth.v --new $(BUILD)/1_synth.v \
	  --registers $(ECO_REGISTERS) --lef $(LAYOUT_LEFS) --out $@ > $(BUILD)/logs/eco_cones.log 2>&1 || { tail -20 $(BUILD)/logs/eco_cones.log; exit 1; }
	@tail -1 $(BUILD)/logs/eco_cones.log

# the cells that the ECO removed, as sign-off's frozen exceptions: make
# eco-frozen-list writes them into the committed configuration, and the
# ECO's sign-off checks them first
.PHONY: frozen-list frozen-check
frozen-list: $(BUILD)/6_final.def
	$(PYTHON) scripts/eco_frozen_except.py --changes $(BUILD)/reports/5_eco_changes.txt --config $(SIGNOFF_CONFIG)

frozen-check: $(BUILD)/6_final.def
	@$(PYTHON) scripts/eco_frozen_except.py --changes $(BUILD)/reports/5_eco_changes.txt --config $(SIGNOFF_CONFIG) --check
endif

# the patched copy of the sources and its design.json
$(ECO_BUILD)/tree.hash: FORCE
	@mkdir -p $(ECO_BUILD)/logs
	@$(PYTHON) scripts/stage_hash.py $@ $(ECO_PATCHES) $(DESIGN) $(RTL_FILES) $(BENCH_FILES) scripts/eco_tree.py

$(ECO_BUILD)/design.json: $(ECO_BUILD)/tree.hash
	$(PYTHON) scripts/eco_tree.py --patch $(ECO_PATCHES) --out $(ECO_BUILD)/src --design-out $@ > $(ECO_BUILD)/logs/tree.log 2>&1 || { cat $(ECO_BUILD)/logs/tree.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/tree.log

eco-tree: $(ECO_BUILD)/design.json

# any Makefile target on the ECO layout: eco-final, eco-signoff, eco-bench,
# eco-gate-scan and so on
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_BUILD)/design.json \
  ECO_START=$(ECO_RELEASE)/6_final.odb ECO_SCAN_TABLE=$(ECO_RELEASE)/scan_chains.txt \
  SIGNOFF_CONFIG=signoff/dpde_eco.toml SHIFT_CONFIG=signoff/dpde_eco_shift.toml PICTURE=doc/layout_eco.png

eco-%: $(ECO_BUILD)/design.json $(ECO_RELEASE)/6_final.def FORCE
	@$(ECO_MAKE) $(patsubst eco-%,%,$@)
