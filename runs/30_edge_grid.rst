=========================================================================
Runs 30 and 31: the speed grade's LEF, and the release run of five levels
=========================================================================

Release run 29 signed off all five levels, but the speed grade's own
check ``lef equal`` failed: its LEF was not release 1.0's byte for byte.
Its M5 straps over the macros at 1.08 um (commit b0f5958, for its drop
with one bump array) put stacks to M8 at x = 1.62 um over capture macro
PA0 and at x = 213.84 um over PA7, and the abstract keeps the mesh
layers' shapes, so its M8 blockage beside the die's west and east edges
differed from release 1.0's (``runs/28_request_repair.rst``).

The cause
=========

The drop misses of run 28 were at the solver macro (VDD) and Gram macro
2 (VSS), in the north band, not at the capture macros. The capture
macros at the die edges can therefore keep release 1.0's 2.16 um pitch.

A first try moved the memories grid's straps by 1.08 um. That took the
stack off the west edge but still changed the M8 blockage, so it was
dropped. A second try gave PA0 and PA7 a macro grid of their own with
``define_pdn_grid -macro -instances`` and stopped in the floorplan stage::

    [ERROR PDN-1030] Unable to find instance: gen_capture_mem\[0\].u_mem.gen_macro_256x64.u_macro

The database name was right: a probe on the floorplan database found
each capture macro under that name with ``findInst``. The layout tool's
help on ``define_pdn_grid`` says that ``-instances`` takes regular
expressions, so the brackets and the backslashes of the name were read
as regular expression syntax. With each name quoted whole (every
metacharacter escaped, anchored at both ends) the grid found both
macros. A macro takes the first grid that names it: defined after the
memories grid, the new grid got no macro (``PDN-0182`` for each, then
``PDN-0217``), and defined before it, it got PA0 and PA7 and the
memories grid the other twelve macros.

Commit 687cffb defines that grid, ``edge_memories``, only where a
variant sets ``edge_macro_m5_pitch`` apart from ``macro_m5_pitch``; the
speed grade sets it to 2.16 um. The other levels' grids are unchanged:
release 1.0's floorplan DEF came out byte for byte (md5 f1bd77ac) in a
scratch clone.

Run 30: the speed grade's layout and figures
=============================================

In a scratch clone the new speed grade layout gave a LEF equal to release
1.0's (``cmp``), and ``signoff run --only power,ir,slack`` passed. The
layout was then built again from commit 687cffb in the main checkout
(final DEF md5 38e16ac1, the same as the scratch one), and sign-off's
figure checks (``signoff run -j 14 signoff/dpde_fast.toml --only
bench,placement,exceptions,slack,power,size,constrained,routing,ir
--record``) all passed in 11 min 36 s and wrote the speed grade's rows of
``runs/signoff.csv`` (commit 2636646). Against the rows of run 28:

+-----------------------------+-------------------+-------------------+
| figure                      | run 28            | run 30            |
+=============================+===================+===================+
| standard cell area          | 6,675.7 um2       | 6,639.7 um2       |
+-----------------------------+-------------------+-------------------+
| wire length                 | 379,498 um        | 372,767 um        |
+-----------------------------+-------------------+-------------------+
| setup at SS                 | +30.5 ps          | +32.2 ps          |
+-----------------------------+-------------------+-------------------+
| hold at FF                  | +0.1 ps           | +9.6 ps           |
+-----------------------------+-------------------+-------------------+
| power, workload             | 124.2 mW          | 124.3 mW          |
+-----------------------------+-------------------+-------------------+
| drop VDD                    | 2.10% (14.7 mV)   | 2.17% (15.2 mV)   |
+-----------------------------+-------------------+-------------------+
| drop VSS                    | 2.02% (14.2 mV)   | 2.02% (14.1 mV)   |
+-----------------------------+-------------------+-------------------+

The worst setup path is a reflection lane multiply
(``u_datapath.gen_reflect[1].u_lane.y_q[9]`` to ``u_lane.u_im.high[24]``),
the worst hold at FF the register port's input ``reg_addr[3]`` into
``u_regs.req_addr[3]``, and the worst VDD drop an input buffer on the
south edge at (188.1, 1.4) um; the VSS drop stays at Gram macro 2. The
DFE input ``dfe_cap_data[466]``, which held 0.1 ps of hold in run 28, is
no longer the worst path. The new layout's clock tree report
(``reports/4_cts_macro_clock.rpt``) puts the capture macros 28.4 to 52.2
ps ahead of the registers' mean arrival at SS, the Gram macros 46.7 to
57.4 ps, the coupling macro 38.8 ps and the solver macro 49.5 ps.

Release run 31
==============

A clean clone of 2a7df64 with the locked limits beside it ran ``make
signoff SIGNOFF_FLAGS=--release`` once, from 03:45:58 to 06:20:09 (2 h
34 min), with only short measurements of the main checkout beside it
(the speed grade's shift crossing hold and its layout picture, about two
minutes in all). The final DEFs of releases 1.0, 1.1, 1.3 and 1.4 were
byte for byte run 29's (7075d18e, 04010997, 56789f58, 2a30de23), and the
speed grade's was run 30's (38e16ac1)::

    dpde finished with status 0 after 133 min, 06:03:53
    spare finished with status 0 after 133 min, 06:04:04
    fast finished with status 0 after 139 min, 06:09:55
    eco finished with status 0 after 144 min, 06:14:48
    metal finished with status 0 after 149 min, 06:20:09

Each level gave ``SIGNOFF PASS`` with ``--release``, 30 passed, its
record check against the recorded figures (run 28 for releases 1.0, 1.1
and 1.3, run 30 for the speed grade, run 26 for release 1.4) among them,
each drop in scan shift passed, and the own checks passed on every level,
so ``make signoff`` ended with status 0. The speed grade's hand-off check
printed::

    PASS handoff_check: lef pins: 671 pins equal to build/dpde/handoff/dpde.lef
    PASS handoff_check: lef equal: byte for byte build/dpde/handoff/dpde.lef

Every figure of sign-off's reports for releases 1.0, 1.1, 1.3 and 1.4 was
the one of run 29 but the time of the bench runs in the simulator (19.6,
89.0, 92.3 and 339.0 s against 15.8, 71.1, 76.0 and 290.0 s), which
depends on the machine's load. The speed grade's, against run 29:

+-----------------------------+-------------------+-------------------+
| figure                      | run 29            | run 31            |
+=============================+===================+===================+
| setup at SS                 | +30.5 ps          | +32.2 ps          |
+-----------------------------+-------------------+-------------------+
| hold at FF (at SS)          | +0.1 ps (+3.8 ps) | +9.6 ps (+28.7    |
|                             |                   | ps)               |
+-----------------------------+-------------------+-------------------+
| power, workload             | 124.2 mW          | 124.3 mW          |
+-----------------------------+-------------------+-------------------+
| drop VDD / VSS, workload    | 2.10% / 2.02%     | 2.17% / 2.02%     |
+-----------------------------+-------------------+-------------------+
| shift power                 | 51.7 mW           | 51.6 mW           |
+-----------------------------+-------------------+-------------------+
| shift drop VDD / VSS        | 1.07% / 0.83%     | 1.14% / 0.90%     |
+-----------------------------+-------------------+-------------------+
| mean ``clk`` arrival, SS    | 213.6 ps          | 220.6 ps          |
+-----------------------------+-------------------+-------------------+
| mean ``reg_clk`` arrival,   | 193.9 ps          | 217.2 ps          |
| SS                          |                   |                   |
+-----------------------------+-------------------+-------------------+
| mean ``tck`` arrival, SS    | 171.9 ps          | 162.5 ps          |
+-----------------------------+-------------------+-------------------+
| clock skew (sign-off)       | 54.3 ps           | 45.2 ps           |
+-----------------------------+-------------------+-------------------+
| core skew (own)             | 53.1 ps           | 48.4 ps           |
+-----------------------------+-------------------+-------------------+
| hold buffers (own)          | 5.2%              | 4.4%              |
+-----------------------------+-------------------+-------------------+
| SLVT (own)                  | 13.3%             | 13.2%             |
+-----------------------------+-------------------+-------------------+
| largest model minus flat    | 0.5 ps            | 0.6 ps (late      |
| (hand-off check)            |                   | clock to output   |
|                             |                   | of ``scan_out[6]``|
|                             |                   | in shift at SS)   |
+-----------------------------+-------------------+-------------------+

In scan shift the speed grade's worst pins are the capture macros at the
ends of the row (PA7 on VDD, 7.98 mV; PA0 on VSS, 6.31 mV), which keep
the coarser straps; both stay far inside the 2.4%. The chains hold 462
and 463 flops with 4 lockup latches, as in run 29, and the gate-level
scan check shifted 2,874 times.

The gate-level abort runs on the final netlists took 1,200 to 1,411 s of
the 3,600 s that ``patience = 3`` allows. The longest checks per level
were mutants (7,263 to 7,786 s), gate-level simulation (6,706 to 7,458
s) and DRC (4,360 to 6,758 s).

Beside the run, the layout tool's timer on the speed grade's final
layout and SPEF with the shift constraints at FF
(``scripts/shift_crossing_hold.tcl``) gave 24.1 ps of hold from
``reg_clk`` to ``clk`` flops (``u_regs.loading[29]`` to
``u_control.solve_loading[29]``) and 19.3 ps from ``clk`` to ``reg_clk``
flops (``u_control.host_rdata[6]`` to ``u_regs.reg_rdata[6]``), against
29.5 and 22.6 ps on run 29's layout.

Not run: the request rules that Test-Logic-Reset drops a request made
during ``rst_n`` and that bist_busy reads low for one cycle between a run
and a held run still have no bench part (README, section Open).
