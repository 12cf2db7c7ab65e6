# Release 1.2: the 1.2 GHz speed grade dpde_fast, release 1.1's function
# (the patched sources of eco.mk) synthesized and laid out anew at 833 ps
# in release 1.0's outline, pins and mesh. The Makefile's own targets run
# for it in build/dpde_fast with the core clock period and the settings
# variant in the environment. Included at the end of the Makefile.

.PHONY: fast-design

FAST_BUILD := build/dpde_fast
FAST_PERIOD_PS := 833

$(FAST_BUILD)/design.hash: FORCE
	@mkdir -p $(FAST_BUILD)/logs
	@$(PYTHON) scripts/stage_hash.py $@ $(ECO_BUILD)/design.json scripts/speed_grade_design.py --text "$(FAST_PERIOD_PS)"

$(FAST_BUILD)/design.json: $(ECO_BUILD)/design.json $(FAST_BUILD)/design.hash
	$(PYTHON) scripts/speed_grade_design.py $(ECO_BUILD)/design.json $@ --period-ns $(shell $(PYTHON) -c "print($(FAST_PERIOD_PS) / 1000)")

fast-design: $(FAST_BUILD)/design.json

# any Makefile target on the speed grade: fast-final, fast-signoff,
# fast-measure, fast-bench and so on
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) DESIGN=$(FAST_BUILD)/design.json \
  DPDE_CLK_PERIOD=$(FAST_PERIOD_PS) FLOW_VARIANT=fast \
  SIGNOFF_CONFIG=signoff/dpde_fast.toml SHIFT_CONFIG=signoff/dpde_fast_shift.toml PICTURE=doc/layout_fast.png \
  LEF_REFERENCE=$(ECO_RELEASE)/handoff/dpde.lef

# The speed grade's hand-off check compares its LEF with release 1.0's,
# which these targets build first when it is missing.
fast-signoff fast-checks fast-handoff-check: $(ECO_RELEASE)/handoff/dpde.lef

fast-%: $(FAST_BUILD)/design.json FORCE
	@$(FAST_MAKE) $(patsubst fast-%,%,$@)

# Release 1.0's scan pins, which every layout's settings read, release
# 1.0's own included: make scan-pins writes the committed
# flow/scan_pins_release_1_0.tcl from release 1.0's final DEF, which keeps
# them where they stand
.PHONY: scan-pins
scan-pins: build/dpde/6_final.def
	$(PYTHON) scripts/scan_pin_table.py $< flow/scan_pins_release_1_0.tcl --release "release 1.0"
