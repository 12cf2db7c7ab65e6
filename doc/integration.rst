=================
Integration notes
=================

``dpde`` is one hardened block of 216.00 x 135.00 um, and the chip carries
eight of them, one for each subarray. Signals use M1 to M7, and M8 and M9
carry the block's supply mesh, which the top level joins with its bumps.
The block's sign-off holds at the chip only if the top level meets the
budgets, reset order and supply below.

Release 1.2 is a 1.2 GHz speed grade of the same block, with release
1.1's function, laid out anew. What the chip team must change for it is
in the section Speed grade (release 1.2) below.

Release 1.1 adds the abort command (interface specification, section
"Abort") as a functional ECO on release 1.0's routed layout. Its pins, pin
order, outline, supply grid and every release cell's place are unchanged,
so the notes below hold for both releases, and where a figure moved both
are given. The layout has no spare cells, so the ECO uses base layers:
sign-off's frozen check of release run 31 counts 1,033 cells added in free
sites of the rows, 217 removed and 1,856 nets routed again on M1 to M7 (run
record "Runs 30 and 31: the speed grade's LEF, and the release run of five
levels").

Placement and pins
==================

The DFE abuts the long south edge. Its pins run west to east in the DFE's
own order: ``dfe_cap_valid``, ``dfe_cap_data[0]`` to ``[511]``
(bit-interleaved across the eight PAs, bit 0 first), ``dfe_coef_ready``,
``dfe_coef_valid``, ``dfe_coef_first``, ``dfe_coef_last`` and
``dfe_coef_data[0]`` to ``[31]``. The north edge carries the register port
(west), ``clk``, ``rst_n`` and ``scan_en`` (centre), the 16 scan pairs (one
pair above each chain's stripe) and the TAP (east). All pins are M5 shapes
on a 0.384 um pitch, and their positions are in the block plan (section
Floorplan, Pins).

Clocks
======

``clk``, ``reg_clk`` and ``tck`` are asynchronous to each other in every
mode except scan shift. In shift, ``clk`` and ``reg_clk`` must come from
one tester clock at 10 ns and reach the block's pins in phase, because
every path between them is then timed with full setup and hold. FF is the
tight corner. On the final layouts the crossing paths keep this much hold
slack in shift:

+-----------------------+---------+---------+---------+---------+---------+
| path in shift, FF     | release | release | release | release | release |
|                       | 1.0     | 1.1     | 1.2     | 1.3     | 1.4     |
+=======================+=========+=========+=========+=========+=========+
| ``reg_clk`` flop to   | 28.5 ps | 28.0 ps | 24.1 ps | 27.8 ps | 35.7 ps |
| ``clk`` flop          |         |         |         |         |         |
+-----------------------+---------+---------+---------+---------+---------+
| ``clk`` flop to       | 13.4 ps | 13.0 ps | 19.3 ps | 19.9 ps | 18.6 ps |
| ``reg_clk`` flop      |         |         |         |         |         |
+-----------------------+---------+---------+---------+---------+---------+

If the ``reg_clk`` edge reaches its pin later than the ``clk`` edge, the
difference comes off the second row, and a late ``clk`` edge comes off the
first. The skew between the two pins in shift must therefore stay well under
13 ps. The figures come from the layout tool's timer on each final layout
of release run 31 and its SPEF, with the shift constraints at FF, as
``scripts/shift_crossing_hold.tcl`` reports them (``BUILD_DIR`` selects the
layout). Only flop to flop paths count, so the lockup latches of the scan
chains are left out. Shift runs at 10 ns in every release, so the speed
grade's core clock period does not enter these figures. In releases 1.0
and 1.1 the tight path is the register port's request and acknowledge into
their synchronizers (``u_control.host_ack`` to
``u_regs.u_host_ack_sync.stage1``). Sign-off's hold check in shift at FF
covers these paths with the rest, and its worst over all paths is given in
the README for each release.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. A DFE flop that talks to the block
should therefore be clocked at the block's own insertion delay, which
sign-off measured on the routed layout with extracted parasitics. The
figures are sign-off's mean arrival over each clock's registers in release
run 31 (``clock_arrival`` in its report), and they are the same in all
four modes. The ECO's new flops hang on release 1.0's
clock tree, which it left as it was.

+--------------+-------------+----------+----------+----------+
| release      | clock       | SS       | TT       | FF       |
+==============+=============+==========+==========+==========+
| 1.0          | ``clk``     | 234.9 ps | 173.0 ps | 138.5 ps |
+--------------+-------------+----------+----------+----------+
|              | ``reg_clk`` | 219.3 ps | 162.3 ps | 129.0 ps |
+--------------+-------------+----------+----------+----------+
|              | ``tck``     | 162.6 ps | 123.8 ps | 101.6 ps |
+--------------+-------------+----------+----------+----------+
| 1.1          | ``clk``     | 235.3 ps | 173.3 ps | 138.7 ps |
+--------------+-------------+----------+----------+----------+
|              | ``reg_clk`` | 219.4 ps | 162.4 ps | 129.1 ps |
+--------------+-------------+----------+----------+----------+
|              | ``tck``     | 163.5 ps | 124.6 ps | 102.3 ps |
+--------------+-------------+----------+----------+----------+
| 1.2 (833 ps) | ``clk``     | 220.6 ps | 162.2 ps | 130.1 ps |
+--------------+-------------+----------+----------+----------+
|              | ``reg_clk`` | 217.2 ps | 161.0 ps | 128.0 ps |
+--------------+-------------+----------+----------+----------+
|              | ``tck``     | 162.5 ps | 122.7 ps | 100.5 ps |
+--------------+-------------+----------+----------+----------+
| 1.3          | ``clk``     | 232.2 ps | 171.3 ps | 138.0 ps |
+--------------+-------------+----------+----------+----------+
|              | ``reg_clk`` | 217.9 ps | 161.3 ps | 128.0 ps |
+--------------+-------------+----------+----------+----------+
|              | ``tck``     | 171.3 ps | 130.9 ps | 108.0 ps |
+--------------+-------------+----------+----------+----------+
| 1.4          | ``clk``     | 234.7 ps | 172.7 ps | 138.3 ps |
+--------------+-------------+----------+----------+----------+
|              | ``reg_clk`` | 219.1 ps | 162.3 ps | 129.1 ps |
+--------------+-------------+----------+----------+----------+
|              | ``tck``     | 184.0 ps | 138.4 ps | 112.9 ps |
+--------------+-------------+----------+----------+----------+

Port budgets
============

Each budget is the time outside the block, from the mean clock arrival to
the pin for an input and from the pin to the capturing flop for an output.
The earliest outside delay is zero for every port. An input must
therefore stay stable until the block's clock arrives, and an output
changes no earlier than that arrival, so a flop that captures it may need
no hold time past the same edge. Inputs are timed as driven by a
BUFx4_ASAP7_75t_L. Outputs are timed into 10 fF, and the ``dfe_coef_*``
outputs into 4 fF, since the DFE abuts.

+------------------------------------+----------+------------------+------------------+
| ports                              | clock    | func, capture,   | shift            |
|                                    |          | mbist            |                  |
+====================================+==========+==================+==================+
| ``dfe_cap_valid``,                 | clk      | 380 ps of 943 ps | 380 ps of 10 ns  |
| ``dfe_cap_data``,                  |          |                  |                  |
| ``dfe_coef_ready`` (in)            |          |                  |                  |
+------------------------------------+----------+------------------+------------------+
| ``dfe_coef_valid``,                | clk      | 380 ps           | 380 ps           |
| ``dfe_coef_first``,                |          |                  |                  |
| ``dfe_coef_last``,                 |          |                  |                  |
| ``dfe_coef_data`` (out)            |          |                  |                  |
+------------------------------------+----------+------------------+------------------+
| ``reg_req``, ``reg_write``,        | reg_clk  | 2.0 ns of 4 ns   | 2.0 ns of 10 ns  |
| ``reg_addr``, ``reg_wdata``,       |          |                  |                  |
| ``reg_rst_n`` (in)                 |          |                  |                  |
+------------------------------------+----------+------------------+------------------+
| ``reg_ack``, ``reg_rdata``,        | reg_clk  | 2.0 ns           | 2.0 ns           |
| ``reg_irq`` (out)                  |          |                  |                  |
+------------------------------------+----------+------------------+------------------+
| ``rst_n`` (in)                     | clk      | 377 ps (40%)     | 4.0 ns (40%)     |
+------------------------------------+----------+------------------+------------------+
| ``scan_en``, ``scan_in`` (in),     | clk      | 377 ps (40%)     | 5.0 ns           |
| ``scan_out`` (out)                 |          |                  |                  |
+------------------------------------+----------+------------------+------------------+
| ``tms``, ``tdi`` (in)              | tck      | 10 ns of 20 ns   | 10 ns            |
+------------------------------------+----------+------------------+------------------+
| ``trst_n`` (in)                    | tck      | 8.0 ns (40%)     | 8.0 ns           |
+------------------------------------+----------+------------------+------------------+
| ``tdo`` (out)                      | tck,     | 10 ns            | 10 ns            |
|                                    | falling  |                  |                  |
+------------------------------------+----------+------------------+------------------+

The DFE budget is absolute, so it stays 380 ps in shift. A port that the
specification gives no budget of its own gets 40% of its clock's period.
``rst_n`` and ``reg_rst_n`` pass synchronizers in the functional modes and
can then change at any time, but in scan test mode the synchronizers are
bypassed and the tester must meet the budget. ``trst_n`` clears the TAP
directly and is timed for recovery and removal against the rising edge of
``tck``. Its release must fall between 0 and 8 ns after a rising edge, or
come while ``tck`` is stopped.

``tdo`` is launched on the falling edge of ``tck``. The chip's TAP network
must sample it on its own next falling edge, a whole period later, because
the 10 ns budget is set against that edge. Sampled on the rising edge
instead, ``tdo`` would have half a period less and would miss in every
mode.

Resets
======

Every flop in ``clk`` and ``reg_clk`` is cleared synchronously through a
two-stage synchronizer in its own domain, so both clocks must run while
``rst_n`` and ``reg_rst_n`` are low. The TAP takes ``trst_n`` as an
asynchronous clear. The effect of each reset alone is in the interface
specification (section Resets).

+---------------+----------------------------------------+
| reset         | minimum length                         |
+===============+========================================+
| ``rst_n``     | 8 ``clk`` cycles (7.5 ns at 943 ps,    |
|               | 6.7 ns at 833 ps)                      |
+---------------+----------------------------------------+
| ``reg_rst_n`` | 8 ``reg_clk`` cycles (32 ns at 4 ns)   |
+---------------+----------------------------------------+
| ``trst_n``    | 1 ``tck`` cycle (or 10 ns)             |
+---------------+----------------------------------------+

At power-up every flop is unknown, and the top level must apply the
resets in this order:

1. Assert ``rst_n``, ``reg_rst_n`` and ``trst_n``, with ``clk`` and
   ``reg_clk`` running.
2. Keep ``rst_n`` low until ``reg_rst_n`` has been low for eight
   ``reg_clk`` cycles, so that the register side has cleared its request
   to the core before the core leaves reset.
3. Release the three resets in any order once each has met its minimum
   length.

``trst_n`` must be asserted at power-up, because test mode and the BIST
request are TAP flops. Left unknown, test mode could bypass the reset
synchronizers. After a reset ends, a register transfer is accepted from
the first cycle after the release plus the synchronizer's two cycles, and
a request raised earlier is held until then. After ``rst_n`` the coupling
memory must be reloaded, all 256 words in ascending order, before START is
accepted.

Coefficient link
================

The DFE must restart its word count at a word with ``dfe_coef_first`` and
discard an unfinished frame when it sees ``first``. A reset of the core
alone can cut a frame short, and the next frame then starts with
``first``. ``dfe_coef_ready`` drives only the select of the output buffer,
so it may come late in the cycle.

Power and IR drop
=================

The testbench's workload run streams four captures, and the block's power
is taken over the second capture's accumulation (34.7 us of the run at
943 ps), its busiest phase. Sign-off measured it at TT from the run's
activity, with ``clk`` at 943 ps and at 833 ps in the speed grade. The
figures are those of release run 31, on each release's final layout:

+---------------+-------------+-------------+-------------+-------------+-------------+
| group         | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 1.4 |
|               |             |             | (833 ps)    |             |             |
+===============+=============+=============+=============+=============+=============+
| macros        | 92.4 mW     | 92.4 mW     | 104.4 mW    | 92.4 mW     | 92.4 mW     |
+---------------+-------------+-------------+-------------+-------------+-------------+
| combinational | 9.4 mW      | 9.5 mW      | 10.2 mW     | 8.7 mW      | 9.2 mW      |
+---------------+-------------+-------------+-------------+-------------+-------------+
| sequential    | 5.8 mW      | 5.8 mW      | 6.6 mW      | 5.8 mW      | 5.9 mW      |
+---------------+-------------+-------------+-------------+-------------+-------------+
| clock         | 2.7 mW      | 2.7 mW      | 3.1 mW      | 3.0 mW      | 2.9 mW      |
+---------------+-------------+-------------+-------------+-------------+-------------+
| **total**     | 110.3 mW    | 110.3 mW    | 124.3 mW    | 109.9 mW    | 110.5 mW    |
+---------------+-------------+-------------+-------------+-------------+-------------+

This is an estimate. The macros' power comes from the kit's typical-only
Liberty plus the power the specification assumes for them (3 mW for each
256x64 macro and 2 mW for each other), which sign-off adds on top of the
Liberty figure, and activity comes from a simulation without cell delays,
so glitch power is left out. The speed grade scales the assumed macro
power with the access rate (3.4 mW for each 256x64 macro and 2.27 mW for
each other). In scan shift the bench's ``shift_power`` run shifts random
data through every chain at 100 MHz, and sign-off
(``signoff/dpde_shift.toml`` and its like for each level) gives 46.8 to
46.9 mW, 42.9 mW of it in the macros (51.6 and 47.7 mW in the speed
grade, whose assumed macro power is scaled). Most of that is the assumed
macro power, although the macros are disabled in shift.

The specification allows a static drop of 3% per rail at 1.25 times the
workload's power, from the block's bumps to its cells. Static drop scales
with current, so that is 2.4% (16.8 mV of 0.7 V) at the workload's power,
which is the limit that sign-off applies. The drop from the supply to the
bumps is the chip's and adds to the block's, so the chip's IR budget must
leave the block its 3% on each rail, in the functional mode and in scan
shift.

The block's figure assumes one bump array at a 50 um pitch for both
rails, from the die's lower left corner, with the rails alternating like
the squares of a chessboard:

+------+------------------------------------------------+-------+
| rail | bump centres (um)                              | bumps |
+======+================================================+=======+
| VDD  | (25, 25), (125, 25), (75, 75), (175, 75),      | 6     |
|      | (25, 125), (125, 125)                          |       |
+------+------------------------------------------------+-------+
| VSS  | (75, 25), (175, 25), (25, 75), (125, 75),      | 6     |
|      | (75, 125), (175, 125)                          |       |
+------+------------------------------------------------+-------+

Each bump has a 16 um pad, and the IR analysis puts an ideal source at
five points 3 um apart on every M9 strap of its rail that the pad covers.
The M9 straps of each rail repeat every 6 um, so a pad at any position
covers two or three straps of its rail. The top level may therefore move
the bump grid, but the IR figure then needs ``make bumps`` and a new
analysis.

+-----------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| case            | release 1.0     | release 1.1     | release 1.2     | release 1.3     | release 1.4     |
+=================+=================+=================+=================+=================+=================+
| workload, VDD   | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 2.17% (15.2 mV) | 2.23% (15.6 mV) | 2.23% (15.6 mV) |
+-----------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| workload, VSS   | 2.24% (15.7 mV) | 2.24% (15.7 mV) | 2.02% (14.1 mV) | 2.24% (15.7 mV) | 2.25% (15.7 mV) |
+-----------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| scan shift, VDD | 1.04% (7.3 mV)  | 1.04% (7.3 mV)  | 1.14% (8.0 mV)  | 1.04% (7.3 mV)  | 1.04% (7.3 mV)  |
+-----------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| scan shift, VSS | 0.83% (5.8 mV)  | 0.83% (5.8 mV)  | 0.90% (6.3 mV)  | 0.83% (5.8 mV)  | 0.83% (5.8 mV)  |
+-----------------+-----------------+-----------------+-----------------+-----------------+-----------------+

Every figure is within the block's 2.4%. At the workload the worst pin is
the solver macro on VDD and Gram macro 2 on VSS, except the speed grade's
VDD, whose macros take M5 straps at half the pitch and whose worst pin is
then an input buffer on the south edge, 28 um from the east corner. In
shift it is a capture macro at the east (VDD) or west (VSS) end of the
row. At 1.25 times the power the levels at 943 ps take 2.8% of the supply
on each rail, 0.2 points inside their 3%, and the speed grade 2.7%. The plan's Power grid
section splits the drop into the grid's steps.

Estimates
=========

The kit's macros have typical-only Liberty and no layout. These figures
rest on those models and are estimates:

- every timing path into or out of a macro, at SS and FF alike, where the
  constraints derate the typical view by 10% in place of slow and fast
  views
- the macros' clock lead and the hold repair at their inputs
- the workload's power and the IR drop
- DRC and LVS, which take the macros as black boxes with their LEF pins

Test
====

Scan and BIST are controlled through the TAP. Load SCAN_MODE before a scan
session and keep it until the session ends; change it only while the scan
clocks are stopped. The chain definition and the TAP instruction list are
hand-off files (see Hand-off views below).

BIST requests
-------------

Every release takes the BIST request from the TAP as the TAP instruction
list gives it, and the test team can count on the following:

- Every Update-IR that loads MBIST_RUN requests a run, also when MBIST_RUN
  is in the instruction register already.
- A run takes MBIST_MODE as it stood at its MBIST_RUN update, so an
  MBIST_MODE load while a run is active goes to the next request. The
  TAP procedure is unchanged, and since only ``trst_n`` clears MBIST_MODE,
  a production run after a self-test loads it with 0 first.
- At power-up the TAP must stay in Test-Logic-Reset for at least four
  ``clk`` cycles while ``rst_n`` is applied, which ``trst_n`` asserted with
  ``rst_n`` gives.

Releases 1.0 to 1.3 carry these rules in the layouts of release run 31,
which replace their earlier ones, so the chip team takes every view of
those releases again. Release 1.4's layout is unchanged.

Speed grade (release 1.2)
=========================

The speed grade ``dpde_fast`` clocks the core at 833 ps (1.2 GHz) and has
release 1.1's function. It drops into the place of release 1.0 or 1.1
unchanged: the outline, every pin's name, layer and shape, the pin order,
the M8/M9 mesh and the bump map are the same, which the hand-off check
``lef_pins`` shows by comparing its LEF with release 1.0's pin by pin, and
its LEF is release 1.0's byte for byte (hand-off check ``lef equal``). The
chip team changes only the clock:

- ``clk`` runs at 833 ps in the functional, capture and MBIST modes.
  ``reg_clk`` (4 ns), ``tck`` (20 ns) and the 10 ns shift clocks stay.
- The DFE, register port and TAP budgets keep their absolute values
  (380 ps, 2.0 ns and 10 ns), and so do the scan ports in shift. ``rst_n``
  and the scan ports outside shift have 40% of the core clock, 333 ps.
- The views come from ``make fast-handoff`` in ``build/dpde_fast/handoff``,
  under the same names as release 1.0's. The timing models, SDC and SPEF
  are the speed grade's own and replace release 1.0's.
- The chain definition differs from release 1.0's in the order of the
  flops along each chain, which the speed grade walks by clock leaf, so
  the test team must take the speed grade's ``dpde_scan.json``. The chain
  lengths, scan pins, lockup latches and TAP instructions are the same.

Its mean clock arrivals are in section Clocks. Its ``clk`` tree is
14.3 ps shorter at SS than release 1.0's (220.6 against 234.9 ps), so a
DFE flop balanced to release 1.0's insertion must be moved with it. Its power on
the workload and its drop are in section "Power and IR drop". The
workload draws 13% more than at 943 ps, so the speed grade runs the M5
straps over its macros at half the pitch, which keeps its drop within the
limit with the same mesh and bumps; the capture macros at the die's west
and east edges keep release 1.0's pitch, whose stacks to M8 leave the
LEF's M8 blockage as it is.

Spare cells (release 1.3)
=========================

Release 1.3, ``dpde_spare``, has release 1.1's function at 943 ps and
carries 950 spare cells in 48 groups, so that the next change to its
function can be a metal-only ECO. It drops into the place of release 1.0
unchanged. Every release's LEF blocks each layer below the M8/M9 mesh
over the whole die, so all five releases have the same LEF byte for byte,
which the hand-off check ``lef equal`` shows against release 1.0's. The
chip routes nothing over the block below M8. The chip team changes:

- the timing models, SDC and SPEF, which ``make spare-handoff`` writes into
  ``build/dpde_spare/handoff`` under release 1.0's names;
- the chain definition ``dpde_scan.json``: the chains hold 467 or 468
  flops (7,480 in all), 80 of them spare flops, with 5 lockup latches, and
  their order is the layout's own. Scan pins and TAP instructions are
  release 1.0's.

The test team should know that a spare flop shifts like any other but
captures 0, since its D input is tied low, and that the tied inputs and
open outputs of the 816 spare gates and the four unscanned TAP spares are
faults that no pattern can reach (about 1.9% of the cells).

Its mean clock arrivals, power and drop are in sections Clocks and "Power
and IR drop". The spares switch only with their clocks and scan paths,
and their share of the power was not measured apart.

The spare list ``dpde_spares.csv`` is for the ECO team. It gives one row
per spare cell: instance, master, group, region, the lower left corner in
um, the orientation, and for a flop its clock and its chain and position.
A metal-only ECO takes its cells from it by the procedure of the plan
(section "Spare cells (release 1.3)", Metal-only ECO).

Back-to-back estimates (release 1.4)
====================================

Release 1.4, ``dpde_metal``, lets one START run up to 16 estimates in a
row (interface specification, section "Back-to-back estimates"). It is laid out anew in release
1.3's place: the outline, pins, macro places, M8/M9 mesh and spare groups
are release 1.3's, and the LEF is release 1.0's byte for byte (hand-off
check ``lef equal``). It drops into the place of release 1.0 unchanged.

Software and the DFE see the following:

- COMMAND bits 7:4 (REPEAT) set the number of further estimates. Software
  written for releases 1.1 to 1.3 must write zero there, since any other
  value starts a run.
- Each estimate of a run sends its 72 words with ``first`` and ``last`` and
  sets done, and busy stays high until the last one ends. done is sticky,
  so software that counts estimates counts frames on the link or clears
  done after each one.
- The DFE must keep streaming while a run is busy. The next estimate's
  first capture takes the beats from the third ``clk`` edge after the
  72nd word's transfer.
- An abort ends the whole run. After a run, done and aborted can both be
  set.

Sign-off's figures of release 1.4 are within a few percent of release
1.3's (sections Clocks and "Power and IR drop"). Setup at SS is
+39.7 ps and hold at FF +7.6 ps. The DFE's and the register port's
budgets are release 1.0's; the hand-off SDC writes them from the register
nearest the mean clock arrival on the extracted wires (section "Hand-off
views"), which in release 1.4 has a late arrival of 228.3 ps (``clk``),
231.1 ps (``reg_clk``) and 170.3 ps (``tck``) at SS, and 138.1, 136.0 and
109.7 ps at FF (runs 27, 29 and 31).

The chip team takes every view of release 1.4's layout: the GDS
(all layers), netlist, timing models, SDC and SPEF, which ``make
metal-handoff`` writes into ``build/dpde_metal/handoff`` under release
1.0's names, and the chain definition ``dpde_scan.json``, since the chains
are stitched anew. The scan pins and TAP instructions are release 1.0's.
The spare list ``dpde_spares.csv`` gives release 1.4's spare cells, all
tied and unloaded (own check ``spare_cells``), for a later metal-only
change.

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
| ``dpde_spares.csv``         | spare cell list (release 1.3  | the metal-only ECOs of later releases    |
|                             | only)                         |                                          |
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
tree, which brings ``clk`` to the registers about 210 ps after the port at
SS and 125 ps at FF (the mean of early and late arrival at the reference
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
``dfe_cap_data`` becomes a ``-max`` delay of 607.6 ps at SS and 518.0 ps at
FF, and its 0 ps hold budget a ``-min`` delay of 191.8 ps and 118.0 ps
(release 1.0's layout of release run 31, final DEF md5 7075d18e).

The reference register is the one nearest the mean arrival on the
extracted wires, so the views read the parasitics before the constraints.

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

In release run 31 every check passed on every layout. The largest
difference between model and flat layout was 0.5 ps in releases 1.0, 1.1
and 1.4 (early clock to output of ``scan_out[3]`` in shift at SS in
release 1.0), 0.6 ps in the speed grade (late clock to output of
``scan_out[6]`` in shift at SS) and 0.7 ps in release 1.3 (setup at
``reg_addr[9]``).
The LEF matched 671 pins with 740 shapes in each, and the gate-level scan
(2,868 shifts through release 1.0's chains of 461 and 462 flops) and BIST
(a clean run and a fault in each of the 14 macros) passed. The views of
the other releases are built the same way (``make eco-handoff`` and so
on, into each level's ``handoff`` folder).

Scan enable
===========

``scan_en`` switches every scan flop from its functional input to the
chain, holds the clock gates open and lets the 16 ``scan_out`` pins follow
their chains instead of staying low. It drives 7,390 SE pins of scan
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
| SS     | 299 ps        | 66 ps           | 71 to 202 ps         |
+--------+---------------+-----------------+----------------------+
| FF     | 187 ps        | 44 ps           | 39 to 120 ps         |
+--------+---------------+-----------------+----------------------+

For an at-speed capture, ``scan_en`` must fall and settle at every SE pin
between the last shift edge and the launch edge. The tester may change
``scan_en`` up to 5 ns after a shift edge, as the scan budget allows. The
worst setup slack from ``scan_en`` in shift is then 4,257 ps at SS (at the
test pin of a clock gate, whose clock arrives early), so the tester must
leave at least 10 - 4.257 = 5.74 ns between the last shift edge and the
launch edge (5.56 ns at FF). This includes the 300 ps setup uncertainty of
the shift clocks. A tester that drops ``scan_en`` on the shift edge itself
still needs 0.74 ns. The same gap is needed between the capture edge and
the first shift edge of the unload, when ``scan_en`` rises again. One whole
shift period (10 ns) leaves 4.26 ns in hand and is what we recommend.
``scan_en`` may change as early as the shift edge, since its hold slack at
the SE pins is 33.6 ps at SS and 23.8 ps at FF.

``scan_out`` follows a change of ``scan_en`` through the output gates in the
same cycle, and the two scan budgets of 5 ns leave that path no time at
all. The shift constraints therefore give it two cycles, and the tester
must not strobe ``scan_out`` within one shift period (10 ns) after
``scan_en`` changes. In the unload after a capture, the first strobe
comes no sooner than 10 ns after ``scan_en`` rises.

These figures come from the scan enable step of ``make measure``
(``scripts/scan_enable_timing.tcl``, which writes
``reports/6_scan_enable_ss.rpt`` and ``_ff.rpt``), run on the final layout
and SPEF of release 1.0's layout of run 31. Its shift constraints leave
``scan_en`` free.
