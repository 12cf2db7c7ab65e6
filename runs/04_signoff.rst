==========================================
Run 04: whole sign-off of the routed block
==========================================

The routed layout of commit cef2357 (the frozen RTL, 38,941 cells after
synthesis, 50,324 after routing) was measured with ``make final measure``
and then signed off whole with ``signoff run signoff/dpde.toml --out
build/signoff/full2``, nothing else running. ``make measure`` printed::

    func ss: worst slack max 57.2 tns max 0.0 worst slack min 17.7 tns min 0.0
    mbist ff: worst slack max 331.5 tns max 0.0 worst slack min 6.5 tns min 0.0
    skew 36.8 ps (limit 80.0); latest late to earliest early, derated and without common path credit, 70.5 ps
    hold buffers: 5960 cells, 498.9 um2 of 6756.2 um2 of standard cells, 7.4% (limit 10%)
    Vt mix: L 46134, SL 4190; SLVT 8.3% of cells (limit 32%)

Sign-off passed lock, rebuilt, design, bench, size, structure, coverage,
grid, placement, crossings, LVS, parasitics, electrical, slack (96 of 96
items, every mode at SS and FF), corners, routing, exceptions,
constrained, clocks, sdc, equivalence, macros, mutants, gate simulation
and power. DRC failed on one rule that stock blocks do not break::

    FAIL  drc          3 of 4 items passed, 1474 s
      fail rule/M6.W.2: 112 of 'Max. vertical width of M6 : 640nm' at (109.38, 90.58) in dpde, ...

The markers are the M6 landings of the power grid's stacked vias from M5
to M8, which take the width of the 1.6 um M8 strap. The fix belongs to the
grid (``flow/floorplan.tcl``): a narrower landing or a via array limited
to the M6 width. The IR drop of run 03 (23.7% on VDD) points at the same
grid, which lacks M6 straps over the input band and capture row.

The IR check failed on both rails and the RTL check passed. The verdict was
``SIGNOFF FAIL``, with ir, drc and record failing::

    fail drop/VDD: 23.783 % (at most 2.4), 166 mV at gen_capture_mem[7].u_mem.gen_macro_256x64.u_macro (206.54, 28.104)
    fail drop/VSS: 13.551 % (at most 2.4), 94.9 mV at input6859 (4.455, 1.08)
    figures: ... power_mw=109.88 period_ns=0.943 setup_slack_ns=0.064255 hold_slack_ns=0.006706 ...
    SIGNOFF FAIL dpde (not signed off): 27 passed; failed: ir, drc, record; not applicable: frozen, antenna, levels, faults

The record check failed because ``runs/signoff.csv`` does not exist yet; it
is written by a run with ``--record``, which is to follow the grid fix. The
workload's power is 109.9 mW, with the macros at the power the
specification assumes, so the power and the drop are estimates.

The own gate-level checks ran on the final netlist
(``make gate-scan gate-bist gate-reset GATE_NETLIST=build/dpde/6_final.v``)::

    PASS gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2862 shifts)
    PASS gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS gate reset: 6 runs (GATE PASS reset, every control output known after reset)

+----------------------+--------------+--------------+
| figure               | run 03       | run 04       |
+======================+==============+==============+
| setup WNS, SS        | +38.2 ps     | +57.2 ps     |
+----------------------+--------------+--------------+
| hold WNS, FF         | +6.7 ps      | +6.5 ps      |
+----------------------+--------------+--------------+
| core skew            | not measured | 36.8 ps      |
+----------------------+--------------+--------------+
| hold buffers         | 6.9%         | 7.4%         |
+----------------------+--------------+--------------+
| router violations    | 0            | 0            |
+----------------------+--------------+--------------+
| M6.W.2 markers       | 116          | 112          |
+----------------------+--------------+--------------+
