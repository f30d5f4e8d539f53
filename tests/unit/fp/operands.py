"""Operand generators for the lane and reciprocal tests.

Each draw picks one class of operands at random. The classes aim at the
datapath's boundaries: alignment shift limits, massive cancellation, ties,
overflow and the 2^-126 flush threshold.
"""

import sys
import os

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fp32  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000,  # zeros
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000, 0x80012345,  # subnormals
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF,  # largest normals
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF, 0x7FA00000,  # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0x3F000000,
    0x1F800000, 0x5F800000, 0x20000000, 0x5F000000,
]


def pack(sign, biased, fraction):
    return (sign << 31) | ((biased & 0xFF) << 23) | (fraction & 0x7FFFFF)


class OperandSource:
    def __init__(self, rng):
        self.rng = rng

    # single values

    def fraction(self):
        rng = self.rng
        kind = rng.randrange(8)
        if kind == 0:
            return 0
        if kind == 1:
            return 0x7FFFFF
        if kind == 2:
            return rng.getrandbits(4) << 19
        if kind == 3:
            return rng.getrandbits(23) | 0x7FFF00 if rng.random() < 0.5 else rng.getrandbits(8)
        return rng.getrandbits(23)

    def normal(self, low=1, high=254):
        rng = self.rng
        return pack(rng.getrandbits(1), rng.randint(low, high), self.fraction())

    def any_value(self):
        rng = self.rng
        kind = rng.randrange(16)
        if kind == 0:
            return rng.choice(SPECIALS) ^ (rng.getrandbits(1) << 31)
        if kind == 1:
            return rng.getrandbits(32)
        if kind == 2:
            return pack(rng.getrandbits(1), 0, rng.getrandbits(23))
        return self.normal()

    # lane operands

    def fma_operands(self):
        rng = self.rng
        kind = rng.randrange(12)
        if kind == 0:
            return self.any_value(), self.any_value(), self.any_value()
        if kind == 1:
            return self.aligned(rng.randint(-80, 110))
        if kind == 2:
            return self.aligned(rng.choice([-29, -28, -27, -26, -25, -1, 0, 1, 2, 24, 25, 26, 47, 48, 49, 50, 51, 52, 73, 74, 75, 76, 77]))
        if kind == 3:
            return self.cancelling()
        if kind == 4:
            return self.tie()
        if kind == 5:
            return self.near_min_normal()
        if kind == 6:
            return self.near_overflow()
        if kind == 7:
            return self.exponent_extremes()
        if kind == 8:
            return self.normal(), self.normal(), rng.choice([0, 0x80000000, rng.getrandbits(23), 0x80000000 | rng.getrandbits(23)])
        if kind == 9:
            return self.normal(100, 154), self.normal(100, 154), self.normal(80, 174)
        return self.normal(), self.normal(), self.normal()

    def aligned(self, delta):
        """c placed delta binades below the product's leading position."""
        rng = self.rng
        for _ in range(100):
            ea = rng.randint(1, 254)
            eb = rng.randint(1, 254)
            ec = ea + eb - 127 - delta
            if 1 <= ec <= 254:
                break
        else:
            ea, eb, ec = 127, 127, max(1, min(254, 127 - delta))
        a = pack(rng.getrandbits(1), ea, self.fraction())
        b = pack(rng.getrandbits(1), eb, self.fraction())
        c = pack(rng.getrandbits(1), ec, self.fraction())
        return a, b, c

    def cancelling(self):
        """c within a few units of -a*b, so the sum loses most of its bits."""
        rng = self.rng
        a = self.normal(64, 190)
        b = self.normal(64, 190)
        product = fp32.mul(a, b)
        c = product ^ 0x80000000
        if (c >> 23) & 0xFF not in (0, 0xFF):
            c = (c & 0x80000000) | ((c & 0x7FFFFFFF) + rng.randint(-3, 3))
        if rng.random() < 0.5:
            a ^= 0x80000000
            c ^= 0x80000000
            return a, b, c ^ 0x80000000 if rng.random() < 0.1 else c
        return a, b, c

    def tie(self):
        """results that fall exactly or almost exactly halfway between two values"""
        rng = self.rng
        if rng.random() < 0.5:
            # two short odd significands whose product has exactly 25 bits
            while True:
                x = rng.randrange(1 << 11, 1 << 13) | 1
                y = rng.randrange(1 << 11, 1 << 14) | 1
                if (x * y).bit_length() in (25, 26):
                    break
            a = pack(rng.getrandbits(1), rng.randint(100, 154), (x << (24 - x.bit_length())) & 0x7FFFFF)
            b = pack(rng.getrandbits(1), rng.randint(100, 154), (y << (24 - y.bit_length())) & 0x7FFFFF)
            c = rng.choice([0x80000000, 0, self.normal(1, 60)])
            return a, b, c
        # c plus an odd multiple of its own half unit, give or take a binade
        for _ in range(100):
            c = self.normal(20, 240)
            ec = (c >> 23) & 0xFF
            k = rng.choice([1, 3, 5, 7, 0x7FFFFF, 0x800001, rng.getrandbits(24) | 1])
            length = k.bit_length()
            ea = rng.randint(100, 154)
            scale_a = ea - 126 - length
            eb = ec - 151 + rng.choice([0, 0, 0, -1, 1, -2]) - scale_a + 127
            if 0 < eb < 255:
                break
        a = pack(rng.getrandbits(1), ea, (k << (24 - length)) & 0x7FFFFF)
        b = pack(rng.getrandbits(1), eb, 0)
        return a, b, c

    def near_min_normal(self):
        """products and sums close to 2^-126 from either side"""
        rng = self.rng
        ea = rng.randint(1, 126)
        eb = 253 - ea + rng.randint(-2, 1) - 127 + 1
        eb = max(1, min(254, eb))
        a = pack(rng.getrandbits(1), ea, self.fraction())
        b = pack(rng.getrandbits(1), eb, rng.choice([0x7FFFFF, 0x7FFFFE, 0, 1, self.fraction()]))
        kind = rng.randrange(4)
        if kind == 0:
            c = rng.choice([0, 0x80000000])
        elif kind == 1:
            c = pack(rng.getrandbits(1), rng.randint(1, 3), self.fraction())
        elif kind == 2:
            c = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
        else:
            c = fp32.mul(a, b) ^ 0x80000000
            c = (c & 0x80000000) | pack(0, rng.randint(1, 2), rng.getrandbits(23))
        return a, b, c

    def near_overflow(self):
        rng = self.rng
        ea = rng.randint(127, 254)
        eb = max(1, min(254, 254 - ea + 127 + rng.randint(-1, 1)))
        a = pack(rng.getrandbits(1), ea, rng.choice([0x7FFFFF, self.fraction()]))
        b = pack(rng.getrandbits(1), eb, rng.choice([0x7FFFFF, 0, self.fraction()]))
        c = rng.choice([0, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, self.normal(250, 254), self.normal()])
        return a, b, c

    def exponent_extremes(self):
        rng = self.rng
        ea = rng.choice([1, 2, 253, 254])
        eb = rng.choice([1, 2, 127, 253, 254])
        a = pack(rng.getrandbits(1), ea, self.fraction())
        b = pack(rng.getrandbits(1), eb, self.fraction())
        c = rng.choice([self.any_value(), self.normal(1, 3), self.normal(252, 254), rng.choice(SPECIALS)])
        return a, b, c

    # reciprocal operands

    def recip_operand(self):
        rng = self.rng
        kind = rng.randrange(10)
        sign = rng.getrandbits(1) << 31
        if kind == 0:
            return rng.choice(SPECIALS) ^ sign
        if kind == 1:
            return rng.getrandbits(32)
        if kind == 2:
            return pack(0, rng.choice([1, 2, 3, 125, 126, 127, 128, 251, 252, 253, 254]), self.fraction()) | sign
        if kind == 3:
            return pack(0, rng.randint(1, 254), rng.choice([0, 1, 2, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF])) | sign
        return self.normal()
