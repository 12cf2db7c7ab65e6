=================================================================
Runs 25 to 27: release 1.4 laid out anew with the BIST repair
=================================================================

Release 1.4 (``dpde_metal``) now carries the back-to-back estimates and a
repair of the BIST request from the TAP (plan, section "BIST
requests"; design review R1 to R3). The repair adds 16 ``clk`` registers
and 13 selects to the control unit. The north-west spare groups had 12
``clk`` spare flops left after the repeat change's four, so a metal-only
patch could not carry it, and the level is now a full layout of the
patched sources with release 1.3's settings and spare groups. The same
work took the IR sources from one 50 um bump array for both rails, read
the parasitics before the constraints wherever the port budgets take
their reference register, and rewrote two crossing reasons.

Bench parts
===========

``eco/repair_bench.patch`` adds four parts. Each was run alone in the
simulator with seed 1, on the patched sources without and with
``eco/repair_rtl.patch``:

+------------------+-------------------------------------------------------+-------------+
| part             | without the repair                                    | repaired    |
+==================+=======================================================+=============+
| ``repair_rerun`` | ``BENCH FAIL: stopped after 10 errors``, the first    | BENCH PASS  |
|                  | "run 2 granted: STATUS 0x00000000, expected           |             |
|                  | 0x00000030"                                           |             |
+------------------+-------------------------------------------------------+-------------+
| ``repair_held``  | ``BENCH FAIL: 3 errors``, "held run: bist_busy 0 at   | BENCH PASS  |
|                  | 6125 clk cycles after the request, expected 1"        |             |
+------------------+-------------------------------------------------------+-------------+
| ``repair_mode``  | ``BENCH FAIL: 3 errors``, "held run, MBIST_MODE clean | BENCH PASS  |
|                  | at its MBIST_RUN update: fail flags                   |             |
|                  | 00000000010000, expected 00000000000000"              |             |
+------------------+-------------------------------------------------------+-------------+
| ``repair_reset`` | ``BENCH FAIL: 6 errors``, "run after rst_n: STATUS    | BENCH PASS  |
|                  | 0x00000020, expected 0x00000010"                      |             |
+------------------+-------------------------------------------------------+-------------+

The parts add 37,991 ``clk`` cycles to the ``tap`` run, 17,342 to
``cases`` and 53,899 to ``collisions``, ten BIST runs in all. The rule
that Test-Logic-Reset drops a request made during ``rst_n`` (below) has
no bench part; the gate-level BIST check covers the power-up case.

Run 25
======

``make metal-signoff SIGNOFF_JOBS=6`` at commit 1303c79, the first
repaired layout (final DEF md5 460954ef, the bench still without the
repair parts), with the other work on the machine beside it. Sign-off
gave 29 passed and failed only ``record``, whose figures were still
those of the metal-only patch::

    fail excepted_endpoints: 2566, recorded as 2572 (within 0.02)
    fail setup_slack_ns: 0.053379, recorded as 0.022703 (within 0.0189)
    SIGNOFF FAIL dpde_metal (not signed off): 29 passed; failed: record

The own checks passed but one::

    FAIL bist: gate bist: 1 of 1 runs failed (225 failure lines, log build/dpde_metal/gate/bist/sim.log)
    GATE FAIL 3233.7 ns clean run: MBIST_STATUS XxXxXxXxXxxxxxxxxxxxxxxxxxxxxxxX while the run should be in progress

The first repair kept a rise of the synchronized request seen while
``rst_n`` was applied in ``bist_reset_req``. The synchronizer and edge
flops have no reset, so at power-up they can show a rise in their first
two cycles, and the flop kept it through the power-up reset: unknown in
the four-state gate simulation, a BIST run nobody asked for in silicon.
Commit 3c874bc clears ``bist_reset_req`` while the TAP is in
Test-Logic-Reset (``u_tap.tap_active``, through a two-stage
synchronizer). On its layout (final DEF md5 2a30de23) the gate-level
checks gave::

    PASS gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS gate reset: 6 runs (GATE PASS reset, every control output known after reset)
    PASS gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2904 shifts)

Run 26
======

A clean clone of 3c874bc rebuilt the layout (2a30de23 again) and ran
sign-off's figure checks (``--only
bench,placement,exceptions,slack,power,size,constrained,routing
--record``, 14 cores). It wrote release 1.4's row of
``runs/signoff.csv`` (commit 8baf3b8):

+------------------------+------------------+------------------+
| figure                 | metal-only patch | new layout       |
|                        | (run 24)         | (run 26)         |
+========================+==================+==================+
| setup at SS            | +22.7 ps         | +39.7 ps         |
+------------------------+------------------+------------------+
| hold at FF             | +6.0 ps          | +7.6 ps          |
+------------------------+------------------+------------------+
| power, workload        | 110.0 mW         | 110.5 mW         |
+------------------------+------------------+------------------+
| cells after synthesis  | 39,552           | 39,525           |
+------------------------+------------------+------------------+
| standard cell area     | 6,637.9 um2      | 6,733.9 um2      |
+------------------------+------------------+------------------+
| wire length            | 375,438 um       | 377,637 um       |
+------------------------+------------------+------------------+

Hand-off budgets
================

The hand-off SDC now reads the SPEF before the constraints, so each
budget counts from the register nearest the mean clock arrival on the
extracted wires. On release 1.4's layout (2a30de23) the views written
with the old and the new order differ only in the port delays, by the
same amount for every port of a clock and in all four modes (new minus
old, ps; outputs move the other way):

+--------------------------+--------+--------+--------+--------+
| inputs of                | SS max | SS min | FF max | FF min |
+==========================+========+========+========+========+
| ``clk`` (532 ports)      | -2.05  | -3.19  | -1.85  | -2.13  |
+--------------------------+--------+--------+--------+--------+
| ``reg_clk`` (45 ports)   | -0.40  | -0.25  | -0.62  | -0.42  |
+--------------------------+--------+--------+--------+--------+
| ``tck`` (3 ports)        | -2.45  | -3.14  | +2.27  | +1.41  |
+--------------------------+--------+--------+--------+--------+

For example ``dfe_cap_data[0]`` in the functional mode goes from 610.35
to 608.30 ps (``-max``) and from 194.94 to 191.75 ps (``-min``) at SS.
On release 1.0's layout the same change was measured at -0.58 to +2.38
ps (integration notes, section "Hand-off views"). The hold ECO stage and
the final stage read the SPEF first too, and the released layouts of
releases 1.0 to 1.3 rebuild byte for byte with them (27b64b30, 783ad087,
01af6256, 4c2e9f0c). Routing and the functional ECO take the budgets
before any extraction exists and keep that order; read after the global
routes' estimate instead, release 1.0 rebuilt as f3a0f5bd with 492 more
hold buffers and release 1.1's ECO then missed setup by 83.2 ps in the
flow, so that was not taken.

IR sources
==========

Both rails' bumps now stand on one 50 um array from (25, 25) um, 12 sites
in a chessboard, VDD where column plus row is even (plan, section Power
grid). On release 1.3's layout (4c2e9f0c) sign-off's power and IR checks
gave 2.23% VDD and 2.24% VSS at the workload (1.37% and 1.67% with the
earlier map) and 1.04% and 0.83% in scan shift (0.50% and 0.77%). The
other released levels were not analysed again.

Run 27
======

A fresh clone of commit 8baf3b8, with the locked limits beside it and an
empty build folder, ran ``make metal-signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14`` once, without interruption, from 19:21:41 to 20:21:20
(60 minutes on the machine's 15 cores, with short runs of the layout
tool in another build beside it), and ended with status 0. It built release
1.0's layout and LEF for the hand-off check, then release 1.4's layout
(final DEF md5 2a30de23, as in runs 25 and 26), and gave::

    SIGNOFF PASS dpde_metal: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 2777 s
    drop/VDD 2.2259 % (at most 2.4), 15.6 mV at u_solver_mem.gen_macro_64x64.u_macro (187.51, 119.808)
    drop/VSS 2.2486 % (at most 2.4), 15.7 mV at gen_gram_mem[2].u_mem.gen_macro_128x64.u_macro (105.646, 116.88)

and in scan shift (``signoff/dpde_metal_shift.toml``, power and IR)::

    total 46.83 mW on the run +test=shift_power +period_ns=10, mode shift, corner TT
    drop/VDD 1.0404 % (at most 2.4), 7.28 mV at gen_capture_mem[7].u_mem.gen_macro_256x64.u_macro (206.54, 28.104)
    drop/VSS 0.82957 % (at most 2.4), 5.81 mV at gen_capture_mem[0].u_mem.gen_macro_256x64.u_macro (9.44, 28.488)

Every own check passed::

    PASS scan_shift: gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2904 shifts)
    PASS bist: gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS reset: gate reset: 6 runs (GATE PASS reset, every control output known after reset)
    PASS core_skew: skew 40.7 ps (limit 80.0)
    PASS hold_share: hold buffers: 4277 cells, 370.9 um2 of 6733.9 um2 of standard cells, 5.5% (limit 10%)
    PASS slvt_share: Vt mix: L 43746, SL 6074; SLVT 12.2% of cells (limit 32%)
    PASS floorplan: 17 passed, 0 failed
    PASS spare_cells: spare cells: 950 cells in 48 groups as the table, worst 26.84 um (limit 30)
    PASS repeat_long: repeat_long: REPEAT 15, 16 estimates checked against the model
    PASS handoff_check: lef equal: byte for byte build/dpde/handoff/dpde.lef
    PASS handoff_check: gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    own checks: PASS

The bench's 12 runs took 280 s in sign-off's simulator (273 s in run 24).
Mutants: 27 of 30 and 20 of 20 in control logic, the survivors 22, 27 and
28 of the default draw as before. Coverage: 99.7% of lines, 99.1% of
branches. The chains hold 467 or 468 flops (7,484) with 5 lockup latches.
The gate-level group finished 2,777 s after the start with 14 parallel
checks; the longest run's own time was not read out.

Not run: the other four levels were not signed off again with the one
bump array or the changed flow scripts (their final DEFs rebuild byte for
byte, and release 1.3's drop was analysed with the new bumps), and no
``make signoff`` of the five levels was made.

