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
registers are specified in the interface specification (``doc/interface.rst``).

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
cell count per unit is in the run record of the first synthesis
(``runs/01_first_synthesis.rst``).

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
standard cells (5,184 um2) and 7,327 um2 of macros by their LEF outlines.
At 46% starting utilization and 1.6:1 this gives a core of 213.84 x
132.84 um (45.9% after rounding to whole rows and sites) and a die of
216.00 x 135.00 um. A later RTL change needs a reason from a report, a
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
solver and BIST. Core skew must stay within 80 ps. The macros' clock pins
hang on the register tree with a planned early offset of about 40 ps, so the
macros' 55 ps hold requirement (50 ps plus the 10% derate) is met with few
delay cells and read paths gain time. Hold buffers must stay under 10% of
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
crossing. In shift every macro's chip and write enables are held low.

MBIST runs March C- with a solid and a checkerboard background on all 14
macros in parallel at the core clock, 20 operations per word over 256
addresses, 5,120 cycles plus setup, well inside the 50,000-cycle budget.
Each wrapper compares its own read data, so pass and fail are a comparison
per macro. No signature register is used, since a compacted response can alias: the
abstract of "Aliasing properties of circular MISRs" (Edirisooriya and
Robinson) shows that the aliasing probability can be much larger than its
asymptotic value.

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
