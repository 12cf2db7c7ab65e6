# Release 1.3: dpde_spare, release 1.1's function (the patched sources of
# eco.mk) laid out anew at 943 ps with groups of spare cells for metal-only
# ECOs, in release 1.0's outline, pins and mesh. The Makefile's own targets
# run for it in build/dpde_spare with the settings variant and the spare
# table. Included at the end of the Makefile.

.PHONY: spare-list metal-trial metal-trial-signoff

SPARE_BUILD := build/dpde_spare
SPARE_GROUPS := flow/spare_groups.txt

# any Makefile target on the spare layout: spare-final, spare-signoff,
# spare-measure, spare-place and so on
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) DESIGN=$(ECO_BUILD)/design.json \
  FLOW_VARIANT=spare FLOW_EXTRA="flow/spares.tcl $(SPARE_GROUPS)" SPARE_TABLE=$(SPARE_GROUPS) \
  SIGNOFF_CONFIG=signoff/dpde_spare.toml SHIFT_CONFIG=signoff/dpde_spare_shift.toml PICTURE=doc/layout_spare.png \
  LEF_REFERENCE=$(ECO_RELEASE)/handoff/dpde.lef

# The spare layout's hand-off check compares its LEF with release 1.0's,
# which these targets build first when it is missing.
spare-signoff spare-checks spare-handoff-check: $(ECO_RELEASE)/handoff/dpde.lef

spare-%: $(ECO_BUILD)/design.json FORCE
	@$(SPARE_MAKE) $(patsubst spare-%,%,$@)

# Inside the spare layout's own make: the spare cells of the final layout
# against the table, and their list for the ECO team.
ifneq ($(SPARE_TABLE),)
spare-cells: $(BUILD)/6_final.def
	$(PYTHON) scripts/check_spares.py --def $(BUILD)/6_final.def --table $(SPARE_TABLE) --lef $(LAYOUT_LEFS) \
	  --out $(BUILD)/reports/6_spare_cells.txt

$(HANDOFF)/dpde_spares.csv: $(BUILD)/6_final.def $(BUILD)/scan_chains.txt $(SPARE_TABLE) scripts/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py --def $(BUILD)/6_final.def --table $(SPARE_TABLE) --lef $(LAYOUT_LEFS) \
	  --scan $(BUILD)/scan_chains.txt --out $@

spare-list: $(HANDOFF)/dpde_spares.csv
endif

# A trial of the metal-only ECO procedure on the spare layout: the edits of
# eco/metal_trial.txt in build/dpde_metal_trial, and sign-off's frozen,
# equivalence and structure checks of the result against the layout.
METAL_TRIAL := build/dpde_metal_trial
metal-trial: spare-final
	@$(MAKE) --no-print-directory BUILD=$(METAL_TRIAL) FLOW_VARIANT=spare SPARE_TABLE=$(SPARE_GROUPS) \
	  METAL_ECO_START=$(SPARE_BUILD)/6_final.odb METAL_ECO_EDITS=eco/metal_trial.txt metal-eco
	signoff run -j $(SIGNOFF_JOBS) eco/metal_trial.toml --only frozen,equiv,structure --out build/signoff/dpde_metal_trial \
	  > $(METAL_TRIAL)/logs/signoff.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR) |^ +(pass|fail) |^figures|^SIGNOFF' $(METAL_TRIAL)/logs/signoff.log; exit $$status

# The trial's layout under every check of release 1.3's configuration and
# the frozen check (eco/metal_trial.toml): its GDS streamed as a level's,
# then the whole sign-off in a folder of its own.
metal-trial-signoff: metal-trial
	$(PYTHON) scripts/merge_gds.py $(METAL_TRIAL)/6_final.def $(METAL_TRIAL)/6_final.gds \
	  > $(METAL_TRIAL)/logs/6_gds.log 2>&1 || { tail -20 $(METAL_TRIAL)/logs/6_gds.log; exit 1; }
	@tail -1 $(METAL_TRIAL)/logs/6_gds.log
	signoff run -j $(SIGNOFF_JOBS) eco/metal_trial.toml $(SIGNOFF_FLAGS) --out build/signoff/dpde_metal_trial_all \
	  > $(METAL_TRIAL)/logs/signoff_all.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' $(METAL_TRIAL)/logs/signoff_all.log; exit $$status
