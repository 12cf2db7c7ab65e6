===========================================================
Run 12: the release run of release 1.2 (three layouts)
===========================================================

A fresh clone of commit e769b97, with the locked limits beside it from
the start and an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` once, without interruption,
with nothing else running on the machine. It built and signed off release
1.0, then release 1.1's ECO layout, then the speed grade, each with its
shift configuration, own checks and hand-off views. It took 125 minutes
(06:28:49 to 08:33:55) and ended with make's status 0.

The one change from run 11's commit 2fe0302 that reaches the run is
``patience = 2`` in ``signoff/dpde.toml``, ``dpde_eco.toml`` and
``dpde_fast.toml``, which doubles every time-out of sign-off's tools, and
the pending row of run 11's time-out taken out of ``signoff/pending``. No
source, script, constraint, limit or test changed, and all three final
DEFs are byte for byte the released or recorded ones (md5 27b64b30 for
release 1.0, 783ad087 for release 1.1, and 01af6256 for the speed grade as
in runs 10 and 11).

Verdicts
========

Release 1.0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  gatesim      22 of 22 items passed, 1021 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpde: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS

Release 1.1::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 144 s
    PASS  gatesim      24 of 24 items passed, 2166 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS

Release 1.2, the speed grade::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 2052 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpde_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS handoff_check: lef pins: 671 pins equal to build/dpde/handoff/dpde.lef
    own checks: PASS

Each shift configuration passed its power and IR checks (``SIGNOFF
PARTIAL``, since it runs only those two by design). Every own check of
the three layouts passed: shift through every chain, BIST through the TAP,
the reset runs, core skew, hold buffer share, SLVT share, the floorplan
check and the hand-off views with their checks.

Figures
=======

Every figure equals the README's and run 10's for the speed grade, and
runs 06 and 07's for releases 1.0 and 1.1:

+---------------------------+-------------+-------------+------------------+
| figure                    | release 1.0 | release 1.1 | speed grade      |
+===========================+=============+=============+==================+
| setup at SS               | +41.6 ps    | +40.8 ps    | +31.3 ps         |
+---------------------------+-------------+-------------+------------------+
| hold at FF                | +7.3 ps     | +7.3 ps     | +8.4 ps          |
+---------------------------+-------------+-------------+------------------+
| cells placed              | 49,958      | 50,755      | 49,115           |
+---------------------------+-------------+-------------+------------------+
| power on the workload     | 110.0 mW    | 110.1 mW    | 124.4 mW         |
+---------------------------+-------------+-------------+------------------+
| worst drop, workload      | 1.67%       | 1.67%       | 1.89%            |
+---------------------------+-------------+-------------+------------------+
| power and drop in shift   | 46.8 mW,    | 46.8 mW,    | 51.7 mW, 0.86%   |
|                           | 0.77%       | 0.77%       |                  |
+---------------------------+-------------+-------------+------------------+
| core skew (own check)     | 52.5 ps     | 50.3 ps     | 42.0 ps          |
+---------------------------+-------------+-------------+------------------+
| hold buffers (own check)  | 7.6%        | 7.5%        | 5.5%             |
+---------------------------+-------------+-------------+------------------+
| SLVT share (own check)    | 7.7%        | 8.5%        | 18.1%            |
+---------------------------+-------------+-------------+------------------+

The speed grade's mean clock arrivals, the same in all four modes, are
217.0, 159.7 and 128.4 ps for ``clk`` at SS, TT and FF, 216.0, 160.0 and
127.0 ps for ``reg_clk``, and 173.3, 130.4 and 106.4 ps for ``tck``;
sign-off's clock skew is 41.9 ps and its port skew 25.1 ps.

The abort runs
==============

The four gate-level runs of the abort test on the final netlists, which
gave no verdict within the default 20 minutes in run 11, took (from the
simulator's own wall-clock figure in each log):

- release 1.1: 1,159, 1,174, 1,175 and 1,197 s, the longest 3 s inside
  the default limit, so the doubled time-out was needed;
- speed grade: 971, 984, 1,004 and 1,015 s.

Release 1.0's bench has no abort run; its longest gate-level run on the
final netlist took 131 s.

Decision
========

This run establishes release 1.2: commit e769b97 gave SIGNOFF PASS for all
three configurations with ``--release``, with every own check passing and
nothing on the pending list. The hand-off views of the speed grade are
those that ``make fast-handoff`` builds from that layout.
