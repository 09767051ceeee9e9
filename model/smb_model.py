"""Transaction-level model of the merge buffer."""

from collections import namedtuple

from smb_fp import ONE, SIGN, bf16_round, daz, fp_add, fp_exp, fp_greater, fp_mul, fp_recip

ROWS = 64
COLUMNS = 128
BEATS = 16
ELEMENTS = 8
NEGATIVE_INFINITY = 0xFF80_0000
REVISIONS = ("base", "eco")

StatEntry = namedtuple("StatEntry", "max sum row first last")
Figures = namedtuple("Figures", "swap s max sum recip")


def pack_entry(max_value, sum_value, row, first, last):
    """Return the 72-bit stat_data word of an entry."""
    return ((int(last) << 71) | (int(first) << 70) | ((row & 0x3F) << 64)
            | ((sum_value & 0xFFFF_FFFF) << 32) | (max_value & 0xFFFF_FFFF))


def unpack_entry(word):
    """Split a 72-bit stat_data word into a StatEntry."""
    return StatEntry(word & 0xFFFF_FFFF, (word >> 32) & 0xFFFF_FFFF,
                     (word >> 64) & 0x3F, (word >> 70) & 1, (word >> 71) & 1)


def _as_entry(entry):
    if isinstance(entry, StatEntry):
        return entry
    if isinstance(entry, int):
        return unpack_entry(entry)
    return StatEntry(*entry)


def entry_figures(running_max, running_sum, entry, masked_zero=False):
    """Merge one statistics entry into a row's running max and sum.

    Returns Figures(swap, s, max, sum, recip): swap is 1 when the incoming block
    is the big one, s the scale of the small one, max and sum the row's new
    running values, and recip = 1/sum for a last entry (None otherwise). The
    running values are not read for a first entry. masked_zero selects the
    revision in which two maxima of -inf give s = +0.
    """
    entry = _as_entry(entry)
    if entry.first:
        swap = 1
        scale = ONE
        new_max = daz(entry.max)
        new_sum = fp_add(entry.sum, fp_mul(ONE, 0))
    else:
        incoming_max = daz(entry.max)
        swap = 1 if fp_greater(incoming_max, running_max) else 0
        larger = incoming_max if swap else daz(running_max)
        smaller = daz(running_max) if swap else incoming_max
        difference = fp_add(smaller, larger ^ SIGN)
        scale = fp_exp(difference)
        if masked_zero and incoming_max == NEGATIVE_INFINITY and daz(running_max) == NEGATIVE_INFINITY:
            scale = 0
        big_sum = entry.sum if swap else running_sum
        small_sum = running_sum if swap else entry.sum
        new_max = larger
        new_sum = fp_add(big_sum, fp_mul(scale, small_sum))
    recip = fp_recip(new_sum) if entry.last else None
    return Figures(swap, scale, new_max, new_sum, recip)


def bf16_nonfinite(value):
    """True for a BF16 infinity or NaN."""
    return (value >> 7) & 0xFF == 0xFF


def merge_element(element, accumulator, figures, first):
    """Return the accumulator's new value for one incoming element."""
    if first:
        big = element
        small = 0
    elif figures.swap:
        big = element
        small = accumulator
    else:
        big = accumulator
        small = element
    return fp_add(big, fp_mul(figures.s, small))


class SmbModel:
    """Reference model of smb_top, one statistics entry and its 16 beats at a time.

    Holds the running max and sum of 64 rows and the 64 x 128 FP32 accumulators,
    every value an FP32 bit pattern (int). A row is undefined (None) until its
    first block; the RTL keeps no defined state over a core reset, which reset()
    mirrors.

    revision is "base" or "eco". The ECO revision gives a fully masked row (both
    maxima -inf) s = +0 instead of NaN (ECO 1), and keeps ERROR.NONFINITE in
    self.nonfinite (ECO 2), which sets when a last block sends an infinite or
    NaN BF16 value and stays set until clear_nonfinite() or a core reset. The
    base revision has no such flag, and self.nonfinite stays None.
    """

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"revision is one of {', '.join(REVISIONS)}")
        self.revision = revision
        self.masked_zero = revision == "eco"
        self.reset()

    def reset(self):
        """Make every row undefined, as after a core reset."""
        self.running_max = [None] * ROWS
        self.running_sum = [None] * ROWS
        self.accumulator = [[None] * COLUMNS for _ in range(ROWS)]
        self.figures = None
        self.nonfinite = False if self.revision == "eco" else None

    def clear_nonfinite(self):
        """Write one to ERROR.NONFINITE."""
        if self.revision != "eco":
            raise ValueError("the base revision has no ERROR.NONFINITE")
        self.nonfinite = False

    def merge(self, entry, beats):
        """Merge one block into its row.

        entry is the 72-bit stat_data word or a StatEntry(max, sum, row, first,
        last). beats is 16 lists of 8 FP32 bit patterns, beat b holding columns
        8b to 8b+7 in element order. Returns None for a block that is not last,
        and for a last block 16 lists of 8 BF16 bit patterns in the same order.
        The entry's Figures are left in self.figures. A block that is not first
        on an undefined row raises ValueError.
        """
        entry = _as_entry(entry)
        if len(beats) != BEATS or any(len(beat) != ELEMENTS for beat in beats):
            raise ValueError("a block is 16 beats of 8 elements")
        row = entry.row
        if not entry.first and self.running_max[row] is None:
            raise ValueError(f"row {row} has no first block since reset")

        # Merge the statistics
        figures = entry_figures(self.running_max[row], self.running_sum[row], entry,
                                self.masked_zero)
        self.running_max[row] = figures.max
        self.running_sum[row] = figures.sum
        self.figures = figures

        # Merge the accumulators and normalize a last block
        accumulators = self.accumulator[row]
        outputs = []
        for beat_index, beat in enumerate(beats):
            output_beat = []
            for element_index, element in enumerate(beat):
                column = ELEMENTS * beat_index + element_index
                merged = merge_element(element & 0xFFFF_FFFF, accumulators[column], figures,
                                       entry.first)
                accumulators[column] = merged
                if entry.last:
                    output_beat.append(bf16_round(fp_mul(merged, figures.recip)))
            outputs.append(output_beat)
        if entry.last and self.revision == "eco":
            self.nonfinite = self.nonfinite or any(bf16_nonfinite(value) for beat in outputs for value in beat)
        return outputs if entry.last else None
