# Tool commands behind the Makefile's stages. Only this folder names the tools.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Liberty files that synthesis, the equivalence check and the cell report read
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
STD_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

# synthesis: 1_synth.v, its stages for the equivalence check, and the log
SYNTH_INPUTS = tools/synth.tcl tools/bindings/dpde_icg.sv
define synthesize
SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(BUILD) $(RTL_FILES) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
grep -E '^(Note|Warning|ERROR): \[(FLOW-04|PROOF|SV-|SDC-)' $(BUILD)/logs/1_synth.log || true
endef

# layout stages: flow/STAGE.tcl, with BUILD_DIR, PLATFORM_DIR and the hook
# folder, whose files every stage reads
LAYOUT_HOOKS := $(sort $(wildcard tools/hooks/*.tcl))
define layout
BUILD_DIR=$(BUILD) FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(BUILD)/logs/$(2).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
endef

# measurement scripts on a layout's DEF: $(1) the script, $(2) the log
# name, with the script's own variables set in front of the call
MEASURE_THREADS ?= 4
MEASURE_TOOL = laypnr -exit -no_init -no_splash -threads $(MEASURE_THREADS)
define measure_layout
BUILD_DIR=$(BUILD) $(MEASURE_TOOL) -log $(BUILD)/logs/$(2).log $(1) > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
endef

# netlist of a layout stage, for the equivalence check
define layout_netlist
STAGE_DB=$(1) NETLIST=$(2) laypnr -exit -no_splash -log $(BUILD)/logs/$(notdir $(2)).log tools/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/$(notdir $(2)).log; exit 1; }
endef

# equivalence of a layout stage's netlist with the RTL
EQUIV_INPUTS = tools/equivalence.sh tools/write_netlist.tcl tools/bindings/dpde_icg.sv
define prove_equivalent
tools/equivalence.sh $(1) $(BUILD)/equivalence $(RTL_FILES)
endef

# quick bench run in the simulator, one run a plusargs entry of design.json
define simulate
poppy sim -f $(1) --top $(BENCH_TOP) --seed 1 $(2)
endef

# hand-off views of the final layout: flow/SCRIPT.tcl, with its settings
# as the third argument (VIEW_MODE=func VIEW_CORNER=ss)
VIEW_THREADS ?= 4
define layout_view
$(3) BUILD_DIR=$(BUILD) FLOW_HOOKS=tools/hooks laypnr -exit -no_splash -threads $(VIEW_THREADS) -log $(BUILD)/logs/$(2).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
endef
