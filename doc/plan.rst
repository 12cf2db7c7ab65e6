=========================================
bandol-dpde: specification and block plan
=========================================

bandol-dpde estimates the predistortion coefficients of one eight-PA subarray
whose amplifiers load each other through antenna coupling. The DFE streams a
capture of every PA's input and coupler-observed output into the block. For
each PA we form the reflected wave from a four-tap 8x8 coupling matrix, build
nine basis terms per sample, accumulate the 9x9 Gram matrix and nine
cross-correlations over one to four captures, and solve the normal equations
by an LDL\ :sup:`H` factorization. The 72 complex coefficients go back to the
DFE.

The block is one flat hardened level, ``dpde``, in ASAP7. It is signed off at
the SS corner (0.63 V, 100 C) at 943 ps with hold also checked at FF, and has
full scan, March BIST of all 14 macros and an IEEE 1149.1 TAP. Ports and
registers are specified in the interface specification.

Operation
=========

An estimate has three phases.

1. **Load.** Software writes the coupling matrix and the diagonal loading and
   writes COMMAND with a capture count of 1 to 4. The core arms the capture
   unit, which writes the next 256 valid DFE beats into the eight capture
   macros. At 491.52 MS/s this takes at least 552 core cycles.
2. **Accumulate.** For PA 0 to 7 in turn, and for its samples 0 to 255, the
   block forms the reflected wave, the basis terms and the 54 products of
   that sample, and adds them into the Gram store. Loading the next capture
   cannot overlap this phase, because the capture macros are single-port.
   Load and accumulate repeat for each capture of the estimate.
3. **Solve and return.** The solver factors each PA's matrix and sends nine
   coefficients per PA over the coefficient link.

The throughput figure ``capture_cycles`` counts one capture's accumulation,
from its first capture-macro read to its last Gram store write.

Sizing
------

The Gram lane count ``GRAM_LANES`` (in ``dpde_pkg``) sets the slot of one
sample, S = ceil(54 / GRAM_LANES) cycles. At the planned two lanes S is 27,
so one capture accumulates in 8 x 256 x 27 = 55,296 cycles plus the pipeline
fill. The goal is 55,500 cycles, which leaves 204 cycles for the fill and
rules out one lane (110,592 cycles). Three lanes (S = 18) meet the goal with
more area.

The first synthesis of the whole block (SS corner, before scan) gave 34,680
standard cells at two lanes and 38,982 at three, against the estimate of
about 50,000. Three lanes come nearest, so ``GRAM_LANES`` is 3: a slot is 18
cycles and one capture accumulates in 2,048 x 18 + 25 = 36,889 cycles. The
cell count per unit is in the run record "Run 01: first synthesis,
lanes".

Number formats
==============

Everything up to the Gram store is exact integer arithmetic with rounding at
fixed points, so the order of additions does not matter. Signed values are
two's complement. ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic
(floor) shift, and ``sat16`` clips to -32768 .. 32767.

Samples
-------

Each PA's sample is the 64-bit word {y_q, y_i, x_q, x_i} with x_i in bits 15:0.
x is the PA input and y the coupler-observed output, each a signed 16-bit
I/Q pair read as Q1.15. Samples before n = 0 read as zero, for every PA,
at the start of each PA's pass.

Coupling matrix
---------------

C[p][q][k] is a signed 16-bit I/Q pair in Q1.15, stored as {q[15:0], i[15:0]}
at coupling word 32p + 4q + k.

Reflected wave
--------------

::

    acc   = sum over q = 0..7, k = 0..3 of C[p][q][k] * y_q[n-k]   (complex, exact)
    b_p[n] = sat16(rnd(acc, 15))                                  (each of I and Q)

Each complex product is ``(Ci*yi - Cq*yq) + j(Ci*yq + Cq*yi)``. The sum fits
a signed 38-bit value, and the lanes accumulate it in 40 bits.

Basis terms
-----------

With m2 and m4 unsigned 16-bit magnitudes in Q1.15::

    m2 = min(65535, rnd(x_i^2 + x_q^2, 15))
    m4 = min(65535, rnd(m2 * m2, 15))
    scale(v, m) = sat16(rnd(v * m, 15))     for each of I and Q

+------+---------------------------+
| term | value                     |
+======+===========================+
| 0    | x[n]                      |
+------+---------------------------+
| 1    | scale(x[n], m2[n])        |
+------+---------------------------+
| 2    | scale(x[n], m4[n])        |
+------+---------------------------+
| 3    | term 0 of sample n-1      |
+------+---------------------------+
| 4    | term 1 of sample n-1      |
+------+---------------------------+
| 5    | term 2 of sample n-1      |
+------+---------------------------+
| 6    | b[n]                      |
+------+---------------------------+
| 7    | b[n-1]                    |
+------+---------------------------+
| 8    | scale(b[n], m2[n])        |
+------+---------------------------+

Terms 3, 4, 5 and 7 are zero at n = 0.
Samples before n = 0 read as zero in every capture, so the terms and the
reflected wave of one capture never use samples of the previous one.

Gram products
-------------

Entry (i, j) of PA p adds ``conj(phi_i) * phi_j`` and a cross-correlation
adds ``conj(phi_i) * y[n]``. With a = phi_i and b = phi_j or y::

    re = rnd(a_i*b_i + a_q*b_q, 11)
    im = rnd(a_i*b_q - a_q*b_i, 11)

A rounded product is at most 2^20 in magnitude, so 4 x 256 of them fit a
signed 32-bit word without overflow. The Gram word is {im[31:0], re[31:0]}.
The first update of each entry in an estimate (sample 0 of the first capture)
writes the product without reading. Every later update adds the product to
the stored word.

Entries are numbered in schedule order (``ENTRY_ROW`` and ``ENTRY_COL`` in
``dpde_pkg``, where column 9 stands for y). The 35 entries that need neither
term 6 nor term 8 come first: the 28 Gram pairs over terms {0,1,2,3,4,5,7} in
row-major order, then the cross-correlations of those seven terms. Then come
the 17 Gram pairs that involve term 6 or 8, in row-major order, and last the
cross-correlations of terms 6 and 8. Entry e of PA p is stored in Gram macro
e mod 4 at word 14p + floor(e/4). In one cycle the lanes take consecutive
entries, so they never share a macro, and an entry recurs after S cycles,
longer than the read-modify-write pipeline.

Solver numbers
--------------

The solver works in a floating-point format of its own. A real value is a
32-bit word {e[7:0], m[23:0]} with value m x 2^e, where m and e are signed.
A value is either zero (m = 0, e = -128) or normalized: m lies in
[2^22, 2^23) or [-2^23, -2^22), so bits 23 and 22 of m differ. A complex
value is a 64-bit word {im, re}.

``norm(M, E)`` turns an integer M of any width and an exponent E into a
solver value. If M is zero the result is zero. Otherwise let w be the width
of the shortest two's-complement form of M (24 for a normalized mantissa)
and s = w - 24. The mantissa is ``M >> s`` (an arithmetic shift, so the
result is truncated towards minus infinity) for s > 0, or ``M << -s``
otherwise, and the exponent is E + s. An exponent below -127 gives zero. An
exponent above 127 gives the largest value of the same sign (m = 2^23 - 1 or
-2^23, e = 127).

The operations are:

- ``fmul(a, b)``: zero if a or b is zero, else ``norm(ma * mb, ea + eb)``.
- ``fadd(a, b)`` and ``fsub(a, b)``: if b is zero the result is a; if a is
  zero it is b (or ``norm(-mb, eb)`` for fsub). Otherwise, with E the larger
  exponent, each mantissa is aligned with two guard bits as
  ``Ma = (ma << 2) >> (E - ea)`` and ``Mb = (mb << 2) >> (E - eb)``
  (arithmetic shifts), and the result is ``norm(Ma + Mb, E - 2)`` or
  ``norm(Ma - Mb, E - 2)``.
- ``frecip(d)`` for d > 0: ``norm(floor(2^46 / md), -46 - ed)``.
- ``int_to_f(v) = norm(v, 0)`` for an integer v.
- ``f_to_q12(a)``: the signed 16-bit coefficient ``sat16(rnd(ma, t))`` with
  t = -(ea + 12) when t > 0, ``sat16(ma << (ea + 12))`` when t <= 0, and 0
  when t > 30. The coefficient is a Q3.12 value.

The alignment in ``fadd`` and ``fsub`` is an arithmetic shift by any
amount, so a negative operand whose exponent is far below the other's
becomes -1 in units of 2^(E-2), not zero. A shifter that limits its shift
count must give the sign fill from 26 places on. ``fsub`` with a zero first
operand negates the mantissa, so -2^23 becomes 2^22 with the exponent raised
by one. The reciprocal's exponent can leave the range and then follows the
rules of ``norm``.

Complex operations are built from these, in this order::

    cmul(a, b)  = ( fsub(fmul(ar, br), fmul(ai, bi)), fadd(fmul(ar, bi), fmul(ai, br)) )
    cmulc(a, b) = conj(a) * b
                = ( fadd(fmul(ar, br), fmul(ai, bi)), fsub(fmul(ar, bi), fmul(ai, br)) )
    cscale(a, s) = ( fmul(ar, s), fmul(ai, s) )
    csub(a, b)  = ( fsub(ar, br), fsub(ai, bi) )

Solver algorithm
----------------

For each PA the solver copies its 54 Gram words into the solver macro,
converting each 32-bit part with ``int_to_f``. The diagonal entries (i, i)
are converted as ``int_to_f(G_re + loading)``, where ``loading`` is the
unsigned 32-bit LOADING register sampled at START, and their imaginary parts
are set to zero. G[i][j] (i <= j) is the stored entry, and r_i the
cross-correlation of term i.

The matrix is factored as ``U^H D U`` with U unit upper triangular, in place
over G. The operations run exactly in this order::

    for j in 0..8:
        v = Re G[j][j]
        for k in 0..j-1:
            t = fadd(fmul(Re U[k][j], Re U[k][j]), fmul(Im U[k][j], Im U[k][j]))
            v = fsub(v, fmul(t, d[k]))
        if v <= 0: the PA is singular; stop and send nine zero words
        d[j] = v
        rd[j] = frecip(v)
        for i in j+1..8:
            w = G[j][i]
            for k in 0..j-1:
                w = csub(w, cscale(cmulc(U[k][j], U[k][i]), d[k]))
            U[j][i] = cscale(w, rd[j])

    for i in 0..8:                        forward, U^H z = r
        z = r[i]
        for k in 0..i-1:
            z = csub(z, cmulc(U[k][i], z[k]))
        z[i] = z

    for i in 0..8:                        diagonal, z = D^-1 z
        z[i] = cscale(z[i], rd[i])

    for i in 8 down to 0:                 back, U c = z
        c = z[i]
        for k in i+1..8:
            c = csub(c, cmul(U[i][k], c[k]))
        c[i] = c

The coefficient word of term i is {f_to_q12(Im c[i]), f_to_q12(Re c[i])}. A
PA is singular when a pivot v is zero or negative, and then all nine of its
words are zero and its bit in STATUS is set.

The diagonal sum G_re + loading is formed exactly (the signed 32-bit entry
plus the unsigned 32-bit register, a 34-bit value) and does not wrap. The
stored imaginary part of a diagonal entry is ignored. The pivot test uses
the mantissa, so a pivot is singular when m <= 0, and a singular PA runs no
further operation. Because the mantissa truncates towards minus infinity, an
ill-conditioned matrix can give a negative pivot, so LOADING should not be
zero in operation. In the workload case a LOADING of 16 Gram units changes
no coefficient by more than its rounding.

Because the Gram products and the right-hand side carry the same scale, the
coefficients do not depend on the product rounding shift. The diagonal
loading is in Gram units (one unit is 2^11 times the square of a Q1.15 LSB).

Reference model
===============

``model/dpde_model.py`` is a bit-exact model of these formats, and
``model/make_cases.py`` writes the test vectors in ``tests/cases`` from it
with fixed seeds. The workload case has eight PAs at -12 dBFS RMS with peaks
clipped at 0.9 of full scale. Each PA is a memory polynomial with mild
compression plus a reflected-wave term, coupled through a
neighbour-weighted matrix. Over four captures the recovered coefficient
vectors are within 0.5% to 1.5% of the generating ones, and within 2.2e-4 to
4.1e-4 of a double-precision solve of the same Gram matrix (one Q3.12 LSB is
2.4e-4). With one capture the error against the generating model is 1.5% to
14%. At -15 dBFS the x|x|^4 terms carry only a few LSB and the recovery
degrades to between 3.5% and 113%, so captures should be taken near
-12 dBFS RMS. These figures are printed by ``model/make_cases.py``.

RTL freeze
==========

The RTL in ``rtl/`` and ``macros/`` is frozen at commit dc83319, the last
commit that changed it. Synthesis of the frozen RTL at SS gives 38,941
standard cells (5,184 um2) and 7,327 um2 of macros by their LEF outlines,
which fix the outline derived in the section Floorplan. A later RTL change needs a reason from a report, a
review or a failing test.

Units
=====

+----------------------+----------------------------------------------------+
| unit (module)        | work                                               |
+======================+====================================================+
| ``dpde_datapath``    | capture registers and sort, read fan-in,           |
|                      | coefficient cache, two reflection lanes, basis,    |
|                      | Gram lanes and the Gram store's port muxes         |
+----------------------+----------------------------------------------------+
| ``dpde_solver``      | LDL\ :sup:`H` solver and its macro's ports         |
+----------------------+----------------------------------------------------+
| ``dpde_coef_link``   | two-entry output buffer at the ``dfe_coef_*`` pins |
+----------------------+----------------------------------------------------+
| ``dpde_control``     | estimate sequencer, arbiter, coupling access,      |
|                      | phase counters, ``clk`` side of the crossings      |
+----------------------+----------------------------------------------------+
| ``dpde_regs``        | register block on ``reg_clk``                      |
+----------------------+----------------------------------------------------+
| ``dpde_mbist``       | March C- controller                                |
+----------------------+----------------------------------------------------+
| ``dpde_tap``         | IEEE 1149.1 TAP on ``tck``                         |
+----------------------+----------------------------------------------------+
| ``dpde_mem_1rw``,    | macro wrappers with the BIST mux, comparator,      |
| ``dpde_mem_1r1w``    | fail flag and first failing address                |
+----------------------+----------------------------------------------------+
| ``dpde_icg``,        | clock gate, synchronizer and reset synchronizer    |
| ``dpde_sync``,       | wrappers                                           |
| ``dpde_reset_sync``  |                                                    |
+----------------------+----------------------------------------------------+

Schedule
========

Processing is PA-major: all 256 samples of PA p, then PA p+1. Within a
sample slot the reflection lanes work on sample n+1 while the Gram lanes
accumulate sample n. Lane 0 reads PAs 0 to 3 and lane 1 PAs 4 to 7, so the
two lanes never read one capture macro in the same cycle. Each lane makes 16
reads per sample (four PAs, four taps), so reflection takes 16 of the 27
cycles. The coefficient cache holds the 32 coupling words of the current PA
and is refilled word by word during the last sample of a PA, after each
word's last use, so the refill costs no slot.

A Gram entry recurs every S cycles. The read-modify-write pipeline is
shorter than 18 cycles, so an entry is always written back before it is read
again, even at three lanes.

Abort (release 1.1)
===================

Release 1.1 adds an abort command, so that software can end an estimate that
the DFE has stopped taking words from without ``rst_n``, which would also
mark the coupling memory stale. The interface specification gives what is
seen outside (section "Abort"). Release 1.1 is made as an ECO of the
released layout, so the change keeps to a few registers in each unit and
adds no path through the datapath.

The register block sends an abort to the core over the existing host
handshake, as a fourth request kind next to START and the two COUPLING
kinds. Its answer sets the sticky aborted bit when it comes back not
refused. The core answers refused when the abort changed nothing. The
register port takes a new transfer only after the core handshake of the
previous one has closed, so an abort never meets a START or a COUPLING
access in the core.

In the control unit an abort is taken in the first cycle the request is
seen (cycle c) if an estimate runs and the link did not report the 72nd
word in that cycle. The link reports it with ``frame_taken`` one cycle after
the word's transfer, and this decides the race with the 72nd word. A
one-cycle pulse ``abort`` leaves the control unit at the next edge and
reaches every unit in cycle c+1, and the units stop at the edge that ends
c+1. The DFE can still take a word at the edges that end c and c+1, which
the link reports in c+1 or c+2, so the control unit waits until cycle c+2
and then decides. If the link has reported the 72nd word by then, the
estimate ends as done and the abort is answered as refused. Otherwise the
sequencer returns to idle and the abort is answered as not refused. From c
to c+2 the sequencer takes no phase step, so no arm, accumulate or solve
start is issued. The host handshake waits in a fourth state until c+2,
which is why the answer comes only when the core is idle.

For example, if the 72nd word is on offer with ready high in cycle c+1, the
DFE takes it at the edge that ends c+1, the link is emptied at the same
edge, ``frame_taken`` is high in c+2 and the estimate ends as done. One
cycle later the word would no longer be on offer, and the estimate would
end aborted.

Each unit ends its work on the pulse:

+------------------+--------------------------------------------------------+
| unit             | on abort                                               |
+==================+========================================================+
| capture          | disarms at the edge that ends c+1. A beat on the pins  |
|                  | in c+1 is still written in c+2, so the aborted capture |
|                  | takes writes up to two cycles after c. The write is    |
|                  | enabled only while the unit is armed, and the next arm |
|                  | restarts the address at zero.                          |
+------------------+--------------------------------------------------------+
| accumulation     | the slot counter stops. busy stays high for 127 more   |
| schedule         | cycles, so that samples in flight finish their Gram    |
|                  | writes before the unit clock gates close               |
+------------------+--------------------------------------------------------+
| solver           | the sequencer returns to idle and its clock gate       |
|                  | closes. The word on offer is withdrawn, and the copy   |
|                  | pipeline, the loads in flight and the macro requests   |
|                  | are cleared.                                           |
+------------------+--------------------------------------------------------+
| coefficient link | both entries are emptied, so ``dfe_coef_valid`` falls. |
|                  | The clear wins over a word that the solver hands over  |
|                  | in the same cycle, and that word is dropped.           |
+------------------+--------------------------------------------------------+
| coefficient      | a refill already started runs on to its 32nd word. A   |
| cache            | COUPLING access in that time takes the macro port      |
|                  | first, and the refill skips that cycle's word.         |
+------------------+--------------------------------------------------------+
| cycle counters   | a counter stops once the estimate is idle.             |
|                  | SOLVE_CYCLES also stops on ``frame_taken`` as before,  |
|                  | so an abort that loses the race keeps its normal count |
+------------------+--------------------------------------------------------+

Nothing that an aborted estimate leaves behind reaches the next one, because
every START restarts the counters that the abort leaves where they stood.
START clears the control unit's capture count and arms the capture unit,
which restarts the write address. The accumulation start restarts the
sample counter, whose top bits are the PA, and the Gram slot counters, and
the pass begins with the preload slot that refills the coefficient cache
with PA 0's words. The solver's start restarts its PA counter and the copy
counters and clears the scoreboard, and each PA's send phase restarts the
term counter. The next capture writes all 256 sample words before the
accumulation reads one, and Gram words that the drained samples write are
overwritten by the first capture of the next estimate, which writes without
reading.

An abort during a factorization can leave operations inside the solver's
float units. They stop with its clock gate and go on when the next START
opens it. They write only working registers, and the solver macro is
written only by store operations and the copy pipeline, which the abort
clears. The deepest float unit is the reciprocal, 26 cycles from issue to
write-back (the multiplier takes three and the adder four). The copy phase
at the start of every estimate issues no operation for at least 59 cycles
(54 Gram reads and its five pipeline stages), so a leftover result lands
before the program issues its first operation.

The drain length of 127 cycles comes from the pipeline behind the schedule.
No slot starts after the pulse, so the last slot strobe comes in the
pulse's cycle at the latest. Its sample's terms load 21 cycles after the
strobe (``TERM_AT``), its Gram slot takes 18 cycles at three lanes, and the
Gram lane's read-modify-write adds four stages before the macro write, so
the last Gram write comes 43 cycles after that strobe. A looser bound, which
also counts a whole 18-cycle slot before the strobe and gives the
read-modify-write the 18 cycles that section Schedule allows it, is
18 + 21 + 18 + 18 = 75 cycles. The drain counter has seven bits and starts
at 127, its largest value, which covers both. The next START reaches the
accumulation no sooner than 256 beats after it is accepted, long after the
drain has ended.

The core is idle from cycle c+3, so an MBIST_RUN can be granted while the
Gram lanes still drain. This is safe because every macro wrapper
(``dpde_mem_1r1w`` for the Gram store) drives its macro from the BIST
broadcast while BIST is active and ignores the functional ports. A lane
write in the few cycles between the grant and that switch is overwritten by
the first March element, which writes every word.

The change adds ten flops: ``abort`` and ``abort_late`` in the control
unit, aborted in the register block and the seven-bit drain counter. The
other new states fit the existing state registers. Each new flop is a scan
flop, and the ECO puts it into the chain of the nearest flop on its clock,
one new flop per chain. The chains grow from 460 or 461 flops to at most
462 and stay within 1% of each other.

Clocking and modes
==================

+----------+---------+---------+--------+-----------+-----------+---------+
| mode     | clk     | reg_clk | tck    | scan_en   | test mode | BIST    |
+==========+=========+=========+========+===========+===========+=========+
| func     | 943 ps  | 4 ns    | 20 ns  | 0         | 0         | idle    |
+----------+---------+---------+--------+-----------+-----------+---------+
| shift    | 10 ns   | 10 ns,  | 20 ns  | 1         | 1         | idle    |
|          |         | in phase|        |           |           |         |
+----------+---------+---------+--------+-----------+-----------+---------+
| capture  | 943 ps  | 4 ns    | 20 ns  | 0         | 1         | idle    |
+----------+---------+---------+--------+-----------+-----------+---------+
| mbist    | 943 ps  | 4 ns    | 20 ns  | 0         | 0         | running |
+----------+---------+---------+--------+-----------+-----------+---------+

Test mode is the output of an unscanned TAP flop, set while SCAN_MODE is in
the instruction register. It is static during a scan session and bypasses the
reset synchronizers. The tester changes it only while the ``clk`` and
``reg_clk`` scan clocks are stopped, so it needs no synchronizer.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Derates
are 5% on cells and nets, early and late, and 10% on the macros, whose
Liberty is typical only. Port budgets count from the mean clock arrival at
the registers: DFE ports 380 ps of the 943 ps period, the register port
2.0 ns, scan 5 ns in shift and the TAP 10 ns. ``tdo`` is launched on the
falling edge of ``tck`` and its budget is set against the falling edge,
because the chip's TAP network samples it on its own falling edge.

Clock gates (``dpde_icg``, with the scan enable on the test pin) cover the
capture registers, coefficient cache, reflection lanes, basis, Gram lanes,
solver and BIST. The clock trees, the macros' early clock and the skew
target are in the section Clock tree. Hold buffers must stay under 10% of
the cell area. LVT is the base threshold, and SLVT is limited to 32% of the
cells.

Resets
======

``rst_n`` and ``reg_rst_n`` pass a two-stage synchronizer in their own
domain on both edges, and every flop they clear has a synchronous reset,
because ASAP7 scan flops have no asynchronous reset. The coefficient link's
valid therefore drops from a register two cycles after ``rst_n`` falls, and
the DFE sees no partial transfer. The TAP's flops are not scanned and take
``trst_n`` as a direct asynchronous clear, with recovery and removal timed
against ``tck``, so no TCK edge is lost after release. The effect of each
reset alone and the minimum lengths are in the interface specification.

Test
====

Scan covers every flop outside the TAP in 16 chains whose lengths differ by
at most 1%. Flops are swapped to SDFH scan flops after the floorplan and
stitched by placement after the first global placement. Each chain owns a
vertical stripe of the die, runs south from its ``scan_in`` pin on the north
edge and back, and never runs along the DFE edge. A chain visits its ``clk``
flops first and its ``reg_clk`` flops last, with a lockup latch at the one
crossing, and neither part ends on a synchronizer's first stage. In shift
every macro's chip and write enables are held low. The scan chain
definition and the TAP instruction list are handed off as files built from
the final layout; the TAP list has one committed source,
``doc/tap_instructions.toml`` (integration notes, section Hand-off views).

MBIST runs March C- with a solid and a checkerboard background on all 14
macros in parallel at the core clock, 20 operations per word over 256
addresses, 5,120 cycles plus setup, well inside the 50,000-cycle budget.
Each wrapper compares its own read data, so pass and fail are a comparison
per macro. No signature register is used, since a compacted response can alias: the
abstract of "Aliasing properties of circular MISRs" (Edirisooriya and
Robinson) shows that the aliasing probability can be much larger than its
asymptotic value.

BIST requests
-------------

The BIST request from the TAP follows the TAP instruction list and the
arbiter and reset rules of the interface specification in every release
(design review, findings R1 to R3, gives the faults that this mends).

The TAP's request ``bist_run`` rises at every Update-IR that loads
MBIST_RUN and falls in Capture-IR, so MBIST_RUN loaded over MBIST_RUN is
a new request. It stays high for at least three ``tck`` cycles and low
for at least six, about 64 and 127 ``clk`` cycles, far more than the
two-stage synchronizer needs.

The control unit finds the rise with ``bist_run_last``, which has no
reset, so a rise while ``rst_n`` is applied is seen too. Such a rise is
kept in ``bist_reset_req`` and decided in the first cycle after the
reset, while a request held from before the reset is dropped with
``bist_pending``. ``bist_reset_req`` is cleared while the TAP is in
Test-Logic-Reset (``u_tap.tap_active``, synchronized into ``clk``). At
power-up the synchronizer and edge flops are unknown and can show a rise
in their first two cycles, and without that clear the rise would be kept
through ``rst_n`` and start a run after it.

The control unit copies MBIST_MODE into ``bist_mode_run`` (13 ``clk``
flops, no reset) in the cycle that the synchronized request rises, and
every run reads the copy. MBIST_MODE changes only in an Update-DR with
MBIST_MODE in the instruction register. After an MBIST_RUN Update-IR that
takes at least 13 ``tck`` cycles (an IR scan, Select-DR, Capture-DR,
Exit1-DR, Update-DR), about 270 ``clk`` cycles, while the copy is made two
to three ``clk`` cycles after it. This is the rule in the crossing entry of
``u_tap.bist_mode``. A run therefore takes MBIST_MODE as it stood at its
MBIST_RUN update, and a held request that later updates join takes the
value of the latest one.

This takes 16 ``clk`` flops in the control unit (the 13 of the copy,
``bist_reset_req`` and the synchronizer of ``tap_active``), one ``tck``
flop in the TAP and a select in front of each copy flop. Synthesis names
the new registers ``u_control.bist_mode_run`` and
``u_control.bist_reset_req``.

Memories
========

+-----------------------+-------+------------------+----------------------+---------+
| macro                 | count | size (um)        | use                  | ports   |
+=======================+=======+==================+======================+=========+
| fakeram_256x64        | 8     | 16.72 x 42.00    | capture, one per PA  | 1RW     |
+-----------------------+-------+------------------+----------------------+---------+
| fakeram7_256x32       | 1     | 8.36 x 42.00     | coupling matrix      | 1RW     |
+-----------------------+-------+------------------+----------------------+---------+
| fakeregfile_128x64    | 4     | 8.36 x 33.60     | Gram store           | 1R 1W   |
+-----------------------+-------+------------------+----------------------+---------+
| fakeregfile_64x64     | 1     | 8.36 x 28.00     | solver work area     | 1R 1W   |
+-----------------------+-------+------------------+----------------------+---------+

The macro area is 7,327 um2. Pins are on the left edge on M4, and M1 to M4
are blocked over the macros. The kit's Liberty for these macros is typical
only (clock to output 218 ps, setup and hold 50 ps), so the constraints
derate them by 10%, and every figure that rests on these models is an
estimate. The project has its own behavioural model of each macro.

Floorplan
=========

The floorplan follows the data from south to north. The DFE abuts the long
south edge, so its pins, the input registers and the eight capture macros
lie along that edge. The reflection lanes read every capture macro and the
coupling macro, so they sit in the middle band just above the capture row.
The Gram store and the solver only take the lanes' products and send 72
words back, so they take the north band, with the solver at its east end,
because the ``dfe_coef_*`` pins are at the east end of the DFE edge. The
solver macro draws the most current of any macro (about 11 mA in the IR
analysis), so it stands at the north edge centred at x 187.5 um, 13.5 um
from the bump site at (175, 125) um, and not in the corner (section Power
grid gives the bump map). The register port, clock, scan and TAP pins
are on the north edge, away from the DFE.

Outline
-------

The core holds the synthesized cells and the macros at 46% utilization.
Every flop outside the TAP counts as its scan twin, because the swap comes
after the outline is fixed. For the frozen RTL the floorplan stage reads
5,721.2 um2 of cells with scan flops and 7,326.7 um2 of macros (their LEF
outlines), so the core needs 13,047.9 / 0.46 = 28,365 um2.

The die is a 1.6:1 rectangle with its long edge south, and the core sits
1.08 um (four rows) inside it. For a die height H, (1.6 H - 2.16)(H - 2.16)
= 28,365 um2 gives H = 134.90 um. The core height is rounded to whole rows
of 0.27 um, which gives 492 rows, a core height of 132.84 um and a die
height of 135.00 um. The die width is then 1.6 x 135.00 = 216.00 um, and
the core width of 213.84 um is exactly 3,960 sites of 0.054 um. The core
has 28,406.5 um2, so the starting utilization comes out at 45.9%.

The outline is frozen at these numbers: die 216.00 x 135.00 um, core
213.84 x 132.84 um. Sign-off holds the die area between 28,870 and
29,160 um2 as a goal, so a netlist that moved the outline would fail there.

Bands
-----

The core is cut into bands from south to north. Positions are in um from
the die's lower edge.

+--------------+-----------------+--------------------------------------------+
| band         | y (um)          | contents                                   |
+==============+=================+============================================+
| input band   | 1.08 to 7.27    | 23 rows (6.21 um) for the DFE input        |
|              |                 | registers under their pins                 |
+--------------+-----------------+--------------------------------------------+
| capture row  | 7.27 to 49.27   | the eight capture macros, 42.00 um high    |
+--------------+-----------------+--------------------------------------------+
| middle band  | 49.27 to 100.32 | read-data registers above the capture row, |
|              |                 | the coupling macro, coefficient cache,     |
|              |                 | reflection lanes, basis and Gram lanes     |
+--------------+-----------------+--------------------------------------------+
| north band   | 100.32 to       | Gram store and solver macro flush with the |
|              | 133.92          | core's north edge, solver, register block  |
|              |                 | and control                                |
+--------------+-----------------+--------------------------------------------+

The input band is kept short so that each input register sits a few
microns from its pin and from the capture macros. In run 04 it holds 493
of the capture unit's input flops, the input port buffers and about 2,200
hold buffers.
The 512 data bits arrive interleaved across the eight PAs, and the sort
into per-PA words runs on M6 above the capture row, where the macros
block only M1 to M4. Up to 256 sorted wires cross the cut between PA3 and
PA4.

There are no fences. The placer pulls each unit towards the macros and
pins it talks to. In the placed design of run 04 the units landed as
below (the middle 80% of each unit's cells).

+----------------------+-----------------------------------------------------+
| unit                 | placed at (um)                                      |
+======================+=====================================================+
| read fan-in          | rows just above the capture row, y 52 to 58         |
+----------------------+-----------------------------------------------------+
| reflection lanes     | around the coupling macro, x 28 to 64, y 59 to 112  |
+----------------------+-----------------------------------------------------+
| coefficient cache    | west of the coupling macro, x 17 to 32              |
+----------------------+-----------------------------------------------------+
| basis                | middle band, x 67 to 168, y 56 to 85                |
+----------------------+-----------------------------------------------------+
| Gram lanes           | under the Gram store, x 102 to 156, y 63 to 97      |
+----------------------+-----------------------------------------------------+
| solver               | around its macro, x 156 to 199, y 86 to 125         |
+----------------------+-----------------------------------------------------+
| coefficient link     | near the east edge, x 200 to 209, y 63 to 69        |
+----------------------+-----------------------------------------------------+
| control, registers   | north-west, under the register port pins            |
+----------------------+-----------------------------------------------------+

Note that the coefficient cache landed behind the coupling macro, whose
pins face east, so its 32 read wires pass round the macro.

Macros
------

Every macro has its pins on one long edge on M4 (the left edge in R0), so
each is turned to face that edge towards the logic it serves. Only R0, MX,
MY and R180 are used. After placing a macro the floorplan moves it down by
less than one M4 pitch so that its pins meet the M4 tracks.

+-------------------+--------+-------------------+---------------------------------+
| macro             | orient | lower left (um)   | pins face                       |
+===================+========+===================+=================================+
| capture PA0       | R180   | 1.080, 7.272      | east, into pair 0's channel     |
+-------------------+--------+-------------------+---------------------------------+
| capture PA1       | MX     | 34.830, 7.272     | west, into pair 0's channel     |
+-------------------+--------+-------------------+---------------------------------+
| capture PA2       | R180   | 55.566, 7.272     | east                            |
+-------------------+--------+-------------------+---------------------------------+
| capture PA3       | MX     | 89.262, 7.272     | west                            |
+-------------------+--------+-------------------+---------------------------------+
| capture PA4       | R180   | 109.998, 7.272    | east                            |
+-------------------+--------+-------------------+---------------------------------+
| capture PA5       | MX     | 143.748, 7.272    | west                            |
+-------------------+--------+-------------------+---------------------------------+
| capture PA6       | R180   | 164.484, 7.272    | east                            |
+-------------------+--------+-------------------+---------------------------------+
| capture PA7       | MX     | 198.180, 7.272    | west                            |
+-------------------+--------+-------------------+---------------------------------+
| coupling          | MY     | 40.392, 55.248    | east, to the reflection lanes   |
+-------------------+--------+-------------------+---------------------------------+
| Gram 0            | MY     | 64.746, 100.320   | east, into the first channel    |
+-------------------+--------+-------------------+---------------------------------+
| Gram 1            | R0     | 89.100, 100.320   | west, into the first channel    |
+-------------------+--------+-------------------+---------------------------------+
| Gram 2            | MY     | 101.466, 100.320  | east, into the second channel   |
+-------------------+--------+-------------------+---------------------------------+
| Gram 3            | R0     | 125.820, 100.320  | west, into the second channel   |
+-------------------+--------+-------------------+---------------------------------+
| solver            | R0     | 183.330, 105.888  | west, to the solver             |
+-------------------+--------+-------------------+---------------------------------+

The capture macros stand in four facing pairs, so two macros share one pin
channel. In R0 the read data pins are at the bottom of the pin edge, so
R180 and MX also turn each macro upside down. The write pins then face
south towards the input band and ``rd_out`` faces north towards the read
fan-in and the lanes. The Gram store forms two facing pairs with ``rdata``
at the bottom, towards the Gram lanes. The bank is 4 x 8.36 + 2 x 16 + 4 =
69.44 um wide and centred at 46% of the core width, a little west of the
middle, which leaves the east end of the band to the solver.

The coupling macro's pin edge is placed at 30% of the core width, west of
the centre where the lanes start. At the frozen height, though, the macro
reaches up beside the Gram store. Its top with the halo is at 99.27 um,
above the Gram store's lower halo at 98.32 um. The floorplan then moves it
west until its pins face a full 16 um channel in front of Gram 0, so its
pin edge is at 48.75 um rather than 65.23 um.

Channels and halos
------------------

Every macro has a 2 um halo without rows. Tapcell drops row pieces under
14 um, because they would have no tap, so a gap between macros needs 18 um
(14 um plus both halos) before it holds any row.

+----------------------------------+----------+------------------------------------+
| gap                              | width    | from                               |
+==================================+==========+====================================+
| capture pin channel (four)       | 17.02 um | (213.84 - 8 x 16.72 - 3 x 4) / 4   |
+----------------------------------+----------+------------------------------------+
| between capture pairs (three)    | 4 um     | setting, the backs have no pins    |
+----------------------------------+----------+------------------------------------+
| Gram pin channel (two)           | 16 um    | setting                            |
+----------------------------------+----------+------------------------------------+
| between the Gram pairs           | 4 um     | setting                            |
+----------------------------------+----------+------------------------------------+
| coupling pins to Gram 0          | 16 um    | as a Gram channel                  |
+----------------------------------+----------+------------------------------------+
| capture row to coupling macro    | 6 um     | 2 um halo and a 4 um gap           |
+----------------------------------+----------+------------------------------------+

The capture row fills the core width, so its pin channels share what the
macros and the gaps between pairs leave over. The floorplan stops if that
drops below 10 um. All pin channels of the frozen floorplan are under
18 um, so they carry only wires. The read-data registers sit at the mouth
of each capture channel, in the rows above the capture row. Each channel
also gets a soft placement blockage that leaves 6 um at either end, which
keeps its middle free for wires if a channel ever grows wide enough for
rows.

Pins
----

Pins are M5 shapes, 0.024 x 0.4 um, on slots of 0.384 um (eight M5
tracks), with 2 um kept clear at each corner. The DFE needs 549 pins, and
549 x 0.384 = 210.8 um fits the 212 um that the south edge leaves, so both
edges have 552 slots starting at x = 2.220 um. If the DFE pins did not fit,
the floorplan would lower the pitch by whole tracks down to 0.24 um.

+-------+------------------------------------------+--------------------+------------------+
| edge  | pins, in order                           | slots              | x (um)           |
+=======+==========================================+====================+==================+
| south | ``dfe_cap_valid``, ``dfe_cap_data[0]``   | 1 to 549, every    | 2.604 to 213.036 |
|       | to ``[511]``, ``dfe_coef_ready``,        | slot, west to east |                  |
|       | ``dfe_coef_valid``, ``dfe_coef_first``,  |                    |                  |
|       | ``dfe_coef_last``, ``dfe_coef_data[0]``  |                    |                  |
|       | to ``[31]``                              |                    |                  |
+-------+------------------------------------------+--------------------+------------------+
| north | ``reg_clk``, ``reg_rst_n``, ``reg_req``, | even slots 0 to    | 2.220 to 62.892  |
|       | ``reg_write``, ``reg_addr[0]`` to        | 158, west to east  |                  |
|       | ``[9]``, ``reg_wdata[0]`` to ``[31]``,   |                    |                  |
|       | ``reg_ack``, ``reg_rdata[0]`` to         |                    |                  |
|       | ``[31]``, ``reg_irq``                    |                    |                  |
+-------+------------------------------------------+--------------------+------------------+
| north | ``clk``, ``rst_n``, ``scan_en``          | 274, 276, 278      | 107.436 to       |
|       |                                          |                    | 108.972          |
+-------+------------------------------------------+--------------------+------------------+
| north | ``tdo``, ``tdi``, ``tms``, ``trst_n``,   | 550 down to 542,   | 213.420 to       |
|       | ``tck``                                  | east to west       | 210.348          |
+-------+------------------------------------------+--------------------+------------------+
| north | ``scan_in[N]``, ``scan_out[N]``          | odd slots          | chain N's stripe |
+-------+------------------------------------------+--------------------+------------------+

The order is the DFE's own. The eight PAs' copies of one bit sit side by
side (``dfe_cap_data[8k+p]`` is bit k of PA p), so each PA's word is spread
over the whole edge at 3.072 um per bit, and the sort above the capture
row gathers it. The north-edge groups take every other slot, which leaves
the odd slots to the scan pins. These start evenly spread and
move at stitching to a quarter and three quarters of their chain's stripe,
so each chain's ends lie above its own flops. In run 04 they span x = 16.6
to 205.8 um.

Signals route on M2 to M7 and the clock trees on M4 to M7. M8 and M9 carry
only the supply.

Power grid
==========

The block draws about 158 mA from each rail at the workload's 110.3 mW
(sign-off's power estimate of release 1.0 in run 31), and most of it where
the macros are:
the sign-off analysis puts each macro at its Liberty power plus the
specification's assumed 3 mW (capture) or 2 mW (the others), 6.0 mW for a
capture macro, 7.9 mW for a Gram macro and 7.8 mW for the solver macro.

The chip's bumps stand on one array at a 50 um pitch, shared by both
rails, with its first site 25 um in from the die's lower left corner in x
and y. Twelve sites fall on the block, at x = 25, 75, 125 and 175 um and
y = 25, 75 and 125 um. Any site can take either rail, because the M9 mesh
alternates VDD and VSS straps every 3 um and a 16 um pad covers two or
three straps of each net. We give the sites to the rails like the squares
of a chessboard, VDD where the site's column and row, counted from the
lower left site, add up to an even number:

+------+------------------------------------------------+-------+--------------+
| rail | bump centres (um)                              | bumps | feed points  |
+======+================================================+=======+==============+
| VDD  | (25, 25), (125, 25), (75, 75), (175, 75),      | 6     | 85           |
|      | (25, 125), (125, 125)                          |       |              |
+------+------------------------------------------------+-------+--------------+
| VSS  | (75, 25), (175, 25), (25, 75), (125, 75),      | 6     | 75           |
|      | (75, 125), (175, 125)                          |       |              |
+------+------------------------------------------------+-------+--------------+

The four nearest sites of every bump then belong to the other rail, and
each rail's bumps spread evenly over the block, 70.7 um apart along the
diagonals. Alternating columns would leave 100 um between a rail's
columns, and alternating rows would split the sites 8 to 4. Of the two
chessboard phases, this one gives VSS the site at (175, 125) um, 13.5 um
from the solver macro, which draws the most current of any macro. With the
other phase, the full-grid analysis of ``make ir-steps`` on an earlier
layout of release 1.3 put the solver's VSS drop at 2.43%, over the limit,
against 2.25% for the worse rail with this phase.

Each bump's 16 um pad touches every M9 strap of its net that it covers,
and the IR analysis feeds each such strap at five points 3 um apart inside
the pad (the feed points above, in ``signoff/dpde_bumps.toml``, made by
``make bumps``).

The limit is 3% per rail at 1.25 times the workload's power, which is 2.4%
(16.8 mV) at the workload's power. We aimed at 2.0% (14 mV) so that a
change of the power estimate does not reopen the check. With one array
the grid no longer meets that aim. In release run 31 the four levels at
943 ps come to 2.23% and 2.24% (15.6 and 15.7 mV on VDD and VSS), 1.1 mV
inside the limit, and the speed grade, whose macros take M5 straps at half
the pitch (section Speed grade, Power and IR drop), to 2.17% and 2.02%.

Structure
---------

+---------+-------------------------------+---------------------------------+
| layer   | straps                        | connection down                 |
+=========+===============================+=================================+
| M9      | vertical, 2.0 um wide, VDD    | to M8 at every crossing, 17 x   |
|         | and VSS alternating every     | 18 cuts at a 0.114 um pitch     |
|         | 3 um (each net every 6 um)    |                                 |
+---------+-------------------------------+---------------------------------+
| M8      | horizontal, as M9             | to M5 at every crossing with an |
|         |                               | M5 strap of its net: a stack of |
|         |                               | six V5, V6 and V7 cuts at       |
|         |                               | 0.08 um under the M8 strap      |
+---------+-------------------------------+---------------------------------+
| M6      | horizontal, 0.288 um, each    | to M5 at every crossing         |
|         | net every 6 um, in the 1 um   |                                 |
|         | gaps between M8 straps        |                                 |
+---------+-------------------------------+---------------------------------+
| M5      | vertical, 0.12 um, each net   | to the M2 rails at every        |
|         | every 5.4 um; over the macros | crossing; over the macros to    |
|         | each net every 2.16 um        | their M4 supply pins            |
+---------+-------------------------------+---------------------------------+
| M1, M2  | rails along the rows, 18 nm   | to each other                   |
+---------+-------------------------------+---------------------------------+

M8 and M9 carry only the supply, so their straps are as wide as the rules
allow (2 um, with 1 um between wide straps). The M6 landing of an M5 to M8
stack is as tall as the cut array, and rule M6.W.2 allows 640 nm, so each
stack has six rows of cuts (a 0.454 um landing) and sits under its M8
strap, where no M6 strap runs.

The sign-off's resistances are the kit's: 0.463 ohm a square on M5, 0.38
on M6, 0.401 on M7 and, since the kit gives M8 and M9 none, M7's 0.401 on
M8 and M9 too. Cuts are 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm
(V8). With 0.401 ohm a square, one net's mesh has an effective sheet
resistance of 1.2 ohm a square in each direction, so the mesh is a real
step of the drop. At the extraction rules' 8.4 mohm a square it would be
negligible, but the IR item does not use those.

Budget
------

``make ir-steps`` makes each step ideal in turn, from the bumps down, and
gives the drop that goes away: at the rail's worst pin, and as the mean over
all pins. The grid of run 04 had no M6 over the input band and the capture
row (the sort strip), so no stack could land there and the strip, a third
of the core's height, was fed sideways along the 0.12 um M5 straps. Its
mesh was 1.6 um straps every 12.5 um for each net.

+----------------------------------+-------------------------+-------------------------+
| step                             | run 04 grid, VDD / VSS  | this grid, one array,   |
|                                  | at the worst pin (mV)   | VDD / VSS at the worst  |
|                                  |                         | pin (mV)                |
+==================================+=========================+=========================+
| bump and M9/M8 mesh              | 60.6 / 41.3             | 8.6 / 9.8               |
+----------------------------------+-------------------------+-------------------------+
| M8 to M5 stacks                  | 1.9 / 2.1               | 1.7 / 2.2               |
+----------------------------------+-------------------------+-------------------------+
| M5/M6 straps                     | 103.3 / 50.5            | 2.4 / 2.9               |
+----------------------------------+-------------------------+-------------------------+
| M5 to M2 stacks and macro pins   | 0.7 / 0.5               | 3.1 / 0.9               |
+----------------------------------+-------------------------+-------------------------+
| M1/M2 rails                      | 0.0 / 0.5               | 0.0 / 0.0               |
+----------------------------------+-------------------------+-------------------------+
| total (sign-off's IR item)       | 166.5 / 94.9            | 15.6 / 15.7             |
|                                  | (23.8% / 13.6%)         | (2.23% / 2.24%)         |
+----------------------------------+-------------------------+-------------------------+
| worst pin                        | PA7 capture macro /     | solver macro / Gram     |
|                                  | a DFE input register    | macro 2                 |
+----------------------------------+-------------------------+-------------------------+

The run 04 column comes from ``make ir-steps`` on run 04's layout,
activity and bump file. The one-array column comes from ``make
spare-ir-steps IR_RUN=build/signoff/dpde_spare_fig`` on release 1.3's
layout of run 28, with the activity of that run's power check (109.9 mW);
its IR item gave the totals, and release runs 29 and 31 repeated them. The script
sums to 15.66 and 15.74 mV. The mean over all pins is 5.1 mV on VDD (4.7
mV of it in the mesh) and 4.4 mV on VSS. The mesh is the largest step at
both worst pins, and the solver macro's own feed (its M4 pins and the
stacks down to them) is the next on VDD.

In run 04 the strip's sideways feed along M5 took 103 mV at the worst pin.
The rest of the core lost 51 mV on average in the mesh, whose 1.6 um
straps every 12.5 um made 3.1 ohm a square for each net, and only 160 of
its crossings with the M5 straps of each net had a stack to M5. The
solver macro draws about 11 mA through 8.36 um of M4 pins, which is why the
macros get M5 straps at 2.16 um. It is the worst VDD pin, 46.5 um from
the VDD bump at (175, 75) um. On VSS its bump is 13.5 um away, and the
worst pin is Gram macro 2 at (105.6, 116.9) um, 31.7 um from the VSS
bump at (75, 125) um and 46.1 um from the one at (125, 75) um.

Sort strip
----------

The DFE interleave is sorted on M6 over the input band and the capture
row, and needs about 256 tracks across its worst cut (design review, finding
R2). The strip is 48 um high and has 753 M6 tracks. The grid of run 04 left
all 753 free and fed the strip badly; the new grid's M6 straps and stack
landings leave 593 free at the worst cut (``make check-floorplan``, item
``sort_strip``). The routed sort uses at most 162 M6 tracks across one cut
(``scripts/sort_strip_usage.py``).

Clock tree
==========

There are three trees, one per clock port. The tree builder builds each
tree from LVT buffers (BUFx4, BUFx8, BUFx12f and BUFx16f, with BUFx16f at
the root) with a skew limit of 50 ps. That leaves 30 ps of
the 80 ps core skew target for routing, extraction and the derates.
During the build, clock wires are estimated at M5's resistance, since the
platform's default clock wire is about three times as resistive and would
make the tree deeper than the routed tree needs.

+-------------+-------+---------+-------+----------------------+------------+
| tree        | sinks | buffers | depth | latency at the build | skew       |
+=============+=======+=========+=======+======================+============+
| ``clk``     | 7,178 | 341     | 6-7   | 231 to 250 ps        | 19.3 ps    |
+-------------+-------+---------+-------+----------------------+------------+
| ``reg_clk`` | 199   | 6       | 2     | 80 to 81 ps, before  | 1.1 ps     |
|             |       |         |       | the delay steps      |            |
+-------------+-------+---------+-------+----------------------+------------+
| ``tck``     | 158   | 18      | 4-5   | 180 to 185 ps        | 5.0 ps     |
+-------------+-------+---------+-------+----------------------+------------+

These figures are the tree builder's own at SS on placement estimates, from
the clock tree stage of run 06 (``make signoff`` from a clean checkout of
commit 0906fa8), whose layout is release 1.0. The macro clock buffers
below are not in them.

Macro clocks
------------

The 14 macros' clock pins hang on the ``clk`` tree 40 ps ahead of the mean
register arrival. The macros' hold requirement is 55 ps (50 ps in their
typical Liberty and the 10% derate). With the macro clock 40 ps early, a
path from a register into a macro needs only 55 - 40 = 15 ps of its own
delay, so that hold repair needs few delay cells at the 1,371 macro
inputs. Read paths, which start with the macro's 218 ps clock to output,
gain the same 40 ps.

The tree builder would give the macros a branch of their own, clocked far
ahead of the registers, so their clock pins are taken off the net while
the trees are built. Afterwards each macro gets a BUFx8 next to its clock
pins, hung on the ``clk`` tree net that brings it closest to the aim. The
tree's levels are about 30 ps apart, so each buffer tries the ten most
promising nets and keeps the best. The aim is taken from the mean before
the macro buffers load the tree, and their load moves it about 10 ps
later (9.3 ps in run 06).

In run 06 the aim was 209.1 ps and the mean register arrival after the
macro buffers 258.4 ps at SS, on placement estimates
(``reports/4_cts_macro_clock.rpt``). The macros came out 17.2 to 53.9 ps
ahead of it, 40.2 ps on average, with capture PA4 least ahead and Gram 0
most. On the routed layout with its SPEF (functional mode, SS) they lead
the mean register arrival by 14.9 to 58.8 ps, 42.6 ps on average.

The buffers' load is not spread evenly. Each macro buffer takes the net
that best meets the aim, whatever else hangs there, and every register
below that net arrives later by the added wire and pin load. In run 06
eleven of the 14 buffers hung under one of the three branches of the root,
and its registers arrived up to 35 ps later, while the solver's 1,662
registers under another branch did not move. This took the core skew from
20 ps after the tree build to 53 ps on the same placement estimates, and
routing left it there (52.5 ps). The run record "Run 06: make signoff from
a clean checkout" (section Core skew) gives the figures.

Register clock
--------------

In scan shift ``clk`` and ``reg_clk`` are one tester clock, and every path
between them is timed both ways. The ``reg_clk`` tree alone is two levels
deep and arrives about 160 ps before the ``clk`` tree, which failed shift
hold at FF by 77.9 ps in run 02. BUFx4 delay steps of about 28 ps are
therefore added at the ``reg_clk`` root, one at a time, as long as each
brings the tree nearer a 15 ps lead over ``clk``. A lead rather than a
level aim keeps the paths from ``clk`` into ``reg_clk`` clear, which failed
by 4.6 ps when the tree came out 8.5 ps behind ``clk`` (run 03). In run 06
six steps put ``reg_clk`` 20.6 ps ahead at the build.

Measured
--------

Sign-off of run 06 passed its clock checks in every mode, on the routed
layout of release 1.0 with extracted parasitics. The own check
``core_skew`` (``make core-skew``) times the core skew itself, as the
spread of late arrivals at the ``clk`` flops at SS in the functional mode,
with macros, clock gates and lockup latches left out.

+---------------------------------------+-----------+----------------------+
| figure                                | target    | run 06               |
+=======================================+===========+======================+
| core skew, own measure                | 80 ps     | 52.5 ps              |
+---------------------------------------+-----------+----------------------+
| latest late against earliest early    |           | 88.4 ps              |
| arrival, derated, no common path      |           |                      |
| credit                                |           |                      |
+---------------------------------------+-----------+----------------------+
| clock skew, sign-off figure           |           | 53.4 ps              |
+---------------------------------------+-----------+----------------------+
| skew at the ``clk`` port registers,   | 47.15 ps  | 16.9 ps              |
| SS, functional mode (601 registers)   |           |                      |
+---------------------------------------+-----------+----------------------+
| clock slew at a register, TT          | 60 ps     | 29.9 ps              |
+---------------------------------------+-----------+----------------------+
| ``reg_clk`` lead over ``clk``, mean   |           | 12.8 ps at SS,       |
| arrival                               |           | 7.9 ps at FF         |
+---------------------------------------+-----------+----------------------+

The core skew of run 04 was 36.8 ps and that of run 05 29.8 ps. Most of
the 52.5 ps comes from the macro clock buffers (see Macro clocks above).
The ``reg_clk`` lead, taken from sign-off's mean arrivals, is smaller
after routing than the 20.6 ps of the build, and shift hold at FF still
passes both ways. The margin that this leaves for skew between the two
clock pins is in the integration notes (section Clocks).

Speed grade (release 1.2)
=========================

The radio unit's next variant clocks the estimator's core at 833 ps
(1.2 GHz), so that an estimate of 36,889 cycles per capture takes 30.7 us
instead of 34.8 us. The speed grade ``dpde_fast`` is the same block with
release 1.1's function: release 1.0's RTL with the abort patch, synthesized
and laid out anew at 833 ps. It keeps release 1.0's outline
(216.00 x 135.00 um), pins and pin order, macros and their places, the
M8/M9 mesh under the same 50 um bumps, the test modes, chains and TAP.
Only ``clk`` changes. The register port stays at 250 MHz, TCK at 50 MHz
and scan shift at 100 MHz. The budgets of the DFE, register port, TAP and
scan ports in shift are absolute and stay as they are, while ``rst_n`` and
the scan ports outside shift have 40% of the core clock, 333 ps instead of
377 ps.

The layout scripts are release 1.0's. ``fast.mk`` runs them in
``build/dpde_fast`` with ``DPDE_CLK_PERIOD=833``, which the clock
constraints read, and with the settings of ``flow/settings_fast.tcl`` on
top of ``flow/settings.tcl``.

Paths at 833 ps
---------------

We timed release 1.1's routed layout at 833 ps in the functional mode at
SS with its extracted parasitics (``scripts/path_ends.tcl`` and
``scripts/path_classes.py``). Setup fails at 463 endpoints, worst
-89.1 ps. Every failing path stays inside one unit:

+-------------------------------------------+---------+-----------+
| path class                                | failing | worst ps  |
+===========================================+=========+===========+
| Gram lane accumulate (old word + product  | 27      | -89.1     |
| to write data)                            |         |           |
+-------------------------------------------+---------+-----------+
| solver control (step and phase decode)    | 52      | -70.8     |
+-------------------------------------------+---------+-----------+
| reflection lane multiply                  | 88      | -62.6     |
+-------------------------------------------+---------+-----------+
| Gram lane multiply, partial products      | 140     | -62.3     |
+-------------------------------------------+---------+-----------+
| basis multiply                            | 61      | -53.9     |
+-------------------------------------------+---------+-----------+
| solver floating-point units               | 42      | -46.8     |
+-------------------------------------------+---------+-----------+
| Gram lane multiply, product sum           | 18      | -38.3     |
+-------------------------------------------+---------+-----------+
| reflection lane accumulate (40-bit add    | 8       | -35.0     |
| and select)                               |         |           |
+-------------------------------------------+---------+-----------+
| solver control into its units             | 24      | -23.3     |
+-------------------------------------------+---------+-----------+
| reflection output into the basis          | 3       | -7.0      |
+-------------------------------------------+---------+-----------+

No class crosses a band or reaches a macro or a port. The macro inputs
keep 45.5 ps and the ports 33.8 ps at 833 ps. The misses are logic depth
that synthesis built for 943 ps, mostly with LVT cells (release 1.1's
netlist has 15.9% SLVT cells). What each class needs:

- The multipliers of the Gram lanes, reflection lanes, basis and solver
  split their partial products over two register stages. At 833 ps each
  stage needs 40 to 65 ps, which a compressor tree mapped for the shorter
  clock and SLVT cells on its critical bits give.
- The Gram lane accumulate adds the 32-bit rounded product to the old
  word, which the Gram store port registered in the cycle before. It is a
  carry chain of 32 bits and needs 89 ps, so it needs a faster adder
  structure, not wire.
- The solver's control decodes its step and phase registers into loop
  counters and operand selects, with fan-out to about 60 registers. It
  needs buffering and sizing on the decode nets as well as shallower
  logic.
- The reflection lane's 40-bit accumulate with its operand select is fixed
  at one cycle. It needs 35 ps.

How the speed grade answers them:

- Synthesis runs at 833 ps with LVT and SLVT cells, and maps each class for
  the shorter clock. It gave 39,668 cells and 21.8% SLVT, against 38,941
  and 14.0% at 943 ps. On the first placement (run 08) 134 endpoints miss
  with ideal clocks, worst -48.3 ps on ``scan_en`` paths, which the flow
  constraints time at the core clock and sign-off times only in shift
  (10 ns). Of the classes above, only the reflection accumulate (8 ends,
  -28.2 ps) and single ends of three multipliers (-5.5 ps at most) still
  miss there, and timing repair after the tree closes them.
- The floorplan is release 1.0's. Every class is local to a unit, and the
  outline, pins and macro places are fixed for pin compatibility, so no
  band or macro moves. The scan pins, which release 1.0 placed above each
  chain's stripe as the chains were stitched, take release 1.0's places
  (Scan below).
- The clock tree is built as in release 1.0. At the tree stage the chains
  are walked again by clock leaf (Scan below), which takes hold buffers off
  shift paths and leaves more room for setup repair.
- SLVT is limited to 32% of the cells. Synthesis and repair choose it per
  path, and the routed speed grade has 18.1% (run 10).

The routed speed grade of run 10 meets setup at SS in every mode with
+23.1 ps in the layout tool's timer, and hold at FF with +9.3 ps. The
slowest classes are the Gram multiply's partial products (+23.1 ps), the
basis multiply (+25.3 ps), the reflection multiply (+28.5 ps) and the Gram
lane accumulate (+39.4 ps). Sign-off's figures of the same layout are in
the run record "Run 10: the speed grade signed off".

Scan
----

In release 1.0, 2,639 of the 6,196 hold buffers sat on shift paths. A chain
is stitched after global placement, before any clock tree exists, so two
neighbours on a chain often hang on different leaves of the ``clk`` tree,
and the skew between the leaves has to be made up by delay cells at the
later flop's SI pin. The speed grade keeps the chains of stitching (their
stripes, clock parts, lockup latches and scan pins) and, once the tree
stands, walks each clock's part of a chain again: from where the chain
stands, it takes the nearest flop, then every flop of that flop's leaf
net, nearest first, then the nearest flop of another leaf, and so on. A
part still never ends on a synchronizer's first stage. Buffers that
repair had put on the old scan wires and that drive nothing afterwards are
removed.

+----------------------------------+-------------------+-------------------+-------------------+
| figure                           | run 08, chains of | run 09, chains    | run 10, chains by |
|                                  | stitching         | by clock leaf     | leaf, released    |
|                                  |                   | (trial)           | scan pins         |
+==================================+===================+===================+===================+
| hold buffers, all                | 5,224 (6.4% of    | 3,306 (4.4%)      | 4,251 (5.5%)      |
|                                  | cell area)        |                   |                   |
+----------------------------------+-------------------+-------------------+-------------------+
| hold buffers on shift paths      | 2,472             | 343               | 325               |
+----------------------------------+-------------------+-------------------+-------------------+
| setup, func, SS (layout tool)    | +28.7 ps          | +44.5 ps          | +23.1 ps          |
+----------------------------------+-------------------+-------------------+-------------------+
| hold, FF (layout tool)           | +5.2 ps           | +5.9 ps           | +9.3 ps           |
+----------------------------------+-------------------+-------------------+-------------------+
| core skew (own measure)          | 34.5 ps           | 36.5 ps           | 42.0 ps           |
+----------------------------------+-------------------+-------------------+-------------------+

The chain lengths do not change (461 to 462 flops), and the chain
definition for the test team is written from the new order.

The 32 scan pins must stand where release 1.0 has them, although the
speed grade's own netlist and placement shift each stripe by a few
microns (run 08 had moved every scan pin, ``scan_in[4]`` by -4.32 um).
Their places are a settings file, ``flow/scan_pins_release_1_0.tcl``,
which ``make scan-pins`` writes from release 1.0's final DEF. Each chain
still takes its own stripe of equal count, and the floorplan check holds
every scan pair above its stripe. The hand-off check ``lef_pins`` compares
every pin of the speed grade's LEF with release 1.0's.

Clock tree and skew
-------------------

The skew target stays 80 ps. At 833 ps the sign-off limit for the
registers on port paths is 5% of the period, 41.65 ps. Release 1.0's core
skew of 52.5 ps came from the macro clock buffers (section Macro clocks).
In the speed grade's new tree the same procedure gives 42.0 ps (run 10).

The macro clock buffers aim at the same 40 ps lead as in release 1.0, but
the tree's levels are about 30 ps apart, and the buffers' own load moves
the mean register arrival about 10 ps later after the aim is taken. In run
10 the leads came out from 13.8 ps (capture PA7) to 42.9 ps (Gram 0),
27.3 ps on average, with the eight capture macros between 13.8 and 27.9 ps
(``reports/4_cts_macro_clock.rpt``; run 09's trial had 13.3 to 67.1 ps). A
short lead costs hold delay at that macro's inputs (PA7's need
55 - 13.8 = 41.2 ps of their own delay), and a long one costs setup on its
write paths. Hold repair makes up the difference (1,927 delay cells at
macro inputs in run 10, against 1,098 in run 08), and sign-off checks
setup and hold at every macro pin at both corners.

Port budgets
------------

The DFE budgets are absolute (380 ps outside the block), so the block's
own share of a DFE path shrinks with the period: an input has
833 - 380 - 25.0 = 428 ps from its pin to its register, against
943 - 380 - 28.3 = 535 ps at 943 ps, a fall of 107 ps. From these the
register's setup time and the early derate on the clock at the register
(5% of about 260 ps of insertion) still come off, because the budgets
count from the mean clock arrival. Sign-off's setup slack by port class,
at SS in the functional mode (capture mode for ``rst_n``), from its timing
report (``timing/MODE/SS/sta.tsv``):

+----------------------------------------+----------+----------+------------------------------------+
| port class                             | run 08,  | run 10,  | worst path in run 10               |
|                                        | slack ps | slack ps |                                    |
+========================================+==========+==========+====================================+
| ``dfe_coef_ready`` into the link       | 98.5     | 62.4     | to the 32 ``skid_data`` enables,   |
|                                        |          |          | about 68 um from the pin           |
+----------------------------------------+----------+----------+------------------------------------+
| ``dfe_cap_*`` into the input band      | 128.3    | 133.0    | through the port buffer and the    |
|                                        |          |          | hold delay cells                   |
+----------------------------------------+----------+----------+------------------------------------+
| ``dfe_coef_*`` outputs                 | 242.2    | 227.5    | ``dfe_coef_data[0]``               |
+----------------------------------------+----------+----------+------------------------------------+
| ``rst_n`` (40% of the core clock)      | 46.6     | 71.7     | to ``u_solver.phase[0]`` in        |
|                                        |          |          | capture, where test mode bypasses  |
|                                        |          |          | the reset synchronizers            |
+----------------------------------------+----------+----------+------------------------------------+

The DFE capture inputs go straight to registers in the input band under
their pins, but at FF the same short paths need hold delay cells, as in
release 1.0 (1,450 of them in run 10), and these cost setup at SS.

Power and IR drop
-----------------

Dynamic power scales with the clock, so the workload's power rises by
about 943 / 833 = 1.13 times, and the assumed macro power with it (3.4 mW
per capture macro, 2.27 mW per other macro). The static drop grows in the
same ratio, and with one bump array release 1.0's grid would give 2.52%
on VDD at the solver macro and 2.54% on VSS at Gram macro 2, over the
limit of 2.4% at the workload's power (run 28). The mesh, bumps and pins
must stay release 1.0's, so the speed grade halves the pitch of the M5
straps over the macros to 1.08 um, each with its stacks to M8. That
shortens the feed of each macro, whose strap and stack steps came to 4.4
mV on VDD and 5.6 mV on VSS at those pins (``make fast-ir-steps``).

The capture macros at the die's west and east edges, PA0 and PA7, keep
release 1.0's 2.16 um straps in a macro grid of their own
(``edge_macro_m5_pitch``). At 1.08 um their extra stacks to M8 stand at
x = 1.62 and 213.84 um, beside the die edges, and the abstract keeps the
mesh layers' shapes, so the LEF's M8 blockage there would differ from
release 1.0's; the drop misses were in the north band, not at these
macros. Release run 31 gave 124.3 mW and a drop of 2.17% on VDD (15.2
mV, at an input buffer on the south edge) and 2.02% on VSS (14.1 mV,
Gram macro 2) on the workload, and 51.6 mW with 1.14% (PA7) and 0.90%
(PA0) in scan shift, and the LEF is release 1.0's byte for byte.

Spare cells (release 1.3)
=========================

Release 1.3, ``dpde_spare``, carries groups of spare cells so that the next
functional change can be made as a metal-only ECO. Its function is release
1.1's, that is release 1.0's RTL with the abort patch as ``make eco-tree``
builds it. It is synthesized and laid out anew at 943 ps in release 1.0's
outline, with the same pins, macros and mesh. ``spare.mk`` runs release
1.0's layout scripts in ``build/dpde_spare`` with the settings of
``flow/settings_spare.tcl``. As in the speed grade, the chains are walked
again by clock leaf and the scan pins stand where release 1.0 has them. The
spare table ``flow/spare_groups.txt`` gives the masters of each kind of
group, the regions, the aimed centre of every group and the distance limit.
Four layouts led to the table as it stands (run record "Runs 13 to 17:
release 1.3's layouts and the metal-only trial"), and this section gives
the figures of the last, run 16.

Release 1.1 as the example
--------------------------

The only functional change that this block has had so far is the abort of
release 1.1 (run record "Run 07: release 1.1 as a functional ECO"), so we
size the spares from it. Synthesis of the patched RTL gave 39,171 cells
against release 1.0's 38,941, which is 230 more, 10 of them flops. Synthesis
also maps unchanged logic a little differently from run to run. The Gram
lanes gained 120 cells and the reflection lanes 38, although their RTL is
the same. The change itself is therefore best seen in the six units whose
logic the patch changes (control, register block, solver, accumulation
sequencer, coefficient link and capture). Counted by function family in
the two synthesized netlists, with every Vt and drive together:

+----------------------------------------+-------------+----------------+
| family                                 | whole block | changed units  |
+========================================+=============+================+
| inverters                              | +131        | +51            |
+----------------------------------------+-------------+----------------+
| NAND, NOR                              | +105        | +52            |
+----------------------------------------+-------------+----------------+
| AND, OR                                | +72         | +20            |
+----------------------------------------+-------------+----------------+
| AOI, OAI and other inverting complex   | +58         | +36            |
| gates                                  |             |                |
+----------------------------------------+-------------+----------------+
| XOR, XNOR                              | +14         | +11            |
+----------------------------------------+-------------+----------------+
| flops                                  | +10         | +10            |
+----------------------------------------+-------------+----------------+
| buffers                                | -15         | -5             |
+----------------------------------------+-------------+----------------+
| full and half adders, majority gates   | -22         | -11            |
+----------------------------------------+-------------+----------------+
| AO, OA                                 | -123        | -36            |
+----------------------------------------+-------------+----------------+
| total                                  | +230        | +128           |
+----------------------------------------+-------------+----------------+

The section "Abort (release 1.1)" names 57 registers whose next state
changes. The ECO rebuilt 89, because the 32 bits of the host read data in
the control unit change too, and 10 of the 89 are new. For each of them
``scripts/eco_cones.py`` copied the whole new fan-in cone out of the patched
netlist, 756 gates in all, and the ECO removed the 210 gates that had fed
only the old next states. The new cells of release 1.1's final layout (those
that are not in its list of release cells) came out as below. The last
column gives the range from the 10th to the 90th percentile of the new
cells' centres.

+-----------------------+-----------+---------------+-----------+-----------------------------+
| unit                  | registers | new flops     | new cells | placed at (um)              |
|                       | rebuilt   |               |           |                             |
+=======================+===========+===============+===========+=============================+
| control               | 50        | 2, ``clk``    | 127       | x 37 to 58, y 115 to 124    |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| register block        | 10        | 1, ``reg_clk``| 87        | x 30 to 38, y 128 to 132    |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| solver                | 15        |               | 448       | x 158 to 167, y 91 to 102   |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| accumulation          | 9         | 7, ``clk``    | 46        | x 55 to 71, y 87 to 115     |
| sequencer             |           |               |           |                             |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| coefficient link      | 4         |               | 11        | x 129 to 199, y 57 to 86    |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| capture               | 1         |               | 12        | x 61 to 68, y 53 to 96      |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| datapath and top      |           |               | 35        |                             |
| level connections     |           |               |           |                             |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| buffers of the ECO's  |           |               | 241       | x 54 to 166, y 90 to 116    |
| repair                |           |               |           |                             |
+-----------------------+-----------+---------------+-----------+-----------------------------+
| total                 | 89        | 10            | 1,007     |                             |
+-----------------------+-----------+---------------+-----------+-----------------------------+

The control unit, register block and solver landed where the section Bands
places them. In the regions of the spare table, 280 of the 1,007 cells fall
in ``north_west``, 534 in ``solver``, 6 in ``link`` and 49 in ``tap`` (25 of
them the sequencer's, with its seven new flops), and 138 elsewhere.

The copied gates are mostly small inverting gates:

+--------------------------------------+-------+--------+
| family                               | gates | share  |
+======================================+=======+========+
| INV                                  | 171   | 22.6%  |
+--------------------------------------+-------+--------+
| NAND2                                | 98    | 13.0%  |
+--------------------------------------+-------+--------+
| NOR2                                 | 77    | 10.2%  |
+--------------------------------------+-------+--------+
| OAI22                                | 43    | 5.7%   |
+--------------------------------------+-------+--------+
| OAI32                                | 39    | 5.2%   |
+--------------------------------------+-------+--------+
| OR2                                  | 34    | 4.5%   |
+--------------------------------------+-------+--------+
| AOI21                                | 26    | 3.4%   |
+--------------------------------------+-------+--------+
| NOR3                                 | 26    | 3.4%   |
+--------------------------------------+-------+--------+
| OAI21                                | 24    | 3.2%   |
+--------------------------------------+-------+--------+
| AND2                                 | 20    | 2.6%   |
+--------------------------------------+-------+--------+
| NAND3                                | 19    | 2.5%   |
+--------------------------------------+-------+--------+
| 38 other families                    | 179   | 23.7%  |
+--------------------------------------+-------+--------+

Grouped, 33.5% are NAND and NOR gates, 30.8% AOI, OAI and other inverting
complex gates, 22.6% inverters and 10.4% AND and OR gates. Only three are
XOR or XNOR gates and two are buffers.

Release 1.1 copied cones because synthesis renames every gate, so no gate
of the old cone could be matched to one of the new by its name. A
metal-only ECO cannot work that way, since each new cell must be a spare
near its loads. It maps a minimal patch instead. The new logic is compared
with the release's netlist, what matches is reused, and only the rest is
built from spares. For a change of release 1.1's kind, we expect that patch
to be of the order of the synthesis delta of the changed units, about 130
cells with its 10 flops, against the 766 gates and flops that the cone copy
placed.

Mix
---

Every group holds one to three flops, gates of 13 types, each at a small
drive, and a tie cell of its own. A TAP group holds the TAP's own flop type
on ``tck`` and one ``clk`` scan flop, because its region covers the channel
between Gram 0 and Gram 1, where Gram port registers sit:

+-------------------------------+---------+-----+----------+-------+----------+------------+
| master                        | control | TAP | datapath | cells | um2 each | um2 in all |
+===============================+=========+=====+==========+=======+==========+============+
| ``SDFHx1_ASAP7_75t_L``        | 3       | 1   | 1        | 80    | 0.3645   | 29.16      |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``DFFASRHQNx1_ASAP7_75t_L``   |         | 2   |          | 4     | 0.3791   | 1.52       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``INVx1_ASAP7_75t_L``         | 4       | 4   | 2        | 132   | 0.0437   | 5.77       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``NAND2xp5_ASAP7_75t_L``      | 3       | 3   | 1        | 84    | 0.0583   | 4.90       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``NOR2xp33_ASAP7_75t_L``      | 3       | 3   | 1        | 84    | 0.0583   | 4.90       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``NAND3xp33_ASAP7_75t_L``     | 1       | 1   | 1        | 48    | 0.0729   | 3.50       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``NOR3xp33_ASAP7_75t_L``      | 1       | 1   | 1        | 48    | 0.0729   | 3.50       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``AOI21xp5_ASAP7_75t_L``      | 2       | 2   | 1        | 66    | 0.0729   | 4.81       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``OAI21xp5_ASAP7_75t_L``      | 2       | 2   | 1        | 66    | 0.0729   | 4.81       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``AOI22xp5_ASAP7_75t_L``      | 1       | 1   | 1        | 48    | 0.0875   | 4.20       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``OAI22xp5_ASAP7_75t_L``      | 1       | 1   | 1        | 48    | 0.0875   | 4.20       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``AND2x2_ASAP7_75t_L``        | 1       | 1   | 1        | 48    | 0.0875   | 4.20       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``OR2x2_ASAP7_75t_L``         | 1       | 1   | 1        | 48    | 0.0875   | 4.20       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``XOR2xp5_ASAP7_75t_L``       | 1       | 1   | 1        | 48    | 0.1312   | 6.30       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``BUFx4_ASAP7_75t_L``         | 1       | 1   | 1        | 48    | 0.1021   | 4.90       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``TIELOx1_ASAP7_75t_L``       | 1       | 1   | 1        | 48    | 0.0437   | 2.10       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| ``TIEHIx1_ASAP7_75t_L``       |         | 1   |          | 2     | 0.0437   | 0.09       |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| cells in a group              | 26      | 27  | 16       |       |          |            |
+-------------------------------+---------+-----+----------+-------+----------+------------+
| groups                        | 16      | 2   | 30       | 950   |          | 93.05      |
+-------------------------------+---------+-----+----------+-------+----------+------------+

The areas are the SIZE lines of the kit's LVT library LEF. INV, NAND2 and
NOR2 make up 46% of the copied gates and take 10 of the 22 gate places in a
control group, because any function can be built from them. AOI21, OAI21,
AOI22 and OAI22 stand for the complex inverting gates, whose larger forms,
such as OAI32, are built from two or three spares. NAND3 and NOR3 cover wider
decodes, AND2 and OR2 the non-inverting gates, and XOR2 the counters and
comparators, such as release 1.1's drain counter. BUFx4 is there
because no cell can be resized in a metal-only ECO, so a new load far away
or a slow edge needs a buffer. Each type is at the smallest drive of the
kit or close to it, which is enough for a few microns of wire to a control
register. AND2x2 and OR2x2 are the smallest of their types.

A control group takes 2.683 um2, a TAP group 2.756 um2 and a datapath group
1.487 um2. The 48 groups hold 84 flops, 816 gates and 50 ties, 950 cells
with 93.05 um2. That is 1.37% of release 1.1's 6,790.5 um2 of standard cells
and 0.33% of the core. Spare budgets usually lie between 1% and 3% of the
cell area, and we take the low end. Almost half of the area (44.61 um2) is
the datapath grid, whose size follows from the distance limit, not from any
expected change. The 16 control groups hold 352 gates and 48 flops, about
three times the 118 gates and nearly five times the 10 flops by which
release 1.1's change grew the units it touched, which leaves room for a patch whose gate types do not
match the fixed mix. A larger share would mostly add groups where no control
fix lands. It would also take rows from a frozen outline whose datapath is
bound by its wiring, and every spare adds leakage and, for a flop, clock
load.

Spread
------

The groups stand over the control units, where fixes are likely, and on a
sparse grid over the datapath, so that any register has spares nearby:

+----------------+----------------------------------+----------------------+--------+---------------------------+-------+-----------+
| region         | units                            | box (um)             | groups | flops                     | gates | area um2  |
+================+==================================+======================+========+===========================+=======+===========+
| ``north_west`` | control and register block       | x 26 to 64,          | 8      | 16 on ``clk``,            | 176   | 21.46     |
|                |                                  | y 112 to 134         |        | 8 on ``reg_clk``          |       |           |
+----------------+----------------------------------+----------------------+--------+---------------------------+-------+-----------+
| ``solver``     | solver control                   | x 154 to 200,        | 6      | 18 on ``clk``             | 132   | 16.10     |
|                |                                  | y 70 to 132          |        |                           |       |           |
+----------------+----------------------------------+----------------------+--------+---------------------------+-------+-----------+
| ``link``       | coefficient link                 | x 193 to 213,        | 2      | 6 on ``clk``              | 44    | 5.37      |
|                |                                  | y 56 to 75           |        |                           |       |           |
+----------------+----------------------------------+----------------------+--------+---------------------------+-------+-----------+
| ``tap``        | TAP controller                   | x 64 to 94,          | 2      | 4 on ``tck``, unscanned;  | 44    | 5.51      |
|                |                                  | y 74 to 99           |        | 2 on ``clk``              |       |           |
+----------------+----------------------------------+----------------------+--------+---------------------------+-------+-----------+
| ``datapath``   | input band, middle band and      | the whole die        | 30     | 30 on ``clk``, one to a   | 420   | 44.61     |
|                | north band                       |                      |        | group                     |       |           |
+----------------+----------------------------------+----------------------+--------+---------------------------+-------+-----------+

In a control region each group's flops take the region's clocks in turn,
so every ``north_west`` group has two ``clk`` flops and one ``reg_clk``
flop, the other control groups three ``clk`` flops, and each TAP group two
``tck`` flops and one ``clk`` flop. The
TAP groups stand at the TAP's state and instruction registers (about
x 78 um, y 87 to 93 um in run 13). The TAP's 128-bit data register is
spread from the input band to the middle band (x 52 to 175 um), and most
of its bits have no spare flop on ``tck`` nearby. The TAP clock runs at
20 ns, so a new ``tck`` register may take a spare flop up to 200 um from
its logic, and the table sets that limit for ``tck``.

The datapath groups stand in columns 27 um apart (x = 13.5 + 27k um) on five
rows. The rows are y = 4.0 um in the input band, 54.5 um in the read fan-in
rows just above the capture row, 78.0 um in the middle band and 101.5 and
125.0 um in the north band. A place that a macro fills or that a control
region already covers is left out, so the rows at 101.5 and 125.0 um have
groups only at x = 13.5, 148.5 and 202.5 um, beside the Gram store and the
solver macro. Where the grid is complete, a register is at most 13.5 um from
a column and 11.75 um from a row, 25.25 um in all, which leaves about
4.75 um of the 30 um limit for a group's own width and its shift from the
aim. The capture row between the first two rows holds no registers. The
grid's place at (67.5, 78.0) um lies in the TAP region, and a datapath
group stands there as well, since the TAP groups hold only two ``clk``
flops. One more group stands at (56.0, 94.0) um, between the coupling macro
and the Gram store, where the BIST flops of the coupling macro's wrapper
were 29.6 um from their nearest spares in run 13. At x = 40.5 um the rows
at 101.5 and 125.0 um lie in the coupling macro's shadow and in the
``north_west`` region, so they have no datapath group.

Each region can take a change that needs no more flops of a clock and no
more gates of a type than it holds, with INV, NAND2 and NOR2 standing in
for a type that runs out, and beyond that can borrow from the groups of
the next region. For example, ``north_west`` can take a change of up to 16
new ``clk`` registers, 8 new ``reg_clk`` registers and 176 gates, of which
32 are inverters and 24 each NAND2 and NOR2. The solver's registers sit
behind a clock gate, so each new one there also takes two gates for its
hold path (section Clocks), and the ``solver`` region's 18 flops and 132
gates serve up to 18 new registers with 96 gates of new logic.

Release 1.1's change fits there. The placer puts its drain counter beside
the control unit, so its ten new registers need nine ``clk`` flops and one
``reg_clk`` flop around ``north_west``. Run 13 had two flops in each control
group, eight on ``clk`` in the region, and the seventh drain bit would have
taken a datapath group 54 um away. With three flops a group, each new
register of release 1.1 finds a free spare flop of its clock within
14.0 um on run 16's final layout (``aborted`` 3.0 um, ``abort`` and
``abort_late`` 5.5 and 8.3 um, the drain bits 5.1 to 14.0 um). The net
growth of the control unit, register block and sequencer in synthesis, 77
gates besides the flops, fits the region's 176 gates, and the solver's 41
gates fit the 132 of the ``solver`` region.

In runs 13 to 16 every group was placed at most 3.40 um from its aim. On
run 16's final layout every functional register lies within 25.25 um of a
spare flop of its own clock and of a spare of each gate type, from cell
centre to cell centre, and every ``tck`` register within 179.3 um of a
``tck`` spare flop (``make spare-checks``, item ``spare_cells``). The
farthest are Gram lane registers between two rows of the grid. Run 14 had
counted any spare flop, whatever its clock, and two Gram port registers
were then 30.8 um from a ``clk`` flop. Run 15 put a datapath group back at
(67.5, 78.0) um and left three at 31.1 um, which the ``clk`` flop of each
TAP group closed in run 16.

Clocks
------

A spare flop's CLK is connected to its region's clock port when the group
is placed, before the tree is built. The tree builder then hangs it on a
leaf like any other register, and a metal-only ECO that takes it into use
needs no new tree branch and no new balancing. The cost is a few dozen more
sinks and their share of the clock power. In run 16 the tree builder found
7,261 ``clk``, 208 ``reg_clk`` and 162 ``tck`` sinks (72, 8 and 4 of them
spare flops), and the spare flops ended on 43 leaf nets.

A spare flop is on the ungated clock. A new register of a unit behind a
clock gate (the solver and the datapath lanes) that takes it therefore
needs a hold path on its D input, a 2:1 select of the new value and its
own output under the clock gate's enable. That costs an AOI22 and an
INV, or three NAND2, of the same group, and the capacity of the
``solver`` region in the section Spread allows for it.

Macro clock leads
-----------------

Release 1.3 also removes the cause of the speed grade's short macro clock
leads (section "Clock tree and skew" under the speed grade). The macro
clock buffers were hung with the aim taken before their own load moved
the mean register arrival, and every one of the ten tries moved all 14
buffers at once, so each macro's best net was judged against loads that
then changed. With the tree's levels about 30 ps apart, a macro whose
nets all missed kept a lead of 14 to 28 ps. In ``dpde_spare``
(``flow/settings_spare.tcl``) the clock tree stage then makes two more
sweeps. Before each sweep the aim is taken again from the current mean
register arrival. Each macro in turn tries up to 20 tree nets with the
other buffers in place and keeps the one that brings it nearest the aim
without arriving more than 3 ps after it. A macro that is still early by
more than about 60% of a step then gets BUFx2 delay cells (about 18 ps
each) in front of its clock buffer, up to four.

+-----------------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| figure (SS, placement       | speed grade     | run 13          | run 14          | run 15          | run 16          |
| estimates)                  | (run 10)        |                 |                 |                 |                 |
+=============================+=================+=================+=================+=================+=================+
| capture macros' lead        | 13.8 to 27.9 ps | 17.3 to 49.5 ps | 31.6 to 46.0 ps | 25.4 to 42.9 ps | 32.3 to 49.1 ps |
+-----------------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| other macros' lead          | up to 42.9 ps   | 34.3 to 48.8 ps | 35.3 to 50.3 ps | 34.1 to 49.5 ps | 36.9 to 51.2 ps |
+-----------------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| mean register arrival moved | not reported    | -0.2 ps         | -0.1 ps         | -0.1 ps         | 0.0 ps          |
| after the last aim          |                 |                 |                 |                 |                 |
+-----------------------------+-----------------+-----------------+-----------------+-----------------+-----------------+
| delay cells                 | none            | 4               | 2               | 2               | 2               |
+-----------------------------+-----------------+-----------------+-----------------+-----------------+-----------------+

In run 16 the 14 leads average 39.8 ps (``reports/4_cts_macro_clock.rpt``).
The shortest is capture PA4's (32.3 ps), whose nearest earlier tree net
would have put it more than 3 ps late. Every layout of the spare table
changes the placement, and with it which nets are near a macro, so the
shortest lead moved between 17.3 and 32.3 ps over runs 13 to 16. A lead
under the aim costs hold delay at that macro's inputs and one over it
costs setup on its write paths, and sign-off checks both at every macro
pin. Hold repair put 1,194 delay cells at macro inputs in run 16 (the
layout tool's classes of ``make spare-measure``), against 1,927 in the
speed grade's run 10.

Scan chains
-----------

Spare flops use the design's scan style. SDFHx1 is the scan twin of
DFFHQNx1, which synthesis chose for 7,247 of the 7,386 flops outside the
TAP in release 1.1. The TAP's own 158 flops are unscanned and on ``tck``,
most of them DFFASRHQNx1, so the TAP's ``tck`` spares are that cell and
stay out of the chains, which the floorplan check allows for by their
name (``spare_tap_*``).

The SDFH spares are stitched into the 16 chains with every other flop, by
placement, so the chains stay balanced. In run 16 the 16 chains hold
7,464 flops, 466 to 467 each (0.21%), with 5 lockup latches, and the 80
spare flops fall into 13 of the chains, 1 to 15 in each. A spare taken
into use keeps its place in its chain. The ECO only moves its D from the
tie to the new logic and adds loads to QN, which still drives the next
flop's SI, so the chain definition does not change. A chain's clock part
must not end on a synchronizer's first stage, so a spare flop that ends a
part (the last of its clock in the chain definition) must not become one.

The spares are tested only in part. A spare flop shifts like any other,
so its scan path is tested, but its D input is tied, and the tied inputs
and open outputs of the 816 spare gates are faults that no pattern can
reach. The integration notes tell the test team.

Ties, placement and names
-------------------------

Every input of a spare gate and the D input of a spare flop is tied low
through the group's own TIELO, and the set and reset inputs of the TAP
flops are tied high through the group's TIEHI. SI and SE are left to scan
stitching, and CLK goes to the clock port. Outputs stay open, apart from
the QN of a scan flop, which drives only the next stage of its chain.

``flow/spares.tcl``, called from ``flow/place.tcl`` before global placement,
places each group as three abutting rows at the nearest free place within 30
rows and 12 um of its aim. The groups are fixed, so no later stage moves
them. The gates and the tie nets are also do-not-touch, which keeps them
from sizing, buffering and removal in every later stage. The flops cannot be
do-not-touch, because stitching, the walk by clock leaf and the tree builder
connect their SI, SE and CLK, and hold repair may buffer their SI. They keep
their size all the same, because the resizer may not use any SDF master and
the TAP spares are on no timed path. On run 16's final layout all 950 spare
cells have the master and place that the placement gave them.

No check of sign-off's objects to the spares. Its structure check (no
constant output, unread input, undriven net or net with several drivers
unless listed) and its equivalence and RTL checks passed in runs 13 and 16
with no entry for them, so the configuration lists none.

Every spare cell is named ``spare_<region>_<n>_<cell>_<k>``, for example
``spare_north_west_0_NAND2xp5_2`` (the third NAND2 of the first group in
``north_west``), and its tie nets ``spare_<region>_<n>_tie_lo`` and
``_tie_hi``. The block's size figure counts functional cells only. Run 16's
final layout has 47,976 functional standard cells with 6,544.9 um2, and
the 950 spares add 93.1 um2, 1.42% of that.

Metal-only ECO
--------------

The next release will make its change on this release's routed database
(``build/dpde_spare/6_final.odb``, which keeps the do-not-touch marks that
the DEF does not carry) as follows.

1. The RTL change is a patch in ``eco/``, applied to a copy of the
   sources, and the patched RTL is synthesized in full, as for release
   1.1.
2. The new netlist is reduced to a minimal patch against this release's
   final netlist. Registers keep their names, so each changed register's
   new cone is compared with its old one, the logic that matches is
   reused, and what is new is mapped onto the spare masters, with INV,
   NAND2 and NOR2 as the fallback for any other function. The project has
   no script for this step yet; release 1.1's ``scripts/eco_cones.py``
   copies whole cones, and is the starting point.
3. Each new gate is mapped onto the nearest free spare of the same master
   in the groups nearest the patch's fan-in and fan-out, and each new
   register onto a spare flop of its clock, with a hold path on D where
   its unit is behind a clock gate (section Clocks). A gate that the patch
   no longer needs stays in place with its inputs as they were and its
   output open.
4. The ECO's own layout script clears the do-not-touch mark of the chosen
   spares only, rewires them, and times the result on the extracted
   layout with the new connections estimated. A choice of spares that
   misses is changed there. None of the flow's repair stages runs: the
   hold ECO of ``flow/eco.tcl`` adds buffers and moves cells, so a hold or
   slew miss is mended through a spare BUFx4 or a longer route, or the
   change falls back (below).
5. The router is run incrementally: ``global_route -start_incremental``,
   the connections changed, ``odb::dbWire_destroy`` on each touched net,
   ``global_route -end_incremental`` and ``detailed_route``. It may change
   wires and vias on M1 to M7 only, and the M8/M9 mesh is untouched.
6. The base layers stay as they are, filler cells included. No cell is
   added, removed, moved or resized.
7. Sign-off times the extracted result in every mode at both corners, and
   its frozen check proves that the change is metal-only. The ECO's
   configuration has a ``[frozen]`` table with this release's final DEF as
   the start and ``keep = ["base_layers", "clock_tree", "pins",
   "pin_order", "outline"]``: a spare flop is already a sink of the tree,
   so taking it into use leaves the tree as it is. Goals hold the frozen
   check's figures ``cells_added``, ``cells_removed``, ``cells_moved`` and
   ``cells_resized`` at 0. The check needs no ``except`` list, because
   taking a spare into use changes only its connections.

Some changes cannot be made this way. A Vt swap or a larger drive is
another master, so it changes the base layers, and every spare is LVT. A
new clock gate has no spare, so a new enable has to be built as a hold
path through the flop's D with spare gates, or else falls back. A change
that needs more flops of a clock or more gates than its region and the
next groups hold cannot be mapped within the distance limit, and neither
can a new register on ``reg_clk`` outside ``north_west`` or on ``tck``
outside the TAP groups. Such a change falls back to a base-layer ECO as in
release 1.1, where new cells are placed in free sites, nets are routed
again on M1 to M7 and the frozen check keeps the placement instead of the
base layers. The spares then stay where they are and may still be used.

Steps 4 to 7 have been tried on run 16's layout with a change that no
port can see (run 17, ``make spare-metal-trial``): a spare NAND2 of the
register port's group takes two LOADING bits, and the group's ``reg_clk``
spare flop captures its output (``eco/metal_trial.txt``).
``flow/metal_eco.tcl`` rewired the four pins and routed the four touched
nets again, and sign-off's frozen check with the keep list above found no
change to the base layers, the clock tree, the pins or the outline (0
cells added, removed, resized or moved). The trial's layout then passed
every check of release 1.3's configuration with that frozen table and
goals of 0 cells changed (run 21, ``make spare-metal-trial-signoff``):
setup, hold, drop and power as release 1.3's, no DRC marker, and the
gate-level runs. Step 2 has not been written, and
no change of release 1.1's size has been tried. Release 1.1's change
placed 1,007 cells, 241 of them repair buffers and 491 of them SLVT,
against 48 spare BUFx4 and no SLVT spare, although its cone copy is not
the minimal patch that step 2 would give. That a change of its kind fits
the spares is therefore the plan's estimate, not a result.

Checks and hand-off
-------------------

The own check ``spare_cells`` (``scripts/check_spares.py``) reads the final
layout and the spare table. It counts the spare cells by type and region
against the table, checks that their inputs are tied and their outputs
unloaded, and measures the Manhattan distance from every functional
register to the nearest spare flop of its own clock and to the nearest
spare of each gate type against the table's limits (30 um, 200 um for a
``tck`` flop). The hand-off list ``dpde_spares.csv``
(``scripts/spare_list.py``) gives each spare's instance, master, group,
region, place, orientation, clock and chain position, and the next ECO
starts from it.

Back-to-back estimates (release 1.4)
====================================

Release 1.4, ``dpde_metal``, lets one START run up to 16 estimates in a
row (interface specification, section "Back-to-back estimates"). Its RTL
and bench changes are ``eco/repeat_rtl.patch`` and
``eco/repeat_bench.patch``, applied after the abort patches to a copy of
the sources in ``build/dpde_metal/src`` (``metal.mk``), followed by the
bench's BIST request parts (``eco/repair_bench.patch``). The copy is synthesized and laid out anew with release
1.3's settings, outline, pins, mesh and spare groups.

RTL change
----------

Only the control unit changes. A START loads COMMAND bits 7:4 into a new
4-bit register ``repeat_left``, which counts down by one each time the link
reports a 72nd word (``frame_taken``). When ``frame_taken`` comes in the
solve phase with ``repeat_left`` not zero, the sequencer goes straight back
to the load phase with the first capture, as an accepted START would: it
clears ``capture``, raises ``arm`` and ``accum_first`` and leaves
``last_capture`` and ``solve_loading`` as the START set them. done toggles
as before, once for each estimate. Because the sequencer never passes
through idle, busy stays high across the gap, and the START, COUPLING and
BIST rules of a running estimate hold there with no change.

The abort keeps release 1.1's handshake. In the one cycle in which
``frame_taken`` is seen, an abort that arrives is answered at once as
refused, as release 1.1 does after the last word. To make it still end the
run, the sequencer's condition for the next estimate also requires that no
abort is arriving or in flight (``repeat_stop``). An abort taken one cycle
later meets the load phase of the next estimate and ends it as any abort
does, with aborted set.

We chose this form because it leaves the next state of every other
register as it is. Changing the abort's own decode (``abort_go``) would
have worked as well, but it feeds the host answer, and through its enable
the 32 bits of ``host_rdata``, which would have taken 32 more spare gates
and 32 register inputs moved. ``repeat_left`` has no reset. It is read
only in the solve phase, which a START always precedes, and its value after
a run does not matter.

Layout
------

Release 1.4 is laid out anew from the patched sources. The level keeps
release 1.3's settings variant and spare table, so its outline, pins,
macro places, mesh and spare groups are release 1.3's, and its LEF is
release 1.0's (own check ``lef equal``). Its scan chains are stitched
anew, so the chain definition is its own.

Synthesis names the new register ``u_control.repeat_left``, and the
crossing entry of the register port's held data names ``u_control.*``,
which covers the REPEAT count.

The metal-only patch that carried the repeat change alone on release 1.3
(``scripts/metal_patch.py``, ``scripts/net_arrivals.tcl``,
``flow/metal_eco.tcl``, ``scripts/mask_layers.py``) is no longer built.
It is described, with its 53 spares and the five tries that found them,
in the run record "Runs 23 and 24: release 1.4's patch and five levels
signed off together", and README.rst names the commit at which it runs.

Result
------

The patched sources synthesize to 39,525 cells. The layout (final DEF md5
2a30de23) reads +27.7 ps setup and +8.0 ps hold in the layout tool's
timer, and sign-off gave +39.7 ps setup at SS (a Gram lane's multiply,
``u_datapath.gen_gram[1].u_lane.b_q[2]`` to ``u_im.low[24]``, in every
mode but shift) and
+7.6 ps hold at FF, 110.5 mW on the workload and a static drop of 2.23% on
VDD (solver macro) and 2.25% on VSS (Gram macro 2) with one bump array
(release run 27, run record "Runs 25 to 27: release 1.4 laid out anew
with the BIST repair", repeated by release runs 29 and 31). Its standard cell
area is 6,733.9 um2 against release 1.3's 6,670.3 um2, and core skew (40.7 ps), hold buffers (5.5%)
and SLVT cells (12.2%) stay well inside their limits. The 950 spares are
all tied and unloaded, each register within 26.84 um of a spare of every
gate type, and the chains hold 467 or 468 flops.
