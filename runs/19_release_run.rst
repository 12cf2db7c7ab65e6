===========================================================
Run 19: the release run of release 1.3 (four layouts)
===========================================================

A fresh clone of commit ceb8e12, with the locked limits beside it from
the start and an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` once, without interruption, as the first work of
a working session, with nothing else of weight running on the machine. It
built release 1.0's layout and LEF, then built and signed off the four
levels side by side (``SIGNOFF_CORES`` at its default, the machine's 15
cores, 4 parallel checks a level), each with its shift configuration, own
checks and hand-off views, one log per level in ``build/signoff_logs``. It
ran from 19:55:46 to 21:35:08, 99 minutes, and ended with make's status 0.

Commit ceb8e12 differs from run 18's 40e8d32 in documents only (run
records, README, plan, design review, integration notes, the flow's and
the tools' READMEs, and the layout picture). No source, script, constraint, limit or test changed.

+---------------------------------+----------+---------+
| part                            | finished | minutes |
+=================================+==========+=========+
| release 1.0's layout and LEF    | 19:57:40 | 2       |
+---------------------------------+----------+---------+
| release 1.0                     | 21:02:33 | 67      |
+---------------------------------+----------+---------+
| release 1.3, spare cells        | 21:33:36 | 98      |
+---------------------------------+----------+---------+
| release 1.1, ECO layout         | 21:34:54 | 99      |
+---------------------------------+----------+---------+
| release 1.2, the speed grade    | 21:35:08 | 99      |
+---------------------------------+----------+---------+
| whole run, from 19:55:46        | 21:35:08 | 99,     |
|                                 |          | status 0|
+---------------------------------+----------+---------+

Verdicts
========

Every level ended as a release run must (excerpts of the four logs)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  gatesim      22 of 22 items passed, 2962 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpde: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 4794 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS

    PASS  gatesim      24 of 24 items passed, 4874 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpde_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS handoff_check: lef pins: 671 pins equal to build/dpde/handoff/dpde.lef
    PASS handoff_check: lef equal: byte for byte build/dpde/handoff/dpde.lef
    own checks: PASS

    PASS  gatesim      24 of 24 items passed, 4594 s
    PASS  mutants      2 of 2 items passed, 4998 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpde_spare: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS spare_cells: spare cells: 950 cells in 48 groups as the table, worst 25.25 um
      (limit 30) from u_datapath.gen_gram[0].u_lane.u_re.high[19]$_DFF_P_ to a spare
      OR2x2_ASAP7_75t_L; worst 179.28 um (limit 200) from u_tap.dr[73]$_DFFE_PN0P_ to a
      spare flop on tck, 7542 registers
    PASS handoff_check: lef pins: 671 pins equal to build/dpde/handoff/dpde.lef
    PASS handoff_check: lef equal: byte for byte build/dpde/handoff/dpde.lef
    own checks: PASS

Each shift configuration passed its power and IR checks (``SIGNOFF
PARTIAL``, since it runs only those two by design). Every own check of the
four layouts passed: shift through every chain, BIST through the TAP, the
reset runs, core skew, hold buffer share, SLVT share, the floorplan check,
``spare_cells`` on release 1.3, and the hand-off views with their checks
(the Liberty models of each mode at SS and FF within 2 ps of flat timing,
the LEFs, the TAP list, and shift and BIST on the hand-off netlist).
``signoff/pending`` holds no row.

The four final DEFs were byte for byte those released or recorded: md5
27b64b30 (release 1.0), 783ad087 (release 1.1), 01af6256 (the speed
grade) and 4c2e9f0c (release 1.3, as run 16 recorded it). Each level's
record check compared its 23 figures with ``runs/signoff.csv`` and passed.

Figures
=======

Read from each configuration's ``report.json`` and the own checks' logs
of this run. Every figure equals the README's, which for release 1.3 came
from run 16:

+---------------------------+-------------+-------------+-------------+---------------+
| figure                    | release 1.0 | release 1.1 | speed grade | release 1.3   |
+===========================+=============+=============+=============+===============+
| setup at SS               | +41.6 ps    | +40.8 ps    | +31.3 ps    | +38.5 ps      |
+---------------------------+-------------+-------------+-------------+---------------+
| hold at FF                | +7.3 ps     | +7.3 ps     | +8.4 ps     | +5.9 ps       |
+---------------------------+-------------+-------------+-------------+---------------+
| cells placed              | 49,958      | 50,755      | 49,115      | 48,926 (950   |
|                           |             |             |             | spares)       |
+---------------------------+-------------+-------------+-------------+---------------+
| standard-cell area,       | 6,721.5 um2,| 6,790.5 um2,| 6,684.7 um2,| 6,637.9 um2,  |
| utilization               | 49.7%       | 49.9%       | 49.6%       | 49.4%         |
+---------------------------+-------------+-------------+-------------+---------------+
| power on the workload     | 110.0 mW    | 110.1 mW    | 124.4 mW    | 110.0 mW      |
+---------------------------+-------------+-------------+-------------+---------------+
| worst drop, workload      | 1.67%       | 1.67%       | 1.89%       | 1.67%         |
+---------------------------+-------------+-------------+-------------+---------------+
| power and drop in shift   | 46.8 mW,    | 46.8 mW,    | 51.7 mW,    | 46.8 mW,      |
|                           | 0.77%       | 0.77%       | 0.86%       | 0.77%         |
+---------------------------+-------------+-------------+-------------+---------------+
| core skew (own check)     | 52.5 ps     | 50.3 ps     | 42.0 ps     | 51.5 ps       |
+---------------------------+-------------+-------------+-------------+---------------+
| hold buffers (own check)  | 7.6%        | 7.5%        | 5.5%        | 4.8%          |
+---------------------------+-------------+-------------+-------------+---------------+
| SLVT share (own check)    | 7.7%        | 8.5%        | 18.1%       | 9.9%          |
+---------------------------+-------------+-------------+-------------+---------------+
| shifts to flush the chains| 2,862       | 2,868       | 2,868       | 2,898         |
+---------------------------+-------------+-------------+-------------+---------------+

Release 1.3's mean clock arrivals, the same in all four modes, are 223.8,
164.0 and 131.3 ps for ``clk`` at SS, TT and FF, 216.1, 159.9 and
126.8 ps for ``reg_clk``, and 192.0, 143.7 and 116.5 ps for ``tck``;
sign-off's clock skew is 44.9 ps and its port skew 30.4 ps.

The abort runs
==============

The four gate-level runs of the abort test on each final netlist took,
from the simulator's own wall-clock figure in each log, 1,121 to 1,161 s
(release 1.1), 1,144 to 1,184 s (speed grade) and 1,185 to 1,211 s
(release 1.3), at four parallel checks a level. The longest is 11 s over
sign-off's default limit of 20 minutes, so ``patience = 2`` in the
configurations (limit 40 minutes) is still needed.

Decision
========

This run establishes release 1.3: commit ceb8e12 gave SIGNOFF PASS for all
four configurations with ``--release``, with every own check passing,
``spare_cells`` and ``lef_pins`` included, and nothing on the pending list.
The hand-off views of release 1.3 are those that ``make spare-handoff``
builds from that layout. The run took 99 minutes on 15 cores, against 107
in run 18, which ran the same work after a day of other runs.
