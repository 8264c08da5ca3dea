from fractions import Fraction

FORMATS = {
    "fp32": {"width": 32, "exp_bits": 8, "precision": 24, "bias": 127},
    "fp16": {"width": 16, "exp_bits": 5, "precision": 11, "bias": 15},
}

CANONICAL_NAN = {"fp32": 0x7FC00000, "fp16": 0x7E00}
ONE = {"fp32": 0x3F800000, "fp16": 0x3C00}

INF = "inf"
NAN = "nan"

ZERO_FACTOR = 0
ONE_FACTOR = 1
SRC_ALPHA = 2
ONE_MINUS_SRC_ALPHA = 3
CONST_COLOR = 4
CONST_ALPHA = 5

OP_ADD = 0
OP_SUBTRACT = 1
OP_REVERSE_SUBTRACT = 2
OP_MIN = 3
OP_MAX = 4


def _layout(fmt):
    spec = FORMATS[fmt]
    frac_bits = spec["precision"] - 1
    emin = 1 - spec["bias"]
    emax = spec["bias"]
    return spec, frac_bits, emin, emax


def _power(exponent):
    return Fraction(1 << exponent) if exponent >= 0 else Fraction(1, 1 << -exponent)


def _floor_log2(numerator, denominator):
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < (denominator << exponent):
            exponent -= 1
    elif (numerator << -exponent) < denominator:
        exponent -= 1
    return exponent


def decode(fmt, bits):
    spec, frac_bits, emin, emax = _layout(fmt)
    bits &= (1 << spec["width"]) - 1
    sign = bits >> (spec["width"] - 1)
    exponent_field = (bits >> frac_bits) & ((1 << spec["exp_bits"]) - 1)
    fraction = bits & ((1 << frac_bits) - 1)
    if exponent_field == (1 << spec["exp_bits"]) - 1:
        return (sign, NAN if fraction else INF)
    if exponent_field == 0:
        return (sign, fraction * _power(emin - frac_bits))
    significand = fraction | (1 << frac_bits)
    return (sign, significand * _power(exponent_field - spec["bias"] - frac_bits))


def is_nan(fmt, bits):
    return decode(fmt, bits)[1] == NAN


# RN-even of a positive magnitude, as significand * 2^scale, or None on overflow
def _round_significand(fmt, magnitude):
    _, frac_bits, emin, emax = _layout(fmt)
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    scale = max(_floor_log2(numerator, denominator), emin) - frac_bits
    if scale <= 0:
        numerator <<= -scale
    else:
        denominator <<= scale
    significand, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and significand & 1):
        significand += 1
    if significand >> (frac_bits + 1):
        significand >>= 1
        scale += 1
    if scale + frac_bits > emax:
        return None
    return significand, scale


def round_value(fmt, magnitude):
    if magnitude == 0:
        return Fraction(0)
    rounded = _round_significand(fmt, Fraction(magnitude))
    if rounded is None:
        return INF
    return rounded[0] * _power(rounded[1])


def encode(fmt, sign, magnitude):
    spec, frac_bits, emin, emax = _layout(fmt)
    sign_bit = (sign & 1) << (spec["width"] - 1)
    inf_bits = sign_bit | (((1 << spec["exp_bits"]) - 1) << frac_bits)
    if magnitude == NAN:
        return CANONICAL_NAN[fmt]
    if magnitude == INF:
        return inf_bits
    if magnitude < 0:
        raise ValueError("magnitude must not be negative")
    if magnitude == 0:
        return sign_bit
    rounded = _round_significand(fmt, Fraction(magnitude))
    if rounded is None:
        return inf_bits
    significand, scale = rounded
    if significand < (1 << frac_bits):
        return sign_bit | significand
    exponent_field = scale + frac_bits + spec["bias"]
    return sign_bit | (exponent_field << frac_bits) | (significand - (1 << frac_bits))


def _signed(sign, magnitude):
    return -magnitude if sign else magnitude


def _encode_signed(fmt, value, zero_sign):
    if value == 0:
        return encode(fmt, zero_sign, Fraction(0))
    return encode(fmt, 1 if value < 0 else 0, abs(value))


def round_from32(fmt, x32):
    sign, magnitude = decode("fp32", x32)
    return encode(fmt, sign, magnitude)


def one_minus(fmt, a32):
    sign, magnitude = decode("fp32", a32)
    if magnitude == NAN:
        return CANONICAL_NAN[fmt]
    if magnitude == INF:
        return encode(fmt, sign ^ 1, INF)
    return _encode_signed(fmt, 1 - _signed(sign, magnitude), 0)


def mul(fmt, a, b):
    sign_a, mag_a = decode(fmt, a)
    sign_b, mag_b = decode(fmt, b)
    sign = sign_a ^ sign_b
    if NAN in (mag_a, mag_b):
        return CANONICAL_NAN[fmt]
    if INF in (mag_a, mag_b):
        if mag_a == 0 or mag_b == 0:
            return CANONICAL_NAN[fmt]
        return encode(fmt, sign, INF)
    return encode(fmt, sign, mag_a * mag_b)


def fma(fmt, a, b, c, neg_prod=0, neg_add=0):
    sign_a, mag_a = decode(fmt, a)
    sign_b, mag_b = decode(fmt, b)
    sign_c, mag_c = decode(fmt, c)
    if NAN in (mag_a, mag_b, mag_c):
        return CANONICAL_NAN[fmt]
    sign_p = sign_a ^ sign_b ^ (neg_prod & 1)
    sign_c ^= neg_add & 1

    # infinities
    if INF in (mag_a, mag_b):
        if mag_a == 0 or mag_b == 0:
            return CANONICAL_NAN[fmt]
        if mag_c == INF and sign_c != sign_p:
            return CANONICAL_NAN[fmt]
        return encode(fmt, sign_p, INF)
    if mag_c == INF:
        return encode(fmt, sign_c, INF)

    # exact sum, one rounding
    total = _signed(sign_p, mag_a * mag_b) + _signed(sign_c, mag_c)
    if total == 0:
        zero_sign = 1 if (sign_p and sign_c and mag_a * mag_b == 0 and mag_c == 0) else 0
        return encode(fmt, zero_sign, Fraction(0))
    return _encode_signed(fmt, total, 0)


def _order_key(fmt, bits):
    sign, magnitude = decode(fmt, bits)
    if magnitude == INF:
        magnitude = _power(1024)
    return (_signed(sign, magnitude), -1 if sign else 0)


def _mask(fmt):
    return (1 << FORMATS[fmt]["width"]) - 1


def vmin(fmt, x, y):
    if is_nan(fmt, x) or is_nan(fmt, y):
        return CANONICAL_NAN[fmt]
    x &= _mask(fmt)
    y &= _mask(fmt)
    return y if _order_key(fmt, y) < _order_key(fmt, x) else x


def vmax(fmt, x, y):
    if is_nan(fmt, x) or is_nan(fmt, y):
        return CANONICAL_NAN[fmt]
    x &= _mask(fmt)
    y &= _mask(fmt)
    return y if _order_key(fmt, y) > _order_key(fmt, x) else x


def clamp(fmt, x):
    sign, magnitude = decode(fmt, x)
    if magnitude == NAN or sign:
        return 0
    if magnitude == INF or magnitude > 1:
        return ONE[fmt]
    return x & _mask(fmt)


def field(word, index, width=32):
    return (word >> (index * width)) & ((1 << width) - 1)


def factor(fmt, code, c, const128, src128):
    alpha = field(src128, 3)
    if code == ONE_FACTOR:
        return ONE[fmt]
    if code == SRC_ALPHA:
        return round_from32(fmt, alpha)
    if code == ONE_MINUS_SRC_ALPHA:
        return one_minus(fmt, alpha)
    if code == CONST_COLOR:
        return round_from32(fmt, field(const128, c))
    if code == CONST_ALPHA:
        return round_from32(fmt, field(const128, 3))
    return 0


def blend_channel(fmt, ctrl, const128, c, src128, dst):
    if c == 3:
        src_code = (ctrl >> 8) & 7
        dst_code = (ctrl >> 12) & 7
        op = (ctrl >> 20) & 7
    else:
        src_code = ctrl & 7
        dst_code = (ctrl >> 4) & 7
        op = (ctrl >> 16) & 7
    if op > OP_MAX:
        op = OP_ADD

    source = round_from32(fmt, field(src128, c))
    fs = ONE[fmt] if op in (OP_MIN, OP_MAX) else factor(fmt, src_code, c, const128, src128)
    fd = factor(fmt, dst_code, c, const128, src128)
    product = mul(fmt, fs, source)

    if op == OP_MIN:
        result = vmin(fmt, product, dst)
    elif op == OP_MAX:
        result = vmax(fmt, product, dst)
    elif op == OP_SUBTRACT:
        result = fma(fmt, fd, dst, product, neg_prod=1)
    elif op == OP_REVERSE_SUBTRACT:
        result = fma(fmt, fd, dst, product, neg_add=1)
    else:
        result = fma(fmt, fd, dst, product)

    if (ctrl >> 24) & 1:
        result = clamp(fmt, result)
    return result
