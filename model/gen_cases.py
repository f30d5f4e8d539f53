"""Writes the testbench cases of tests/cases/ from the reference model.

The file format is described in tests/cases/README.rst. Every case is built
from a fixed seed, so the output is the same on every run.
"""

import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fls_model as fls
import fp32
import schedule
from fls_model import f32

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
END = "F" + "0" * 32

TLAST = 1
BARRIER = 2


def bits(value):
    return value if isinstance(value, int) else f32(value)


class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.block = fls.Block(schedule.Timing(lanes=lanes))
        self.inputs = []
        self.outputs = []
        self.barriers = 0
        self.cycles = 0
        self.unfenced = None

    # input lines

    def send(self, beats, barrier=False):
        if barrier:
            self.barriers += 1
            self.unfenced = None
        self.cycles += len(beats) + self._work(beats[0])
        produced = []
        for index, tdata in enumerate(beats):
            tlast = index == len(beats) - 1
            flags = (TLAST if tlast else 0) | (BARRIER if barrier and index == 0 else 0)
            self.inputs.append((flags, tdata))
            produced.extend(self.block.beat(tdata, tlast))
        for output in produced:
            if output.tdata & 0xFF in (fls.INCREMENT, fls.MARGINALIZE_DONE) and output.mask != fls.FULL_MASK:
                self.cycles += output.tdata >> 32 & 0xFFFFFFFF
        self.cycles += len(produced)
        self.outputs.extend(produced)
        return produced

    def malformed(self, beats):
        """A packet that ingress drops at arrival, counted when it arrives.

        A counter read or clear still queued in staging would see the count
        early, so the packet waits behind a barrier until the last one has
        been taken. A clear has no output to wait for, so a read follows it.
        """
        barrier = self.unfenced is not None
        if self.unfenced == "clear":
            self.read(fls.ID)
        before = (self.block.config_drops, self.block.format_drops)
        produced = self.send(beats, barrier=barrier)
        assert not produced and (self.block.config_drops, self.block.format_drops) != before, beats

    def _work(self, header):
        """Cycles of the op stream a taken packet starts (solve and marginalize are added from their result)."""
        block = self.block
        kind = header & 0xFF
        words = 0
        if kind == fls.WINDOW_START:
            words = 924
        if kind in (fls.ROW, fls.GRADIENT_ROW) and block.state == fls.ASSEMBLING:
            positions = [block.slot_map.index(slot) for slot in range(5) if header >> (8 + slot) & 1]
            words = 4 * len(positions)
            if kind == fls.ROW:
                for first in positions:
                    for second in positions:
                        words += 40 if first == second else 32
        return words * schedule.ENTRIES // self.lanes

    # packets

    def window(self, count):
        self.send(fls.command(fls.WINDOW_START, count))

    def solve(self, barrier=False):
        return self.send(fls.command(fls.SOLVE), barrier=barrier)

    def marginalize(self, barrier=False):
        return self.send(fls.command(fls.MARGINALIZE), barrier=barrier)

    def prior_read(self):
        return self.send(fls.command(fls.PRIOR_READ))

    def write(self, address, value, barrier=False):
        self.send(fls.write_packet(address, bits(value)), barrier=barrier)
        if address == fls.CLEAR and value & 2:
            self.unfenced = "clear"

    def read(self, address):
        self.send(fls.read_packet(address))
        if address in (fls.CONFIG_DROPS, fls.FORMAT_DROPS):
            self.unfenced = "read"

    def row(self, blocks, residual, gradient_only=False):
        """blocks maps window positions to their 15 entries."""
        by_slot = {self.block.slot_map[position]: [bits(value) for value in values] + [fls.ZERO] * (16 - len(values))
                   for position, values in blocks.items()}
        self.send(fls.row_packet(sorted(by_slot), by_slot, bits(residual), gradient_only))

    def expect_pivots(self, first=None):
        """Checks the pivot flag and first failing state the case was built for."""
        block = self.block
        assert block.pivot_flag == (first is not None), (self.name, block.pivot_flag, block.first_failing)
        assert first is None or block.first_failing == first, (self.name, block.first_failing)

    def finite(self, values):
        return all(value >> 23 & 0xFF != 0xFF for value in values)

    def expect_finite_increment(self):
        assert self.finite(self.block.increment), self.name

    def epilogue(self):
        for address in (fls.STATUS, fls.CONFIG_DROPS, fls.STATE_DROPS, fls.FORMAT_DROPS, fls.IRQ, fls.SLOT_MAP,
                        fls.SOLVE_CYCLES, fls.MARG_CYCLES):
            self.read(address)

    # row content

    def anchors(self, positions, low=2.0, high=3.0, noise=0.05, skip=()):
        """One row per active state with a dominant entry on that state."""
        for position in positions:
            for local in range(15):
                state = 16 * position + local
                if state in skip:
                    continue
                values = [0.0] * 15
                if noise:
                    for other in self.rng.sample(range(15), 3):
                        if 16 * position + other not in skip:
                            values[other] = self.rng.uniform(-noise, noise)
                values[local] = self.rng.uniform(low, high)
                self.row({position: values}, self.rng.uniform(-1.0, 1.0))

    def clean_anchors(self, positions, magnitude=2.0, skip=()):
        for position in positions:
            for local in range(15):
                state = 16 * position + local
                if state in skip:
                    continue
                values = [0.0] * 15
                values[local] = magnitude
                self.row({position: values}, float(local + 1))

    def links(self, positions, rows, scale=0.5, skip=()):
        """Rows joining several keyframes (preintegration and visual factors)."""
        for _ in range(rows):
            blocks = {position: [0.0 if 16 * position + local in skip else self.rng.uniform(-scale, scale)
                                 for local in range(15)]
                      for position in positions}
            self.row(blocks, self.rng.uniform(-0.5, 0.5))

    def every_mask(self, positions, scale=0.2):
        """A row and a gradient row for every set of keyframes, so that slot masks skip slots."""
        for size in range(1, len(positions) + 1):
            for chosen in itertools.combinations(positions, size):
                self.links(chosen, 1, scale=scale)
                self.row({position: [self.rng.uniform(-scale, scale) for _ in range(15)] for position in chosen},
                         self.rng.uniform(-0.5, 0.5), gradient_only=True)

    def window_rows(self, count):
        self.anchors(range(count))
        for position in range(count - 1):
            self.links((position, position + 1), 4)
        if count >= 3:
            self.links(tuple(range(count)), 3, scale=0.3)
            self.row({position: [self.rng.uniform(-0.2, 0.2) for _ in range(15)] for position in range(count)},
                     1.0, gradient_only=True)

    # files

    def write_files(self, directory):
        def lines(path, rows):
            with open(os.path.join(directory, path), "w") as handle:
                for row in rows + [END]:
                    handle.write(row + "\n")

        lines(self.name + ".in.hex", ["%X%032X" % line for line in self.inputs])
        lines(self.name + ".out.hex", ["%X%032X" % (output.tlast, output.tdata) for output in self.outputs])
        lines(self.name + ".mask.hex", ["%032X" % output.mask for output in self.outputs])

    def summary(self):
        return "%-9s %6d beats in %6d beats out %3d barriers %8d cycles (estimate)" % (
            self.name, len(self.inputs), len(self.outputs), self.barriers, self.cycles)


# cases

def workload(lanes):
    case = Case("workload", 1, lanes)
    case.write(fls.PIVOT_FLOOR, 1.0e-6)

    # first window after reset
    case.window(2)
    case.window_rows(2)
    case.solve()
    case.read(fls.IRQ)
    case.write(fls.IRQ, 0x101)
    case.read(fls.IRQ)

    # full window, then its final iteration and the marginalization
    case.window(5)
    case.window_rows(5)
    case.solve()
    case.window(5)
    case.window_rows(5)
    case.marginalize()

    # next window from the prior
    case.window(case.block.prior_count + 1)
    case.anchors([4])
    case.anchors(range(4), low=0.5, high=1.0)
    case.links((3, 4), 4)
    case.links(tuple(range(5)), 2, scale=0.3)
    case.every_mask(range(5))
    case.solve()
    case.prior_read()
    case.epilogue()
    return case


def staging(lanes):
    case = Case("staging", 2, lanes)

    # rows offered without gaps fill staging ahead of each command
    case.window(5)
    case.window_rows(5)
    case.links((0, 1), 8)
    case.solve()
    case.window(5)
    case.window_rows(5)
    case.links((1, 2), 8)
    case.marginalize()

    # the same commands with staging drained first
    case.window(case.block.prior_count + 1)
    case.anchors([4])
    case.links((3, 4), 4)
    case.read(fls.ID)
    case.solve(barrier=True)
    case.window(5)
    case.anchors([4])
    case.links((3, 4), 4)
    case.read(fls.ID)
    case.marginalize(barrier=True)
    case.epilogue()
    return case


def refused(lanes):
    case = Case("refused", 3, lanes)

    # traffic before the first window start
    case.row({0: [1.0] * 15}, 1.0)
    case.row({1: [1.0] * 15}, 1.0, gradient_only=True)
    case.solve()
    case.marginalize()

    # marginalize after a solve is refused
    case.window(3)
    case.window_rows(3)
    case.solve()
    case.marginalize()
    case.row({0: [1.0] * 15}, 1.0)
    case.read(fls.STATUS)

    # the proper order
    case.window(3)
    case.window_rows(3)
    case.marginalize()
    case.solve()
    case.row({0: [1.0] * 15}, 1.0)
    case.window(case.block.prior_count + 1)
    case.anchors([2])
    case.links((1, 2), 4)
    case.solve()
    case.prior_read()
    case.epilogue()
    return case


def negative_pair(rng):
    """Entries x, y of one row whose second pivot rounds below zero."""
    while True:
        x, y = f32(rng.uniform(1.0, 3.0)), f32(rng.uniform(1.0, 3.0))
        first = fp32.fma(x, x, fls.ZERO)
        cross = fp32.fma(x, y, fls.ZERO)
        second = fp32.fma(y, y, fls.ZERO)
        pivot = fp32.fms(cross, fp32.mul(fp32.recip(first), cross), second)
        if pivot >> 31 and pivot & 0x7FFFFFFF:
            return x, y


def pivots(lanes):
    case = Case("pivots", 4, lanes)

    # one keyframe after reset
    case.window(1)
    case.anchors([0])
    case.solve()
    case.expect_pivots()
    case.read(fls.STATUS)

    # two keyframes, a product and an input that flush to zero
    case.window(2)
    case.anchors(range(2), skip=(20, 21))
    case.row({1: [0.0] * 4 + [2.0 ** -64] + [0.0] * 10}, 1.0)
    case.row({1: [0.0] * 5 + [2.0 ** -130] + [0.0] * 10}, 1.0)
    case.solve()
    case.expect_pivots(20)
    case.expect_finite_increment()
    case.read(fls.STATUS)
    case.write(fls.CLEAR, 1)
    case.read(fls.STATUS)

    # four keyframes, a state without rows and a pivot that rounds negative
    case.window(4)
    case.clean_anchors(range(4), skip=(5, 37, 38))
    x, y = negative_pair(case.rng)
    case.row({2: [0.0] * 5 + [x, y] + [0.0] * 8}, 0.5)
    case.links((0, 1), 2, scale=0.1, skip=(5,))
    case.solve()
    case.expect_pivots(5)
    case.expect_finite_increment()
    assert case.block.increment[37] != fls.ZERO and case.block.increment[38] == fls.ZERO
    case.read(fls.STATUS)
    case.write(fls.CLEAR, 1)

    # NaN entry in a solve and in a marginalization
    nan_row = {0: [fp32.QNAN, 1.0] + [0.0] * 13}
    case.window(2)
    case.anchors(range(2), skip=(0,))
    case.row(nan_row, 1.0)
    case.solve()
    case.expect_pivots(0)
    case.expect_finite_increment()
    case.read(fls.STATUS)
    case.write(fls.CLEAR, 1)
    case.window(2)
    case.anchors(range(2), skip=(0,))
    case.row(nan_row, 1.0)
    case.marginalize()
    case.expect_pivots(0)
    assert all(case.finite(row) for row in case.block.prior) and case.finite(case.block.prior_gradient)
    case.prior_read()
    case.read(fls.STATUS)
    case.write(fls.CLEAR, 1)

    # floor of 100 with pivots above 1,000, then state 40 below it
    case.write(fls.PIVOT_FLOOR, 100.0)
    for degenerate in (False, True):
        case.window(3)
        case.anchors(range(3), low=36.0, high=40.0, noise=1.0, skip=(40,) if degenerate else ())
        if degenerate:
            case.row({2: [0.0] * 8 + [5.0] + [0.0] * 6}, 2.0)
        case.links((1, 2), 3)
        case.solve()
        case.expect_pivots(40 if degenerate else None)
        assert max(fp32.from_bits(value) for value in case.block.reciprocal if value) < 1.0e-3
        case.read(fls.STATUS)
    case.write(fls.CLEAR, 1)
    case.read(fls.STATUS)
    case.epilogue()
    return case


def config(lanes):
    case = Case("config", 5, lanes)

    # register writes and a status read right after a solve, at several gaps
    # made of unknown-type packets, which ingress drops on arrival
    floors = [6.0, 0.0, 6.0, 0.0, 6.0]
    gaps = [0, 1, 40, 3000, None]
    for floor, gap in zip(floors, gaps):
        case.window(1)
        case.anchors([0], low=2.0, high=3.0, noise=0.0)
        case.solve()
        if gap:
            case.malformed([0x07] * gap)
        case.write(fls.PIVOT_FLOOR, floor, barrier=gap is None)
        if floor == 0.0:
            case.write(fls.CLEAR, 1)
        case.read(fls.STATUS)
        case.read(fls.PIVOT_FLOOR)
    case.write(fls.PIVOT_FLOOR, 0.0)
    case.write(fls.CLEAR, 1)
    case.epilogue()

    # malformed packets between rows
    case.window(2)
    case.anchors([0])
    bad = fls.read_packet(fls.STATUS)[0] ^ 1 << 100
    case.malformed([bad])
    case.anchors([1])
    case.malformed(fls.read_packet(fls.ID) + [0x1234])
    case.links((0, 1), 2)
    case.malformed(fls.read_packet(fls.ID) + [case.rng.getrandbits(128) for _ in range(139)])
    case.malformed([0x07])
    case.malformed([0x7F, 0, 0])
    good_row = fls.row_packet([1], {1: [f32(0.25)] * 16}, f32(1.0))
    case.malformed(good_row[:3])
    case.malformed(good_row + [0, 0])
    case.malformed([fls.ROW | f32(1.0) << 32])
    case.malformed([fls.ROW | f32(1.0) << 32, 0, 0, 0, 0])
    case.malformed(fls.command(fls.SOLVE) + [0])
    case.malformed(fls.write_packet(fls.PIVOT_FLOOR, f32(1.0e9)) + [0])
    case.read(fls.FORMAT_DROPS)
    case.read(fls.CONFIG_DROPS)

    # dropped when taken
    case.row({0: [1.0] * 15}, 1.0)
    case.send(fls.row_packet([3], {3: [f32(1.0)] * 16}, f32(1.0)))
    for count in (0, 6, 7):
        case.window(count)
    case.row({1: [0.5] * 15}, 1.0)
    case.solve()

    # registers
    case.write(fls.ID, 0)
    case.write(fls.STATUS, 0xFFFFFFFF)
    case.write(fls.SLOT_MAP, 0)
    case.write(0x0B, 0xFFFFFFFF)
    for address in (fls.ID, fls.SLOT_MAP, fls.CLEAR, 0x0B, 0xFF):
        case.read(address)
    case.epilogue()
    case.write(fls.CLEAR, 2)
    case.epilogue()
    return case


def prior(lanes):
    case = Case("prior", 6, lanes)

    # retained state with H = 4 and b = 4 moved by 1 gives increment 0
    moved = 16
    for command in ("solve", "marginalize"):
        case.window(2)
        case.clean_anchors(range(2), skip=(moved,))
        case.row({1: [2.0] + [0.0] * 14}, 2.0)
        getattr(case, command)()
        assert command == "marginalize" or case.block.increment[moved] == fls.ONE
    assert case.block.prior[0][0] == f32(4.0) and case.block.prior_gradient[0] == f32(4.0)
    case.prior_read()
    case.window(case.block.prior_count + 1)
    case.row({0: [-4.0] + [0.0] * 14}, 1.0, gradient_only=True)
    case.clean_anchors([1])
    case.solve()
    assert case.block.increment[0] == fls.ZERO

    # empty positions at a marginalization leave zeros in the prior
    case.window(2)
    case.anchors(range(2))
    case.links((0, 1), 3)
    case.marginalize()
    assert all(value == fls.ZERO for row in case.block.prior[16:] for value in row)
    assert all(value == fls.ZERO for value in case.block.prior_gradient[16:])
    case.prior_read()
    case.window(3)
    case.clean_anchors([1], skip=(16,))
    case.row({1: [1.0] + [0.0] * 14}, 1.0)
    case.anchors([2])
    case.solve()
    assert case.block.increment[16] == fls.ONE
    case.window(3)
    case.anchors(range(1, 3))
    case.links((1, 2), 3)
    case.marginalize()
    case.prior_read()
    case.epilogue()
    return case


def short(lanes):
    case = Case("short", 7, lanes)
    case.window(1)
    case.anchors([0])
    case.solve()
    case.epilogue()
    return case


CASES = [workload, staging, refused, pivots, config, prior, short]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", action="append")
    args = parser.parse_args(argv)

    # a four-lane build expects its own counts, in a folder of their own
    sets = [(schedule.LANES, args.out), (4, os.path.join(args.out, "lanes4"))]
    for lanes, folder in sets:
        os.makedirs(folder, exist_ok=True)
        for build in CASES:
            if args.only and build.__name__ not in args.only:
                continue
            case = build(lanes)
            case.write_files(folder)
            print("lanes %d  %s" % (lanes, case.summary()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
