#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import combiner  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(__file__), "..", "..", "cases", "combiner", "records.hex")

OP_SUBFRAME = 1
OP_STAGE_FILL = 2
OP_RESULT = 3
OP_STORE_FILL = 4
OP_EXPECT_WRITE = 5
OP_EXPECT_REFUSED = 7
OP_MODE = 8
OP_WAIT_IDLE = 9
OP_RESET = 10
OP_CASE = 11
OP_EXPECT_STAGE = 12
OP_INJECT = 13
OP_END = 255

# Subframe context fields, as in the package
CTX_ALLOC_MODE = 0
CTX_QAM16 = 2
CTX_UCI_ROWS = 22
CTX_CB_SIZE = 30

READY_ALWAYS = 0
READY_RANDOM = 1
READY_LONG_LOW = 2


def pack_beat(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFF) << (8 * lane)
    return word


def garbage(address):
    return [((address * 37 + lane * 101) ^ (address >> 3)) & 0xFF for lane in range(16)]


def staged_llr(seed, row, col, bit):
    mixed = (seed + row * 0x9E3779B1 + col * 0x85EBCA6B + bit * 0xC2B2AE35) & 0xFFFFFFFF
    mixed ^= mixed >> 15
    mixed = (mixed * 0x2C1B3C6D) & 0xFFFFFFFF
    mixed ^= mixed >> 12
    value = (mixed >> 7) & 0xF
    return value - 16 if value > 7 else value


def signed_byte(value):
    return value - 256 if value > 127 else value


class Bench:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.records = []
        self.store = {}
        self.ndi_state = {}
        self.next_bank = 0
        self.case_number = 0

    def record(self, op, payload=0):
        self.records.append((op << 152) | payload)

    def case(self, label):
        self.case_number += 1
        print(f"case {self.case_number}: {label}")
        self.record(OP_CASE, self.case_number)

    def mode(self, latency, write_ready=READY_ALWAYS, dec_ready=READY_ALWAYS, read_ready=READY_ALWAYS):
        self.record(OP_MODE, latency | (write_ready << 8) | (dec_ready << 10) | (read_ready << 12))

    def wait_idle(self):
        self.record(OP_WAIT_IDLE)

    def subframe(self, alloc_mode, allocs, results, expect=True, check_staging=False):
        """allocs: list of alloc dicts; results: list of UCI result dicts."""
        bank = self.next_bank
        self.next_bank ^= 1
        m = 240 if alloc_mode == 0 else 120
        ctx = alloc_mode << CTX_ALLOC_MODE
        for index, alloc in enumerate(allocs):
            ctx |= alloc["qam16"] << (CTX_QAM16 + index)
            ctx |= alloc["uci_rows"] << (CTX_UCI_ROWS + 4 * index)
            ctx |= alloc["cb_size"] << (CTX_CB_SIZE + 13 * index)
        self.record(OP_SUBFRAME, ctx | (bank << 122))

        # Data LLRs as the demapper gives them, from a seed that the bench
        # expands the same way
        seed = self.rng.getrandbits(32)
        data = []
        payload = bank | (alloc_mode << 1) | (seed << 13)
        for index, alloc in enumerate(allocs):
            qm = 4 if alloc["qam16"] else 2
            rows = [[staged_llr(seed, 120 * index + row, c // qm, c % qm) for c in range(12 * qm)]
                    for row in range(alloc["uci_rows"], m)]
            data.append(rows)
            payload |= (alloc["qam16"] << (3 + index)) | (alloc["uci_rows"] << (5 + 4 * index))
        self.record(OP_STAGE_FILL, payload)
        if check_staging:
            stage_allocs = [(120 * index, alloc["uci_rows"], alloc["qam16"], data[index])
                            for index, alloc in enumerate(allocs)]
            image = combiner.staging_image(combiner.staging_writes(stage_allocs, m))
            for (macro, row), llrs in sorted(image.items()):
                word = 0
                for lane, value in enumerate(llrs):
                    word |= (value & 0xF) << (4 * lane)
                self.record(OP_EXPECT_STAGE, word | (row << 64) | ((3 * bank + macro) << 72))

        # Garbage in the store, which the zero-on-new rule must hide
        for index, result in enumerate(results):
            if not result["detected"] or not expect:
                continue
            key = (result["ue"], result["harq"])
            if key not in self.ndi_state or self.ndi_state[key] != result["ndi"]:
                if not combiner.valid_cb_size(allocs[index]["cb_size"]):
                    continue
                ncb, _ = combiner.buffer_layout(allocs[index]["cb_size"])
                for beat in range(ncb // 16):
                    address = combiner.harq_address(result["ue"], result["harq"], beat)
                    self.store[address] = [signed_byte(value) for value in garbage(address)]
                self.record(OP_STORE_FILL, result["ue"] | (result["harq"] << 6) | ((ncb // 16) << 10))

        for index, result in enumerate(results):
            payload = (result["end"] | (result["start"] << 1) | (result["rv"] << 2) | (result["ndi"] << 4)
                       | (result["harq"] << 5) | (result["ue"] << 9) | (result["detected"] << 15)
                       | (index << 16) | (bank << 17))
            self.record(OP_RESULT, payload)
            if not expect:
                continue
            outcome = combiner.combine(allocs[index], m, result, data[index], self.store, self.ndi_state)
            if outcome["refused"]:
                self.record(OP_EXPECT_REFUSED)
            # The decoder beats are the writes of the last pass
            first_dec = len(outcome["writes"]) - len(outcome["dec"])
            for number, (address, values) in enumerate(outcome["writes"]):
                dec = number >= first_dec
                last = number == len(outcome["writes"]) - 1
                self.record(OP_EXPECT_WRITE, pack_beat(values) | (address << 128) | (dec << 149) | (last << 150))
            if result["detected"]:
                print(f"  alloc {index}: passes {outcome['passes']} refused {outcome['refused']}"
                      f" writes {len(outcome['writes'])}")

    def inject(self, beats_before):
        self.record(OP_INJECT, beats_before)

    def reset(self, beats_before):
        self.record(OP_RESET, beats_before)
        self.ndi_state.clear()
        self.next_bank = 0

    def write(self, path):
        self.record(OP_END)
        with open(path, "w") as handle:
            handle.write("// Generated by tests/units/combiner/gen_combiner.py\n")
            for word in self.records:
                handle.write(f"{word:040x}\n")


def alloc(qam16, uci_rows, cb_size):
    return {"qam16": qam16, "uci_rows": uci_rows, "cb_size": cb_size}


def result(ue, harq, ndi, rv, start, end, detected=1):
    return {"detected": detected, "ue": ue, "harq": harq, "ndi": ndi, "rv": rv, "start": start, "end": end}


VALID_SIZES = [k for k in range(40, 6145) if combiner.valid_cb_size(k)]


def random_subframes(bench, count):
    rng = bench.rng
    keys = []
    for number in range(count):
        if number % 4 == 0:
            bench.mode(latency=rng.randint(1, 120), write_ready=rng.choice([READY_ALWAYS, READY_RANDOM]),
                       dec_ready=rng.choice([READY_ALWAYS, READY_RANDOM]),
                       read_ready=rng.choice([READY_ALWAYS, READY_RANDOM]))
        alloc_mode = rng.randint(0, 2)
        m = 240 if alloc_mode == 0 else 120
        allocs = []
        results = []
        for _ in range(2 if alloc_mode == 2 else 1):
            qam16 = rng.randint(0, 1)
            uci_rows = rng.randint(1, 15)
            start = rng.randint(0, 1)
            end = rng.randint(0, 1)
            e = (m - uci_rows) * (12 - start - end) * (4 if qam16 else 2)
            smallest = (-(-e // 4) - 12 + 2) // 3
            choice = rng.random()
            if choice < 0.06:
                cb_size = rng.choice([k for k in VALID_SIZES if k < smallest])
            elif choice < 0.1:
                cb_size = rng.choice([1000, 2080, 6208, 8000, 36])
            else:
                cb_size = rng.choice([k for k in VALID_SIZES if k >= smallest])
            allocs.append(alloc(qam16, uci_rows, cb_size))
            if keys and rng.random() < 0.3:
                ue, harq, ndi = rng.choice(keys)
                ndi ^= rng.random() < 0.3
            else:
                ue, harq, ndi = rng.randint(0, 63), rng.randint(0, 15), rng.randint(0, 1)
            keys.append((ue, harq, ndi))
            detected = 1 if rng.random() < 0.9 else 0
            results.append(result(ue, harq, ndi, rng.randint(0, 3), start, end, detected))
        bench.subframe(alloc_mode, allocs, results)
        if rng.random() < 0.3:
            bench.wait_idle()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--output", default=OUTPUT)
    options = parser.parse_args()
    bench = Bench(seed=options.seed)

    bench.case("one interlace, QPSK, rv 0, new data, a response with a wrong tag mid-burst")
    bench.mode(latency=4)
    bench.subframe(1, [alloc(0, 4, 1024)], [result(3, 5, 0, 0, 0, 0)], check_staging=True)
    bench.inject(beats_before=20)
    bench.wait_idle()

    bench.case("retransmission of the same process, rv 2, start and end symbol 1")
    bench.subframe(1, [alloc(0, 4, 1024)], [result(3, 5, 0, 2, 1, 1)])
    bench.wait_idle()

    bench.case("two allocations, QPSK and 16QAM, rv 1 and 3, repetition")
    bench.subframe(2, [alloc(0, 6, 512), alloc(1, 3, 1504)],
                   [result(10, 1, 1, 1, 1, 0), result(63, 15, 0, 3, 0, 1)], check_staging=True)
    bench.wait_idle()

    bench.case("lowest code rate, 16QAM over two interlaces, four passes")
    bench.subframe(0, [alloc(1, 1, 960)], [result(20, 7, 1, 3, 0, 0)])
    bench.wait_idle()

    bench.case("highest code rate, QPSK, K 6144, back to back with a 16QAM block")
    bench.subframe(1, [alloc(0, 15, 6144)], [result(21, 0, 0, 0, 1, 1)])
    bench.subframe(1, [alloc(1, 2, 6144)], [result(22, 2, 1, 1, 0, 0)])
    bench.wait_idle()

    bench.case("refused configurations (passes, code block size) beside an undetected allocation, a stray response")
    bench.subframe(2, [alloc(1, 2, 40), alloc(0, 4, 800)],
                   [result(30, 3, 0, 0, 0, 0), result(31, 4, 0, 0, 0, 0, detected=0)])
    bench.subframe(1, [alloc(0, 4, 1000)], [result(32, 1, 0, 0, 0, 0)])
    bench.wait_idle()
    bench.inject(beats_before=0)
    bench.wait_idle()

    bench.case("new data on a seen process, then long write and decoder stalls")
    bench.mode(latency=6, write_ready=READY_LONG_LOW, dec_ready=READY_LONG_LOW, read_ready=READY_RANDOM)
    bench.subframe(1, [alloc(0, 4, 1024)], [result(3, 5, 1, 0, 0, 1)])
    bench.subframe(1, [alloc(1, 5, 2112)], [result(40, 9, 0, 2, 1, 0)])
    bench.wait_idle()

    bench.case("long store latency with random stalls, three passes")
    bench.mode(latency=180, write_ready=READY_RANDOM, dec_ready=READY_RANDOM)
    bench.subframe(1, [alloc(1, 4, 640)], [result(41, 10, 0, 1, 0, 0)])
    bench.wait_idle()

    bench.case("core reset in mid-burst with stale responses")
    bench.mode(latency=150)
    bench.subframe(1, [alloc(0, 4, 2048)], [result(42, 11, 0, 0, 0, 0)], expect=False)
    bench.reset(beats_before=5)
    bench.mode(latency=4)
    bench.subframe(1, [alloc(1, 4, 1024)], [result(42, 11, 0, 1, 0, 0)])
    bench.wait_idle()

    bench.case("random subframes in both banks, random latency and stalls")
    random_subframes(bench, count=40)
    bench.wait_idle()

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    bench.write(options.output)


if __name__ == "__main__":
    main()
