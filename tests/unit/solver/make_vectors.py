#!/usr/bin/env python3
"""Write float-unit vectors and random Gram cases for the solver unit bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import dpde_model as m  # noqa: E402


def random_float(rng, exp_low=-127, exp_high=127):
    roll = rng.random()
    if roll < 0.05:
        return m.ZERO
    if roll < 0.15:
        mant = rng.choice([1 << 22, (1 << 23) - 1, -(1 << 23), -(1 << 22) - 1,
                           (1 << 22) + 1, -(1 << 23) + 1])
    else:
        mant = rng.randrange(1 << 22, 1 << 23)
        if rng.random() < 0.5:
            mant = -mant - 1
    return m.Flt(mant, rng.randint(exp_low, exp_high))


def near(rng, a):
    """An operand close to a, so that a sum or difference cancels."""
    if m.is_zero(a):
        return random_float(rng)
    mant = a.m + rng.randint(-64, 64)
    exp = a.e + rng.choice([0, 0, 0, 1, -1])
    exp = max(m.EXP_MIN, min(m.EXP_MAX, exp))
    if rng.random() < 0.5:
        mant = -mant
    return m.norm(mant, exp)


def operand_pair(rng):
    a = random_float(rng)
    kind = rng.random()
    if kind < 0.3:
        b = near(rng, a)
    elif kind < 0.6 and not m.is_zero(a):
        b = random_float(rng, max(-127, a.e - 30), min(127, a.e + 30))
    else:
        b = random_float(rng)
    if rng.random() < 0.5:
        a, b = b, a
    return a, b


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def float_vectors(directory, count, seed):
    rng = random.Random(seed)
    w = m.f_word
    mul, add, sub, recip, itof, q12 = [], [], [], [], [], []
    for _ in range(count):
        a, b = operand_pair(rng)
        mul.append("%08x%08x%08x" % (w(a), w(b), w(m.fmul(a, b))))
        add.append("%08x%08x%08x" % (w(a), w(b), w(m.fadd(a, b))))
        sub.append("%08x%08x%08x" % (w(a), w(b), w(m.fsub(a, b))))
        d = random_float(rng)
        if d.m <= 0:
            d = m.Flt(-d.m - 1 if d.m < 0 else 1 << 22, d.e)
        recip.append("%08x%08x" % (w(d), w(m.frecip(d))))
        bits = rng.choice([1, 2, 8, 16, 24, 25, 31, 32, 33, 34])
        value = rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
        itof.append("%09x%08x" % (m.to_unsigned(value, 34), w(m.int_to_f(value))))
        c = random_float(rng, -50, 10)
        q12.append("%08x%04x" % (w(c), m.to_unsigned(m.f_to_q12(c), 16)))
    # exact corners of q12 rounding: every shift with halves and saturation
    for exp in range(-45, 3):
        for mant in ((1 << 22), (1 << 22) + (1 << 5), (1 << 23) - 1, -(1 << 23), -(1 << 22) - 1):
            c = m.Flt(mant, exp)
            q12.append("%08x%04x" % (w(c), m.to_unsigned(m.f_to_q12(c), 16)))
    for name, lines in (("mul", mul), ("add", add), ("sub", sub), ("recip", recip),
                        ("itof", itof), ("q12", q12)):
        write_lines(os.path.join(directory, name + ".hex"), lines)


def pa_gram(rng, style):
    """54 Gram words of one PA, in schedule order."""
    if style == "random":
        return [rng.getrandbits(64) for _ in range(m.ENTRIES)]
    scales = [rng.choice([16, 256, 4096, 32767, 32767]) for _ in range(m.TERMS + 1)]
    samples = rng.choice([16, 64, 256])
    sums = [None] * m.ENTRIES
    terms = []
    outputs = []
    for _ in range(samples):
        row = []
        for term in range(m.TERMS):
            limit = scales[term]
            row.append((rng.randint(-limit, limit), rng.randint(-limit, limit)))
        if style == "dependent":
            row[4] = row[1]
        terms.append(row)
        limit = scales[m.TERMS]
        outputs.append((rng.randint(-limit, limit), rng.randint(-limit, limit)))
    for n in range(samples):
        for entry in range(m.ENTRIES):
            re, im = m.entry_product(terms[n], outputs[n], entry)
            if sums[entry] is None:
                sums[entry] = (re, im)
            else:
                sums[entry] = (sums[entry][0] + re, sums[entry][1] + im)
    return [m.gram_word(re, im) for re, im in sums]


def gram_case(directory, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    loading = rng.choice([0, 1, 1000, rng.getrandbits(12), rng.getrandbits(20), rng.getrandbits(32),
                          (1 << 32) - 1])
    gram = []
    coef = []
    singular = 0
    for pa in range(m.PAS):
        style = rng.choice(["basis"] * 6 + ["dependent", "random"])
        words = pa_gram(rng, style)
        pa_coef, flag = m.solve_pa(words, loading)
        gram.extend(words)
        coef.extend(pa_coef)
        singular |= int(flag) << pa
    write_lines(os.path.join(directory, "gram.hex"), ["%016x" % word for word in gram])
    write_lines(os.path.join(directory, "config.hex"), ["%08x" % 1, "%08x" % loading])
    write_lines(os.path.join(directory, "coef.hex"), ["%08x" % word for word in coef])
    write_lines(os.path.join(directory, "singular.hex"), ["%02x" % singular])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--float-count", type=int, default=20000)
    parser.add_argument("--cases", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    float_vectors(args.directory, args.float_count, args.seed)
    for index in range(args.cases):
        gram_case(os.path.join(args.directory, "random%02d" % index), args.seed * 1000 + index)


if __name__ == "__main__":
    main()
