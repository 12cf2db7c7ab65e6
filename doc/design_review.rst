=============
Design review
=============

The block plan was reviewed against the requirements before design work,
by reading concrete cases through it: ordinary operation, limits, errors,
mode changes and budgets. A second reading of the plan later added the cases
S1 to S4. Each finding changed the plan, and each is covered by a bench run
or a flow run named below. The bench runs are the ``+test=`` names of the
top-level testbench.

+-----+----------+------------------------------------+------------------------------------+--------------------------+
| id  | severity | failing case                       | fix                                | covered by               |
+=====+==========+====================================+====================================+==========================+
| R1  | high     | Sustained captures cost 55,296     | ``capture_cycles`` counts one      | ``workload`` prints      |
|     |          | cycles of accumulation plus 552 of | capture's accumulation only (first | ``capture_cycles`` and   |
|     |          | loading plus the fill, over the    | capture-macro read to last Gram    | the load and solve       |
|     |          | 55,500 goal, because loading       | write). Load, and solve with       | cycles                   |
|     |          | cannot overlap accumulation in     | return, are separate phases in the |                          |
|     |          | single-port macros.                | specification. One Gram lane would |                          |
|     |          |                                    | miss the goal.                     |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R2  | high     | 256 sorted DFE wires cross the cut | The sort runs on M6 above the      | ``make check-floorplan`` |
|     |          | between PA3 and PA4; a 6 um band   | capture row, 48 um high. The grid  | item ``sort_strip``,     |
|     |          | holds about 207 tracks. Write pins | puts M6 straps and stack landings  | ``scripts/               |
|     |          | at the top of an R0 macro make     | there (the strip needs its feed)   | sort_strip_usage.py``,   |
|     |          | every write wire climb past the    | and leaves 593 of its 753 M6       | router overflow of run   |
|     |          | read pins.                         | tracks free at the worst cut.      | 05                       |
|     |          |                                    | Pairs are placed R180 (west) and   |                          |
|     |          |                                    | MX (east) with write pins south.   |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R3  | high     | ``tdo`` launched on the falling    | ``tdo`` changes on the falling     | ``tdo`` setup at SS in   |
|     |          | edge against a budget on the       | edge and its output delay is set   | every mode; ``tap``      |
|     |          | rising edge misses by 0.7 ns in    | against the falling edge. The      | checks the edge          |
|     |          | every mode.                        | integration notes state the        |                          |
|     |          |                                    | assumption.                        |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R4  | high     | START and MBIST_RUN synchronized   | One arbiter in ``clk``. BIST wins  | ``arbiter`` (the tie)    |
|     |          | in the same cycle both start, and  | a tie, START is refused while BIST |                          |
|     |          | the estimate reads March patterns. | runs or is pending, BIST is        | and ``collisions``       |
|     |          |                                    | refused while an estimate runs.    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R5  | high     | ``trst_n`` released through a      | The TAP flops take ``trst_n`` as a | ``tap``: a Shift-IR on   |
|     |          | synchronizer loses two TCK edges,  | direct asynchronous clear.         | the first edge after     |
|     |          | so a driver going straight to      |                                    | ``trst_n`` rises         |
|     |          | Shift-IR ends in Capture-IR.       |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R6  | medium   | A registered ``dfe_coef_ready``    | A two-entry buffer at the pins,    | ``link``: random ready,  |
|     |          | repeats or loses a word when ready | whose select alone sees the pin.   | every word counted       |
|     |          | changes.                           |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R7  | medium   | At three Gram lanes b[n] is ready  | The 35 entries that need neither   | ``workload`` against the |
|     |          | 3 to 5 cycles after the slot       | b[n] nor b[n]\|x[n]\|^2 are        | model at the chosen lane |
|     |          | starts.                            | scheduled first.                   | count                    |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R8  | medium   | "The first capture writes without  | Only the first update of each      | ``workload`` (four       |
|     |          | reading" keeps only sample 255 of  | entry in an estimate (sample 0 of  | captures) and ``single`` |
|     |          | a one-capture estimate.            | the first capture) skips the read. |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R9  | medium   | ``rst_n`` alone in mid-frame       | ``dfe_coef_last`` on the 72nd word | ``resets``               |
|     |          | leaves the DFE out of step for     | and ``dfe_coef_first`` on the      |                          |
|     |          | every later frame.                 | first (S4); valid drops from a     |                          |
|     |          |                                    | register after the synchronized    |                          |
|     |          |                                    | reset (S2).                        |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R10 | medium   | A coupling write during an         | COUPLING accesses are refused      | ``collisions``           |
|     |          | estimate changes C between         | while an estimate or BIST runs,    |                          |
|     |          | captures.                          | with a sticky error bit.           |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| S1  | high     | Test mode passed through scanned   | Test mode comes straight from an   | ``scan``: test mode      |
|     |          | synchronizer flops, so a scan      | unscanned TAP flop and changes     | survives a scan load and |
|     |          | pattern can switch it off and      | only while the scan clocks are     | capture; the crossing    |
|     |          | reset the core during capture.     | stopped.                           | check takes it as static |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| S2  | high     | An asynchronously asserted reset   | Both edges of every reset pass a   | ``resets`` (assertion    |
|     |          | reaches the D pins of a write in   | two-stage synchronizer; the flops  | swept over a register    |
|     |          | flight at different times, and     | and the link's valid see only the  | transfer) and the        |
|     |          | can drop valid inside the DFE's    | registered result. The minimum     | reset crossing check     |
|     |          | setup window.                      | reset length includes the latency. |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| S3  | high     | One coupling write after BIST (or  | coupling_stale is set by ``rst_n`` | ``collisions``           |
|     |          | none after a reset that cut BIST   | and when BIST is granted, and      |                          |
|     |          | short) lets START run on a matrix  | clears only after all 256 words    |                          |
|     |          | that is mostly March patterns.     | are written in ascending order.    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| S4  | medium   | ``dfe_coef_last`` alone cannot     | ``dfe_coef_first`` marks PA 0      | ``resets`` and ``link``  |
|     |          | tell a cut frame from the next     | term 0 and restarts the DFE's      |                          |
|     |          | good one.                          | word count.                        |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+

The bench's ``cases`` run also solves the ``envelope`` case, a
constant-envelope capture whose repeated basis terms leave the diagonal
loading alone to keep the matrix solvable, so that a one-bit error of the
solver shows in its coefficients. The ``scan`` run checks that ``scan_en``
holds every macro's enables low, by raising it during a BIST write pass.

Release 1.1: abort
==================

The abort of release 1.1 (plan, section "Abort (release 1.1)", and the
interface specification, section "Abort") was reviewed in the same way,
with concrete cases worked through the requirements and the plan on paper.
Each finding changed the plan or the specification, and none changed the
RTL. The names in the last column are the four parts of the bench run
``abort`` of release 1.1, which runs them in turn: ``abort_phases`` aborts
in each phase, ``abort_edges`` in the first cycle of each phase and against
the 72nd word, ``abort_stuck`` holds ready low, aborts and starts again at
once with the coefficients checked against the model, and
``abort_collisions`` aborts while idle and against ``rst_n``,
``reg_rst_n``, MBIST_RUN, a START in flight and a COUPLING access. The run
passed in the ECO's sign-off (run record "Run 07: release 1.1 as a
functional ECO").

+-----+----------+------------------------------------+------------------------------------+--------------------------+
| id  | severity | failing case                       | fix                                | covered by               |
+=====+==========+====================================+====================================+==========================+
| A1  | high     | An abort in mid-accumulation       | The plan states that every START   | ``abort_phases``;        |
|     |          | leaves the sample, PA and capture  | restarts each of them, as the RTL  | ``abort_stuck`` (START   |
|     |          | counters, the solver's PA and term | does, and that the next capture    | at once, coefficients    |
|     |          | counters and the cache refill      | and the first Gram pass overwrite  | against the model)       |
|     |          | where they stood. The plan did not | what the abort left.               |                          |
|     |          | say that the next START restarts   |                                    |                          |
|     |          | them, so state of the aborted      |                                    |                          |
|     |          | estimate could leak into the next. |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A2  | medium   | An abort during a factorization    | They write only working registers, | ``abort_phases`` (abort  |
|     |          | leaves operations in the solver's  | and the solver macro is written    | while solving)           |
|     |          | float units, whose results might   | only by stores and the copy        |                          |
|     |          | reach the next estimate.           | pipeline, which the abort clears.  |                          |
|     |          |                                    | The reciprocal (26 cycles) is      |                          |
|     |          |                                    | shorter than the copy phase (at    |                          |
|     |          |                                    | least 59), so a leftover lands     |                          |
|     |          |                                    | before the next program issues.    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A3  | low      | A beat can still be written into   | Stated in the plan. The write is   | ``abort_edges`` (first   |
|     |          | the aborted capture up to two      | enabled only while armed, and the  | load cycle) and          |
|     |          | cycles after the abort, until the  | next arm restarts the address, so  | ``abort_phases``         |
|     |          | arm clears.                        | no stale beat is used.             |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A4  | low      | A word that the solver hands to    | The link's clear wins over the     | ``abort_phases`` (abort  |
|     |          | the link in the abort's cycle      | push and the word is dropped.      | while words are offered) |
|     |          | could stay on offer.               | Stated in the plan.                | and ``abort_edges``      |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A5  | low      | The plan did not say when          | It arrives one cycle after the     | ``abort_edges`` (against |
|     |          | ``frame_taken`` reaches the        | word's transfer. The plan counts   | the 72nd word)           |
|     |          | control unit, which decides the    | the race from it and gives an      |                          |
|     |          | race between an abort and the 72nd | example.                           |                          |
|     |          | word.                              |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A6  | low      | SOLVE_CYCLES stops on              | Not a fault: an abort that loses   | ``abort_edges`` (against |
|     |          | ``frame_taken`` as well as at the  | the race leaves the normal count.  | the 72nd word)           |
|     |          | end of the estimate, which looked  | The plan and the specification say |                          |
|     |          | like a conflict with the abort.    | so.                                |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A7  | medium   | done reaches STATUS through the    | The specification gives this       | ``abort_edges`` (against |
|     |          | status copy up to ten ``reg_clk``  | settle bound where it tells        | the 72nd word)           |
|     |          | cycles after the abort's           | software when to read STATUS.      |                          |
|     |          | ``reg_ack``, so a read right after |                                    |                          |
|     |          | it can show neither done nor       |                                    |                          |
|     |          | aborted.                           |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A8  | medium   | The abort's races were timed at    | Rewritten at the ports: done       | ``abort_collisions`` and |
|     |          | internal events (the abort         | exactly when the 72nd word was     | ``abort_edges``          |
|     |          | reaching the core, two ``clk``     | taken before the abort's           |                          |
|     |          | cycles), which a testbench cannot  | ``reg_ack``. MBIST_RUN before its  |                          |
|     |          | see.                               | ``reg_req`` is refused, after its  |                          |
|     |          |                                    | ``reg_ack`` granted, either in     |                          |
|     |          |                                    | between. ``rst_n`` in between      |                          |
|     |          |                                    | leaves aborted either way and done |                          |
|     |          |                                    | clear unless the 72nd word was     |                          |
|     |          |                                    | taken. The abort is acknowledged   |                          |
|     |          |                                    | within 10 ``reg_clk`` cycles       |                          |
|     |          |                                    | (about 7 at worst).                |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A9  | low      | Older text defined busy and done   | Definitions and the exception      | ``abort_phases``         |
|     |          | without the abort, named the abort | corrected, the acknowledge times   | (ACCUM_CYCLES after an   |
|     |          | as the link's only exception to    | given once in a table, the counter | abort in capture 2),     |
|     |          | its hold rule although ``rst_n``   | case given as an example.          | ``resets`` (``rst_n``    |
|     |          | also drops ``dfe_coef_valid``,     |                                    | drops valid); the rest   |
|     |          | gave acknowledge times as "two to  |                                    | is text only             |
|     |          | three" and "about ten" cycles      |                                    |                          |
|     |          | against other figures, and said    |                                    |                          |
|     |          | ACCUM_CYCLES keeps the previous    |                                    |                          |
|     |          | estimate's count after an abort in |                                    |                          |
|     |          | capture 2, where it holds capture  |                                    |                          |
|     |          | 1's.                               |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A10 | medium   | The core is idle while the Gram    | Safe, because the macro wrapper    | ``abort_collisions``     |
|     |          | lanes still drain after an abort,  | ``dpde_mem_1r1w`` switches its     | (MBIST_RUN)              |
|     |          | so BIST can be granted with lane   | macro to the BIST broadcast while  |                          |
|     |          | writes still due.                  | BIST is active, and the first      |                          |
|     |          |                                    | March element writes every word.   |                          |
|     |          |                                    | Stated in the plan.                |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A11 | low      | The plan did not say where the     | Each of the ten new flops is a     | no bench run; the ECO's  |
|     |          | change's new flops go, while the   | scan flop, one to a chain, so the  | chain table and scan     |
|     |          | chains must stay within 1%.        | chains go from 460 or 461 flops to | shift simulation         |
|     |          |                                    | at most 462.                       |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A12 | low      | The drain count of 127 cycles was  | The last Gram write comes 43       | ``abort_phases`` (abort  |
|     |          | not derived.                       | cycles after the last slot strobe  | while accumulating)      |
|     |          |                                    | (21 to the term load, an 18-cycle  |                          |
|     |          |                                    | Gram slot, four lane stages). The  |                          |
|     |          |                                    | looser bound 18 + 21 + 18 + 18 =   |                          |
|     |          |                                    | 75 is also below 127, the largest  |                          |
|     |          |                                    | value of the 7-bit counter.        |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| A13 | low      | Rows for a START in flight in the  | Replaced by one row for requests   | ``abort_collisions``     |
|     |          | core at the same time as an abort  | written one after another. The     | (START in flight); the   |
|     |          | described a case that cannot       | timing section states the          | wording is text only     |
|     |          | occur, because the register port   | serialization.                     |                          |
|     |          | serializes requests.               |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+

Speed grade (release 1.2)
=========================

The speed grade's section of the plan (section "Speed grade (release 1.2)")
was read against the requirements by a reviewer who had no part in it,
with the first layouts of the speed grade (runs 08 and 09) at hand. Each
finding changed the plan or the flow.

+-----+----------+------------------------------------+------------------------------------+--------------------------+
| id  | severity | failing case                       | fix                                | covered by               |
+=====+==========+====================================+====================================+==========================+
| F1  | high     | The scan pins are placed above     | The speed grade places its 32 scan | hand-off check           |
|     |          | each chain's stripe when the       | pins at release 1.0's places       | ``lef_pins`` (every pin  |
|     |          | chains are stitched, so the new    | (the settings file                 | of the speed grade's LEF |
|     |          | netlist moved all 32 of them (for  | ``scan_pins_release_1_0.tcl``,     | against release 1.0's)   |
|     |          | example ``scan_in[4]`` by          | written from release 1.0's DEF by  | and the floorplan check  |
|     |          | -4.32 um) and changed the north    | ``scripts/scan_pin_table.py``),    | ``scan_pins``, run 10    |
|     |          | edge's order at 33 places. The     | and each chain's stripe is still   |                          |
|     |          | speed grade would not drop into    | its own. The LEF is compared pin   |                          |
|     |          | release 1.0's place, and no check  | by pin with release 1.0's.         |                          |
|     |          | compared its pins.                 |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| F2  | medium   | The plan said every DFE input goes | The plan gives the budget by port  | sign-off ``slack`` of    |
|     |          | straight to a register. But        | class with its measured slack, and | run 10                   |
|     |          | ``dfe_coef_ready`` enables the 32  | the share of the period as 833 -   |                          |
|     |          | ``skid_data`` flops 68 um from its | 380 - 25 = 428 ps less the         |                          |
|     |          | pin and keeps 98.5 ps at SS (run   | register's setup and the early     |                          |
|     |          | 08). The block's share falls by    | derate on the clock, a fall of     |                          |
|     |          | 107 ps, not 110, since uncertainty | 107 ps.                            |                          |
|     |          | falls too.                         |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| F3  | medium   | The macros do not all lead the     | The plan gives the measured leads, | sign-off ``slack`` (hold |
|     |          | registers by 40 ps: the leads run  | and that the 1,154 hold buffers at | at FF at every macro     |
|     |          | from 13.3 ps (Gram 3) to 67.1 ps   | macro inputs make up the short     | pin), run 10; the leads  |
|     |          | (Gram 2), 42.2 ps on average, so   | leads. No lead check was added:    | in                       |
|     |          | Gram 3's inputs need 41.7 ps of    | hold and setup at every macro pin  | ``reports/4_cts_macro_   |
|     |          | their own delay.                   | are sign-off's, at both corners.   | clock.rpt``              |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| F4  | medium   | The plan's figures of the chains   | The speed grade's build folder is  | run 10 (whole sign-off   |
|     |          | by clock leaf came from a trial    | built from the committed settings  | and own checks)          |
|     |          | layout that no make target or      | and signed off whole, with the     |                          |
|     |          | sign-off configuration named, and  | scan shift simulation and the      |                          |
|     |          | from the layout tool's timer only. | hand-off checks.                   |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| F5  | low      | Not every port budget is absolute: | The plan says so, and names the    | sign-off ``slack`` of    |
|     |          | ``rst_n`` and the scan ports       | tightest such path (``rst_n`` to   | run 10                   |
|     |          | outside shift have 40% of the core | ``u_control.host_rdata[29]`` in    |                          |
|     |          | clock, 333 ps at 833 ps.           | capture, 46.6 ps at SS in run 08). |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+

The reviewer also recomputed, and found within their limits: the static
drop at the speed grade's power (1.55% on VDD and 1.89% on VSS in run 08's
sign-off, as the plan's scaling predicts), the SLVT share, the hold buffer
share, the core skew, the chains (lengths, lockup latches, no part ending
on a synchronizer's first stage, the table against the netlist), the
crossings at 833 ps, ``capture_cycles`` and the BIST length.

Spare cells (release 1.3)
=========================

The plan's section "Spare cells (release 1.3)" was read against the
requirements by a reviewer who had no part in it, with the layout of run
14 and its sign-off at hand. The reviewer read cases through the plan for
the pins and outline, the spare area, the metal-only ECO procedure, scan,
hold at FF, the IR drop and the spares in sign-off's checks.

+-----+----------+------------------------------------+------------------------------------+--------------------------+
| id  | severity | failing case                       | fix                                | covered by               |
+=====+==========+====================================+====================================+==========================+
| P1  | high     | The metal-only ECO has never been  | In part. ``flow/metal_eco.tcl``    | run 17 and run 21 (the   |
|     |          | run, and its step 2 (a minimal     | rewires spares and the inputs of   | trial); runs 23 and 24   |
|     |          | patch from the patched netlist)    | changed cells on the routed        | (release 1.4's patch     |
|     |          | has no script. Release 1.1 placed  | database and routes the touched    | under sign-off); a       |
|     |          | 241 repair buffers and 491 SLVT    | nets, and a trial change passed    | change of release 1.1's  |
|     |          | cells, against 48 spare BUFx4 and  | every check of release 1.3's       | size stays open (README, |
|     |          | no SLVT spare.                     | configuration. Release 1.4 made    | section Open)            |
|     |          |                                    | the first real change this way:    |                          |
|     |          |                                    | ``scripts/metal_patch.py`` reduced |                          |
|     |          |                                    | its synthesis to 53 spares after   |                          |
|     |          |                                    | five tries at timing (plan,        |                          |
|     |          |                                    | section "Back-to-back estimates    |                          |
|     |          |                                    | (release 1.4)", Result). No change |                          |
|     |          |                                    | of release 1.1's size has been     |                          |
|     |          |                                    | mapped, so whether the spares hold |                          |
|     |          |                                    | one is still an estimate.          |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P2  | high     | Release 1.3's LEF blocked M2 to M7 | The abstract blocks every layer    | hand-off check ``lef     |
|     |          | where its own wires run, up to     | below the mesh over the whole die  | equal`` (whole LEF       |
|     |          | 4,831 um2 of M7 more than release  | (``flow/abstract.tcl``), so all    | against release 1.0's),  |
|     |          | 1.0's, so a chip routed over       | four layouts give the same LEF     | run 16                   |
|     |          | release 1.0 would short when 1.3   | byte for byte; release 1.0's LEF   |                          |
|     |          | dropped in. ``lef_pins`` compares  | is issued again that way.          |                          |
|     |          | pins only.                         |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P3  | medium   | The distance check counted any     | The check measures a register's    | ``spare_cells`` (fails   |
|     |          | spare flop, so Gram port registers | distance to spare flops of its own | on run 14's layout, 30.8 |
|     |          | were 30.8 um from a ``clk`` flop   | clock (``tck`` within 200 um); a   | um), run 16              |
|     |          | while a TAP ``tck`` flop counted.  | datapath group and a ``clk`` flop  |                          |
|     |          |                                    | in each TAP group close the gap.   |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P4  | medium   | The flow's hold ECO adds buffers   | The plan's procedure runs its own  | plan, section Metal-only |
|     |          | and moves cells, which breaks      | layout script on the database,     | ECO                      |
|     |          | ``base_layers``; odb refuses to    | clears do-not-touch on the chosen  |                          |
|     |          | rewire a do-not-touch spare.       | spares only, runs no repair stage, |                          |
|     |          |                                    | and sets goals of zero added,      |                          |
|     |          |                                    | removed, moved and resized cells.  |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P5  | medium   | A new solver register on an        | The plan adds a hold path on D     | plan, sections Clocks    |
|     |          | ungated spare flop keeps capturing | under the gate's enable (two       | and Spread               |
|     |          | while the solver's clock gate is   | gates) and counts it in the solver |                          |
|     |          | closed.                            | region's capacity.                 |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P6  | low      | The planned frozen check would not | ``clock_tree`` joins the kept      | plan, section Metal-only |
|     |          | see a new clock branch.            | items, and goals hold the cell     | ECO                      |
|     |          |                                    | figures at zero.                   |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P7  | low      | A spare flop that ends a chain's   | The plan forbids such a spare as a | plan, section Scan       |
|     |          | clock part must not become a       | synchronizer's first stage; the    | chains                   |
|     |          | synchronizer's first stage.        | chain definition shows part ends.  |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P8  | low      | The spares' tied inputs and open   | The plan and the integration notes | integration notes,       |
|     |          | outputs are faults that no pattern | say so for the test team.          | section Spare cells      |
|     |          | reaches.                           |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| P9  | low      | Figures and citations: no run      | Corrected; the figures are run     | run record of runs 13 to |
|     |          | record of the layouts, the TAP has | 16's.                              | 16                       |
|     |          | 158 flops, not 156, and one grid   |                                    |                          |
|     |          | place was unexplained.             |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+

The reviewer also took the project's unit tests of ``scripts/check_spares.py``
to be out of scope. They stay: every check the project writes must be seen
to fail on a bad input, and those tests plant each fault once. The group,
cell and area counts, the clock sinks, the chain lengths, the macro clock
leads, pins and outline, and the fit of release 1.1's ten new registers
were recomputed by the reviewer and agreed with the plan.

The review of release 1.2 found three more items, which release 1.3 covers:

+-----+----------+------------------------------------+------------------------------------+--------------------------+
| id  | severity | failing case                       | fix                                | covered by               |
+=====+==========+====================================+====================================+==========================+
| Q1  | medium   | The speed grade's macro clock      | The tree stage of ``dpde_spare``   | ``reports/4_cts_macro_   |
|     |          | buffers lead by only 13.8 ps       | takes the aim again after the      | clock.rpt`` of run 16    |
|     |          | (capture PA7), because the aim was | buffers load the tree, tries each  | (32.3 to 51.2 ps), and   |
|     |          | taken before their load moved the  | macro's nets with the others in    | sign-off's hold at every |
|     |          | registers and all 14 moved at      | place and pads early macros with   | macro pin                |
|     |          | once.                              | delay cells (plan, section Macro   |                          |
|     |          |                                    | clock leads).                      |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| Q2  | low      | The shortest period is taken from  | ``make period-classes`` times each | README, section Targets  |
|     |          | the worst internal path, while the | class at another period; the DFE   | and results              |
|     |          | DFE, register port and TAP budgets | classes lose 0.97 ps per ps as the |                          |
|     |          | are absolute.                      | internal paths do, and none sets   |                          |
|     |          |                                    | the period.                        |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| Q3  | medium   | The release run of three layouts   | ``make signoff`` signs the four    | run records of run 18    |
|     |          | took 3 h 36 min on a slower        | levels off side by side, sharing   | (107 min) and run 19,    |
|     |          | machine, and a fourth, signed off  | the cores, with a log for each.    | the release run (99 min) |
|     |          | in turn, would bring it near five  |                                    |                          |
|     |          | hours.                             |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+

Back-to-back estimates (release 1.4)
====================================

The plan's section "Back-to-back estimates (release 1.4)" was read by a
reviewer who had no part in the change, with the sections "Abort (release
1.1)" and "Spare cells (release 1.3)" for context. The reviewer also read
the interface specification's rules for COMMAND, STATUS, capture, the cycle
counters, runs of estimates, the abort, the arbiter and the resets, the
patched RTL, the spare table, release 1.3's final layout and the metal
configurations. The plan's section changed while it was read, and this
review covers its text with the paragraph on the scan-mode reset path.
The cases were the gap against START, COUPLING and MBIST_RUN, an abort in
each cycle around a boundary and in each phase of the second estimate,
``rst_n`` and ``reg_rst_n``, REPEAT 15 and 0, the done toggle and the
status copy, the arming of captures, the spare capacity, clock gating,
names in sign-off's configuration, scan, the frozen check and the timing
of the new paths.

The control unit was simulated alone, in lockstep with release 1.1's and in
directed cases at each cycle around a boundary, and the whole patched core
was simulated for a START at two captures with REPEAT 1 and REPEAT 2. These
benches are the reviewer's own and are not kept in the project. The layout
tool's timer was run on release 1.3's final layout and parasitics with the
shift mode's constraints at FF. Sign-off, the patch script, the bench
change and gate-level simulation were not run.

+-----+----------+------------------------------------+------------------------------------+--------------------------+
| id  | severity | failing case                       | fix                                | covered by               |
+=====+==========+====================================+====================================+==========================+
| B1  | medium   | The crossing entry for the         | Fixed. The entry's ``to`` in       | sign-off check           |
|     |          | register port's held data takes    | ``signoff/dpde_metal.toml`` and    | ``crossings`` on the     |
|     |          | ``u_control.*`` as its only        | ``signoff/dpde_metal_shift.toml``  | metal layout (17 of 17   |
|     |          | destination. ``repeat_left`` loads | adds the control region's spare    | in run 23)               |
|     |          | ``u_regs.host_wdata`` bits 7:4     | flops                              |                          |
|     |          | under a select decoded from        | (``spare_north_west_*_SDFHx1_*``)  |                          |
|     |          | ``host_kind``, but in the final    | with a reason, and the plan's      |                          |
|     |          | netlist its four bits are spare    | section Names says so. A later     |                          |
|     |          | flops with spare names, and        | spare that takes a crossing needs  |                          |
|     |          | neither their instances nor their  | the same.                          |                          |
|     |          | output nets match the entry. The   |                                    |                          |
|     |          | crossings check of both metal      |                                    |                          |
|     |          | configurations then finds these    |                                    |                          |
|     |          | crossings unlisted, while the      |                                    |                          |
|     |          | section Names says that no entry   |                                    |                          |
|     |          | changes.                           |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| B2  | medium   | The interface specification (DFE   | Fixed in the specification (DFE    | no test measures the     |
|     |          | capture) arms each further capture | capture): at most 8 x 256 x S + S  | bound; the bench streams |
|     |          | "at most 8 x 256 x S + 32 cycles"  | + 32 cycles after the 256th beat.  | later captures 8 x 256 x |
|     |          | after the previous capture's 256th |                                    | S + 400 cycles after the |
|     |          | beat, which is 36,896 cycles at    |                                    | last beat (testbench     |
|     |          | three lanes. A simulation of the   |                                    | README, Timing           |
|     |          | patched RTL (START at two          |                                    | conventions), which the  |
|     |          | captures, a beat in every cycle)   |                                    | corrected bound leaves   |
|     |          | raised ``arm`` 36,913 cycles after |                                    | valid                    |
|     |          | that beat. The first Gram read     |                                    |                          |
|     |          | came 24 cycles after the beat and  |                                    |                          |
|     |          | the last Gram write 36,889 cycles  |                                    |                          |
|     |          | later, and ``arm`` followed in the |                                    |                          |
|     |          | next cycle. The bound leaves out   |                                    |                          |
|     |          | the preload slot of S cycles at    |                                    |                          |
|     |          | the start of every accumulation.   |                                    |                          |
|     |          | The figure dates from release 1.1. |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| B3  | low      | The interface specification still  | Fixed. The specification's opening | bench part               |
|     |          | says in section Register port      | names release 1.4, COMMAND bits    | ``repeat_single`` (START |
|     |          | timing that COMMAND bits 30:3 are  | 30:8 and 3 are ignored, older      | with bits 30:8 and 3     |
|     |          | ignored, against REPEAT in bits    | software must write zero to bits   | set, an abort after the  |
|     |          | 7:4, and its opening says the text | 7:4, and section Abort points to   | run's last 72nd word     |
|     |          | is for release 1.1. Its section    | the run rules. The integration     | changes nothing)         |
|     |          | Abort says that an abort sets      | notes say the same.                |                          |
|     |          | exactly one of done and aborted,   |                                    |                          |
|     |          | and that an abort after the 72nd   |                                    |                          |
|     |          | word changes nothing. Neither      |                                    |                          |
|     |          | holds for an estimate of a run     |                                    |                          |
|     |          | that is not the last. Software     |                                    |                          |
|     |          | written for release 1.1 that       |                                    |                          |
|     |          | leaves bits 7:4 nonzero now starts |                                    |                          |
|     |          | up to 16 estimates.                |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| B4  | low      | ``reg_rst_n`` alone over a         | Fixed in the specification: an     | bench part               |
|     |          | boundary of a run. After the       | estimate whose 72nd word is taken  | ``repeat_resets``        |
|     |          | reset, the register block takes    | while ``reg_rst_n`` is applied or  | (``reg_rst_n`` in the    |
|     |          | its first status snapshot as a     | within ten ``reg_clk`` cycles      | second estimate and over |
|     |          | baseline with no done event        | after it may leave done clear.     | the second boundary;     |
|     |          | (``status_seen`` is clear). An     |                                    | done of the next         |
|     |          | estimate whose 72nd word is taken  |                                    | estimate checked)        |
|     |          | while ``reg_rst_n`` is applied, or |                                    |                          |
|     |          | before that first snapshot is      |                                    |                          |
|     |          | taken in the core, therefore       |                                    |                          |
|     |          | leaves done clear. That is a few   |                                    |                          |
|     |          | ``reg_clk`` cycles after release,  |                                    |                          |
|     |          | and one more handshake if a        |                                    |                          |
|     |          | snapshot was in flight. The        |                                    |                          |
|     |          | specification says that each       |                                    |                          |
|     |          | estimate that ends after the reset |                                    |                          |
|     |          | sets done again, and gives no      |                                    |                          |
|     |          | window.                            |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| B5  | low      | The plan builds the change as the  | Fixed. The plan's condition        | sign-off check ``equiv`` |
|     |          | old next state plus a condition of | includes the core reset, and the   | against the resynthesis; |
|     |          | solve phase, ``frame_taken``, a    | patch script builds it (the        | bench part               |
|     |          | nonzero count and no abort. The    | next-estimate product holds the    | ``repeat_resets``        |
|     |          | synchronized ``rst_n`` can first   | reset term, taken from an early    | (``rst_n`` acting one    |
|     |          | act in the cycle of                | copy of the synchronized reset).   | and two edges after the  |
|     |          | ``frame_taken``, because the link  |                                    | 72nd word)               |
|     |          | sets that flag at the edge that    |                                    |                          |
|     |          | asserts the reset. A patch built   |                                    |                          |
|     |          | from that list sets ``arm``,       |                                    |                          |
|     |          | ``accum_first`` and                |                                    |                          |
|     |          | ``estimate_state[0]`` through the  |                                    |                          |
|     |          | reset, so the core would leave     |                                    |                          |
|     |          | reset in the load phase with a     |                                    |                          |
|     |          | capture armed and no START.        |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| B6  | low      | The section Timing says that every | Checked. The layout step reports   | sign-off hold at FF in   |
|     |          | new path starts and ends in the    | every path through a rewired net   | every mode of the metal  |
|     |          | control unit apart from            | at SS and FF and fails on any      | layout (check            |
|     |          | ``frame_taken``, and that the new  | negative slack. In the layout tool | ``slack``); the layout   |
|     |          | D inputs come through two gates    | the counter's load from            | step's                   |
|     |          | from the same leaf group. Both are | ``host_wdata`` holds by 25.9 ps at | ``6_metal_eco_paths.rpt``|
|     |          | wrong for the counter's load. It   | FF                                 |                          |
|     |          | comes from ``u_regs.host_wdata``   | (``spare_north_west_4_SDFHx1_0/D``,|                          |
|     |          | on ``reg_clk``, 6 to 9 um from     | commit 02d93d3), without a buffer. |                          |
|     |          | group 0, and the shift mode and    |                                    |                          |
|     |          | the flow's constraints time that   |                                    |                          |
|     |          | crossing for hold with the two     |                                    |                          |
|     |          | clocks in phase. The spare flops   |                                    |                          |
|     |          | also hang on other leaves than the |                                    |                          |
|     |          | control registers. On release 1.3  |                                    |                          |
|     |          | at FF in shift mode, the like path |                                    |                          |
|     |          | from ``host_wdata[4]`` to          |                                    |                          |
|     |          | ``u_control.cpl_wdata[4]`` has     |                                    |                          |
|     |          | 41.6 ps of hold slack. Of that,    |                                    |                          |
|     |          | 25.3 ps come from two hold buffers |                                    |                          |
|     |          | that the flow added, and a         |                                    |                          |
|     |          | metal-only change gets none.       |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| B7  | low      | The section Frozen check and       | Fixed. The plan's section Result   | sign-off check           |
|     |          | rerouted nets sets the goal        | gives the patch by type and region | ``frozen``, figure       |
|     |          | ``nets_rerouted`` at twice the     | and the nets routed again (87),    | ``nets_rerouted``, and   |
|     |          | touched nets and refers to a       | and the configuration sets         | the goal                 |
|     |          | section Result. The plan has no    | ``nets_rerouted`` at most 174.     |                          |
|     |          | such section, and                  |                                    |                          |
|     |          | ``signoff/dpde_metal.toml`` has no |                                    |                          |
|     |          | ``nets_rerouted`` goal, so nothing |                                    |                          |
|     |          | bounds how far the router's        |                                    |                          |
|     |          | changes reach.                     |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| B8  | low      | The specification calls the two    | Fixed in the specification: the    | bench part               |
|     |          | cycles between a 72nd word and the | gap is the cycle after the edge    | ``repeat_gap`` (the      |
|     |          | next arming the gap, and says that | that takes the 72nd word, the next | abort swept across the   |
|     |          | an abort that takes effect in the  | capture is armed at the second     | first boundary must show |
|     |          | gap ends the run with aborted      | edge, and an abort taken after the | the three outcomes in    |
|     |          | clear and no capture armed. A      | gap ends the next estimate with    | order)                   |
|     |          | simulation of the control unit     | done and aborted set and may leave |                          |
|     |          | sent the abort request at each     | one beat written.                  |                          |
|     |          | cycle around the boundary. A       |                                    |                          |
|     |          | request that reaches the core in   |                                    |                          |
|     |          | the second of those cycles finds   |                                    |                          |
|     |          | the load phase. ``arm`` is high in |                                    |                          |
|     |          | that cycle, and the capture unit   |                                    |                          |
|     |          | is armed at its end and disarmed   |                                    |                          |
|     |          | one edge later, so it writes one   |                                    |                          |
|     |          | beat. The run then ends with done  |                                    |                          |
|     |          | and aborted both set. Only a       |                                    |                          |
|     |          | request in the cycle of            |                                    |                          |
|     |          | ``frame_taken``, or an abort taken |                                    |                          |
|     |          | one or two cycles before it, ends  |                                    |                          |
|     |          | the run with aborted clear.        |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+

These cases found no fault:

- REPEAT 0 is release 1.1 exactly. The patched control unit ran in lockstep
  with release 1.1's from random stimulus for 1.2 million cycles over three
  seeds, with about 8,800 accepted STARTs, 3,100 72nd words and 5,700 aborts
  taken, and every output and the sequencer, capture and host state
  registers agreed. The same bench finds differences once REPEAT is set.
- REPEAT 15 gives 16 frames, 16 done toggles and 15 re-arms. The counter
  wraps to 15 after the run, and the next START loads it before it is read.
- START, COUPLING and MBIST_RUN in the gap are refused, because the
  sequencer never passes through idle. A BIST request cannot be pending at
  the 72nd word, since a request is held only while a COUPLING access or a
  BIST run is in flight, and neither can be during an estimate.
- An abort in any phase of the second estimate ends it as in release 1.1,
  because the change only alters the exit from the solve phase.
- ``rst_n`` in the gap clears every changed register. ``repeat_left`` keeps
  its value, but no solve phase reads it before the next START loads it. An
  access in the first cycle after the reset is served as in release 1.1.
- The next estimate's capture is armed at the second edge after the edge
  that takes the 72nd word, and takes the beat of the third. In the core
  simulation the word was taken in cycle 120,712, ``arm`` was high in
  120,714, and sample 0 was the beat on the pins in 120,715.
- Three estimates of REPEAT 2 at two captures, given the same captures,
  sent three equal frames of 72 words, each with ``first`` and ``last``. The
  first Gram write (``accum_first``), the capture count, the solver and the
  link therefore start afresh for every estimate.
- Two 72nd words of a run are at least one capture load and one
  accumulation apart (over 37,000 cycles), and the status snapshot repeats
  every six ``reg_clk`` cycles, so no done toggle is lost or merged.
- The control unit and the ``north_west`` spare flops hang on ungated
  ``clk`` leaves, so no hold path through D is needed. The chain definition
  does not change, and no new register is a synchronizer's first stage.
- The region holds the patch even at about 35 gates (an XOR2 for each
  counter bit, since bit 0 also toggles only on ``frame_taken``, four load
  selects, the zero test, the condition and one gate for each changed
  register) against its 8 XOR2, 8 AOI22 and 176 gates, with 4 of its 16
  ``clk`` flops. Sign-off's equivalence checks follow renamed registers.

BIST request repair (every release)
===================================

Three faults of the BIST request from the TAP broke the TAP instruction
list or the interface specification's arbiter and reset rules in every
release. The release RTL repairs them (plan, section "BIST
requests"), so every level has the repair. Each fault has a bench part in
every level's bench, patched in where the bench is locked:
``eco/repair_bench_1_0.patch`` for release 1.0,
``eco/repair_bench_1_1.patch`` after the abort patch for releases 1.1 to
1.3, and ``eco/repair_bench.patch`` after the repeat patch for release 1.4.
Each part fails on the sources without the repair and passes with it, on
every level's bench.

+-----+----------+------------------------------------+------------------------------------+--------------------------+
| id  | severity | case and finding                   | fix                                | covered by               |
+=====+==========+====================================+====================================+==========================+
| R1  | high     | MBIST_RUN loaded over MBIST_RUN,   | ``bist_run`` falls in Capture-IR,  | parts ``repair_rerun``   |
|     |          | after a finished run or while one  | so every MBIST_RUN Update-IR       | (after ``tap``) and      |
|     |          | is active: the TAP's request stays | raises it again                    | ``repair_held`` (after   |
|     |          | high, the control unit sees no     |                                    | ``cases``)               |
|     |          | edge and no run starts, and        |                                    |                          |
|     |          | MBIST_STATUS reads the earlier     |                                    |                          |
|     |          | run's result as the new one        |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R2  | high     | MBIST_MODE updated while a request | the control unit copies MBIST_MODE | part ``repair_mode``     |
|     |          | is held: the BIST controller read  | in the cycle the synchronized      | (after ``collisions``);  |
|     |          | the ``tck`` register at the run's  | request rises, when the TAP cannot | crossing entry of        |
|     |          | start, at a ``clk`` edge the TAP   | change it, and every run reads the | ``u_tap.bist_mode``      |
|     |          | cannot see, and could take a mix   | copy                               |                          |
|     |          | of old and new bits, even          |                                    |                          |
|     |          | injection in a production run      |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
| R3  | medium   | MBIST_RUN updated while ``rst_n``  | a rise during the reset is kept in | part ``repair_reset``    |
|     |          | is applied, then another           | ``bist_reset_req`` and decided     | (after ``collisions``)   |
|     |          | instruction loaded before the      | when the reset ends                |                          |
|     |          | reset ends: the request level fell |                                    |                          |
|     |          | and the request was lost, where    |                                    |                          |
|     |          | the specification holds it         |                                    |                          |
+-----+----------+------------------------------------+------------------------------------+--------------------------+
