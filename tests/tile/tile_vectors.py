#!/usr/bin/env python3
import argparse
import random

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000

PE_ROWS = 8
TILE_PE_ROWS = 2
TILE_PE_COLUMNS = 2

GRAD_VALID = 1 << 0
GRAD_DG = 1 << 1
GRAD_WG = 1 << 2
GRAD_FIRST = 1 << 3
GRAD_LAST = 1 << 4
GRAD_SWAP = 1 << 5

ACT_VALID = 1 << 0
ACT_WEIGHT = 1 << 1
ACT_ROW_LSB = 2

RESET_CYCLES = 8


# number formats

def round_fp32(sign, magnitude, exponent):
    # value is magnitude x 2^exponent, rounded to nearest even with an unbounded exponent
    shift = magnitude.bit_length() - 24
    if shift > 0:
        significand = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1
    else:
        significand = magnitude << -shift
    biased = exponent + shift + 23 + 127
    if biased >= 255:
        return sign << 31 | INFINITY
    if biased < 1:
        return sign << 31
    return sign << 31 | biased << 23 | (significand & 0x7FFFFF)


def fp32_parts(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return ("nan" if fraction else "infinity", sign, 0, 0)
    if exponent == 0:
        return ("zero", sign, 0, 0)
    return ("number", sign, fraction | 1 << 23, exponent - 150)


def fp32_add(a, b):
    kind_a, sign_a, significand_a, exponent_a = fp32_parts(a)
    kind_b, sign_b, significand_b, exponent_b = fp32_parts(b)
    if "nan" in (kind_a, kind_b):
        return QUIET_NAN
    if kind_a == "infinity" and kind_b == "infinity":
        return QUIET_NAN if sign_a != sign_b else sign_a << 31 | INFINITY
    if kind_a == "infinity":
        return sign_a << 31 | INFINITY
    if kind_b == "infinity":
        return sign_b << 31 | INFINITY
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    exponents = [e for k, e in ((kind_a, exponent_a), (kind_b, exponent_b)) if k == "number"]
    base = min(exponents)
    total = 0
    if kind_a == "number":
        total += (-1) ** sign_a * (significand_a << (exponent_a - base))
    if kind_b == "number":
        total += (-1) ** sign_b * (significand_b << (exponent_b - base))
    if total == 0:
        return 0
    return round_fp32(int(total < 0), abs(total), base)


def e5m2_parts(byte):
    sign = byte >> 7
    exponent = (byte >> 2) & 31
    fraction = byte & 3
    if exponent == 31:
        return ("nan" if fraction else "infinity", sign, 0, 0)
    if exponent == 0:
        return ("number" if fraction else "zero", sign, fraction, -16)
    return ("number", sign, 4 | fraction, exponent - 17)


def e4m3_parts(byte):
    sign = byte >> 7
    exponent = (byte >> 3) & 15
    fraction = byte & 7
    if exponent == 15 and fraction == 7:
        return ("nan", sign, 0, 0)
    if exponent == 0:
        return ("number" if fraction else "zero", sign, fraction, -9)
    return ("number", sign, 8 | fraction, exponent - 10)


def fp8_product(gradient, operand):
    kind_g, sign_g, significand_g, exponent_g = e5m2_parts(gradient)
    kind_o, sign_o, significand_o, exponent_o = e4m3_parts(operand)
    sign = sign_g ^ sign_o
    if kind_g == "nan" or kind_o == "nan":
        return QUIET_NAN
    if kind_g == "infinity":
        return QUIET_NAN if kind_o == "zero" else sign << 31 | INFINITY
    if kind_g == "zero" or kind_o == "zero":
        return sign << 31
    return round_fp32(sign, significand_g * significand_o, exponent_g + exponent_o)


# reference sums

def data_gradient_sums(gradients, weights, column):
    sums = [0]
    for row in range(PE_ROWS):
        sums.append(fp32_add(sums[-1], fp8_product(gradients[row], weights[row][column])))
    return sums


def weight_gradient(gradient_rows, activation_rows, row, column):
    count = len(gradient_rows)
    slots = {}
    for b in range(count):
        slot = "a" if (count - 1 - b) % 2 == 0 else "b"
        product = fp8_product(gradient_rows[b][row], activation_rows[b][column])
        slots[slot] = fp32_add(slots.get(slot, 0), product)
    return fp32_add(slots.get("b", 0), slots["a"])


# stimulus

def random_e5m2(generator, special):
    if special or generator.random() < 0.02:
        return generator.randrange(256)
    if generator.random() < 0.05:
        return generator.randrange(2) << 7
    return generator.randrange(2) << 7 | generator.randrange(8, 23) << 2 | generator.randrange(4)


def random_e4m3(generator, special):
    if special or generator.random() < 0.02:
        return generator.randrange(256)
    if generator.random() < 0.05:
        return generator.randrange(2) << 7
    return generator.randrange(2) << 7 | generator.randrange(3, 13) << 3 | generator.randrange(8)


# (rows, load weights, dg, wg, special values, reset inside the pass)
PASSES = [
    (5, False, True, True, False, False),
    (16, True, True, True, False, False),
    (1, False, True, True, False, False),
    (2, True, False, True, False, False),
    (3, False, True, False, False, False),
    (3, True, False, False, False, False),
    (6, False, True, True, False, False),
    (40, True, True, True, True, False),
    (20, True, True, True, False, True),
    (7, False, True, True, False, False),
    (64, True, True, True, False, False),
    (4, False, False, True, False, False),
    (2, False, True, True, False, False),
    (1, True, True, True, True, False),
    (33, True, True, True, False, False),
    (256, False, True, True, False, False),
    (9, True, True, True, True, False),
]


class Vectors:
    def __init__(self, generator):
        self.generator = generator
        self.inputs = {}
        self.expected = {}

    def drive(self, cycle, field, lane, value):
        key = (cycle, field, lane)
        if key in self.inputs:
            raise ValueError(f"input {field}[{lane}] driven twice in cycle {cycle}")
        self.inputs[key] = value

    def expect(self, cycle, field, lane, value):
        key = (cycle, field, lane)
        if key in self.expected:
            raise ValueError(f"output {field}[{lane}] expected twice in cycle {cycle}")
        self.expected[key] = value


def build(tile_row, tile_column, seed):
    generator = random.Random(seed)
    vectors = Vectors(generator)
    upper_row = TILE_PE_ROWS * tile_row
    first_column = TILE_PE_COLUMNS * tile_column
    weights_active = [[0] * TILE_PE_COLUMNS for _ in range(PE_ROWS)]
    resets = [(0, RESET_CYCLES)]
    earliest = RESET_CYCLES + 10
    last_end = None
    last_wg = False
    last_wg_end = None

    for rows, load, dg, wg, special, reset_inside in PASSES:
        # launch rules in slots
        start = earliest
        if last_end is not None:
            start = max(start, last_end + (2 if last_wg else 0))
            if load:
                start = max(start, last_end + 8)
        if wg and last_wg_end is not None:
            start = max(start, last_wg_end + 34 - rows)
        if generator.random() < 0.4:
            start += generator.randrange(1, 6)
        end = start + rows

        gradients = [[random_e5m2(generator, special) for _ in range(PE_ROWS)] for _ in range(rows)]
        activations = [[random_e4m3(generator, special) for _ in range(TILE_PE_COLUMNS)] for _ in range(rows)]
        if load:
            weights = [[random_e4m3(generator, special) for _ in range(TILE_PE_COLUMNS)] for _ in range(PE_ROWS)]
        else:
            weights = [row[:] for row in weights_active]

        # gradient lane
        for b in range(rows):
            tag = GRAD_VALID
            tag |= GRAD_DG if dg else 0
            tag |= GRAD_WG if wg else 0
            tag |= GRAD_FIRST if b == 0 else 0
            tag |= GRAD_LAST if b == rows - 1 else 0
            tag |= GRAD_SWAP if b == 0 and load else 0
            for j in range(TILE_PE_ROWS):
                row = upper_row + j
                cycle = start + b + 2 * row + first_column - 1
                vectors.drive(cycle, "grad_data", j, gradients[b][row])
                vectors.drive(cycle, "grad_tag", j, tag)
                vectors.expect(cycle + 2, "grad_east", j, (gradients[b][row], tag))

        # activation lane, weights in the eight slots before the pass
        for k in range(TILE_PE_COLUMNS):
            column = first_column + k
            items = []
            if load:
                for row in range(PE_ROWS):
                    items.append((start - 8 + row, weights[row][k], row << ACT_ROW_LSB | ACT_WEIGHT | ACT_VALID))
            for b in range(rows):
                items.append((start + b, activations[b][k], generator.randrange(8) << ACT_ROW_LSB | ACT_VALID))
            for slot, data, tag in items:
                cycle = slot + 2 * upper_row + column - 1
                vectors.drive(cycle, "act_data", k, data)
                vectors.drive(cycle, "act_tag", k, tag)
                vectors.expect(cycle + 4, "act_south", k, (data, tag))

        # partial sums in and out
        if dg:
            for b in range(rows):
                for k in range(TILE_PE_COLUMNS):
                    column = first_column + k
                    sums = data_gradient_sums(gradients[b], weights, k)
                    cycle = start + b + 2 * upper_row + column + 1
                    vectors.drive(cycle, "psum", k, sums[upper_row])
                    vectors.expect(cycle + 4, "psum_south", k, sums[upper_row + TILE_PE_ROWS])

        # drain chain in and out
        if wg:
            for k in range(TILE_PE_COLUMNS):
                column = first_column + k
                for row in range(upper_row + TILE_PE_ROWS):
                    value = weight_gradient(gradients, activations, row, k)
                    cycle = end + 22 + 2 * upper_row + column - 2 * row
                    if row < upper_row:
                        vectors.drive(cycle - 4, "drain", k, value)
                    vectors.expect(cycle, "drain_south", k, value)

        if reset_inside:
            # drop what this pass and earlier ones still had in flight
            reset_start = start + 2 * upper_row + first_column + rows // 2
            reset_end = reset_start + RESET_CYCLES
            for key in [key for key in vectors.inputs if key[0] >= reset_start]:
                del vectors.inputs[key]
            for key in [key for key in vectors.expected if key[0] >= reset_start + 2]:
                del vectors.expected[key]
            resets.append((reset_start, reset_end))
            weights_active = [[0] * TILE_PE_COLUMNS for _ in range(PE_ROWS)]
            earliest = reset_end + 10
            last_end = None
            last_wg = False
            last_wg_end = None
            continue

        weights_active = weights
        last_end = end
        last_wg = wg
        if wg:
            last_wg_end = end

    return vectors, resets


def write(path, tile_row, vectors, resets):
    generator = vectors.generator
    last = max(key[0] for key in list(vectors.inputs) + list(vectors.expected))
    cycles = last + 12
    reset_low = set()
    reset_zero = set()
    for reset_start, reset_end in resets:
        reset_low.update(range(reset_start, reset_end))
        reset_zero.update(range(reset_start + 2, reset_end + 2))

    lines = [f"{tile_row} {cycles}"]
    for cycle in range(cycles):
        def get(field, lane, default):
            return vectors.inputs.get((cycle, field, lane), default)

        rst_n = 0 if cycle in reset_low else 1
        grad_data = 0
        grad_tag = 0
        for j in range(TILE_PE_ROWS):
            grad_data |= get("grad_data", j, generator.randrange(256)) << (8 * j)
            grad_tag |= get("grad_tag", j, generator.randrange(64) & ~GRAD_VALID) << (6 * j)
        act_data = 0
        act_tag = 0
        psum = 0
        drain_data = 0
        drain_valid = 0
        for k in range(TILE_PE_COLUMNS):
            act_data |= get("act_data", k, generator.randrange(256)) << (8 * k)
            act_tag |= get("act_tag", k, generator.randrange(32) & ~ACT_VALID) << (5 * k)
            psum |= get("psum", k, generator.randrange(1 << 32)) << (32 * k)
            if (cycle, "drain", k) in vectors.inputs:
                drain_data |= vectors.inputs[(cycle, "drain", k)] << (32 * k)
                drain_valid |= 1 << k
            else:
                drain_data |= generator.randrange(1 << 32) << (32 * k)

        # lanes and drain are checked in every cycle once reset has taken hold
        check = 0
        expected_psum = 0
        expected_drain_valid = 0
        expected_drain_data = 0
        expected_east_data = 0
        expected_east_tag = 0
        expected_south_data = 0
        expected_south_tag = 0
        if cycle >= 2:
            check |= 0b1111100
        if cycle in reset_zero:
            check |= 0b10000000
        for k in range(TILE_PE_COLUMNS):
            if (cycle, "psum_south", k) in vectors.expected:
                check |= 1 << k
                expected_psum |= vectors.expected[(cycle, "psum_south", k)] << (32 * k)
            if (cycle, "drain_south", k) in vectors.expected:
                expected_drain_valid |= 1 << k
                expected_drain_data |= vectors.expected[(cycle, "drain_south", k)] << (32 * k)
            if (cycle, "act_south", k) in vectors.expected:
                data, tag = vectors.expected[(cycle, "act_south", k)]
                expected_south_data |= data << (8 * k)
                expected_south_tag |= tag << (5 * k)
        for j in range(TILE_PE_ROWS):
            if (cycle, "grad_east", j) in vectors.expected:
                data, tag = vectors.expected[(cycle, "grad_east", j)]
                expected_east_data |= data << (8 * j)
                expected_east_tag |= tag << (6 * j)

        fields = [
            f"{rst_n:x}", f"{grad_data:04x}", f"{grad_tag:03x}", f"{act_data:04x}", f"{act_tag:03x}",
            f"{psum:016x}", f"{drain_data:016x}", f"{drain_valid:x}",
            f"{check:02x}", f"{expected_psum:016x}", f"{expected_drain_valid:x}", f"{expected_drain_data:016x}",
            f"{expected_east_data:04x}", f"{expected_east_tag:03x}", f"{expected_south_data:04x}", f"{expected_south_tag:03x}",
        ]
        lines.append(" ".join(fields))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-row", type=int, required=True)
    parser.add_argument("--tile-column", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    vectors, resets = build(arguments.tile_row, arguments.tile_column, arguments.seed)
    write(arguments.output, arguments.tile_row, vectors, resets)


if __name__ == "__main__":
    main()
