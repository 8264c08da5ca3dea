#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import exact

RECORD_WORDS = 28

KIND_ROUND32 = 1
KIND_ONE_MINUS = 2
KIND_MUL = 3
KIND_FMA = 4
KIND_MIN = 5
KIND_MAX = 6
KIND_CLAMP = 7
KIND_BLEND = 8
KIND_TILE_NEW = 9
KIND_TILE_FILL = 10
KIND_TILE_QUAD = 11
KIND_TILE_WORD = 12
KIND_TILE_ADDRESS = 13
KIND_TILE_DROPPED = 14

KIND_NAMES = {
    KIND_ROUND32: "round32",
    KIND_ONE_MINUS: "one_minus",
    KIND_MUL: "mul",
    KIND_FMA: "fma",
    KIND_MIN: "min",
    KIND_MAX: "max",
    KIND_CLAMP: "clamp",
    KIND_BLEND: "blend",
    KIND_TILE_NEW: "tile_new",
    KIND_TILE_FILL: "tile_fill",
    KIND_TILE_QUAD: "tile_quad",
    KIND_TILE_WORD: "tile_word",
    KIND_TILE_ADDRESS: "tile_address",
    KIND_TILE_DROPPED: "tile_dropped",
}

DIRECTED_PATH = os.path.join("tests", "cases", "arith_directed.txt")
RANDOM_SEED = 20240611


class Vector:
    def __init__(self, kind, fmt="fp32", a=0, b=0, c=0, flags=0, ctrl=0, channel=0,
                 konst=0, src=0, name=""):
        self.kind = kind
        self.fmt = fmt
        self.a = a
        self.b = b
        self.c = c
        self.flags = flags
        self.ctrl = ctrl
        self.channel = channel
        self.konst = konst
        self.src = src
        self.name = name

    def words(self):
        values = [self.kind, 1 if self.fmt == "fp16" else 0, self.a, self.b, self.c,
                  self.flags, self.ctrl, self.channel]
        values += [exact.field(self.konst, i) for i in range(4)]
        values += [exact.field(self.src, i) for i in range(16)]
        return values


# One record per line, placed by its own address marker. Trailing zero words are left out because
# the harness memory starts zeroed and every record is written once.
def render(vectors, title):
    lines = ["// " + title]
    for index, vector in enumerate(vectors + [Vector(0, name="end")]):
        words = vector.words()
        while len(words) > 2 and words[-1] == 0:
            words.pop()
        text = "@%x " % (index * RECORD_WORDS) + " ".join("%x" % (word & 0xFFFFFFFF) for word in words)
        label = "end" if vector.kind == 0 else KIND_NAMES[vector.kind] + " " + vector.fmt
        if vector.name and vector.kind:
            label += " " + vector.name
        lines.append(text + " // " + label)
    return "\n".join(lines) + "\n"


def parse(text):
    vectors = []
    for line_number, line in enumerate(text.splitlines(), 1):
        body, _, comment = line.partition("//")
        tokens = body.split()
        if not tokens:
            continue
        if not tokens[0].startswith("@") or int(tokens[0][1:], 16) != len(vectors) * RECORD_WORDS:
            raise ValueError("line %d does not start record %d" % (line_number, len(vectors)))
        words = [int(token, 16) for token in tokens[1:]]
        if len(words) < 2 or len(words) > RECORD_WORDS:
            raise ValueError("line %d has %d words" % (line_number, len(words)))
        words += [0] * (RECORD_WORDS - len(words))
        if words[0] == 0:
            return vectors
        vector = Vector(words[0], "fp16" if words[1] else "fp32", words[2], words[3], words[4],
                        words[5], words[6], words[7], name=comment.strip())
        vector.konst = sum(word << (32 * i) for i, word in enumerate(words[8:12]))
        vector.src = sum(word << (32 * i) for i, word in enumerate(words[12:28]))
        vectors.append(vector)
    raise ValueError("no end record")


# value helpers

def bits(fmt, value):
    if value == 0:
        return 0
    return exact.encode(fmt, 1 if value < 0 else 0, abs(Fraction(value)))


def f32(value):
    return bits("fp32", value)


def neg(fmt, x):
    return x ^ (1 << (exact.FORMATS[fmt]["width"] - 1))


def pack(*channels, width=32):
    word = 0
    for i, value in enumerate(channels):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def specials(fmt):
    spec, frac_bits, emin, emax = exact._layout(fmt)
    width = spec["width"]
    sign = 1 << (width - 1)
    inf = ((1 << spec["exp_bits"]) - 1) << frac_bits
    values = [
        0, sign, inf, inf | sign, inf | 1, inf | (1 << (frac_bits - 1)), sign | inf | 5,
        1, sign | 1, (1 << frac_bits) - 1, (1 << frac_bits), sign | (1 << frac_bits),
        inf - 1, sign | (inf - 1), exact.ONE[fmt], sign | exact.ONE[fmt],
        exact.ONE[fmt] + 1, exact.ONE[fmt] - 1, bits(fmt, Fraction(1, 2)), bits(fmt, 2),
    ]
    return values


def ctrl_word(color_src, color_dst, alpha_src, alpha_dst, color_op, alpha_op, clamp=0):
    return (color_src | (color_dst << 4) | (alpha_src << 8) | (alpha_dst << 12)
            | (color_op << 16) | (alpha_op << 20) | (clamp << 24))


# directed cases

def directed_round32():
    vectors = []
    cases = [
        ("one", f32(1)),
        ("fp16 max", f32(65504)),
        ("just below fp16 overflow", f32(Fraction(65520)) - 1),
        ("fp16 overflow tie", f32(65520)),
        ("above fp16 max", f32(65536)),
        ("fp32 max", 0x7F7FFFFF),
        ("fp16 min subnormal", f32(Fraction(1, 2**24))),
        ("half of fp16 min subnormal tie", f32(Fraction(1, 2**25))),
        ("above half of min subnormal", f32(Fraction(1, 2**25)) + 1),
        ("three halves subnormal tie", f32(Fraction(3, 2**25))),
        ("five halves subnormal tie", f32(Fraction(5, 2**25))),
        ("fp16 max subnormal", f32(Fraction(1023, 2**24))),
        ("subnormal rounding up to normal", f32(Fraction(2047, 2**25))),
        ("fp16 min normal", f32(Fraction(1, 2**14))),
        ("tie to even down", f32(1 + Fraction(1, 2**11))),
        ("tie to even up", f32(1 + Fraction(3, 2**11))),
        ("below tie", f32(1 + Fraction(1, 2**11)) - 1),
        ("above tie", f32(1 + Fraction(1, 2**11)) + 1),
        ("fp32 subnormal", 0x00000001),
        ("fp32 max subnormal", 0x007FFFFF),
        ("fp32 min normal", 0x00800000),
        ("plus zero", 0x00000000),
        ("minus zero", 0x80000000),
        ("plus inf", 0x7F800000),
        ("minus inf", 0xFF800000),
        ("quiet nan", 0x7FC00000),
        ("nan payload", 0x7FC12345),
        ("signaling nan", 0x7F800001),
        ("negative nan", 0xFFC00000),
        ("negative tie", f32(-(1 + Fraction(3, 2**11)))),
        ("negative underflow", f32(Fraction(-1, 2**26))),
        ("rounding carry", f32(2 - Fraction(1, 2**12))),
    ]
    for fmt in ("fp32", "fp16"):
        for name, value in cases:
            vectors.append(Vector(KIND_ROUND32, fmt, a=value, name=name))
    return vectors


def directed_one_minus():
    cases = [
        ("plus zero", 0x00000000),
        ("minus zero", 0x80000000),
        ("one", f32(1)),
        ("half", f32(Fraction(1, 2))),
        ("quarter", f32(Fraction(1, 4))),
        ("fp32 ulp below one", f32(Fraction(1, 2**24))),
        ("fp32 tie to one", f32(Fraction(1, 2**25))),
        ("fp32 tie below one", f32(Fraction(3, 2**25))),
        ("fp16 tie to one", f32(Fraction(1, 2**12))),
        ("fp16 tie below one", f32(Fraction(3, 2**12))),
        ("fp16 just past tie", f32(Fraction(1, 2**12)) + 1),
        ("just above one", f32(1) + 1),
        ("fp16 subnormal result", f32(1 + Fraction(1, 2**20))),
        ("fp32 subnormal operand", 0x00000001),
        ("negative subnormal operand", 0x80000001),
        ("two", f32(2)),
        ("minus one", f32(-1)),
        ("fp32 max", 0x7F7FFFFF),
        ("fp32 minus max", 0xFF7FFFFF),
        ("fp16 overflow tie", f32(-65519)),
        ("fp16 below overflow", f32(-65518)),
        ("plus inf", 0x7F800000),
        ("minus inf", 0xFF800000),
        ("nan", 0x7FC00000),
        ("signaling nan", 0xFF800001),
        ("alpha above one", f32(Fraction(5, 4))),
    ]
    return [Vector(KIND_ONE_MINUS, fmt, a=value, name=name)
            for fmt in ("fp32", "fp16") for name, value in cases]


def tie_products(fmt, count, generator):
    precision = exact.FORMATS[fmt]["precision"]
    pairs = []
    while len(pairs) < count:
        left = generator.randrange(1 << (precision // 2 - 1), 1 << (precision // 2)) | 1
        low = ((1 << precision) + left - 1) // left
        high = ((1 << (precision + 1)) - 1) // left
        right = generator.randrange(low, high + 1) | 1
        if right >= (1 << precision) or (left * right).bit_length() != precision + 1:
            continue
        scale = generator.choice([0, -3, 5])
        a = bits(fmt, Fraction(left, 1 << (precision // 2 - 1)) * Fraction(2) ** scale)
        b = bits(fmt, Fraction(right, 1 << (precision - 1)) * Fraction(2) ** -scale)
        pairs.append((a, b))
    return pairs


def directed_mul():
    vectors = []
    generator = random.Random(7)
    for fmt in ("fp32", "fp16"):
        spec, frac_bits, emin, emax = exact._layout(fmt)
        one = exact.ONE[fmt]
        inf = ((1 << spec["exp_bits"]) - 1) << frac_bits
        nan = exact.CANONICAL_NAN[fmt]
        min_sub = 1
        min_normal = 1 << frac_bits
        max_normal = inf - 1
        cases = [
            ("inf times zero", inf, 0),
            ("zero times minus inf", 0, neg(fmt, inf)),
            ("inf times minus one", inf, neg(fmt, one)),
            ("nan times one", nan, one),
            ("one times nan payload", one, inf | 3),
            ("nan times zero", nan | 1, 0),
            ("minus zero times one", neg(fmt, 0), one),
            ("minus zero times minus zero", neg(fmt, 0), neg(fmt, 0)),
            ("zero times minus subnormal", 0, neg(fmt, min_sub)),
            ("subnormal squared", min_sub, min_sub),
            ("minus subnormal squared underflow", neg(fmt, min_sub), min_sub),
            ("min normal times half", min_normal, bits(fmt, Fraction(1, 2))),
            ("min normal times three quarters", min_normal | 1, bits(fmt, Fraction(3, 4))),
            ("subnormal tie to even up", 3, bits(fmt, Fraction(1, 2))),
            ("subnormal tie to even down", 5, bits(fmt, Fraction(1, 2))),
            ("subnormal times two", min_sub | 5, bits(fmt, 2)),
            ("max times two overflow", max_normal, bits(fmt, 2)),
            ("max times one plus ulp", max_normal, one + 1),
            ("max times one", max_normal, one),
            ("minus max times two", neg(fmt, max_normal), bits(fmt, 2)),
            ("max times half", max_normal, bits(fmt, Fraction(1, 2))),
            ("max subnormal times max", min_normal - 1, max_normal),
            ("one plus ulp squared", one + 1, one + 1),
            ("one minus ulp squared", one - 1, one - 1),
        ]
        for name, a, b in cases:
            vectors.append(Vector(KIND_MUL, fmt, a=a, b=b, name=name))
        for index, (a, b) in enumerate(tie_products(fmt, 12, generator)):
            vectors.append(Vector(KIND_MUL, fmt, a=a, b=b, name="product tie %d" % index))
            vectors.append(Vector(KIND_MUL, fmt, a=neg(fmt, a), b=b, name="negative product tie %d" % index))
    return vectors


def directed_fma():
    vectors = []
    generator = random.Random(11)
    for fmt in ("fp32", "fp16"):
        spec, frac_bits, emin, emax = exact._layout(fmt)
        one = exact.ONE[fmt]
        inf = ((1 << spec["exp_bits"]) - 1) << frac_bits
        nan = exact.CANONICAL_NAN[fmt]
        max_normal = inf - 1
        two = bits(fmt, 2)
        half = bits(fmt, Fraction(1, 2))

        # zero sign combinations
        for sign_a, sign_b, sign_c, neg_prod, neg_add in itertools.product((0, 1), repeat=5):
            a = neg(fmt, 0) if sign_a else 0
            b = neg(fmt, one) if sign_b else one
            c = neg(fmt, 0) if sign_c else 0
            vectors.append(Vector(KIND_FMA, fmt, a=a, b=b, c=c, flags=neg_prod | (neg_add << 1),
                                  name="zero signs %d%d%d%d%d" % (sign_a, sign_b, sign_c, neg_prod, neg_add)))

        # cancellation and fusing
        ulp_bit = Fraction(1, 2 ** (frac_bits // 2 + 1))
        x = bits(fmt, 1 + ulp_bit)
        square = (1 + ulp_bit) ** 2
        cases = [
            ("exact cancellation", two, half, one, 1, 0),
            ("exact cancellation reversed", two, half, one, 0, 1),
            ("exact cancellation negated", two, half, neg(fmt, one), 0, 0),
            ("both negated", two, half, one, 1, 1),
            ("fused residue", x, x, bits(fmt, -exact.round_value(fmt, square)), 0, 0),
            ("fused residue subtract", x, x, bits(fmt, exact.round_value(fmt, square)), 0, 1),
            ("inf minus inf", inf, one, inf, 0, 1),
            ("inf plus inf", inf, one, inf, 0, 0),
            ("negated product inf plus inf", inf, one, inf, 1, 0),
            ("inf times zero plus nan", inf, 0, nan, 0, 0),
            ("inf times zero plus inf", inf, 0, inf, 0, 0),
            ("finite plus minus inf", one, one, neg(fmt, inf), 0, 0),
            ("minus inf product plus finite", neg(fmt, inf), two, one, 0, 0),
            ("zero product plus inf", 0, one, inf, 0, 1),
            ("nan addend", one, one, inf | 9, 0, 0),
            ("overflow absorbed", max_normal, two, max_normal, 0, 1),
            ("overflow", max_normal, two, max_normal, 0, 0),
            ("overflow negative", max_normal, two, max_normal, 1, 1),
            ("max plus half ulp", max_normal, one, bits(fmt, Fraction(2) ** (emax - frac_bits - 1)), 0, 0),
            ("max plus below half ulp", max_normal, one,
             bits(fmt, Fraction(2) ** (emax - frac_bits - 1)) - 1, 0, 0),
            ("subnormal result", bits(fmt, Fraction(2) ** emin), one + 1, bits(fmt, Fraction(2) ** emin), 0, 1),
            ("subnormal sum", 1, one, 1, 0, 0),
            ("subnormal difference zero", 1, one, 1, 0, 1),
            ("tiny product underflow negative", 1, neg(fmt, 1), 0, 0, 0),
            ("tiny product underflow positive", neg(fmt, 1), neg(fmt, 1), neg(fmt, 0), 0, 0),
            ("tiny product on one", 1, 1, one, 0, 0),
            ("tiny product below one", 1, 1, one, 0, 1),
            ("tiny product minus one", 1, 1, one, 1, 1),
            ("addend tiny", one, one, 1, 0, 0),
            ("addend tiny subtract", one, one, 1, 0, 1),
            ("large shift", max_normal, max_normal, 1, 0, 1),
            ("large shift other way", 1, 1, max_normal, 0, 0),
        ]
        for name, a, b, c, neg_prod, neg_add in cases:
            vectors.append(Vector(KIND_FMA, fmt, a=a, b=b, c=c, flags=neg_prod | (neg_add << 1), name=name))

        # ties broken or kept by the addend
        for index, (a, b) in enumerate(tie_products(fmt, 6, generator)):
            vectors.append(Vector(KIND_FMA, fmt, a=a, b=b, c=0, name="product tie %d" % index))
            vectors.append(Vector(KIND_FMA, fmt, a=a, b=b, c=1, name="tie broken up %d" % index))
            vectors.append(Vector(KIND_FMA, fmt, a=a, b=b, c=1, flags=2, name="tie broken down %d" % index))
            vectors.append(Vector(KIND_FMA, fmt, a=a, b=b, c=neg(fmt, 0), flags=1, name="negated tie %d" % index))
    return vectors


def directed_min_max():
    vectors = []
    for fmt in ("fp32", "fp16"):
        spec, frac_bits, emin, emax = exact._layout(fmt)
        one = exact.ONE[fmt]
        inf = ((1 << spec["exp_bits"]) - 1) << frac_bits
        nan = exact.CANONICAL_NAN[fmt]
        cases = [
            ("minus zero plus zero", neg(fmt, 0), 0),
            ("plus zero minus zero", 0, neg(fmt, 0)),
            ("minus zero minus zero", neg(fmt, 0), neg(fmt, 0)),
            ("nan left", nan, one),
            ("nan right", one, inf | 1),
            ("negative nan both", neg(fmt, nan), neg(fmt, inf | 2)),
            ("equal", one, one),
            ("subnormal and zero", 1, 0),
            ("minus subnormal and minus zero", neg(fmt, 1), neg(fmt, 0)),
            ("inf and max", inf, inf - 1),
            ("minus inf and minus max", neg(fmt, inf), neg(fmt, inf - 1)),
            ("negative and positive", neg(fmt, one), 1),
            ("two negatives", neg(fmt, one), neg(fmt, one + 1)),
            ("adjacent", one, one + 1),
        ]
        for kind in (KIND_MIN, KIND_MAX):
            for name, x, y in cases:
                vectors.append(Vector(kind, fmt, a=x, b=y, name=name))
    return vectors


def directed_clamp():
    vectors = []
    for fmt in ("fp32", "fp16"):
        spec, frac_bits, emin, emax = exact._layout(fmt)
        one = exact.ONE[fmt]
        inf = ((1 << spec["exp_bits"]) - 1) << frac_bits
        cases = [
            ("nan", exact.CANONICAL_NAN[fmt]),
            ("negative nan", neg(fmt, inf | 7)),
            ("minus zero", neg(fmt, 0)),
            ("plus zero", 0),
            ("minus inf", neg(fmt, inf)),
            ("plus inf", inf),
            ("minus subnormal", neg(fmt, 1)),
            ("subnormal", 1),
            ("one", one),
            ("one plus ulp", one + 1),
            ("one minus ulp", one - 1),
            ("half", bits(fmt, Fraction(1, 2))),
            ("max", inf - 1),
            ("minus one", neg(fmt, one)),
        ]
        for name, x in cases:
            vectors.append(Vector(KIND_CLAMP, fmt, a=x, name=name))
    return vectors


def directed_blend():
    vectors = []
    src = pack(f32(Fraction(3, 4)), f32(Fraction(-1, 8)), f32(5), f32(Fraction(1, 3)))
    konst = pack(f32(Fraction(1, 2)), f32(2), f32(Fraction(-3, 2)), f32(Fraction(1, 10)))
    for fmt in ("fp32", "fp16"):
        dst = bits(fmt, Fraction(3, 8))

        # every factor and op
        for code in range(8):
            for op in range(8):
                for clamp in (0, 1):
                    ctrl = ctrl_word(code, (code + 3) % 8, (code + 5) % 8, code, op, (op + 2) % 8, clamp)
                    for channel in range(4):
                        vectors.append(Vector(KIND_BLEND, fmt, a=dst, ctrl=ctrl, channel=channel, konst=konst,
                                              src=src, name="factor %d op %d clamp %d" % (code, op, clamp)))

        # sources and destinations at the edges
        replace = ctrl_word(1, 0, 1, 0, 0, 0)
        over = ctrl_word(2, 3, 1, 3, 0, 0)
        inf = 0x7F800000 if fmt == "fp32" else 0x7C00
        edge_sources = [
            ("alpha nan", pack(f32(1), f32(Fraction(1, 2)), 0, 0x7FC00001)),
            ("alpha subnormal", pack(f32(1), f32(Fraction(1, 2)), 0, 0x00000003)),
            ("alpha above one", pack(f32(1), f32(Fraction(1, 2)), 0, f32(Fraction(9, 4)))),
            ("alpha minus zero", pack(f32(1), f32(Fraction(1, 2)), 0x80000000, 0x80000000)),
            ("source nan", pack(0x7F800001, f32(1), f32(1), f32(Fraction(1, 2)))),
            ("source beyond fp16", pack(f32(100000), f32(-100000), f32(65520), f32(Fraction(1, 2)))),
            ("source fp16 tie", pack(f32(1 + Fraction(1, 2**11)), f32(Fraction(1, 2**25)), 1, f32(1))),
            ("source minus zero", pack(0x80000000, 0x80000000, 0, f32(1))),
        ]
        edge_destinations = [
            ("dst zero", 0),
            ("dst minus zero", neg(fmt, 0)),
            ("dst inf", inf),
            ("dst nan", exact.CANONICAL_NAN[fmt]),
            ("dst subnormal", 1),
            ("dst one", exact.ONE[fmt]),
        ]
        for source_name, source in edge_sources:
            for dst_name, destination in edge_destinations:
                for ctrl_name, ctrl in (("replace", replace), ("over", over),
                                        ("min", ctrl_word(0, 0, 0, 0, 3, 3)), ("max clamp", ctrl_word(0, 0, 0, 0, 4, 4, 1)),
                                        ("reverse subtract clamp", ctrl_word(2, 1, 3, 1, 2, 1, 1))):
                    for channel in range(4):
                        vectors.append(Vector(KIND_BLEND, fmt, a=destination, ctrl=ctrl, channel=channel,
                                              konst=konst, src=source,
                                              name="%s %s %s" % (source_name, dst_name, ctrl_name)))
    return vectors


def tile_sequence(fmt, base, generator, quads, name):
    vectors = [Vector(KIND_TILE_NEW, fmt, a=base, name=name)]
    for w in range(1024):
        data = generator.getrandbits(128)
        vectors.append(Vector(KIND_TILE_FILL, fmt, a=w, src=data, name=name))
    for index in range(quads):
        qx = generator.randrange(16)
        qy = generator.randrange(32)
        mask = generator.choice([0, 15, 15, generator.randrange(16)])
        color = 0
        for p in range(4):
            channels = [random_source(generator) for _ in range(4)]
            color |= pack(*channels) << (128 * p)
        ctrl = random_ctrl(generator)
        konst = pack(*[random_source(generator) for _ in range(4)])
        vectors.append(Vector(KIND_TILE_QUAD, fmt, a=qx, b=qy, c=mask, ctrl=ctrl, konst=konst, src=color,
                              name=name))
    vectors.append(Vector(KIND_TILE_DROPPED, fmt, name=name))
    for w in range(1024):
        vectors.append(Vector(KIND_TILE_WORD, fmt, a=w, name=name))
    for w in (0, 1, 512, 1023):
        vectors.append(Vector(KIND_TILE_ADDRESS, fmt, a=w, name=name))
    return vectors


def directed_tile():
    vectors = []
    vectors.append(Vector(KIND_TILE_NEW, "fp32", a=0, name="corner quads"))
    for w in (0, 31, 32, 33, 478, 479, 510, 511):
        vectors.append(Vector(KIND_TILE_FILL, "fp32", a=w, src=pack(f32(1), f32(2), f32(3), f32(4)),
                              name="corner quads"))
    color = sum(pack(f32(p + 1), f32(p + 2), f32(p + 3), f32(p + 4)) << (128 * p) for p in range(4))
    add = ctrl_word(1, 1, 1, 1, 0, 0)
    for qx, qy, mask in ((0, 0, 15), (15, 15, 5), (0, 16, 15), (15, 31, 15), (0, 0, 0), (0, 0, 10)):
        vectors.append(Vector(KIND_TILE_QUAD, "fp32", a=qx, b=qy, c=mask, ctrl=add, src=color, name="corner quads"))
    vectors.append(Vector(KIND_TILE_DROPPED, "fp32", name="corner quads"))
    for w in (0, 1, 31, 32, 33, 478, 479, 510, 511, 512, 1023):
        vectors.append(Vector(KIND_TILE_WORD, "fp32", a=w, name="corner quads"))

    half_pixel = pack(bits("fp16", 1), bits("fp16", 2), bits("fp16", 3), bits("fp16", 4), width=16)
    words = (0, 16, 15, 31, 992, 1008, 1007, 1023, 32, 48)
    vectors.append(Vector(KIND_TILE_NEW, "fp16", a=0x4000, name="fp16 corner quads"))
    for w in words:
        vectors.append(Vector(KIND_TILE_FILL, "fp16", a=w, src=half_pixel | (half_pixel << 64),
                              name="fp16 corner quads"))
    for qx, qy, mask in ((0, 0, 15), (15, 0, 9), (0, 31, 6), (15, 31, 15), (0, 1, 15), (0, 16, 0)):
        vectors.append(Vector(KIND_TILE_QUAD, "fp16", a=qx, b=qy, c=mask, ctrl=add, src=color,
                              name="fp16 corner quads"))
    vectors.append(Vector(KIND_TILE_DROPPED, "fp16", name="fp16 corner quads"))
    for w in words + (1, 17, 512):
        vectors.append(Vector(KIND_TILE_WORD, "fp16", a=w, name="fp16 corner quads"))
    for w in (0, 1023):
        vectors.append(Vector(KIND_TILE_ADDRESS, "fp16", a=w, name="fp16 corner quads"))
    return vectors


def directed():
    return (directed_round32() + directed_one_minus() + directed_mul() + directed_fma()
            + directed_min_max() + directed_clamp() + directed_blend() + directed_tile())


# random cases

def random_operand(fmt, generator):
    spec, frac_bits, emin, emax = exact._layout(fmt)
    width = spec["width"]
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(specials(fmt))
    if choice < 0.4:
        exponent = generator.choice([0, 1, 2, spec["bias"] - 1, spec["bias"], spec["bias"] + 1,
                                     (1 << spec["exp_bits"]) - 2, (1 << spec["exp_bits"]) - 3])
        return ((generator.getrandbits(1) << (width - 1)) | (exponent << frac_bits)
                | generator.getrandbits(frac_bits))
    if choice < 0.6:
        exponent = spec["bias"] + generator.randrange(-8, 4)
        return ((generator.getrandbits(1) << (width - 1)) | (exponent << frac_bits)
                | generator.getrandbits(frac_bits))
    return generator.getrandbits(width)


def random_source(generator):
    choice = generator.random()
    if choice < 0.5:
        return f32(Fraction(generator.randrange(1 << 24), 1 << 24))
    if choice < 0.7:
        return random_operand("fp32", generator)
    if choice < 0.8:
        return f32(Fraction(generator.getrandbits(24), 1 << generator.randrange(4, 40)))
    return generator.choice([0, 0x80000000, f32(1), f32(Fraction(1, 2)), 0x7FC00000, 0x7F800000,
                             0xFF800000, f32(65520), f32(Fraction(1, 2**25)), 0x3F7FFFFF, 0x3F800001])


def random_ctrl(generator):
    word = generator.getrandbits(32) if generator.random() < 0.1 else 0
    fields = [generator.randrange(8) for _ in range(4)]
    ops = [generator.choice([0, 0, 1, 2, 3, 4, generator.randrange(8)]) for _ in range(2)]
    return (word & ~0x1FFFFFF) | ctrl_word(*fields, *ops, generator.getrandbits(1))


def random_vectors(count, seed=RANDOM_SEED):
    generator = random.Random(seed)
    vectors = []
    for index in range(count):
        fmt = "fp16" if index % 2 else "fp32"
        kind = generator.choice([KIND_ROUND32, KIND_ONE_MINUS, KIND_MUL, KIND_FMA, KIND_FMA, KIND_FMA,
                                 KIND_MIN, KIND_MAX, KIND_CLAMP, KIND_BLEND, KIND_BLEND, KIND_BLEND])
        a = random_operand(fmt, generator)
        b = random_operand(fmt, generator)
        c = random_operand(fmt, generator)
        if kind in (KIND_ROUND32, KIND_ONE_MINUS):
            a = random_source(generator) if generator.random() < 0.5 else random_operand("fp32", generator)
        if kind == KIND_FMA and generator.random() < 0.3:
            # addend close to the product, to exercise cancellation
            product = exact.mul(fmt, a, b)
            c = neg(fmt, product) ^ generator.choice([0, 0, 1, 2, 3])
        flags = generator.getrandbits(2)
        vector = Vector(kind, fmt, a=a, b=b, c=c, flags=flags, name="random %d" % index)
        if kind == KIND_BLEND:
            vector.ctrl = random_ctrl(generator)
            vector.channel = generator.randrange(4)
            vector.konst = pack(*[random_source(generator) for _ in range(4)])
            vector.src = pack(*[random_source(generator) for _ in range(4)])
            if generator.random() < 0.5:
                vector.a = exact.round_from32(fmt, random_source(generator))
        vectors.append(vector)
    vectors += tile_sequence("fp32", generator.getrandbits(32), generator, 300, "random fp32 tile")
    vectors += tile_sequence("fp16", generator.getrandbits(32), generator, 300, "random fp16 tile")
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=None)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    output = args.output or os.path.join(root, DIRECTED_PATH)
    with open(output, "w") as handle:
        handle.write(directed_text())
    print("wrote %s" % output)


def directed_text():
    return render(directed(), "generated by model/arith_vectors.py, do not edit")


if __name__ == "__main__":
    main()
