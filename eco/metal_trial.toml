# The metal-only trial on release 1.3 (eco/metal_trial.txt) against its
# start; run with --only frozen
include = ["signoff/dpde.limits.toml"]
design = "build/dpde_eco/design.json"
name = "dpde_metal_trial"

[files]
synth = "build/dpde_spare/1_synth.v"
def = "build/dpde_metal_trial/6_final.def"

[frozen]
start = "build/dpde_spare/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# macros: the kit's LEF and typical Liberty, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, lockup latches and chains are put in by the layout flow after synthesis"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that passes from clk to reg_clk flops carries a lockup latch there, so shift holds across the two clock trees"
