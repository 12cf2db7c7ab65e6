=====================================================
Run 05: the power grid, the scan enable and hold ECO
=====================================================

Run 04 failed the static IR drop on both rails (23.8% on VDD, 13.6% on VSS
against 2.4%) and DRC rule M6.W.2 (112 markers). This run rebuilt the grid
from a split of that drop, moved the solver macro between the bump columns,
timed ``scan_en`` in the shift mode and added a hold ECO on the routed
database. The layout of commit fe6b56e is the one that the whole sign-off
of run 06 judges.

Diagnosis
=========

``make ir-steps`` (``scripts/ir_steps.py``) makes each step of the grid
ideal in turn, from the bumps down, with the activity of a sign-off run.
On run 04's layout, with that run's activity and bump file, it gave the
sign-off's own 166.5 mV and 94.9 mV, split as::

    VDD: 166.48 mV worst at gen_capture_mem\[7\]...u_macro (206.5400, 28.1040), mean 61.07 mV
      bump and M9/M8 mesh                         60.63 mV 51.29 mV
      M8 to M5 stacks                              1.88 mV  0.80 mV
      M5/M6 straps                               103.29 mV  8.87 mV
      M5 to M2 stacks and macro pins               0.68 mV  0.08 mV

Two causes stood out. The input band and the capture row had no M6 and so
no stack from M8: the strip was fed sideways along 0.12 um M5 straps, 103 mV
at the worst pin. And the mesh was not negligible: sign-off gives M8 and M9
the kit's M7 value of 0.401 ohm a square, not the extraction rules' 8.4
mohm, so 1.6 um straps every 12.5 um made 3.1 ohm a square for each net,
51 mV on average. Only 160 crossings of each net had an M5 to M8 stack.
The M6.W.2 markers were the landings of those stacks, as tall as the 1.6
um M8 strap.

Changes
=======

- M8 and M9 straps of 2 um, 1 um apart, each net every 6 um (commit 82a7206).
- M6 straps over the whole core, in the gaps between the M8 straps, and
  stacks from M5 to M8 of six cut rows under every M8 strap, whose 0.454 um
  landings meet M6.W.2.
- M5 straps every 2.16 um over the macros, with their own stacks.
- Five IR sources along each strap under a bump's 16 um pad (1173281).
- The solver macro, which draws about 11 mA, between the VDD and VSS bump
  columns at x 187.5 um instead of the north-east corner (37d8d96).
- The outline frozen as numbers in the settings (82a7206).
- ``scan_en`` free in the shift mode, with a two-cycle path to ``scan_out``
  asserted in the gate-level scan bench (07131a4, 05bfedb).
- The flow keeps the ``clk``/``reg_clk`` hold checks, and a hold ECO after
  routing repairs the last misses under the functional constraints at FF
  (fe6b56e).

Results
=======

Sign-off's power and IR items on the layout of 37d8d96
(``signoff run --only power,ir --out build/signoff/ir2``) and the drop in
scan shift (``signoff/dpde_shift.toml``, ``--out build/signoff/shift2``)::

    pass drop/VDD: 1.3691 % (at most 2.4), 9.58 mV at u_solver_mem.gen_macro_64x64.u_macro (187.51, 119.808)
    pass drop/VSS: 1.6729 % (at most 2.4), 11.7 mV at u_solver_mem.gen_macro_64x64.u_macro (187.51, 119.808)
    shift: pass drop/VDD: 0.49657 %, 3.48 mV; pass drop/VSS: 0.77357 %, 5.42 mV (46.79 mW)

``signoff run --only drc --out build/signoff/drc1`` on the grid of 82a7206
found no marker outside the rules that stock blocks break too, and asked
for the M6.W.2 row to be removed.

+---------------------------------+--------------------+--------------------+
| figure                          | run 04             | run 05             |
+=================================+====================+====================+
| IR drop, VDD / VSS              | 23.8% / 13.6%      | 1.37% / 1.67%      |
+---------------------------------+--------------------+--------------------+
| IR drop in scan shift           | 12.5% / 7.0%       | 0.50% / 0.77%      |
|                                 | (run 04 layout)    |                    |
+---------------------------------+--------------------+--------------------+
| M6.W.2 markers                  | 112                | 0                  |
+---------------------------------+--------------------+--------------------+
| M6 tracks free over the strip   | 753 of 753         | 593 of 753         |
| at the worst cut                |                    |                    |
+---------------------------------+--------------------+--------------------+
| M6 tracks the sort uses at its  | 163                | 162                |
| busiest cut                     |                    |                    |
+---------------------------------+--------------------+--------------------+
| setup at SS, flow's timer       | +57.2 ps           | +12.8 ps           |
+---------------------------------+--------------------+--------------------+
| hold at FF, flow's timer        | +6.5 ps            | +9.4 ps            |
+---------------------------------+--------------------+--------------------+
| hold buffers                    | 5,960, 7.4%        | 6,126, 7.6%        |
+---------------------------------+--------------------+--------------------+
| core skew                       | 36.8 ps            | 29.8 ps            |
+---------------------------------+--------------------+--------------------+

The timing figures are the flow's own (``make measure``) on the layout of
fe6b56e; run 06 gives sign-off's. The strip's track use comes from
``scripts/sort_strip_usage.py`` on the final DEF, against the
``sort_strip`` item of ``make check-floorplan``.

The scan enable tree, measured with ``scan_en`` free in shift: the latest
SE pin at 280.5 ps (SS) and 178.7 ps (FF), the earliest at 98.3 and 61.1
ps, so the tester must leave 5.71 ns from the last shift edge to the
capture launch edge (``reports/6_scan_enable_ss.rpt``; the integration
notes give the rule).

The hold buffers serve, by the worst hold path through each
(``reports/6_hold_classes.txt``)::

    scan shift paths              2639    207.7 um2
    macro inputs                  1443    126.6 um2
    DFE inputs (dfe_*)            1577    136.9 um2
    clock-domain crossings          10      0.8 um2
    other                          457     37.0 um2

What went wrong on the way
==========================

Leaving ``scan_en`` free in shift made the functional paths between
``clk`` and ``reg_clk`` timed in phase, and on the new layout four of them
missed hold by up to 2.9 ps at FF, because the flow's constraints dropped
those checks and repair never saw them. Keeping them in the flow fixed
those, but the rebuilt layout then missed hold by 0.5 ps at two DFE input
registers, and a larger hold margin at global route (14 ps instead of 10)
made it worse (-6.0 ps, 700 more buffers), so it was taken back. The
misses come from the step between the global routes and the extracted
wires, and from the DFE budgets, which count from a sign-off mode's mean
clock arrival. The ECO on the routed database, timed as sign-off times
(one corner, the functional mode's constraints), repairs exactly those.
The setup margin at SS fell from 36.9 to 12.8 ps in the same rebuild, on a
Gram lane write path; it was not worked on further.

Not done: the IR drop was not solved at 1.25 times the power (the limit
already carries the factor), and the DRC deck ran on 62 of the die's 308
windows, as sign-off draws them.
