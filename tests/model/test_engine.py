import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from engine import (  # noqa: E402
    PE_ROWS, Beat, Functional, Pass, RingNode, Schedule, block_words, data_beat, data_gradient_row,
    descriptor, package_columns, parse_descriptor, ring_packet, weight_beats, weight_gradient,
)

COLUMNS = package_columns()
HALF = 0x38
BIG_GRADIENT = 0x78
BIG_OPERAND = 0x78


def uniform(rows, gradient, activation):
    return (tuple(tuple([gradient[b]] * PE_ROWS) for b in range(rows)),
            tuple(tuple([activation[b]] * COLUMNS) for b in range(rows)))


def test_one_row_pass():
    # -1 for every product, and -0 products become +0 through the +0 start
    gradients, activations = uniform(1, [0x3C], [0xB8])
    assert weight_gradient(gradients, activations, COLUMNS)[3][1] == 0xBF800000
    gradients, activations = uniform(1, [0x80], [0x38])
    assert weight_gradient(gradients, activations, COLUMNS)[0][0] == 0x00000000


def test_three_row_pass():
    # slot A takes rows 0 and 2 (0.5 + 0.5), slot B row 1 (2^23), so the merge is exact
    gradients, activations = uniform(3, [HALF, BIG_GRADIENT, HALF], [0x38, BIG_OPERAND, 0x38])
    result = weight_gradient(gradients, activations, COLUMNS)
    assert all(value == 0x4B000001 for row in result for value in row)
    # a running sum in row order would lose both halves
    assert result[0][0] != 0x4B000000


def test_two_row_pass():
    # slot A holds row 1 and slot B row 0
    gradients, activations = uniform(2, [BIG_GRADIENT, HALF], [BIG_OPERAND, 0x38])
    assert weight_gradient(gradients, activations, COLUMNS)[7][0] == 0x4B000000


def test_data_gradient_order():
    weights = tuple(tuple([0x38] * COLUMNS) for _ in range(PE_ROWS))
    # 1 + 2^-8 is a bf16 tie that stays even, 1 + 1.25 x 2^-8 rounds up
    assert data_gradient_row((0x3C, 0x1C, 0, 0, 0, 0, 0, 0), weights, COLUMNS) & 0xFFFF == 0x3F80
    assert data_gradient_row((0x3C, 0x1D, 0, 0, 0, 0, 0, 0), weights, COLUMNS) & 0xFFFF == 0x3F81
    # 2^15 first absorbs the later 2^-10 terms, -0 products leave +0
    row = data_gradient_row((0x78,) + (0x14,) * 7, weights, COLUMNS)
    assert row & 0xFFFF == 0x4700
    assert data_gradient_row((0x80,) * 8, weights, COLUMNS) == 0


def test_bank_and_readback():
    functional = Functional(COLUMNS)
    gradients, activations = uniform(1, [0x3C], [0x38])
    beats = [data_beat(g, a, COLUMNS) for g, a in zip(gradients, activations)]
    for block, close in ((9, False), (2, False), (9, True)):
        item = Pass(0, parse_descriptor(descriptor(1, wg=True, block=block, close=close)))
        item.data_beats = beats
        functional.run(item)
    words = item.readback
    assert len(words) == 32
    assert words[0] & 0xFFFFFFFF == 0x3F800000
    assert words[16] & 0xFFFFFFFF == 0x40000000
    assert functional.accumulating == 1
    assert all(block is None for block in functional.banks[0])
    assert len(block_words([[0] * COLUMNS] * PE_ROWS, COLUMNS)) == 16


def pass_beats(rows, load_weights=False, **fields):
    beats = [Beat(descriptor(rows, load_weights=load_weights, **fields))]
    if load_weights:
        beats += [Beat(beat) for beat in weight_beats([[0x38] * COLUMNS] * PE_ROWS, COLUMNS)]
    beats += [Beat(data_beat([0x3C] * PE_ROWS, [0x38] * COLUMNS, COLUMNS)) for _ in range(rows)]
    return beats


def test_idle_pass_schedule():
    schedule = Schedule(COLUMNS, pass_beats(256, load_weights=True, dg=True, wg=True, block=4, close=True))
    item = schedule.passes[0]
    last_beat = item.data_cycle
    assert item.launch == last_beat + 1
    assert schedule.rows[0]["cycle"] - item.launch == 20 + COLUMNS
    assert schedule.words[0]["cycle"] - last_beat == 323
    assert [word["cycle"] for word in schedule.words] == list(range(last_beat + 323, last_beat + 339))


def test_sustained_schedule():
    beats = pass_beats(256, load_weights=True, dg=True, wg=True)
    for _ in range(7):
        beats += pass_beats(256, dg=True, wg=True)
    schedule = Schedule(COLUMNS, beats)
    launches = [item.launch for item in schedule.passes]
    assert all(b - a == 258 for a, b in zip(launches[2:], launches[3:]))
    first = schedule.passes[3].first_data_cycle
    last = schedule.passes[7].first_data_cycle
    data = sum(1 for beat in beats if beat.kind == "data" and first <= beat.cycle < last)
    assert data * 258 == (last - first) * 256


def test_ring_node():
    node = RingNode()
    assert node.handle(ring_packet(address=0))[0] == ring_packet(0x42474531, 0, 0, 0, 1)
    assert node.handle(ring_packet(7, address=1, hop=5, reserved=5))[0] == ring_packet(7, 1, 4, 0, 0, 5)
    assert node.handle(ring_packet(0xAB, address=1, write=1))[0] == ring_packet(0xAB, 1, 0, 1, 1)
    assert node.handle(ring_packet(address=1))[0] & 0xFFFFFFFF == 0xAB
    assert node.handle(ring_packet(9, address=3, hop=2, response=1))[0] == ring_packet(9, 3, 2, 0, 1)

