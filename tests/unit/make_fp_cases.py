#!/usr/bin/env python3
"""Test vectors for the floating-point units, one hexadecimal word per line
holding the operands followed by the expected result."""

import argparse
import pathlib
import random

CANONICAL_NAN = 0x7FC00000


# fp8 product

def decode_e5m2(code):
    sign = code >> 7
    exponent = (code >> 2) & 0x1F
    fraction = code & 0x3
    if exponent == 31:
        return sign, ("nan" if fraction else "infinity"), 0, 0
    if exponent == 0:
        return sign, "finite", fraction, -16
    return sign, "finite", 4 + fraction, exponent - 17


def decode_e4m3(code):
    sign = code >> 7
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    if exponent == 15 and fraction == 7:
        return sign, "nan", 0, 0
    if exponent == 0:
        return sign, "finite", fraction, -9
    return sign, "finite", 8 + fraction, exponent - 10


def encode_exact(sign, integer, power):
    """fp32 code of sign * integer * 2**power, which must be representable."""
    if integer == 0:
        return sign << 31
    width = integer.bit_length()
    assert width <= 24
    exponent = width - 1 + power + 127
    assert 1 <= exponent <= 254
    fraction = (integer << (24 - width)) - (1 << 23)
    return (sign << 31) | (exponent << 23) | fraction


def multiply(gradient, operand):
    gradient_sign, gradient_kind, gradient_integer, gradient_power = decode_e5m2(gradient)
    operand_sign, operand_kind, operand_integer, operand_power = decode_e4m3(operand)
    sign = gradient_sign ^ operand_sign
    if gradient_kind == "nan" or operand_kind == "nan":
        return CANONICAL_NAN
    if gradient_kind == "infinity":
        if operand_integer == 0:
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    return encode_exact(sign, gradient_integer * operand_integer, gradient_power + operand_power)


# fp32 sum

def fp32_kind(code):
    exponent = (code >> 23) & 0xFF
    fraction = code & 0x7FFFFF
    if exponent == 255:
        return "nan" if fraction else "infinity"
    return "finite"


def fp32_units(code):
    """Signed value in units of 2**-149, subnormals read as zero."""
    exponent = (code >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = ((1 << 23) | (code & 0x7FFFFF)) << (exponent - 1)
    return -magnitude if code >> 31 else magnitude


def add(a, b):
    a_kind = fp32_kind(a)
    b_kind = fp32_kind(b)
    if a_kind == "nan" or b_kind == "nan":
        return CANONICAL_NAN
    if a_kind == "infinity" and b_kind == "infinity":
        if (a ^ b) >> 31:
            return CANONICAL_NAN
        return a
    if a_kind == "infinity":
        return a
    if b_kind == "infinity":
        return b
    exact = fp32_units(a) + fp32_units(b)
    if exact == 0:
        if (a >> 31) and (b >> 31):
            return 0x80000000
        return 0
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    shift = max(magnitude.bit_length() - 24, 0)
    kept = magnitude >> shift
    if shift:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    exponent = kept.bit_length() - 1 + shift - 149 + 127
    if exponent < 1:
        return sign << 31
    if exponent > 254:
        return (sign << 31) | 0x7F800000
    fraction = (kept << (24 - kept.bit_length())) - (1 << 23)
    return (sign << 31) | (exponent << 23) | fraction


# bf16 rounding

def round_bf16(value):
    if fp32_kind(value) == "nan":
        return 0x7FC0
    upper = value >> 16
    lower = value & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


# operand sets

def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


FP32_EDGES = [
    0x00000000, 0x80000000,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x80800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF, 0x3FC00000, 0x40000000,
    0x33800000, 0x33800001, 0xB3800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x73800000, 0x73000000, 0x73000001,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,
]


def random_fp32(rng, exponent_low=1, exponent_high=254):
    return fp32(rng.getrandbits(1), rng.randint(exponent_low, exponent_high), rng.getrandbits(23))


def add_pairs(rng):
    pairs = [(a, b) for a in FP32_EDGES for b in FP32_EDGES]

    # equal magnitudes, opposite signs
    for _ in range(100):
        a = random_fp32(rng)
        pairs.append((a, a ^ 0x80000000))

    # cancellation within one exponent step
    for _ in range(400):
        a = random_fp32(rng, 1, 254)
        exponent = (a >> 23) & 0xFF
        neighbour = min(max(exponent + rng.choice((-1, 0, 0, 1)), 1), 254)
        fraction = (a & 0x7FFFFF) ^ (1 << rng.randrange(23)) if rng.random() < 0.5 else rng.getrandbits(23)
        pairs.append((a, fp32(1 - (a >> 31), neighbour, fraction)))

    # carry into a new exponent, also through rounding
    for _ in range(200):
        sign = rng.getrandbits(1)
        exponent = rng.randint(1, 253)
        pairs.append((fp32(sign, exponent, rng.randint(0x400000, 0x7FFFFF)), fp32(sign, exponent, rng.randint(0x400000, 0x7FFFFF))))
    for _ in range(100):
        sign = rng.getrandbits(1)
        exponent = rng.randint(30, 253)
        distance = rng.randint(1, 25)
        pairs.append((fp32(sign, exponent, 0x7FFFFF), fp32(sign, exponent - distance, rng.getrandbits(23))))

    # sticky bits far below the guard bit
    for _ in range(300):
        exponent = rng.randint(40, 254)
        distance = rng.randint(25, 40)
        pairs.append((random_fp32(rng, exponent, exponent), random_fp32(rng, exponent - distance, exponent - distance)))

    # overflow to infinity
    for _ in range(150):
        sign = rng.getrandbits(1)
        pairs.append((fp32(sign, rng.randint(253, 254), rng.getrandbits(23)), fp32(sign, rng.randint(248, 254), rng.getrandbits(23))))

    # smallest normal exponent and sums below the normal range
    for _ in range(400):
        pairs.append((random_fp32(rng, 1, 3), random_fp32(rng, 0, 3)))

    # general
    for _ in range(1000):
        a = random_fp32(rng)
        exponent = (a >> 23) & 0xFF
        low = max(exponent - 30, 1)
        high = min(exponent + 30, 254)
        pairs.append((a, random_fp32(rng, low, high)))
    for _ in range(200):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
    return pairs


def add_ties(rng):
    """Small operands whose bits below the large operand's ulp are exactly one half."""
    pairs = []
    for index in range(400):
        exponent = rng.randint(30, 254)
        fraction = (rng.getrandbits(23) & ~1) | (index & 1)
        distance = rng.randint(1, 24)
        if distance == 24:
            small_fraction = 0
        else:
            small_fraction = rng.getrandbits(23) & ~((1 << distance) - 1)
            small_fraction |= 1 << (distance - 1)
        large = fp32(rng.getrandbits(1), exponent, fraction)
        small = fp32(rng.getrandbits(1), exponent - distance, small_fraction)
        pairs.append((large, small))
    return pairs


MUL_GRADIENT_EDGES = [0x00, 0x80, 0x01, 0x03, 0x83, 0x04, 0x05, 0x3C, 0x7B, 0xFB, 0x7C, 0xFC, 0x7D, 0x7E, 0x7F, 0xFF]
MUL_OPERAND_EDGES = [0x00, 0x80, 0x01, 0x07, 0x87, 0x08, 0x38, 0x77, 0x78, 0x7E, 0xFE, 0x7F, 0xFF, 0x7D]


def mul_pairs(rng, exhaustive):
    if exhaustive:
        return [(g, o) for g in range(256) for o in range(256)]
    pairs = [(g, o) for g in MUL_GRADIENT_EDGES for o in MUL_OPERAND_EDGES]
    pairs += [(rng.getrandbits(8), rng.getrandbits(8)) for _ in range(2500)]
    return pairs


def bf16_values(rng, count):
    values = list(FP32_EDGES)
    for upper in (0x3F80, 0x3F81, 0xBF80, 0xBF81, 0x0080, 0x0001, 0x7F7F, 0xFF7F, 0x7F7E, 0x0000, 0x8000):
        for lower in (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF, 0x4000, 0xC000):
            values.append((upper << 16) | lower)
    for _ in range(count // 4):
        values.append((rng.getrandbits(16) << 16) | rng.choice((0x8000, 0x7FFF, 0x8001)))
    while len(values) < count:
        values.append(rng.getrandbits(32))
    return values


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    print(f"{path}: {len(lines)} vectors")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "cases"))
    parser.add_argument("--seed", type=int, default=20240601)
    parser.add_argument("--scale", type=int, default=1, help="repeat the random sets this many times")
    parser.add_argument("--exhaustive-mul", action="store_true", help="every fp8 operand pair")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    pairs = mul_pairs(rng, arguments.exhaustive_mul)
    write(out / "fp_mul.hex", [f"{g:02x}{o:02x}{multiply(g, o):08x}" for g, o in pairs])

    pairs = []
    for _ in range(arguments.scale):
        pairs += add_pairs(rng) + add_ties(rng)
    write(out / "fp_add.hex", [f"{a:08x}{b:08x}{add(a, b):08x}" for a, b in pairs])

    values = bf16_values(rng, 2000 * arguments.scale)
    write(out / "fp_bf16.hex", [f"{v:08x}{round_bf16(v):04x}" for v in values])


if __name__ == "__main__":
    main()
