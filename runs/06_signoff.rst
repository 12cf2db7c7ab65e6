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
The core skew rose from 29.8 ps (run 05) to 52.5 ps; the next section gives
the cause.

Core skew
=========

The core skew of run 06 is 52.5 ps, against 36.8 ps in run 04 and 29.8 ps
in run 05. It stays within the 80 ps target, but it rose by 23 ps from
run 05 without any change to the clock scripts, so we looked for the
cause. The own check printed::

    clk flops: 7175 at SS, mode func
    latest     283.7 ps  gen_capture_mem[2].u_mem.bist_write$_DFF_P_/CLK
    earliest   231.2 ps  u_solver.copy_reading$_DFFE_PP_/CLK (late)
    skew 52.5 ps (limit 80.0); latest late to earliest early, derated and without common path credit, 88.4 ps

The late registers are the BIST registers of capture macros PA1 and PA2
(66 flops, 275 to 284 ps) and the read fan-in registers of PA2 and PA3
(128 flops, 265 to 276 ps), at x 32 to 92 um on both sides of the capture
row. All of them hang below one branch of the root, ``clkbuf_leaf_0_clk``
and then ``clkbuf_3_3__f_clk``. The early ones are the solver's 1,662
registers (231 to 245 ps, x 148 to 197 um, y 78 to 122 um) behind its
clock gate ``u_solver.u_icg``, on another root branch. The path to the
latest register, with the arrival at each input (layout tool's timer on the
final layout and SPEF, functional mode, SS)::

    clkbuf_0_clk         BUFx16f (104.5, 87.3)   17.2 ps
    clkbuf_leaf_0_clk    BUFx16f (106.2, 58.7)   55.2 ps  320 um net, buffers of Gram 0 and Gram 2
    clkbuf_3_3__f_clk    BUFx12f ( 61.5, 51.4)  106.3 ps  206 um net, buffers of capture PA0, PA1, coupling
    clkbuf_leaf_15_clk   BUFx4   ( 66.1,  5.0)  156.7 ps
    PA2 BIST clock gate  ICGx1   ( 66.1,  4.5)  196.9 ps
    clkbuf_0_...         BUFx16f ( 66.4,  4.2)  224.5 ps  58 um net, back across the capture row
    clkbuf_leaf_2_...    BUFx12f ( 70.0, 54.7)  260.0 ps
    bist_write           flop    ( 69.7, 52.0)  283.7 ps

The flow hangs a BUFx8 for each macro's clock pins on a ``clk`` tree net
after the tree is built (block plan, section Macro clocks). Each buffer takes the
net that brings its macro nearest the aimed arrival, and nothing counts the
wire and pin load that it adds to the registers below that net, nor does
anything balance the tree again afterwards. In run 06 eleven of the 14
buffers landed below ``clkbuf_leaf_0_clk``: two on that net itself, three
on ``clkbuf_3_3__f_clk`` and five on ``clkbuf_3_2__f_clk``, a BUFx12f in
the input band whose 140 um net runs along the capture macros' clock pins.
No buffer hangs on the path to the solver's registers. To measure the
effect we timed the clock tree stage's databases with placement estimates,
once as they are and once with the 14 macro buffers disconnected:

+-------------------------------------------+-----------+-----------+-----------+
| core skew                                 | run 04    | run 05    | run 06    |
+===========================================+===========+===========+===========+
| tree builder's figure at the build        | 22.0 ps   | 16.3 ps   | 19.3 ps   |
+-------------------------------------------+-----------+-----------+-----------+
| after repair, estimates, macro buffers    | 23.3 ps   | 17.2 ps   | 20.2 ps   |
| disconnected                              |           |           |           |
+-------------------------------------------+-----------+-----------+-----------+
| the same with the macro buffers           | 38.5 ps   | 30.0 ps   | 52.9 ps   |
+-------------------------------------------+-----------+-----------+-----------+
| routed, own check                         | 36.9 ps   | 29.8 ps   | 52.5 ps   |
+-------------------------------------------+-----------+-----------+-----------+
| macro buffers below the fullest root      | 7 of 14   | 8 of 14   | 11 of 14  |
| branch                                    |           |           |           |
+-------------------------------------------+-----------+-----------+-----------+
| most that the buffers delay a register    | 21.7 ps   | 26.2 ps   | 34.7 ps   |
+-------------------------------------------+-----------+-----------+-----------+

In run 06 the buffers delay the registers below ``clkbuf_3_3__f_clk`` by
26 to 35 ps and the solver's not at all, which accounts for the whole rise
from 20 to 53 ps. Routing adds nothing: the routed skew is within 0.4 ps of
the estimate. That also rules out the power grid of run 05, whose M6
straps over the whole core might have pushed the clock wires over the
capture row to other layers, and the solver macro's move. Run 05 had both
and the lowest skew of the three.

The difference between runs 05 and 06 lies in the tree builder. The two
placements differ in seven cells at the end of the ``clk`` part of chain
2: the synchronizer stage that commit 0906fa8 moved in the chain, the
lockup latch, two more flops and an inverter moved by at most 0.9 um, and
two buffers swapped names. From this the tree builder made a different
tree (341 buffers instead of 327), and in that tree the nets that best meet
the aim for the macros all lie in one branch. The figures of run 04 come
from run 04's routed layout, measured again with today's constraints
(36.9 ps, where its record gives 36.8 ps).

We made no change to the flow, because the skew meets its target and the
release is frozen. The 33 ps that the buffers add in run 06 is what a flow
change could win back, for example by weighing the load on each net when a
macro buffer is hung on it, or by balancing the tree again afterwards. The
split rests on placement estimates and was
not repeated on a routed database without the macro buffers. The scripts
that made it were run by hand and are not part of the flow.
