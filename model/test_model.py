#!/usr/bin/env python3
"""Self-checks of the reference model and of the committed test cases."""

import filecmp
import os
import random
import re
import shutil
import sys
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpde_model as model
import make_cases

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
CASES = os.path.join(ROOT, "tests", "cases")
REPEAT = os.path.join(ROOT, "tests", "repeat")
PACKAGE = os.path.join(ROOT, "rtl", "dpde_pkg.sv")

# Every check below is a function that raises AssertionError. Each is run
# once on the model and once on a deliberately broken input, where it must
# fail, so that a check that cannot see a fault does not pass silently.


def exact(a):
    return Fraction(a.m) * Fraction(2) ** a.e


def ulp(a):
    return Fraction(2) ** a.e


def random_float(rng, exp_range=40):
    if rng.random() < 0.05:
        return model.ZERO
    mant = rng.randint(1 << 22, (1 << 23) - 1)
    if rng.random() < 0.5:
        mant = -rng.randint((1 << 22) + 1, 1 << 23)
    return model.Flt(mant, rng.randint(-exp_range, exp_range))


def check_normalized(a):
    if a == model.ZERO:
        return
    assert (1 << 22) <= a.m < (1 << 23) or -(1 << 23) <= a.m < -(1 << 22), a
    assert model.EXP_MIN <= a.e <= model.EXP_MAX, a


# float operations against exact rational arithmetic

def check_float_ops(ops, trials=4000, seed=11):
    fmul, fadd, fsub, frecip, int_to_f, f_to_q12 = ops
    rng = random.Random(seed)
    for _ in range(trials):
        a = random_float(rng)
        b = random_float(rng)
        if rng.random() < 0.3 and a != model.ZERO and b != model.ZERO:
            b = model.Flt(b.m, a.e + rng.randint(-3, 3))
        expo = max(a.e, b.e)

        # multiply: truncation towards minus infinity, below one ulp
        r = fmul(a, b)
        check_normalized(r)
        error = exact(a) * exact(b) - exact(r)
        if r == model.ZERO:
            assert a == model.ZERO or b == model.ZERO
        else:
            assert 0 <= error < ulp(r), ("fmul", a, b, r)

        # add and subtract: only the operand with the smaller exponent is
        # truncated, at the second guard bit, before the result is truncated
        guard = Fraction(2) ** (expo - 2)
        r = fadd(a, b)
        check_normalized(r)
        error = exact(a) + exact(b) - exact(r)
        result_ulp = ulp(r) if r != model.ZERO else 0
        if a == model.ZERO or b == model.ZERO:
            assert error == 0, ("fadd", a, b, r)
        else:
            assert 0 <= error < guard + result_ulp, ("fadd", a, b, r)

        r = fsub(a, b)
        check_normalized(r)
        error = exact(a) - exact(b) - exact(r)
        result_ulp = ulp(r) if r != model.ZERO else 0
        if a == model.ZERO or b == model.ZERO:
            assert error == 0, ("fsub", a, b, r)
        else:
            assert -guard < error < result_ulp, ("fsub", a, b, r)

        # near cancellation, where the guard bits decide the result
        sign = rng.choice((1, -1))
        shift = rng.randint(1, 2)
        a = model.Flt(sign * ((1 << 22) + rng.randint(1, 50)), rng.randint(-40, 40))
        b = model.Flt(-sign * ((1 << 23) - rng.randint(1, 50)), a.e - shift)
        r = fadd(a, b)
        error = exact(a) + exact(b) - exact(r)
        assert 0 <= error < Fraction(2) ** (a.e - 2) + ulp(r), ("fadd", a, b, r)
        r = fsub(a, model.Flt(-b.m, b.e))
        error = exact(a) + exact(b) - exact(r)
        assert -Fraction(2) ** (a.e - 2) < error < ulp(r), ("fsub", a, b, r)

        # reciprocal of a positive value
        if a.m > 0:
            r = frecip(a)
            check_normalized(r)
            error = 1 / exact(a) - exact(r)
            assert 0 <= error < ulp(r), ("frecip", a, r)

        # integer conversion
        value = rng.randint(-(1 << 34), 1 << 34)
        r = int_to_f(value)
        check_normalized(r)
        error = value - exact(r)
        assert 0 <= error < (ulp(r) if r != model.ZERO else 1), ("int_to_f", value, r)

        # Q3.12 conversion, rounding half up, then saturation
        c = random_float(rng, exp_range=0)
        c = model.Flt(c.m, rng.randint(-50, -5)) if c != model.ZERO else c
        expected = (exact(c) * 4096 + Fraction(1, 2)).__floor__()
        assert f_to_q12(c) == max(-32768, min(32767, expected)), ("f_to_q12", c)


MODEL_OPS = (model.fmul, model.fadd, model.fsub, model.frecip, model.int_to_f, model.f_to_q12)


def rounding_fmul(a, b):
    # rounds to nearest instead of truncating
    if model.is_zero(a) or model.is_zero(b):
        return model.ZERO
    product = a.m * b.m
    shift = model.signed_width(product) - model.MANT_BITS
    return model.norm((product + (1 << (shift - 1))) >> shift << shift, a.e + b.e)


def no_guard_fadd(a, b):
    if model.is_zero(a) or model.is_zero(b):
        return model.fadd(a, b)
    exp = max(a.e, b.e)
    return model.norm((a.m >> (exp - a.e)) + (b.m >> (exp - b.e)), exp)


# solver against numpy

def gram_words_from(g, r):
    words = []
    for entry in range(model.ENTRIES):
        row = model.ENTRY_ROW[entry]
        col = model.ENTRY_COL[entry]
        value = r[row] if col == model.Y_COLUMN else g[row, col]
        words.append(model.gram_word(int(round(value.real)), int(round(value.imag))))
    return words


def check_solver(solve, trials=40, seed=12, tolerance=4.0 / 4096):
    rng = np.random.default_rng(seed)
    for _ in range(trials):
        phi = (rng.standard_normal((256, 9)) + 1j * rng.standard_normal((256, 9))) * 3000
        coef = (rng.standard_normal(9) + 1j * rng.standard_normal(9)) * 0.5
        y = phi @ coef
        words = gram_words_from(phi.conj().T @ phi / 2048, phi.conj().T @ y / 2048)
        g, r = make_cases.gram_matrix(words, 0)
        words_out, singular = solve(words, 0)
        assert not singular
        error = np.max(np.abs(make_cases.coef_vector(words_out) - np.linalg.solve(g, r)))
        assert error < tolerance, error

    # a zero Gram matrix stops at the first pivot
    words_out, singular = solve([0] * model.ENTRIES, 0)
    assert singular and words_out == [0] * model.TERMS


def solve_without_conjugate(words, loading):
    with mock.patch.object(model, "cmulc", model.cmul):
        return model.solve_pa(words, loading)


# interleave

def check_interleave(interleave, deinterleave, trials=200, seed=13):
    rng = random.Random(seed)
    assert interleave([0, 0, 0, 0, 0, 1 << 3, 0, 0]) == 1 << (8 * 3 + 5)
    for _ in range(trials):
        words = [rng.getrandbits(64) for _ in range(model.PAS)]
        beat = interleave(words)
        assert beat < (1 << 512)
        assert deinterleave(beat) == words
    sample = model.pack_sample(1, -2, 3, -4)
    assert sample == 0xfffc0003fffe0001
    assert model.unpack_sample(sample) == (1, -2, 3, -4)


def pa_major_interleave(words):
    beat = 0
    for pa, word in enumerate(words):
        beat |= word << (64 * pa)
    return beat


# rounding and saturation corners

def check_corners():
    rnd = model.rnd
    assert rnd(1, 1) == 1 and rnd(-1, 1) == 0 and rnd(-3, 1) == -1
    assert rnd(-(1 << 14), 15) == 0 and rnd(-(1 << 14) - 1, 15) == -1
    assert model.sat16(32768) == 32767 and model.sat16(-32769) == -32768

    # m2 and m4 clip at full scale
    assert model.magnitudes(-32768, -32768) == (65535, 65535)
    assert model.magnitudes(32767, 0) == (32766, 32764)
    assert model.magnitudes(27555, 27555) == (46343, 65535)
    assert model.magnitudes(27500, 27500) == (46158, 65020)

    # scaled terms saturate
    assert model.scale((-32768, 32767), 65535) == (-32768, 32767)
    assert model.scale((-32768, 1), 32768) == (-32768, 1)

    # the largest rounded product is 2^20
    assert model.product((-32768, -32768), (-32768, -32768)) == (1 << 20, 0)
    assert model.product((-32768, 32767), (32767, -32768)) == (-(1 << 20) + 32, 32)

    # reflected wave saturates at full-scale coupling and outputs
    coupling = [model.pack_iq(-32768, -32768)] * 256
    capture = [[(0, 0, -32768, -32768)] * model.SAMPLES for _ in range(model.PAS)]
    waves = model.reflect(coupling, capture)
    assert waves[0][0] == (0, 32767) and waves[7][255] == (0, 32767)

    # float range and conversions
    assert model.norm(1, -150) == model.ZERO
    assert model.norm(-1, 200) == model.Flt(-(1 << 23), 127)
    assert model.norm(1 << 40, 120) == model.Flt((1 << 23) - 1, 127)
    assert model.f_word(model.ZERO) == 0x80000000
    assert model.f_to_q12(model.Flt((1 << 23) - 1, 127)) == 32767
    assert model.f_to_q12(model.Flt(-(1 << 23), -8)) == -32768
    assert model.f_to_q12(model.Flt((1 << 22), -35)) == 1
    assert model.f_to_q12(model.Flt(-(1 << 22), -36)) == 0
    assert model.f_to_q12(model.Flt(-(1 << 22), -35)) == 0
    assert model.f_to_q12(model.Flt(-(1 << 23), -35)) == -1
    assert model.frecip(model.Flt(1 << 22, -22)) == model.Flt(1 << 22, -22)

    # diagonal loading is added as a wide integer before conversion
    words = [0] * model.ENTRIES
    words[0] = model.gram_word(-1, 12345)
    upper, _ = model.load_gram(words, 0xFFFFFFFF)
    assert upper[0][0] == (model.int_to_f(0xFFFFFFFE), model.ZERO)


def truncating_rnd(value, shift):
    return value >> shift


# Gram accumulation: only the first update of an estimate skips the read

def check_accumulation(estimate, seed=14):
    rng = random.Random(seed)
    coupling = [rng.getrandbits(32) for _ in range(256)]
    captures = []
    for _ in range(2):
        captures.append([[tuple(rng.randint(-9000, 9000) for _ in range(4))
                          for _ in range(model.SAMPLES)] for _ in range(model.PAS)])
    both = estimate(coupling, captures, 0).gram
    first = estimate(coupling, captures[:1], 0).gram
    second = estimate(coupling, captures[1:], 0).gram
    for pa in range(model.PAS):
        for entry in range(model.ENTRIES):
            one = model.gram_parts(first[pa][entry])
            two = model.gram_parts(second[pa][entry])
            assert model.gram_parts(both[pa][entry]) == (one[0] + two[0], one[1] + two[1])

    # a one-capture sum covers every sample, not just the last
    terms = model.basis(captures[0][0], model.reflect(coupling, captures[0])[0])
    total = [0, 0]
    for n in range(model.SAMPLES):
        re, im = model.product(terms[n][0], terms[n][0])
        total[0] += re
        total[1] += im
    assert model.gram_parts(first[0][0]) == tuple(total)


MODEL_ACCUMULATE = model.accumulate


def overwriting_accumulate(gram, terms, outputs):
    # every capture writes without reading
    for entry in range(model.ENTRIES):
        gram[entry] = None
    MODEL_ACCUMULATE(gram, terms, outputs)


def estimate_with_overwrite(*args):
    with mock.patch.object(model, "accumulate", overwriting_accumulate):
        return model.estimate(*args)


# entry order against the RTL package

def package_table(text, name):
    match = re.search(r"localparam int %s \[ENTRIES\] = '\{(.*?)\};" % name, text, re.S)
    assert match, name
    return tuple(int(v) for v in re.findall(r"\d+", match.group(1)))


def check_entry_order(package_text):
    rows = package_table(package_text, "ENTRY_ROW")
    cols = package_table(package_text, "ENTRY_COL")
    assert rows == model.ENTRY_ROW and cols == model.ENTRY_COL
    pairs = list(zip(rows, cols))
    assert len(set(pairs)) == model.ENTRIES
    assert all(row <= col for row, col in pairs)

    # the 35 entries without terms 6 and 8 come first
    assert all(6 not in pair and 8 not in pair for pair in pairs[:35])
    assert all(6 in pair or 8 in pair for pair in pairs[35:])


# committed cases against a fresh run

def compare_trees(expected, actual, ignore=()):
    compared = filecmp.dircmp(expected, actual, ignore=list(ignore))
    assert not compared.left_only and not compared.right_only, (compared.left_only, compared.right_only)
    for name in compared.common_dirs:
        compare_trees(os.path.join(expected, name), os.path.join(actual, name))
    for name in compared.common_files:
        assert filecmp.cmp(os.path.join(expected, name), os.path.join(actual, name), shallow=False), name


def committed_cases():
    tree = tempfile.mkdtemp()
    for name in make_cases.build_cases():
        shutil.copytree(os.path.join(CASES, name), os.path.join(tree, name))
    return tree


# case files read back as a bench reads them

def read_hex(directory, name):
    with open(os.path.join(directory, name)) as handle:
        return [int(line, 16) for line in handle]


def check_case_files(directory, deinterleave):
    count, loading = read_hex(directory, "config.hex")
    coupling = read_hex(directory, "coupling.hex")
    captures = []
    for index in range(count):
        beats = read_hex(directory, "capture%d.hex" % index)
        words = [deinterleave(beat) for beat in beats]
        captures.append([[model.unpack_sample(words[n][pa]) for n in range(model.SAMPLES)]
                         for pa in range(model.PAS)])
    result = model.estimate(coupling, captures, loading)
    assert read_hex(directory, "coef.hex") == result.coef
    assert read_hex(directory, "singular.hex") == [result.singular]
    assert read_hex(directory, "gram.hex") == [word for words in result.gram for word in words]
    assert read_hex(directory, "reflect.hex") == [model.pack_iq(*wave) for waves in result.waves
                                                  for wave in waves]
    assert read_hex(directory, "basis.hex") == [model.pack_iq(*term) for terms in result.terms
                                                for row in terms for term in row]


def pa_major_deinterleave(beat):
    return [(beat >> (64 * pa)) & ((1 << 64) - 1) for pa in range(model.PAS)]


# COMMAND fields and the START rule

def check_command(decode, accepted):
    assert decode(0x00000001) == model.Command(False, 1, 0)
    assert decode(0x000000F4) == model.Command(False, 4, 15)
    assert decode(0x80000000) == model.Command(True, 0, 0)
    # bits 30:8 and bit 3 are ignored
    assert decode(0x7FFFFF29) == model.Command(False, 1, 2)
    assert decode(model.command_word(3, 9)) == model.Command(False, 3, 9)
    for repeat in range(16):
        for count in range(8):
            word = model.command_word(count, repeat)
            assert accepted(word) == (1 <= count <= 4), word
            assert not accepted(word | model.COMMAND_ABORT), word
            assert not accepted(word, idle=False)
            assert not accepted(word, coupling_loaded=False)


MODEL_DECODE = model.decode_command


def decode_with_wide_count(word):
    # takes bit 3 into the count
    return MODEL_DECODE(word)._replace(count=word & 0xF)


# a run of estimates over its own captures

def random_captures(rng, count):
    return [[[tuple(rng.randint(-9000, 9000) for _ in range(4)) for _ in range(model.SAMPLES)]
             for _ in range(model.PAS)] for _ in range(count)]


def check_run(run, seed=15):
    rng = random.Random(seed)
    coupling = [rng.getrandbits(32) for _ in range(256)]
    captures = random_captures(rng, 6)
    results = run(coupling, captures, 16, model.command_word(2, 2))
    assert len(results) == 3
    for index, result in enumerate(results):
        alone = model.estimate(coupling, captures[2 * index:2 * index + 2], 16)
        assert result.gram == alone.gram and result.coef == alone.coef, index
    assert len(run(coupling, captures, 0, model.command_word(1, 5))) == 6
    for command in (model.command_word(2, 3), model.command_word(0, 1), model.COMMAND_ABORT | 0x11):
        try:
            run(coupling, captures, 0, command)
        except ValueError:
            continue
        raise AssertionError("run accepted COMMAND 0x%08x" % command)


def run_without_fresh_sums(coupling_words, captures, loading, command):
    # each estimate adds to the sums of the one before
    fields = model.decode_command(command)
    return [model.estimate(coupling_words, captures[:(index + 1) * fields.count], loading)
            for index in range(fields.repeat + 1)]


# done and aborted after an abort in a run

def check_abort_outcome(outcome):
    # in the first estimate, the gap, a later estimate, and after the last
    assert outcome(3, 0, True) == model.Outcome(0, False, True)
    assert outcome(3, 1, False) == model.Outcome(1, True, False)
    assert outcome(3, 1, True) == model.Outcome(1, True, True)
    assert outcome(3, 3, True) == model.Outcome(3, True, True)
    assert outcome(3, 4, False) == model.Outcome(4, True, False)
    assert outcome(0, 1, False) == model.Outcome(1, True, False)


def outcome_armed_in_gap(repeat, frames_taken, next_armed):
    return model.abort_outcome(repeat, frames_taken, True)


# committed run vectors against the model

def check_repeat_files(directory, deinterleave):
    pool, *loadings = read_hex(directory, "config.hex")
    assert pool == make_cases.REPEAT_POOL and tuple(loadings) == make_cases.REPEAT_LOADINGS
    coupling = read_hex(directory, "coupling.hex")
    captures = []
    for index in range(pool):
        beats = read_hex(directory, "capture%d.hex" % index)
        words = [deinterleave(beat) for beat in beats]
        captures.append([[model.unpack_sample(words[n][pa]) for n in range(model.SAMPLES)]
                         for pa in range(model.PAS)])
    for count in make_cases.REPEAT_COUNTS:
        for loading_index, loading in enumerate(loadings):
            results = model.run(coupling, captures, loading, model.command_word(count, pool // count - 1))
            suffix = "c%d_l%d.hex" % (count, loading_index)
            assert read_hex(directory, "coef_" + suffix) == [word for result in results for word in result.coef]
            assert read_hex(directory, "singular_" + suffix) == [result.singular for result in results]


class ModelTest(unittest.TestCase):

    def test_float_ops(self):
        check_float_ops(MODEL_OPS)

    def test_float_ops_detect_fault(self):
        with self.assertRaises(AssertionError):
            check_float_ops((rounding_fmul,) + MODEL_OPS[1:])
        with self.assertRaises(AssertionError):
            check_float_ops(MODEL_OPS[:1] + (no_guard_fadd,) + MODEL_OPS[2:])

    def test_solver(self):
        check_solver(model.solve_pa)

    def test_solver_detects_fault(self):
        with self.assertRaises(AssertionError):
            check_solver(solve_without_conjugate, trials=2)

    def test_interleave(self):
        check_interleave(model.interleave, model.deinterleave)

    def test_interleave_detects_fault(self):
        with self.assertRaises(AssertionError):
            check_interleave(pa_major_interleave, model.deinterleave)

    def test_corners(self):
        check_corners()

    def test_corners_detect_fault(self):
        with mock.patch.object(model, "rnd", truncating_rnd):
            with self.assertRaises(AssertionError):
                check_corners()

    def test_accumulation(self):
        check_accumulation(model.estimate)

    def test_accumulation_detects_fault(self):
        with self.assertRaises(AssertionError):
            check_accumulation(estimate_with_overwrite)

    def test_entry_order(self):
        with open(PACKAGE) as handle:
            check_entry_order(handle.read())

    def test_entry_order_detects_fault(self):
        with open(PACKAGE) as handle:
            text = handle.read()
        swapped = text.replace("6, 7, 8,\n    8,\n    8,", "6, 8, 7,\n    8,\n    8,", 1)
        self.assertNotEqual(text, swapped)
        with self.assertRaises(AssertionError):
            check_entry_order(swapped)

    def test_case_files(self):
        for name in make_cases.build_cases():
            check_case_files(os.path.join(CASES, name), model.deinterleave)

    def test_case_files_detect_fault(self):
        with self.assertRaises(AssertionError):
            check_case_files(os.path.join(CASES, "single"), pa_major_deinterleave)

    def test_command(self):
        check_command(model.decode_command, model.start_accepted)

    def test_command_detects_fault(self):
        with mock.patch.object(model, "decode_command", decode_with_wide_count):
            with self.assertRaises(AssertionError):
                check_command(model.decode_command, model.start_accepted)

    def test_run(self):
        check_run(model.run)

    def test_run_detects_fault(self):
        with self.assertRaises(AssertionError):
            check_run(run_without_fresh_sums)

    def test_abort_outcome(self):
        check_abort_outcome(model.abort_outcome)

    def test_abort_outcome_detects_fault(self):
        with self.assertRaises(AssertionError):
            check_abort_outcome(outcome_armed_in_gap)

    def test_repeat_files(self):
        check_repeat_files(REPEAT, model.deinterleave)

    def test_repeat_files_detect_fault(self):
        with self.assertRaises(AssertionError):
            check_repeat_files(REPEAT, pa_major_deinterleave)

    def test_cases_reproduce(self):
        fresh = tempfile.mkdtemp()
        fresh_repeat = tempfile.mkdtemp()
        committed = committed_cases()
        try:
            self.assertEqual(make_cases.main(["--out", fresh, "--repeat-out", fresh_repeat, "--quiet"]), 0)
            compare_trees(committed, fresh)
            compare_trees(REPEAT, fresh_repeat, ignore=("README.rst",))
        finally:
            shutil.rmtree(fresh)
            shutil.rmtree(fresh_repeat)
            shutil.rmtree(committed)

    def test_cases_compare_detects_fault(self):
        committed = committed_cases()
        altered = committed_cases()
        try:
            path = os.path.join(altered, "single", "coef.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[4] = "%08x\n" % (int(lines[4], 16) ^ 1)
            with open(path, "w") as handle:
                handle.writelines(lines)
            with self.assertRaises(AssertionError):
                compare_trees(committed, altered)
        finally:
            shutil.rmtree(committed)
            shutil.rmtree(altered)


if __name__ == "__main__":
    unittest.main(verbosity=2)
