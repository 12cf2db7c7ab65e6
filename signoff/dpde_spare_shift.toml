# dpde_spare power and IR drop in scan shift; all but [power] as in
# dpde_spare.toml
include = ["signoff/dpde.limits.toml", "signoff/dpde_bumps.toml"]
design = "build/dpde_eco/design.json"

[files]
synth = "build/dpde_spare/1_synth.v"
def = "build/dpde_spare/6_final.def"
gds = "build/dpde_spare/6_final.gds"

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

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that passes from clk to reg_clk flops carries a lockup latch there, so shift holds across the two clock trees"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "rst_n and reg_rst_n each pass through a two-stage synchronizer in their own domain, assertion and release alike, and the clk and reg_clk flops take the synchronized reset as a synchronous clear; no clk or reg_clk flop has an asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in scan test mode the reset synchronizers are bypassed, so the tester drives both resets straight to the flops, timed against their clocks"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset clears the TAP flops directly and asynchronously, with recovery and removal timed against tck, so that no TCK edge is lost after release"

# handshakes between clk, reg_clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.host_req", "u_regs.status_req", "u_control.host_ack", "u_control.status_ack", "u_tap.bist_run", "u_tap.tap_active"]
reason = "request and acknowledge levels of the register port's two handshakes, the TAP's BIST request and its Test-Logic-Reset level, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
gated_by = ["u_tap.state"]
reason = "BIST done into tck through a two-stage synchronizer, which Test-Logic-Reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_kind", "u_regs.host_wdata", "u_regs.req_addr", "u_regs.loading"]
to = ["u_control.*"]
reason = "the register port holds a request's kind, address, data and LOADING stable while the request is high, and the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.host_rdata", "u_control.host_refused", "u_control.status"]
to = ["u_regs.*"]
reason = "the core holds its answer and status snapshot stable until the acknowledge returns, and the register port takes them only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mode"]
reason = "the controller copies MBIST_MODE into u_control.bist_mode_run only in the cycle that the synchronized MBIST_RUN request rises, two to three clk cycles after its Update-IR; MBIST_MODE changes only in an Update-DR with MBIST_MODE in the instruction register, at least 13 tck cycles (260 ns) after that Update-IR, and every run reads the copy"

[[crossing]]
scheme = "qualified"
from = ["gen_capture_mem[*].u_mem.fail", "gen_capture_mem[*].u_mem.fail_addr", "u_coupling_mem.fail", "u_coupling_mem.fail_addr", "gen_gram_mem[*].u_mem.fail", "gen_gram_mem[*].u_mem.fail_addr", "u_solver_mem.fail", "u_solver_mem.fail_addr", "u_mbist.refused"]
to = ["u_tap.dr"]
reason = "BIST results stay stable after a run, and Capture-DR of MBIST_STATUS takes them only while the synchronized done is high"

# IR sources: signoff/dpde_bumps.toml, made by make bumps from the layout
[[rebuilt]]
committed = "signoff/dpde_bumps.toml"
built = "build/dpde_spare/dpde_bumps.toml"

# power over the shift burst of the shift_power run, at the shift clocks
[power]
mode = "shift"
workload = "+test=shift_power +period_ns=10"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
