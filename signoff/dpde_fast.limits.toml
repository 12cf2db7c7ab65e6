# dpde_fast: the specification's limits of the 1.2 GHz speed grade, the same
# block as dpde with the core clock at 833 ps and the macro power scaled to it
kind = "block"
kit = "asap7"

# planned 50,000 cells; ceiling at twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 2.4

# shift: clk and reg_clk come from the tester at 100 MHz, in phase
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.02499]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the DFE abuts the south edge
[[timing.port]]
name = ["dfe_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# any other port, in any mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the assumed macro power at 943 ps, scaled with the access rate to 833 ps
[power.macro_mw]
fakeram_256x64 = 3.4
fakeram7_256x32 = 2.27
fakeregfile_128x64 = 2.27
fakeregfile_64x64 = 2.27

[routing]
top_layer = "M7"

# one capture's accumulation, in cycles as for dpde: 8 x 256 x 27 = 55,296 cycles and the pipeline fill
[[goal]]
figure = "bench_capture_cycles"
max = 55500

# the outline of dpde: 1.6:1 at 46% starting utilization gives a die of 216.00 x 135.00 um
[[goal]]
figure = "die_area_um2"
min = 28870
max = 29160
