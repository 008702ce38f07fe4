"""Rows that take every fp32_adder of the array through its rare paths.

A fault on such a path leaves a residue in the running sum. The episodes of one
sum are placed in falling magnitude, so that no later addition rounds it away.
"""

import math

from fp import decode_e4m3, decode_e5m2, fp8_product, fp32_add

PE_ROWS = 8


def codes_by_value(decode):
    table = {}
    for code in range(256):
        kind, sign, significand, exponent = decode(code)
        if kind == "finite":
            table.setdefault((-1) ** sign * significand * 2.0 ** exponent, []).append(code)
    return table


def factors(gradients, operands):
    table = {}
    for gradient, gradient_codes in gradients.items():
        for operand, operand_codes in operands.items():
            table.setdefault(gradient * operand, []).extend((g, x) for g in gradient_codes for x in operand_codes)
    return table


GRADIENTS = codes_by_value(decode_e5m2)
OPERANDS = codes_by_value(decode_e4m3)
FACTORS = factors(GRADIENTS, OPERANDS)


def power(exponent, sign=1):
    return sign * 2.0 ** exponent


def scale(values):
    return max(math.frexp(value)[1] - 1 for value in values if value)


def fp32(value):
    """FP32 code of an exactly representable value."""
    if value == 0:
        return 0
    mantissa, exponent = math.frexp(abs(value))
    fraction = int(mantissa * 2 ** 24)
    assert fraction * 2.0 ** (exponent - 24) == abs(value)
    return (int(value < 0) << 31) | ((exponent + 126) << 23) | (fraction & 0x7FFFFF)


def factor(random, value):
    """Gradient and operand codes whose product is value, +0 for a zero."""
    pairs = FACTORS[value]
    if value == 0:
        pairs = [pair for pair in pairs if fp8_product(*pair) == 0]
    return random.choice(pairs)


def gradient_code(random, value):
    codes = GRADIENTS[value]
    if value == 0:
        codes = [0x00]
    return random.choice(codes)


def operand_code(value):
    return OPERANDS[value][0]


def episode(products):
    """Magnitude and products of a chain that must start and end at +0."""
    total = 0
    for value in products:
        total = fp32_add(total, fp32(value))
    assert total == 0 and all(value in FACTORS for value in products), products
    return scale(products), list(products)


# weight-gradient episodes, the product being the first adder operand

def weight_gradient_episodes(random):
    """(lowest k, highest k, products for k) of every episode."""
    kinds = []

    # compare decided by bit j, then an exact cancellation of 2^(k-23+j)
    for j in range(23):
        for sign in (1, -1):
            kinds.append((-2 - j, 23, lambda k, j=j, sign=sign: [
                power(k, sign), power(k - 23 + j, sign), power(k, -sign), power(k - 23 + j, -sign)]))

    # subtraction whose tie is broken by sticky bit i alone, the sum 25 binades below
    for i in range(23):
        kinds.append((23 - i, 23, lambda k, i=i: [
            power(k - 25), power(k - 48 + i), power(k, -1), power(k), power(k - 24, -1)]))

    # addition whose tie is broken by sticky bit i alone, the sum 24 binades below
    for i in range(23):
        kinds.append((max(22 - i, -1), 23, lambda k, i=i: [
            power(k - 24), power(k - 47 + i), power(k), power(k, -1), power(k - 23, -1)]))

    # rounding carry through m ones, the last one also out of the significand
    for m in range(1, 24):
        kinds.append((0, 22, lambda k, m=m: [power(k)] + ones(k - 23, m) + [1.5 * power(k - 24)]
                      + ([power(k, -1), power(k - 23 + m, -1)] if m < 23 else [power(k + 1, -1)])))

    # rounding tie after a carry out of the sum, even for one one and odd above
    for m in range(1, 24):
        kinds.append((-2, 22, lambda k, m=m: [power(k)] + ones(k - 23, m) + [power(k), power(k + 1, -1)]
                      + ([power(k - 23 + m, -1)] if m > 1 else [])))

    # subtraction that loses one binade, rounding carry through m ones; for m = 22 the
    # sum holds no bit below 2^(k-25), so a tie rounds up instead
    for m in range(1, 23):
        kinds.append((1, 23, lambda k, m=m: [
            power(k - 24 + m), power(k - 26 + m // 22), power(k, -1), power(k), power(k - 24 + m, -1)]))

    # a tiny subtrahend that rounds back to a power of two
    for d in range(25, 31):
        kinds.append((d - 25, 23, lambda k, d=d: [power(k), power(k - d, -1), power(k, -1)]))

    # cancellation that leaves the guard bit
    for _ in range(3):
        kinds.append((-1, 23, lambda k: [power(k), power(k - 24, -1), power(k, -1), power(k - 24)]))

    # long sums that cancel in another order
    for _ in range(4):
        values = [random.choice(SMALL_PRODUCTS) * random.choice((1, -1)) for _ in range(10)]
        undo = [-value for value in values]
        random.shuffle(undo)
        kinds.append((-3, 29, lambda k, values=values + undo: [value * 2.0 ** k for value in values]))
    return kinds


def ones(lowest, count):
    """Products that add up to count ones from 2^lowest upwards."""
    values = []
    while count:
        width = max(size for size in (1, 2, 3, 4, 6) if size <= count)
        values.append((2 ** width - 1) * 2.0 ** lowest)
        lowest += width
        count -= width
    return values


# products between 2^-22 and 2^-6, for sums that stay exact below 2^0
SMALL_PRODUCTS = sorted(value for value in FACTORS if value > 0 and -22 <= math.frexp(value)[1] - 1 <= -6
                        and value * 2.0 ** 22 == int(value * 2.0 ** 22))


def pack(random, kinds, gap=3):
    """Running sums made of episodes in falling magnitude, gap binades or more apart.

    The most constrained episodes are placed first, each at an exponent and in a
    sum chosen at random among those with room for it.
    """
    chains = []
    kinds = list(kinds)
    random.shuffle(kinds)
    for low, high, build in sorted(kinds, key=lambda kind: kind[1] - kind[0]):
        options = []
        for k in range(low, high + 1):
            products = build(k)
            if not all(value in FACTORS for value in products):
                continue
            level = scale(products)
            options.extend((index, products) for index, chain in enumerate(chains)
                           if all(abs(level - other) >= gap for other, _ in chain))
        if options:
            index, products = random.choice(options)
        else:
            products = random.choice([build(k) for k in range(low, high + 1)
                                      if all(value in FACTORS for value in build(k))])
            index = len(chains)
            chains.append([])
        chains[index].append(episode(products))
    return [[value for _, products in sorted(chain, key=lambda item: -item[0]) for value in products]
            for chain in chains]


# merges, where both operands are sums

def merge_cases(random):
    """Slot B and slot A products, so that the merge adds two sums."""
    cases = []
    for j in (0, 6, 19):
        k = random.randint(-2 - j, 23)
        cases.append(([power(k), power(k - 23 + j)], [power(k, -1)]))
        cases.append(([power(k, -1)], [power(k), power(k - 23 + j)]))
    for j in (3, 16):
        k = random.randint(-2 - j, 23)
        cases.append(([power(k), power(k - 23 + j)], [power(k, -1), power(k - 23 + j, -1)]))
    for i in (0, 9, 21):
        k = random.randint(23 - i, 23)
        cases.append(([power(k - 25), power(k - 48 + i)], [power(k, -1)]))
    k = random.randint(7, 23)
    cases.append(([power(k - 24), power(k - 32)], [power(k)]))
    return cases


def slot_rows(random, slot_a, slot_b, columns):
    """Rows of one pass that give every weight-gradient PE the two slot sums.

    Slot A takes the rows of the parity of the last row and slot B the others;
    every PE gets the same products, with factors drawn anew for each row.
    """
    if len(slot_b) < len(slot_a):
        slot_b = [0.0] * (len(slot_a) - 1 - len(slot_b)) + list(slot_b)
        order = [slot_a[0]] + [value for pair in zip(slot_b, slot_a[1:]) for value in pair]
    else:
        slot_a = [0.0] * (len(slot_b) - len(slot_a)) + list(slot_a)
        order = [value for pair in zip(slot_b, slot_a) for value in pair]
    gradients = []
    activations = []
    for value in order:
        gradient, operand = factor(random, value)
        gradients.append([gradient] * PE_ROWS)
        activations.append([operand] * columns)
    return gradients, activations


# data-gradient rows, the partial sum being the first adder operand

DATA_GRADIENT_SCALES = (0, 4, -4, 8, -9, 2, -6, 6)


def data_gradient_weights(columns):
    """Powers of two, one per column, so every column runs the same chains scaled exactly."""
    return [[operand_code(2.0 ** DATA_GRADIENT_SCALES[c % 8]) for c in range(columns)] for _ in range(PE_ROWS)]


def data_gradient_programs(random):
    """(first PE row or None for any, gradients) of chains that end at +0 or at a value that shows in BF16."""
    programs = []

    # compare decided by bit j, then an exact cancellation
    for j in range(23):
        for sign in (1, -1):
            k = random.randint(max(7 - j, -14), 15)
            low = k - 23 + j
            programs.append((None, [power(k, sign), power(low, sign), power(k, -sign), power(low, -sign)]))

    # compare decided by a gradient fraction bit, the product being larger, in every PE row
    pairs = ((1.0, 1.25), (1.25, 1.5), (1.5, 1.75), (1.0, 1.75))
    for row in range(1, PE_ROWS):
        for small, large in (pairs[row % 4], pairs[(row + 1) % 4]):
            k = random.randint(-14, 15)
            programs.append((row - 1, [small * power(k), -large * power(k)]))

    # exact cancellation of one product, and a tiny product that rounds back to a
    # power of two through 24 ones, in every PE row
    for row in range(1, PE_ROWS):
        for sign in (1, -1):
            value = random.choice([value for value in GRADIENTS if value])
            programs.append((row - 1, [value, -value]))
            d = random.randint(25, 31)
            k = random.randint(d - 16, 15)
            programs.append((row - 1, [power(k, sign), power(k - d, -sign)]))

    # a tiny product that rounds back through 23 - m ones
    for m in range(1, 24):
        k = random.randint(max(9, m - 16), 15)
        programs.append((None, [power(k), power(k - m), power(k - 25, -1), power(k, -1), power(k - m, -1)]))

    # rounding ties without and with a carry out
    for k in random.sample(range(8, 16), 4):
        programs.append((None, [power(k), power(k - 24), power(k, -1)]))
        programs.append((None, [power(k), power(k - 23), power(k - 24), power(k, -1), power(k - 22, -1)]))
    for k in random.sample(range(7, 15), 4):
        programs.append((None, [power(k), power(k - 23), power(k), power(k + 1, -1)]))
        programs.append((None, [power(k), power(k - 23), power(k - 22), power(k), power(k + 1, -1), power(k - 21, -1)]))

    # ties broken by sticky bit i of the partial sum
    for i in range(16, 23):
        k = random.randint(31 - i, 15)
        programs.append((None, [power(k - 24), power(k - 47 + i), power(k), power(k, -1), power(k - 23, -1)]))
    for i in range(17, 23):
        k = random.randint(32 - i, 15)
        programs.append((None, [power(k - 25), power(k - 48 + i), power(k, -1), power(k), power(k - 24, -1)]))

    # cancellation that leaves the guard bit
    for k in (15, 8):
        programs.append((None, [power(k), power(k - 24, -1), power(k, -1), power(k - 24)]))
    for _, values in programs:
        assert len(values) <= PE_ROWS and all(value in GRADIENTS for value in values), values
    return programs


def data_gradient_rows(random, programs):
    """One row per program, at its own first PE row or at a random one."""
    rows = []
    for offset, program in programs:
        if offset is None:
            offset = random.randint(0, PE_ROWS - len(program))
        values = [0.0] * offset + program + [0.0] * (PE_ROWS - offset - len(program))
        rows.append([gradient_code(random, value) for value in values])
    return rows
