# dpde: build, checks and sign-off
# The tools behind each stage are set in tools/tools.mk.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan bumps place vt-mix cts route eco final measure core-skew hold-share vt-share check-final checks ir-steps picture cases bench ci early check-floorplan equivalence gate-scan gate-bist gate-reset gate-faults signoff signoff-level clean FORCE

BUILD := build/dpde
DESIGN := design.json
PYTHON ?= python3

include tools/tools.mk

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
BENCH_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN)'))['bench']['top'])")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")
MACRO_MODELS := $(shell $(PYTHON) -c "import json; print(' '.join(m['model'] for m in json.load(open('$(DESIGN)'))['macros']))")
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# layout files that every stage sources; a new shared one belongs here
# (with the released scan pins that they read; a speed grade adds its own
# settings, flow/settings_VARIANT.tcl)
FLOW_COMMON := flow/settings.tcl flow/checks.tcl flow/scan.tcl $(LAYOUT_HOOKS) $(if $(FLOW_VARIANT),flow/settings_$(FLOW_VARIANT).tcl) flow/scan_pins_release_1_0.tcl $(FLOW_EXTRA)

# A speed grade (fast.mk) sets its core clock period and settings variant in
# the environment, where the constraints and layout scripts read them.
ifneq ($(DPDE_CLK_PERIOD),)
export DPDE_CLK_PERIOD
endif
ifneq ($(FLOW_VARIANT),)
export FLOW_VARIANT
endif
ifneq ($(SPARE_TABLE),)
export SPARE_TABLE
endif

all: place

# Each stage depends on a hash of what it reads. The hash file is rewritten
# only when that content changes, so a stage is redone on content, not dates.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@$(PYTHON) scripts/stage_hash.py $@ $(STAGE_INPUTS) --text "$(TOOL_VERSIONS)" --text "$(STAGE_SETTINGS)" \
	  $(if $(FLOW_VARIANT),--text "$(FLOW_VARIANT) $(DPDE_CLK_PERIOD)")

# synthesis
$(BUILD)/1_synth.hash: STAGE_INPUTS = $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_INPUTS) scripts/unit_cells.py
$(BUILD)/1_synth.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(SYNTH_THREADS)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(synthesize)
	@$(PYTHON) scripts/unit_cells.py $@ $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --out $(BUILD)/reports/synth_units.txt

synth: $(BUILD)/1_synth.v

# floorplan, scan swap and power grid
$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v
$(BUILD)/2_floorplan.hash: STAGE_INPUTS = $(BUILD)/1_synth.v $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl
$(BUILD)/2_floorplan.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call layout,floorplan,2_floorplan)

$(BUILD)/2_floorplan.def: $(BUILD)/2_floorplan.odb

floorplan: $(BUILD)/2_floorplan.odb

# IR sources under the bumps, from the floorplan's supply straps; make bumps
# copies them to the committed file that sign-off reads
$(BUILD)/dpde_bumps.toml: $(BUILD)/2_floorplan.def scripts/power_bumps.py
	$(PYTHON) scripts/power_bumps.py $< $@

bumps: $(BUILD)/dpde_bumps.toml
	cp $< signoff/dpde_bumps.toml

# global placement, scan stitching, repair and detailed placement
$(BUILD)/3_place.hash: $(BUILD)/2_floorplan.odb
$(BUILD)/3_place.hash: STAGE_INPUTS = $(BUILD)/2_floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl
$(BUILD)/3_place.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS)

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(call layout,place,3_place)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb

place: $(BUILD)/3_place.odb

# clock tree, routing and the final database
$(BUILD)/4_cts.hash: $(BUILD)/3_place.odb
$(BUILD)/4_cts.hash: STAGE_INPUTS = $(BUILD)/3_place.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl
$(BUILD)/4_cts.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(call layout,cts,4_cts)

ifeq ($(ECO_START),)
$(BUILD)/5_route.hash: $(BUILD)/4_cts.odb
$(BUILD)/5_route.hash: STAGE_INPUTS = $(BUILD)/4_cts.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route.tcl
$(BUILD)/5_route.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS)

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(call layout,route,5_route)
else
# a functional ECO (eco.mk): the release's final database with the new
# cones, placed in free sites and routed incrementally
$(BUILD)/5_route.hash: $(ECO_START) $(BUILD)/eco_edits.tcl
$(BUILD)/5_route.hash: STAGE_INPUTS = $(ECO_START) $(ECO_SCAN_TABLE) $(BUILD)/eco_edits.tcl $(CONSTRAINTS) $(FLOW_COMMON) flow/functional_eco.tcl
$(BUILD)/5_route.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS)

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	ECO_START_DB=$(ECO_START) ECO_EDITS=$(BUILD)/eco_edits.tcl ECO_SCAN_TABLE=$(ECO_SCAN_TABLE) $(call layout,functional_eco,5_route)
endif

# hold ECO on the routed database; after a functional ECO the release's
# cells stay locked through it and are released afterwards
$(BUILD)/5_eco.hash: $(BUILD)/5_route.odb
$(BUILD)/5_eco.hash: STAGE_INPUTS = $(BUILD)/5_route.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/eco.tcl $(if $(ECO_START),flow/eco_release.tcl)
$(BUILD)/5_eco.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS)

$(BUILD)/5_eco.odb: $(BUILD)/5_eco.hash
	$(call layout,eco,5_eco)
	$(if $(ECO_START),$(call layout,eco_release,5_eco_release))

$(BUILD)/6_final.hash: $(BUILD)/5_eco.odb
$(BUILD)/6_final.hash: STAGE_INPUTS = $(BUILD)/5_eco.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/final.tcl
$(BUILD)/6_final.hash: STAGE_SETTINGS = $(PLATFORM_DIR) $(LAYOUT_THREADS)

$(BUILD)/6_final.def: $(BUILD)/6_final.hash
	$(call layout,final,6_final)

# a metal-only ECO: the spare cells of METAL_ECO_START rewired as
# METAL_ECO_EDITS lists, routed again in BUILD (spare.mk's metal-trial)
metal-eco:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_EDITS=$(METAL_ECO_EDITS) $(call layout,metal_eco,6_metal_eco)
	@grep -E '^metal ECO' $(BUILD)/logs/6_metal_eco.log

# GDS: the final DEF with the cells' own layouts, streamed by KLayout
$(BUILD)/6_gds.hash: $(BUILD)/6_final.def
$(BUILD)/6_gds.hash: STAGE_INPUTS = $(BUILD)/6_final.def scripts/merge_gds.py flow/settings.tcl
$(BUILD)/6_gds.hash: STAGE_SETTINGS = $(PLATFORM_DIR)

$(BUILD)/6_final.gds: $(BUILD)/6_gds.hash
	$(PYTHON) scripts/merge_gds.py $(BUILD)/6_final.def $@ > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/6_gds.log

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.def $(BUILD)/6_final.gds

# the final layout's timing in every mode at SS and FF, core skew, the scan
# enable tree, hold buffer area and classes, and Vt mix, each in the layout
# tool or Python; any that fails stops
MODES := func shift capture mbist
measure: $(BUILD)/6_final.def core-skew hold-share vt-share
	@for mode in $(MODES); do for corner in ss ff; do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner $(call measure_layout,scripts/mode_timing.tcl,6_timing_$${mode}_$$corner); \
	  echo "$$mode $$corner: $$(head -4 $(BUILD)/reports/6_timing_$${mode}_$$corner.rpt | tr '\n' ' ')"; \
	done; done
	@for corner in ss ff; do \
	  TIMING_CORNER=$$corner $(call measure_layout,scripts/scan_enable_timing.tcl,6_scan_enable_$$corner); \
	  cat $(BUILD)/reports/6_scan_enable_$$corner.rpt; \
	done
	@$(call measure_layout,scripts/hold_classes.tcl,6_hold_classes)
	@cat $(BUILD)/reports/6_hold_classes.txt

# worst setup slack at SS by path class with the core clock at PERIOD (ps),
# on sign-off's extraction where TIMING_SPEF names it
period-classes: $(BUILD)/6_final.def
	@DPDE_CLK_PERIOD=$(PERIOD) CLASSES_OUT=$(BUILD)/reports/6_period_classes_$(PERIOD).txt $(if $(TIMING_SPEF),TIMING_SPEF=$(TIMING_SPEF)) \
	  $(call measure_layout,scripts/period_classes.tcl,6_period_classes)
	@cat $(BUILD)/reports/6_period_classes_$(PERIOD).txt

# the specification's targets that sign-off does not measure, one each
core-skew: $(BUILD)/6_final.def
	@$(call measure_layout,scripts/core_skew.tcl,6_core_skew)
	@grep -E '^(skew|core skew)' $(BUILD)/logs/6_core_skew.log

hold-share: $(BUILD)/6_final.def
	$(PYTHON) scripts/hold_share.py $(BUILD)/6_final.v $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --out $(BUILD)/reports/6_hold_share.txt

vt-share: $(BUILD)/6_final.def
	$(PYTHON) scripts/unit_cells.py $(BUILD)/6_final.v $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --out $(BUILD)/reports/6_final_units.txt | tail -1

# the floorplan and scan targets on the final layout
# (after a functional ECO, against the release's floorplan, which it keeps)
check-final: $(BUILD)/6_final.def
	$(if $(ECO_START),FLOORPLAN_DEF=$(ECO_RELEASE)/2_floorplan.def) $(PYTHON) scripts/check_floorplan.py $(BUILD)/6_final.def --tool "$(MEASURE_TOOL)"

# the project's own checks of the final layout and the views, a verdict
# line each; fails when any fails
checks: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	@scripts/own_checks.sh $(BUILD)/checks

# the static drop split into the grid's steps, from the activity of a
# sign-off run (IR_RUN, its output folder)
IR_RUN ?= build/signoff/dpde
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
ir-steps: $(BUILD)/6_final.def
	$(PYTHON) scripts/ir_steps.py --layout $< --lef $(LAYOUT_LEFS) --power $(IR_RUN)/power/instances.tsv \
	  --bumps signoff/dpde_bumps.toml --out $(BUILD)/ir_steps

# layout picture of the final DEF; make picture copies it to the committed
# doc/layout.png that the README shows
# (after a functional ECO, doc/layout_eco.png with the ECO's cells in red;
# on the spare cell layout, doc/layout_spare.png with the spares marked)
PICTURE := doc/layout.png
$(BUILD)/layout.png: $(BUILD)/6_final.def scripts/layout_picture.py flow/settings.tcl
	$(PYTHON) scripts/layout_picture.py $< $@ $(if $(ECO_START),--mark-all-but $(BUILD)/eco_release_cells.txt) $(if $(SPARE_TABLE),--mark-prefix spare_) > $(BUILD)/logs/layout_picture.log 2>&1 || { tail -5 $(BUILD)/logs/layout_picture.log; exit 1; }
	@tail -1 $(BUILD)/logs/layout_picture.log

picture: $(BUILD)/layout.png
	cp $< $(PICTURE)

# netlist of the placed design, its cells by unit and its Vt mix
$(BUILD)/3_place.v: $(BUILD)/3_place.odb
	$(call layout_netlist,$<,$@)

$(BUILD)/reports/3_place_units.txt: $(BUILD)/3_place.v scripts/unit_cells.py
	@$(PYTHON) scripts/unit_cells.py $< $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --out $@

vt-mix: $(BUILD)/reports/3_place_units.txt

# equivalence of the placed netlist with the RTL
$(BUILD)/equivalence.hash: $(BUILD)/3_place.v
$(BUILD)/equivalence.hash: STAGE_INPUTS = $(BUILD)/3_place.v $(RTL_FILES) $(EQUIV_INPUTS)

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.hash
	$(call prove_equivalent,$(BUILD)/3_place.v)
	touch $@

equivalence: $(BUILD)/equivalence.pass

# sign-off's constraint and tap checks on the placed design
early: $(BUILD)/3_place.def
	signoff run -j 4 $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# placed design and flow settings against the floorplan and scan targets
check-floorplan: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.def --tool "$(MEASURE_TOOL)"

# gate-level checks on a layout stage's netlist (GATE_NETLIST=build/dpde/6_final.v
# for the final one): scan shift through every chain, BIST through the TAP,
# the four-state reset on the RTL and the netlist, and the checks' own faults.
# The chains and TAP codes come from the hand-off scan definition and
# instruction list.
GATE_NETLIST ?= $(BUILD)/3_place.v
GATE_SCAN_DEFINITION ?= $(BUILD)/handoff/dpde_scan.json
GATE_TAP ?= $(BUILD)/handoff/dpde_tap.json
GATE_RUN = --sim tools/gate_sim.sh --netlist $(GATE_NETLIST) --design $(DESIGN)

gate-scan: $(GATE_NETLIST) $(GATE_SCAN_DEFINITION) $(GATE_TAP)
	$(PYTHON) scripts/gate_check.py scan $(GATE_RUN) --scan-definition $(GATE_SCAN_DEFINITION) --tap $(GATE_TAP) --out $(BUILD)/gate

gate-bist: $(GATE_NETLIST) $(GATE_TAP)
	$(PYTHON) scripts/gate_check.py bist $(GATE_RUN) --tap $(GATE_TAP) --out $(BUILD)/gate

gate-reset: $(GATE_NETLIST) $(GATE_TAP)
	$(PYTHON) scripts/gate_check.py reset $(GATE_RUN) --tap $(GATE_TAP) --rtl --out $(BUILD)/gate

gate-faults: $(GATE_NETLIST) $(GATE_SCAN_DEFINITION) $(GATE_TAP)
	$(PYTHON) scripts/gate_faults.py $(GATE_RUN) --scan-definition $(GATE_SCAN_DEFINITION) --tap $(GATE_TAP) --out $(BUILD)/gate/faults

# Release 1.0's bench for sign-off: the locked bench with the BIST request
# parts (eco/repair_bench_1_0.patch) in a copy under build/dpde_tree, whose
# design.json release 1.0's configuration names; make tree-bench runs it
TREE_BUILD := build/dpde_tree
TREE_PATCHES := eco/repair_bench_1_0.patch
.PHONY: bench-tree tree-bench

$(TREE_BUILD)/tree.hash: FORCE
	@mkdir -p $(TREE_BUILD)/logs
	@$(PYTHON) scripts/stage_hash.py $@ $(TREE_PATCHES) $(DESIGN) $(RTL_FILES) $(BENCH_FILES) scripts/eco_tree.py

$(TREE_BUILD)/design.json: $(TREE_BUILD)/tree.hash
	$(PYTHON) scripts/eco_tree.py --patch $(TREE_PATCHES) --out $(TREE_BUILD)/src --design-out $@ > $(TREE_BUILD)/logs/tree.log 2>&1 || { cat $(TREE_BUILD)/logs/tree.log; exit 1; }
	@tail -1 $(TREE_BUILD)/logs/tree.log

bench-tree: $(TREE_BUILD)/design.json

tree-bench: $(TREE_BUILD)/design.json
	@$(MAKE) --no-print-directory BUILD=$(TREE_BUILD) DESIGN=$(TREE_BUILD)/design.json bench

# test vectors from the reference model, and the model's own checks
cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/test_model.py

# quick local bench run in the simulator; RUNS="+test=single" picks runs
RUNS ?= $(shell $(PYTHON) -c "import json; print(' '.join(repr(run) for run in json.load(open('$(DESIGN)'))['bench'].get('plusargs') or ['']))")
bench: $(BUILD)/bench/files.f
	@for run in $(RUNS); do echo "bench run: $$run"; $(call simulate,$<,$$run) || exit 1; done

$(BUILD)/bench/files.f: $(DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) > $@

# the CI sequence, as .ci/run calls it
ci:
	@scripts/ci.sh

# The whole sign-off from committed files: the final layout and its GDS,
# the sign-off command (SIGNOFF_FLAGS=--record renews runs/signoff.csv), its
# power and drop in scan shift, then the project's own checks and the
# hand-off views. Each prints its verdict lines; any failure fails the target.
# make signoff does this for release 1.0, release 1.1's ECO layout (eco.mk),
# the speed grade of release 1.2 (fast.mk), the spare cell layout of
# release 1.3 (spare.mk) and release 1.4's new layout (metal.mk),
# each with its own configurations; signoff-level, eco-signoff,
# fast-signoff, spare-signoff and metal-signoff run one.
SIGNOFF_FLAGS ?=
# parallel checks of the sign-off command; its results do not depend on it
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIG := signoff/dpde.toml
SHIFT_CONFIG := signoff/dpde_shift.toml

# The five levels are signed off side by side, since one level leaves most
# cores idle while its longest gate-level runs finish. Release 1.0's layout,
# which release 1.1 starts from, and its LEF, which the later levels'
# pins are compared with, are built first, then release 1.3's layout, which
# release 1.4 starts from. The levels share the machine's cores
# (SIGNOFF_CORES) for their checks in proportion to the weight that ends
# each entry, and each keeps its own log in build/signoff_logs.
# The weights follow the gate-level runs of run 23, the longest group of
# each level: 4,000 s of simulation for release 1.0, about 10,000 s for
# releases 1.1 to 1.3 and 18,500 s for release 1.4, whose bench adds runs
# of estimates. With an equal share release 1.4 finished an hour after the
# others.
SIGNOFF_CORES ?= $(shell nproc)
SIGNOFF_LEVELS := dpde:signoff-level:2 eco:eco-signoff:3 fast:fast-signoff:3 spare:spare-signoff:3 metal:metal-signoff:5
SIGNOFF_LOGS := build/signoff_logs
ifeq ($(ECO_START)$(FLOW_VARIANT),)
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "release 1.0's layout and LEF, $$(date '+%H:%M:%S')"
	@$(MAKE) --no-print-directory $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/dpde_bumps.toml $(BUILD)/handoff/dpde.lef eco-tree \
	  > $(SIGNOFF_LOGS)/release_1_0_layout.log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/release_1_0_layout.log; exit 1; }
	@echo "release 1.3's layout, $$(date '+%H:%M:%S')"
	@$(MAKE) --no-print-directory spare-final metal-tree \
	  > $(SIGNOFF_LOGS)/release_1_3_layout.log 2>&1 || { tail -20 $(SIGNOFF_LOGS)/release_1_3_layout.log; exit 1; }
	@weights=0; for entry in $(SIGNOFF_LEVELS); do weights=$$(( weights + $${entry##*:} )); done; \
	echo "$(words $(SIGNOFF_LEVELS)) levels side by side on $(SIGNOFF_CORES) cores, $$(date '+%H:%M:%S')"; \
	for entry in $(SIGNOFF_LEVELS); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; target=$${rest%%:*}; \
	  jobs=$$(( ($(SIGNOFF_CORES) * $${entry##*:} + weights / 2) / weights )); [ $$jobs -ge 1 ] || jobs=1; \
	  echo "$$level: $$jobs parallel checks"; \
	  ( start=$$SECONDS; \
	    $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$$jobs > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	    status=$$?; echo $$status > $(SIGNOFF_LOGS)/$$level.status; \
	    echo "$$level finished with status $$status after $$(( (SECONDS - start) / 60 )) min, $$(date '+%H:%M:%S')" ) & \
	done; \
	wait; \
	failed=0; \
	for entry in $(SIGNOFF_LEVELS); do \
	  level=$${entry%%:*}; \
	  case $$level in \
	    dpde) echo "release 1.0 (dpde):" ;; \
	    eco) echo "release 1.1 (ECO, dpde_eco):" ;; \
	    fast) echo "release 1.2 (speed grade, dpde_fast):" ;; \
	    spare) echo "release 1.3 (spare cells, dpde_spare):" ;; \
	    metal) echo "release 1.4 (back-to-back estimates, dpde_metal):" ;; \
	  esac; \
	  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +(fail|pass) |^SIGNOFF|^own checks|^make' $(SIGNOFF_LOGS)/$$level.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null)" = 0 ] || failed=1; \
	done; \
	exit $$failed
else
signoff: signoff-level
endif

signoff-level: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(if $(ECO_START),,$(BUILD)/dpde_bumps.toml) $(if $(ECO_START)$(FLOW_VARIANT),,$(TREE_BUILD)/design.json)
	@failed=0; \
	$(if $(ECO_START),$(MAKE) --no-print-directory frozen-check || failed=1;) \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(BUILD)/logs/signoff.log || { echo "FAIL sign-off: no verdict, see $(BUILD)/logs/signoff.log"; failed=1; }; \
	signoff run -j $(SIGNOFF_JOBS) $(SHIFT_CONFIG) --only power,ir --out build/signoff/$(basename $(notdir $(SHIFT_CONFIG))) > $(BUILD)/logs/signoff_shift.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|OPEN) +(power|ir)|^ +(fail|pass) |^SIGNOFF' $(BUILD)/logs/signoff_shift.log || { echo "FAIL shift sign-off: no verdict, see $(BUILD)/logs/signoff_shift.log"; failed=1; }; \
	BUILD=$(BUILD) scripts/own_checks.sh $(BUILD)/checks || failed=1; \
	exit $$failed

clean:
	rm -rf $(BUILD)

include handoff.mk
include eco.mk
include fast.mk
include spare.mk
include metal.mk
