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
  "_2954_",
  "hold11316",
  "hold13206",
  "hold13424",
  "hold9679",
  "rebuffer1744",
  "rebuffer2352",
  "rebuffer265",
  "rebuffer266",
  "rebuffer3095",
  "rebuffer3933",
  "rebuffer516",
  "rebuffer517",
  "rebuffer5504",
  "rebuffer5657",
  "rebuffer7452",
  "u_coef_link._147_",
  "u_coef_link._248_",
  "u_coef_link._249_",
  "u_coef_link._250_",
  "u_coef_link._252_",
  "u_coef_link._253_",
  "u_coef_link._254_",
  "u_coef_link._256_",
  "u_coef_link._257_",
  "u_control._0411_",
  "u_control._0412_",
  "u_control._0416_",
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
  "u_control._0445_",
  "u_control._0446_",
  "u_control._0447_",
  "u_control._0448_",
  "u_control._0449_",
  "u_control._0450_",
  "u_control._0451_",
  "u_control._0452_",
  "u_control._0453_",
  "u_control._0454_",
  "u_control._0455_",
  "u_control._0456_",
  "u_control._0457_",
  "u_control._0458_",
  "u_control._0459_",
  "u_control._0460_",
  "u_control._0461_",
  "u_control._0462_",
  "u_control._0615_",
  "u_control._0616_",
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
  "u_control._0631_",
  "u_control._0632_",
  "u_control._0633_",
  "u_control._0634_",
  "u_control._0635_",
  "u_control._0636_",
  "u_control._0637_",
  "u_control._0638_",
  "u_control._0639_",
  "u_control._0640_",
  "u_control._0641_",
  "u_control._0642_",
  "u_control._0643_",
  "u_control._0644_",
  "u_control._0645_",
  "u_control._0646_",
  "u_control._0647_",
  "u_control._0712_",
  "u_control._0713_",
  "u_control._0720_",
  "u_control._0721_",
  "u_control._0722_",
  "u_control._0723_",
  "u_control._0726_",
  "u_control._0727_",
  "u_control._0728_",
  "u_control._0729_",
  "u_control._0730_",
  "u_control.u_accum_cycles._179_",
  "u_control.u_load_cycles._174_",
  "u_control.u_load_cycles._175_",
  "u_control.u_solve_cycles._156_",
  "u_control.u_solve_cycles._157_",
  "u_datapath.u_capture._0066_",
  "u_datapath.u_seq._352_",
  "u_datapath.u_seq._357_",
  "u_regs._0622_",
  "u_regs._0623_",
  "u_regs._0624_",
  "u_regs._0625_",
  "u_regs._0626_",
  "u_regs._0627_",
  "u_regs._0872_",
  "u_regs._0873_",
  "u_regs._0874_",
  "u_regs._0954_",
  "u_regs._0955_",
  "u_regs._0957_",
  "u_regs._0958_",
  "u_regs._0959_",
  "u_regs._0960_",
  "u_regs._0961_",
  "u_regs._0962_",
  "u_regs._0963_",
  "u_regs._0964_",
  "u_regs._0965_",
  "u_regs._0966_",
  "u_regs._0967_",
  "u_regs._0968_",
  "u_regs._0978_",
  "u_regs._0979_",
  "u_regs._0980_",
  "u_regs._0981_",
  "u_regs._0982_",
  "u_regs._0988_",
  "u_regs._0989_",
  "u_regs._0990_",
  "u_regs._0991_",
  "u_regs._0992_",
  "u_regs._0993_",
  "u_solver._05820_",
  "u_solver._07193_",
  "u_solver._07194_",
  "u_solver._07195_",
  "u_solver._07196_",
  "u_solver._07197_",
  "u_solver._07198_",
  "u_solver._07199_",
  "u_solver._07200_",
  "u_solver._07201_",
  "u_solver._07202_",
  "u_solver._07206_",
  "u_solver._07207_",
  "u_solver._07212_",
  "u_solver._07213_",
  "u_solver._07214_",
  "u_solver._07215_",
  "u_solver._07217_",
  "u_solver._07218_",
  "u_solver._07220_",
  "u_solver._07221_",
  "u_solver._07222_",
  "u_solver._07223_",
  "u_solver._07224_",
  "u_solver._07225_",
  "u_solver._07226_",
  "u_solver._07227_",
  "u_solver._07228_",
  "u_solver._07229_",
  "u_solver._07230_",
  "u_solver._07231_",
  "u_solver._07232_",
  "u_solver._07233_",
  "u_solver._07234_",
  "u_solver._07235_",
  "u_solver._07236_",
  "u_solver._07237_",
  "u_solver._07238_",
  "u_solver._07239_",
  "u_solver._07240_",
  "u_solver._07241_",
  "u_solver._07242_",
  "u_solver._07243_",
  "u_solver._07244_",
  "u_solver._07245_",
  "u_solver._07246_",
  "u_solver._07247_",
  "u_solver._07248_",
  "u_solver._07249_",
  "u_solver._07250_",
  "u_solver._07251_",
  "u_solver._07252_",
  "u_solver._07253_",
  "u_solver._09702_",
  "u_solver._09740_",
  "u_solver._09741_",
  "u_solver._09742_",
  "u_solver._09743_",
  "u_solver._09782_",
  "u_solver._09784_",
  "u_solver._09785_",
  "u_solver._09786_",
  "u_solver._09787_",
  "u_solver._09788_",
  "u_solver._09789_",
  "u_solver._09790_",
  "u_solver._09791_",
  "u_solver._09792_",
  "u_solver._09793_",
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

# IR sources: the release's signoff/dpde_bumps.toml, since the ECO keeps the
# supply grid and bumps as they are

# power on the accumulation phase of the workload run
[power]
from_ns = "accum_from_ns"
to_ns = "accum_to_ns"
