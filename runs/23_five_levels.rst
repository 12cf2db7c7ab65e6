=======================================================================
Runs 23 and 24: release 1.4's patch and five levels signed off together
=======================================================================

Release 1.4 (``dpde_metal``) is release 1.3's routed layout with the
back-to-back estimates of the interface specification made as a metal-only
ECO (plan, section "Back-to-back estimates (release 1.4)"). Before these
runs the patch went through four layout steps of its own, each about ten
seconds on release 1.3's database, read in the layout tool's timer on its
own extraction:

+-----+------------------------------------+--------+-----------+---------------------------------+
| try | patch                              | spares | setup at  | what the timer showed           |
|     |                                    |        | SS        |                                 |
+=====+====================================+========+===========+=================================+
| 1   | whole new cones of the five        | 58     | -161.1 ps | ``rst_n`` (scan bypass) through |
|     | changed next states                |        |           | ``u_control._0638_`` and four   |
|     |                                    |        |           | spare gates to ``capture[0]``   |
+-----+------------------------------------+--------+-----------+---------------------------------+
| 2   | one gate after each old next state | 38     | -92.6 ps  | the reset term of the           |
|     |                                    |        |           | next-estimate condition taken   |
|     |                                    |        |           | from a net at 985 ps            |
+-----+------------------------------------+--------+-----------+---------------------------------+
| 3   | nets and forms chosen by release   | 37     | -62.3 ps  | a weak OAI22xp33 driving a      |
|     | 1.3's arrival times                |        |           | spare 23.6 um away; new loads   |
|     |                                    |        |           | on ``u_control._0265_``, which  |
|     |                                    |        |           | lies on the capture path        |
+-----+------------------------------------+--------+-----------+---------------------------------+
| 4   | drivers' load slopes from the      | 50     | +25.1 ps  | release 1.3's own worst path    |
|     | Liberty files, spares taken by     |        |           | (hold +6.6 ps)                  |
|     | criticality, three buffers in      |        |           |                                 |
|     | front of loaded late nets          |        |           |                                 |
+-----+------------------------------------+--------+-----------+---------------------------------+

Release 1.3 alone reads +25.1 ps and +6.5 ps in the same step. Run 23
signed off the fourth patch with the four released levels side by side,
and found a slew miss that the layout step had reported but not stopped
on. The fifth patch fixes it, and run 24 signed it off alone.

Run 23
======

A fresh clone of commit 4ae5e90 with the locked limits beside it ran
``make signoff SIGNOFF_FLAGS=--record``, which now builds release 1.0's
layout and LEF, then release 1.3's layout, then signs off the five levels
side by side with 3 parallel checks each on the machine's 15 cores. It
started at 04:06:07. The four released levels rebuilt byte for byte
(final DEFs 27b64b30, 783ad087, 01af6256 and 4c2e9f0c) and gave::

    release 1.0's layout and LEF, 04:06:08
    release 1.3's layout, 04:08:06
    5 levels side by side, 3 parallel checks each, 04:10:03
    dpde finished with status 0 after 90 min, 05:40:29
    fast finished with status 0 after 133 min, 06:23:25
    spare finished with status 0 after 135 min, 06:25:14
    eco finished with status 0 after 135 min, 06:25:17

    SIGNOFF PASS dpde: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dpde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpde_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dpde_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record

with own checks PASS for all four (``spare_cells`` 950 cells in 48 groups,
worst 25.25 um). ``--record`` makes ``record`` not applicable, since it
writes the figures instead of comparing them.

Release 1.4's level, with the fourth patch (final DEF md5 05645dcf),
passed every check but one::

    PASS  crossings    17 of 17 items passed, 315 s
    PASS  frozen       5 of 5 items passed, 929 s
    FAIL  electrical   21 of 25 items passed, 1609 s
            fail slew/func/SS: 6 pins over; worst spare_datapath_28_AND2x2_0/A 0.3476 ns (at most 0.32), spare_north_west_2_NAND2xp5_2/A 0.3475 ns (at most 0.32)
    PASS  slack        96 of 96 items passed, 1613 s
    PASS  gatesim      24 of 24 items passed, 10565 s
    PASS  mutants      2 of 2 items passed, 10905 s
    SIGNOFF FAIL dpde_metal (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

The six pins are the loads of ``u_control._0096_``, a NOR3xp33 whose four
loads of release 1.3 sit beside it and to which the patch added a spare
NAND2 16 um away and a spare AND2 in a datapath group 37 um away. The
layout step's own report listed the same six pins (354 ps against
320 ps) under "max slew", but the step did not stop on it.

Its own checks passed but ``spare_cells``, which failed on
``spare_north_west_2_SDFHx1_2/QN`` for the fault that run 24 describes
below. The level finished after 195 minutes, at 07:25:44, with status 2,
and ``make signoff`` with status 2.

Gate-level runs
---------------

The longest gate-level runs of each level, read from the simulator's
wall time in each run's log (``gatesim/final``):

+-------------+------+-----------------------------+-----------------------+
| level       | runs | longest (s)                 | all runs (s of        |
|             |      |                             | simulation)           |
+=============+======+=============================+=======================+
| release 1.0 | 88   | 166 (``counts``)            | 3,963                 |
+-------------+------+-----------------------------+-----------------------+
| release 1.1 | 96   | 1,143 to 1,292 (``abort``)  | 9,900                 |
+-------------+------+-----------------------------+-----------------------+
| release 1.2 | 96   | 1,247 to 1,334 (``abort``)  | 10,099                |
+-------------+------+-----------------------------+-----------------------+
| release 1.3 | 96   | 1,210 to 1,385 (``abort``)  | 10,361                |
+-------------+------+-----------------------------+-----------------------+
| release 1.4 | 96   | 1,017 to 1,045 (``abort``), | 18,504                |
|             |      | 526 to 548 (``scan`` with   |                       |
|             |      | ``repeat_gap``)             |                       |
+-------------+------+-----------------------------+-----------------------+

``patience = 3`` gives each run 3,600 s. The longest abort run took
1,385 s, 38% of that, against 1,991 s of 2,400 s (83%) in the confirming
run of release 1.3 on a slower machine with four levels. Release 1.4's
longest new run (``scan`` with ``repeat_gap``) took 548 s. The
five-level ``make signoff`` took 3 h 20 min (04:06:07 to 07:25:44) on 15 cores, against 99
minutes for four levels in run 19.

Run 24
======

The fifth patch (commit 02d93d3) puts a spare BUFx4 in front of the new
loads of any old driver that they would slow by more than 50 ps once
placed, and the layout step now fails on negative slack or on any slew or
load violation (shown failing on the fourth patch: ``6 slew and 0
capacitance violations``, ``FLOW FAIL``). It takes 53 spares, and the
layout step reads::

    metal ECO: 168 pins of 53 spares and 5 inputs of other cells rewired, 87 nets routed again
    metal ECO timing: setup 22.3 ps, hold 6.6 ps, 0 slew and 0 capacitance violations

``make metal-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` then ran in
the working tree at commit 8572249 (final DEF md5 e65265a3), from 05:41:48,
beside the last 45 minutes of run 23:

::

    PASS  crossings    17 of 17 items passed, 201 s
    PASS  frozen       5 of 5 items passed, 244 s
    PASS  electrical   25 of 25 items passed, 704 s
    PASS  slack        96 of 96 items passed, 710 s
    PASS  equiv        6 of 6 items passed, 2819 s
    PASS  drc          3 of 3 items passed, 3221 s
    PASS  gatesim      24 of 24 items passed, 4903 s
    PASS  mutants      2 of 2 items passed, 5000 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpde_metal: 30 passed; not applicable: antenna, levels, faults, record

The shift configuration passed power and drop. The own checks passed but
one::

    PASS scan_shift: gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2898 shifts)
    PASS bist: gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS reset: gate reset: 6 runs (GATE PASS reset, every control output known after reset)
    PASS core_skew: skew 51.5 ps (limit 80.0)
    PASS hold_share: hold buffers: 3682 cells, 318.6 um2 of 6637.9 um2 of standard cells, 4.8% (limit 10%)
    PASS slvt_share: Vt mix: L 44090, SL 4836; SLVT 9.9% of cells (limit 32%)
    PASS floorplan: 17 passed, 0 failed
    FAIL spare_cells: spare cells: outputs failed; outputs: spare_north_west_5_SDFHx1_0/QN drives no chain
    PASS scan_definition: scan definition: byte for byte as build/dpde_spare's chains give it
    PASS repeat_long: repeat_long: REPEAT 15, 16 estimates checked against the model
    PASS handoff_check: lef equal: byte for byte build/dpde/handoff/dpde.lef

``spare_north_west_5_SDFHx1_0`` carries ``repeat_left[3]``, and its QN
still drives the next flop's SI (``u_control.status[36]``) beside three
new loads, one of them a spare inverter. The check counted the loads off
the scan path, following the inverter to its own loads, and failed when
that count reached the number of the net's loads. It now asks whether the
QN reaches a scan input at all (commit 1746dba). On the same layout it
passes (``make metal-spare-cells``: 53 spares in use and 5 functional
pins as the edit list, worst distance 25.25 um), and it fails on a copy
of the DEF with the chain load removed. ``make metal-checks`` then ran every
own check again on that layout at commit 65b6169 and ended with ``own
checks: PASS`` (``spare_cells``, ``scan_definition``, ``repeat_long``,
shift, BIST, reset, skew 51.5 ps, hold buffers 4.8%, SLVT 9.9%, the
floorplan, the hand-off views and their checks).

Figures
=======

Read from run 24's ``report.json`` beside release 1.3's (run 23):

+--------------------------------+-----------------------------+------------------------------+
| figure                         | release 1.3                 | release 1.4                  |
+================================+=============================+==============================+
| setup at SS                    | +38.5 ps (a Gram lane write | +22.7 ps, capture mode:      |
|                                | register)                   | ``rst_n`` to                 |
|                                |                             | ``u_control.capture[1]``     |
|                                |                             | through the new AND2         |
+--------------------------------+-----------------------------+------------------------------+
| setup in the functional mode   | +38.5 ps                    | +38.5 ps (the same path)     |
+--------------------------------+-----------------------------+------------------------------+
| hold at FF                     | +5.9 ps                     | +6.0 ps                      |
+--------------------------------+-----------------------------+------------------------------+
| power, drop                    | 110.0 mW, 1.37% VDD, 1.67%  | 110.0 mW, 1.37% VDD, 1.67%   |
|                                | VSS                         | VSS                          |
+--------------------------------+-----------------------------+------------------------------+
| scan shift power, drop         | 46.8 mW, 0.77% VSS          | 46.8 mW, 0.77% VSS           |
+--------------------------------+-----------------------------+------------------------------+
| cells, area                    | 48,926, 6,637.9 um2         | the same cells               |
+--------------------------------+-----------------------------+------------------------------+
| spares in use                  | none                        | 53: 4 SDFHx1 and 49 gates,   |
|                                |                             | 48 in ``north_west``, 5 in   |
|                                |                             | datapath groups              |
+--------------------------------+-----------------------------+------------------------------+
| nets rerouted (frozen check)   |                             | 91 (goal at most 174)        |
+--------------------------------+-----------------------------+------------------------------+
| crossings                      | 1,455                       | 1,483                        |
+--------------------------------+-----------------------------+------------------------------+
| bench in sign-off's simulator  | 74 s                        | 273 s                        |
+--------------------------------+-----------------------------+------------------------------+
| mutants, coverage              | 27 of 30, 20 of 20          | 27 of 30, 20 of 20; lines    |
|                                |                             | 99.7%, branches 99.1%        |
+--------------------------------+-----------------------------+------------------------------+

The mask layers whose shapes differ from release 1.3's GDS are M2 to M7
and V1 to V6 (integration notes, section "Back-to-back estimates (release
1.4)").

What was not run
================

Run 24 is one level's sign-off, not a release run. Release 1.4's release
run, a clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of the five
levels started at the beginning of a working session, has not been made.
