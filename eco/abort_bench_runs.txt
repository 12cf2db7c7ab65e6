Abort bench run (release 1.1)

The abort command is tested by one run of the top-level testbench, +test=abort. It performs four parts in turn,
abort_phases, abort_edges, abort_stuck and abort_collisions, and ends with a single BENCH PASS or BENCH FAIL
line like the other runs. The parts were four runs of their own before, but the sign-off's design check allows
at most 12 bench runs and release 1.0 already has 11. Each part begins as its own run did: the checks
are switched off, the bench's run state (stream, link, abort and sweep bookkeeping) is set back to its values
at time zero, and the part then calls power_up, loads its case and sets its IRQ enables and ready pattern. The
clocks keep running between parts, and the error count carries over, so the run still stops after ten errors.
Every check and tolerance is unchanged. No case was dropped and none was shortened. The four parts can still be
run alone (+test=abort_phases and so on) when one of them needs debugging.

The run was made in the simulator with the command of make bench (seed 1, files in design.json order), held to
four threads, once on the release 1.1 RTL (eco/abort_rtl.patch, then eco/abort_bench.patch) and once on the
release 1.0 RTL with the same bench. Both copies were taken from git archive HEAD. The Verilator figure comes
from a build of the 1.1 copy with the command in tb/README.rst (-j 4 added), run single-threaded. Wall time in
the simulator includes compilation. The Verilator build is not included.

Result on the release 1.1 RTL (seed 1)

part               result   simulated (from, to)       end of part
abort_phases       pass     0 to 397 us                7 unfinished frames, 38 words discarded
abort_edges        pass     397 to 1,810 us            each two-outcome sweep saw both
abort_stuck        pass     1,810 to 1,941 us          21-word frame discarded, next frame checked
abort_collisions   pass     1,941 to 2,530 us          estimate after the collisions matched
whole run          BENCH PASS   2,530 us

run            simulator wall          Verilator 5.046 wall
+test=abort    6.1 s (3.3 s rerun)     39.4 s

The machine was shared with a sign-off run. Two later Verilator runs of the same run took 74 s and 67 s, and
abort_phases alone took 11.9 s at that time against the 8.1 s measured for it before, so we take the 39.4 s of
the first run as the figure to compare.

The four separate runs took 36.5 s together in Verilator (8.1, 19.7, 1.7 and 7.0 s). The combined run does the
same work, so it is no faster. Most of its time goes to the abort_edges sweeps and to the whole estimates that
check the drain hazards named in the block plan. The run was not shortened, because no case may be dropped.
With the eleven release 1.0 runs (about 38 s) the bench now takes about 77 s in Verilator, above the 40 s that
the sign-off advises. This is left open.

The combined run also passed with +seed=2, 3, 4, 5 and 7. The eleven release 1.0 runs still pass with the new
bench, on the 1.1 RTL (make bench on the ECO tree made by scripts/eco_tree.py, all twelve runs) and on the
1.0 RTL.

Because the later parts start at a different simulated time, their random draws and the phase between clk
and reg_clk differ from those of the former separate runs. The sweeps of abort_edges therefore place their
change one clk cycle off from the separate run (between offsets 12 and 11 for the last beat, where the separate
run saw 13 and 12), and each sweep still found both outcomes. The abort_phases part starts at time zero and
prints the same notes as the former separate run (word 38 on offer mid-frame, 7 unfinished frames, 38 words
discarded).

Result on the release 1.0 RTL (must fail)

run            result                             first failing messages
+test=abort    FAIL (stopped after 10 errors)     [abort while waiting for the capture] waiting for the capture:
                                                  reg_irq went from 0 to 1 around the abort; STATUS 0x00000009
                                                  right after the abort, expected aborted set, done clear,
                                                  start_refused 0; busy falls after the abort ...; counters
                                                  still move after the abort, LOAD 1391 to 1620

The 1.0 RTL takes the abort as a START of count bits 2:0. That START is refused (start_refused, reg_irq) or, on
idle with the memory loaded, accepted. aborted never sets, and the estimate runs on. The run reaches the
bench's limit of ten errors in the first case of abort_phases, so the later parts do not run on the 1.0 RTL.
Each part run alone on the 1.0 RTL with the new bench fails as well, each stopped after 10 errors. abort_edges
fails first at [abort 0 reg_clk cycles after START] (reg_irq went from 0 to 1 around the abort), abort_stuck at
[abort and START] (dfe_coef_valid high after the abort's reg_ack) and abort_collisions at [abort while idle and
stale] (reg_irq went from 0 to 1 around the abort).

What each part checks

abort_phases: we abort a one-capture estimate (case single) in each phase. The phases are: armed with no
beat yet, taking the capture (abort after beat 100), accumulating (2,000 cycles after the last beat), solving
(2,000 cycles after the nominal end of the accumulation, with ACCUM_CYCLES read twice as stopped and no word
offered yet), the first word on offer with ready low, mid-frame with valid high and ready low (word 38 on
offer), and armed for the second capture of a two-capture estimate. After each abort the part checks the
following. aborted is set in the first STATUS read after the acknowledge, while done and start_refused are
clear (start_refused stays set where a refused START came before). busy is clear within 12 reg_clk cycles of
the acknowledge. A W1C of the other bits keeps aborted, and a W1C of aborted clears it. reg_irq keeps its level
from the abort request through the W1C: it is low in four of the cases and high in three, where it was raised
by a START refused while busy. LOADING, three coupling words and coupling_stale are unchanged. The counters
read the same twice, 40 reg_clk cycles apart, and lie within bounds for the phase that ran: that phase's
counter is no more than the cycles from its start to the acknowledge, and a phase that had not started keeps
the previous estimate's count. No word is taken while ready is low. Throughout, a monitor requires valid low
from the acknowledge on. A withdrawn word is allowed only between the request and the acknowledge. After the
solve abort and after the accumulation abort, a whole estimate follows and its 72 words must match the model.
The bench's DFE drops the unfinished 38-word frame at the next dfe_coef_first.

abort_edges: after a reference estimate, the abort request is raised 1 ns after a chosen reg_clk edge.
The phase change is moved one clk cycle per trial by placing the first beat, the 256th beat or the 72nd word's
ready on a chosen cycle. Offset means the change's cycle minus the request's cycle.
  - abort 0 to 4 reg_clk cycles after START's acknowledge (0 is the next transfer): aborted set, LOAD bound,
    ACCUM and SOLVE kept.
  - first beat, offsets -8..28: the legal outcome is the same either way. No port shows whether the beat was
    written, so this sweep checks only that outcome.
  - last beat (accumulation start), -8..28: whether ACCUM_CYCLES restarted. In the seed 1 run the change lies
    between offsets 12 (before) and 11 (after).
  - solve start, 7..15: ACCUM complete or partial, with SOLVE kept or bounded. The change lies between 14 and 13.
  - first word, 7..15: whether valid was seen before the withdrawal. The change lies between 11 and 10.
  - 72nd word, 7..15: exactly one of done and aborted. aborted must mean that the word was not taken, and no
    word may be taken after the acknowledge. The word was taken with done at 7 to 10, and not taken with
    aborted at 11 to 15.
  Each of the last four sweeps fails unless it shows both outcomes. The long sweeps start 4 steps on each side
  of the change that the last-beat sweep found, and they widen until both outcomes are seen. A whole estimate
  checked against the model ends the part.

abort_stuck: ready is held low with a word on offer (word 21 in the seed 1 run) for 3,000 cycles, and busy stays
set. A START while busy is refused (start_refused set, reg_irq high with IRQ_ENABLE bit 1), and then cleared. The
abort comes next, with START as the very next transfer. reg_irq is unchanged, aborted is set, START is accepted
(busy, no start_refused), valid is low from the abort's acknowledge until the new frame, and all 72 words of the
new estimate match the model through the normal word checker. The unfinished frame is discarded at
dfe_coef_first. After that the part checks STATUS done and singular, the counters against the bench's own timing,
and reg_irq high on done.

abort_collisions:
  - idle with coupling_stale set, idle with the memory loaded (counts 1 to 4, which a START would take), and
    after the 72nd word with done set: COMMAND 0x80000000, 0x80000001, 0x80000004, 0x80000007 and 0xFFFFFFFF.
    STATUS is read four times and must equal the value before, the counters are unchanged, and reg_irq is
    unchanged. There is never a START and never start_refused.
  - an abort of a running estimate with bits 2:0 = 1, and with COMMAND 0xFFFFFFFF: it aborts and sets no
    start_refused.
  - abort as the next transfer after START: it ends that estimate. START as the next transfer after an abort
    of a running estimate, and after an abort while idle: the START is accepted.
  - COUPLING write and read while busy are refused. After the abort, a COUPLING read and write as the next
    transfers are performed with the right data and no access_error.
  - MBIST_RUN Update-IR swept from -48 to +48 ns around the abort request in 8 ns steps. BIST is refused up to
    +8 ns and granted from +16 ns. Updates more than 20 ns before the request must be refused, updates after
    the acknowledge must be granted, and aborted is set in every trial.
  - an abort during BIST, and an abort during BIST with a second run held: nothing changes. The second run
    follows, and BIST ends clean.
  - an abort while rst_n is held: acknowledged within the limit, nothing set. rst_n is then swept over an abort
    request from -2 to +22 clk cycles. aborted stays clear up to +9 and is set from +10. Every trial ends idle,
    stale and without done. aborted must be clear where rst_n came before the request and set where it came
    after the acknowledge. We count rst_n from its fall. With the two synchronizer stages it acts 2 to 3 cycles
    later.
  - reg_rst_n swept 0 to 8 reg_clk cycles after the abort request, with the host dropping its request: the
    estimate ran on at 0 and ended at 1 to 8. aborted, done and start_refused stay clear over five reads, and
    an estimate that ran on is then ended by a second abort.
  A whole estimate after the collisions must match the model.

RTL failures

None. Every check of the combined run passed on the 1.1 RTL with seeds 1, 2, 3, 4, 5 and 7.

Collision table rows not tested, or tested only in part

- "abort while ... BIST ... is pending": we tested only a second MBIST_RUN held during an active run. Two other
  pending cases were not tested. A BIST request held behind a COUPLING access in flight was not tried, because
  the host port serializes the abort and the access, and placing a TAP update inside the 6 to 7 cycles of an
  access was not attempted. A request held while rst_n is applied was not tried either, because an abort in
  rst_n is answered at once anyway.
- "in progress in the core" (the cycles c to c+2) cannot be seen at the ports. The rst_n and MBIST_RUN rows are
  swept in steps of one clk cycle and 8 ns across the abort, and each trial is checked against the outcomes
  allowed on either side. A trial inside that window is not identified as such.
- First beat of a capture: the ports do not show whether the beat was written, so only the common outcome is
  checked. The capture unit's disarming is seen only through the correct coefficients of later estimates.
- "START written while an abort is in flight" and "abort written while a START is in flight": the four-phase
  port takes one request at a time, so we test each as the next transfer after the other's acknowledge.

Specification text that was ambiguous

- "abort that meets the 72nd word (the word is taken up to two clk cycles after the abort reaches the core)".
  The arrival cycle cannot be seen at the ports, and the block plan's wording ("the DFE can still take a word at
  the edges that end c and c+1") counts the window differently. The bench checks only that exactly one of done
  and aborted is set and that aborted means the word was not taken.
- "aborted is set in the same reg_clk cycle as the reg_ack of the abort". The text does not say when done
  appears when the 72nd word wins. We first required done in the read right after the acknowledge, and that
  failed (STATUS 0x00000001, offsets 5, 8 and 10). Done follows within the status copy delay, which the
  specification allows, so the bench now waits up to 12 reg_clk cycles for done and requires aborted clear at
  once.
- "follow the core within about ten reg_clk cycles": the bench uses 12 reg_clk cycles from the abort's
  acknowledge for busy.
- "reg_rst_n applied while an abort is in flight ... aborted stays clear". The text does not say whether a host
  that keeps its request high through the reset (held and served afterwards, per the Resets section) starts a
  new abort, which would then set aborted. The bench tests a host that drops its request with the reset.
- "the counter of the phase that was running stops ... at a count no larger than the cycles from its phase's
  start to that acknowledge". The phase start is not visible, so the bounds come from the bench's own
  START, beat and acknowledge cycles with the existing bench tolerances (+4 and -64 cycles).

Other notes

- The simulator exits 0 when a run prints BENCH FAIL, so make bench (which stops on the exit status) does not
  stop on a failing run. Sign-off judges the last line. This behaviour predates this change and was left as it
  is.
- The Verilator command of tb/README.rst needs build/bench to exist. In a fresh copy it failed with "Can't
  write file" until the folder was made.
- Model: unchanged.
