==============================================
Run 07: release 1.1 as a functional ECO
==============================================

Release 1.1 adds the abort command (interface specification, section
"Abort"). The change was made the way a handed-over block is changed: the
RTL and the testbench are patches in ``eco/``, which ``make`` applies to a
copy of the sources under ``build/dpde_eco/src``, and the layout is release
1.0's final database with only the new and changed cells, built by
``flow/functional_eco.tcl``. Release 1.0's RTL, bench and layout scripts
were left as they are, and ``make signoff`` still builds and signs off
release 1.0 first.

The layout has no spare cells, so the change uses base layers: the new
cells are placed in free sites of the rows, and the nets they touch are
routed again on M1 to M7 like any other signal.

What the ECO did
================

The patched RTL was synthesized in full (39,171 cells, against 38,941 for
release 1.0). For each register whose next state the change alters
(``eco/abort_registers.txt``, 89 registers, 10 of them new) the script
``scripts/eco_cones.py`` copied the register's new fan-in cone out of that
netlist, down to registers, ports, macros and the reset synchronizers'
outputs, which keep their names in the release's database. Synthesis does
not keep gate names from run to run, so the gates themselves are all new.
The layout step then:

- made the 10 new registers as scan flops and copied 756 gates;
- removed the 210 gates and buffers that had fed only the old next states;
- placed each new cell at the mean of the cells it connects to and
  legalized it into free sites, with every release cell locked;
- inserted each new flop into a scan chain just ahead of the nearest flop
  on its clock, one to a chain, so chains 0 to 9 grew from 460 or 461 flops
  to 461 or 462 (0.22%); every new flop sits inside one clock's part of its
  chain, so no lockup latch was added;
- repaired slew and capacitance (41 buffers), setup (185 buffers, and
  sizes of new cells only) and hold where it missed (14 buffers), on the
  global routes;
- routed the 1,451 nets whose pins had changed (about four seconds of
  detailed routing, no violation left). The global routes left 8 gcell
  edges over their adjusted capacity, all in the cluster of new solver
  control gates east of the Gram store (``reports/5_eco_congestion_repaired.rpt``),
  and the router found free tracks for them.

The hold ECO and final stages of the main flow then ran unchanged. The hold
ECO measured 7.4 ps of hold at FF on the extracted wires, above its 4 ps
margin, and changed nothing. The release's cells, locked through all of
this, were set back to placed (``flow/eco_release.tcl``).

Sign-off's frozen check compared the final layout with release 1.0's final
DEF::

    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes (210 removed cells listed under except)
    figures: cells_added=1007 cells_removed=210 cells_resized=0 cells_moved=0 nets_rerouted=1855

The goals set from the plan before the whole sign-off (at most 1,300 added,
260 removed, 0 moved and 3,000 rerouted) all passed. They were first set for
the plan's 57 registers (1,200 and 200) and raised once, before any
whole sign-off, when the first equivalence run showed that the 32 bits of
the host's read data also change their next state.

Before and after
================

Release 1.0 was rebuilt on this machine with ``make signoff`` and gave
exactly run 06's figures. The ECO figures are from the ECO's whole sign-off
in the working tree at commit c0d3752 (with the bench's four abort runs
still apart) and ``--record``.

+-------------------------------+-----------------+-----------------+
| figure                        | release 1.0     | release 1.1     |
+===============================+=================+=================+
| placed standard cells         | 49,958          | 50,755          |
+-------------------------------+-----------------+-----------------+
| standard cell area            | 6,721.5 um2     | 6,790.5 um2     |
+-------------------------------+-----------------+-----------------+
| wire length                   | 361,415 um      | 372,760 um      |
+-------------------------------+-----------------+-----------------+
| setup at SS (every mode)      | +41.6 ps        | +40.8 ps        |
+-------------------------------+-----------------+-----------------+
| hold at FF (every mode)       | +7.3 ps         | +7.3 ps         |
+-------------------------------+-----------------+-----------------+
| power (workload)              | 110.02 mW       | 110.07 mW       |
+-------------------------------+-----------------+-----------------+
| static drop VDD / VSS         | 1.37% / 1.67%   | 1.37% / 1.67%   |
+-------------------------------+-----------------+-----------------+
| shift power, drop VDD / VSS   | 46.79 mW,       | 46.83 mW,       |
|                               | 0.50% / 0.77%   | 0.50% / 0.77%   |
+-------------------------------+-----------------+-----------------+
| core skew (own check)         | 52.5 ps         | 50.3 ps         |
+-------------------------------+-----------------+-----------------+
| hold buffer share             | 7.6%            | 7.5%            |
+-------------------------------+-----------------+-----------------+
| SLVT share                    | 7.7%            | 8.5%            |
+-------------------------------+-----------------+-----------------+
| scan chains                   | 460 to 461      | 461 to 462      |
+-------------------------------+-----------------+-----------------+
| mutants (all, control)        | 27 of 30,       | 27 of 30,       |
|                               | 20 of 20        | 20 of 20        |
+-------------------------------+-----------------+-----------------+

The worst setup path is release 1.0's, the Gram lane write
``lane_old[32]`` to ``gen_gram[0].u_lane.wr_data[61]``, 0.8 ps slower on
the ECO layout although its cells are all release cells (see "Why the
worst setup path moved" below). No release cell changed size, so all 485
added SLVT cells are among the new ones.

In the whole sign-off every check passed but one: the design check counted
15 bench runs against its limit of 12, because the patched bench had four
abort runs. The four became one run, ``abort``, with the same checks
(commit f3aac12 carries that bench). The own checks passed but the floorplan
check, which looked for a floorplan DEF in the ECO's build folder. The ECO
keeps release 1.0's floorplan, so the check now reads that DEF, and it passed
17 of 17 on the ECO layout::

    PASS scan_cells: 7384 scan flops, 0 flops outside the TAP without scan
    PASS scan_chains: 16 chains of 461 to 462 flops (0.22%), lockup latch at every clock change

Why the worst setup path moved
==============================

We compared the path stage by stage in sign-off's setup reports at SS
(``timing/func/SS/setup.rpt``) of both layouts. They were made by
``signoff run -j 4 signoff/dpde.toml --only slack`` and ``signoff run -j 4
signoff/dpde_eco.toml --only slack``, each with an output folder of its
own, run one after the other on layouts
that ``make`` had rebuilt. Both passed 96 of 96 items. The rebuilt final
DEFs of both levels have the same md5 sums as the released ones, so these
are the released layouts byte for byte. The path is the worst
in the functional, capture and MBIST modes, with the same figures in each.

Every data stage has the same cell, load and delay to 0.1 ps. What moved
is the launch clock. The branch of the ``clk`` tree that feeds the Gram
store port's clock gate drives up to 0.34 fF more at each buffer, so the
clock edge reaches ``lane_old[32]`` 0.6 ps later and 0.3 ps slower, and the
flop itself takes 0.1 ps longer. The capture clock is 0.1 ps later too,
which gives a little back, and clock reconvergence pessimism stays at
6.7 ps::

    release 1.0:  3   10.8711    0.0164    0.0264    0.1431 ^ clkbuf_leaf_23_clk/Y (BUFx16f_ASAP7_75t_L)
    release 1.1:  3   11.2101    0.0167    0.0265    0.1434 ^ clkbuf_leaf_23_clk/Y (BUFx16f_ASAP7_75t_L)

+-----------------------------------------+-------------------+-------------------+
| stage, at SS                            | release 1.0       | release 1.1       |
+=========================================+===================+===================+
| ``clkbuf_leaf_1_clk``                   | 22.35 fF, 36.4 ps | 22.57 fF, 36.5 ps |
+-----------------------------------------+-------------------+-------------------+
| ``clkbuf_3_4__f_clk``                   | 12.65 fF, 29.9 ps | 12.73 fF, 30.0 ps |
+-----------------------------------------+-------------------+-------------------+
| ``clkbuf_leaf_23_clk``                  | 10.87 fF, 26.4 ps | 11.21 fF, 26.5 ps |
+-----------------------------------------+-------------------+-------------------+
| port clock gate ``u_gate``              | 2.84 fF, 31.0 ps  | 2.84 fF, 31.2 ps  |
+-----------------------------------------+-------------------+-------------------+
| port leaf buffer (``clkbuf_leaf_5``)    | 16.54 fF, 46.3 ps | 16.72 fF, 46.4 ps |
+-----------------------------------------+-------------------+-------------------+
| launch clock at ``lane_old[32]``        | 257.7 ps,         | 258.3 ps,         |
|                                         | slew 35.6 ps      | slew 35.9 ps      |
+-----------------------------------------+-------------------+-------------------+
| ``lane_old[32]`` clock to QN            | 79.7 ps           | 79.8 ps           |
+-----------------------------------------+-------------------+-------------------+
| data arrival at ``wr_data[61]``         | 1080.7 ps         | 1081.5 ps         |
+-----------------------------------------+-------------------+-------------------+
| capture clock at ``wr_data[61]``        | 1158.7 ps         | 1158.8 ps         |
+-----------------------------------------+-------------------+-------------------+
| slack                                   | 41.6 ps           | 40.8 ps           |
+-----------------------------------------+-------------------+-------------------+

The reports round each stage to 0.1 ps. Timed again in OpenROAD with five
digits (``report_checks -digits 5``) on sign-off's own database and SS
parasitics of each run, the launch clock is 0.66 ps later, the launch flop
and the data stages add 0.19 ps between them, mostly from the slower
clock edge at the flop, and the capture side gives back 0.06 ps, which
makes 0.79 ps.

None of these clock nets was routed again. Their routes are the same line
for line in the two DEFs, and so are those of the path's 25 data nets.
The clock nets' extracted resistance is unchanged. The
added load is coupling to the ECO's wires, in sign-off's SS parasitics.
The largest share is on ``clknet_leaf_23_clk``, which gains 0.65 fF of
coupling (0.34 fF net, since its fringe to ground falls) from ``net14227``.
That net runs from ``load_slew14429``, a buffer added by the ECO's slew
repair, to ``u_solver.load_valid``, one of the ECO's registers, and it uses
the M7 track next to the clock net's M7 run for 5.1 um near x = 111 um.
On ``clknet_leaf_1_clk`` the new solver nets ``eco_u_solver._01290_`` and
``eco_u_solver._01615_`` and three repair buffer nets add 0.25 fF of
coupling. On the port's leaf net the new nets, the release nets
``u_solver._00944_`` and ``u_solver._00946_``, routed again because new
gates joined them, and ``_0702_``, whose pins are the same but whose route
the router changed, add 0.52 fF. Only 0.18 fF of it is left after the
smaller fringe to ground and the release neighbours that the new wires now
shield.

The cause is therefore coupling to new and rerouted neighbours on the
launch clock branch, not a change of the path's own cells or wires.
Sign-off's timer counts coupling capacitance as load and runs no
crosstalk analysis. The path keeps 40.8 ps and needs no fix. Note that the ECO's change report
(``reports/5_eco_changes.txt``) lists cells only, and its count of nets
routed again is 0, because the incremental global route had already taken
their wires off (the log counts 1,451 touched nets), so the nets were
compared in the two DEFs instead. The FF corner and any crosstalk delay
of these couplings were not examined.

What failed on the way
======================

Each of these was seen in a trial run of the ECO stage or of a part of the
sign-off, and the script or list was changed before the next run.

- The setup repair on the global routes sized and moved release cells
  although they were marked do-not-touch: 60 cells of a Gram lane path that
  only the routes' estimate made fail. The repair now runs in its
  few-cells mode without cell moves, every release cell's master and place
  is set back after it, and the script stops if any release cell moved.
- Run without the "missed only" option, the hold repair put in 446 buffers
  for three ends, most of them on release paths that met already.
- The first equivalence run failed 86 registers. The reset synchronizers'
  flops also leave their module into the scan chain, and the script had
  taken a flop's output for the synchronizer's output. The host's read
  data was missing from the register list.
- Sign-off could not read the layout tool's database as the frozen start,
  so the start is release 1.0's final DEF.
- Inputs: the copied cones first read each input right behind its port
  buffer, ahead of the hold buffers that release 1.0 put there, and the
  hold repair ran out of buffers. They now read it where the release's own
  registers do, at the end of the longest buffer chain.

Clean checkout
==============

A fresh clone of commit f2cd2fb, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release``. Its flow built both layouts in about
four minutes, byte for byte the DEFs of the working tree. Its first
sign-off was stopped after 12 minutes because the working tree's sign-off
was still running, and the clone was brought to commit b8d9525, which adds
only the ECO's rows of ``runs/signoff.csv``. ``make signoff`` was started
again and redid no stage. During release 1.0's sign-off the clone was
brought to commit 2c39a65, whose only change mends the floorplan check of
an ECO layout, before the ECO part began. Release 1.0's part found no
locked limits beside the clone and marked its lock check not applicable.
The locked folder was then linked beside the clone, and the ECO's lock
check compared it and passed. It ended with no failure 100 minutes after its restart::

    SIGNOFF PASS dpde: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS power / PASS ir (scan shift, release 1.0)
    own checks: PASS
    release 1.1 (ECO):
    PASS frozen exceptions: 210 removed cells listed
    PASS  frozen       5 of 5 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS dpde_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS power / PASS ir (scan shift, release 1.1)
    PASS scan_shift: gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2868 shifts)
    PASS bist: gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS reset: gate reset: 6 runs (GATE PASS reset, every control output known after reset)
    PASS core_skew: skew 50.3 ps (limit 80.0)
    PASS hold_share: hold buffers: 6208 cells, 512.6 um2 of 6790.5 um2 of standard cells, 7.5% (limit 10%)
    PASS slvt_share: Vt mix: L 46429, SL 4326; SLVT 8.5% of cells (limit 32%)
    PASS floorplan: 17 passed, 0 failed
    PASS handoff: 69 lines, views in build/dpde_eco/handoff
    PASS handoff_check: eight Liberty models within 2 ps of the flat layout, LEF, TAP list, gate scan and BIST
    own checks: PASS

Both sign-offs ran with ``--release``, so the release bars held for each.
The bench's single ``abort`` run passed in the ECO's sign-off, and its
mutants, drawn on the patched RTL, left the same three survivors as release
1.0's, in modules that the change does not touch.
