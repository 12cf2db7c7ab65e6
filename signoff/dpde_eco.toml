# dpde release 1.1 sign-off: the abort command as a functional ECO on release
# 1.0's final layout; the locked limits, and what follows the implementation
include = ["signoff/dpde.limits.toml", "signoff/dpde_bumps.toml"]
design = "build/dpde_eco/design.json"

# Every tool's time-out tripled. The bench's abort run performs four whole
# estimates from power-up, and a confirming release run of four levels side
# by side on a slower machine took 1,991 s for it at gate level on a final
# netlist, 83% of the 2,400 s that patience 2 allowed. make signoff now runs
# five levels at once, and release 1.4's bench adds runs of estimates, so
# patience 3 (3,600 s) keeps that run under two thirds of its time-out.
# With five levels side by side in run 23 the abort runs took 1,017 to
# 1,385 s, 38% of it.
patience = 3

[files]
synth = "build/dpde_eco/1_synth.v"
def = "build/dpde_eco/6_final.def"
gds = "build/dpde_eco/6_final.gds"

# the release's final layout, of which the ECO changes only the new and
# changed cells and the nets they touch
[frozen]
start = "build/dpde/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
# removed cells, written by scripts/eco_frozen_except.py from the ECO's change report
except = [
  "_2976_",
  "hold13777",
  "hold13808",
  "rebuffer1364",
  "rebuffer265",
  "rebuffer4236",
  "rebuffer7386",
  "rebuffer7446",
  "rebuffer7520",
  "rebuffer7563",
  "u_coef_link._247_",
  "u_coef_link._248_",
  "u_coef_link._249_",
  "u_coef_link._251_",
  "u_coef_link._252_",
  "u_coef_link._253_",
  "u_coef_link._255_",
  "u_coef_link._256_",
  "u_coef_link._257_",
  "u_control._0392_",
  "u_control._0393_",
  "u_control._0407_",
  "u_control._0408_",
  "u_control._0409_",
  "u_control._0410_",
  "u_control._0411_",
  "u_control._0413_",
  "u_control._0414_",
  "u_control._0415_",
  "u_control._0416_",
  "u_control._0417_",
  "u_control._0418_",
  "u_control._0419_",
  "u_control._0420_",
  "u_control._0421_",
  "u_control._0422_",
  "u_control._0423_",
  "u_control._0424_",
  "u_control._0425_",
  "u_control._0426_",
  "u_control._0427_",
  "u_control._0428_",
  "u_control._0429_",
  "u_control._0430_",
  "u_control._0431_",
  "u_control._0432_",
  "u_control._0433_",
  "u_control._0434_",
  "u_control._0435_",
  "u_control._0436_",
  "u_control._0437_",
  "u_control._0438_",
  "u_control._0439_",
  "u_control._0440_",
  "u_control._0441_",
  "u_control._0442_",
  "u_control._0443_",
  "u_control._0444_",
  "u_control._0603_",
  "u_control._0604_",
  "u_control._0605_",
  "u_control._0606_",
  "u_control._0607_",
  "u_control._0608_",
  "u_control._0609_",
  "u_control._0610_",
  "u_control._0611_",
  "u_control._0612_",
  "u_control._0613_",
  "u_control._0614_",
  "u_control._0615_",
  "u_control._0616_",
  "u_control._0617_",
  "u_control._0618_",
  "u_control._0619_",
  "u_control._0620_",
  "u_control._0621_",
  "u_control._0622_",
  "u_control._0623_",
  "u_control._0624_",
  "u_control._0625_",
  "u_control._0626_",
  "u_control._0627_",
  "u_control._0628_",
  "u_control._0629_",
  "u_control._0630_",
  "u_control._0680_",
  "u_control._0681_",
  "u_control._0686_",
  "u_control._0687_",
  "u_control._0688_",
  "u_control._0689_",
  "u_control._0692_",
  "u_control._0693_",
  "u_control._0694_",
  "u_control.u_accum_cycles._179_",
  "u_control.u_load_cycles._176_",
  "u_control.u_load_cycles._177_",
  "u_control.u_solve_cycles._161_",
  "u_datapath.u_capture._0066_",
  "u_datapath.u_seq._202_",
  "u_datapath.u_seq._351_",
  "u_datapath.u_seq._352_",
  "u_datapath.u_seq._357_",
  "u_regs._0550_",
  "u_regs._0553_",
  "u_regs._0554_",
  "u_regs._0630_",
  "u_regs._0631_",
  "u_regs._0632_",
  "u_regs._0633_",
  "u_regs._0634_",
  "u_regs._0635_",
  "u_regs._0953_",
  "u_regs._0954_",
  "u_regs._0956_",
  "u_regs._0957_",
  "u_regs._0958_",
  "u_regs._0959_",
  "u_regs._0960_",
  "u_regs._0961_",
  "u_regs._0962_",
  "u_regs._0963_",
  "u_regs._0964_",
  "u_regs._0974_",
  "u_regs._0975_",
  "u_regs._0977_",
  "u_regs._0978_",
  "u_regs._0979_",
  "u_regs._0980_",
  "u_regs._0981_",
  "u_regs._0987_",
  "u_regs._0988_",
  "u_regs._0989_",
  "u_regs._0990_",
  "u_regs._0991_",
  "u_solver._07020_",
  "u_solver._07023_",
  "u_solver._07028_",
  "u_solver._07032_",
  "u_solver._07033_",
  "u_solver._07034_",
  "u_solver._07035_",
  "u_solver._07036_",
  "u_solver._07037_",
  "u_solver._07039_",
  "u_solver._07040_",
  "u_solver._07041_",
  "u_solver._07042_",
  "u_solver._07045_",
  "u_solver._07046_",
  "u_solver._07047_",
  "u_solver._07048_",
  "u_solver._07049_",
  "u_solver._07121_",
  "u_solver._07122_",
  "u_solver._07123_",
  "u_solver._07124_",
  "u_solver._07125_",
  "u_solver._07126_",
  "u_solver._07127_",
  "u_solver._07128_",
  "u_solver._07129_",
  "u_solver._07130_",
  "u_solver._07136_",
  "u_solver._07137_",
  "u_solver._07138_",
  "u_solver._07141_",
  "u_solver._07142_",
  "u_solver._07143_",
  "u_solver._07144_",
  "u_solver._07145_",
  "u_solver._07146_",
  "u_solver._07147_",
  "u_solver._07148_",
  "u_solver._07150_",
  "u_solver._07151_",
  "u_solver._07152_",
  "u_solver._07153_",
  "u_solver._07154_",
  "u_solver._07155_",
  "u_solver._07156_",
  "u_solver._07157_",
  "u_solver._07158_",
  "u_solver._07159_",
  "u_solver._07160_",
  "u_solver._07161_",
  "u_solver._07162_",
  "u_solver._07164_",
  "u_solver._07165_",
  "u_solver._07166_",
  "u_solver._07167_",
  "u_solver._07168_",
  "u_solver._07169_",
  "u_solver._09582_",
  "u_solver._09583_",
  "u_solver._09584_",
  "u_solver._09585_",
  "u_solver._09622_",
  "u_solver._09624_",
  "u_solver._09625_",
  "u_solver._09626_",
  "u_solver._09627_",
  "u_solver._09628_",
  "u_solver._09629_",
  "u_solver._09630_",
  "u_solver._09631_",
  "u_solver._09632_",
  "u_solver._09633_",
  "u_solver._09634_",
]
reason = "the ECO removes the gates and buffers that fed only the old next state of the registers it rebuilds; each is listed by name, and no other release cell moves or goes"

# the ECO's plan: 89 registers rebuilt, 10 of them new, about 760 gates of
# their new fan-in copied in and about 210 gates of their old fan-in swept,
# with room for the repair and hold buffers of the new paths; no release
# cell moves
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 260

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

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
from = ["u_regs.host_req", "u_regs.status_req", "u_control.host_ack", "u_control.status_ack", "u_tap.bist_run"]
reason = "request and acknowledge levels of the register port's two handshakes and the TAP's BIST request, each through a two-stage synchronizer"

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
reason = "the controller reads MBIST_MODE when a granted BIST run starts; the TAP procedure loads MBIST_MODE only before the MBIST_RUN update and never while a BIST request is held or a run is active, which keeps it stable at that read (a held run in this release has no other rule that keeps it stable, which release 1.4 repairs)"

[[crossing]]
scheme = "qualified"
from = ["gen_capture_mem[*].u_mem.fail", "gen_capture_mem[*].u_mem.fail_addr", "u_coupling_mem.fail", "u_coupling_mem.fail_addr", "gen_gram_mem[*].u_mem.fail", "gen_gram_mem[*].u_mem.fail_addr", "u_solver_mem.fail", "u_solver_mem.fail_addr", "u_mbist.refused"]
to = ["u_tap.dr"]
reason = "BIST results stay stable after a run, and Capture-DR of MBIST_STATUS takes them only while the synchronized done is high"

# IR sources: the release's signoff/dpde_bumps.toml, since the ECO keeps the
# supply grid and bumps as they are

# power on the accumulation phase of the workload run
[power]
from_ns = "accum_from_ns"
to_ns = "accum_to_ns"
