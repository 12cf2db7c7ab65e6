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

RUN23_METAL

Gate-level runs
---------------

The longest gate-level runs of each level, read from the simulator's
wall time in each run's log (``gatesim/final``):

RUN23_GATE

``patience = 3`` gives each run 3,600 s. The longest abort run took
1,385 s, 38% of that, against 1,991 s of 2,400 s (83%) in the confirming
run of release 1.3 on a slower machine with four levels. Release 1.4's
longest new run (``scan`` with ``repeat_gap``) took 548 s. The
five-level ``make signoff`` took RUN23_TOTAL on 15 cores, against 99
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

RUN24_RESULT

What was not run
================

Run 24 is one level's sign-off, not a release run. Release 1.4's release
run, a clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of the five
levels started at the beginning of a working session, has not been made.
