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
