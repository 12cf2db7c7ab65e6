==========================================
Run 02: clock trees and routing, first GDS
==========================================

The three-lane netlist of run 01 (38,982 cells after synthesis) was taken
from placement to GDS with ``make final measure BUILD=build/route`` at eight
threads. Clock tree, routing and the final stage took about two minutes
together. This run decided how the macros hang on the clock tree and that
the reg_clk tree must follow the clk tree.

Macro clocks
============

The tree builder put the macros on their own branch if their clock pins
stayed on the clk net. They were therefore taken off the net for tree
building and each got a BUFx8 hung on a clk tree net. The first way of
choosing that net ranked the tree nets by the arrival at their driver's
output. It picked leaf nets, whose loads arrive 40 to 60 ps after the
driver, and every macro came out 7 to 44 ps *after* the registers. Ranking
by the mean arrival at each net's loads, with the buffer's delay measured
once and five nets tried per macro, gave the macros 15 to 57 ps of lead
against the 40 ps planned. The tree's levels are about 30 ps apart, so a
closer fit would need a delay stage of its own.

Scan shift across the two trees
===============================

Timing each mode from the final DEF and SPEF (``scripts/mode_timing.tcl``)
showed hold failing in shift at FF::

    worst slack min -77.9
    tns min -5989.4
    u_control.u_status_req_sync.stage1$_DFF_P_/D   156.3   78.4  -77.9 (VIOLATED)

In shift, clk and reg_clk are one tester clock and the crossing constraints
keep every path between them. The reg_clk tree (199 flops) had a latency of
78 ps against 205 to 242 ps for clk, so data launched in reg_clk reached
clk flops long before their clock. Six BUFx4 cells at the reg_clk root now
bring its mean arrival to within 8 ps of clk's.

+-------------------------------+----------------+----------------+
| figure                        | before         | after          |
+===============================+================+================+
| shift, FF: hold WNS           | -77.9 ps       | 4.9 ps         |
+-------------------------------+----------------+----------------+
| shift, FF: hold TNS           | -5,989 ps      | 0              |
+-------------------------------+----------------+----------------+
| func, SS: setup WNS           | 37.1 ps        | 53.1 ps        |
+-------------------------------+----------------+----------------+
| func, FF: hold WNS            | 4.4 ps         | 4.5 ps         |
+-------------------------------+----------------+----------------+

Result
======

Global routing ended with no overflow. It reported 43 gcell edges over the
25% reduced capacity, all with free tracks, and detailed routing ended with
no violations and no wiring faults. The final layout has 48,457 standard
cells (6,610 um2), 49% of the core with the macros. ``make measure``
printed::

    skew 51.2 ps (limit 80.0); latest late to earliest early, derated and without common path credit, 83.4 ps
    hold buffers: 4899 cells, 407.4 um2 of 6609.9 um2 of standard cells, 6.2% (limit 10%)
    Vt mix: L 43053, SL 5404; SLVT 11.2% of cells (limit 32%)

Sign-off was not run on this layout. Its configuration reads the layout
from build/dpde, and another build of the flow was running in that folder
at the same time, so this run was built in build/route and its layout was
never in the folder that sign-off reads. A concurrent build in build/dpde
later stopped the sign-off of run 03 as well. The GDS was streamed but
checked only for its port labels (669 on M5) and vias.
