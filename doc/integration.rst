=================
Integration notes
=================

``dpde`` is one hardened block. The chip carries eight of them, one for each
subarray. These notes list what the top level and the test team must provide
and can expect.

Placement and pins
==================

The DFE abuts the long south edge. Its pins run west to east in the DFE's
own order: ``dfe_cap_valid``, ``dfe_cap_data[0]`` to ``[511]`` (bit-interleaved
across the eight PAs, bit 0 first), ``dfe_coef_ready``, ``dfe_coef_valid``,
``dfe_coef_first``, ``dfe_coef_last`` and ``dfe_coef_data[0]`` to ``[31]``.
The north edge carries the register port (west), ``clk`` and ``rst_n``
(centre), the 16 scan pairs (one pair for each chain's stripe) and the TAP
(east). Signals use M1 to M7; M8 and M9 carry the power mesh, which the top
level joins with its bumps at a 50 um pitch.

Timing assumptions
==================

+-------------------+------------------------------------------------------+
| interface         | assumption                                           |
+===================+======================================================+
| DFE ports         | 380 ps outside the block, of the 943 ps period,      |
|                   | counted from the mean clock arrival at the block's   |
|                   | registers                                            |
+-------------------+------------------------------------------------------+
| register port     | 2.0 ns outside, of 4 ns                              |
+-------------------+------------------------------------------------------+
| scan              | 5 ns outside, of the 10 ns shift clock               |
+-------------------+------------------------------------------------------+
| TAP               | 10 ns outside. ``tdo`` changes on the falling edge   |
|                   | of ``tck``, and the chip's TAP network must sample   |
|                   | it on its own falling edge, because the budget is    |
|                   | set against that edge.                               |
+-------------------+------------------------------------------------------+

The three clocks are asynchronous. ``clk`` and ``reg_clk`` come from the
tester at 10 ns and in phase during scan shift.

Coefficient link
================

The DFE must restart its word count at a word with ``dfe_coef_first`` and
discard an unfinished frame when it sees ``first``. A reset of the core alone
can cut a frame short, and the next frame then starts with ``first``.
``dfe_coef_ready`` drives only the select of the output buffer, so it may
come late in the cycle.

Test
====

Scan and BIST are controlled through the TAP. Load SCAN_MODE before a scan
session and keep it until the session ends; change it only while the scan
clocks are stopped. The chain definition and the TAP instruction list are
hand-off files (see the README).

Scan enable
===========

``scan_en`` switches every scan flop from its functional input to the
chain, holds the clock gates open and lets the 16 ``scan_out`` pins follow
their chains instead of staying low. It drives 7,374 SE pins of scan
flops, the test pins of 67 clock gates and the 16 output AND gates through a
buffer tree that the layout flow builds while stitching (a root buffer for
each chain stripe and one buffer for every 24 flops), and repair sizes it.
The tree is timed in the shift mode, where ``scan_en`` is left free against
the 10 ns shift clocks with the 5 ns budget of the scan ports.

The insertion delay from the ``scan_en`` port, late for the latest pin and
early for the earliest, is:

+--------+---------------+-----------------+----------------------+
| corner | latest SE pin | earliest SE pin | ``scan_out`` gates   |
+========+===============+=================+======================+
| SS     | 273 ps        | 96 ps           | 49 to 167 ps         |
+--------+---------------+-----------------+----------------------+
| FF     | 177 ps        | 60 ps           | 33 to 102 ps         |
+--------+---------------+-----------------+----------------------+

For an at-speed capture, ``scan_en`` must fall and settle at every SE pin
between the last shift edge and the launch edge. The tester may change
``scan_en`` up to 5 ns after a shift edge, as the scan budget allows. The
worst setup slack from ``scan_en`` in shift is then 4,277 ps at SS (at the
test pin of a clock gate, whose clock arrives early), so the tester must
leave at least 10 - 4.277 = 5.72 ns between the last shift edge and the
launch edge (5.54 ns at FF). This includes the 300 ps setup uncertainty of
the shift clocks. A tester that drops ``scan_en`` on the shift edge itself
still needs 0.72 ns. The same gap is needed between the capture edge and
the first shift edge of the unload, when ``scan_en`` rises again. One whole
shift period (10 ns) leaves 4.28 ns in hand and is what we recommend.
``scan_en`` may change as early as the shift edge, since its hold slack at
the SE pins is 57.5 ps at SS and 38.2 ps at FF.

``scan_out`` follows a change of ``scan_en`` through the output gates in the
same cycle, and the two scan budgets of 5 ns leave that path no time at
all. The shift constraints therefore give it two cycles, and the tester
must not strobe ``scan_out`` within one shift period (10 ns) after
``scan_en`` changes. In the unload after a capture, the first strobe
comes no sooner than 10 ns after ``scan_en`` rises.

These figures come from ``make measure`` (``reports/6_scan_enable_ss.rpt``
and ``_ff.rpt``) on the routed layout of run 04 (commit cef2357) with the
shift constraints of commit 07131a4, which leave ``scan_en`` free.
