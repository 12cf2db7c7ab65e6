# Hand-off views of the final layout, for the chip and test teams, and their
# checks. Included at the end of the Makefile, whose variables it uses.

.PHONY: handoff handoff-check tap-table

HANDOFF := $(BUILD)/handoff
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff
FINAL_VIEW_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(FLOW_COMMON)

HANDOFF_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dpde_$(mode)_$(corner)))
HANDOFF_FILES := $(HANDOFF)/dpde.gds $(HANDOFF)/dpde.lef $(HANDOFF)/dpde.v \
  $(HANDOFF)/dpde_rcmax.spef $(HANDOFF)/dpde_rcmin.spef \
  $(addsuffix .sdc,$(HANDOFF_TIMING)) $(addsuffix .lib,$(HANDOFF_TIMING)) \
  $(HANDOFF)/dpde_scan.json $(HANDOFF)/dpde_tap.json $(if $(SPARE_TABLE),$(HANDOFF)/dpde_spares.csv)

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# copies of the final layout
$(HANDOFF)/dpde.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dpde.v: $(BUILD)/6_final.def
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

# The kit has one set of extraction rules, so the maximum and minimum RC
# corners are the same extraction.
$(HANDOFF)/dpde_rcmax.spef $(HANDOFF)/dpde_rcmin.spef: $(BUILD)/6_final.def
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.spef $@

# abstract
$(VIEWS)/abstract.hash: $(BUILD)/6_final.def
$(VIEWS)/abstract.hash: STAGE_INPUTS = $(FINAL_VIEW_INPUTS) flow/abstract.tcl
$(VIEWS)/abstract.hash: STAGE_SETTINGS = $(PLATFORM_DIR)

$(HANDOFF)/dpde.lef: $(VIEWS)/abstract.hash
	$(call layout_view,abstract,view_abstract)

# constraints of each mode as the timer resolves them, then one file for
# each corner with the budgets as plain delays and the reasons as comments
define mode_constraints
$(VIEWS)/sdc_$(1).hash: $(BUILD)/6_final.def
$(VIEWS)/sdc_$(1).hash: STAGE_INPUTS = $(FINAL_VIEW_INPUTS) $(CONSTRAINTS) flow/mode_sdc.tcl
$(VIEWS)/sdc_$(1).hash: STAGE_SETTINGS = $(PLATFORM_DIR)

$(VIEWS)/dpde_$(1).timer.sdc $(VIEWS)/dpde_$(1).arrivals &: $(VIEWS)/sdc_$(1).hash
	$$(call layout_view,mode_sdc,view_sdc_$(1),VIEW_MODE=$(1))
endef
$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

# timing models, one corner a session
define mode_views
$(HANDOFF)/dpde_$(1)_$(2).sdc: $(VIEWS)/dpde_$(1).timer.sdc $(VIEWS)/dpde_$(1).arrivals $(CONSTRAINTS) scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_sdc.py $(VIEWS)/dpde_$(1).timer.sdc $(VIEWS)/dpde_$(1).arrivals constraints/dpde_$(1).sdc $(2) $$@

$(VIEWS)/model_$(1)_$(2).hash: $(HANDOFF)/dpde_$(1)_$(2).sdc
$(VIEWS)/model_$(1)_$(2).hash: STAGE_INPUTS = $(FINAL_VIEW_INPUTS) $(HANDOFF)/dpde_$(1)_$(2).sdc flow/timing_model.tcl
$(VIEWS)/model_$(1)_$(2).hash: STAGE_SETTINGS = $(PLATFORM_DIR)

$(HANDOFF)/dpde_$(1)_$(2).lib: $(VIEWS)/model_$(1)_$(2).hash
	$$(call layout_view,timing_model,view_model_$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2))
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_views,$(mode),$(corner)))))

# scan chains and TAP instructions for the test team
$(HANDOFF)/dpde_scan.json: $(BUILD)/6_final.def $(BUILD)/scan_chains.txt doc/tap_instructions.toml scripts/scan_definition.py
	$(PYTHON) scripts/scan_definition.py $(BUILD)/scan_chains.txt $(BUILD)/6_final.v $@

TAP_LIST_INPUTS := doc/tap_instructions.toml rtl/dpde_tap.sv rtl/dpde_mbist.sv rtl/dpde_pkg.sv doc/interface.rst scripts/tap_list.py

$(HANDOFF)/dpde_tap.json: $(TAP_LIST_INPUTS)
	$(PYTHON) scripts/tap_list.py --json $@

# the TAP table of the integration notes, committed
tap-table:
	$(PYTHON) scripts/tap_list.py --rst doc/tap_instructions.rst

# Each check prints its verdict line and keeps its output in
# build/dpde/handoff_check; the target fails when any check fails.
# A later layout that must drop into release 1.0's place names release
# 1.0's LEF as LEF_REFERENCE; its pins and size are compared with it, and
# the whole file must be the same.
HANDOFF_CHECK := $(BUILD)/handoff_check
handoff-check: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	$(if $(LEF_REFERENCE),$(PYTHON) scripts/check_lef_pins.py $(LEF_REFERENCE) $(HANDOFF)/dpde.lef || failed=1;) \
	$(if $(LEF_REFERENCE),if cmp -s $(LEF_REFERENCE) $(HANDOFF)/dpde.lef; then echo "PASS lef equal: byte for byte $(LEF_REFERENCE)"; \
	  else echo "FAIL lef equal: differs from $(LEF_REFERENCE)"; failed=1; fi;) \
	$(PYTHON) scripts/check_liberty.py --flat-timer tools/flat_timing.sh --handoff $(HANDOFF) --build $(BUILD) \
	  --work $(HANDOFF_CHECK)/liberty --modes $(MODES) || failed=1; \
	$(PYTHON) scripts/check_lef.py $(HANDOFF)/dpde.lef $(BUILD)/6_final.def || failed=1; \
	$(PYTHON) scripts/tap_list.py --check-rst doc/tap_instructions.rst || failed=1; \
	for check in scan bist; do \
	  $(MAKE) --no-print-directory gate-$$check GATE_NETLIST=$(BUILD)/6_final.v > $(HANDOFF_CHECK)/gate_$$check.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) gate' $(HANDOFF_CHECK)/gate_$$check.log || { echo "FAIL gate $$check: no verdict, see $(HANDOFF_CHECK)/gate_$$check.log"; failed=1; }; \
	done; \
	exit $$failed
