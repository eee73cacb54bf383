import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import idft  # noqa: E402
import numpy  # noqa: E402

OP_END = 0
OP_POINT = 1
OP_EXPECT = 2
OP_RESET = 3

# The model is held to the exact transform, saturated to 16 bits: every part
# of every output within 2 LSB plus 1/4,096 of the symbol's largest exact
# part, and the rms error within 0.5 LSB plus 1/8,192 of the exact parts'
# rms. Coefficient rounding makes the error grow with the amplitude.

QPSK = [-2896, 2896]
QAM16 = [-3886, -1295, 1295, 3886]


def word(op, gap=0, mode=0, sym=0, alloc=0, bank=0, last=0, timed=0, index=0, point=(0, 0)):
    i, q = point
    value = op << 76
    value |= gap << 60
    value |= mode << 56
    value |= sym << 52
    value |= alloc << 48
    value |= bank << 44
    value |= (last | (timed << 1)) << 40
    value |= index << 32
    value |= (q & 0xFFFF) << 16
    value |= i & 0xFFFF
    return value


def clip(x):
    return max(-32768, min(32767, int(round(x))))


def tone(m, k, amplitude, phase=0.0):
    return [(clip(amplitude * math.cos(2 * math.pi * (k * n / m) + phase)),
             clip(amplitude * math.sin(2 * math.pi * (k * n / m) + phase))) for n in range(m)]


def constellation(rng, m, levels, sigma=0.0):
    return [(clip(rng.choice(levels) + rng.gauss(0, sigma)), clip(rng.choice(levels) + rng.gauss(0, sigma)))
            for _ in range(m)]


def corners(rng, m, kind):
    if kind == "max":
        return [(32767, 32767)] * m
    if kind == "min":
        return [(-32768, -32768)] * m
    if kind == "alternate":
        return [(32767, -32768) if n % 2 else (-32768, 32767) for n in range(m)]
    if kind == "matched":
        # Every input aligned with one output's kernel, so that output saturates hardest
        k = rng.randrange(m)
        return [(32767 if math.cos(-2 * math.pi * n * k / m) >= 0 else -32768,
                 32767 if math.sin(-2 * math.pi * n * k / m) >= 0 else -32768) for n in range(m)]
    if kind == "extreme":
        return [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(m)]
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(m)]


def symbol_points(rng, m, kind):
    if kind == "tone":
        return tone(m, rng.randrange(m), 4096, rng.uniform(0, 2 * math.pi))
    if kind == "qpsk":
        return constellation(rng, m, QPSK, 400)
    if kind == "qam16":
        return constellation(rng, m, QAM16, 200)
    if kind == "noise":
        return [(clip(rng.gauss(0, 2896)), clip(rng.gauss(0, 2896))) for _ in range(m)]
    return corners(rng, m, kind)


def check_model(points, outputs):
    m = len(points)
    exact = numpy.fft.ifft(numpy.array([complex(i, q) for i, q in points])) * math.sqrt(m)
    want = numpy.clip(numpy.concatenate([exact.real, exact.imag]), -32768.0, 32767.0)
    got = numpy.array([i for i, _ in outputs] + [q for _, q in outputs], dtype=float)
    peak = numpy.max(numpy.abs(want))
    error = got - want
    worst = int(numpy.argmax(numpy.abs(error)))
    if abs(error[worst]) > 2 + peak / 4096:
        raise SystemExit("model output part %d is %d, the exact transform gives %.2f"
                         % (worst, got[worst], want[worst]))
    rms = math.sqrt(numpy.mean(error ** 2))
    if rms > 0.5 + math.sqrt(numpy.mean(want ** 2)) / 8192:
        raise SystemExit("model error of %.3f LSB rms" % rms)


class Bench:
    def __init__(self):
        self.words = []
        self.pending_gap = 0

    def symbol(self, mode, bank, sym, alloc, points, gaps, timed):
        m = len(points)
        for index, point in enumerate(points):
            gap = self.pending_gap + gaps()
            self.pending_gap = 0
            self.words.append(word(OP_POINT, gap, mode, sym, alloc, bank, int(index == m - 1),
                                   timed, index, point))
        outputs = idft.idft(points, m)
        check_model(points, outputs)
        for index, point in enumerate(outputs):
            self.words.append(word(OP_EXPECT, 0, mode, sym, alloc, bank, int(index == m - 1), 0,
                                   index, point))

    def reset(self, cycles):
        # Outputs still due are lost with the reset
        self.words.append(word(OP_RESET, cycles))

    def subframe(self, rng, mode, bank, kinds, gaps, timed, after_reset=False):
        # The two DMRS symbols of the subframe, four-antenna beats at two
        # cycles each, come before its data
        m = 240 if mode == 0 else 120
        if after_reset:
            # The first point comes in the first cycle after the reset
            self.pending_gap = -1
        elif self.words:
            self.pending_gap = 2 * (120 if mode == 1 else 240) * 2
        for number in range(12):
            kind = kinds[number % len(kinds)]
            for alloc in range(2 if mode == 2 else 1):
                self.symbol(mode, bank, number + 2, alloc, symbol_points(rng, m, kind), gaps, timed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "idft", "vectors.hex"))
    args = parser.parse_args()
    rng = random.Random(args.seed)

    def tight():
        return 1

    def loose():
        roll = rng.random()
        if roll < 0.02:
            return rng.randint(20, 400)
        return rng.randint(1, 6)

    bench = Bench()
    bench.pending_gap = 4
    bench.subframe(rng, 0, 0, ["qam16", "tone", "qpsk", "noise"], tight, 1)
    bench.subframe(rng, 0, 1, ["max", "min", "alternate", "matched", "extreme", "uniform"], tight, 1)
    bench.subframe(rng, 1, 0, ["tone", "qpsk", "matched", "qam16", "max", "noise"], tight, 1)
    bench.subframe(rng, 2, 1, ["qpsk", "qam16", "tone", "extreme", "min", "noise"], tight, 1)
    bench.subframe(rng, 0, 0, ["qam16", "noise", "alternate", "tone"], loose, 0)
    bench.subframe(rng, 2, 1, ["noise", "qpsk", "matched"], loose, 0)
    bench.subframe(rng, 1, 0, ["qam16", "uniform", "tone"], loose, 0)
    bench.subframe(rng, 0, 1, ["qpsk", "qam16"], tight, 1)
    bench.reset(3)
    bench.subframe(rng, 2, 0, ["qam16", "tone"], tight, 1, after_reset=True)
    bench.words.append(word(OP_END))

    with open(args.out, "w") as out:
        out.write("// Generated by tests/units/idft/gen_vectors.py\n")
        for value in bench.words:
            out.write("%020x\n" % value)
    points = sum(1 for value in bench.words if value >> 76 == OP_POINT)
    print("%d words, %d input points" % (len(bench.words), points))


if __name__ == "__main__":
    main()
