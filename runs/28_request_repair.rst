=======================================================================
Runs 28 and 29: the BIST request repair in every release
=======================================================================

Releases 1.0 to 1.3 still had the three faults of the BIST request from
the TAP that release 1.4 had repaired (design review, findings R1 to R3):
MBIST_RUN loaded over MBIST_RUN started no run, an MBIST_RUN update made
during ``rst_n`` was lost when another instruction followed before the
reset ended, and a held run read MBIST_MODE straight from the TAP's
``tck`` register. Commit fbbc843 moves the repair into the release RTL, so
every level has it. The abort and repeat patches were rebased on the
repaired sources with the same changes, and release 1.4's patched sources
are byte for byte those it had with ``eco/repair_rtl.patch``.

Release 1.0 has no spare cells, so each level was built again from its
repaired sources as it was first made. Releases 1.0, 1.2 and 1.3 are laid
out anew with their own settings, and release 1.1's ECO is made again on
release 1.0's new routed database. A full layout takes about two minutes
here, the ECO about three.

Bench parts
===========

The four parts of release 1.4's bench (``repair_rerun`` after ``tap``,
``repair_held`` after ``cases``, ``repair_mode`` and ``repair_reset``
after ``collisions``) went into release 1.0's locked bench
(``eco/repair_bench_1_0.patch``, with the ``+part`` list and a
``clear_run_state`` of its own) and into the abort bench of releases 1.1
to 1.3 (``eco/repair_bench_1_1.patch``). Each run was made in the
simulator with seed 1, on the RTL of 9896a55 (without the repair) and of
fbbc843 (with it):

+------------------------------+----------------------------------+----------------------------------+------------+
| run and parts                | release 1.0's bench, without     | abort bench (releases 1.1 to     | repaired   |
|                              |                                  | 1.3), without, at 943 and 833 ps |            |
+==============================+==================================+==================================+============+
| ``tap``, ``repair_rerun``    | ``BENCH FAIL: stopped after 10   | the same                         | BENCH PASS |
|                              | errors``, the first "run 2       |                                  |            |
|                              | granted: STATUS 0x00000000,      |                                  |            |
|                              | expected 0x00000030"             |                                  |            |
+------------------------------+----------------------------------+----------------------------------+------------+
| ``cases``, ``repair_held``   | ``BENCH FAIL: 3 errors``, "held  | the same                         | BENCH PASS |
|                              | run: bist_busy 0 at 6125 clk     |                                  |            |
|                              | cycles after the request,        |                                  |            |
|                              | expected 1"                      |                                  |            |
+------------------------------+----------------------------------+----------------------------------+------------+
| ``collisions``,              | ``BENCH FAIL: 9 errors``: three  | the same                         | BENCH PASS |
| ``repair_mode``,             | in ``repair_mode`` ("held run,   |                                  |            |
| ``repair_reset``             | MBIST_MODE clean at its MBIST_RUN|                                  |            |
|                              | update: fail flags               |                                  |            |
|                              | 00000000010000"), six in         |                                  |            |
|                              | ``repair_reset`` ("run after     |                                  |            |
|                              | rst_n: STATUS 0x00000020,        |                                  |            |
|                              | expected 0x00000010")            |                                  |            |
+------------------------------+----------------------------------+----------------------------------+------------+

The parts took 37,971, 17,322, 40,199 and 13,660 ``clk`` cycles on every
bench at 943 ps, as on release 1.4's.

Layouts
=======

Two things stopped the first rebuild.

Release 1.0's flow placed its scan pins above its chain stripes, so the
repaired sources moved all 32 of them (``make scan-pins`` wrote a new
table), and the later levels, which keep release 1.0's pins, would no
longer have matched its LEF. Commit f913107 has every layout read
``flow/scan_pins_release_1_0.tcl``, release 1.0's included, and ``make
scan-pins`` on the new layout writes the same table again.

Release 1.1's ECO stopped in ``flow/functional_eco.tcl``::

    Error: functional_eco.tcl, 239 eco: u_core_reset has 3 outputs, _2571_ u_core_reset._02_ u_core_reset._01_

On release 1.0's new layout the hold ECO had put buffers (``hold12211``,
``hold12789``) between the reset synchronizer's flops and the scan inputs
that they feed, so two scan nets looked like outputs of the module. A load
that reaches only scan inputs through hold buffers now counts as the scan
chain (``eco_scan_load``), and the ECO went through: 759 new cells (10
registers), 217 removed, which ``make eco-frozen-list`` wrote into the
frozen exceptions.

The layout tool's own timer on the final databases, at 8 threads:

+-----------------------+-----------+-----------+-----------------+
| level                 | setup     | hold      | final DEF md5   |
+=======================+===========+===========+=================+
| release 1.0           | +30.6 ps  | +8.5 ps   | 7075d18e        |
+-----------------------+-----------+-----------+-----------------+
| release 1.1 (ECO)     | +17.2 ps  | +8.5 ps   | 04010997        |
+-----------------------+-----------+-----------+-----------------+
| release 1.2 (fast)    | +21.2 ps  | +4.0 ps   | 1bc7070e        |
+-----------------------+-----------+-----------+-----------------+
| release 1.3 (spare)   | +32.5 ps  | +7.4 ps   | 56789f58        |
+-----------------------+-----------+-----------+-----------------+
| release 1.4           | +27.7 ps  | +8.0 ps   | 2a30de23 (as    |
|                       |           |           | run 27)         |
+-----------------------+-----------+-----------+-----------------+

The speed grade's drop
======================

Run 28 began with sign-off's figure checks on the four new layouts. The
speed grade's IR item failed with one bump array::

    fail drop/VDD: 2.5201 % (at most 2.4), 17.6 mV at u_solver_mem.gen_macro_64x64.u_macro (187.51, 119.808)
    fail drop/VSS: 2.539 % (at most 2.4), 17.8 mV at gen_gram_mem[2].u_mem.gen_macro_128x64.u_macro (105.646, 116.88)

The workload draws 124.7 mW at 833 ps, 13% more than at 943 ps, and the
drop grows with it. ``make fast-ir-steps`` split it at the worst pins:

+----------------------------------+------------------+------------------+
| step                             | VDD, solver (mV) | VSS, Gram macro  |
|                                  |                  | 2 (mV)           |
+==================================+==================+==================+
| bump and M9/M8 mesh              | 9.36             | 10.77            |
+----------------------------------+------------------+------------------+
| M8 to M5 stacks                  | 1.80             | 2.37             |
+----------------------------------+------------------+------------------+
| M5/M6 straps                     | 2.64             | 3.19             |
+----------------------------------+------------------+------------------+
| M5 to M2 stacks and macro pins   | 3.34             | 0.97             |
+----------------------------------+------------------+------------------+

The mesh, the bumps and the pins are release 1.0's and stay. The rest is
the feed of each macro, so commit b0f5958 runs the M5 straps over the
macros at 1.08 um instead of 2.16 um in the speed grade alone, each with
its stacks to M8. A trial layout in ``build/dpde_fast_grid`` then read
124.2 mW and a worst drop of 2.10% (14.7 mV, VDD) in ``signoff run
--only power,ir``, and the committed setting rebuilt it byte for byte
(final DEF md5 1bc7070e).

Figures
=======

Sign-off's figure checks (``signoff run --only
bench,placement,exceptions,slack,power,size,constrained,routing,ir
--record``) on each new layout wrote the rows of ``runs/signoff.csv`` that
release run 29 compares with (commit 554b099). The speed grade's are
those of its layout with the finer macro straps. Against the rows they
replaced, from the layouts before the repair:

+-----------------------+----------------+----------------+----------------+----------------+
| figure                | release 1.0    | release 1.1    | release 1.2    | release 1.3    |
+=======================+================+================+================+================+
| cells after synthesis | 38,941 to      | 39,171 to      | 39,668 to      | 39,171 to      |
|                       | 39,197         | 38,967         | 39,974         | 38,967         |
+-----------------------+----------------+----------------+----------------+----------------+
| standard cell area    | 6,721.5 to     | 6,790.5 to     | 6,684.7 to     | 6,637.9 to     |
| (um2)                 | 6,808.5        | 6,877.9        | 6,675.7        | 6,670.3        |
+-----------------------+----------------+----------------+----------------+----------------+
| setup at SS           | +41.6 to       | +40.8 to       | +31.3 to       | +38.5 to       |
|                       | +40.1 ps       | +33.6 ps       | +30.5 ps       | +47.4 ps       |
+-----------------------+----------------+----------------+----------------+----------------+
| hold at FF            | +7.3 to +8.3   | +7.3 to +8.3   | +8.4 to +0.1   | +5.9 to +5.9   |
|                       | ps             | ps             | ps             | ps             |
+-----------------------+----------------+----------------+----------------+----------------+
| power, workload       | 110.0 to 110.3 | 110.1 to 110.3 | 124.4 to 124.2 | 110.0 to 109.9 |
|                       | mW             | mW             | mW             | mW             |
+-----------------------+----------------+----------------+----------------+----------------+
| worst static drop,    | 2.24%          | 2.24%          | 2.10%          | 2.24%          |
| one bump array        |                |                |                |                |
+-----------------------+----------------+----------------+----------------+----------------+

The worst setup paths are a basis multiply in release 1.0
(``u_datapath.u_basis.f_q[9]`` to ``u_mul_q.high[24]``), the solver's
step to phase decode in release 1.1 (``u_solver.step[2]`` to
``u_solver.phase[0]``), a Gram lane multiply in the speed grade and a
reflection lane multiply in release 1.3. The worst hold at FF is a scan
shift path of the coefficient cache in releases 1.0 and 1.1 and a DFE
input into its capture register in the speed grade (``dfe_cap_data[466]``,
0.1 ps) and release 1.3 (``dfe_cap_data[264]``). The speed grade's hold
margin is the smallest of any level; it passes and is listed in the
README's Open section.

Release run 29
==============

A clean clone of 554b099 with the locked limits beside it ran ``make
signoff SIGNOFF_FLAGS=--release`` once, from 23:43:31 to 02:00:55 (2 h
17 min), with only short measurements of the main checkout beside it
(a LEF, the shift crossing and scan enable timing, the layout pictures). Every final DEF was byte for
byte run 28's (7075d18e, 04010997, 1bc7070e, 56789f58) and run 27's for
release 1.4 (2a30de23)::

    dpde finished with status 0 after 118 min, 01:46:01
    spare finished with status 0 after 124 min, 01:52:30
    fast finished with status 2 after 126 min, 01:54:26
    eco finished with status 0 after 132 min, 02:00:07
    metal finished with status 0 after 133 min, 02:00:55

Each level gave ``SIGNOFF PASS`` with ``--release``, 30 passed, its
record check against run 28's figures (run 26's for release 1.4) among
them, and each drop in scan shift passed. The own checks passed on four
levels and failed on the speed grade::

    PASS handoff_check: lef pins: 671 pins equal to build/dpde/handoff/dpde.lef
    FAIL handoff_check: lef equal: differs from build/dpde/handoff/dpde.lef
    own checks: FAIL

The speed grade's M5 straps over the macros at 1.08 um put stacks to M8
at x = 1.62 um over capture macro PA0 and at x = 213.84 um over PA7,
where release 1.0 has none. The abstract merges them into the M8
blockage, which against release 1.0's then covers 20.2 um2 more and
10.1 um2 less, in the gaps between the mesh straps at x = 1.56 to 2.1
um and 213.9 to 214.44 um (y = 8 to 50 um). The pins are equal. The miss
stands in ``signoff/pending`` as ``dpde_fast_lef_equal``. Keeping the
finer straps of those two macros, or their stacks, clear of the die edges
should mend it, and was not tried; any such change needs a new speed
grade layout, its figures recorded again and a release run of the five
levels.

The gate-level abort runs on the final netlists took 1,090 to 1,593 s of
the 3,600 s that ``patience = 3`` allows. The longest checks per level
were mutants (6,510 to 7,145 s), gate-level simulation (6,028 to 7,113 s)
and DRC (4,009 to 6,158 s).

Other figures of run 29, by release:

+-----------------------+---------+---------+---------+---------+---------+
| figure                | 1.0     | 1.1     | 1.2     | 1.3     | 1.4     |
+=======================+=========+=========+=========+=========+=========+
| core skew (own)       | 40.9 ps | 41.0 ps | 53.1 ps | 37.3 ps | 40.7 ps |
+-----------------------+---------+---------+---------+---------+---------+
| hold buffers (own)    | 7.5%    | 7.4%    | 5.2%    | 4.6%    | 5.5%    |
+-----------------------+---------+---------+---------+---------+---------+
| SLVT (own)            | 7.9%    | 8.7%    | 13.3%   | 10.6%   | 12.2%   |
+-----------------------+---------+---------+---------+---------+---------+
| scan shifts (own)     | 2,868   | 2,874   | 2,874   | 2,904   | 2,904   |
+-----------------------+---------+---------+---------+---------+---------+
| shift power           | 46.9 mW | 46.9 mW | 51.7 mW | 46.8 mW | 46.8 mW |
+-----------------------+---------+---------+---------+---------+---------+
| shift drop, VDD / VSS | 1.04% / | 1.04% / | 1.07% / | 1.04% / | 1.04% / |
|                       | 0.83%   | 0.83%   | 0.83%   | 0.83%   | 0.83%   |
+-----------------------+---------+---------+---------+---------+---------+
| lines / branches      | 99.2% / | 99.5% / | 99.5% / | 99.5% / | 99.7% / |
| covered               | 98.8%   | 99.0%   | 99.0%   | 99.0%   | 99.1%   |
+-----------------------+---------+---------+---------+---------+---------+
| mutants               | 27/30,  | 27/30,  | 27/30,  | 27/30,  | 27/30,  |
|                       | 20/20   | 20/20   | 20/20   | 20/20   | 20/20   |
+-----------------------+---------+---------+---------+---------+---------+

Not run: the request rules that Test-Logic-Reset drops a request made
during ``rst_n`` and that bist_busy reads low for one cycle between a run
and a held run have no bench part (README, section Open).
