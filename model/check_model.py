#!/usr/bin/env python3
"""Check of the merge buffer model against float64 arithmetic."""

import argparse
import math
import random
import struct
import sys
from decimal import Decimal, localcontext
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import smb_fp  # noqa: E402
from smb_fp import (INFINITY, ONE, QNAN, SIGN, bf16_round, exp_detail, fp_add,  # noqa: E402
                    fp_exp, fp_greater, fp_mul, fp_recip, recip_detail)
from smb_model import SmbModel, entry_figures, pack_entry  # noqa: E402

# Error bounds of the approximations, in ulp of the correctly rounded result
EXP_BOUND = 1
RECIP_BOUND = 1

MIN_NORMAL = 2.0 ** -126

SPECIALS = [
    0x0000_0000, 0x8000_0000, 0x0000_0001, 0x8000_0001, 0x007F_FFFF, 0x8040_0000,
    0x0080_0000, 0x8080_0000, 0x0080_0001, 0x0100_0000, 0x7F7F_FFFF, 0xFF7F_FFFF,
    0x7F00_0000, 0x7F80_0000, 0xFF80_0000, 0x7FC0_0000, 0x7F80_0001, 0xFFC0_0000,
    0x7FFF_FFFF, 0x3F80_0000, 0xBF80_0000, 0x3F80_0001, 0x3F7F_FFFF, 0x3FFF_FFFF,
    0x2000_0000, 0x1FFF_FFFF, 0x1F80_0001, 0x5F00_0000, 0x5F7F_FFFF, 0x6000_0000,
    0x3300_0000, 0x3380_0000, 0x4B00_0001, 0x42AE_AC50, 0xC2AE_AC50, 0x4300_0000,
]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFF_FFFF))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def daz_float(bits):
    if (bits >> 23) & 0xFF == 0:
        return -0.0 if bits & SIGN else 0.0
    return to_float(bits)


def reference_round(value):
    """Round a float64 to FP32 with an unbounded exponent, then flush and saturate."""
    if math.isnan(value):
        return QNAN
    if math.isinf(value):
        return INFINITY | (SIGN if value < 0 else 0)
    if value == 0.0:
        return SIGN if math.copysign(1.0, value) < 0 else 0
    fraction, exponent = math.frexp(value)
    rounded = math.ldexp(to_float(to_bits(fraction * 2.0)), exponent - 1)
    sign = SIGN if rounded < 0 else 0
    if abs(rounded) < MIN_NORMAL:
        return sign
    if abs(rounded) > to_float(0x7F7F_FFFF):
        return sign | INFINITY
    return to_bits(rounded)


def reference_mul(a, b):
    x = daz_float(a)
    y = daz_float(b)
    return reference_round(x * y)


def reference_add(a, b):
    x = daz_float(a)
    y = daz_float(b)
    return reference_round(x + y)


def reference_recip(a):
    x = daz_float(a)
    if math.isnan(x):
        return QNAN
    if x == 0.0:
        return INFINITY | (a & SIGN)
    return reference_round(1.0 / x)


def round_fraction(value):
    """Round an exact positive rational to FP32 (RNE, FTZ after rounding)."""
    exponent = math.floor(math.log2(value))
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    significand = round(value / Fraction(2) ** (exponent - 23))
    return reference_round(math.ldexp(significand, exponent - 23))


def reference_exp(a):
    x = abs(daz_float(a))
    if math.isnan(x):
        return QNAN
    approximate = math.exp(-x)
    if approximate == 0.0 or approximate < MIN_NORMAL / 4:
        return 0
    rounded = reference_round(approximate)

    # Recompute in decimal when float64 lies near an FP32 midpoint
    if rounded != 0:
        ulp = math.ldexp(1.0, math.frexp(approximate)[1] - 24)
        offset = (approximate / ulp) % 1.0
        if abs(offset - 0.5) < 2.0 ** -20:
            with localcontext() as context:
                context.prec = 60
                exact = (-Decimal(x)).exp()
            rounded = round_fraction(Fraction(exact))
    return rounded


def reference_bf16(a):
    x = daz_float(a)
    if math.isnan(x):
        return 0x7FC0
    if math.isinf(x) or x == 0.0:
        return to_bits(x) >> 16
    fraction, exponent = math.frexp(x)
    rounded = math.ldexp(round(fraction * 256.0), exponent - 8)
    if abs(rounded) > to_float(0x7F7F_FFFF):
        return (0xFF80 if rounded < 0 else 0x7F80)
    return to_bits(rounded) >> 16


def ordinal(bits):
    """Position of a non-NaN FP32 on the flushed number line (subnormals read as zero)."""
    magnitude = bits & 0x7FFF_FFFF
    steps = magnitude - 0x7F_FFFF if magnitude >= 0x80_0000 else 0
    return -steps if bits & SIGN else steps


def ulp_distance(a, b):
    if smb_fp.is_nan(a) or smb_fp.is_nan(b):
        return 0 if a == b else 1 << 32
    return abs(ordinal(a) - ordinal(b))


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.reported = 0

    def check(self, name, condition, detail):
        if condition:
            self.passed += 1
            return
        self.failed += 1
        if self.reported < 20:
            self.reported += 1
            print(f"  FAIL {name}: {detail}")


def random_operand(generator):
    """Draw an operand from a mix of special, short and random patterns."""
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(SPECIALS) ^ (generator.getrandbits(1) << 31)
    if choice < 0.3:
        # Few significant bits make exact ties likely
        exponent = generator.randrange(1, 255)
        fraction = generator.getrandbits(6) << generator.randrange(0, 18)
        return (generator.getrandbits(1) << 31) | (exponent << 23) | fraction
    if choice < 0.5:
        return generator.getrandbits(32)
    exponent = generator.randrange(100, 155)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def related_operand(generator, a):
    """Draw b near a, or near the flush or overflow boundary of a product with a."""
    choice = generator.random()
    exponent = (a >> 23) & 0xFF
    if choice < 0.4:
        shift = generator.randrange(0, 30)
        b_exponent = min(max(exponent - shift, 1), 254)
        return (generator.getrandbits(1) << 31) | (b_exponent << 23) | generator.getrandbits(23)
    if choice < 0.7:
        target = generator.choice([1, 2, 254, 255]) + 127 - exponent + generator.randrange(-2, 3)
        b_exponent = min(max(target, 1), 254)
        return (generator.getrandbits(1) << 31) | (b_exponent << 23) | generator.getrandbits(23)
    return random_operand(generator)


def near_negation(generator, a):
    """Draw b within a few ulp of -a, so that a + b cancels."""
    magnitude = min(max((a & 0x7FFF_FFFF) + generator.randrange(-3, 4), 0), 0x7F7F_FFFF)
    return magnitude | ((a & SIGN) ^ SIGN)


def tie_pair(generator, product):
    """Draw a pair whose exact product or sum lies halfway between two FP32 values."""
    sign = generator.getrandbits(1) << 31
    if product:
        a_significand = (1 << 12) | (generator.getrandbits(11) << 1) | 1
        b_significand = (1 << 11) | (generator.getrandbits(10) << 1) | 1
        a_exponent = generator.randrange(64, 190)
        b_exponent = generator.randrange(64, 190)
        a = sign | (a_exponent << 23) | ((a_significand << 11) & 0x7F_FFFF)
        b = (b_exponent << 23) | ((b_significand << 12) & 0x7F_FFFF)
        return a, b
    a_exponent = generator.randrange(25, 254)
    a = sign | (a_exponent << 23) | generator.getrandbits(23)
    b = sign | ((a_exponent - 24) << 23) | (generator.getrandbits(1) << 22)
    return a, b


def check_binary(tally, name, function, reference, pairs):
    failed = tally.failed
    for a, b in pairs:
        got = function(a, b)
        expected = reference(a, b)
        tally.check(name, got == expected,
                    f"{a:08x} {b:08x} gave {got:08x}, expected {expected:08x}")
    print(f"  {name}: {len(pairs)} pairs, {tally.failed - failed} wrong")


def check_approximation(tally, name, function, reference, bound, operands):
    worst = 0
    inexact = 0
    for a in operands:
        got = function(a)
        expected = reference(a)
        distance = ulp_distance(got, expected)
        worst = max(worst, distance)
        inexact += distance != 0
        tally.check(name, distance <= bound,
                    f"{a:08x} gave {got:08x}, expected {expected:08x} ({distance} ulp)")
    print(f"  {name}: {len(operands)} operands, worst {worst} ulp, "
          f"{inexact} not correctly rounded ({100.0 * inexact / len(operands):.3f}%)")


def check_exp_ranges(tally, operands):
    """Hold every intermediate of fp_exp to the register widths of the RTL."""
    for a in operands:
        exponent = (a >> 23) & 0xFF
        if exponent == 0 or exponent >= 134:
            continue
        detail = exp_detail(a)
        in_range = (detail["t"] < 1 << 38 and 1 << 35 <= detail["mantissa"] < 1 << 37
                    and detail["square"] < 1 << 16)
        tally.check("exp widths", in_range, f"{a:08x} {detail}")


def check_recip_ranges(tally, operands):
    """Hold every intermediate of fp_recip to the register widths of the RTL."""
    for a in operands:
        exponent = (a >> 23) & 0xFF
        if exponent == 0 or exponent == 0xFF:
            continue
        detail = recip_detail(a)
        in_range = (0 < detail["error"] < 1 << 28 and detail["first"] < 1 << 37
                    and detail["square"] < 1 << 20 and detail["estimate"] < 1 << 36)
        tally.check("recip widths", in_range, f"{a:08x} {detail}")


def exp_operands(generator, count):
    operands = [value ^ sign for value in SPECIALS for sign in (0, SIGN)]

    # Add the edges of the result range
    for center in (0x3300_0000, 0x3380_0000, 0x42AE_AC50, 0x42AE_AC80, 0x4300_0000):
        operands.extend(range(center - 64, center + 64))
    for _ in range(count):
        choice = generator.random()
        if choice < 0.5:
            operands.append(to_bits(generator.uniform(0.0, 90.0)))
        elif choice < 0.8:
            exponent = generator.randrange(96, 134)
            operands.append((exponent << 23) | generator.getrandbits(23))
        else:
            operands.append(generator.getrandbits(32))
    return operands


def recip_operands(generator, count):
    operands = [value ^ sign for value in SPECIALS for sign in (0, SIGN)]

    # Add powers of two, the seed boundaries and the flush edge
    operands.extend(exponent << 23 for exponent in range(1, 255))
    for index in range(256):
        boundary = (127 << 23) | (index << 15)
        operands.extend([boundary, boundary - 1, boundary + 1])
    operands.extend(range(0x7E80_0000 - 8, 0x7E80_0000 + 8))
    for _ in range(count):
        operands.append(generator.getrandbits(32))
    return operands


def check_model_merge(tally, generator, rows):
    """Compare merged BF16 outputs with a float64 softmax of the same scores."""
    model = SmbModel()
    worst = 0.0
    for row in range(rows):
        blocks = generator.randrange(1, 6)
        scores = []
        values = []
        for block in range(blocks):
            count = generator.randrange(1, 6)
            offset = generator.uniform(-20.0, 20.0)
            block_scores = [offset + generator.gauss(0.0, 4.0) for _ in range(count)]
            block_values = [[generator.uniform(-1.0, 1.0) for _ in range(128)]
                            for _ in range(count)]
            scores.extend(block_scores)
            values.extend(block_values)

            # Form the block's partials from its own maximum
            block_max = to_float(to_bits(max(block_scores)))
            weights = [math.exp(score - block_max) for score in block_scores]
            block_sum = sum(weights)
            partial = [sum(weight * value[column] for weight, value in zip(weights, block_values))
                       for column in range(128)]
            beats = [[to_bits(partial[8 * beat + element]) for element in range(8)]
                     for beat in range(16)]
            entry = pack_entry(to_bits(block_max), to_bits(block_sum), row,
                               block == 0, block == blocks - 1)
            outputs = model.merge(entry, beats)

        # Compare with the softmax over every score of the row
        top = max(to_float(to_bits(score)) for score in scores)
        weights = [math.exp(score - top) for score in scores]
        total = sum(weights)
        for column in range(128):
            exact = sum(weight * value[column] for weight, value in zip(weights, values)) / total
            got = to_float(outputs[column // 8][column % 8] << 16)
            error = abs(got - exact)
            worst = max(worst, error)
            tally.check("merge", error <= 2.0 ** -8 * abs(exact) + 2.0 ** -16,
                        f"row {row} column {column}: {got} against {exact}")
    print(f"  merge: {rows} rows, worst absolute error {worst:.3g}")


def check_model_cases(tally):
    """Check the fixed cases of the merge rules."""
    one_beats = [[ONE] * 8 for _ in range(16)]

    # Equal maxima give s = 1 and keep the running block as big
    figures = entry_figures(0x4000_0000, ONE, (0x4000_0000, ONE, 1, 0, 0))
    tally.check("equal maxima", figures.swap == 0 and figures.s == ONE
                and figures.sum == 0x4000_0000, str(figures))

    # A larger incoming maximum swaps, exp(0) is exactly 1
    figures = entry_figures(0x3F80_0000, ONE, (0x4000_0000, ONE, 1, 0, 0))
    tally.check("swap", figures.swap == 1 and figures.max == 0x4000_0000, str(figures))
    tally.check("exp zero", fp_exp(0) == ONE and fp_exp(SIGN) == ONE, "exp(+-0)")

    # A fully masked row gives NaN, or +0 in the masked_zero revision
    for masked_zero, expected in ((False, QNAN), (True, 0)):
        figures = entry_figures(0xFF80_0000, 0, (0xFF80_0000, 0, 2, 0, 0), masked_zero)
        tally.check("masked row", figures.s == expected, f"masked_zero={masked_zero} {figures}")

    # The ECO revision merges a masked row with s = +0 end to end
    for revision, expected in (("base", 0x7FC0), ("eco", 0x3F80)):
        model = SmbModel(revision)
        model.merge(pack_entry(0xFF80_0000, ONE, 5, 1, 0), one_beats)
        outputs = model.merge(pack_entry(0xFF80_0000, ONE, 5, 0, 1), one_beats)
        tally.check("masked row merged", outputs[0][0] == expected,
                    f"{revision}: {outputs[0][0]:04x}, expected {expected:04x}")

    # ERROR.NONFINITE sets on an infinite or NaN output and holds until cleared
    model = SmbModel("eco")
    model.merge(pack_entry(0, 0x4000_0000, 9, 1, 1), one_beats)
    tally.check("nonfinite clear", model.nonfinite is False, "set by finite outputs")
    huge_beats = [[0x7F7F_FFFF] * 8 for _ in range(16)]
    model.merge(pack_entry(0, 0x3F00_0000, 9, 1, 1), huge_beats)
    tally.check("nonfinite set", model.nonfinite is True, "not set by an overflow to infinity")
    model.merge(pack_entry(0, 0x4000_0000, 9, 1, 1), one_beats)
    tally.check("nonfinite sticky", model.nonfinite is True, "cleared by a finite row")
    model.clear_nonfinite()
    tally.check("nonfinite cleared", model.nonfinite is False, "still set after the clear")
    tally.check("nonfinite in base", SmbModel().nonfinite is None, "the base revision has the flag")

    # A NaN maximum never swaps and gives s = NaN
    figures = entry_figures(ONE, ONE, (0x7FC0_0001, ONE, 1, 0, 0))
    tally.check("NaN maximum", figures.swap == 0 and figures.s == QNAN
                and figures.max == ONE, str(figures))

    # A subnormal maximum is read as zero
    figures = entry_figures(None, None, (0x8000_0001, ONE, 1, 1, 0))
    tally.check("DAZ maximum", figures.max == SIGN, str(figures))

    # A block that is first and last gives bf16(x / L)
    model = SmbModel()
    outputs = model.merge(pack_entry(0, 0x4000_0000, 7, 1, 1), one_beats)
    tally.check("first and last", outputs[3][5] == 0x3F00, f"{outputs[3][5]:04x}")
    tally.check("figures kept", model.figures.recip == 0x3F00_0000, str(model.figures))

    # A block that is not last returns nothing, an undefined row is refused
    tally.check("not last", model.merge(pack_entry(0, ONE, 7, 0, 0), one_beats) is None,
                "returned outputs")
    try:
        model.merge(pack_entry(0, ONE, 8, 0, 0), one_beats)
        refused = False
    except ValueError:
        refused = True
    tally.check("undefined row", refused, "accepted")

    # The reciprocal of a power of two is exact
    for exponent in range(1, 254):
        got = fp_recip((exponent << 23) | SIGN)
        tally.check("recip power of two", got == SIGN | ((254 - exponent) << 23),
                    f"2**{exponent - 127} gave {got:08x}")

    # The comparison follows IEEE order after DAZ
    tally.check("compare zeros", not fp_greater(0, SIGN) and not fp_greater(SIGN, 0), "+0 vs -0")
    tally.check("compare subnormal", not fp_greater(0x0000_0001, 0), "subnormal vs 0")
    tally.check("compare negative", fp_greater(0xBF80_0000, 0xC000_0000), "-1 vs -2")
    tally.check("compare infinity", fp_greater(0x7F7F_FFFF, 0xFF80_0000), "max vs -inf")


def sweep(tally, name, exponent):
    """Check every significand of one binade of fp_exp or fp_recip."""
    function, reference, bound = {
        "exp": (fp_exp, reference_exp, EXP_BOUND),
        "recip": (fp_recip, reference_recip, RECIP_BOUND),
    }[name]
    print(f"checking fp_{name} over every significand with biased exponent {exponent}")
    operands = [(exponent << 23) | fraction for fraction in range(1 << 23)]
    check_approximation(tally, f"fp_{name}", function, reference, bound, operands)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000, help="random operands per operation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep", metavar="UNIT:EXPONENT",
                        help="check only every input of one binade, for example exp:127 or recip:127")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    tally = Tally()

    if arguments.sweep:
        name, exponent = arguments.sweep.split(":")
        sweep(tally, name, int(exponent))
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1 if tally.failed else 0

    # Check multiply and add exactly
    print("checking fp_mul")
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(arguments.count):
        a = random_operand(generator)
        pairs.append((a, related_operand(generator, a)))
        pairs.append(tie_pair(generator, True))
    check_binary(tally, "fp_mul", fp_mul, reference_mul, pairs)

    print("checking fp_add")
    pairs = [(a, b ^ sign) for a in SPECIALS for b in SPECIALS for sign in (0, SIGN)]
    for _ in range(arguments.count):
        a = random_operand(generator)
        b = related_operand(generator, a)
        pairs.append((a, b))
        pairs.append((a, near_negation(generator, a)))
        pairs.append(tie_pair(generator, False))
    check_binary(tally, "fp_add", fp_add, reference_add, pairs)

    print("checking bf16_round")
    operands = [value ^ sign for value in SPECIALS for sign in (0, SIGN)]
    operands.extend([0x3F80_8000, 0x3F81_8000, 0x3F80_8001, 0x7F7F_8000, 0x7F7F_7FFF, 0xFF7F_FFFF])
    operands.extend(random_operand(generator) for _ in range(arguments.count))
    failed = tally.failed
    for a in operands:
        got = bf16_round(a)
        expected = reference_bf16(a)
        tally.check("bf16_round", got == expected, f"{a:08x} gave {got:04x}, expected {expected:04x}")
    print(f"  bf16_round: {len(operands)} operands, {tally.failed - failed} wrong")

    # Check the approximations within their bounds
    print("checking fp_exp")
    operands = exp_operands(generator, arguments.count)
    check_approximation(tally, "fp_exp", fp_exp, reference_exp, EXP_BOUND, operands)
    check_exp_ranges(tally, operands)

    print("checking fp_recip")
    operands = recip_operands(generator, arguments.count)
    check_approximation(tally, "fp_recip", fp_recip, reference_recip, RECIP_BOUND, operands)
    check_recip_ranges(tally, operands)

    # Check the merge rules and whole rows
    print("checking merge rules")
    check_model_cases(tally)
    print("checking merged rows against float64 softmax")
    check_model_merge(tally, generator, max(4, arguments.count // 2000))

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
