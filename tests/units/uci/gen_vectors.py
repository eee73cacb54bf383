import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import uci  # noqa: E402

OP_UE = 1
OP_CTX = 2
OP_RE = 3
OP_EXPECT = 4
OP_WAIT = 5
OP_RESET = 6
OP_END = 0

EVENT = {"ok": 1, "crc": 2, "nomatch": 4, "threshold": 8}

# Idle cycles between the last RE of a subframe and the next subframe's first.
SUBFRAME_GAP = 600


def word(op, value):
    return (op << 60) | value


def ue_word(index, valid, rnti):
    return word(OP_UE, (index << 32) | (valid << 16) | rnti)


def ctx_word(bank, alloc, noise, thr_scale):
    return word(OP_CTX, (alloc << 33) | (bank << 32) | (thr_scale << 16) | noise)


def re_word(gap, first, last, bank, alloc, qam16, idx, llr):
    return word(OP_RE, (gap << 32) | (first << 31) | (last << 30) | (bank << 29) | (alloc << 28)
                | (qam16 << 27) | (idx << 20) | llr)


def expect_word(bank, alloc, result):
    value = bank | (alloc << 1) | (int(result["detected"]) << 2) | (result["ue"] << 3)
    value |= (result["harq"] << 9) | (result["ndi"] << 13) | (result["rv"] << 14)
    value |= (result["start"] << 16) | (result["end"] << 17) | (EVENT[result["reason"]] << 18)
    value |= result["cot"] << 22
    return word(OP_EXPECT, value)


def make_table(rng):
    rntis = rng.sample(range(1, 0x10000), 64)
    table = []
    for index in range(64):
        valid = 1 if rng.random() < 0.7 else 0
        table.append((valid, rntis[index]))
    return table


class Allocation:
    def __init__(self, rng, table, qam16, rows, amplitude, sigma, noise, thr_scale, rnti=None, zero=False, cot=None):
        self.qam16 = qam16
        self.qm = 4 if qam16 else 2
        self.rows = rows
        self.noise = noise
        self.thr_scale = thr_scale
        self.payload = [rng.randint(0, 1) for _ in range(10)]
        if cot is not None:
            self.payload[9] = cot
        if rnti is None:
            valid = [entry for entry in table if entry[0]]
            rnti = rng.choice(valid)[1]
        self.rnti = rnti
        coded = uci.encode(self.payload, rnti)
        count = rows * 10 * self.qm
        self.llrs = []
        for k in range(count):
            if zero:
                self.llrs.append(0)
                continue
            value = amplitude * (1 - 2 * coded[k % 78]) + rng.gauss(0, sigma)
            self.llrs.append(max(-8, min(7, int(round(value)))))
        self.result = uci.decode(self.llrs, qam16, noise, thr_scale, table)

    def re_llr(self, row, column):
        base = (row * 10 + column - 1) * self.qm
        packed = 0
        for b in range(self.qm):
            packed |= (self.llrs[base + b] & 0xF) << (4 * b)
        return base % 78, packed


def subframe(words, bank, allocations, gaps, first_gap=SUBFRAME_GAP, reset_column=None):
    for alloc, allocation in enumerate(allocations):
        words.append(ctx_word(bank, alloc, allocation.noise, allocation.thr_scale))
        if reset_column is None:
            words.append(expect_word(bank, alloc, allocation.result))
    gap = first_gap
    for column in range(1, 11):
        if column == reset_column:
            words.append(word(OP_RESET, 4))
            return
        for alloc, allocation in enumerate(allocations):
            for row in range(allocation.rows):
                idx, packed = allocation.re_llr(row, column)
                first = int(column == 1 and row == 0)
                last = int(column == 10 and row == allocation.rows - 1)
                words.append(re_word(gap, first, last, bank, alloc, allocation.qam16, idx, packed))
                gap = gaps[0]
            gap = gaps[1]
    if reset_column == 11:
        words.append(word(OP_RESET, 4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--random", type=int, default=60, help="random subframes after the listed cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "uci", "vectors.hex"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words = []
    table = make_table(rng)

    # Two entries share an RNTI, and an invalid entry carries another
    table[40] = (1, table[7][1])
    table[7] = (1, table[7][1])
    table[3] = (0, 0x5A5A)
    for index, (valid, rnti) in enumerate(table):
        words.append(ue_word(index, valid, rnti))
    valid_rntis = {entry[1] for entry in table if entry[0]}
    absent = next(r for r in range(0x100, 0x10000) if r not in valid_rntis)

    cases = []

    def add(*allocations, gaps=(1, 1), first_gap=SUBFRAME_GAP, reset_column=None):
        cases.append((list(allocations), gaps, first_gap, reset_column))

    # Clean, both modulations
    add(Allocation(rng, table, 0, 4, 6, 0.0, 500, 16))
    add(Allocation(rng, table, 1, 2, 6, 0.0, 500, 16))
    add(Allocation(rng, table, 0, 4, 6, 0.0, 500, 16, rnti=table[7][1]))

    # Noisy
    for _ in range(6):
        add(Allocation(rng, table, 0, 6, 3, 3.0, 2000, 8))
        add(Allocation(rng, table, 1, 3, 3, 3.0, 2000, 8))

    # Punctured: fewer than 78 LLRs
    add(Allocation(rng, table, 0, 3, 6, 0.5, 100, 4))
    add(Allocation(rng, table, 1, 1, 6, 0.5, 100, 4))

    # Repeated up to 600 LLRs
    add(Allocation(rng, table, 1, 15, 7, 1.0, 800, 32))
    add(Allocation(rng, table, 0, 15, 2, 4.0, 800, 32))

    # No match, invalid entry, below threshold, no soft information
    add(Allocation(rng, table, 0, 4, 6, 0.5, 500, 16, rnti=absent))
    add(Allocation(rng, table, 1, 2, 6, 0.5, 500, 16, rnti=0x5A5A))
    add(Allocation(rng, table, 0, 4, 6, 0.5, 60000, 255))
    add(Allocation(rng, table, 1, 4, 0, 0.0, 500, 0, zero=True))

    # Two allocations interleaved symbol by symbol, spaced as from the demapper
    for _ in range(3):
        add(Allocation(rng, table, 0, 5, 4, 2.0, 1000, 8),
            Allocation(rng, table, 1, 3, 4, 2.0, 3000, 4), gaps=(1, 2 * 116))

    # Two allocations whose last REs come close, so one waits for the other
    for _ in range(4):
        add(Allocation(rng, table, rng.randint(0, 1), rng.randint(2, 15), rng.randint(2, 5), 3.0,
                       rng.randint(0, 4000), rng.randint(0, 40)),
            Allocation(rng, table, rng.randint(0, 1), rng.randint(2, 15), rng.randint(2, 5), 3.0,
                       rng.randint(0, 4000), rng.randint(0, 40)), gaps=(1, 1))

    # Thresholds near the metric
    for noise in (1200, 1700, 2200, 2700):
        add(Allocation(rng, table, 0, 4, 5, 1.5, noise, 255))

    # Reset halfway through a subframe, then an RE in the first cycle after it
    add(Allocation(rng, table, 0, 5, 4, 2.0, 1000, 8),
        Allocation(rng, table, 1, 3, 4, 2.0, 1000, 8), gaps=(1, 20), reset_column=6)
    add(Allocation(rng, table, 1, 3, 4, 2.0, 1000, 8),
        Allocation(rng, table, 0, 6, 4, 2.0, 1000, 8), gaps=(1, 20), first_gap=0)

    # Reset while both allocations are decoded
    add(Allocation(rng, table, 0, 4, 4, 2.0, 1000, 8),
        Allocation(rng, table, 1, 2, 4, 2.0, 1000, 8), reset_column=11)
    add(Allocation(rng, table, 0, 4, 4, 2.0, 1000, 8), first_gap=0)

    # Heavy noise, where the decoder often errs
    for _ in range(8):
        add(Allocation(rng, table, rng.randint(0, 1), rng.randint(1, 15), 1, 4.0,
                       rng.randint(0, 65535), rng.randint(0, 255)))

    # A report followed by a failing allocation with the other a9, which the
    # COT sharing output must not take
    for cot in (1, 0):
        add(Allocation(rng, table, 0, 4, 6, 0.0, 500, 16, cot=cot),
            Allocation(rng, table, 0, 4, 6, 0.5, 500, 16, rnti=absent, cot=1 - cot))
        add(Allocation(rng, table, 1, 2, 6, 0.0, 500, 16, cot=cot),
            Allocation(rng, table, 0, 4, 6, 0.5, 60000, 255, cot=1 - cot))
    add(Allocation(rng, table, 0, 4, 6, 0.0, 500, 16, cot=1), Allocation(rng, table, 1, 4, 0, 0.0, 500, 0, zero=True))

    for _ in range(args.random):
        count = rng.randint(1, 2)
        add(*[Allocation(rng, table, rng.randint(0, 1), rng.randint(1, 15), rng.randint(1, 7),
                         rng.uniform(0.0, 5.0), rng.randint(0, 65535), rng.randint(0, 64))
              for _ in range(count)], gaps=(rng.randint(1, 3), rng.randint(1, 240)))

    for number, (allocations, gaps, first_gap, reset_column) in enumerate(cases):
        subframe(words, number % 2, allocations, gaps, first_gap, reset_column)
    words.append(word(OP_WAIT, 0))
    words.append(word(OP_END, 0))

    reasons = {}
    for allocations, _, _, reset_column in cases:
        for allocation in allocations if reset_column is None else []:
            reasons[allocation.result["reason"]] = reasons.get(allocation.result["reason"], 0) + 1

    with open(args.out, "w") as out:
        out.write("// Generated by tests/units/uci/gen_vectors.py\n")
        for value in words:
            out.write("%016x\n" % value)
    print("%d words, %d subframes, results %s" % (len(words), len(cases), reasons))


if __name__ == "__main__":
    main()
