================================================
Run 03: macro pin columns and the first sign-off
================================================

Synthesis had meanwhile grown the netlist to 42,649 cells, and the
floorplan grew with it (die 217.73 x 136.08 um). ``make final
BUILD=build/dpde`` took this netlist from synthesis to GDS in about two and
a half minutes at eight threads. Sign-off then ran
(``signoff run signoff/dpde.toml --out build/signoff/full``) for 29
minutes. It was stopped in its equivalence item, because the layout files
it was reading had been rebuilt under it, so it gave no verdict and wrote no
report.json. The results below are what its checks had printed by then.

Router violations at the Gram macros
====================================

The first detailed route of this netlist ended with 727 violations and did
not close::

    route: 727 router violations, 0 wiring faults
    356 Metal Spacing, 188 Short, 146 Lef58EolKeepOut, 20 Cut Spacing, ...

Nearly all lay along the west edges of the two R0 Gram macros (x = 89.856
and 126.576 um). Both positions are multiples of the 48 nm M5 pitch, so an
M5 track runs through the middle of every 24 nm edge pin. The router then
put a V4 via on each pin, ran M5 along the column and patched M4 into the
macro, against the macro's own M4 rails. In run 02 the same macros stood
at 89.100 and 125.820 um, with no track inside the pins, and routed clean.

Blockages on M5 and V4 over each column of ten or more macro pins make the
router enter the pins on M4 from the channel. With M5 alone blocked, four
violations stayed at the clock pins (rclk sits 24 nm below a macro VDD
rail), and the V4 blockage removed them. The blockages are taken out again
after detailed routing.

+-----------------------------+--------------+-------------------+
| route of 5_2_repaired.odb   | violations   | detailed route    |
+=============================+==============+===================+
| no blockages                | 727          | 36 s, no close    |
+-----------------------------+--------------+-------------------+
| M5 over the pin columns     | 4            | 20 s, no close    |
+-----------------------------+--------------+-------------------+
| M5 and V4                   | 0            | 10 s              |
+-----------------------------+--------------+-------------------+

A hold miss after extraction
============================

A first sign-off of slack, electrical and clocks
(``--only slack,electrical,clocks --out build/signoff/route_check``)
found one miss in every mode at FF::

    fail hold/func/FF: -0.001129 ns (at least 0), dfe_cap_data[506] to u_datapath.u_capture.beat[506]$_DFF_P_/D

The input buffer drives 16 fF of wire to a flop 23 ps behind the mean
clock arrival. Repair on the global routes had left it 5 ps in hand, and
extraction took 6. Repair there now keeps 10 ps, which raised the hold
buffers from 6.2% to 6.9% of the cell area.

Sign-off
========

+----------------------------------+------------------------------------------+
| figure                           | value                                    |
+==================================+==========================================+
| setup slack, worst mode and      | 68 ps (flow constraints at SS:           |
| corner                           | 38.2 ps)                                 |
+----------------------------------+------------------------------------------+
| hold slack                       | met in every mode and corner (flow       |
|                                  | constraints at FF: 6.7 ps)               |
+----------------------------------+------------------------------------------+
| global route overflow            | none; 67 gcell edges over the reduced    |
|                                  | capacity, all with free tracks           |
+----------------------------------+------------------------------------------+
| router violations                | 0                                        |
+----------------------------------+------------------------------------------+
| standard cells                   | 51,577 (6,862 um2), 49% of the core with |
|                                  | the macros                               |
+----------------------------------+------------------------------------------+
| hold buffers                     | 5,600 cells, 474 um2, 6.9%               |
+----------------------------------+------------------------------------------+
| SLVT share                       | 13.4%                                    |
+----------------------------------+------------------------------------------+

Slack, electrical, clocks, routing, LVS, grid, placement, macros, power,
parasitics and corners passed. Four checks failed, none of them in the
clock tree or routing stages:

- ``drc``: rule M6.W.2 (largest vertical width of M6, 640 nm), 116 markers
  of 54 x 1,574 nm at the stacked vias from M5 to M8, every 5.4 um along
  the M8 straps (for example at 71.77, 59.33). The stack's M6 landing
  takes the width of the 1.6 um M8 strap.
- ``ir``: 23.7% on VDD (166 mV at the east capture macro) and 13.5% on VSS
  against 2.4%. The drop is 30 to 60 mV over most of the core and 150 to
  166 mV over the input band and capture row, which have no M6 straps.
- ``crossings``: the entry for ``u_regs.*`` to ``scan_out`` matches
  nothing, because no chain of this placement ends on a register-port flop.
- ``rebuilt``: ``signoff/dpde_bumps.toml`` differs from the one that
  ``make bumps`` writes for this floorplan in its header line (die size);
  the feed points are the same.

After this run synthesis went back to 38,955 cells, and on that netlist
shift-mode hold at FF failed by 4.6 ps from clk into reg_clk, because the
reg_clk root buffers had overshot to 8.5 ps behind clk. The buffers now aim
at a 15 ps lead of reg_clk, and the layout rebuilt from that netlist came
out 17 ps ahead, with shift hold at FF at 7.4 ps and the flow constraints'
final slack at 56.9 ps setup and 7.0 ps hold. Sign-off was not run again on
that layout, and the equivalence item of the run above was stopped
unjudged, because the build it read had been replaced.
