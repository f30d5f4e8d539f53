#!/usr/bin/env python3
"""Write lane and reciprocal test vectors with expected results from model/fp32.py.

lane.vec holds one operation a line: mode negate a b c expected (hex).
recip.vec holds one operation a line: d expected (hex).
"""

import argparse
import importlib.util
import itertools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)


def load_model(directory):
    spec = importlib.util.spec_from_file_location("fp32", os.path.join(directory, "fp32.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    sys.modules["fp32"] = module
    return module


def directed_lane(source, rng):
    from operands import SPECIALS

    # every triple of special operands, both signs of the product
    for a, b, c in itertools.product(SPECIALS, repeat=3):
        yield 0, rng.getrandbits(1), a, b, c
    for negate, a in itertools.product((0, 1), SPECIALS):
        yield 0, negate, a, 0x80000000, 0x80000000
        yield 0, negate, a, 0x80000000, 0x00000000
        yield 0, negate, a, 0x3F800000, a ^ 0x80000000
    # pass, zero and reserved modes with every kind of addend
    for mode in (1, 2, 3):
        for c in SPECIALS:
            yield mode, rng.getrandbits(1), source.any_value(), source.any_value(), c
        for _ in range(500):
            yield mode, rng.getrandbits(1), source.any_value(), source.any_value(), source.any_value()
    # alignment shift boundaries
    for delta in range(-100, 130):
        for _ in range(40):
            a, b, c = source.aligned(delta)
            yield 0, rng.getrandbits(1), a, b, c
    for generator in (source.cancelling, source.tie, source.near_min_normal, source.near_overflow, source.exponent_extremes):
        for _ in range(4000):
            a, b, c = generator()
            yield 0, rng.getrandbits(1), a, b, c


def random_lane(source, rng, count):
    for _ in range(count):
        mode = 0 if rng.random() < 0.97 else rng.randrange(4)
        a, b, c = source.fma_operands()
        yield mode, rng.getrandbits(1), a, b, c


def directed_recip(source):
    from operands import SPECIALS, pack

    for d in SPECIALS:
        yield d
        yield d ^ 0x80000000
    fractions = [0, 1, 2, 3, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF, 0x555555, 0x2AAAAA, 0x100000]
    for sign in (0, 1):
        for exponent in range(256):
            for fraction in fractions:
                yield pack(sign, exponent, fraction)
    # quotients whose dropped bits sit closest to half an ulp
    scored = []
    for fraction in range(0, 1 << 23, 97):
        significand = (1 << 23) | fraction
        dropped = ((1 << 73) // significand) & ((1 << 26) - 1)
        scored.append((abs(dropped - (1 << 25)), fraction))
    scored.sort()
    for _, fraction in scored[:3000]:
        yield pack(0, 127, fraction)
        yield pack(1, 253, fraction)
        yield pack(0, 252, fraction)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--model", default=os.path.join(HERE, "..", "..", "..", "model"))
    parser.add_argument("--lane-count", type=int, default=250000)
    parser.add_argument("--recip-count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--recip-every-fraction", action="store_true",
                        help="write only recip_all.vec, every fraction at exponents 127 and 252")
    args = parser.parse_args()

    fp32 = load_model(args.model)
    from operands import OperandSource

    rng = random.Random(args.seed)
    source = OperandSource(rng)
    os.makedirs(args.out_dir, exist_ok=True)

    if args.recip_every_fraction:
        path = os.path.join(args.out_dir, "recip_all.vec")
        with open(path, "w") as out:
            for fraction in range(1 << 23):
                d = (fraction & 1) << 31 | (127 if fraction & 2 else 252) << 23 | fraction
                out.write(f"{d:08x} {fp32.recip(d):08x}\n")
        print(f"{path}: {1 << 23} operations")
        return

    lane_path = os.path.join(args.out_dir, "lane.vec")
    directed = 0
    with open(lane_path, "w") as out:
        for mode, negate, a, b, c in directed_lane(source, rng):
            out.write(f"{mode:x} {negate:x} {a:08x} {b:08x} {c:08x} {fp32.lane(mode, negate, a, b, c):08x}\n")
            directed += 1
        for mode, negate, a, b, c in random_lane(source, rng, args.lane_count):
            out.write(f"{mode:x} {negate:x} {a:08x} {b:08x} {c:08x} {fp32.lane(mode, negate, a, b, c):08x}\n")
    print(f"{lane_path}: {directed} directed and {args.lane_count} random operations")

    recip_path = os.path.join(args.out_dir, "recip.vec")
    directed = 0
    with open(recip_path, "w") as out:
        for d in directed_recip(source):
            out.write(f"{d:08x} {fp32.recip(d):08x}\n")
            directed += 1
        for _ in range(args.recip_count):
            d = source.recip_operand()
            out.write(f"{d:08x} {fp32.recip(d):08x}\n")
    print(f"{recip_path}: {directed} directed and {args.recip_count} random operations")


if __name__ == "__main__":
    main()
