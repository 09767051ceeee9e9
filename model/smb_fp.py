"""FP32 arithmetic of the merge buffer."""

from decimal import Decimal, ROUND_HALF_EVEN, localcontext

SIGN = 0x8000_0000
INFINITY = 0x7F80_0000
QNAN = 0x7FC0_0000
ONE = 0x3F80_0000
BF16_QNAN = 0x7FC0

# Exp constants: log2(e) in 1.36 fixed point, fraction bits of t, product bits cut
EXP_LOG2E_BITS = 36
EXP_T_FRACTION = 30
EXP_SCALE_CUT = 20

# Half an ulp plus a bias that centres the error of the dropped terms and cut bits
EXP_HALF = (1 << 11) + 64
RECIP_HALF = (1 << 10) + 8

# Recip seed index width
RECIP_SEED_BITS = 8


def _decimal_to_int(value, rounding):
    return int(value.to_integral_value(rounding=rounding))


def _build_tables():
    with localcontext() as context:
        context.prec = 80
        ln2 = Decimal(2).ln()
        log2e = _decimal_to_int((1 / ln2) * (1 << EXP_LOG2E_BITS), ROUND_HALF_EVEN)

        # Build 2**((255 - i) / 256) and its first two Taylor coefficients
        base = []
        first = []
        second = []
        for index in range(256):
            power = ((255 - index) * ln2 / 256).exp()
            base.append(_decimal_to_int(power * (1 << 33), ROUND_HALF_EVEN))
            first.append(_decimal_to_int(power * ln2 * (1 << 25), ROUND_HALF_EVEN))
            second.append(_decimal_to_int(power * ln2 * ln2 / 2 * (1 << 16), ROUND_HALF_EVEN))

        # Round each seed down so that 1 - m * y0 stays positive
        seed = []
        for index in range(1 << RECIP_SEED_BITS):
            seed.append((1 << 20) // (257 + index))
    return log2e, base, first, second, seed


EXP_LOG2E, EXP_BASE, EXP_FIRST, EXP_SECOND, RECIP_SEED = _build_tables()


def fields(x):
    """Return (sign, biased exponent, fraction) of an FP32 bit pattern."""
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7F_FFFF


def is_nan(x):
    return (x & 0x7F80_0000) == INFINITY and (x & 0x7F_FFFF) != 0


def daz(x):
    """Read a subnormal as zero of the same sign."""
    if (x >> 23) & 0xFF == 0:
        return x & SIGN
    return x & 0xFFFF_FFFF


def fp_greater(a, b):
    """IEEE a > b after DAZ: false if either is NaN, +0 equals -0."""
    a = daz(a)
    b = daz(b)
    if is_nan(a) or is_nan(b):
        return False
    a_key = -(a & 0x7FFF_FFFF) if a & SIGN else a & 0x7FFF_FFFF
    b_key = -(b & 0x7FFF_FFFF) if b & SIGN else b & 0x7FFF_FFFF
    return a_key > b_key


def round_significand(value, drop):
    """Drop the low `drop` bits of a non-negative integer, round to nearest even."""
    if drop <= 0:
        return value << -drop
    kept = value >> drop
    rest = value & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def pack(sign, significand, exponent):
    """Round sign * significand * 2**exponent to FP32 (RNE, FTZ, overflow to inf).

    The significand is rounded to 24 bits with an unbounded exponent first, and a
    result below 2**-126 after that rounding is flushed to zero.
    """
    if significand == 0:
        return sign << 31
    drop = significand.bit_length() - 24
    rounded = round_significand(significand, drop)
    if rounded >> 24:
        rounded >>= 1
        drop += 1
    biased = exponent + drop + 23 + 127
    if biased >= 0xFF:
        return (sign << 31) | INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (rounded & 0x7F_FFFF)


def fp_mul(a, b):
    """FP32 product a x b."""
    a_sign, a_exponent, a_fraction = fields(daz(a))
    b_sign, b_exponent, b_fraction = fields(daz(b))
    sign = a_sign ^ b_sign
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    a_inf = a_exponent == 0xFF and a_fraction == 0
    b_inf = b_exponent == 0xFF and b_fraction == 0

    # Resolve NaN, infinity and zero operands
    if is_nan(a) or is_nan(b):
        return QNAN
    if (a_inf and b_zero) or (b_inf and a_zero):
        return QNAN
    if a_inf or b_inf:
        return (sign << 31) | INFINITY
    if a_zero or b_zero:
        return sign << 31

    # Round the exact product
    a_significand = (1 << 23) | a_fraction
    b_significand = (1 << 23) | b_fraction
    return pack(sign, a_significand * b_significand, a_exponent + b_exponent - 300)


def fp_add(a, b):
    """FP32 sum a + b."""
    a = daz(a)
    b = daz(b)
    a_sign, a_exponent, a_fraction = fields(a)
    b_sign, b_exponent, b_fraction = fields(b)
    a_inf = a_exponent == 0xFF and a_fraction == 0
    b_inf = b_exponent == 0xFF and b_fraction == 0

    # Resolve NaN, infinity and zero operands
    if is_nan(a) or is_nan(b):
        return QNAN
    if a_inf and b_inf:
        return a if a_sign == b_sign else QNAN
    if a_inf:
        return a
    if b_inf:
        return b
    if a_exponent == 0 and b_exponent == 0:
        return (a_sign & b_sign) << 31
    if a_exponent == 0:
        return b
    if b_exponent == 0:
        return a

    # Add exactly on the smaller exponent, then round
    low = min(a_exponent, b_exponent)
    a_value = ((1 << 23) | a_fraction) << (a_exponent - low)
    b_value = ((1 << 23) | b_fraction) << (b_exponent - low)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), low - 150)


def exp_detail(x):
    """Intermediate values of fp_exp for a finite, normal x with |x| < 128."""
    exponent = (x >> 23) & 0xFF
    significand = (1 << 23) | (x & 0x7F_FFFF)

    # Scale by log2(e), one truncated row for each set bit of the constant
    scaled = 0
    for position in range(EXP_LOG2E.bit_length()):
        if EXP_LOG2E >> position & 1:
            scaled += (significand << position) >> EXP_SCALE_CUT
    t = scaled >> (156 - EXP_SCALE_CUT - exponent)
    whole = t >> EXP_T_FRACTION
    index = (t >> 22) & 0xFF
    remainder = ~t & 0x3F_FFFF

    # Square the high part of the remainder, one folded row per bit, rows cut below 2**12
    remainder_high = remainder >> 8
    square = 0
    for bit in range(14):
        if remainder_high >> bit & 1:
            square += ((((remainder_high >> (bit + 1)) << 2) | 1) << (2 * bit)) >> 12

    # Sum base, first and second order terms and half an ulp, in units of 2**-35
    mantissa = (EXP_BASE[index] << 2) + EXP_HALF
    for bit in range(22):
        if remainder >> bit & 1:
            mantissa += (EXP_FIRST[index] << bit) >> 20
    for bit in range(15):
        if EXP_SECOND[index] >> bit & 1:
            mantissa += (square << (7 + bit)) >> 20
    rounded = mantissa >> 12
    return {"t": t, "whole": whole, "index": index, "remainder": remainder,
            "square": square, "mantissa": mantissa, "rounded": rounded}


def fp_exp(x):
    """exp(-|x|) in FP32. The sign of x is ignored."""
    _, exponent, fraction = fields(x)
    if exponent == 0xFF:
        return QNAN if fraction else 0
    if exponent == 0:
        return ONE
    if exponent >= 134:
        return 0
    detail = exp_detail(x)
    rounded = detail["rounded"]
    biased = 126 - detail["whole"] + (rounded >> 24)
    if biased <= 0:
        return 0
    return (biased << 23) | (rounded & 0x7F_FFFF)


def recip_detail(x):
    """Intermediate values of fp_recip for a finite, normal x."""
    fraction = x & 0x7F_FFFF
    significand = (1 << 23) | fraction

    # Take the seed and its error e = 1 - m * y0, which is positive
    seed = RECIP_SEED[fraction >> (23 - RECIP_SEED_BITS)]
    error = (1 << 35) - significand * seed

    # Form y0 * (1 + e) in units of 2**-37 and e * e in units of 2**-35
    first = seed << 25
    for bit in range(12):
        if seed >> bit & 1:
            first += (error << bit) >> 10
    error_high = error >> 10
    square = 0
    for bit in range(18):
        if error_high >> bit & 1:
            square += (error_high << bit) >> 15

    # Form y0 * (1 + e) * (1 + e * e) and half an ulp in units of 2**-35
    first_high = first >> 19
    estimate = (first >> 2) + RECIP_HALF
    for bit in range(18):
        if first_high >> bit & 1:
            estimate += (square << bit) >> 18
    rounded = estimate >> 11
    return {"seed": seed, "error": error, "first": first, "square": square,
            "estimate": estimate, "rounded": rounded}


def fp_recip(x):
    """1 / x in FP32."""
    sign, exponent, fraction = fields(x)
    if exponent == 0xFF:
        return QNAN if fraction else sign << 31
    if exponent == 0:
        return (sign << 31) | INFINITY
    rounded = recip_detail(x)["rounded"]
    biased = 253 - exponent + (rounded >> 24)
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (rounded & 0x7F_FFFF)


def bf16_round(x):
    """FP32 to BF16, round to nearest even. DAZ, and every NaN gives 0x7FC0."""
    _, exponent, fraction = fields(x)
    if exponent == 0:
        return (x >> 16) & 0x8000
    if exponent == 0xFF and fraction:
        return BF16_QNAN
    upper = (x >> 16) & 0xFFFF
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper
