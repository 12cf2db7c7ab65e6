=====================================================
Run 09: chains by clock leaf, and release 1.0's pins
=====================================================

Two trials on the speed grade, each in a build folder of its own (``make
fast-final fast-measure FAST_BUILD=...``), judged with the layout tool's
timer and the own measures, with no sign-off.

The first walks each chain's clock part again once the tree stands, leaf
net by leaf net (``scan_order_by_leaf``, commit f733997), so that two
neighbours on a chain mostly share a clock leaf. The tree stage reported::

    scan: chains walked by clock leaf, 455 changes of leaf along them, 246 idle buffers removed
    cts: hold repair added 1974 cells

against 2,891 cells of hold repair at the same stage of run 08. The second
trial added release 1.0's scan pin places (commit eac2017). Its first
attempt failed the floorplan check, because a fixed pin stood beyond its
chain's stripe of equal count::

    FAIL scan_pins: scan_out[3] outside 32.535 to 41.877 um

(release 1.0 has ``scan_out[3]`` at 43.500 um). The stitching now swaps one
flop with the neighbouring stripe in such a case, so that the chain
reaches under its pin with the counts unchanged, and the check then passed
17 of 17. Its LEF matched release 1.0's in all 671 pins::

    PASS lef pins: 671 pins equal to build/dpde/handoff/dpde.lef

+--------------------------------+----------+----------------+-----------------+
| figure (layout tool, own       | run 08   | run 09, chains | run 09, chains  |
| measures)                      |          | by leaf        | by leaf and     |
|                                |          |                | release 1.0's   |
|                                |          |                | pins            |
+================================+==========+================+=================+
| setup, func, SS                | +28.7 ps | +44.5 ps       | +23.1 ps        |
+--------------------------------+----------+----------------+-----------------+
| hold, FF                       | +5.2 ps  | +5.9 ps        | +9.3 ps         |
+--------------------------------+----------+----------------+-----------------+
| hold buffers                   | 5,224,   | 3,306, 4.4%    | 4,251, 5.5%     |
|                                | 6.4%     |                |                 |
+--------------------------------+----------+----------------+-----------------+
| of them on shift paths         | 2,472    | 343            | 325             |
+--------------------------------+----------+----------------+-----------------+
| of them at macro inputs        | 1,098    | 1,154          | 1,927           |
+--------------------------------+----------+----------------+-----------------+
| of them at DFE inputs          | 980      | 1,012          | 1,450           |
+--------------------------------+----------+----------------+-----------------+
| core skew                      | 34.5 ps  | 36.5 ps        | 42.0 ps         |
+--------------------------------+----------+----------------+-----------------+
| SLVT share                     | 18.7%    | 20.4%          | 18.1%           |
+--------------------------------+----------+----------------+-----------------+
| pins at release 1.0's places   | 639 of   | 639 of 671     | 671 of 671      |
| (DEF compared)                 | 671      |                |                 |
+--------------------------------+----------+----------------+-----------------+

The leaf order does what it was meant to do in both trials: the hold
buffers on shift paths fall by a factor of seven. The fixed pins change the
placement, since the chains now start and end at other places, and the
new tree happened to give the capture macros short leads (13.8 to 27.9 ps
against the aim of 40 ps, ``reports/4_cts_macro_clock.rpt``), which added
about 800 delay cells at macro inputs, and the DFE inputs took 440 more.
Both stay inside the 10% limit, and setup keeps 23 ps in the layout tool,
which read 12 ps below sign-off on run 08. Both fixes were kept: the pins
are a requirement, and the leaf order removes most shift-path buffers
whatever the tree. The macro leads are left as they fall (design review,
finding F3).
