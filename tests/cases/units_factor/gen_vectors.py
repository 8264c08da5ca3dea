#!/usr/bin/env python3
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import exact  # noqa: E402

SEED = 20240611
COUNT_RANDOM = 2000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def pack128(words):
    result = 0
    for index, word in enumerate(words):
        result |= word << (32 * index)
    return result


# alpha values around the edges of 1 - a and of both formats
SPECIAL = [
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3F000000,
    0x3EFFFFFF, 0x3F000001, 0x40000000, 0x3FFFFFFF, 0x33800000, 0x33000000, 0x33000001,
    0x32FFFFFF, 0x33800001, 0x00000001, 0x007FFFFF, 0x00800000, 0x80000001, 0x4C000000,
    0x4B800001, 0x477FE000, 0x477FEFFF, 0x477FF000, 0x47800000, 0xC77FE000, 0xC77FF000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FA00000, 0xFF800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x38800000, 0x387FFFFF, 0x337FFFFF, 0x33C00000, 0x33400000,
    0x38000000, 0x3F7FF000, 0x3F7FE000, 0x3F800800, 0x3F801000, 0x3F801800, 0x3A800000,
    0x3E800000, 0x3DCCCCCD, 0x3F4CCCCD, 0xBF000000, 0xC0000000, 0x45000800, 0x44FFF000,
]


def random_word(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return bits(rng.random())
    if kind == 2:
        return rng.choice(SPECIAL)
    if kind == 3:
        # near 1, where the difference cancels
        return (0x3F800000 + rng.randrange(-1 << 14, 1 << 14)) & 0xFFFFFFFF
    if kind == 4:
        # exponents inside and around the fp16 range
        exponent = rng.randrange(95, 150)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if kind == 5:
        # fp16 rounding ties and their neighbours
        exponent = rng.randrange(98, 146)
        fraction = (rng.getrandbits(10) << 13) | (1 << 12)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | (fraction + rng.choice([-1, 0, 0, 1]))
    if kind == 6:
        return (rng.getrandbits(1) << 31) | rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (rng.randrange(0, 256) << 23) | rng.getrandbits(23)


def random_ctrl(rng):
    ctrl = rng.getrandbits(32) if rng.randrange(4) == 0 else 0
    for shift in (0, 4, 8, 12, 16, 20):
        ctrl = (ctrl & ~(7 << shift)) | (rng.randrange(8) << shift)
    return ctrl


def expected(fp16, src, ctrl, konst):
    fmt = "fp16" if fp16 else "fp32"
    out_src = []
    out_fs = []
    out_fd = []
    ops = 0
    for c in range(4):
        if c == 3:
            src_code, dst_code, op = (ctrl >> 8) & 7, (ctrl >> 12) & 7, (ctrl >> 20) & 7
        else:
            src_code, dst_code, op = ctrl & 7, (ctrl >> 4) & 7, (ctrl >> 16) & 7
        if op > exact.OP_MAX:
            op = exact.OP_ADD
        out_src.append(exact.round_from32(fmt, exact.field(src, c)))
        if op in (exact.OP_MIN, exact.OP_MAX):
            out_fs.append(exact.ONE[fmt])
        else:
            out_fs.append(exact.factor(fmt, src_code, c, konst, src))
        out_fd.append(exact.factor(fmt, dst_code, c, konst, src))
        ops |= op << (3 * c)
    return out_src, out_fs, out_fd, ops, (ctrl >> 24) & 1


def line(fp16, src_words, ctrl, const_words):
    src = pack128(src_words)
    konst = pack128(const_words)
    out_src, out_fs, out_fd, ops, clamp = expected(fp16, src, ctrl, konst)
    words = [fp16] + src_words + [ctrl] + const_words + out_src + out_fs + out_fd + [ops, clamp]
    return " ".join("%08x" % word for word in words)


def main():
    rng = random.Random(SEED)
    lines = []

    # every special alpha with both one-minus factors and every special value as a source
    for fp16 in (0, 1):
        for alpha in SPECIAL:
            colors = [rng.choice(SPECIAL) for _ in range(3)]
            lines.append(line(fp16, colors + [alpha], 0x00003232, [random_word(rng) for _ in range(4)]))
            lines.append(line(fp16, colors + [alpha], 0x00043323 | (rng.randrange(2) << 24),
                              [alpha, rng.choice(SPECIAL), random_word(rng), alpha]))
        for index in range(0, len(SPECIAL), 4):
            colors = (SPECIAL[index:index + 4] + SPECIAL[:4])[:4]
            lines.append(line(fp16, colors, 0x00005454, colors[::-1]))

    # every factor code and op code in both positions
    for fp16 in (0, 1):
        for code in range(8):
            for op in range(8):
                ctrl = code | (((code + 3) & 7) << 4) | (((code + 5) & 7) << 8) | (code << 12) | (op << 16) | (((op + 2) & 7) << 20)
                lines.append(line(fp16, [random_word(rng) for _ in range(4)], ctrl, [random_word(rng) for _ in range(4)]))

    for _ in range(COUNT_RANDOM):
        fp16 = rng.getrandbits(1)
        lines.append(line(fp16, [random_word(rng) for _ in range(4)], random_ctrl(rng), [random_word(rng) for _ in range(4)]))

    with open(os.path.join(HERE, "vectors.hex"), "w") as output:
        output.write("// generated by gen_vectors.py from the exact arithmetic model, do not edit\n")
        output.write("// fp16, src rgba, ctrl, const rgba, expected s_t rgba, fs rgba, fd rgba, ops, clamp\n")
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
