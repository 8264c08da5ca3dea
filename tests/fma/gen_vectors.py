#!/usr/bin/env python3
import argparse
import os
import random
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import exact  # noqa: E402

FP32 = "fp32"
FP16 = "fp16"
OPS = (exact.OP_ADD, exact.OP_SUBTRACT, exact.OP_REVERSE_SUBTRACT, exact.OP_MIN, exact.OP_MAX)

LAYOUT = {
    FP32: {"frac": 23, "exp": 8, "bias": 127, "width": 32},
    FP16: {"frac": 10, "exp": 5, "bias": 15, "width": 16},
}


def bits(fmt, sign, exponent_field, fraction):
    spec = LAYOUT[fmt]
    return (sign << (spec["width"] - 1)) | (exponent_field << spec["frac"]) | fraction


def value(fmt, x):
    """Encoding of an exactly representable signed Fraction (or int)."""
    x = Fraction(x)
    encoded = exact.encode(fmt, 1 if x < 0 else 0, abs(x))
    sign, magnitude = exact.decode(fmt, encoded)
    assert magnitude == abs(x), (fmt, x)
    return encoded


def floor_log2(x):
    exponent = x.numerator.bit_length() - x.denominator.bit_length()
    return exponent if Fraction(2) ** exponent <= x else exponent - 1


def negate(fmt, x):
    return x ^ (1 << (LAYOUT[fmt]["width"] - 1))


def constants(fmt):
    spec = LAYOUT[fmt]
    top = (1 << spec["exp"]) - 1
    frac_all = (1 << spec["frac"]) - 1
    return {
        "zero": 0,
        "minus_zero": bits(fmt, 1, 0, 0),
        "one": exact.ONE[fmt],
        "minus_one": negate(fmt, exact.ONE[fmt]),
        "half": value(fmt, Fraction(1, 2)),
        "two": value(fmt, 2),
        "min_sub": bits(fmt, 0, 0, 1),
        "max_sub": bits(fmt, 0, 0, frac_all),
        "min_normal": bits(fmt, 0, 1, 0),
        "max": bits(fmt, 0, top - 1, frac_all),
        "inf": bits(fmt, 0, top, 0),
        "minus_inf": bits(fmt, 1, top, 0),
        "qnan": exact.CANONICAL_NAN[fmt],
        "snan": bits(fmt, 0, top, 1),
        "nan_payload": bits(fmt, 1, top, frac_all ^ 5),
    }


class Job:
    def __init__(self, fmt, op, clamp, src, fs, fd, dst, note, gap=2):
        self.fmt = fmt
        self.op = op
        self.clamp = clamp
        self.src = src
        self.fs = fs
        self.fd = fd
        self.dst = dst
        self.note = note
        self.gap = gap

    def expected(self):
        fmt = self.fmt
        product = exact.mul(fmt, self.fs, self.src)
        if self.op == exact.OP_MIN:
            result = exact.vmin(fmt, product, self.dst)
        elif self.op == exact.OP_MAX:
            result = exact.vmax(fmt, product, self.dst)
        elif self.op == exact.OP_SUBTRACT:
            result = exact.fma(fmt, self.fd, self.dst, product, neg_prod=1)
        elif self.op == exact.OP_REVERSE_SUBTRACT:
            result = exact.fma(fmt, self.fd, self.dst, product, neg_add=1)
        else:
            result = exact.fma(fmt, self.fd, self.dst, product)
        if self.clamp:
            result = exact.clamp(fmt, result)
        return product, result

    # One job per line, seven 32-bit fields from the most significant end:
    # control, source, source factor, destination factor, destination,
    # expected pass-1 result and expected pass-2 result. Control holds bit 31
    # set, the gap in cycles since the previous job's pass 1 in bits 23:16,
    # fp16 in bit 8, clamp in bit 4 and the operation in bits 2:0.
    def line(self):
        product, result = self.expected()
        control = (1 << 31) | (self.gap << 16) | ((self.fmt == FP16) << 8) | (self.clamp << 4) | self.op
        fields = (control, self.src, self.fs, self.fd, self.dst, product, result)
        return "".join(f"{field:08x}" for field in fields) + f" // {self.fmt} {self.note}"


def fused(fmt, a, b, c, op=exact.OP_ADD, clamp=0, note=""):
    """Pass 2 computes Fd*d +- p. Pass 1 is One*c so that p = c."""
    return Job(fmt, op, clamp, c, exact.ONE[fmt], a, b, note)


def product_only(fmt, x, y, note):
    """Pass 1 computes x*y, pass 2 adds Zero*One so that r = p."""
    return Job(fmt, exact.OP_ADD, 0, x, y, 0, exact.ONE[fmt], note)


# directed cases

def signed_zero_cases(fmt):
    k = constants(fmt)
    jobs = []
    zeros = (k["zero"], k["minus_zero"])
    for fd in (k["zero"], k["minus_zero"], k["one"], k["minus_one"]):
        for dst in zeros:
            for src in zeros:
                for op in (exact.OP_ADD, exact.OP_SUBTRACT, exact.OP_REVERSE_SUBTRACT, exact.OP_MIN, exact.OP_MAX):
                    jobs.append(Job(fmt, op, 0, src, k["one"], fd, dst, "signed zero"))
    for x in (k["zero"], k["minus_zero"]):
        for y in (k["one"], k["minus_one"], k["min_sub"], negate(fmt, k["max"])):
            jobs.append(product_only(fmt, x, y, "zero product"))
    return jobs


def cancellation_cases(fmt):
    k = constants(fmt)
    jobs = []
    for x in (k["one"], k["min_sub"], k["max_sub"], k["min_normal"], k["max"], value(fmt, Fraction(3, 4))):
        jobs.append(fused(fmt, x, k["one"], x, exact.OP_SUBTRACT, note="exact cancellation p - x"))
        jobs.append(fused(fmt, x, k["one"], x, exact.OP_REVERSE_SUBTRACT, note="exact cancellation x - p"))
        jobs.append(fused(fmt, x, k["one"], negate(fmt, x), note="exact cancellation x + -x"))
        jobs.append(fused(fmt, negate(fmt, x), k["one"], x, note="exact cancellation -x + x"))
    # near cancellation with a long carry of borrows
    for x, y in ((k["one"], value(fmt, 1 - Fraction(1, 2 ** (LAYOUT[fmt]["frac"] + 1)))),
                 (k["min_normal"], k["max_sub"]),
                 (value(fmt, 2), value(fmt, 2 - Fraction(1, 2 ** (LAYOUT[fmt]["frac"] - 1))))):
        jobs.append(fused(fmt, x, k["one"], y, exact.OP_SUBTRACT, note="near cancellation"))
        jobs.append(fused(fmt, y, k["one"], x, exact.OP_SUBTRACT, note="near cancellation"))
    return jobs


def special_cases(fmt):
    k = constants(fmt)
    jobs = []
    nans = (k["qnan"], k["snan"], k["nan_payload"])
    for nan in nans:
        jobs.append(fused(fmt, nan, k["one"], k["one"], note="nan in fd"))
        jobs.append(fused(fmt, k["one"], nan, k["one"], note="nan in d"))
        jobs.append(fused(fmt, k["one"], k["one"], nan, note="nan in p"))
        jobs.append(product_only(fmt, nan, k["two"], "nan source"))
        jobs.append(product_only(fmt, k["two"], nan, "nan factor"))
        jobs.append(Job(fmt, exact.OP_MIN, 0, nan, k["one"], 0, k["one"], "min with nan p"))
        jobs.append(Job(fmt, exact.OP_MAX, 0, k["one"], k["one"], 0, nan, "max with nan d"))
    for inf in (k["inf"], k["minus_inf"]):
        for zero in (k["zero"], k["minus_zero"]):
            jobs.append(fused(fmt, inf, zero, k["one"], note="inf times zero"))
            jobs.append(fused(fmt, zero, inf, k["one"], note="zero times inf"))
            jobs.append(product_only(fmt, inf, zero, "inf times zero in pass 1"))
            jobs.append(product_only(fmt, zero, inf, "zero times inf in pass 1"))
        jobs.append(fused(fmt, inf, k["one"], inf, note="inf plus inf"))
        jobs.append(fused(fmt, inf, k["one"], negate(fmt, inf), note="inf minus inf"))
        jobs.append(fused(fmt, inf, k["one"], inf, exact.OP_SUBTRACT, note="inf minus inf by op"))
        jobs.append(fused(fmt, inf, k["one"], inf, exact.OP_REVERSE_SUBTRACT, note="inf minus inf by op"))
        jobs.append(fused(fmt, k["one"], k["two"], inf, note="finite plus inf"))
        jobs.append(fused(fmt, k["max"], inf, k["max"], exact.OP_SUBTRACT, note="inf product minus max"))
        jobs.append(fused(fmt, k["min_sub"], inf, negate(fmt, k["max"]), note="subnormal times inf"))
    return jobs


def overflow_cases(fmt):
    k = constants(fmt)
    spec = LAYOUT[fmt]
    jobs = []
    ulp_max = Fraction(2) ** (spec["bias"] - spec["frac"])
    max_value = exact.decode(fmt, k["max"])[1]
    jobs.append(product_only(fmt, k["max"], k["max"], "max times max"))
    jobs.append(product_only(fmt, k["max"], k["two"], "max times two"))
    jobs.append(product_only(fmt, k["max"], negate(fmt, k["two"]), "max times minus two"))
    jobs.append(fused(fmt, k["max"], k["one"], k["max"], note="max plus max"))
    jobs.append(fused(fmt, k["max"], k["minus_one"], negate(fmt, k["max"]), note="minus max minus max"))
    jobs.append(fused(fmt, k["max"], k["one"], k["max"], exact.OP_SUBTRACT, note="max minus max"))
    # the rounding boundary above max is max + ulp/2, a tie that rounds to inf
    half_ulp = ulp_max / 2
    for addend, note in ((half_ulp, "max plus half ulp"), (half_ulp / 2, "max plus quarter ulp"),
                         (half_ulp + half_ulp / 2, "max plus three quarters ulp")):
        try:
            c = value(fmt, addend)
        except AssertionError:
            continue
        jobs.append(fused(fmt, k["max"], k["one"], c, note=note))
    # product just below and at the overflow tie
    low = value(fmt, 1 + Fraction(1, 2 ** spec["frac"]))
    high = value(fmt, max_value / 2)
    jobs.append(product_only(fmt, high, low, "half max times one plus ulp"))
    jobs.append(product_only(fmt, high, k["two"], "half max times two"))
    return jobs


def subnormal_cases(fmt):
    k = constants(fmt)
    spec = LAYOUT[fmt]
    jobs = []
    small = [k["min_sub"], k["max_sub"], bits(fmt, 0, 0, 1 << (spec["frac"] - 1)), bits(fmt, 0, 0, 0x155 & ((1 << spec["frac"]) - 1)),
             k["min_normal"], bits(fmt, 0, 1, 1), bits(fmt, 0, 2, 0)]
    scales = [k["one"], k["two"], k["half"], value(fmt, Fraction(3, 2)), value(fmt, Fraction(2) ** (spec["frac"] // 2)),
              value(fmt, Fraction(2) ** spec["frac"]), value(fmt, Fraction(1, 2 ** (spec["frac"] // 2))), k["max"]]
    for x in small:
        for y in scales:
            jobs.append(product_only(fmt, x, y, "subnormal operand product"))
            jobs.append(product_only(fmt, negate(fmt, y), x, "subnormal operand product"))
    for x in small:
        for y in small:
            jobs.append(fused(fmt, x, k["one"], y, note="subnormal sum"))
            jobs.append(fused(fmt, x, k["one"], y, exact.OP_SUBTRACT, note="subnormal difference"))
            jobs.append(product_only(fmt, x, y, "tiny times tiny"))
    # ties in the subnormal range: (2k+1)/2 times the smallest subnormal
    for odd in (1, 3, 5, 7, 9):
        jobs.append(product_only(fmt, value(fmt, Fraction(odd, 2)), k["min_sub"], "subnormal tie"))
        jobs.append(product_only(fmt, value(fmt, Fraction(-odd, 2)), k["min_sub"], "subnormal tie"))
    # carries from the largest subnormal into the smallest normal
    jobs.append(fused(fmt, k["max_sub"], k["one"], k["min_sub"], note="largest plus smallest subnormal"))
    jobs.append(product_only(fmt, k["max_sub"], value(fmt, 1 + Fraction(1, 2 ** spec["frac"])), "largest subnormal rounds up"))
    jobs.append(product_only(fmt, k["min_normal"], value(fmt, 1 - Fraction(1, 2 ** (spec["frac"] + 1))), "min normal times below one"))
    # addend far below a product that has a subnormal operand
    jobs.append(fused(fmt, k["min_sub"], value(fmt, Fraction(2) ** (spec["frac"] + 3)), k["min_sub"], note="subnormal product with tiny addend"))
    jobs.append(fused(fmt, k["min_sub"], value(fmt, Fraction(2) ** (spec["frac"] + 3)), k["min_sub"], exact.OP_SUBTRACT, note="subnormal product minus tiny addend"))
    # Smallest subnormal times a normal leaves the product LSB at the
    # rounding position. An addend of half that LSB plus a few far lower bits
    # then rounds through the alignment sticky bit.
    for exponent in (spec["bias"] // 2, spec["bias"] // 2 + 3):
        for mantissa in (0x2, 0x3, 0x5a, 0x3ff):
            scale = Fraction(2) ** (exponent - spec["frac"])
            factor = Fraction((1 << spec["frac"]) | mantissa) * scale
            lsb = exact.decode(fmt, k["min_sub"])[1] * scale
            for low in (Fraction(1, 2 ** (spec["frac"] - 3)), Fraction(1, 2 ** (spec["frac"] - 1))):
                try:
                    factor_bits = value(fmt, factor)
                    addend = value(fmt, lsb * (Fraction(1, 2) + low))
                except AssertionError:
                    continue
                for op in (exact.OP_ADD, exact.OP_SUBTRACT, exact.OP_REVERSE_SUBTRACT):
                    jobs.append(fused(fmt, k["min_sub"], factor_bits, addend, op, note="sticky decides the tie"))
                    jobs.append(fused(fmt, k["min_sub"], factor_bits, negate(fmt, addend), op, note="sticky decides the tie"))
    return jobs


def tie_cases(fmt, rng, count):
    spec = LAYOUT[fmt]
    precision = spec["frac"] + 1
    jobs = []
    found = 0
    while found < count:
        # two odd factors whose product has exactly precision + 1 bits is a tie
        left_bits = rng.randint(2, precision)
        right_bits = precision + 1 - left_bits + rng.randint(0, 1)
        left = rng.randrange(1 << (left_bits - 1), 1 << left_bits) | 1
        right = rng.randrange(1 << (right_bits - 1), 1 << right_bits) | 1
        if (left * right).bit_length() != precision + 1:
            continue
        if left.bit_length() > precision or right.bit_length() > precision:
            continue
        shift = rng.randint(-spec["frac"], 2)
        x = value(fmt, Fraction(left) * Fraction(2) ** (shift - left.bit_length() + 1))
        y = value(fmt, Fraction(right) * Fraction(2) ** (-right.bit_length() + 1))
        if rng.random() < 0.5:
            x = negate(fmt, x)
        jobs.append(product_only(fmt, x, y, "product tie"))
        # an addend far below the product only breaks the tie through sticky
        product = exact.decode(fmt, x)[1] * exact.decode(fmt, y)[1]
        significand = Fraction(rng.randrange(1 << spec["frac"], 1 << precision), 1 << spec["frac"])
        tiny = significand * Fraction(2) ** (floor_log2(product) - rng.randint(precision + 2, 3 * precision + 6))
        if tiny >= Fraction(2) ** (1 - spec["bias"]):
            c = value(fmt, tiny if rng.random() < 0.5 else -tiny)
            jobs.append(fused(fmt, x, y, c, rng.choice(OPS[:3]), note="product tie with tiny addend"))
        found += 1
    found = 0
    while found < count:
        # a product and an addend that meet at a halfway point of the result
        a = value(fmt, Fraction(rng.randrange(1, 1 << 6) | 1, 1 << rng.randint(0, 4)))
        b = value(fmt, Fraction(rng.randrange(1, 1 << 6) | 1, 1 << rng.randint(0, 4)))
        product = exact.decode(fmt, a)[1] * exact.decode(fmt, b)[1]
        scale = Fraction(2) ** rng.randint(-precision - 3, 3)
        target = Fraction(rng.randrange(1 << precision, 1 << (precision + 1)) | 1) * scale
        addend = target - product
        if addend == 0:
            continue
        c = exact.encode(fmt, 1 if addend < 0 else 0, abs(addend))
        if exact.decode(fmt, c)[1] != abs(addend):
            continue
        jobs.append(fused(fmt, a, b, c, note="sum tie"))
        found += 1
    return jobs


def clamp_cases(fmt):
    k = constants(fmt)
    jobs = []
    values = (k["minus_one"], k["minus_zero"], k["zero"], k["half"], k["one"], value(fmt, 1 + Fraction(1, 2 ** LAYOUT[fmt]["frac"])),
              value(fmt, 1 - Fraction(1, 2 ** (LAYOUT[fmt]["frac"] + 1))), k["two"], k["inf"], k["minus_inf"], k["qnan"],
              k["min_sub"], negate(fmt, k["min_sub"]), k["max"])
    for x in values:
        jobs.append(Job(fmt, exact.OP_ADD, 1, x, k["one"], 0, k["one"], "clamp of p"))
        jobs.append(Job(fmt, exact.OP_MIN, 1, x, k["one"], k["one"], k["two"], "clamp of min"))
        jobs.append(Job(fmt, exact.OP_MAX, 1, x, k["one"], k["one"], k["minus_one"], "clamp of max"))
    # a sum that rounds up to exactly one
    below_one = value(fmt, 1 - Fraction(1, 2 ** (LAYOUT[fmt]["frac"] + 1)))
    tiny = value(fmt, Fraction(1, 2 ** (LAYOUT[fmt]["frac"] + 3)))
    jobs.append(fused(fmt, below_one, k["one"], tiny, clamp=1, note="clamp after rounding to one"))
    jobs.append(fused(fmt, below_one, k["one"], tiny, exact.OP_REVERSE_SUBTRACT, clamp=1, note="clamp below one"))
    # pass 1 is never clamped
    jobs.append(Job(fmt, exact.OP_ADD, 1, k["two"], k["two"], k["zero"], k["one"], "pass 1 not clamped"))
    return jobs


def minmax_cases(fmt):
    k = constants(fmt)
    jobs = []
    values = (k["zero"], k["minus_zero"], k["one"], k["minus_one"], k["min_sub"], negate(fmt, k["min_sub"]), k["max"],
              k["inf"], k["minus_inf"], k["two"], value(fmt, Fraction(-3, 2)))
    for op in (exact.OP_MIN, exact.OP_MAX):
        for x in values:
            for y in values:
                jobs.append(Job(fmt, op, 0, x, k["one"], k["two"], y, "min max corner"))
    return jobs


# random cases

def random_operand(fmt, rng):
    spec = LAYOUT[fmt]
    top = (1 << spec["exp"]) - 1
    sign = rng.randint(0, 1)
    kind = rng.random()
    if kind < 0.03:
        return bits(fmt, sign, 0, 0)
    if kind < 0.05:
        return bits(fmt, sign, top, 0)
    if kind < 0.06:
        return bits(fmt, sign, top, rng.randrange(1, 1 << spec["frac"]))
    if kind < 0.18:
        exponent = 0
    elif kind < 0.30:
        exponent = rng.choice((1, 2, 3, top - 1, top - 2))
    elif kind < 0.65:
        exponent = spec["bias"] + rng.randint(-6, 6)
    else:
        exponent = rng.randint(1, top - 1)
    style = rng.random()
    if style < 0.15:
        fraction = (1 << spec["frac"]) - 1 - rng.randrange(0, 4)
    elif style < 0.3:
        fraction = rng.randrange(0, 4) << rng.randrange(0, spec["frac"] - 1)
    else:
        fraction = rng.randrange(0, 1 << spec["frac"])
    return bits(fmt, sign, exponent, fraction)


def random_jobs(fmt, rng, count):
    k = constants(fmt)
    jobs = []
    for _ in range(count):
        choice = rng.random()
        op = rng.choice(OPS)
        clamp = 1 if rng.random() < 0.2 else 0
        src = random_operand(fmt, rng)
        fs = random_operand(fmt, rng)
        fd = random_operand(fmt, rng)
        dst = random_operand(fmt, rng)
        note = "random"
        if op in (exact.OP_MIN, exact.OP_MAX):
            fs = k["one"]
        elif choice < 0.3:
            # aim p at -Fd*d so that pass 2 cancels many leading bits
            target = exact.mul(fmt, fd, dst)
            if not exact.is_nan(fmt, target):
                wiggle = rng.randint(-3, 3)
                magnitude = (target & ((1 << (LAYOUT[fmt]["width"] - 1)) - 1)) + wiggle
                if 0 <= magnitude < (1 << (LAYOUT[fmt]["width"] - 1)):
                    src = magnitude | (target & (1 << (LAYOUT[fmt]["width"] - 1)))
                    if op == exact.OP_ADD:
                        src = negate(fmt, src)
                    fs = k["one"]
                    note = "random cancellation"
        jobs.append(Job(fmt, op, clamp, src, fs, fd, dst, note))
    return jobs


# schedule

GAPS = (2, 2, 2, 2, 3, 4, 5, 6, 8, 9, 11, 16, 25)


def schedule(jobs, rng, sparse):
    """Set gaps so that no pass 1 falls into the pass-2 cycle of its lane."""
    taken = set()
    cycle = 0
    for index, job in enumerate(jobs):
        if index == 0:
            job.gap = 0
        else:
            while True:
                gap = rng.choice(GAPS) if sparse else 2
                if cycle + gap - 7 not in taken:
                    break
            job.gap = gap
            cycle += gap
        taken.add(cycle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "fma_vectors.hex"))
    parser.add_argument("--random", type=int, default=6000, help="random jobs per format and schedule")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    blocks = []
    for fmt in (FP32, FP16):
        directed = (signed_zero_cases(fmt) + cancellation_cases(fmt) + special_cases(fmt) + overflow_cases(fmt)
                    + subnormal_cases(fmt) + tie_cases(fmt, rng, 200) + clamp_cases(fmt) + minmax_cases(fmt))
        schedule(directed, rng, sparse=False)
        blocks.append(directed)
        dense = random_jobs(fmt, rng, args.random)
        schedule(dense, rng, sparse=False)
        blocks.append(dense)
        sparse = random_jobs(fmt, rng, args.random // 3)
        schedule(sparse, rng, sparse=True)
        blocks.append(sparse)

    # formats interleaved job by job
    mixed = random_jobs(FP32, rng, 500) + random_jobs(FP16, rng, 500)
    rng.shuffle(mixed)
    schedule(mixed, rng, sparse=True)
    blocks.append(mixed)

    lines = ["// generated by tests/fma/gen_vectors.py from model/exact.py, do not edit"]
    for block in blocks:
        # a long idle stretch between blocks lets the lane clock gate close
        block[0].gap = 40
        lines.extend(job.line() for job in block)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} jobs written to {os.path.relpath(args.out, ROOT)}")


if __name__ == "__main__":
    main()
