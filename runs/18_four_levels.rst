=========================================================
Run 18: the four levels signed off side by side
=========================================================

Run 18 measured how long a release run of four layouts takes with the
side-by-side ``make signoff`` of commit c263e8f. A fresh clone of commit
40e8d32, with the locked limits beside it and an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` once, without interruption, on the
machine's 15 cores (``SIGNOFF_CORES`` at its default, 4 parallel checks a
level). Nothing else of weight ran beside it. It was started in the middle
of a working day, after runs 13 to 17, so it is a measurement and not the
release run of release 1.3.

+---------------------------------+----------+---------------+
| part                            | finished | minutes       |
+=================================+==========+===============+
| release 1.0's layout and LEF    | 17:39:00 | 2             |
+---------------------------------+----------+---------------+
| release 1.0                     | 18:52:24 | 73            |
+---------------------------------+----------+---------------+
| release 1.2, the speed grade    | 19:20:55 | 101           |
+---------------------------------+----------+---------------+
| release 1.1, ECO layout         | 19:22:30 | 103           |
+---------------------------------+----------+---------------+
| release 1.3, spare cells        | 19:23:25 | 104           |
+---------------------------------+----------+---------------+
| whole run, from 17:36:53        | 19:23:25 | 107, status 0 |
+---------------------------------+----------+---------------+

Each level's time includes its layout, its sign-off, the shift
configuration and its own checks and views. The gate-level groups took
3,183 s (release 1.0), 5,218 s (release 1.1), 5,081 s (speed grade) and
5,330 s (release 1.3) at four parallel checks each, against 1,021 to
2,166 s at twelve in run 12, where the levels ran in turn.

Every level ended as a release run must::

    SIGNOFF PASS dpde: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS
    SIGNOFF PASS dpde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS
    SIGNOFF PASS dpde_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS
    SIGNOFF PASS dpde_spare: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS

The four final DEFs were byte for byte those released or recorded (md5
27b64b30, 783ad087, 01af6256 and, for release 1.3, run 16's 4c2e9f0c), and
all four LEFs the same file, which ``lef equal`` checked for the speed
grade and release 1.3. Each level's record check compared its 23 figures
with ``runs/signoff.csv`` and passed, and the own checks printed the
README's figures.

Run 12 took 125 minutes for three levels in turn on this machine, and the
same work took 3 h 36 min on a slower machine. Four levels side by side
took 107 minutes here, so a release run on that machine should take about
three hours, well within six.
