#!/usr/bin/env python3
"""Check model/fp32.py against two independent references.

The first reference decodes operands through the host's float conversion, forms
the exact value with fractions.Fraction and rounds it with Python's own
round-half-even. The second is the C library's fmaf and a double division,
compared only where operands and results are normal or infinite, so that the
flush rule plays no part.
"""

import argparse
import ctypes
import ctypes.util
import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fp32  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from operands import OperandSource  # noqa: E402

QNAN = 0x7FC00000
MIN_NORMAL = Fraction(1, 2**126)


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_pattern(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def flushed(bits):
    value = to_float(bits)
    if value != 0 and math.isfinite(value) and abs(value) < 2.0**-126:
        return math.copysign(0.0, value)
    return value


def round_fraction(value):
    """binary32 pattern of a nonzero exact value under the project's rules."""
    sign = value < 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    assert Fraction(2) ** exponent <= magnitude < Fraction(2) ** (exponent + 1)
    steps = round(magnitude / Fraction(2) ** (exponent - 23))
    if steps == 2**24:
        steps //= 2
        exponent += 1
    if exponent > 127:
        return 0xFF800000 if sign else 0x7F800000
    if exponent < -126:
        return 0x80000000 if sign else 0
    result = float(steps) * 2.0 ** (exponent - 23)
    return to_pattern(-result if sign else result)


def reference_fma(a, b, c):
    fa, fb, fc = flushed(a), flushed(b), flushed(c)
    if any(math.isnan(x) for x in (fa, fb, fc)):
        return QNAN
    if any(math.isinf(x) for x in (fa, fb, fc)) or fa == 0 or fb == 0:
        # doubles are exact here: a zero or infinite product, or an infinite addend
        value = fa * fb + fc
        return QNAN if math.isnan(value) else to_pattern(value)
    exact = Fraction(fa) * Fraction(fb) + Fraction(fc)
    if exact == 0:
        return 0
    return round_fraction(exact)


def reference_recip(d):
    fd = flushed(d)
    if math.isnan(fd):
        return QNAN
    if fd == 0:
        return to_pattern(math.copysign(math.inf, fd))
    if math.isinf(fd):
        return to_pattern(math.copysign(0.0, fd))
    return round_fraction(1 / Fraction(fd))


def is_normal(bits):
    exponent = (bits >> 23) & 0xFF
    return 0 < exponent < 0xFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    libm = ctypes.CDLL(ctypes.util.find_library("m"))
    libm.fmaf.restype = ctypes.c_float
    libm.fmaf.argtypes = [ctypes.c_float] * 3

    source = OperandSource(random.Random(args.seed))
    failures = 0
    checks = {"fraction fma": 0, "fraction recip": 0, "libm fmaf": 0, "double division": 0}

    def report(kind, operands, model, reference):
        nonlocal failures
        failures += 1
        if failures <= 20:
            text = " ".join(f"{x:08x}" for x in operands)
            print(f"MISMATCH {kind}: {text} model {model:08x} reference {reference:08x}")

    for _ in range(args.count):
        a, b, c = source.fma_operands()
        model = fp32.fma(a, b, c)
        reference = reference_fma(a, b, c)
        checks["fraction fma"] += 1
        if model != reference:
            report("fraction fma", (a, b, c), model, reference)

        if is_normal(a) and is_normal(b) and is_normal(c):
            value = libm.fmaf(to_float(a), to_float(b), to_float(c))
            if math.isnan(value) or math.isinf(value) or abs(value) > 2.0**-126:
                reference = QNAN if math.isnan(value) else to_pattern(value)
                checks["libm fmaf"] += 1
                if model != reference:
                    report("libm fmaf", (a, b, c), model, reference)

        d = source.recip_operand()
        model = fp32.recip(d)
        reference = reference_recip(d)
        checks["fraction recip"] += 1
        if model != reference:
            report("fraction recip", (d,), model, reference)
        if is_normal(d):
            # 53 >= 2*24 + 2, so rounding the double quotient again is exact
            value = 1.0 / to_float(d)
            if abs(value) > 2.0**-126:
                checks["double division"] += 1
                reference = to_pattern(value)
                if model != reference:
                    report("double division", (d,), model, reference)

    for kind, count in checks.items():
        print(f"{kind:16s} {count:8d} cases")
    passed = sum(checks.values()) - failures
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
