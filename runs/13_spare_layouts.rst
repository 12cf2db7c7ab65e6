=============================================================
Runs 13 to 17: release 1.3's layouts and the metal-only trial
=============================================================

Release 1.3, ``dpde_spare``, is release 1.1's function laid out anew at
943 ps with spare cells (plan, section "Spare cells (release 1.3)"). Four
layouts were built in ``build/dpde_spare`` with ``make spare-final``, each
from the spare table of the commit named below, and each took about two
minutes from synthesis to GDS. Each decided something about the table or
the checks. Run 17 tried the metal-only procedure on run 16's layout.

+-----+---------+------------------------------------+------------------------------------------+
| run | commit  | table                              | what it decided                          |
+=====+=========+====================================+==========================================+
| 13  | 62b3c40 | 46 groups, 900 cells, two flops in | Sign-off passed every check but the      |
|     |         | each control group                 | record, and the own checks passed. But   |
|     |         |                                    | release 1.1's seventh drain bit would    |
|     |         |                                    | find no ``clk`` flop in ``north_west``,  |
|     |         |                                    | and the coupling macro's BIST flops were |
|     |         |                                    | 29.6 of 30 um from their spares.         |
+-----+---------+------------------------------------+------------------------------------------+
| 14  | 734215d | 47 groups, 932 cells, three flops  | The review found that the distance check |
|     |         | in each control group, a group at  | counted flops of any clock: two Gram     |
|     |         | the coupling macro                 | port registers were 30.8 um from a       |
|     |         |                                    | ``clk`` flop. Sign-off was stopped after |
|     |         |                                    | 27 checks had passed.                    |
+-----+---------+------------------------------------+------------------------------------------+
| 15  | df33936 | 48 groups, 948 cells, a datapath   | The check by clock still failed: three   |
|     |         | group back at (67.5, 78.0) um      | Gram port registers between Gram 0 and   |
|     |         |                                    | Gram 1 at 31.1 um.                       |
+-----+---------+------------------------------------+------------------------------------------+
| 16  | dba1507 | 48 groups, 950 cells, a ``clk``    | Release 1.3's layout, signed off.        |
|     |         | flop in each TAP group             |                                          |
+-----+---------+------------------------------------+------------------------------------------+

Placement
=========

``flow/spares.tcl`` placed every group within 3.40 um of its aim in all
four runs. The groups were judged at global placement and global route
before routing. Run 13's placement met setup with ideal clocks better than
release 1.0's (worst -27.0 ps against -63.8 ps in ``3_place_timing.rpt``),
so the fixed groups did not pull the units apart, and the picture
(``doc/layout_spare.png``, run 16) shows the groups on their grid and over
the control units. The global routes left about as many congested gcell
edges after repair as release 1.0's and the speed grade's (44 in run 13,
60 in run 16, against 51 and 49), and detailed routing ended with no
violation in every run.

Macro clock leads
=================

The first try of the new macro clock step moved all 14 buffers at once in
each round, as release 1.0's does, and its leads came out at 23.3 to
50.2 ps; trying 20 nets instead of 10 gave 24.4 to 51.6 ps. The log of
each try showed why: a macro's arrival on one net changed from round to
round by up to 25 ps, because the other buffers moved too. The step
committed in 62b3c40 tries one macro at a time with the others in place
(plan, section "Macro clock leads"). Each run's leads at SS on placement
estimates (``reports/4_cts_macro_clock.rpt``)::

    run 13: 17.3 to 49.5 ps, 4 delay cells
    run 14: 31.6 to 50.3 ps, 2 delay cells
    run 15: 25.4 to 49.5 ps, 2 delay cells
    run 16: 32.3 to 51.2 ps, 2 delay cells (mean 39.8 ps)

Run 16, by macro::

    capture PA0 46.1   PA1 36.1   PA2 33.7   PA3 36.8
    capture PA4 32.3   PA5 35.1   PA6 49.1   PA7 36.0
    Gram 0 51.2   Gram 1 37.5   Gram 2 46.9   Gram 3 38.1
    coupling 36.9   solver 41.0

Hold repair left 1,194 delay cells at macro inputs in run 16 (``make
spare-measure``, ``reports/6_hold_classes.txt``), against 1,927 in the
speed grade's run 10.

Run 16 signed off
=================

``make spare-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the
working tree of dba1507 took 51 minutes: the sign-off 44, 41 of them in
its gate-level group, then the shift configuration and the own checks. The final DEF has md5 4c2e9f0c. The sign-off's
verdict::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed, 2454 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpde_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record

No check objected to the spares, so the configuration lists none of them.
The worst setup path is a Gram lane write, ``u_gram_port.lane_old[64]`` to
``gen_gram[1].u_lane.wr_data[31]``, with +38.5 ps at SS, as in releases
1.0 and 1.1. The shift configuration gave 46.8 mW with 0.50% on VDD and
0.77% on VSS.

The own checks::

    PASS scan_shift: gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2898 shifts)
    PASS bist: gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS reset: gate reset: 6 runs (GATE PASS reset, every control output known after reset)
    PASS core_skew: skew 51.5 ps (limit 80.0)
    PASS hold_share: hold buffers: 3682 cells, 318.6 um2 of 6637.9 um2 of standard cells, 4.8% (limit 10%)
    PASS slvt_share: Vt mix: L 44090, SL 4836; SLVT 9.9% of cells (limit 32%)
    PASS floorplan: 17 passed, 0 failed
    PASS spare_cells: spare cells: 950 cells in 48 groups as the table, worst 25.25 um (limit 30) ...
    PASS handoff_check: lef pins: 671 pins equal to build/dpde/handoff/dpde.lef
    PASS handoff_check: lef equal: byte for byte build/dpde/handoff/dpde.lef
    own checks: PASS

The check ``spare_cells`` was seen to fail on run 14's layout with the
table of df33936 (``FAIL distance: 2 registers farther than 30 um from a
spare flop on clk, worst u_datapath.u_gram_port.lane_old[30]$_DFF_P_ at
30.78 um``, and a count short by the group that layout lacked), and on
run 15's (31.10 um), besides the unit tests' planted faults. The check
``lef equal`` fails on the LEF that the abstract gave before 064136e,
which blocked M2 to M7 only where the layout's wires ran.

+------------------------------+----------------+----------------+
| figure                       | release 1.1    | release 1.3,   |
|                              | (run 07)       | run 16         |
+==============================+================+================+
| setup at SS, sign-off        | +40.8 ps       | +38.5 ps       |
+------------------------------+----------------+----------------+
| hold at FF, sign-off         | +7.3 ps        | +5.9 ps        |
+------------------------------+----------------+----------------+
| placed standard cells        | 50,755         | 48,926 (47,976 |
|                              |                | and 950        |
|                              |                | spares)        |
+------------------------------+----------------+----------------+
| standard cell area           | 6,790.5 um2    | 6,637.9 um2    |
+------------------------------+----------------+----------------+
| hold buffers                 | 7.5%           | 4.8%           |
+------------------------------+----------------+----------------+
| core skew (own check)        | 50.3 ps        | 51.5 ps        |
+------------------------------+----------------+----------------+
| power, drop VDD / VSS        | 110.1 mW,      | 110.0 mW,      |
|                              | 1.37% / 1.67%  | 1.37% / 1.67%  |
+------------------------------+----------------+----------------+

Run 17: the metal-only trial
============================

``make spare-metal-trial`` ran ``flow/metal_eco.tcl`` on run 16's final
database with ``eco/metal_trial.txt``: a spare NAND2 of group
``north_west_0`` takes ``u_regs.loading[9]`` and ``[5]``, and the group's
``reg_clk`` spare flop captures its output, which nothing reads. The step
rewired four pins and routed four nets again, with no router violation, in
seven seconds. Sign-off's checks of the result against run 16
(``eco/metal_trial.toml``)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The trial did not run timing, DRC or the gate-level bench on the changed
layout, and no change of release 1.1's size has been tried, since step 2
of the procedure (the minimal patch) has no script yet.
