#!/usr/bin/env python3
"""Write the test vectors under tests/cases and tests/repeat from the reference model."""

import argparse
import math
import os
import random
import sys

import numpy as np

import dpde_model as model

FULL_SCALE = 32768.0

# Signals are made with Python's own generator and plain float arithmetic
# (no libm or numpy calls), so the vectors come out the same on every machine.

HALFBAND = (-1.0 / 32, 0.0, 9.0 / 32, 16.0 / 32, 9.0 / 32, 0.0, -1.0 / 32)

# generating coefficients of one PA, terms 0 to 8
BASE_COEF = (
    complex(0.95, 0.05),
    complex(-0.10, 0.03),
    complex(0.012, -0.004),
    complex(0.06, -0.02),
    complex(-0.008, 0.003),
    complex(0.001, 0.0),
    complex(0.20, 0.08),
    complex(-0.04, 0.03),
    complex(-0.03, 0.01),
)

WORKLOAD_RMS = 0.25
PEAK = 0.9
WORKLOAD_LOADING = 16

# the envelope case is singular below a LOADING of about 32
ENVELOPE_LOADING = 64


def quantize(value):
    return max(-32768, min(32767, math.floor(value * FULL_SCALE + 0.5)))


def unit_phase(rng):
    while True:
        z = complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0))
        if abs(z) > 1e-3:
            return z / abs(z)


def make_coupling(rng):
    """Quantized C[p][q][k] of a small linear array, strongest between neighbours."""
    words = [0] * 256
    values = {}
    for pa in range(model.PAS):
        for source in range(model.PAS):
            distance = abs(pa - source)
            strength = 0.10 if distance == 0 else 0.15 / (distance * distance)
            for tap in range(model.TAPS):
                c = strength * 0.5 ** tap * unit_phase(rng)
                c_i = quantize(c.real)
                c_q = quantize(c.imag)
                words[model.coupling_index(pa, source, tap)] = model.pack_iq(c_i, c_q)
                values[pa, source, tap] = complex(c_i, c_q) / FULL_SCALE
    return words, values


def make_input(rng, rms):
    """Band-limited complex Gaussian input, peaks clipped in magnitude."""
    white = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) for _ in range(model.SAMPLES + 6)]
    shaped = []
    for n in range(model.SAMPLES):
        acc = 0j
        for tap, weight in enumerate(HALFBAND):
            acc += weight * white[n + tap]
        shaped.append(acc)
    power = sum((v * v.conjugate()).real for v in shaped) / len(shaped)
    gain = rms / math.sqrt(power)
    x = []
    for v in shaped:
        v *= gain
        if abs(v) > PEAK:
            v *= PEAK / abs(v)
        x.append(complex(quantize(v.real), quantize(v.imag)) / FULL_SCALE)
    return x


def make_coef(rng):
    return [c * complex(1.0 + 0.1 * rng.gauss(0.0, 1.0), 0.1 * rng.gauss(0.0, 1.0)) for c in BASE_COEF]


def float_terms(x, wave):
    terms = []
    for n in range(model.SAMPLES):
        past = x[n - 1] if n > 0 else 0j
        past_wave = wave[n - 1] if n > 0 else 0j
        m2 = abs(x[n]) ** 2
        m2_past = abs(past) ** 2
        terms.append((x[n], x[n] * m2, x[n] * m2 * m2,
                      past, past * m2_past, past * m2_past * m2_past,
                      wave[n], past_wave, wave[n] * m2))
    return terms


def float_reflect(coupling, outputs):
    waves = []
    for pa in range(model.PAS):
        wave = []
        for n in range(model.SAMPLES):
            acc = 0j
            for source in range(model.PAS):
                for tap in range(model.TAPS):
                    if n >= tap:
                        acc += coupling[pa, source, tap] * outputs[source][n - tap]
            wave.append(acc)
        waves.append(wave)
    return waves


def make_capture(rng, coupling, coefs, rms, silent=()):
    """One capture of the coupled subarray.

    Each output depends on the reflected wave, which depends on every
    output, so we iterate to the fixed point before quantizing.
    """
    inputs = [make_input(rng, rms) for _ in range(model.PAS)]
    for pa in silent:
        inputs[pa] = [0j] * model.SAMPLES
    outputs = [[0j] * model.SAMPLES for _ in range(model.PAS)]
    for _ in range(12):
        waves = float_reflect(coupling, outputs)
        outputs = []
        for pa in range(model.PAS):
            terms = float_terms(inputs[pa], waves[pa])
            outputs.append([sum(c * t for c, t in zip(coefs[pa], row)) for row in terms])
    for pa in silent:
        outputs[pa] = [0j] * model.SAMPLES
    capture = []
    for pa in range(model.PAS):
        samples = []
        for x, y in zip(inputs[pa], outputs[pa]):
            samples.append((quantize(x.real), quantize(x.imag), quantize(y.real), quantize(y.imag)))
        capture.append(samples)
    return capture


def make_fullscale_capture(rng):
    corners = (-32768, -32767, 32767, 0)
    capture = []
    for _ in range(model.PAS):
        samples = []
        for _ in range(model.SAMPLES):
            sample = []
            for _ in range(4):
                if rng.random() < 0.7:
                    sample.append(rng.choice(corners))
                else:
                    sample.append(rng.randint(-32768, 32767))
            samples.append(tuple(sample))
        capture.append(samples)
    return capture


def make_envelope_capture(rng):
    """Constant-envelope input at exactly full scale, random outputs.

    With |x| = 1, m2 and m4 are 32768 and the scaled terms equal x, so
    terms 0 to 2 (and 3 to 5) are identical and only LOADING keeps the
    matrix solvable. The pivots then cancel to a few LOADING units, which
    magnifies a one-LSB error anywhere in the solver.
    """
    corners = ((-32768, 0), (0, -32768))
    capture = []
    for _ in range(model.PAS):
        samples = []
        for _ in range(model.SAMPLES):
            x_i, x_q = rng.choice(corners)
            samples.append((x_i, x_q, rng.randint(-16384, 16383), rng.randint(-16384, 16383)))
        capture.append(samples)
    return capture


def make_fullscale_coupling(rng):
    corners = (-32768, 32767)
    return [model.pack_iq(rng.choice(corners), rng.choice(corners)) for _ in range(256)]


# cases

def workload_case(seed, count, silent=(), loading=WORKLOAD_LOADING):
    rng = random.Random(seed)
    coupling_words, coupling = make_coupling(rng)
    coefs = [make_coef(rng) for _ in range(model.PAS)]
    captures = [make_capture(rng, coupling, coefs, WORKLOAD_RMS, silent) for _ in range(count)]
    return coupling_words, captures, loading, coefs


def build_cases():
    cases = {}
    cases["workload"] = workload_case(1, 4)
    cases["single"] = workload_case(2, 1)
    coupling_words, _ = make_coupling(random.Random(3))
    zero_capture = [[(0, 0, 0, 0)] * model.SAMPLES for _ in range(model.PAS)]
    cases["zero"] = (coupling_words, [zero_capture], 0, None)
    rng = random.Random(4)
    cases["fullscale"] = (make_fullscale_coupling(rng), [make_fullscale_capture(rng)], 0xFFFFFFFF, None)
    cases["partial"] = workload_case(5, 1, silent=(3,), loading=0)
    rng = random.Random(6)
    coupling_words, _ = make_coupling(rng)
    cases["envelope"] = (coupling_words, [make_envelope_capture(rng)], ENVELOPE_LOADING, None)
    return cases


EXPECTED_SINGULAR = {"workload": 0x00, "single": 0x00, "zero": 0xFF, "partial": 0x08, "envelope": 0x00}


# runs of estimates: one pool of captures that a run takes in order, so that
# every estimate of a run sees its own data

REPEAT_POOL = 16
REPEAT_COUNTS = (1, 4)
REPEAT_LOADINGS = (0, WORKLOAD_LOADING)

# Silent PAs in some captures make the singular bits change from one
# estimate of a count-1 run to the next at LOADING 0.
REPEAT_SILENT = {1: (3,), 3: (6,), 6: (0, 5), 10: (7,), 13: (1, 2, 4)}


def repeat_pool(seed=7):
    rng = random.Random(seed)
    coupling_words, coupling = make_coupling(rng)
    coefs = [make_coef(rng) for _ in range(model.PAS)]
    captures = [make_capture(rng, coupling, coefs, WORKLOAD_RMS, REPEAT_SILENT.get(index, ()))
                for index in range(REPEAT_POOL)]
    return coupling_words, captures


def repeat_runs(coupling_words, captures):
    """The estimates of the longest run that the pool gives, for each count and loading."""
    runs = {}
    for count in REPEAT_COUNTS:
        for loading_index, loading in enumerate(REPEAT_LOADINGS):
            command = model.command_word(count, len(captures) // count - 1)
            runs[count, loading_index] = model.run(coupling_words, captures, loading, command)
    return runs


def expected_repeat_singular(count, loading_index, index):
    if count != 1 or REPEAT_LOADINGS[loading_index] != 0:
        return 0
    return sum(1 << pa for pa in REPEAT_SILENT.get(index, ()))


# files

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(directory, coupling_words, captures, loading, result):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.startswith("capture") and name.endswith(".hex"):
            os.remove(os.path.join(directory, name))
    write_lines(os.path.join(directory, "coupling.hex"), ["%08x" % word for word in coupling_words])
    for index, capture in enumerate(captures):
        beats = []
        for n in range(model.SAMPLES):
            beat = model.interleave([model.pack_sample(*capture[pa][n]) for pa in range(model.PAS)])
            beats.append("%0128x" % beat)
        write_lines(os.path.join(directory, "capture%d.hex" % index), beats)
    write_lines(os.path.join(directory, "config.hex"), ["%08x" % len(captures), "%08x" % loading])
    write_lines(os.path.join(directory, "coef.hex"), ["%08x" % word for word in result.coef])
    write_lines(os.path.join(directory, "singular.hex"), ["%02x" % result.singular])
    write_lines(os.path.join(directory, "gram.hex"),
                ["%016x" % word for pa_words in result.gram for word in pa_words])
    write_lines(os.path.join(directory, "reflect.hex"),
                ["%08x" % model.pack_iq(*wave) for pa_wave in result.waves for wave in pa_wave])
    write_lines(os.path.join(directory, "basis.hex"),
                ["%08x" % model.pack_iq(*term)
                 for pa_terms in result.terms for row in pa_terms for term in row])


def write_repeat(directory, coupling_words, captures, runs):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.endswith(".hex"):
            os.remove(os.path.join(directory, name))
    write_lines(os.path.join(directory, "coupling.hex"), ["%08x" % word for word in coupling_words])
    for index, capture in enumerate(captures):
        beats = []
        for n in range(model.SAMPLES):
            beat = model.interleave([model.pack_sample(*capture[pa][n]) for pa in range(model.PAS)])
            beats.append("%0128x" % beat)
        write_lines(os.path.join(directory, "capture%d.hex" % index), beats)
    write_lines(os.path.join(directory, "config.hex"),
                ["%08x" % len(captures)] + ["%08x" % loading for loading in REPEAT_LOADINGS])
    for (count, loading_index), results in runs.items():
        suffix = "c%d_l%d" % (count, loading_index)
        write_lines(os.path.join(directory, "coef_%s.hex" % suffix),
                    ["%08x" % word for result in results for word in result.coef])
        write_lines(os.path.join(directory, "singular_%s.hex" % suffix),
                    ["%02x" % result.singular for result in results])


def check_repeat(runs):
    """Each estimate must differ from the one before it and from the other LOADING's.

    Otherwise the bench could not tell a stale capture or a resampled
    LOADING from the right one.
    """
    problems = []
    for (count, loading_index), results in runs.items():
        for index, result in enumerate(results):
            if index > 0 and result.coef == results[index - 1].coef:
                problems.append("count %d, loading %d: estimates %d and %d give the same words"
                                % (count, loading_index, index - 1, index))
            other = runs[count, 1 - loading_index][index]
            if result.coef == other.coef:
                problems.append("count %d: estimate %d gives the same words at both loadings" % (count, index))
            expected = expected_repeat_singular(count, loading_index, index)
            if result.singular != expected:
                problems.append("count %d, loading %d: estimate %d singular %02x, expected %02x"
                                % (count, loading_index, index, result.singular, expected))
    return problems


# figures

def gram_matrix(words, loading):
    g = np.zeros((model.TERMS, model.TERMS), dtype=complex)
    r = np.zeros(model.TERMS, dtype=complex)
    for entry, word in enumerate(words):
        re, im = model.gram_parts(word)
        row = model.ENTRY_ROW[entry]
        col = model.ENTRY_COL[entry]
        if col == model.Y_COLUMN:
            r[row] = complex(re, im)
        elif row == col:
            g[row, row] = re + loading
        else:
            g[row, col] = complex(re, im)
            g[col, row] = complex(re, -im)
    return g, r


def coef_vector(words):
    return np.array([complex(*model.unpack_iq(word)) for word in words]) / 4096.0


def corner_counts(coupling_words, captures, result):
    """How often the fullscale case hits each clip and saturation."""
    counts = dict.fromkeys(("b_sat", "m2_clip", "m4_clip", "term_sat"), 0)
    for capture in captures:
        waves = model.reflect(coupling_words, capture)
        for pa in range(model.PAS):
            for n, sample in enumerate(capture[pa]):
                m2, m4 = model.magnitudes(sample[0], sample[1])
                counts["m2_clip"] += m2 == 65535
                counts["m4_clip"] += m4 == 65535
                counts["b_sat"] += sum(abs(v) >= 32767 for v in waves[pa][n])
    for pa_terms in result.terms:
        for row in pa_terms:
            for t in (1, 2, 8):
                counts["term_sat"] += sum(v in (-32768, 32767) for v in row[t])
    return counts


def report(name, case, result):
    coupling_words, captures, loading, coefs = case
    print("%-9s captures %d  loading %d  singular %02x" % (name, len(captures), loading, result.singular))
    if name == "fullscale":
        counts = corner_counts(coupling_words, captures, result)
        print("          " + "  ".join("%s %d" % item for item in counts.items()))
    if coefs is None:
        return
    for pa in range(model.PAS):
        if (result.singular >> pa) & 1:
            continue
        words = result.coef[model.TERMS * pa:model.TERMS * (pa + 1)]
        got = coef_vector(words)
        true = np.array(coefs[pa])
        g, r = gram_matrix(result.gram[pa], loading)
        exact = np.linalg.solve(g, r)
        scale = np.linalg.norm(true)
        print("          PA %d  vs generator %.2e  vs double-precision solve %.2e"
              % (pa, np.linalg.norm(got - true) / scale, np.linalg.norm(got - exact) / scale))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--repeat-out", default=os.path.join(root, "tests", "repeat"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    failed = False
    for name, case in build_cases().items():
        coupling_words, captures, loading, _ = case
        result = model.estimate(coupling_words, captures, loading)
        write_case(os.path.join(args.out, name), coupling_words, captures, loading, result)
        if not args.quiet:
            report(name, case, result)
        expected = EXPECTED_SINGULAR.get(name)
        if expected is not None and result.singular != expected:
            print("%s: singular %02x, expected %02x" % (name, result.singular, expected))
            failed = True

    coupling_words, captures = repeat_pool()
    runs = repeat_runs(coupling_words, captures)
    write_repeat(args.repeat_out, coupling_words, captures, runs)
    if not args.quiet:
        for (count, loading_index), results in runs.items():
            print("repeat    count %d  loading %d  estimates %d  singular %s"
                  % (count, REPEAT_LOADINGS[loading_index], len(results),
                     " ".join("%02x" % result.singular for result in results)))
    for problem in check_repeat(runs):
        print(problem)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
