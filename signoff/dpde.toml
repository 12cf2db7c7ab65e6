# dpde sign-off: the locked limits, and what follows the implementation
include = ["signoff/dpde.limits.toml"]
design = "design.json"

[files]
synth = "build/dpde/1_synth.v"
def = "build/dpde/6_final.def"
gds = "build/dpde/6_final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/dpde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpde_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpde_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dpde_mbist.sdc"]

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

# power on the accumulation phase of the workload run
[power]
from_ns = "accum_from_ns"
to_ns = "accum_to_ns"
