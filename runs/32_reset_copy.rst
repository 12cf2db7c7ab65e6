===================================================================
Run 32: the bench part reset_copy, and a release run of five levels
===================================================================

The register block keeps a copy of the core's status, which a snapshot
handshake with the core refreshes every few ``reg_clk`` cycles. The
interface specification (section "Register port timing") states that
until the first snapshot after ``reg_rst_n`` arrives, STATUS reads with
coupling_stale set and the cycle counters read zero. No bench read STATUS
in that window, so the copy's reset value of coupling_stale was not
checked at the ports: with ``core_status.coupling_stale <= 1'b0`` in
place of ``1'b1`` in the reset branch of ``rtl/dpde_regs.sv`` every bench
run passed, since the first snapshot overwrites the copy within a few
cycles of the reset.

The part
========

Commit c94bbe7 adds the part ``reset_copy`` to every level's patched bench
(``eco/repair_bench_1_0.patch``, ``eco/repair_bench_1_1.patch`` and
``eco/repair_bench.patch``) and lists it behind the ``single`` run, in
release 1.4 behind that run's ``repeat_single`` part. It starts from the
state the run leaves, idle after an estimate with the coupling memory
loaded, and fails if STATUS shows busy, BIST or coupling_stale, or a
counter reads zero, before the reset. It then stops ``clk`` low, applies
``reg_rst_n`` alone for eight ``reg_clk`` cycles and reads STATUS and
LOAD_CYCLES, ACCUM_CYCLES and SOLVE_CYCLES twice, 30 ``reg_clk`` cycles
apart. The core answers the snapshot handshake on ``clk`` edges, so no
snapshot can arrive while ``clk`` is stopped, and STATUS must read with
coupling_stale set and the sticky bits clear and each counter zero. With
``clk`` running again, STATUS must come back to idle with coupling_stale
clear and no sticky bit, and each counter to its value from before the
reset. The port monitors and the register latency check are on
throughout.

Each level's tree was built (``make bench-tree eco-tree metal-tree``) and
its ``single`` run with the part was run in the simulator (``make
tree-bench`` and ``make bench`` with that level's ``BUILD`` and
``DESIGN``):

+------------------------+--------------------+-------------------------------+
| tree                   | unchanged RTL      | coupling_stale reset to 0     |
+========================+====================+===============================+
| release 1.0            | BENCH PASS, part   | 2 BENCH FAIL lines, both      |
| (``build/dpde_tree``)  | 213 ``clk`` cycles | STATUS 0x00000000             |
+------------------------+--------------------+-------------------------------+
| releases 1.1 to 1.3    | BENCH PASS, 213    | 2 BENCH FAIL lines            |
| (``build/dpde_eco``)   | cycles (240 at     |                               |
|                        | 833 ps)            |                               |
+------------------------+--------------------+-------------------------------+
| release 1.4            | BENCH PASS, 217    | 2 BENCH FAIL lines            |
| (``build/dpde_metal``) | cycles             |                               |
+------------------------+--------------------+-------------------------------+

The fault was put into a copy of each tree with ``sed`` on the one line
(line 130 of ``rtl/dpde_regs.sv`` in release 1.0, line 134 after the abort
patch), so the sources and the committed trees are unchanged. The failing
lines read::

    BENCH FAIL 80219.771 ns [status copy across reg_rst_n with clk stopped] STATUS 0x00000000 after reg_rst_n with clk stopped, expected coupling_stale set and the sticky bits clear
    BENCH FAIL 80411.771 ns [status copy across reg_rst_n with clk stopped] STATUS 0x00000000 30 reg_clk cycles later, clk still stopped, expected coupling_stale set and the sticky bits clear

As a run of its own (``+test=reset_copy`` on release 1.4's bench) the part
fails, because it has no power-up; the bench's README says so.

Release run 32
==============

A clean clone of c94bbe7 with the locked limits beside it ran ``make
signoff SIGNOFF_FLAGS=--release`` once, from 19:53:40 to 22:03:59 (2 h 10
min). The simulator runs above had ended before it started, and nothing
else ran on the machine beside it but reads of its logs::

    spare finished with status 0 after 113 min, 21:50:38
    dpde finished with status 0 after 114 min, 21:51:43
    fast finished with status 0 after 115 min, 21:53:10
    eco finished with status 0 after 121 min, 21:59:23
    metal finished with status 0 after 126 min, 22:03:59

Every level gave ``SIGNOFF PASS`` with ``--release``, 30 passed, its
record check among them, each drop in scan shift passed, and the own
checks passed on every level, so ``make signoff`` ended with status 0.
The final DEFs were byte for byte those of run 31 (7075d18e, 04010997,
38e16ac1, 56789f58, 2a30de23).

The ``single`` run with ``reset_copy`` passed in sign-off's bench on every
level, and in its gate-level simulation on the synthesized and the final
netlist from three random starts and from all ones (eight runs a level,
each ending ``BENCH PASS``). The mutant bars gave 27 of 30 and 20 of 20
on every level, as in run 31; sign-off's draw holds no mutant on the
status copy's reset. Coverage was 99.2% of lines and 98.8% of branches
for release 1.0 and 99.5 to 99.7% and 99.0 to 99.1% for the others.

These figures came out as in run 31 on every level: setup at SS (+40.1,
+33.6, +32.2, +47.4 and +39.7 ps for releases 1.0 to 1.4), hold at FF
(+8.3, +8.3, +9.6, +5.9, +7.6 ps), power (110.3, 110.3, 124.3, 109.9,
110.5 mW), drop at the workload (2.24, 2.24, 2.17, 2.24, 2.25% at the
worse rail) and in scan shift (1.04, 1.04, 1.14, 1.04, 1.04%), and the own
checks' core skew, hold buffers, SLVT share, spare cell distances and
scan shift counts. The bench runs took 17.8 s together in sign-off's
simulator for release 1.0, 84.9, 90.0 and 86.8 s for releases 1.1, 1.2
and 1.3 and 332.1 s for release 1.4 (the sum of the simulator's CPU times
in the run logs), against 19.6 s for release 1.0, 89.0 s for release 1.1,
92.3 s for release 1.3 and 339.0 s for release 1.4 in run 31.

Not run: the fault under sign-off's own mutant runs, whose draw does not
hold it; the simulator runs above stand for it.
