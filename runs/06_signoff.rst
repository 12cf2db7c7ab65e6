==========================================
Run 06: make signoff from a clean checkout
==========================================

A fresh clone of commit 0906fa8, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` once: synthesis to GDS, the whole sign-off
with ``--record``, the power and drop in scan shift
(``signoff/dpde_shift.toml``), the project's own checks and the hand-off
views. It took 88 minutes with other runs sharing the machine: about five
for the flow, 71 for the sign-off at ``-j 4``, ten for the shift
configuration and five for the own checks and views, and it ended with
exit status 0. Its final DEF is byte for byte the one that ``make final`` built
in the working tree at the same commit.

The sign-off's verdict::

    PASS  crossings    17 of 17 items passed
    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=29160 core_area_um2=28407 cell_area_um2=6721.5 power_mw=110.02
      period_ns=0.943 setup_slack_ns=0.041606 hold_slack_ns=0.007275 ...
    SIGNOFF PASS dpde: 29 passed; not applicable: frozen, antenna, levels, faults, record

The items that decided the earlier runs read::

    pass drop/VDD: 1.3693 % (at most 2.4), 9.58 mV at u_solver_mem.gen_macro_64x64.u_macro (187.51, 119.808)
    pass drop/VSS: 1.6731 % (at most 2.4), 11.7 mV at u_solver_mem.gen_macro_64x64.u_macro (187.51, 119.808)
    pass setup/func/SS: 0.041606 ns, u_datapath.u_gram_port.lane_old[32] to u_datapath.gen_gram[0].u_lane.wr_data[61]
    pass all: 90 % (at least 85), 27 of 30 caught; control: 100 %, 20 of 20 caught

The scan-shift configuration gave 46.79 mW and 0.496% on VDD and 0.773%
on VSS (3.48 and 5.41 mV at the capture macros of PA7 and PA0).

The own checks, as ``make signoff`` printed them::

    PASS scan_shift: gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2862 shifts)
    PASS bist: gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS reset: gate reset: 6 runs (GATE PASS reset, every control output known after reset)
    PASS core_skew: skew 52.5 ps (limit 80.0)
    PASS hold_share: hold buffers: 6196 cells, 511.6 um2 of 6721.5 um2 of standard cells, 7.6% (limit 10%)
    PASS slvt_share: Vt mix: L 46117, SL 3841; SLVT 7.7% of cells (limit 32%)
    PASS floorplan: 17 passed, 0 failed
    PASS handoff: 69 lines, views in build/dpde/handoff
    PASS handoff_check: liberty func ss: 1298 figures within 2 ps ... (eight models)
    PASS handoff_check: lef: 216 x 135 um and 671 pins (740 shapes, VDD and VSS on M9) agree with 6_final.def
    PASS handoff_check: tap list: 6 instructions agree with the RTL and the interface specification
    own checks: PASS

Two runs before this one failed and were stopped: on the layout of
fe6b56e the crossing check failed, because the scan stitching had put a
synchronizer's first stage (``u_control.u_host_req_sync.stage1``) last in
its chain's ``clk`` part, so that it fed the lockup latch. The stitching
guarded only a chain's end; commit 0906fa8 guards every clock's part. The
same run passed slack, IR, LVS, routing and power on that layout.

+----------------------------+-----------------+-----------------+
| figure                     | run 04          | run 06          |
+============================+=================+=================+
| verdict                    | FAIL (ir, drc,  | PASS            |
|                            | record)         |                 |
+----------------------------+-----------------+-----------------+
| setup at SS (sign-off)     | +64.3 ps        | +41.6 ps        |
+----------------------------+-----------------+-----------------+
| hold (sign-off)            | +6.7 ps         | +7.3 ps         |
+----------------------------+-----------------+-----------------+
| IR drop, VDD / VSS         | 23.8% / 13.6%   | 1.37% / 1.67%   |
+----------------------------+-----------------+-----------------+
| IR drop in shift           | not solved      | 0.50% / 0.77%   |
+----------------------------+-----------------+-----------------+
| DRC beyond stock classes   | M6.W.2, 112     | none            |
+----------------------------+-----------------+-----------------+
| power                      | 109.9 mW        | 110.0 mW        |
+----------------------------+-----------------+-----------------+
| core skew                  | 36.8 ps         | 52.5 ps         |
+----------------------------+-----------------+-----------------+
| hold buffers               | 7.4%            | 7.6%            |
+----------------------------+-----------------+-----------------+
| SLVT                       | 8.3%            | 7.7%            |
+----------------------------+-----------------+-----------------+
| lockup latches             | 4               | 3               |
+----------------------------+-----------------+-----------------+

What the run did not cover: DRC ran on 62 of the die's 308 windows, as
sign-off draws them; the RTL check rests 635 of 24,037 compare points on
20,000 random cycles instead of a proof; the macros are black boxes with
typical-only timing, so their paths, the power and the drop are estimates.
The core skew rose from 29.8 to 52.5 ps with the new chain order, and was
not looked into, since the limit is 80 ps.
