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
