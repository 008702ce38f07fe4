"""Bit-exact and cycle-level reference model of the Hornblende-BGE engine."""

import bisect
import functools
import pathlib
import re
from collections import deque

from fp import bf16_round, fp8_product, fp32_add

PE_ROWS = 8
BANK_BLOCKS = 16
BLOCK_WORDS = 16
RING_ID = 0x42474531

ROOT = pathlib.Path(__file__).resolve().parent.parent


def package_columns(path=ROOT / "rtl" / "bge_pkg.sv"):
    text = pathlib.Path(path).read_text()
    match = re.search(r"TILE_COLUMNS\s*=\s*(\d+)\s*;", text)
    return 2 * int(match.group(1))


# beats

def descriptor(rows, load_weights=False, dg=False, wg=False, block=0, close=False, reserved=0):
    assert 1 <= rows <= 256 and 0 <= block < BANK_BLOCKS
    return ((rows - 1) | int(load_weights) << 8 | int(dg) << 9 | int(wg) << 10
            | block << 11 | int(close) << 15 | reserved << 16)


def parse_descriptor(beat):
    return {
        "rows": (beat & 0xFF) + 1,
        "load_weights": bool(beat >> 8 & 1),
        "dg": bool(beat >> 9 & 1),
        "wg": bool(beat >> 10 & 1),
        "block": beat >> 11 & 0xF,
        "close": bool(beat >> 15 & 1),
    }


def weight_beats(weights, columns, filler=0):
    """Four beats for WT (8 rows by columns); filler fills the ignored bytes."""
    beats = []
    for pair in range(4):
        beat = 0
        for half in range(2):
            row = 2 * pair + half
            for byte in range(8):
                value = weights[row][byte] if byte < columns else filler >> (8 * (byte + 8 * half)) & 0xFF
                beat |= value << (64 * half + 8 * byte)
        beats.append(beat)
    return beats


def data_beat(gradient_row, activation_row, columns, filler=0):
    beat = 0
    for r in range(PE_ROWS):
        beat |= gradient_row[r] << (8 * r)
    for byte in range(8):
        value = activation_row[byte] if byte < columns else filler >> (8 * byte) & 0xFF
        beat |= value << (64 + 8 * byte)
    return beat


def split_data_beat(beat, columns):
    gradients = [beat >> (8 * r) & 0xFF for r in range(PE_ROWS)]
    activations = [beat >> (64 + 8 * c) & 0xFF for c in range(columns)]
    return gradients, activations


def split_weight_beats(beats, columns):
    weights = []
    for row in range(PE_ROWS):
        beat = beats[row // 2] >> (64 * (row % 2))
        weights.append([beat >> (8 * c) & 0xFF for c in range(columns)])
    return weights


# arithmetic

@functools.lru_cache(maxsize=None)
def data_gradient_row(gradients, weights, columns):
    word = 0
    for c in range(columns):
        total = 0
        for r in range(PE_ROWS):
            total = fp32_add(total, fp8_product(gradients[r], weights[r][c]))
        word |= bf16_round(total) << (16 * c)
    return word


@functools.lru_cache(maxsize=None)
def weight_gradient(gradient_rows, activation_rows, columns):
    """dW of one pass, with the two-slot order of additions and the merge."""
    count = len(gradient_rows)
    result = []
    for r in range(PE_ROWS):
        result_row = []
        for c in range(columns):
            slots = {0: None, 1: None}
            for b in range(count):
                product = fp8_product(gradient_rows[b][r], activation_rows[b][c])
                slot = 0 if (b - (count - 1)) % 2 == 0 else 1
                previous = slots[slot]
                slots[slot] = fp32_add(0 if previous is None else previous, product)
            slot_a = slots[0]
            slot_b = 0 if slots[1] is None else slots[1]
            result_row.append(fp32_add(slot_b, slot_a))
        result.append(result_row)
    return result


def block_words(values, columns):
    words = []
    for word in range(BLOCK_WORDS):
        r, h = divmod(word, 2)
        data = 0
        for lane in range(4):
            c = 4 * h + lane
            if c < columns:
                data |= values[r][c] << (32 * lane)
        words.append(data)
    return words


class Pass:
    def __init__(self, index, fields):
        self.index = index
        self.rows = fields["rows"]
        self.load_weights = fields["load_weights"]
        self.dg = fields["dg"]
        self.wg = fields["wg"]
        self.block = fields["block"]
        self.close = fields["close"] and fields["wg"]
        self.weight_beats = []
        self.data_beats = []
        self.first_beat_cycle = None
        self.weight_cycle = None
        self.data_cycle = None
        self.first_data_cycle = None
        self.buffer = None
        self.launch = None
        self.launch_low = None
        self.exact = True
        self.bank = None
        self.dg_rows = []
        self.readback = None
        self.readback_record = None


class Functional:
    """Weights and weight-gradient banks, advanced one launched pass at a time."""

    def __init__(self, columns):
        self.columns = columns
        self.weights = [[0] * columns for _ in range(PE_ROWS)]
        self.banks = [[None] * BANK_BLOCKS for _ in range(2)]
        self.accumulating = 0

    def run(self, item):
        columns = self.columns
        if item.load_weights:
            self.weights = split_weight_beats(item.weight_beats, columns)
        rows = [split_data_beat(beat, columns) for beat in item.data_beats]
        gradients = tuple(tuple(row[0]) for row in rows)
        activations = tuple(tuple(row[1]) for row in rows)
        if item.dg:
            weights = tuple(tuple(row) for row in self.weights)
            item.dg_rows = [data_gradient_row(g, weights, columns) for g in gradients]
        if item.wg:
            item.bank = self.accumulating
            result = weight_gradient(gradients, activations, columns)
            bank = self.banks[item.bank]
            old = bank[item.block] or [[0] * columns for _ in range(PE_ROWS)]
            bank[item.block] = [[fp32_add(old[r][c], result[r][c]) for c in range(columns)]
                                for r in range(PE_ROWS)]
            if item.close:
                words = []
                for block in range(BANK_BLOCKS):
                    if bank[block] is not None:
                        words.extend(block_words(bank[block], columns))
                        bank[block] = None
                item.readback = words
                self.accumulating ^= 1


# cycle schedule

class Beat:
    """An operand beat, offered idle cycles after the previous transfer and never before at."""

    def __init__(self, data, idle=0, at=0):
        self.data = data
        self.idle = idle
        self.at = at
        self.cycle = None
        self.low = None
        self.exact = True
        self.kind = None
        self.pass_index = None


class Readback:
    def __init__(self, item, request):
        self.item = item
        self.bank = item.bank
        self.words = item.readback
        self.request = request
        self.request_low = request
        self.start = None
        self.start_low = None
        self.exact = True
        self.present = []
        self.present_low = []
        self.present_exact = []
        self.taken = []
        self.end = None
        self.end_low = None
        self.end_high = None


class Intervals:
    """Cycles covered by a set of half-open intervals."""

    def __init__(self, intervals):
        merged = []
        for low, high in sorted(intervals):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        self.lows = [low for low, _ in merged]
        self.highs = [high for _, high in merged]

    def __contains__(self, t):
        index = bisect.bisect_right(self.lows, t) - 1
        return index >= 0 and t < self.highs[index]

    def next_outside(self, t):
        index = bisect.bisect_right(self.lows, t) - 1
        if index >= 0 and t < self.highs[index]:
            return self.highs[index]
        return t


class Schedule:
    """Cycle of every port event of one segment, counted from its first beat transfer.

    Launches follow rules 1 to 6 of the plan and happen in the first cycle that
    allows them. Two points are not fixed by the documents: when a read-back
    counts as ended (taken here as the cycle after its last word is taken) and
    how the read-back skid buffer refills after a stall (taken here as at most
    three idle cycles per word). Any event whose cycle depends on them is
    marked inexact and given only a lower bound.
    """

    ROW_LATENCY_BASE = 20
    SLOT_OFFSET = 3
    WG_GAP = 2
    WEIGHT_SLOTS = 8
    WEIGHT_SETUP = 8
    DRAIN_SPACING = 34
    READBACK_REQUEST = 61
    READBACK_LATENCY = 2
    END_MARGIN = 3
    END_SLACK = 8
    STALL_BUBBLES = 3

    def __init__(self, columns, beats, dg_low=(), wg_low=(), stop=None, horizon=200000):
        self.columns = columns
        self.beats = beats
        self.stop = stop
        self.dg_low = list(dg_low)
        self.wg_low = list(wg_low)
        if stop is not None:
            self.dg_low.append((stop, 1 << 40))
            self.wg_low.append((stop, 1 << 40))
        self.horizon = horizon
        self.dg_covered = Intervals(self.dg_low)
        self.wg_covered = Intervals(self.wg_low)
        self.passes = []
        self.readbacks = []
        self.op_ready = []
        self.taint = None
        self.functional = Functional(columns)
        self.run()

    @property
    def row_latency(self):
        return self.ROW_LATENCY_BASE + self.columns

    def dg_ready(self, t):
        return t < 0 or t not in self.dg_covered

    def wg_ready(self, t):
        return t < 0 or t not in self.wg_covered

    def last_cycle(self):
        return self.horizon if self.stop is None else self.stop + 2

    # read-back timing with a given start

    def flow(self, start, count):
        present = []
        taken = []
        for i in range(count):
            p = start + self.READBACK_LATENCY + i
            if taken:
                p = max(p, taken[-1] + 1)
            x = self.wg_covered.next_outside(p)
            present.append(p)
            taken.append(x)
        return present, taken

    def start_readback(self, readback, t, exact, low):
        count = len(readback.words)
        readback.start = t
        readback.start_low = low
        readback.exact = exact
        readback.present, readback.taken = self.flow(t, count)
        readback.present_low, taken_low = self.flow(low, count)
        all_exact = exact
        for present, taken in zip(readback.present, readback.taken):
            readback.present_exact.append(all_exact)
            all_exact = all_exact and taken == present
        readback.end = readback.taken[-1]
        readback.end_low = taken_low[-1]
        readback.end_high = readback.end if all_exact else readback.end + self.STALL_BUBBLES * count

    def bank_state(self, bank, t):
        """Model decision and whether every reading of the documents agrees."""
        closing = self.closed[bank]
        if closing is None:
            return True, True
        readback = closing.readback_record
        if readback.start is None:
            earliest = readback.request_low + self.READBACK_LATENCY + len(readback.words) - 1
            return False, t < earliest - self.END_SLACK
        free = t > readback.end
        if t >= readback.end_high + self.END_MARGIN:
            return free, True
        if t < readback.end_low - self.END_SLACK:
            return free, True
        return free, False

    def run(self):
        beats = self.beats
        state = ["free", "free"]
        fill = 0
        parse = None
        current = None
        next_beat = 0
        offer = beats[0].at if beats else 0
        previous = None
        latest_wg_end = None
        unlaunched = deque()
        self.closed = [None, None]
        queue = deque()
        running = None
        dg_launches = []
        last = self.last_cycle()

        t = 0
        while t <= last:
            # buffers released after their last read
            for item in self.passes:
                if item.launch is not None and item.launch + item.rows == t:
                    state[item.buffer] = "free"

            # operand port
            ready = state[fill] in ("free", "filling")
            self.op_ready.append(ready)
            offered = next_beat < len(beats) and t >= offer and (self.stop is None or t < self.stop)
            if offered and ready:
                beat = beats[next_beat]
                beat.cycle = t
                beat.exact = self.taint is None or t < self.taint
                beat.low = t if beat.exact else self.taint
                if parse is None:
                    current = Pass(len(self.passes), parse_descriptor(beat.data))
                    current.buffer = fill
                    current.first_beat_cycle = t
                    self.passes.append(current)
                    state[fill] = "filling"
                    beat.kind = "descriptor"
                    parse = ("weight", 0) if current.load_weights else ("data", 0)
                elif parse[0] == "weight":
                    current.weight_beats.append(beat.data)
                    beat.kind = "weight"
                    current.weight_cycle = t
                    parse = ("weight", parse[1] + 1) if parse[1] < 3 else ("data", 0)
                else:
                    current.data_beats.append(beat.data)
                    beat.kind = "data"
                    if parse[1] == 0:
                        current.first_data_cycle = t
                    if parse[1] + 1 == current.rows:
                        current.data_cycle = t
                        state[fill] = "full"
                        fill ^= 1
                        unlaunched.append(current)
                        parse = None
                    else:
                        parse = ("data", parse[1] + 1)
                beat.pass_index = current.index
                next_beat += 1
                if next_beat < len(beats):
                    offer = max(t + 1 + beats[next_beat].idle, beats[next_beat].at)

            # read-back start
            if queue and queue[0].request <= t and (running is None or t > running.end):
                readback = queue.popleft()
                exact = readback.item.exact
                low = readback.request_low
                if running is not None:
                    if readback.request < running.end_high + self.END_MARGIN:
                        exact = False
                        low = max(low, running.end_low - self.END_SLACK)
                self.start_readback(readback, t, exact, low)
                running = readback

            # closed banks whose read-back has ended
            for bank in range(2):
                closing = self.closed[bank]
                if closing is not None and closing.readback_record is not None:
                    record = closing.readback_record
                    if record.start is not None and t > record.end:
                        self.closed[bank] = None

            # launch
            if unlaunched:
                item = unlaunched[0]
                if item.data_cycle <= t - 1:
                    others = self.other_rules(item, t, previous, latest_wg_end, dg_launches)
                    bank_free, certain = True, True
                    if item.wg:
                        bank_free, certain = self.bank_state(self.functional.accumulating, t)
                    if others and not certain and self.taint is None:
                        self.taint = t
                    if others and bank_free:
                        unlaunched.popleft()
                        self.launch(item, t, dg_launches)
                        previous = item
                        if item.wg:
                            latest_wg_end = t + self.SLOT_OFFSET + item.rows
                            if item.close:
                                self.closed[item.bank] = item
                                readback = Readback(item, latest_wg_end + self.READBACK_REQUEST)
                                readback.request_low = (item.launch_low + self.SLOT_OFFSET + item.rows
                                                        + self.READBACK_REQUEST)
                                item.readback_record = readback
                                self.readbacks.append(readback)
                                queue.append(readback)
            t += 1
            if self.stop is None and next_beat == len(beats) and not unlaunched and not queue \
                    and (running is None or t > running.end) and t > self.last_event() + 4:
                break
        self.end = t
        self.finish(dg_launches)

    def other_rules(self, item, t, previous, latest_wg_end, dg_launches):
        slot = t + self.SLOT_OFFSET
        if previous is not None:
            end = previous.launch + self.SLOT_OFFSET + previous.rows
            if slot < end + (self.WG_GAP if previous.wg else 0):
                return False
            if item.load_weights and slot < end + self.WEIGHT_SLOTS:
                return False
        if item.load_weights and t < item.weight_cycle + self.WEIGHT_SETUP:
            return False
        if item.wg and latest_wg_end is not None and slot + item.rows < latest_wg_end + self.DRAIN_SPACING:
            return False
        if item.dg:
            if not self.dg_ready(t - 1):
                return False
            for other in dg_launches:
                final = other.launch + self.row_latency + other.rows - 1
                if final in (t - 1, t) and not self.more_at(other, final, dg_launches):
                    return False
        return True

    def more_at(self, item, final, dg_launches):
        return any(other.launch > item.launch and other.launch <= final - 1 for other in dg_launches)

    def launch(self, item, t, dg_launches):
        item.launch = t
        item.exact = self.taint is None
        item.launch_low = t if item.exact else self.taint
        self.functional.run(item)
        if item.dg:
            dg_launches.append(item)

    def last_event(self):
        latest = 0
        for item in self.passes:
            if item.launch is not None:
                latest = max(latest, item.launch + self.row_latency + item.rows + 70)
        for readback in self.readbacks:
            if readback.start is not None:
                latest = max(latest, readback.end)
        return latest

    def finish(self, dg_launches):
        last = self.last_cycle()
        self.rows = []
        for item in self.passes:
            if item.launch is None or not item.dg:
                continue
            for b, data in enumerate(item.dg_rows):
                cycle = item.launch + self.row_latency + b
                if cycle > last:
                    break
                final = b == item.rows - 1
                more = final and self.more_at(item, cycle, dg_launches)
                known = item.exact
                if final and more:
                    known = known and any(other.exact for other in dg_launches
                                          if item.launch < other.launch <= cycle - 1)
                elif final:
                    known = known and (self.taint is None or self.taint > cycle - 1)
                low = item.launch_low + self.row_latency + b
                self.rows.append({
                    "pass": item.index, "row": b, "cycle": cycle, "exact": item.exact, "low": low,
                    "data": data, "last": final, "more": more, "more_known": known,
                })
        self.words = []
        for readback in self.readbacks:
            if readback.start is None:
                continue
            for i, data in enumerate(readback.words):
                present = readback.present[i]
                if present > last:
                    break
                self.words.append({
                    "pass": readback.item.index, "word": i, "cycle": present,
                    "exact": readback.present_exact[i], "low": readback.present_low[i],
                    "data": data, "last": i == len(readback.words) - 1,
                    "taken": readback.taken[i],
                })
        self.words.sort(key=lambda word: word["cycle"])

    # summaries

    def launches(self):
        return [item for item in self.passes if item.launch is not None and item.launch <= self.last_cycle()]

    def op_ready_intervals(self):
        """(from, to, value) runs of op_ready; value None where the cycle is not predicted."""
        runs = []
        for t, value in enumerate(self.op_ready):
            if self.taint is not None and t >= self.taint:
                value = None
            if runs and runs[-1][2] == value and runs[-1][1] == t:
                runs[-1][1] = t + 1
            else:
                runs.append([t, t + 1, value])
        return [tuple(run) for run in runs]


# register ring

class RingNode:
    SCRATCH = 1
    STATUS = 2
    CONTROL = 3

    def __init__(self):
        self.scratch = 0

    def reset(self):
        self.scratch = 0

    def handle(self, packet):
        """Outgoing packet for an incoming one, and whether a STATUS value must be checked."""
        data = packet & 0xFFFFFFFF
        address = packet >> 32 & 0xF
        hop = packet >> 36 & 0x7F
        write = packet >> 43 & 1
        response = packet >> 44 & 1
        reserved = packet >> 45 & 0x7
        if response:
            return packet, False
        if hop:
            return packet - (1 << 36), False
        status = False
        if write:
            if address == self.SCRATCH:
                self.scratch = data
        else:
            if address == 0:
                data = RING_ID
            elif address == self.SCRATCH:
                data = self.scratch
            elif address == self.STATUS:
                data = 0
                status = True
            else:
                data = 0
        return ring_packet(data, address, 0, write, 1, reserved), status


def ring_packet(data=0, address=0, hop=0, write=0, response=0, reserved=0):
    return (data | address << 32 | hop << 36 | write << 43 | response << 44 | reserved << 45)
