===========================================================
Run 11: the release run of release 1.2 (three layouts)
===========================================================

A fresh clone of commit 2fe0302, with the locked limits beside it from
the start and an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` once, without interruption. It
built and signed off release 1.0, then release 1.1's ECO layout, then the
speed grade, each with its shift configuration, own checks and hand-off
views. It took 137 minutes and ended with make's status 2, because one level
failed.

All three final DEFs are byte for byte the released or recorded ones
(md5 27b64b30 for release 1.0, 783ad087 for release 1.1, and 01af6256 for
the speed grade as in run 10).

Release 1.0 passed::

    PASS  record       23 of 23 items passed
    SIGNOFF PASS dpde: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS

Release 1.1 failed one item of the gate-level simulation::

    FAIL  gatesim      23 of 24 items passed, 2414 s
            fail final/test=abort: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    PASS  goals        7 of 7 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL dpde_eco (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS

Every other check of release 1.1 passed with the figures of run 07, and its
own checks, shift power and drop passed too. The four runs of the abort
test on the final netlist did not end within sign-off's 20 minutes. They
are the longest runs of the bench, since the abort run performs whole
estimates from a fresh power-up four times over, and in run 10 the same
runs on the speed grade's netlist took 16.5 to 17.6 minutes at the same 12
parallel jobs. In run 07, at the default of four jobs, they passed. The
cause is the wall-clock limit under the load of 12 parallel checks, with
the mutants running beside the gate-level runs, and not a fault of the
netlist: every other run of the bench passed on it, from every start, and
the abort run passes on the RTL and on the synthesized netlist. Run again
alone on an idle machine after run 11, sign-off's own command for that run
on release 1.1's final netlist (seed 1) ended with BENCH PASS after 1,140 s
(19.0 minutes), a minute inside the limit.

The speed grade passed every check with ``--release``, with the figures
of run 10::

    PASS  gatesim      24 of 24 items passed, 2451 s
    PASS  record       23 of 23 items passed
    SIGNOFF PASS dpde_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS

with its shift configuration passing too (power and IR), and
``lef_pins`` passing against the LEF that the same run built for release
1.0. Its four abort runs on the final netlist ended after 19.2 to 19.6
minutes, just inside the limit that release 1.1's missed.

The release therefore is not established by this run. Release 1.2 needs
one more uninterrupted run of ``make signoff SIGNOFF_FLAGS=--release`` at
the default of four parallel checks, which takes about four hours, started
early in a session.
