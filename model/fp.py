"""Bit-exact FP8 products, FP32 additions and BF16 rounding of the engine."""

CANONICAL_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000


# fp8 decoding

def decode_e5m2(code):
    """Return (kind, sign, significand, power) with value significand * 2**power."""
    sign = (code >> 7) & 1
    exponent = (code >> 2) & 0x1F
    fraction = code & 0x3
    if exponent == 31:
        return ("nan" if fraction else "infinity"), sign, 0, 0
    if exponent == 0:
        return "finite", sign, fraction, -16
    return "finite", sign, 4 + fraction, exponent - 17


def decode_e4m3(code):
    sign = (code >> 7) & 1
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    if exponent == 15 and fraction == 7:
        return "nan", sign, 0, 0
    if exponent == 0:
        return "finite", sign, fraction, -9
    return "finite", sign, 8 + fraction, exponent - 10


# fp32 packing

def pack_exact(sign, significand, power):
    """FP32 code of (-1)**sign * significand * 2**power, which must be a normal number or zero."""
    if significand == 0:
        return sign << 31
    width = significand.bit_length()
    assert width <= 24
    exponent = width - 1 + power + 127
    assert 1 <= exponent <= 254
    fraction = (significand << (24 - width)) & 0x7FFFFF
    return (sign << 31) | (exponent << 23) | fraction


def fp8_product(gradient, operand):
    """Exact product of an E5M2 gradient and an E4M3 operand, as an FP32 code."""
    gradient_kind, gradient_sign, gradient_significand, gradient_power = decode_e5m2(gradient)
    operand_kind, operand_sign, operand_significand, operand_power = decode_e4m3(operand)
    sign = gradient_sign ^ operand_sign
    if gradient_kind == "nan" or operand_kind == "nan":
        return CANONICAL_NAN
    if gradient_kind == "infinity":
        if operand_significand == 0:
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    return pack_exact(sign, gradient_significand * operand_significand,
                      gradient_power + operand_power)


# fp32 addition

def unpack(code):
    sign = (code >> 31) & 1
    exponent = (code >> 23) & 0xFF
    fraction = code & 0x7FFFFF
    if exponent == 255:
        return ("nan" if fraction else "infinity"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    return "normal", sign, 0x800000 | fraction, exponent - 150


def fp32_add(a, b):
    a_kind, a_sign, a_significand, a_power = unpack(a)
    b_kind, b_sign, b_significand, b_power = unpack(b)

    # special operands
    if a_kind == "nan" or b_kind == "nan":
        return CANONICAL_NAN
    if a_kind == "infinity" and b_kind == "infinity":
        return CANONICAL_NAN if a_sign != b_sign else (a_sign << 31) | POSITIVE_INFINITY
    if a_kind == "infinity":
        return (a_sign << 31) | POSITIVE_INFINITY
    if b_kind == "infinity":
        return (b_sign << 31) | POSITIVE_INFINITY
    if a_kind == "zero" and b_kind == "zero":
        return (a_sign & b_sign) << 31
    if a_kind == "zero":
        return b & 0xFFFFFFFF
    if b_kind == "zero":
        return a & 0xFFFFFFFF

    # exact sum
    power = min(a_power, b_power)
    total = ((-a_significand if a_sign else a_significand) << (a_power - power)) \
        + ((-b_significand if b_sign else b_significand) << (b_power - power))
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # round to 24 bits, nearest even
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        power += shift
    else:
        kept = magnitude << (24 - width)
        power -= 24 - width

    # range
    exponent = power + 23 + 127
    if exponent >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def bf16_round(code):
    if (code >> 23) & 0xFF == 255 and code & 0x7FFFFF:
        return BF16_NAN
    upper = code >> 16
    lower = code & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xFFFF
