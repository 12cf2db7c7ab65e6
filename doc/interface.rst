====================================
bandol-dpde: interface specification
====================================

This is what the ports and registers of ``dpde`` do, in enough detail to
verify the block from outside. The arithmetic is in the block plan
(section "Number formats").

The text is for release 1.4, which adds back-to-back estimates (COMMAND
bits 7:4) to release 1.1's abort command. Releases 1.1 to 1.3 ignore COMMAND
bits 7:4 and run one estimate for every START. Release 1.0 also ignores
COMMAND bit 31, STATUS bit 6 reads zero there, and an estimate that the DFE
stops taking words from ends only by ``rst_n``.

Clocks
======

+-------------+---------+------------------------------------------------+
| clock       | period  | use                                            |
+=============+=========+================================================+
| ``clk``     | 943 ps  | core, DFE ports, BIST; 10 ns in scan shift;    |
|             |         | 833 ps in the speed grade ``dpde_fast``        |
+-------------+---------+------------------------------------------------+
| ``reg_clk`` | 4.0 ns  | register port; 10 ns in scan shift, in phase   |
|             |         | with ``clk``                                   |
+-------------+---------+------------------------------------------------+
| ``tck``     | 20 ns   | TAP                                            |
+-------------+---------+------------------------------------------------+

The three clocks are asynchronous to each other in every functional mode.

Ports
=====

+--------------------+-----+-------+---------+-------------------------------+
| port               | dir | width | clock   | function                      |
+====================+=====+=======+=========+===============================+
| ``clk``            | in  | 1     |         | core clock                    |
+--------------------+-----+-------+---------+-------------------------------+
| ``rst_n``          | in  | 1     | clk     | core reset, active low        |
+--------------------+-----+-------+---------+-------------------------------+
| ``dfe_cap_valid``  | in  | 1     | clk     | one beat: one sample of all   |
|                    |     |       |         | eight PAs                     |
+--------------------+-----+-------+---------+-------------------------------+
| ``dfe_cap_data``   | in  | 512   | clk     | bit 8k + p is bit k of PA p's |
|                    |     |       |         | word {y_q, y_i, x_q, x_i}     |
+--------------------+-----+-------+---------+-------------------------------+
| ``dfe_coef_valid`` | out | 1     | clk     | a coefficient word is offered |
+--------------------+-----+-------+---------+-------------------------------+
| ``dfe_coef_first`` | out | 1     | clk     | the word is PA 0 term 0       |
+--------------------+-----+-------+---------+-------------------------------+
| ``dfe_coef_last``  | out | 1     | clk     | the word is PA 7 term 8       |
+--------------------+-----+-------+---------+-------------------------------+
| ``dfe_coef_data``  | out | 32    | clk     | {q[15:0], i[15:0]}, Q3.12     |
+--------------------+-----+-------+---------+-------------------------------+
| ``dfe_coef_ready`` | in  | 1     | clk     | the DFE takes the word        |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_clk``        | in  | 1     |         | register port clock           |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_rst_n``      | in  | 1     | reg_clk | register port reset, low      |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_req``        | in  | 1     | reg_clk | request, four-phase           |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_write``      | in  | 1     | reg_clk | 1 write, 0 read               |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_addr``       | in  | 10    | reg_clk | word address                  |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_wdata``      | in  | 32    | reg_clk | write data                    |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_ack``        | out | 1     | reg_clk | acknowledge, four-phase       |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_rdata``      | out | 32    | reg_clk | read data, valid with ack     |
+--------------------+-----+-------+---------+-------------------------------+
| ``reg_irq``        | out | 1     | reg_clk | interrupt, active high        |
+--------------------+-----+-------+---------+-------------------------------+
| ``scan_en``        | in  | 1     |         | scan shift enable             |
+--------------------+-----+-------+---------+-------------------------------+
| ``scan_in``        | in  | 16    |         | chain inputs                  |
+--------------------+-----+-------+---------+-------------------------------+
| ``scan_out``       | out | 16    |         | chain outputs                 |
+--------------------+-----+-------+---------+-------------------------------+
| ``tck``            | in  | 1     |         | TAP clock                     |
+--------------------+-----+-------+---------+-------------------------------+
| ``trst_n``         | in  | 1     | tck     | TAP reset, asynchronous, low  |
+--------------------+-----+-------+---------+-------------------------------+
| ``tms``, ``tdi``   | in  | 1     | tck     | TAP inputs, sampled on the    |
|                    |     |       |         | rising edge                   |
+--------------------+-----+-------+---------+-------------------------------+
| ``tdo``            | out | 1     | tck     | TAP output, changes on the    |
|                    |     |       |         | falling edge                  |
+--------------------+-----+-------+---------+-------------------------------+

The scan ports are declared in the RTL and connected when the chains are
stitched. In the RTL ``scan_out`` is held low and ``scan_in`` is not read,
and ``scan_en`` only enables the clock gates and holds the macros' enables
low. A COUPLING read with ``scan_en`` high therefore does not reach the
array and returns the coupling memory's last read data. In idle, after a
COUPLING read and with no write in between, that is the word of that read.

DFE capture
-----------

A beat is a cycle of ``clk`` with ``dfe_cap_valid`` high. The port has no
backpressure. Beats are taken only while the capture unit is armed. Once
armed, it writes the next 256 beats as samples 0 to 255 of all eight PAs and
disarms itself. Beats at any other time, and beats while ``rst_n`` is
applied, are ignored.

The capture unit is armed before the COMMAND write that starts an estimate
is acknowledged. Each further capture of an estimate is armed in the cycle
after the previous accumulation's last Gram store write, which is
8 x 256 x S + S + 31 cycles after that capture's 256th beat (the extra S
cycles are the accumulation's first read slot). The first capture
of each further estimate of a run (section "Back-to-back estimates") takes
the beats from the third rising ``clk`` edge after the edge at which the
previous estimate's 72nd word is taken. The DFE has no signal that shows
arming, so it must keep streaming while an estimate runs.

Coefficient link
----------------

A word is transferred in a cycle in which ``dfe_coef_valid`` and
``dfe_coef_ready`` are both high. ``dfe_coef_valid``, ``dfe_coef_first``,
``dfe_coef_last`` and ``dfe_coef_data`` come from registers and hold their
values while valid is high and ready is low, except that ``rst_n`` and an
abort withdraw a word on offer (sections "Resets" and "Abort"). The 72
words of an estimate go in the order PA 0 terms 0 to 8, PA 1 terms 0 to 8,
and so on. ``first`` is high with PA 0 term 0 and ``last`` with PA 7
term 8. The DFE must start its word count at a word with ``first`` and
discard any unfinished frame when it sees ``first``. ``ready`` may change in
any cycle and may be high when no word is offered. No word is lost or
repeated under any pattern of ``ready``.

Register port
-------------

A transfer is four-phase on ``reg_clk``:

1. the host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata`` stable;
2. the block raises ``reg_ack``, with ``reg_rdata`` valid for a read;
3. the host drops ``reg_req``;
4. the block drops ``reg_ack``, and the next transfer may start.

The request fields must stay stable while ``reg_req`` is high. ``reg_rdata``
holds its value while ``reg_ack`` is high. Reads of unlisted addresses
return zero, and writes to them are ignored. Both are acknowledged.

Register port timing
--------------------

A transfer is taken only when the core handshake of the previous one has
closed, so the port serves one request at a time and two requests never
meet in the core. Local registers are answered on ``reg_clk``, and the
other transfers cross to ``clk``. Counted from the rise of ``reg_req`` at an
idle port, one whose previous transfer's ``reg_ack`` has fallen, ``reg_ack`` rises within these numbers of ``reg_clk`` cycles:

+-------------------------------------------+-------------+
| transfer                                  | ``reg_ack`` |
|                                           | within      |
+===========================================+=============+
| local register, or a START refused for    | 2 cycles    |
| its capture count                         |             |
+-------------------------------------------+-------------+
| START passed to the core                  | 6 cycles    |
+-------------------------------------------+-------------+
| COUPLING access                           | 7 cycles    |
+-------------------------------------------+-------------+
| abort                                     | 10 cycles   |
+-------------------------------------------+-------------+

While ``rst_n`` is applied the core answers a START, a COUPLING access or an
abort at once, and the transfer takes no longer than a START. COMMAND bits
30:8 and 3 are ignored, and so are bits 7:0 of an abort. Software written
for releases 1.1 to 1.3 must write zero to bits 7:4 of a START, because any
other value there now starts a run of estimates.

The status copies are refreshed by a snapshot handshake that repeats every
six ``reg_clk`` cycles. Until the first snapshot after ``reg_rst_n``
arrives, STATUS reads with coupling_stale set and the counters read zero.
When a sticky bit's event and its write-1-to-clear land in the same cycle,
the bit stays set. ``reg_irq`` follows the sticky bits one ``reg_clk`` cycle
later.

Registers
=========

Addresses are word addresses on ``reg_addr``. Bits that no table lists
read zero, and writes to them are ignored.

+-------------+--------------+------+------------------------------------------+
| address     | name         | kind | content                                  |
+=============+==============+======+==========================================+
| 0x000       | ID           | RO   | 0x44504445                               |
+-------------+--------------+------+------------------------------------------+
| 0x001       | COMMAND      | WO   | a write with bit 31 clear starts an      |
|             |              |      | estimate; bits 2:0 are the capture       |
|             |              |      | count, 1 to 4, and bits 7:4 (REPEAT) the |
|             |              |      | number of further estimates, 0 to 15. A  |
|             |              |      | write with bit 31 set is an abort. Reads |
|             |              |      | zero.                                    |
+-------------+--------------+------+------------------------------------------+
| 0x002       | LOADING      | RW   | diagonal loading, unsigned 32-bit, in    |
|             |              |      | Gram units                               |
+-------------+--------------+------+------------------------------------------+
| 0x003       | STATUS       | RO,  | see below                                |
|             |              | W1C  |                                          |
+-------------+--------------+------+------------------------------------------+
| 0x004       | IRQ_ENABLE   | RW   | bit 0 done, bit 1 error                  |
+-------------+--------------+------+------------------------------------------+
| 0x005       | LOAD_CYCLES  | RO   | ``clk`` cycles of the last capture load, |
|             |              |      | from arming to the 256th beat (20 bits)  |
+-------------+--------------+------+------------------------------------------+
| 0x006       | ACCUM_CYCLES | RO   | ``clk`` cycles of the last capture's     |
|             |              |      | accumulation, from its first capture     |
|             |              |      | macro read to its last Gram store write  |
|             |              |      | (20 bits)                                |
+-------------+--------------+------+------------------------------------------+
| 0x007       | SOLVE_CYCLES | RO   | ``clk`` cycles from the end of the last  |
|             |              |      | accumulation to the 72nd word taken      |
|             |              |      | (20 bits)                                |
+-------------+--------------+------+------------------------------------------+
| 0x100-0x1FF | COUPLING     | RW   | coupling word 32p + 4q + k holds         |
|             |              |      | C[p][q][k] as {q[15:0], i[15:0]}         |
+-------------+--------------+------+------------------------------------------+

STATUS:

+------+-----------------+-------------------------------------------------+
| bit  | name            | meaning                                         |
+======+=================+=================================================+
| 0    | busy            | an estimate runs, from an accepted START until  |
|      |                 | the last estimate's 72nd word is taken or an    |
|      |                 | abort or ``rst_n`` ends it                      |
+------+-----------------+-------------------------------------------------+
| 1    | done            | sticky: an estimate ended with its 72nd word    |
|      |                 | taken; write 1 to clear                         |
+------+-----------------+-------------------------------------------------+
| 2    | access_error    | sticky: a COUPLING access was refused; write 1  |
|      |                 | to clear                                        |
+------+-----------------+-------------------------------------------------+
| 3    | start_refused   | sticky: a START was refused; write 1 to clear   |
+------+-----------------+-------------------------------------------------+
| 4    | bist_busy       | BIST is granted and running                     |
+------+-----------------+-------------------------------------------------+
| 5    | coupling_stale  | the coupling memory must be loaded before START |
+------+-----------------+-------------------------------------------------+
| 6    | aborted         | sticky: an abort ended an estimate; write 1 to  |
|      |                 | clear                                           |
+------+-----------------+-------------------------------------------------+
| 15:8 | singular        | PA p's bit is set when p met a non-positive     |
|      |                 | pivot in the latest solve and sent zeros. All   |
|      |                 | eight clear when a solve starts                 |
+------+-----------------+-------------------------------------------------+

``reg_irq`` is high while (done and IRQ_ENABLE bit 0) or ((access_error or
start_refused) and IRQ_ENABLE bit 1). aborted raises no interrupt.

Status bits 0, 4, 5 and 15:8, the cycle counters and the event that sets
done are taken from ``clk`` by the status copy. A read whose ``reg_req``
rises ten ``reg_clk`` cycles or more after a change in the core returns the
new value, and done is set within the same ten cycles after the 72nd word
is taken. access_error, start_refused and aborted are set on ``reg_clk`` at
the ``reg_ack`` of the transfer that sets them.

Cycle counters
--------------

LOAD_CYCLES counts from the cycle the capture unit is armed through the
cycle of the 256th beat's write, inclusive. ACCUM_CYCLES counts from the
first capture-macro read through the last Gram store write, inclusive.
SOLVE_CYCLES counts the cycles after the last accumulation's final Gram
write, up to and including the cycle in which the 72nd word is taken. With
a capture armed at ``clk`` edge A (its beats are taken from edge A + 1) and
its 256th beat taken at edge B, LOAD_CYCLES reads B - A + 3, and the
accumulation's first capture-macro read comes 24 cycles after B. Each
counter restarts with its phase, counts while it runs, saturates at
0xFFFFF, holds its value afterwards and is cleared by ``rst_n``. A read during
a phase returns the count so far. In a run of estimates the counters restart
with each estimate's phases, so a read after the run returns the last
estimate's counts.

After an abort every counter holds. The counter of the phase that was
running stops by the time the abort is acknowledged, at a count no larger
than the cycles from its phase's start to that acknowledge. A counter whose
phase had not started in the current capture keeps its last count, which
can belong to an earlier capture of the same estimate. For example, an
abort while capture 2 loads leaves ACCUM_CYCLES at capture 1's count and
SOLVE_CYCLES at the previous estimate's. When the 72nd word is taken before
the abort's ``reg_ack``, the estimate ends normally and SOLVE_CYCLES stops
on that word as usual.

Estimate and access rules
=========================

START (a COMMAND write) is accepted when the count is 1 to 4, no estimate or
BIST runs or is pending, coupling_stale is clear and the core is out of
reset. Otherwise it is refused: start_refused is set and nothing else
changes. An accepted START samples LOADING, the count and REPEAT once. Later
writes to LOADING do not change the running estimate or run. REPEAT does not
decide whether a START is accepted.

A COUPLING access while an estimate or BIST runs, or while the core is in
reset, is refused. It is acknowledged at once, a read returns zero, the
memory is not changed and access_error is set. A COUPLING access when idle
reads or writes the word.

coupling_stale is set by ``rst_n`` and when BIST is granted. It is cleared
once all 256 words have been written since then in ascending order: a write
to the word whose address equals a load counter advances the counter, and
the bit clears when the counter passes word 255. Writes to other words are
performed but do not advance it. A START while the bit is set is refused.

When requests meet on one resource the outcome is:

+--------------------------------------+-----------------------------------+
| case                                 | outcome                           |
+======================================+===================================+
| START while an estimate runs         | refused, start_refused set        |
+--------------------------------------+-----------------------------------+
| START while BIST runs or is pending  | refused, start_refused set        |
+--------------------------------------+-----------------------------------+
| MBIST_RUN while an estimate runs     | refused: MBIST_STATUS shows done  |
|                                      | and refused, the macros are not   |
|                                      | touched                           |
+--------------------------------------+-----------------------------------+
| START and MBIST_RUN reach the        | BIST is granted and START is      |
| arbiter in the same cycle            | refused                           |
+--------------------------------------+-----------------------------------+
| COUPLING access during an estimate   | refused, access_error set, read   |
| or BIST                              | returns zero                      |
+--------------------------------------+-----------------------------------+
| START after BIST with the coupling   | refused until all 256 words are   |
| memory not reloaded                  | written in ascending order        |
+--------------------------------------+-----------------------------------+
| ``dfe_coef_ready`` low               | the word is held; the estimate    |
|                                      | stays busy until the 72nd word    |
|                                      | is taken, or an abort or          |
|                                      | ``rst_n`` ends it                 |
+--------------------------------------+-----------------------------------+
| abort while an estimate runs, in any | if the 72nd word was taken before |
| phase, from the ``reg_ack`` of its   | the abort's ``reg_ack``, the      |
| START on                             | estimate ends as done and aborted |
|                                      | stays clear. Otherwise it ends    |
|                                      | with aborted set and done clear.  |
+--------------------------------------+-----------------------------------+
| abort while idle, while BIST runs or | nothing changes, nothing is set   |
| is pending, or after the 72nd word   |                                   |
| was taken                            |                                   |
+--------------------------------------+-----------------------------------+
| START, COUPLING access and abort     | the port takes each one after the |
| written one after another, in any    | previous one's ``reg_ack``, so    |
| order                                | they never meet in the core. Each |
|                                      | is judged by the usual rules: a   |
|                                      | START after an abort's            |
|                                      | ``reg_ack`` is accepted if        |
|                                      | nothing else stops it, and an     |
|                                      | abort after an accepted START's   |
|                                      | ``reg_ack`` ends that estimate.   |
+--------------------------------------+-----------------------------------+
| MBIST_RUN updated around an abort of | refused if updated before the     |
| a running estimate                   | abort's ``reg_req`` rises,        |
|                                      | granted if updated after its      |
|                                      | ``reg_ack``, either in between    |
+--------------------------------------+-----------------------------------+
| abort while ``rst_n`` is applied     | answered at once, nothing changes |
+--------------------------------------+-----------------------------------+
| ``rst_n`` applied between an abort's | the estimate ends and             |
| ``reg_req`` and its ``reg_ack``      | ``dfe_coef_valid`` falls. aborted |
|                                      | may be set or clear. done stays   |
|                                      | clear unless the 72nd word was    |
|                                      | taken before the ``reg_ack``, and |
|                                      | then it may be set or clear.      |
+--------------------------------------+-----------------------------------+
| ``reg_rst_n`` applied while an abort | the estimate either ends by the   |
| waits for its ``reg_ack``            | abort or runs on; aborted stays   |
|                                      | clear                             |
+--------------------------------------+-----------------------------------+

Back-to-back estimates (release 1.4)
------------------------------------

A START whose REPEAT field (COMMAND bits 7:4) is N starts a run of N + 1
estimates. Each estimate of the run uses that START's capture count and
LOADING and the coupling matrix as it stands, and takes fresh captures.
REPEAT 0 is a single estimate, exactly as in release 1.1, and REPEAT 15
runs 16 estimates.

Each estimate sends its 72 words with ``first`` and ``last`` and sets done
as a single estimate does. Because done is sticky, software that wants to
count the estimates of a run counts the frames on the link, or clears done
after each one. The next estimate's first capture is armed at the second
rising ``clk`` edge after the edge at which the previous estimate's 72nd word
is taken, and takes beats from the third. The cycle counters restart with
each phase as for a single estimate.

busy stays high from the accepted START until the last estimate's 72nd word
is taken. The core stays busy between one estimate's 72nd word and the
arming of the next (the gap), so a START or COUPLING access there is
refused and an MBIST_RUN there is refused, exactly as during an estimate.
In ``clk`` cycles, with the 72nd word taken at edge E, the core learns of
the word in the cycle after E and arms the next capture at edge E + 2. The
gap, as the core sees requests, is the cycle after E.

An abort during a run ends the estimate that runs and every further one.
The estimate that runs ends as a single estimate does (section "Abort"):
as done if its 72nd word was taken before the abort's ``reg_ack``,
otherwise with aborted set. No estimate is armed after the abort takes
effect in the core. An abort that takes effect in the gap, or that takes
effect before the 72nd word and sees it taken before its ``reg_ack``,
therefore ends the run with done set by the estimate that has just
finished and aborted clear. An abort that takes effect from the cycle after
the gap on ends the next estimate with aborted set, while the done of the
earlier estimate stays set until software clears it. The capture unit may
then have written one beat of that estimate, which is discarded. An abort
after the last estimate's 72nd word changes nothing, as after a single
estimate. A run ended by an abort can therefore leave done and aborted both
set, which software reads as some estimates delivered and the run cut.

``rst_n`` ends a run at any point, in the gap too, as it ends a single
estimate. ``reg_rst_n`` alone lets a run continue, as it lets a single
estimate continue. The registers return to their reset values, and each
estimate whose 72nd word is taken ten ``reg_clk`` cycles or more after
``reg_rst_n`` ends sets done again through the status copy. An estimate
that ends while ``reg_rst_n`` is applied, or within those ten cycles, may
leave done clear.

+--------------------------------------+-----------------------------------+
| case                                 | outcome                           |
+======================================+===================================+
| START, COUPLING access or MBIST_RUN  | refused as during an estimate     |
| in the gap                           |                                   |
+--------------------------------------+-----------------------------------+
| abort that takes effect in the gap   | the run ends, done set by the     |
|                                      | finished estimate, aborted clear, |
|                                      | no further capture armed          |
+--------------------------------------+-----------------------------------+
| abort during a later estimate of the | that estimate ends with aborted   |
| run                                  | set (or as done if its 72nd word  |
|                                      | was taken before the ``reg_ack``) |
|                                      | and no further one starts         |
+--------------------------------------+-----------------------------------+
| ``rst_n`` in the gap or during any   | the run ends, as for a single     |
| estimate of the run                  | estimate                          |
+--------------------------------------+-----------------------------------+
| ``reg_rst_n`` alone during a run     | the run continues, and done is    |
|                                      | set again by each estimate that   |
|                                      | ends ten ``reg_clk`` cycles or    |
|                                      | more after the reset              |
+--------------------------------------+-----------------------------------+

Abort
-----

An abort is a COMMAND write with bit 31 set. It never starts an estimate and
never sets start_refused, whatever bits 2:0 hold. The core answers it only
once it is idle, and the answer still comes within the time given in
section "Register port timing". A START written after the abort's
``reg_ack`` is therefore judged by the usual rules and is accepted when the
coupling memory is loaded and no BIST is requested.

An abort of a running estimate ends it in whatever phase it is: waiting for
or taking a capture, accumulating, solving or offering words. By the abort's
``reg_ack`` the capture unit takes no more beats and ``dfe_coef_valid`` has
fallen, which withdraws a word on offer without a transfer, and no word is
offered after it. The frame stays unfinished, as after ``rst_n``, and the
DFE discards it at the next ``dfe_coef_first``.

The DFE can still take words until the abort takes effect in the core. done
is set exactly when the 72nd word was taken before the abort's ``reg_ack``,
and the abort then changes nothing. Otherwise the estimate ends with aborted
set and done clear. An abort of a single estimate therefore sets exactly
one of the two, and aborted means that the 72nd word was not taken. In a
run, done may also stand from an earlier estimate of the run (section
"Back-to-back estimates").

aborted is set at the same ``reg_clk`` edge as the abort's ``reg_ack``. done
comes through the status copy and can be set up to ten ``reg_clk`` cycles
after that ``reg_ack``, and busy falls in STATUS within the same time.
Software that wants the outcome reads STATUS with a ``reg_req`` that rises at
least ten ``reg_clk`` cycles after the abort's ``reg_ack``, or repeats the
read until done or aborted is set.

An abort written while no estimate runs (the core is idle, BIST runs or is
pending, or the 72nd word was taken) changes nothing and sets nothing. While
``rst_n`` is applied an abort is answered at once and changes nothing.

An abort keeps the coupling memory, coupling_stale and the LOADING register
as they were. The cycle counters hold the counts reached (section "Cycle
counters"), ``reg_irq`` is not changed by the abort, and the singular bits
are those of the latest solve, as far as it went.

Requests that meet on the arbiter
---------------------------------

A BIST request that arrives while a COUPLING access is in flight is decided
once the access has been answered. A COUPLING access that reaches the
arbiter in the same cycle as a BIST request is refused. An MBIST_RUN update
while a BIST run is active is held and starts a second run when the first
one ends, and bist_busy reads low for one ``clk`` cycle between the two
runs. Further MBIST_RUN updates while a request is held join it. START
is refused while such a request is held. An MBIST_RUN update made while
``rst_n`` is applied is held and decided when the reset ends, also when
another instruction is loaded before the reset ends, unless the TAP passes
through Test-Logic-Reset first.

A COUPLING access cut by ``rst_n`` either completes normally or is refused
with access_error set, and a refused write may already have changed the
word. Because ``rst_n`` sets coupling_stale, the matrix must be reloaded
anyway. A COUPLING request raised at least three ``clk`` cycles after
``rst_n`` rises is performed.

While ``rst_n`` is applied the core answers every START, COUPLING access and
abort at once as refused. An answer it had already given is kept. ``rst_n``
never sets done. An estimate whose 72nd word is taken less than ten
``reg_clk`` cycles before ``rst_n`` is applied may leave done clear.

Resets
======

Each reset is asserted and released through a two-stage synchronizer in its
own domain, so every flop it clears is cleared synchronously. In scan test
mode the synchronizers of ``rst_n`` and ``reg_rst_n`` are bypassed. The TAP
takes ``trst_n`` as a direct asynchronous clear.

+---------------+-----------------+------------------------------------------+
| reset         | minimum length  | effect alone                             |
+===============+=================+==========================================+
| ``rst_n``     | 8 ``clk``       | the core returns to idle: an estimate, a |
|               | cycles          | run of estimates or BIST in progress is  |
|               |                 | abandoned and a BIST request held behind |
|               |                 | a run is dropped, the link drops valid   |
|               |                 | at the third ``clk`` edge after          |
|               |                 | ``rst_n`` falls, coupling_stale is set,  |
|               |                 | the capture unit disarms. The register   |
|               |                 | port keeps working. A COUPLING access in |
|               |                 | flight completes or is refused with      |
|               |                 | access_error set. Register values on     |
|               |                 | ``reg_clk`` are kept.                    |
+---------------+-----------------+------------------------------------------+
| ``reg_rst_n`` | 8 ``reg_clk``   | the registers return to their reset      |
|               | cycles          | values, ``reg_ack`` and ``reg_irq`` go   |
|               |                 | low at the third ``reg_clk`` edge after  |
|               |                 | ``reg_rst_n`` falls. A running estimate  |
|               |                 | continues. A START in flight is either   |
|               |                 | taken, with LOADING as it stood before   |
|               |                 | the reset, or dropped. A coupling access |
|               |                 | in flight completes in the core and its  |
|               |                 | answer is dropped. No transfer is        |
|               |                 | acknowledged until the crossing          |
|               |                 | handshake is idle again.                 |
+---------------+-----------------+------------------------------------------+
| ``trst_n``    | 1 ``tck`` cycle | the TAP goes to Test-Logic-Reset with    |
|               | (or 10 ns)      | IDCODE selected; test mode ends. A BIST  |
|               |                 | in progress runs on to its end, and a    |
|               |                 | BIST request held behind a run still     |
|               |                 | starts its run. One made while ``rst_n`` |
|               |                 | is applied is dropped.                   |
|               |                 | Asserted less than four ``clk`` cycles   |
|               |                 | after an MBIST_RUN Update-IR, it can     |
|               |                 | lose that request or give its run an     |
|               |                 | MBIST_MODE with some bits cleared.       |
+---------------+-----------------+------------------------------------------+

The minimum lengths cover the two synchronizer stages, one cycle for the
synchronous clear and margin for the crossing handshakes. When ``rst_n`` and
``reg_rst_n`` are applied together, with any phase between them, the block
comes out idle with coupling_stale set. At power-up every flop is unknown, so
``rst_n`` must stay low until ``reg_rst_n`` has been low for eight
``reg_clk`` cycles. The core then leaves reset after the register side has
cleared its request to the core. ``trst_n`` must be asserted at power-up
too, because test mode and the BIST request are TAP flops, and an unknown
test mode could bypass the reset synchronizers. If ``rst_n`` is released
earlier, the core may take a request from the register side's unknown
state, which at worst ends as a refused START or a COUPLING access of a
matrix that coupling_stale already marks for reloading. The TAP must stay
in Test-Logic-Reset for at least four ``clk`` cycles while ``rst_n`` is
applied at power-up, which clears the core's record of a BIST request made
during the reset. After a reset ends, a transfer on the
register port is accepted from the first cycle after release plus the
two-stage synchronizer latency; a request raised earlier is held until then.

Register values after ``reg_rst_n``: LOADING 0, IRQ_ENABLE 0, sticky bits 0.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. There is no
boundary scan register. ``tdo`` changes on the falling edge of ``tck`` and is
driven low when no shift state is active.

+-------------+------+------------+----------------------------------------+
| instruction | code | data reg.  | function                               |
+=============+======+============+========================================+
| IDCODE      | 0001 | 32 bits    | 0x1D9DE001; selected after reset       |
+-------------+------+------------+----------------------------------------+
| SCAN_MODE   | 0100 | bypass     | test mode on while this instruction is |
|             |      |            | in the IR                              |
+-------------+------+------------+----------------------------------------+
| MBIST_RUN   | 0101 | bypass     | requests one BIST run at every         |
|             |      |            | Update-IR that loads it, also over     |
|             |      |            | MBIST_RUN                              |
+-------------+------+------------+----------------------------------------+
| MBIST_STATUS| 0110 | 128 bits   | done, refused, 14 fail flags, 14 first |
|             |      |            | failing addresses                      |
+-------------+------+------------+----------------------------------------+
| MBIST_MODE  | 0111 | 13 bits    | fault injection for the BIST self-test |
+-------------+------+------------+----------------------------------------+
| BYPASS      | 1111 | 1 bit      | and every code not listed              |
+-------------+------+------------+----------------------------------------+

The IDCODE manufacturer field is left zero for the chip team to fill.

MBIST_STATUS, captured in Capture-DR, bit 0 shifted out first:

+-----------------+----------------------------------------------+
| bits            | content                                      |
+=================+==============================================+
| 0               | done (the last run has finished or was       |
|                 | refused)                                     |
+-----------------+----------------------------------------------+
| 1               | refused                                      |
+-----------------+----------------------------------------------+
| 15:2            | fail flag of macro 0 to 13                   |
+-----------------+----------------------------------------------+
| 16 + 8m .. +7   | first failing address of macro m             |
+-----------------+----------------------------------------------+

Macros 0 to 7 are the capture macros of PA 0 to 7, macro 8 the coupling
memory, 9 to 12 the Gram store and 13 the solver macro. While done is low
the other bits read zero.

MBIST_MODE, loaded in Update-DR: bit 0 enables injection, bits 4:1 select
the macro and bits 12:5 the address. With injection on, every BIST write to that address of that macro
has data bit 0 forced to 1, which behaves as a stuck-at-1 cell. The run must
then report that macro failing with that first failing address.

A run takes MBIST_MODE as it stood at the MBIST_RUN Update-IR that requested
it. A held request that later MBIST_RUN updates joined takes it as it stood
at the latest of them, and an MBIST_MODE update made after that is taken by
the next request. The request falls in Capture-IR and rises in Update-IR,
and the core copies MBIST_MODE two to three ``clk`` cycles after that rise,
well before the 13 ``tck`` cycles that any change of MBIST_MODE takes.

BIST runs March C- (10N) with a solid and then a checkerboard background on
all 14 macros in parallel at the core clock. Two-port macros write through
the write port and read through the read port. A run overwrites every macro,
including the coupling matrix. A run takes 5,125 ``clk`` cycles from its
start to its end: one cycle clears the results, 5,120 cycles carry the March
operations, and four cycles drain the wrappers' compare stage.

The solid background writes the March value to every bit. The checkerboard
writes bit j of word a as the March value XOR (j mod 2) XOR (a mod 2), and a
run leaves every macro holding this checkerboard with value 0. Addresses at
or above a macro's depth are skipped, and the first failing addresses of the
128- and 64-word macros are zero-extended. A core reset and a refused
request both clear the fail flags and first failing addresses, so after a
refusal MBIST_STATUS reads only done and refused. A core reset also clears
done and refused, so MBIST_STATUS reads zero after it. MBIST_MODE captures its
current value in Capture-DR, and Capture-IR loads 0001.

The instruction and data registers are updated on the rising edge of
``tck`` that leaves Update-IR or Update-DR, half a cycle later than the
falling edge that IEEE 1149.1 names. The new instruction therefore takes
effect half a ``tck`` cycle late, which no TAP controller upstream can
observe.

Read-during-write
=================

The single-port macros return the old word when a word is written (read
data are not defined during a write and the block never uses them). The
two-port macros return the old word when the read and write ports address
the same word in one cycle. The block never relies on either case.
