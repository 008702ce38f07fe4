import functools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import make_cases  # noqa: E402
from engine import PE_ROWS, package_columns, parse_descriptor, split_data_beat, split_weight_beats  # noqa: E402
from fp import fp8_product, fp32_add  # noqa: E402

COLUMNS = package_columns()


@functools.lru_cache(maxsize=None)
def workload_passes():
    """Descriptor, weights and rows of every pass of the workload run, in stream order."""
    passes = []
    weights = [[0] * COLUMNS for _ in range(PE_ROWS)]
    for specs in make_cases.workload().segment.specs:
        beats = [beat for beat, _, _ in specs]
        fields = parse_descriptor(beats[0])
        if fields["load_weights"]:
            weights = split_weight_beats(beats[1:5], COLUMNS)
            beats = beats[4:]
        rows = [split_data_beat(beat, COLUMNS) for beat in beats[1:]]
        passes.append((fields, weights, rows))
    return passes


def unpack(code):
    """Signed integer significand and exponent of a normal FP32 code."""
    significand = 0x800000 | code & 0x7FFFFF
    return -significand if code >> 31 else significand, (code >> 23 & 0xFF) - 150


def weight_gradient_additions(rows, r, c):
    """(a, b) of every addition of WG PE (r, c): a is the product or, in the merge, the slot B total."""
    count = len(rows)
    slots = [None, None]
    pairs = []
    for b, (gradients, activations) in enumerate(rows):
        product = fp8_product(gradients[r], activations[c])
        slot = 0 if (b - (count - 1)) % 2 == 0 else 1
        loop = 0 if slots[slot] is None else slots[slot]
        pairs.append((product, loop))
        slots[slot] = fp32_add(product, loop)
    pairs.append((0 if slots[1] is None else slots[1], slots[0]))
    return pairs


def data_gradient_additions(gradients, weights, c):
    """(a, b) of DG PEs 1 to 7 of column c: a is the partial sum, b the product."""
    total = fp32_add(0, fp8_product(gradients[0], weights[0][c]))
    pairs = []
    for r in range(1, PE_ROWS):
        product = fp8_product(gradients[r], weights[r][c])
        pairs.append((r, total, product))
        total = fp32_add(total, product)
    return pairs


def situations(a, b):
    """Names of the rare adder paths that a + b takes."""
    found = set()
    if {a >> 23 & 0xFF, b >> 23 & 0xFF} & {0, 255}:
        return found
    opposite = (a ^ b) >> 31
    difference = (a ^ b) & 0x7FFFFFFF
    if opposite and difference and difference & (difference - 1) == 0:
        found.add(("compare", "b" if b & difference else "a", difference.bit_length() - 1))
    large, small = (a, b) if a & 0x7FFFFFFF >= b & 0x7FFFFFFF else (b, a)
    distance = (large >> 23 & 0xFF) - (small >> 23 & 0xFF)
    fraction = small & 0x7FFFFF
    if large & 0x7FFFFF == 0 and fraction and fraction & (fraction - 1) == 0 and distance == 24 + opposite:
        found.add(("sticky", "sub" if opposite else "add", fraction.bit_length() - 1))

    # exact sum, and the rounding carry when the result is above it
    (a_significand, a_power), (b_significand, b_power) = unpack(a), unpack(b)
    power = min(a_power, b_power)
    exact = abs((a_significand << (a_power - power)) + (b_significand << (b_power - power)))
    if exact == 0:
        found.add(("zero", a >> 23 & 0xFF))
        return found
    width = exact.bit_length()
    result = fp32_add(a, b)
    if width > 24 and result & 0x7FFFFFFF and (result >> 23 & 0xFF) != 255:
        result_significand, result_power = unpack(result & 0x7FFFFFFF)
        if result_significand << (result_power - power) > exact:
            kept = exact >> (width - 24)
            shift = width - 1 + power - ((large >> 23 & 0xFF) - 127)
            found.add(("carry", ("far_0", "far_1", "far_2")[1 - shift], (kept ^ (kept + 1)).bit_length() - 1))
    return found


def carries(seen, case):
    return {item[2] for item in seen if item[:2] == ("carry", case)}


def test_weight_gradient_paths():
    passes = [rows for fields, _, rows in workload_passes() if fields["wg"]]
    for r, c in ((0, 0), (3, COLUMNS - 2), (PE_ROWS - 1, COLUMNS - 1)):
        seen = set()
        merges = set()
        for rows in passes:
            pairs = weight_gradient_additions(rows, r, c)
            for a, b in pairs:
                seen |= situations(a, b)
            merges |= situations(*pairs[-1])
        missing = [("compare", "b", j) for j in range(23) if ("compare", "b", j) not in seen]
        missing += [("sticky", kind, i) for kind in ("add", "sub") for i in range(23)
                    if ("sticky", kind, i) not in seen]
        assert not missing, f"WG PE ({r}, {c}) never takes {missing}"
        assert set(range(1, 23)) <= carries(seen, "far_0"), sorted(carries(seen, "far_0"))
        assert set(range(1, 23)) | {24} <= carries(seen, "far_1"), sorted(carries(seen, "far_1"))
        assert set(range(1, 23)) | {24} <= carries(seen, "far_2"), sorted(carries(seen, "far_2"))
        assert len([item for item in seen if item[0] == "zero"]) >= 40, f"WG PE ({r}, {c}): few exact zeros"
        assert {("compare", "a", 0), ("compare", "b", 0), ("sticky", "sub", 0)} <= merges, merges


def test_data_gradient_paths():
    seen = {}
    for fields, weights, rows in workload_passes():
        if not fields["dg"]:
            continue
        for gradients, _ in rows:
            for c in range(COLUMNS):
                for r, a, b in data_gradient_additions(gradients, weights, c):
                    seen.setdefault((r, c), set()).update(situations(a, b))
    for r in range(1, PE_ROWS):
        for c in range(COLUMNS):
            kinds = {item[0] for item in seen[(r, c)]}
            assert {"zero", "carry", "compare"} <= kinds, f"DG PE ({r}, {c}) takes only {kinds}"
            assert 24 in carries(seen[(r, c)], "far_2"), f"DG PE ({r}, {c}) never carries through 24 ones"
    for c in range(COLUMNS):
        everywhere = set().union(*(seen[(r, c)] for r in range(1, PE_ROWS)))
        compares = {item[2] for item in everywhere if item[0] == "compare"}
        assert set(range(23)) <= compares, f"DG column {c} compares only at bits {sorted(compares)}"
        assert set(range(23)) <= carries(everywhere, "far_1"), sorted(carries(everywhere, "far_1"))
