"""Bit-exact binary32 arithmetic of the Annaba-FLS lanes and reciprocal unit.

Every function takes and returns 32-bit patterns as Python integers. Values are
computed exactly with integers and rounded once, to nearest with ties to even.
Subnormal inputs are read as zeros of the same sign. A result whose magnitude,
after rounding to 24 bits with an unbounded exponent, is below 2^-126 becomes a
zero with the sign of the exact result. Every NaN result is QNAN.
"""

import struct

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
ONE = 0x3F800000

MODE_FMA = 0
MODE_PASS = 1
MODE_ZERO = 2
MODE_RESERVED = 3


def to_bits(value):
    """Nearest binary32 pattern of a Python float (the host's own rounding)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    """Python float holding the binary32 pattern exactly."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def _fields(bits):
    bits &= 0xFFFFFFFF
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def _is_nan(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction != 0


def _is_inf(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction == 0


def _is_zero(bits):
    # subnormals flush to zero
    _, exponent, _ = _fields(bits)
    return exponent == 0


def _significand(bits):
    # finite nonzero normal: value = significand * 2^scale
    _, exponent, fraction = _fields(bits)
    return (1 << 23) | fraction, exponent - 150


def _signed_zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def _signed_inf(sign):
    return POS_INF | (sign << 31)


def _round_pack(sign, magnitude, scale, inexact=False):
    """Round (magnitude + f) * 2^scale to binary32, 0 <= f < 1, f > 0 iff inexact.

    magnitude must be nonzero, and must have at least 26 bits when inexact is set.
    """
    width = magnitude.bit_length()
    if width > 24:
        drop = width - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (inexact or kept & 1)):
            kept += 1
        scale += drop
        if kept == 1 << 24:
            kept >>= 1
            scale += 1
    else:
        if inexact:
            raise ValueError("inexact value with too few bits")
        kept = magnitude << (24 - width)
        scale -= 24 - width

    # kept is in [2^23, 2^24), value = kept * 2^scale
    biased = scale + 23 + 127
    if biased >= 0xFF:
        return _signed_inf(sign)
    if biased <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    """c + a*b with one rounding."""
    sign_a, _, _ = _fields(a)
    sign_b, _, _ = _fields(b)
    sign_c, _, _ = _fields(c)
    sign_p = sign_a ^ sign_b

    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QNAN

    # infinities
    product_inf = _is_inf(a) or _is_inf(b)
    if product_inf and (_is_zero(a) or _is_zero(b)):
        return QNAN
    if product_inf:
        if _is_inf(c) and sign_c != sign_p:
            return QNAN
        return _signed_inf(sign_p)
    if _is_inf(c):
        return _signed_inf(sign_c)

    # zero product or zero addend
    product_zero = _is_zero(a) or _is_zero(b)
    if product_zero and _is_zero(c):
        return _signed_zero(sign_p & sign_c)
    if product_zero:
        return c & 0xFFFFFFFF
    if _is_zero(c):
        significand_a, scale_a = _significand(a)
        significand_b, scale_b = _significand(b)
        return _round_pack(sign_p, significand_a * significand_b, scale_a + scale_b)

    # exact sum of two nonzero terms
    significand_a, scale_a = _significand(a)
    significand_b, scale_b = _significand(b)
    significand_c, scale_c = _significand(c)
    product = significand_a * significand_b
    scale_p = scale_a + scale_b
    scale = min(scale_p, scale_c)
    term_p = product << (scale_p - scale)
    term_c = significand_c << (scale_c - scale)
    total = (-term_p if sign_p else term_p) + (-term_c if sign_c else term_c)
    if total == 0:
        return POS_ZERO
    sign = 1 if total < 0 else 0
    return _round_pack(sign, abs(total), scale)


def fms(a, b, c):
    """c - a*b with one rounding, the lane's negate option."""
    return fma(a ^ 0x80000000, b, c)


def mul(a, b):
    """a*b rounded once, with the IEEE sign also for an exact zero product."""
    return fma(a, b, NEG_ZERO)


def add(a, b):
    """a + b rounded once."""
    return fma(ONE, a, b)


def recip(d):
    """1/d rounded once."""
    sign, _, _ = _fields(d)
    if _is_nan(d):
        return QNAN
    if _is_inf(d):
        return _signed_zero(sign)
    if _is_zero(d):
        return _signed_inf(sign)
    significand, scale = _significand(d)
    # 1/d = 2^(58 - scale) / significand * 2^-58 with 35 or more quotient bits
    quotient, remainder = divmod(1 << 58, significand)
    return _round_pack(sign, quotient, -58 - scale, remainder != 0)


def lane(mode, negate, a, b, c):
    """One lane operation as the RTL performs it."""
    mode &= 3
    if mode == MODE_FMA:
        return fms(a, b, c) if negate else fma(a, b, c)
    if mode == MODE_PASS:
        return c & 0xFFFFFFFF
    return POS_ZERO
