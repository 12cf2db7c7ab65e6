================================================================
Runs 20 and 21: the metal-only trial under the whole sign-off
================================================================

Run 17 tried the metal-only procedure on release 1.3's layout (plan,
section "Spare cells (release 1.3)", Metal-only ECO, steps 4 to 7) and
ran only sign-off's frozen, equivalence and structure checks on the
result. Runs 20 and 21 put the same trial's layout through every check of
release 1.3's configuration, so that its timing, extraction, DRC, LVS,
power, drop and gate-level runs are judged as a release's would be.

The trial (``eco/metal_trial.txt``) is run 17's: a spare NAND2 of the
register port's group takes two ``LOADING`` bits, and the group's
``reg_clk`` spare flop captures its output, which drives nothing, so no
port sees the change. ``eco/metal_trial.toml`` is now a whole
configuration: release 1.3's (``signoff/dpde_spare.toml``, with the locked
``dpde.limits.toml`` and the bump map) with the trial's DEF and GDS, a
``[frozen]`` table against release 1.3's final DEF that keeps
``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``,
and goals of 0 cells added, removed, moved and resized (plan, step 7).
``make spare-metal-trial-signoff`` runs the trial's layout step
(``flow/metal_eco.tcl`` on ``build/dpde_spare/6_final.odb``), streams its
GDS as a level's, and runs that configuration into
``build/signoff/dpde_metal_trial_all``.

Both runs started from run 16's layout (final DEF md5 4c2e9f0c) with
``SIGNOFF_JOBS=12``: run 20 at commit 118aece, run 21 with the scripts of commit 0a75121, which differs from 118aece
outside the documents only in that the target passes ``SIGNOFF_FLAGS`` to
sign-off. The layout step gave the same trial
layout each time (final DEF md5 5aee6bbe, as in run 17)::

    metal ECO: 4 pins of 2 spares rewired, 4 nets routed again

Run 20
======

``make spare-metal-trial-signoff SIGNOFF_JOBS=12``, 22:01 to 22:40.
Every check but one passed; ``record`` stopped because
``runs/signoff.csv`` had no row for the trial::

    PASS  frozen       5 of 5 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  slack        96 of 96 items passed, 308 s
    PASS  routing      5 of 5 items passed, 328 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1349 s
    PASS  gatesim      24 of 24 items passed, 2164 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpde_metal_trial: run once with --record, and commit it
    SIGNOFF FAIL dpde_metal_trial (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The target then passed ``SIGNOFF_FLAGS`` to sign-off, and run 21 wrote
the trial's row.

Run 21
======

``make spare-metal-trial-signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``,
22:40:44 to 23:18:47 (38 minutes), status 0. The layout step gave the
same DEF, every check passed, and ``record`` wrote the trial's 21 figures
to ``runs/signoff.csv`` (committed with this record), so that a later run
of the target compares with them::

    PASS  frozen       5 of 5 items passed, 108 s
    PASS  slack        96 of 96 items passed, 318 s
    PASS  drc          3 of 3 items passed, 1009 s
    PASS  gatesim      24 of 24 items passed, 2097 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpde_metal_trial: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal run 20's in every item but the bench's own run time.

Figures
=======

Read from the trial's ``report.json`` in runs 20 and 21, beside release 1.3's
(run 19):

+-------------------------------+-----------------+-----------------+
| figure                        | release 1.3     | metal-only      |
|                               |                 | trial           |
+===============================+=================+=================+
| cells added, removed, moved,  | -               | 0, 0, 0, 0      |
| resized (frozen check)        |                 |                 |
+-------------------------------+-----------------+-----------------+
| nets routed again             | -               | 4               |
+-------------------------------+-----------------+-----------------+
| cells placed                  | 48,926          | 48,926          |
+-------------------------------+-----------------+-----------------+
| wire length, vias             | 374,101.8 um,   | 374,105.7 um,   |
|                               | 503,388         | 503,400         |
+-------------------------------+-----------------+-----------------+
| timed endpoints               | 72,851          | 72,855          |
+-------------------------------+-----------------+-----------------+
| setup at SS, hold at FF       | +38.5 ps,       | +38.5 ps,       |
|                               | +5.9 ps         | +5.9 ps         |
+-------------------------------+-----------------+-----------------+
| clock skew, port skew         | 44.9 ps,        | 44.9 ps,        |
| (sign-off)                    | 30.4 ps         | 30.4 ps         |
+-------------------------------+-----------------+-----------------+
| power on the workload, drop   | 110.0 mW, 1.67% | 110.0 mW, 1.67% |
+-------------------------------+-----------------+-----------------+
| DRC markers, router           | 0, 0            | 0, 0            |
| violations                    |                 |                 |
+-------------------------------+-----------------+-----------------+

The trial has four timed endpoints more than release 1.3; the run did not
list them. The spare flop's D input, tied low before, is now driven. The
worst paths are those of release 1.3.

What this shows and what it does not
====================================

A change of this kind, made on the routed database by rewiring spares and
routing the touched nets again, leaves a layout that passes every check of
release 1.3's configuration with the base layers, the clock tree and the
pins unchanged. The change is four pins. It does not show that a change
of release 1.1's size fits the spares, and step 2 of the procedure (the
minimal patch from a newly synthesized netlist) still has no script, so
that the spares suffice for such a change stays the plan's estimate
(design review, finding P1).
