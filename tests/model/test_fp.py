import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from fp import bf16_round, fp8_product, fp32_add  # noqa: E402

NAN = 0x7FC00000
ONE = 0x3F800000


def test_ties_to_even():
    # 1 + 2^-24 lies halfway between 1 and its successor, whose significand is odd
    assert fp32_add(ONE, 0x33800000) == ONE
    assert fp32_add(0x33800000, ONE) == ONE
    # from an odd significand the tie goes up to the even one
    assert fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    # just above the tie
    assert fp32_add(ONE, 0x33800001) == 0x3F800001


def test_cancellation():
    assert fp32_add(0x40490FDB, 0xC0490FDB) == 0x00000000
    assert fp32_add(0xC0490FDB, 0x40490FDB) == 0x00000000
    assert fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert fp32_add(0x00000000, 0x80000000) == 0x00000000
    assert fp32_add(0x80000000, 0x3F800000) == 0x3F800000


def test_flush_and_subnormal_inputs():
    # 2^-126 (1 + 2^-23) - 2^-126 = 2^-149 is flushed with the sign of the exact sum
    assert fp32_add(0x00800001, 0x80800000) == 0x00000000
    assert fp32_add(0x80800001, 0x00800000) == 0x80000000
    # subnormal inputs count as zeros of their own sign
    assert fp32_add(0x00000001, 0x80000000) == 0x00000000
    assert fp32_add(0x80000001, 0x80000000) == 0x80000000
    assert fp32_add(0x00400000, ONE) == ONE
    # 2^-126 (1 - 2^-23) is exact but below the normal range
    assert fp32_add(0x00FFFFFF, 0x80800000) == 0x00000000
    assert fp32_add(0x01000000, 0x80800001) == 0x00000000
    assert fp32_add(0x01000000, 0x80800000) == 0x00800000


def test_infinities_and_nan():
    assert fp32_add(0x7F800000, 0xFF800000) == NAN
    assert fp32_add(0x7F800000, 0x7F800000) == 0x7F800000
    assert fp32_add(0xFF800000, ONE) == 0xFF800000
    assert fp32_add(0x7FA00000, ONE) == NAN
    assert fp32_add(ONE, 0xFFC00001) == NAN
    # overflow, also through a tie at the largest value
    assert fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert fp32_add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert fp32_add(0xFF7FFFFF, 0xF3000000) == 0xFF800000
    assert fp32_add(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF


def test_products():
    assert fp8_product(0x3C, 0x38) == ONE
    # 57344 x 448
    assert fp8_product(0x7B, 0x7E) == 0x4BC40000
    # smallest magnitudes, 2^-16 x 2^-9
    assert fp8_product(0x01, 0x01) == 0x33000000
    assert fp8_product(0x80, 0x38) == 0x80000000
    assert fp8_product(0x00, 0xB8) == 0x80000000
    assert fp8_product(0x7C, 0xB8) == 0xFF800000
    assert fp8_product(0xFC, 0xB8) == 0x7F800000
    assert fp8_product(0x7C, 0x00) == NAN
    assert fp8_product(0x7D, 0x38) == NAN
    assert fp8_product(0x3C, 0xFF) == NAN
    # 0x7E is 448 in E4M3, not a NaN
    assert fp8_product(0x3C, 0x7E) == 0x43E00000


def test_bf16():
    assert bf16_round(0x3F808000) == 0x3F80
    assert bf16_round(0x3F818000) == 0x3F82
    assert bf16_round(0x3F808001) == 0x3F81
    assert bf16_round(0x7F7FFFFF) == 0x7F80
    assert bf16_round(0xFF7FFFFF) == 0xFF80
    assert bf16_round(0x7FC12345) == 0x7FC0
    assert bf16_round(0xFF800000) == 0xFF80
    assert bf16_round(0x80000000) == 0x8000

