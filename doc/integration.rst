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

Hand-off views
==============

``make handoff`` writes every view of the final layout into
``build/dpde/handoff/``, and ``make handoff-check`` checks them. Nothing in
that folder is committed, since every file is rebuilt from the final layout
and the committed constraints and sources.

+-----------------------------+-------------------------------+------------------------------------------+
| file                        | view                          | use at the chip level                    |
+=============================+===============================+==========================================+
| ``dpde.gds``                | the final layout              | merged into the chip GDS, where the 14   |
|                             |                               | memories, empty cells here, get their    |
|                             |                               | layouts                                  |
+-----------------------------+-------------------------------+------------------------------------------+
| ``dpde.lef``                | abstract: 216 x 135 um, 669   | floorplan and routing of the chip; the   |
|                             | signal pins on M5, supply     | chip grid lands on the VDD and VSS       |
|                             | pins VDD and VSS on M9,       | straps                                   |
|                             | obstructions on M1 to M9      |                                          |
+-----------------------------+-------------------------------+------------------------------------------+
| ``dpde_MODE_CORNER.lib``    | timing model of the block in  | chip timing, one file for each mode and  |
|                             | MODE (func, shift, capture,   | corner                                   |
|                             | mbist) at CORNER (ss, ff)     |                                          |
+-----------------------------+-------------------------------+------------------------------------------+
| ``dpde_MODE_CORNER.sdc``    | the block's constraints in    | budgets of the block's ports, and flat   |
|                             | that mode, resolved for that  | timing of the block inside the chip      |
|                             | corner                        |                                          |
+-----------------------------+-------------------------------+------------------------------------------+
| ``dpde.v``                  | final netlist                 | flat timing, gate-level simulation and   |
|                             |                               | equivalence at the chip level            |
+-----------------------------+-------------------------------+------------------------------------------+
| ``dpde_rcmax.spef``,        | parasitics at the maximum and | flat timing with ``dpde.v``              |
| ``dpde_rcmin.spef``         | minimum RC corners            |                                          |
+-----------------------------+-------------------------------+------------------------------------------+
| ``dpde_scan.json``          | scan chain definition         | test pattern generation and the chip's   |
|                             |                               | scan chains                              |
+-----------------------------+-------------------------------+------------------------------------------+
| ``dpde_tap.json``           | TAP instruction list          | the chip's TAP network and the BIST      |
|                             |                               | test program                             |
+-----------------------------+-------------------------------+------------------------------------------+

The ASAP7 kit has a single set of extraction rules, so the two SPEF files
hold the same extraction. A chip that needs RC corners must scale them
itself.

Timing models and constraints
-----------------------------

Each model is written in a session of its own for one mode and one corner,
from the final database with its extracted parasitics. The model holds
the setup and hold arcs of every input, the clock to output arcs, the clock
tree delays and the pin loads. Its arcs include the block's own clock
tree, which brings ``clk`` to the registers about 204 ps after the port at
SS and 123 ps at FF (the mean of early and late arrival at the reference
register).

The constraints of each mode are read without their ``set_driving_cell``
lines, because the chip drives the ports. The BUFx4 that the block's own
constraints put on the clock port delays the clock by 15 to 18 ps at SS,
and the model would otherwise carry that delay in every arc, so the chip
would see hold at the outputs better than it is.

Our budgets count from the mean clock arrival at the block's registers (see
the specification, section Clocking and modes). In the hand-off SDC each
budget is written as a plain delay from the clock port, with that corner's
arrival at the reference register added to input delays and taken from
output delays. The late arrival is used for ``-max`` and the early one for
``-min``, as the timer takes them. For example, the 380 ps input budget of
``dfe_cap_data`` becomes a ``-max`` delay of 602.3 ps at SS and 512.7 ps at
FF, and its 0 ps hold budget a ``-min`` delay of 186.2 ps and 112.5 ps.
Every exception keeps the reason that the constraints give for it as a
comment. The files also keep the case analysis on internal pins and the
derates of the memory macros, which apply when the block is timed flat. A
timer that reads them with the model warns that these pins and libraries
are missing, and the warnings can be ignored.

Scan chain definition
---------------------

``dpde_scan.json`` lists the 16 chains. For each chain it gives the
``scan_in`` and ``scan_out`` ports, the length, the clocks in shift order
with their flop counts, every flop from ``scan_in`` to ``scan_out`` with
its clock, the lockup latch and whether ``scan_out`` is inverted. Every scan
flop is an SDFH cell that shifts through QN, so a bit is inverted once per
flop, and a chain of odd length (all but chains 0 and 8) delivers it
inverted. Chains 2, 3 and 4 pass from ``clk`` flops to ``reg_clk`` flops
through a DLLx1 lockup latch, which neither inverts nor adds a shift
cycle. For example, chain 2 has 422 ``clk`` flops, then ``scan_lockup_2``
after position 421, then 39 ``reg_clk`` flops.

``scan_en`` is active high. Test mode is set through the TAP by loading
SCAN_MODE with ``clk`` and ``reg_clk`` stopped. It stays on until another
instruction is loaded or ``trst_n`` falls. Shift then runs ``clk`` and
``reg_clk`` together at 10 ns. The layout tool writes no ScanDEF, so the
file is made from the flow's own chain table and each instance in it is
checked against the final netlist.

TAP instructions
----------------

The TAP instruction list is kept in ``doc/tap_instructions.toml``, from
which ``make tap-table`` writes the table below and ``make handoff`` writes
``dpde_tap.json``. Its values are checked against the RTL and the interface
specification each time.

.. include:: tap_instructions.rst

Checks of the views
-------------------

``make handoff-check`` prints one verdict line per check and fails when any
check fails. It takes about 30 s when the views are current.

+----------------------+-------------------------------------------------+
| check                | passes when                                     |
+======================+=================================================+
| Liberty, for each    | with the mode's hand-off SDC, every port's setup|
| mode and corner      | and hold slack through the model, timed by      |
|                      | OpenSTA, is within 2 ps of the flat final       |
|                      | layout with its SPEF, timed by the layout tool's|
|                      | timer                                           |
+----------------------+-------------------------------------------------+
| LEF                  | the size, every pin's direction, use, layer and |
|                      | shapes agree with the final DEF, VDD and VSS are|
|                      | on M9, and M1 to M9 carry obstructions          |
+----------------------+-------------------------------------------------+
| TAP list             | the list agrees with the RTL and the interface  |
|                      | specification, and the committed table is       |
|                      | current                                         |
+----------------------+-------------------------------------------------+
| gate-level scan      | ``make gate-scan`` on the final netlist shifts  |
|                      | through every chain as ``dpde_scan.json``       |
|                      | describes it                                    |
+----------------------+-------------------------------------------------+
| gate-level BIST      | ``make gate-bist`` on the final netlist runs    |
|                      | BIST through the TAP with the codes and layout  |
|                      | of ``dpde_tap.json``                            |
+----------------------+-------------------------------------------------+

Both sides read the same SDC, so a difference in slack is a difference in
the port's setup, hold or clock to output figure. The Liberty tolerance of
2 ps is a quarter of the 8 ps hold uncertainty, so a model error stays
small against the margin that the chip keeps for hold. It leaves room for the interpolation of the model's tables over slew and
load, but an error in the model's arcs or constraints is caught. The FF
model checked as the SS one differed at 1,188 figures, by up to 193 ps,
and an SS capture model with one setup table raised by 10 ps failed at
that pin alone. Ports held by case analysis in a mode (``scan_en``) are
left out. The flat side is timed by the layout tool because OpenSTA leaves
registers behind a clock gate whose test enable is held at 1 untimed, which
in shift leaves 12 of the 16 scan inputs without timing.

On the final layout in ``build/dpde``, whose stage hashes match the sources
of commit 74215db, every check passed. The largest difference between model
and flat layout was 0.4 ps in all eight models (``reg_rdata`` early clock
to output at SS, ``scan_out[4]`` in shift). The LEF matched 671 pins with 703 shapes,
and the gate-level scan (2,862 shifts) and BIST (16 runs) passed.
