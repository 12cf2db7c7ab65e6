"""Bit-exact reference model of the dpde estimator."""

from collections import namedtuple

PAS = 8
SAMPLES = 256
TERMS = 9
ENTRIES = 54
TAPS = 4

# Gram entry schedule, as ENTRY_ROW and ENTRY_COL in dpde_pkg (column 9 is y)
ENTRY_ROW = (
    0, 0, 0, 0, 0, 0, 0,
    1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2,
    3, 3, 3, 3,
    4, 4, 4,
    5, 5,
    7,
    0, 1, 2, 3, 4, 5, 7,
    0, 0,
    1, 1,
    2, 2,
    3, 3,
    4, 4,
    5, 5,
    6, 6, 6,
    7,
    8,
    6, 8,
)
ENTRY_COL = (
    0, 1, 2, 3, 4, 5, 7,
    1, 2, 3, 4, 5, 7,
    2, 3, 4, 5, 7,
    3, 4, 5, 7,
    4, 5, 7,
    5, 7,
    7,
    9, 9, 9, 9, 9, 9, 9,
    6, 8,
    6, 8,
    6, 8,
    6, 8,
    6, 8,
    6, 8,
    6, 7, 8,
    8,
    8,
    9, 9,
)
Y_COLUMN = 9


# integer helpers

def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def pack_iq(i, q):
    return (to_unsigned(q, 16) << 16) | to_unsigned(i, 16)


def unpack_iq(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# solver floating point: value m * 2^e, m and e signed

Flt = namedtuple("Flt", "m e")

MANT_BITS = 24
EXP_MIN = -127
EXP_MAX = 127
ZERO = Flt(0, -128)
MANT_MAX = (1 << (MANT_BITS - 1)) - 1
MANT_MIN = -(1 << (MANT_BITS - 1))


def f_word(a):
    return (to_unsigned(a.e, 8) << MANT_BITS) | to_unsigned(a.m, MANT_BITS)


def f_from_word(word):
    return Flt(to_signed(word, MANT_BITS), to_signed(word >> MANT_BITS, 8))


def f_value(a):
    return float(a.m) * 2.0 ** a.e


def signed_width(value):
    if value >= 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def norm(mant, exp):
    if mant == 0:
        return ZERO
    shift = signed_width(mant) - MANT_BITS
    if shift > 0:
        mant >>= shift
    else:
        mant <<= -shift
    exp += shift
    if exp < EXP_MIN:
        return ZERO
    if exp > EXP_MAX:
        return Flt(MANT_MAX if mant > 0 else MANT_MIN, EXP_MAX)
    return Flt(mant, exp)


def is_zero(a):
    return a.m == 0


def fmul(a, b):
    if is_zero(a) or is_zero(b):
        return ZERO
    return norm(a.m * b.m, a.e + b.e)


def align(a, exp):
    # two guard bits, then an arithmetic shift: far-off negative values become -1
    return (a.m << 2) >> (exp - a.e)


def fadd(a, b):
    if is_zero(b):
        return a
    if is_zero(a):
        return b
    exp = max(a.e, b.e)
    return norm(align(a, exp) + align(b, exp), exp - 2)


def fsub(a, b):
    if is_zero(b):
        return a
    if is_zero(a):
        return norm(-b.m, b.e)
    exp = max(a.e, b.e)
    return norm(align(a, exp) - align(b, exp), exp - 2)


def frecip(d):
    assert d.m > 0
    return norm((1 << 46) // d.m, -46 - d.e)


def int_to_f(value):
    return norm(value, 0)


def f_to_q12(a):
    shift = -(a.e + 12)
    if shift > 30:
        return 0
    if shift > 0:
        return sat16(rnd(a.m, shift))
    return sat16(a.m << -shift)


# complex values are (re, im) pairs of Flt

def cmul(a, b):
    return (fsub(fmul(a[0], b[0]), fmul(a[1], b[1])),
            fadd(fmul(a[0], b[1]), fmul(a[1], b[0])))


def cmulc(a, b):
    return (fadd(fmul(a[0], b[0]), fmul(a[1], b[1])),
            fsub(fmul(a[0], b[1]), fmul(a[1], b[0])))


def cscale(a, s):
    return (fmul(a[0], s), fmul(a[1], s))


def csub(a, b):
    return (fsub(a[0], b[0]), fsub(a[1], b[1]))


def c_word(a):
    return (f_word(a[1]) << 32) | f_word(a[0])


# solver

def gram_parts(word):
    return to_signed(word, 32), to_signed(word >> 32, 32)


def load_gram(gram_words, loading):
    """Convert a PA's 54 Gram words into G (upper triangle) and r."""
    gram = [[None] * TERMS for _ in range(TERMS)]
    rhs = [None] * TERMS
    for entry, word in enumerate(gram_words):
        row = ENTRY_ROW[entry]
        col = ENTRY_COL[entry]
        re, im = gram_parts(word)
        if col == Y_COLUMN:
            rhs[row] = (int_to_f(re), int_to_f(im))
        elif row == col:
            gram[row][col] = (int_to_f(re + loading), ZERO)
        else:
            gram[row][col] = (int_to_f(re), int_to_f(im))
    return gram, rhs


def solve_pa(gram_words, loading):
    """Solve one PA. Returns (nine coefficient words, singular flag)."""
    assert len(gram_words) == ENTRIES
    assert 0 <= loading < (1 << 32)
    upper, rhs = load_gram(gram_words, loading)
    pivot = [None] * TERMS
    recip = [None] * TERMS

    # factor G = U^H D U in place
    for j in range(TERMS):
        v = upper[j][j][0]
        for k in range(j):
            u = upper[k][j]
            t = fadd(fmul(u[0], u[0]), fmul(u[1], u[1]))
            v = fsub(v, fmul(t, pivot[k]))
        if v.m <= 0:
            return [0] * TERMS, True
        pivot[j] = v
        recip[j] = frecip(v)
        for i in range(j + 1, TERMS):
            w = upper[j][i]
            for k in range(j):
                w = csub(w, cscale(cmulc(upper[k][j], upper[k][i]), pivot[k]))
            upper[j][i] = cscale(w, recip[j])

    # forward, U^H z = r
    z = [None] * TERMS
    for i in range(TERMS):
        acc = rhs[i]
        for k in range(i):
            acc = csub(acc, cmulc(upper[k][i], z[k]))
        z[i] = acc

    # diagonal
    for i in range(TERMS):
        z[i] = cscale(z[i], recip[i])

    # back, U c = z
    coef = [None] * TERMS
    for i in range(TERMS - 1, -1, -1):
        acc = z[i]
        for k in range(i + 1, TERMS):
            acc = csub(acc, cmul(upper[i][k], coef[k]))
        coef[i] = acc

    words = [pack_iq(f_to_q12(c[0]), f_to_q12(c[1])) for c in coef]
    return words, False


# DFE bus and sample words

def pack_sample(x_i, x_q, y_i, y_q):
    return (pack_iq(y_i, y_q) << 32) | pack_iq(x_i, x_q)


def unpack_sample(word):
    x_i, x_q = unpack_iq(word)
    y_i, y_q = unpack_iq(word >> 32)
    return x_i, x_q, y_i, y_q


def interleave(pa_words):
    """Bit 8k + p of the beat is bit k of PA p's 64-bit word."""
    beat = 0
    for pa, word in enumerate(pa_words):
        for bit in range(64):
            if (word >> bit) & 1:
                beat |= 1 << (PAS * bit + pa)
    return beat


def deinterleave(beat):
    words = [0] * PAS
    for pa in range(PAS):
        for bit in range(64):
            if (beat >> (PAS * bit + pa)) & 1:
                words[pa] |= 1 << bit
    return words


# reflected wave

def coupling_index(pa, source, tap):
    return 32 * pa + 4 * source + tap


def reflect(coupling_words, capture):
    """b_p[n] as (i, q) for every PA p and sample n of one capture.

    capture[p][n] is PA p's (x_i, x_q, y_i, y_q); samples before 0 are zero.
    """
    waves = []
    for pa in range(PAS):
        wave = []
        for n in range(SAMPLES):
            acc_i = 0
            acc_q = 0
            for source in range(PAS):
                for tap in range(TAPS):
                    if n - tap < 0:
                        continue
                    c_i, c_q = unpack_iq(coupling_words[coupling_index(pa, source, tap)])
                    y_i, y_q = capture[source][n - tap][2:]
                    acc_i += c_i * y_i - c_q * y_q
                    acc_q += c_i * y_q + c_q * y_i
            assert -(1 << 37) <= acc_i < (1 << 37) and -(1 << 37) <= acc_q < (1 << 37)
            wave.append((sat16(rnd(acc_i, 15)), sat16(rnd(acc_q, 15))))
        waves.append(wave)
    return waves


# basis terms

def magnitudes(x_i, x_q):
    m2 = min(65535, rnd(x_i * x_i + x_q * x_q, 15))
    m4 = min(65535, rnd(m2 * m2, 15))
    return m2, m4


def scale(value, magnitude):
    return (sat16(rnd(value[0] * magnitude, 15)), sat16(rnd(value[1] * magnitude, 15)))


def basis(samples, wave):
    """Nine (i, q) terms for every sample of one PA in one capture."""
    terms = []
    previous = [(0, 0)] * 3
    previous_wave = (0, 0)
    for n in range(SAMPLES):
        x_i, x_q = samples[n][:2]
        m2, m4 = magnitudes(x_i, x_q)
        x = (x_i, x_q)
        current = [x, scale(x, m2), scale(x, m4)]
        terms.append(current + previous + [wave[n], previous_wave, scale(wave[n], m2)])
        previous = current
        previous_wave = wave[n]
    return terms


# Gram products and accumulation

def product(a, b):
    """Rounded conj(a) * b as (re, im)."""
    re = rnd(a[0] * b[0] + a[1] * b[1], 11)
    im = rnd(a[0] * b[1] - a[1] * b[0], 11)
    return re, im


def gram_word(re, im):
    return (to_unsigned(im, 32) << 32) | to_unsigned(re, 32)


def entry_product(terms, output, entry):
    row = ENTRY_ROW[entry]
    col = ENTRY_COL[entry]
    return product(terms[row], output if col == Y_COLUMN else terms[col])


def accumulate(gram, terms, outputs):
    """Add one PA's capture into its 54 (re, im) sums; None marks an entry not yet written."""
    for n in range(SAMPLES):
        for entry in range(ENTRIES):
            re, im = entry_product(terms[n], outputs[n], entry)
            if gram[entry] is None:
                gram[entry] = (re, im)
            else:
                gram[entry] = (gram[entry][0] + re, gram[entry][1] + im)
            assert -(1 << 31) <= gram[entry][0] < (1 << 31)
            assert -(1 << 31) <= gram[entry][1] < (1 << 31)


# whole estimate

Estimate = namedtuple("Estimate", "gram coef singular waves terms")


def estimate(coupling_words, captures, loading):
    """Run one estimate over 1 to 4 captures.

    Returns the final Gram words (8 x 54), the 72 coefficient words in link
    order, the singular mask, and the reflected waves and basis terms of the
    last capture.
    """
    assert 1 <= len(captures) <= 4
    coupling_words = [to_unsigned(word, 32) for word in coupling_words]
    captures = [[[tuple(int(v) for v in sample) for sample in pa_samples]
                 for pa_samples in capture] for capture in captures]
    sums = [[None] * ENTRIES for _ in range(PAS)]
    for capture in captures:
        waves = reflect(coupling_words, capture)
        terms = []
        for pa in range(PAS):
            pa_terms = basis(capture[pa], waves[pa])
            outputs = [(sample[2], sample[3]) for sample in capture[pa]]
            accumulate(sums[pa], pa_terms, outputs)
            terms.append(pa_terms)
    gram = [[gram_word(*entry) for entry in pa_sums] for pa_sums in sums]
    coef = []
    singular = 0
    for pa in range(PAS):
        words, flag = solve_pa(gram[pa], loading)
        coef.extend(words)
        singular |= int(flag) << pa
    return Estimate(gram, coef, singular, waves, terms)


# COMMAND register and runs of estimates

COMMAND_ABORT = 1 << 31
COUNT_MIN = 1
COUNT_MAX = 4
REPEAT_MAX = 15

Command = namedtuple("Command", "abort count repeat")


def decode_command(word):
    """Bit 31 abort, bits 2:0 the capture count, bits 7:4 REPEAT; the other bits are ignored."""
    word = to_unsigned(word, 32)
    return Command(bool(word >> 31), word & 0x7, (word >> 4) & 0xF)


def command_word(count, repeat=0):
    assert 0 <= count <= 7 and 0 <= repeat <= REPEAT_MAX
    return (repeat << 4) | count


def start_accepted(command, idle=True, coupling_loaded=True):
    """A START is accepted for a count of 1 to 4 on an idle core whose coupling memory is loaded.

    REPEAT plays no part in the decision.
    """
    if isinstance(command, int):
        command = decode_command(command)
    return not command.abort and COUNT_MIN <= command.count <= COUNT_MAX and idle and coupling_loaded


def run(coupling_words, captures, loading, command):
    """The estimates of one accepted START, in order.

    A START with REPEAT N runs N + 1 estimates, each over its own `count`
    fresh captures, taken from `captures` in the order the DFE streams them,
    and each with the START's LOADING.
    """
    if isinstance(command, int):
        command = decode_command(command)
    if not start_accepted(command):
        raise ValueError("COMMAND 0x%08x does not start a run" % command_word(command.count, command.repeat))
    needed = (command.repeat + 1) * command.count
    if len(captures) < needed:
        raise ValueError("a run of %d estimates over %d captures needs %d captures, %d given"
                         % (command.repeat + 1, command.count, needed, len(captures)))
    return [estimate(coupling_words, captures[first:first + command.count], loading)
            for first in range(0, needed, command.count)]


Outcome = namedtuple("Outcome", "frames done aborted")


def abort_outcome(repeat, frames_taken, next_armed):
    """Frames sent, done and aborted after an abort takes effect in a run.

    `frames_taken` counts the estimates whose 72nd word was taken before the
    abort's acknowledge, and `next_armed` tells whether the estimate after
    them had been armed when the abort took effect (False in the gap). done
    is sticky, so it shows any earlier estimate that software did not clear.
    """
    estimates = repeat + 1
    assert 0 <= frames_taken <= estimates
    if frames_taken == estimates:
        return Outcome(estimates, True, False)
    if frames_taken == 0 or next_armed:
        return Outcome(frames_taken, frames_taken > 0, True)
    return Outcome(frames_taken, True, False)
