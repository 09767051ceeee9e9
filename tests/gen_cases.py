#!/usr/bin/env python3
# Testbench vectors for smb_top

import argparse
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from smb_fp import bf16_round, exp_detail, fp_add, fp_mul, fp_recip, recip_detail  # noqa: E402
from smb_model import SmbModel, entry_figures, merge_element, pack_entry  # noqa: E402

ROWS = 64
BEATS = 16
ELEMENTS = 8

# Record flags
WAIT_IDLE = 0x01
PAUSE = 0x02
FULL_RATE = 0x04
WRONG_TAG = 0x08
LAST_BLOCK = 0x10
SYNC_BEATS = 0x20
BEAT_TIMES = 0x40

END_SEGMENT = 0xFF

# FP32 patterns
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000

SPECIAL_VALUES = [
    POS_ZERO, NEG_ZERO, 0x00000001, 0x007FFFFF, 0x80400000, MIN_NORMAL, 0x80800000,
    MAX_FINITE, 0xFF7FFFFF, POS_INF, NEG_INF, QNAN, 0x7F800001, 0xFFC00001,
    ONE, 0xBF800000, 0x3F808000, 0x3F818000, 0x3F80C000, 0x7F7F8000, 0x00FFFFFF,
]


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


# Sensitized outputs. An element is chosen so that its BF16 output changes when r, a' or s moves by
# one FP32 ulp, which makes errors in the low bits of the arithmetic visible at dout.

PERTURBATIONS = ("recip", 1), ("recip", -1), ("value", 1), ("value", -1), ("scale", 1), ("scale", -1)


def nudge(pattern, steps):
    """The pattern moved by steps ulps in magnitude, or None when it leaves the normal range."""
    if (pattern >> 23) & 0xFF in (0, 0xFF):
        return None
    moved = pattern + steps
    if (moved >> 23) & 0xFF in (0, 0xFF) or (moved ^ pattern) & 0x8000_0000:
        return None
    return moved


def output_of(value, recip):
    return bf16_round(fp_mul(value, recip))


def flips(element, accumulator, figures, first, perturbation):
    """True when the perturbation changes the element's output."""
    kind, steps = perturbation
    value = merge_element(element, accumulator, figures, first)
    base = output_of(value, figures.recip)
    if kind == "recip":
        recip = nudge(figures.recip, steps)
        return recip is not None and output_of(value, recip) != base
    if kind == "value":
        moved = nudge(value, steps)
        return moved is not None and output_of(moved, figures.recip) != base
    scale = nudge(figures.s, steps)
    if first or scale is None:
        return False
    return output_of(merge_element(element, accumulator, figures._replace(s=scale), first),
                     figures.recip) != base


def element_for(value, accumulator, figures, first):
    """An element whose merge gives about the wanted a', or None."""
    wanted = value_of(value)
    if first:
        return value
    scale = value_of(figures.s)
    current = value_of(accumulator)
    try:
        if figures.swap:
            guess = wanted - scale * current
        elif scale == 0.0:
            return None
        else:
            guess = (wanted - current) / scale
        pattern = bits(guess)
    except (OverflowError, ValueError, ZeroDivisionError):
        return None
    if (pattern >> 23) & 0xFF in (0, 0xFF):
        return None
    return pattern


def sensitized_element(rng, accumulator, figures, first, perturbation):
    """Search for an element whose output flips under the perturbation."""
    recip_exponent = (figures.recip >> 23) & 0xFF
    for _ in range(30):
        # Aim the output at a BF16 rounding tie or one ulp beside it
        if rng.random() < 0.8:
            output_exponent = 127 + rng.randint(-24, 24)
        else:
            output_exponent = rng.randint(2, 253)
        value_exponent = output_exponent - recip_exponent + 127
        if not 1 <= value_exponent <= 254:
            continue
        tie = (rng.randint(0, 1) << 31) | (output_exponent << 23) | (rng.getrandbits(7) << 16) | 0x8000
        try:
            value = bits(value_of(tie + rng.choice((-1, 0, 1))) / value_of(figures.recip))
        except (OverflowError, ZeroDivisionError):
            continue
        element = element_for(value, accumulator, figures, first)
        if element is None:
            continue
        for step in (0, 1, -1, 2, -2, 3, -3):
            candidate = element + step
            if (candidate >> 23) & 0xFF in (0, 0xFF):
                continue
            if flips(candidate, accumulator, figures, first, perturbation):
                return candidate
    return None


def sensitized_beats(case, entry):
    """Elements of a last block whose outputs flip under each perturbation in turn."""
    row = (entry >> 64) & 0x3F
    first = bool((entry >> 70) & 1)
    figures = entry_figures(case.model.running_max[row], case.model.running_sum[row], entry)
    if (figures.recip >> 23) & 0xFF in (0, 0xFF):
        return None
    if not first and (figures.s >> 23) & 0xFF == 0xFF:
        return None
    choices = [p for p in PERTURBATIONS if not first or p[0] != "scale"]
    offset = case.rng.randrange(len(choices))
    data = []
    for beat in range(BEATS):
        elements = []
        for index in range(ELEMENTS):
            column = ELEMENTS * beat + index
            accumulator = None if first else case.model.accumulator[row][column]
            if not first and (accumulator is None or (accumulator >> 23) & 0xFF == 0xFF):
                return None
            perturbation = choices[(column + offset) % len(choices)]
            element = sensitized_element(case.rng, accumulator, figures, first, perturbation)
            if element is None:
                element = bits(case.rng.gauss(0.0, 4.0))
            elements.append(element)
        data.append(elements)
    return data


class Case:
    """One testbench run: statistics entries, beats and expected output beats, by segment."""

    def __init__(self, name, seed, revision="base"):
        self.name = name
        self.rng = random.Random(seed)
        self.model = SmbModel(revision)
        self.segment = 0
        self.sensitize = False
        self.defined = set()
        self.stats = []
        self.beats = []
        self.outputs = []

    def new_segment(self):
        # Start again after a core reset, which leaves every row undefined
        self.segment += 1
        self.model.reset()
        self.defined = set()

    def normal_max(self):
        return bits(self.rng.uniform(-6.0, 6.0))

    def normal_sum(self):
        return bits(self.rng.uniform(0.5, 60.0))

    def normal_beats(self, scale=4.0):
        return [[bits(self.rng.gauss(0.0, scale)) for _ in range(ELEMENTS)] for _ in range(BEATS)]

    def block(self, row, first=None, last=False, maximum=None, total=None, data=None,
              stat_gap=0, stat_flags=0, beat_gaps=0, beat_flags=0, tags=None):
        """Append one row block; per-beat gaps, flags and tags may be lists of 16."""
        if first is None:
            first = row not in self.defined
        if not first and row not in self.defined:
            raise ValueError(f"{self.name}: row {row} continues without a first block")
        maximum = self.normal_max() if maximum is None else maximum
        total = self.normal_sum() if total is None else total
        entry = pack_entry(maximum, total, row, int(first), int(last))
        if data is None and last and self.sensitize:
            data = sensitized_beats(self, entry)
        data = self.normal_beats() if data is None else data
        result = self.model.merge(entry, data)
        self.defined.add(row)

        self.stats.append((self.segment, stat_flags, stat_gap, entry))

        gaps = beat_gaps if isinstance(beat_gaps, list) else [beat_gaps] * BEATS
        flags = beat_flags if isinstance(beat_flags, list) else [beat_flags] * BEATS
        for beat in range(BEATS):
            tag = (row << 4) | beat
            flag = flags[beat] | (LAST_BLOCK if last else 0)
            if tags is not None and tags[beat] is not None:
                tag = tags[beat]
                if tag != (row << 4) | beat:
                    flag |= WRONG_TAG
            self.beats.append((self.segment, flag, gaps[beat], tag, data[beat]))

        if last:
            if result is None:
                raise RuntimeError(f"{self.name}: the model gave no output for a last block")
            for beat in range(BEATS):
                self.outputs.append((self.segment, (row << 4) | beat, result[beat]))
        elif result is not None:
            raise RuntimeError(f"{self.name}: the model gave output for a block that is not last")

    # Write one file per stream, a record per line with its most significant field first:
    #   stat  {segment, flags, gap, entry[71:0]}
    #   din   {segment, flags, gap, tag[15:0], data[255:0]}
    #   dout  {segment, tag[15:0], data[127:0]}
    # A segment of ff ends the file. The testbench moves to the next segment at each core reset.
    def write(self, folder):
        header = f"// Generated by tests/gen_cases.py from model/smb_model.py: run {self.name}"
        if self.model.revision != "base":
            header += f", {self.model.revision} revision"
        stat_lines = [f"{s:02x}{f:02x}{g:02x}{e:018x}" for s, f, g, e in self.stats]
        stat_lines.append(f"{END_SEGMENT:02x}" + "0" * 22)
        beat_lines = []
        for segment, flag, gap, tag, data in self.beats:
            word = "".join(f"{data[e]:08x}" for e in reversed(range(ELEMENTS)))
            beat_lines.append(f"{segment:02x}{flag:02x}{gap:02x}{tag:04x}{word}")
        beat_lines.append(f"{END_SEGMENT:02x}" + "0" * 72)
        out_lines = []
        for segment, tag, data in self.outputs:
            word = "".join(f"{data[e]:04x}" for e in reversed(range(ELEMENTS)))
            out_lines.append(f"{segment:02x}{tag:04x}{word}")
        out_lines.append(f"{END_SEGMENT:02x}" + "0" * 36)
        for kind, lines in (("stat", stat_lines), ("din", beat_lines), ("dout", out_lines)):
            path = os.path.join(folder, f"{self.name}_{kind}.hex")
            with open(path, "w") as handle:
                handle.write(header + "\n")
                handle.write("\n".join(lines) + "\n")
        pauses = sum(1 for record in self.stats if record[1] & PAUSE)
        pauses += sum(1 for record in self.beats if record[1] & PAUSE)
        print(f"{self.name}: {len(self.stats)} entries, {len(self.beats)} beats, "
              f"{len(self.outputs)} output beats, {self.segment + 1} segments, {pauses} pauses")


def workload(case):
    # Send four key blocks per row, with the rows interleaved
    blocks = 4
    for key in range(blocks):
        for row in range(ROWS):
            case.block(row, first=(key == 0), last=(key == blocks - 1))


def random_traffic(case):
    rows = case.rng.sample(range(ROWS), 12)
    open_rows = set()
    for _ in range(150):
        row = case.rng.choice(rows)
        first = row not in open_rows or case.rng.random() < 0.05
        last = case.rng.random() < 0.35
        case.block(row, first=first, last=last)
        if last:
            open_rows.discard(row)
        else:
            open_rows.add(row)


def repeat(case):
    # Open every row in use
    rows = [3, 5, 9, 17, 33, 41, 50, 62]
    for row in rows:
        case.block(row, first=True)

    # Repeat row A k cycles after it left idle, with row B between
    for spacing in range(1, 25):
        row_a, row_b = case.rng.sample(rows, 2)
        first_flags = [WAIT_IDLE] + [0] * (BEATS - 1)
        case.block(row_a, first=False, stat_flags=WAIT_IDLE, beat_flags=first_flags)
        if spacing == 1:
            case.block(row_a, first=False, last=True)
            continue
        case.block(row_b, first=False)
        case.block(row_a, first=False, last=True, stat_gap=spacing - 2)

    # Stream rows back to back and further apart
    patterns = [
        [rows[0]] * 8,
        [rows[1], rows[2]] * 5,
        [rows[3], rows[4], rows[5]] * 4,
        [rows[(i * 7) % len(rows)] for i in range(10)] + [rows[0]] + rows[1:6],
    ]
    for pattern in patterns:
        for index, row in enumerate(pattern):
            last = index == len(pattern) - 1 or case.rng.random() < 0.25
            case.block(row, first=False, last=last, maximum=bits(case.rng.uniform(-3.0, 3.0)))
    spread = list(range(18, 43))
    for index in range(60):
        row = spread[index % 10] if index < 30 else spread[10 + index % 15]
        case.block(row, last=(index >= 50))

    # Pad to a multiple of four entries, so that every burst below starts in slot 0
    while len(case.stats) % 4:
        case.block(rows[0], first=False)
    bursts(case, rows)


def bursts(case, rows):
    """Four entries accepted back to back from idle, a row repeating at every distance.

    Maxima rise within a burst, so that taking the max of a wrong slot, or none, changes the result.
    """
    patterns = ["XXXX", "XAXA", "XABX", "XXAX", "XAXX", "AXXB",
                "XABC", "XXAA", "XAAX", "ABCX", "XABA", "ABXX"]
    for pattern in patterns:
        chosen = case.rng.sample(rows, 4)
        names = {name: chosen[index] for index, name in enumerate("XABC")}
        base = case.rng.uniform(-3.0, 0.0)
        for position, name in enumerate(pattern):
            row = names[name]
            last = name not in pattern[position + 1:]
            stat_flags = WAIT_IDLE if position == 0 else 0
            beat_flags = [WAIT_IDLE] + [0] * (BEATS - 1) if position == 0 else 0
            case.block(row, first=False, last=last, maximum=bits(base + 0.75 * position),
                       stat_flags=stat_flags, beat_flags=beat_flags)


def gaps(case):
    rows = list(range(16, 40))
    serial = iter(range(10000))

    def next_row():
        return rows[next(serial) % len(rows)]

    # Gaps count whole beat intervals, except the random ones, which count cycles and so also
    # offer beats between two beat intervals when a beat takes two cycles
    def stream(count, gap_pattern, full_rate, unit=BEAT_TIMES):
        for _ in range(count):
            row = next_row()
            gap_list = gap_pattern()
            flags = (FULL_RATE if full_rate else 0) | unit
            case.block(row, last=(row in case.defined and case.rng.random() < 0.5),
                       beat_gaps=gap_list, beat_flags=flags)

    # Cold start, then alternate cycles, then full rate
    stream(2, lambda: [0] * BEATS, False)
    stream(3, lambda: [1] * BEATS, False)
    stream(4, lambda: [0] * BEATS, True)

    # Put two bubbles four beats apart at each position
    for position in range(0, BEATS - 4, 3):
        pattern = [0] * BEATS
        pattern[position] = 1
        pattern[position + 4] = 1
        stream(1, lambda: list(pattern), False)
        stream(2, lambda: [0] * BEATS, True)

    # Put the bubbles across a block boundary
    tail = [0] * BEATS
    tail[14] = 1
    head = [0] * BEATS
    head[2] = 1
    stream(1, lambda: list(tail), False)
    stream(1, lambda: list(head), False)
    stream(2, lambda: [0] * BEATS, True)

    # Random gaps, then full rate
    for _ in range(3):
        stream(2, lambda: [case.rng.choice([0, 0, 1, 2, 3]) for _ in range(BEATS)], False, unit=0)
        stream(3, lambda: [0] * BEATS, True)

    # Beats every third cycle, then full rate
    stream(2, lambda: [2] * BEATS, False, unit=0)
    stream(2, lambda: [0] * BEATS, True)


def cold(case):
    # Offer an idle row's entry and beat 0 together or nearly
    offsets = [(0, 0), (0, 0), (0, 1), (1, 0), (0, 3), (3, 0), (0, 0), (2, 2)]
    rows = [4, 12, 20, 28, 36, 44, 52, 60]
    for trial, (stat_gap, beat_gap) in enumerate(offsets):
        row = rows[trial]
        gap_list = [beat_gap] + [0] * (BEATS - 1)
        flags = [WAIT_IDLE] + [0] * (BEATS - 1)
        kind = trial % 4
        if kind == 0:
            case.block(row, first=True, last=True, stat_gap=stat_gap, stat_flags=WAIT_IDLE,
                       beat_gaps=gap_list, beat_flags=flags)
        elif kind == 1:
            case.block(row, first=True, stat_gap=stat_gap, stat_flags=WAIT_IDLE,
                       beat_gaps=gap_list, beat_flags=flags)
            case.block(row, last=True)
        elif kind == 2:
            case.block(row, first=True)
            case.block(row, last=True, stat_gap=stat_gap, stat_flags=WAIT_IDLE,
                       beat_gaps=gap_list, beat_flags=flags)
        else:
            case.block(row, first=True, stat_gap=stat_gap, stat_flags=WAIT_IDLE,
                       beat_gaps=gap_list, beat_flags=flags)
            case.block(row, stat_gap=stat_gap, stat_flags=WAIT_IDLE,
                       beat_gaps=gap_list, beat_flags=flags)
            case.block(row, last=True, stat_gap=stat_gap, stat_flags=WAIT_IDLE,
                       beat_gaps=gap_list, beat_flags=flags)

    # Offer each entry a set time after the previous block's last beat, so that one of them is
    # accepted in the cycle in which that block's slot credit returns. Full rate must follow.
    for _ in range(4):
        for gap in range(26):
            row = rows[gap % len(rows)]
            case.block(row, first=True, last=(gap % 5 == 0), stat_gap=gap, stat_flags=SYNC_BEATS)
    for index in range(10):
        row = rows[index % len(rows)]
        case.block(row, first=index < 2, beat_flags=FULL_RATE if index >= 2 else 0)


def backpressure(case):
    rows = list(range(0, 64, 3))
    serial = iter(range(10000))

    def next_row():
        return rows[next(serial) % len(rows)]

    def pause_first(flags):
        return [flags | PAUSE] + [flags] * (BEATS - 1)

    # Random dout_ready
    for _ in range(24):
        row = next_row()
        case.block(row, last=(row in case.defined and case.rng.random() < 0.6))

    # Sink that raises ready only after valid
    for index in range(12):
        row = next_row()
        flags = pause_first(0) if index == 0 else 0
        case.block(row, last=(row in case.defined and case.rng.random() < 0.6), beat_flags=flags)

    # Ready held low until the credits run out, twice
    for _ in range(2):
        for index in range(8):
            flags = pause_first(FULL_RATE) if index == 0 else FULL_RATE
            case.block(next_row(), last=False, beat_flags=flags)
        for _ in range(6):
            row = next_row()
            case.block(row, first=row not in case.defined, last=True)

    # Random ready and valid together
    for index in range(20):
        row = next_row()
        flags = pause_first(0) if index == 0 else 0
        case.block(row, last=(row in case.defined and case.rng.random() < 0.8), beat_flags=flags)


def special(case):
    rng = case.rng

    def beats_from(values):
        return [[rng.choice(values) for _ in range(ELEMENTS)] for _ in range(BEATS)]

    # Equal maxima, +0 against -0
    case.block(0, first=True, maximum=POS_ZERO, total=ONE)
    case.block(0, maximum=NEG_ZERO, total=ONE)
    case.block(0, maximum=bits(2.5), total=bits(3.0))
    case.block(0, maximum=bits(2.5), total=bits(3.0), last=True)

    # One fully masked block after a finite one, and a masked first block
    case.block(1, first=True, maximum=bits(1.5), total=bits(10.0))
    case.block(1, maximum=NEG_INF, total=POS_ZERO, data=[[POS_ZERO] * ELEMENTS] * BEATS, last=True)
    case.block(2, first=True, maximum=NEG_INF, total=POS_ZERO, data=[[POS_ZERO] * ELEMENTS] * BEATS)
    case.block(2, maximum=bits(-1.0), total=bits(4.0), last=True)

    # Two fully masked blocks in a row
    case.block(3, first=True, maximum=NEG_INF, total=POS_ZERO, data=[[POS_ZERO] * ELEMENTS] * BEATS)
    case.block(3, maximum=NEG_INF, total=POS_ZERO, data=[[POS_ZERO] * ELEMENTS] * BEATS, last=True)

    # Subnormal maxima, sums and data, read as zero
    subnormals = [0x00000001, 0x007FFFFF, 0x80000010, 0x00400000, POS_ZERO, NEG_ZERO]
    case.block(4, first=True, maximum=0x00000004, total=bits(2.0), data=beats_from(subnormals))
    case.block(4, maximum=0x80000004, total=0x00100000, data=beats_from(subnormals + [ONE]))
    case.block(4, maximum=MIN_NORMAL, total=bits(1.0), last=True)

    # Infinite and NaN maxima
    case.block(5, first=True, maximum=bits(3.0), total=bits(2.0))
    case.block(5, maximum=POS_INF, total=bits(1.0), last=True)
    case.block(6, first=True, maximum=bits(3.0), total=bits(2.0))
    case.block(6, maximum=QNAN, total=bits(1.0), last=True)
    case.block(7, first=True, maximum=0x7F800001, total=bits(2.0), last=True)

    # Overflow of sums and accumulators, and a zero sum on the last block
    huge = [MAX_FINITE, 0x7F7F0000, 0xFF7FFFFF]
    case.block(8, first=True, maximum=bits(1.0), total=MAX_FINITE, data=beats_from(huge))
    case.block(8, maximum=bits(1.0), total=MAX_FINITE, data=beats_from(huge), last=True)
    case.block(9, first=True, maximum=bits(0.5), total=POS_ZERO, last=True)
    case.block(10, first=True, maximum=bits(0.5), total=NEG_ZERO)
    case.block(10, maximum=bits(0.5), total=POS_ZERO, last=True)

    # Infinite and NaN data
    case.block(11, first=True, data=beats_from([POS_INF, NEG_INF, QNAN, ONE, POS_ZERO]))
    case.block(11, last=True)

    # Products rounding to BF16 ties
    ties = [0x3F808000, 0x3F818000, 0xBF808000, 0x3F80C000, 0x4001_8000, 0x3F7F8000]
    case.block(12, first=True, maximum=POS_ZERO, total=ONE, data=beats_from(ties), last=True)

    # Large differences of maxima, so s underflows to zero
    case.block(13, first=True, maximum=bits(-80.0), total=bits(5.0))
    case.block(13, maximum=bits(80.0), total=bits(5.0))
    case.block(13, maximum=bits(-90.0), total=bits(5.0), last=True)

    # Outputs one ulp from a BF16 rounding tie, so that an error in the last bit of s or r shows
    for index in range(48):
        boundary_row(case, 16 + index)

    # Sums that cancel down to each leading-zero count
    for row in range(46, 52):
        cancellation_row(case, row)

    # Reciprocal, exp, sum merge and lane add, each beside its rounding boundaries
    recip_sweep(case, list(range(64)))
    exp_sweep(case, list(range(64)) * 4)
    sum_merge_rows(case, list(range(32, 64)))
    lane_add_rows(case, list(range(8)))
    special_operand_rows(case, list(range(8, 14)))
    exact_tie_rows(case, list(range(14, 18)))
    sticky_rows(case, list(range(18, 24)))

    # Random mixes from the special values
    for row in range(14, 30):
        for key in range(3):
            case.block(row, first=(key == 0), last=(key == 2),
                       maximum=rng.choice(SPECIAL_VALUES + [bits(rng.uniform(-4, 4))] * 4),
                       total=rng.choice(SPECIAL_VALUES + [bits(rng.uniform(0.1, 9))] * 4),
                       data=beats_from(SPECIAL_VALUES + [bits(rng.gauss(0, 3))] * 10))


def boundary_row(case, row):
    """Two blocks whose outputs sit next to BF16 rounding ties; the first block leaves zeros."""
    rng = case.rng
    running_max = bits(rng.uniform(0.0, 4.0))
    running_sum = bits(rng.uniform(1.0, 3000.0))
    case.block(row, first=True, maximum=running_max, total=running_sum,
               data=[[POS_ZERO] * ELEMENTS for _ in range(BEATS)])

    # Take a smaller maximum so that the accumulators are scaled by s
    maximum = bits(value_of(running_max) - rng.uniform(0.01, 3.0))
    total = bits(rng.uniform(1.0, 3000.0))
    entry = pack_entry(maximum, total, row, 0, 1)
    figures = entry_figures(case.model.running_max[row], case.model.running_sum[row], entry)
    scale, recip = figures.s, figures.recip
    recip_exponent = (recip >> 23) & 0xFF

    data = []
    for _ in range(BEATS):
        beat = []
        for _ in range(ELEMENTS):
            beat.append(element_near_tie(rng, scale, recip, recip_exponent))
        data.append(beat)
    case.block(row, first=False, last=True, maximum=maximum, total=total, data=data)


def element_near_tie(rng, scale, recip, recip_exponent):
    """An element x for which (s x) x r lands on or one ulp beside a BF16 tie."""
    while True:
        # Spread the exponent of s x over the whole range, overflow boundary included
        product_exponent = rng.randint(2, 253)
        output_exponent = product_exponent + recip_exponent - 127
        if not 1 <= output_exponent <= 254:
            continue
        sign = rng.randint(0, 1)
        tie = (sign << 31) | (output_exponent << 23) | (rng.getrandbits(7) << 16) | 0x8000
        target = tie + rng.choice((-1, 0, 1))
        guess = value_of(target) / (value_of(scale) * value_of(recip))
        try:
            candidate = bits(guess)
        except OverflowError:
            continue
        if (candidate >> 23) & 0xFF in (0, 0xFF):
            continue
        for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            element = candidate + step
            if fp_mul(fp_mul(scale, element), recip) == target:
                return element


def near_rounding(estimate, drop, margin):
    """True when an estimate lies within margin units of its rounding boundary, on either side."""
    low = estimate & ((1 << drop) - 1)
    return low < margin or low >= (1 << drop) - margin


def recip_sweep(case, rows):
    """First-and-last blocks whose sums put the reciprocal estimate beside its rounding boundary."""
    rng = case.rng
    for index, row in enumerate(rows):
        while True:
            if index % 8 == 7:
                exponent = rng.choice((2, 3, 250, 251, 252))
            else:
                exponent = 127 + rng.randint(-30, 30)
            total = (rng.randint(0, 1) << 31) | (exponent << 23) | rng.getrandbits(23)
            if near_rounding(recip_detail(total)["estimate"], 11, 12):
                break
        case.block(row, first=True, last=True, maximum=bits(rng.uniform(-4.0, 4.0)), total=total)


def exp_sweep(case, rows):
    """Rows whose scale s lies beside a rounding boundary of the exp, over its whole range."""
    rng = case.rng
    for row in rows:
        running_max = POS_ZERO if rng.random() < 0.5 else bits(rng.uniform(-8.0, 8.0))
        while True:
            distance = rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-24, 6)
            if distance > 87.0:
                continue
            maximum = bits(value_of(running_max) - distance)
            difference = fp_add(maximum, running_max ^ 0x8000_0000)
            if (difference >> 23) & 0xFF in (0, 0xFF):
                continue
            if near_rounding(exp_detail(difference)["mantissa"], 12, 24):
                break
        case.block(row, first=True, maximum=running_max, total=bits(rng.uniform(0.5, 40.0)),
                   data=[[POS_ZERO] * ELEMENTS for _ in range(BEATS)])
        case.block(row, first=False, last=True, maximum=maximum, total=bits(rng.uniform(0.5, 40.0)))


def sum_merge_rows(case, rows):
    """Two-block rows whose sum merge cancels, carries, ties, flushes, overflows or underflows."""
    rng = case.rng
    cases = []

    # Cancel to each leading-zero count, both signs
    for count in range(24):
        total = (rng.randint(0, 1) << 31) | ((127 + rng.randint(-8, 8)) << 23) | rng.getrandbits(23)
        flip = rng.getrandbits(count) | (1 << (count - 1)) if count else 0
        cases.append((POS_ZERO, total, POS_ZERO, (total ^ 0x8000_0000) ^ flip))

    # Carry out of the rounding into the exponent, and ties to even
    for _ in range(4):
        exponent = 127 + rng.randint(-10, 10)
        total = (exponent << 23) | 0x7F_FFFF
        cases.append((POS_ZERO, total, POS_ZERO, ((exponent - 24) << 23) | rng.getrandbits(23)))
        odd = (exponent << 23) | rng.getrandbits(22) << 1 | rng.randint(0, 1)
        cases.append((POS_ZERO, odd, POS_ZERO, (exponent - 24) << 23))
        cases.append((POS_ZERO, odd | 0x8000_0000, POS_ZERO, ((exponent - 24) << 23) | 0x8000_0000))

    # Flush a result below the smallest normal, and round one up to it
    cases.append((POS_ZERO, 0x0100_0000 | rng.getrandbits(23), POS_ZERO, 0x8100_0000))
    cases.append((POS_ZERO, 0x0080_0001, POS_ZERO, 0x8000_0000 | 0x0040_0000))
    cases.append((POS_ZERO, 0x80FF_FFFF, POS_ZERO, 0x0080_0000 | rng.getrandbits(23)))

    # Overflow to infinity, and a sum merge of infinity with NaN
    cases.append((POS_ZERO, MAX_FINITE, POS_ZERO, MAX_FINITE))
    cases.append((POS_ZERO, 0xFF7F_0000, POS_ZERO, 0xFF7F_FFFF))
    cases.append((POS_ZERO, POS_INF, POS_ZERO, 0x7F80_0001))

    # A scaled small sum that underflows, with s far below one
    for exponent in (70, 100, 110, 120):
        small = (exponent << 23) | rng.getrandbits(23)
        cases.append((POS_ZERO, bits(rng.uniform(1.0, 9.0)), bits(-80.0 - rng.uniform(0.0, 6.0)), small))
        cases.append((bits(-80.0), small, POS_ZERO, bits(rng.uniform(1.0, 9.0))))

    # Negative zero plus negative zero, from a negative sum that underflows when scaled
    cases.append((POS_ZERO, 0x8DA2_4260, bits(20.0), NEG_ZERO))
    cases.append((POS_ZERO, 0x8DA2_4260, bits(30.0), 0x8000_0010))
    cases.append((POS_ZERO, 0x0DA2_4260, bits(20.0), NEG_ZERO))

    for index, (first_max, first_total, second_max, second_total) in enumerate(cases):
        row = rows[index % len(rows)]
        case.block(row, first=True, maximum=first_max, total=first_total)
        case.block(row, first=False, last=True, maximum=second_max, total=second_total)


def lane_add_rows(case, rows):
    """Equal maxima, so that a' = a + x, with carries out of the rounding, ties and sticky bits."""
    rng = case.rng
    for row in rows:
        first_data = []
        data = []
        for beat in range(BEATS):
            first_beat = []
            beat_data = []
            for element in range(ELEMENTS):
                exponent = 127 + rng.randint(-20, 20)
                sign = rng.randint(0, 1) << 31
                kind = (beat + element) % 4
                if kind == 0:
                    # Round up out of an all-ones fraction
                    accumulator = sign | (exponent << 23) | 0x7F_FFFF
                    addend = sign | ((exponent - 24) << 23) | rng.getrandbits(23)
                elif kind == 1:
                    # Add with a carry into the next binade, and a tie below it
                    accumulator = sign | (exponent << 23) | rng.getrandbits(23)
                    addend = sign | (exponent << 23) | (rng.getrandbits(22) << 1)
                    addend |= rng.randint(0, 1)
                elif kind == 2:
                    # Add a value a few binades down, so that guard and sticky bits are set
                    accumulator = sign | (exponent << 23) | rng.getrandbits(23)
                    addend = sign | ((exponent - rng.randint(0, 3)) << 23)
                    addend |= rng.getrandbits(rng.randint(1, 5))
                else:
                    # Subtract a value close in magnitude
                    accumulator = sign | (exponent << 23) | rng.getrandbits(23)
                    addend = (sign ^ 0x8000_0000) | ((exponent - rng.randint(0, 1)) << 23)
                    addend |= rng.getrandbits(23)
                first_beat.append(accumulator)
                beat_data.append(addend)
            first_data.append(first_beat)
            data.append(beat_data)
        maximum = bits(rng.uniform(-2.0, 2.0))
        total = bits(rng.uniform(0.5, 4.0))
        case.block(row, first=True, maximum=maximum, total=total, data=first_data)
        case.block(row, first=False, last=True, maximum=maximum, total=total, data=data)


def special_operand_rows(case, rows):
    """Infinity against NaN, negative zeros, and zero times infinity in the lanes."""
    rng = case.rng
    values = [POS_INF, NEG_INF, 0x7F80_0001, 0xFF80_0001, QNAN, NEG_ZERO, POS_ZERO, 0x8000_0001, ONE]
    for index, row in enumerate(rows):
        first_data = [[rng.choice(values) for _ in range(ELEMENTS)] for _ in range(BEATS)]
        data = [[rng.choice(values) for _ in range(ELEMENTS)] for _ in range(BEATS)]
        first_max = bits(rng.uniform(-1.0, 1.0))
        if index % 3 == 0:
            # Scale the accumulators by s = 0, so infinite ones give 0 x inf
            second_max = bits(200.0)
        elif index % 3 == 1:
            second_max = first_max
        else:
            second_max = bits(value_of(first_max) - 0.5)
        case.block(row, first=True, maximum=first_max, total=ONE, data=first_data)
        case.block(row, first=False, last=True, maximum=second_max, total=ONE, data=data)


def sum_for_recip(recip):
    """A sum whose reciprocal is exactly recip, or None."""
    guess = bits(1.0 / value_of(recip))
    for step in (0, 1, -1, 2, -2, 3, -3):
        if fp_recip(guess + step) == recip:
            return guess + step
    return None


def exact_tie_rows(case, rows):
    """First-and-last blocks whose normalize products lie exactly halfway between two FP32 values.

    r is 1.5, 1.25, 1.125 or 1.375 times a power of two (1.75 has no sum), so the low partial
    products of a' x r are zero. Each rounded product sits on a BF16 tie, so a spurious low bit in
    the multiplier moves the output.
    """
    rng = case.rng
    for index, row in enumerate(rows):
        odd_part, width = ((3, 2), (5, 3), (9, 4), (11, 4))[index % 4]
        exponent = 127 + rng.randint(-6, 6)
        recip = (exponent << 23) | ((odd_part << (24 - width)) & 0x7F_FFFF)
        total = sum_for_recip(recip)
        if total is None:
            raise RuntimeError(f"{case.name}: no sum has the reciprocal {recip:08x}")
        recip_significand = odd_part << (24 - width)
        data = []
        for _ in range(BEATS):
            beat = []
            while len(beat) < ELEMENTS:
                # Choose the rounded product M, with bits 16 to 0 at a BF16 tie, and solve for a'
                upper = rng.randint(64, 127)
                rounded = (upper << 17) | 0x8000
                shift = rng.choice((23, 24))
                product = (2 * rounded + 1) << (shift - 1)
                if product % recip_significand:
                    continue
                significand = product // recip_significand
                if not (1 << 23) <= significand < (1 << 24) or (product >= (1 << 47)) != (shift == 24):
                    continue
                sign = rng.randint(0, 1) << 31
                beat.append(sign | ((127 + rng.randint(-12, 12)) << 23) | (significand & 0x7F_FFFF))
            data.append(beat)
        case.block(row, first=True, last=True, maximum=bits(rng.uniform(-2.0, 2.0)), total=total, data=data)


def sticky_rows(case, rows):
    """First-and-last blocks with one element whose normalize product has a single sticky bit.

    The exact product lies 32 units of its lowest bit above the midpoint of two FP32 values, the
    lower of which is a BF16 tie, so losing bit 5 of the product moves the output. r is odd, and
    both significands come from a modular search.
    """
    rng = case.rng
    for row in rows:
        while True:
            recip_significand = (1 << 23) | rng.getrandbits(23) | 1
            found = None
            for shift in (23, 24):
                low = (0x8000 << shift) + (1 << (shift - 1)) + 32
                step = 1 << (shift + 17)
                upper = (-low * pow(step, -1, recip_significand)) % recip_significand
                if not 64 <= upper < 128:
                    continue
                product = upper * step + low
                significand = product // recip_significand
                if (1 << 23) <= significand < (1 << 24) and (product >= (1 << 47)) == (shift == 24):
                    found = significand
            if found is None:
                continue
            recip = ((127 + rng.randint(-6, 6)) << 23) | (recip_significand & 0x7F_FFFF)
            total = sum_for_recip(recip)
            if total is not None:
                break
        data = case.normal_beats()
        beat, element = rng.randrange(BEATS), rng.randrange(ELEMENTS)
        data[beat][element] = (rng.randint(0, 1) << 31) | ((127 + rng.randint(-12, 12)) << 23) | (found & 0x7F_FFFF)
        case.block(row, first=True, last=True, maximum=bits(rng.uniform(-2.0, 2.0)), total=total, data=data)


def cancellation_row(case, row):
    """Equal maxima, so s = 1, and elements that cancel the accumulators to a few bits."""
    rng = case.rng
    maximum = bits(rng.uniform(-2.0, 2.0))
    first_data = [[bits(rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-20, 20)) for _ in range(ELEMENTS)]
                  for _ in range(BEATS)]
    case.block(row, first=True, maximum=maximum, data=first_data)
    data = []
    for beat in range(BEATS):
        elements = []
        for element in range(ELEMENTS):
            keep = rng.randint(0, 23)
            flip = rng.getrandbits(keep) if keep else 0
            elements.append((first_data[beat][element] ^ 0x8000_0000) ^ flip)
        data.append(elements)
    case.block(row, first=False, last=True, maximum=maximum, data=data)


def ahb(case):
    rows = list(range(40, 56))
    serial = iter(range(10000))

    def next_row():
        return rows[next(serial) % len(rows)]

    def block(pause=False, stat_pause=False, wrong=None, last=None):
        row = next_row()
        if last is None:
            last = row in case.defined and case.rng.random() < 0.5
        flags = [0] * BEATS
        if pause:
            flags[0] = PAUSE
        tags = None
        if wrong is not None:
            tags = [None] * BEATS
            for beat in wrong:
                tags[beat] = ((row ^ 0x15) << 4) | beat if beat % 2 else (row << 4) | (beat ^ 0x9)
        case.block(row, first=row not in case.defined, last=last, beat_flags=flags, tags=tags,
                   stat_flags=PAUSE if stat_pause else 0)

    # Traffic with correct tags
    for _ in range(8):
        block()

    # First wrong tag
    block(pause=True, wrong=[5])
    for _ in range(3):
        block()

    # Wrong tag for the back-to-back clears
    block(pause=True, wrong=[0], last=True)

    # Wrong tags between two clears, one per trial
    for _ in range(10):
        block(pause=True, wrong=[0])

    # Wrong tags at rising delays after a clear
    for _ in range(24):
        block(pause=True, wrong=[0])

    # Block of wrong tags while clears cross, then one more
    block(pause=True, wrong=list(range(BEATS)))
    block(pause=True, wrong=[15])
    for _ in range(2):
        block()

    # Hold the beats while entries queue, for the accept enable
    block(pause=True)
    for _ in range(5):
        block()
    block(stat_pause=True)
    for _ in range(5):
        block()


def protocol(case):
    rows = list(range(8, 24))
    serial = iter(range(10000))

    def next_row():
        return rows[next(serial) % len(rows)]

    def block(pause=False, wrong=None, last=None):
        row = next_row()
        if last is None:
            last = row in case.defined and case.rng.random() < 0.5
        flags = [0] * BEATS
        if pause:
            flags[0] = PAUSE
        tags = None
        if wrong is not None:
            tags = [None] * BEATS
            for beat, tag in wrong.items():
                tags[beat] = tag(row, beat)
        case.block(row, first=row not in case.defined, last=last, beat_flags=flags, tags=tags)

    def wrong_row(row, beat):
        return (((row + 1) % ROWS) << 4) | beat

    def wrong_beat(row, beat):
        return (row << 4) | ((beat + 1) % BEATS)

    def wrong_both(row, beat):
        return (((row ^ 0x3F) << 4) | (beat ^ 0xF))

    # Correct traffic first
    for _ in range(6):
        block()

    # Wrong row, wrong beat, both, and a whole block wrong
    block(pause=True, wrong={3: wrong_row}, last=True)
    block()
    block(pause=True, wrong={0: wrong_beat, 15: wrong_beat})
    block()
    block(pause=True, wrong={9: wrong_both}, last=True)
    block(pause=True, wrong={beat: wrong_row for beat in range(BEATS)}, last=True)
    for _ in range(4):
        block()


def reset_core(case):
    rows = list(range(64))
    for segment in range(5):
        if segment:
            case.new_segment()
        chosen = case.rng.sample(rows, 10)
        for index in range(24 if segment < 4 else 20):
            row = chosen[index % len(chosen)]
            case.block(row, last=(row in case.defined and case.rng.random() < 0.5))


def reset_fabric(case):
    rows = list(range(24, 40))
    serial = iter(range(10000))

    def next_row():
        return rows[next(serial) % len(rows)]

    def block(pause=False, wrong=None):
        row = next_row()
        flags = [0] * BEATS
        tags = None
        if pause:
            flags[0] = PAUSE
        if wrong is not None:
            tags = [None] * BEATS
            tags[wrong] = ((row ^ 0x2A) << 4) | wrong
        case.block(row, last=(row in case.defined and case.rng.random() < 0.5),
                   beat_flags=flags, tags=tags)

    # Wrong tag kept across a fabric reset
    for _ in range(4):
        block()
    block(pause=True, wrong=6)

    # Wrong tag after an interrupted clear
    for _ in range(12):
        block()
    block(pause=True, wrong=11)
    for _ in range(20):
        block()


def reset_min(case):
    pause_first = [PAUSE] + [0] * (BEATS - 1)

    # First segment after the power-up resets
    for row in (1, 2, 3):
        case.block(row, first=True, last=(row == 3))

    # Two segments for resets alone in mid-traffic
    for _ in range(2):
        case.new_segment()
        for index in range(10):
            row = 10 + index % 5
            case.block(row, last=(row in case.defined and index >= 5))

    # One segment for each offset of a core reset from a row count change
    for offset in range(17):
        case.new_segment()
        row = 16 + offset
        case.block(row, first=True)
        case.block(row, last=True)

    # One segment for each offset of a core reset from an error clear
    for offset in range(12):
        case.new_segment()
        row = 40 + offset
        tags = [None] * BEATS
        tags[2] = (row << 4) | 7
        case.block(row, first=True, last=True, tags=tags, beat_flags=pause_first)

    # Fabric reset offsets from a row count change and from an error clear, then traffic for both resets
    case.new_segment()
    for offset in range(10):
        case.block(2 + offset, first=True, last=True, beat_flags=pause_first)
    for offset in range(10):
        row = 20 + offset
        tags = [None] * BEATS
        tags[4] = (row << 4) | 9
        case.block(row, first=True, last=True, tags=tags, beat_flags=pause_first)
    for index in range(8):
        row = 50 + index % 4
        case.block(row, last=(index >= 4), beat_flags=pause_first if index == 0 else 0)

    # One segment for each phase of a core reset in the cycle after a row's last beat
    for phase in range(12):
        case.new_segment()
        case.block(4 + phase, first=True, last=True)

    # A final segment that must run to the end
    case.new_segment()
    for index in range(8):
        row = 60 + index % 4
        case.block(row, last=(index >= 4))


# ECO revision runs

def masked_rows(case):
    """ECO 1: fully masked rows, masked and live blocks mixed, equal maxima, masked rows repeating."""
    rng = case.rng

    def live():
        return bits(rng.uniform(-3.0, 3.0))

    # Fully masked rows of two and three blocks
    case.block(0, first=True, maximum=NEG_INF, total=ONE)
    case.block(0, maximum=NEG_INF, total=bits(2.0), last=True)
    case.block(1, first=True, maximum=NEG_INF, total=bits(3.0))
    case.block(1, maximum=NEG_INF, total=ONE)
    case.block(1, maximum=NEG_INF, total=bits(0.5), last=True)

    # A masked block into a live row, a live block into a masked row, and both in turn
    case.block(2, first=True, maximum=bits(1.5), total=bits(2.0))
    case.block(2, maximum=NEG_INF, total=ONE, last=True)
    case.block(3, first=True, maximum=NEG_INF, total=ONE)
    case.block(3, maximum=bits(-2.0), total=bits(2.0), last=True)
    case.block(4, first=True, maximum=NEG_INF, total=ONE)
    case.block(4, maximum=bits(0.5), total=bits(1.5))
    case.block(4, maximum=NEG_INF, total=bits(4.0), last=True)

    # Equal maxima: finite, +0 against -0 both ways, +inf, and -inf with zero sums
    case.block(5, first=True, maximum=bits(2.5), total=bits(3.0))
    case.block(5, maximum=bits(2.5), total=bits(1.0), last=True)
    case.block(6, first=True, maximum=POS_ZERO, total=ONE)
    case.block(6, maximum=NEG_ZERO, total=ONE, last=True)
    case.block(7, first=True, maximum=NEG_ZERO, total=ONE)
    case.block(7, maximum=POS_ZERO, total=ONE, last=True)
    case.block(8, first=True, maximum=POS_INF, total=ONE)
    case.block(8, maximum=POS_INF, total=ONE, last=True)
    case.block(9, first=True, maximum=NEG_INF, total=POS_ZERO)
    case.block(9, maximum=NEG_INF, total=POS_ZERO, last=True)

    # Infinite maxima of opposite signs, which only the test of both maxima tells from a masked row
    case.block(10, first=True, maximum=POS_INF, total=ONE)
    case.block(10, maximum=NEG_INF, total=bits(2.0), last=True)
    case.block(11, first=True, maximum=NEG_INF, total=bits(2.0))
    case.block(11, maximum=POS_INF, total=ONE, last=True)

    # Masked rows repeating back to back from idle, so that the max select takes forwarded maxima
    patterns = ["XXXX", "XXLX", "LXXX", "XLXL", "XYXY", "XXYY", "XYYX", "LXYX"]
    for pattern in patterns:
        rows = rng.sample(range(16, 64), 2)
        names = {"X": rows[0], "L": rows[0], "Y": rows[1]}
        order = [names[name] for name in pattern]
        for position, name in enumerate(pattern):
            row = names[name]
            maximum = live() if name == "L" else NEG_INF
            stat_flags = WAIT_IDLE if position == 0 else 0
            beat_flags = [WAIT_IDLE] + [0] * (BEATS - 1) if position == 0 else 0
            case.block(row, first=row not in order[:position], last=row not in order[position + 1:],
                       maximum=maximum, total=bits(rng.uniform(0.5, 4.0)),
                       stat_flags=stat_flags, beat_flags=beat_flags)

    # A stream in which masked rows repeat one and two entries apart
    rows = [12, 13, 14, 15]
    for row in rows:
        case.block(row, first=True, maximum=NEG_INF, total=ONE)
    for row in [12, 12, 13, 12, 13, 14, 15, 14, 15, 15]:
        case.block(row, maximum=NEG_INF, total=bits(rng.uniform(0.5, 4.0)))
    for row in rows:
        case.block(row, maximum=NEG_INF, total=ONE, last=True)


def repeat_eco(case):
    repeat(case)
    masked_rows(case)


def nonfinite_output(output_beats):
    """The element positions of a block's output that are infinite or NaN in BF16."""
    return [(beat, element) for beat, values in enumerate(output_beats) for element, value in enumerate(values)
            if (value >> 7) & 0xFF == 0xFF]


CLEAR_TRIALS = 17


def protocol_eco(case):
    """ECO 2: the non-finite flag per slice, its clear, and its behaviour over each reset.

    Every block that the bench steps through starts with a paused beat. Non-finite blocks are
    first-and-last with a sum of one, so r = 1 and each element leaves as its own BF16 value.
    """
    protocol(case)
    rng = case.rng
    pause_first = [PAUSE] + [0] * (BEATS - 1)
    rows = iter(list(range(24, 64)) * 8)

    def finite(pause=True, wrong=False, data=None):
        row = next(rows)
        tags = None
        if wrong:
            tags = [None] * BEATS
            tags[5] = (((row + 1) % ROWS) << 4) | 5
        case.block(row, first=True, last=True, total=ONE, data=data, tags=tags,
                   beat_flags=pause_first if pause else 0)
        found = nonfinite_output([values for _, _, values in case.outputs[-BEATS:]])
        if found:
            raise RuntimeError(f"{case.name}: finite block gives non-finite outputs {found}")

    def nonfinite(slice_index, half, value, beats=None):
        row = next(rows)
        beats = [rng.randrange(BEATS)] if beats is None else beats
        data = case.normal_beats()
        for beat in beats:
            data[beat][2 * slice_index + half] = value
        case.block(row, first=True, last=True, total=ONE, data=data, beat_flags=pause_first)
        found = nonfinite_output([values for _, _, values in case.outputs[-BEATS:]])
        if found != [(beat, 2 * slice_index + half) for beat in beats]:
            raise RuntimeError(f"{case.name}: non-finite outputs {found}, wanted slice {slice_index} only")

    # Each slice in turn, with each kind of value: +inf, NaN, FP32 rounding up to BF16 inf, -inf
    kinds = [(0, POS_INF), (1, QNAN), (0, MAX_FINITE), (1, NEG_INF)]
    for slice_index, (half, value) in enumerate(kinds):
        nonfinite(slice_index, half, value)
        finite(pause=False)

    # The largest finite BF16 values, which must not set the flag
    largest = [0x7F7F_7FFF, 0xFF7F_7FFF, 0x7F00_0000, 0x7F7F_0000]
    finite(data=[[rng.choice(largest) for _ in range(ELEMENTS)] for _ in range(BEATS)])

    # Clear one flag while the other is set
    finite(wrong=True)
    nonfinite(0, 0, POS_INF)
    finite(wrong=True)
    nonfinite(1, 1, QNAN)

    # Clear while the flag sets again, at rising delays between a first and a second non-finite beat
    for trial in range(CLEAR_TRIALS):
        nonfinite(trial % 4, trial % 2, POS_INF, beats=[0, BEATS - 1])

    # Both flags over a core reset, then a block that the reset cuts off
    nonfinite(2, 0, NEG_INF)
    finite(wrong=True)
    finite()

    # Both flags over fabric resets, a result taken during one, and clears cut by one
    case.new_segment()
    nonfinite(3, 1, POS_INF)
    finite(wrong=True)
    nonfinite(2, 1, QNAN)
    for trial in range(4):
        finite(wrong=True)
        nonfinite(trial, trial % 2, POS_INF)
    for _ in range(4):
        finite(pause=False)


RUNS = {
    "workload": workload,
    "random": random_traffic,
    "repeat": repeat,
    "gaps": gaps,
    "cold": cold,
    "backpressure": backpressure,
    "special": special,
    "ahb": ahb,
    "reset_core": reset_core,
    "reset_fabric": reset_fabric,
    "reset_min": reset_min,
    "protocol": protocol,
}

# Runs of the ECO revision that differ from the base's, each with the seed of the run it extends
ECO_RUNS = {
    "repeat_eco": ("repeat", repeat_eco),
    "protocol_eco": ("protocol", protocol_eco),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS) + list(ECO_RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    for index, name in enumerate(RUNS):
        if name not in arguments.runs:
            continue
        case = Case(name, seed=1000 + index)
        case.sensitize = name != "workload"
        RUNS[name](case)
        case.write(arguments.output)
    for name, (base_name, generate) in ECO_RUNS.items():
        if name not in arguments.runs:
            continue
        case = Case(name, seed=1000 + list(RUNS).index(base_name), revision="eco")
        case.sensitize = True
        generate(case)
        case.write(arguments.output)


if __name__ == "__main__":
    main()
