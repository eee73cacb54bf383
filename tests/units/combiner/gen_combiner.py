#!/usr/bin/env python3
"""Writes the command and expectation records of the combiner unit bench."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import combiner  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(__file__), "..", "..", "cases", "combiner", "records.hex")

OP_SUBFRAME = 1
OP_STAGE_WRITE = 2
OP_RESULT = 3
OP_STORE_INIT = 4
OP_EXPECT_WRITE = 5
OP_EXPECT_DEC = 6
OP_EXPECT_REFUSED = 7
OP_MODE = 8
OP_WAIT_IDLE = 9
OP_RESET = 10
OP_CASE = 11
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


def pack_llrs(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xF) << (4 * index)
    return word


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

    def subframe(self, alloc_mode, allocs, results, expect=True):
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

        # Data LLRs as the demapper gives them
        stage_allocs = []
        data = []
        for index, alloc in enumerate(allocs):
            qm = 4 if alloc["qam16"] else 2
            rows = [[self.rng.randint(-8, 7) for _ in range(12 * qm)] for _ in range(m - alloc["uci_rows"])]
            data.append(rows)
            stage_allocs.append((120 * index, alloc["uci_rows"], alloc["qam16"], rows))
        writes = combiner.staging_writes(stage_allocs, m)
        for number, (row, col, qam16, llrs) in enumerate(writes):
            last = number == len(writes) - 1
            payload = pack_llrs(llrs) | (col << 16) | (row << 20) | (qam16 << 28) | (bank << 29) | (last << 30)
            self.record(OP_STAGE_WRITE, payload)

        # Garbage in the store, which the zero-on-new rule must hide
        for index, result in enumerate(results):
            if not result["detected"] or not expect:
                continue
            key = (result["ue"], result["harq"])
            if key not in self.ndi_state or self.ndi_state[key] != result["ndi"]:
                ncb, _ = combiner.buffer_layout(allocs[index]["cb_size"]) if combiner.valid_cb_size(
                    allocs[index]["cb_size"]) else (0, [])
                for beat in range(ncb // 16):
                    address = combiner.harq_address(result["ue"], result["harq"], beat)
                    values = [self.rng.randint(-128, 127) for _ in range(16)]
                    self.store[address] = values
                    self.record(OP_STORE_INIT, pack_beat(values) | (address << 128))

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
            for address, values in outcome["writes"]:
                self.record(OP_EXPECT_WRITE, pack_beat(values) | (address << 128))
            for number, (beat, values) in enumerate(outcome["dec"]):
                last = number == len(outcome["dec"]) - 1
                payload = (pack_beat(values) | (beat << 128) | (last << 139) | (result["ue"] << 140)
                           | (result["harq"] << 146))
                self.record(OP_EXPECT_DEC, payload)
            if result["detected"]:
                print(f"  alloc {index}: passes {outcome['passes']} refused {outcome['refused']}"
                      f" writes {len(outcome['writes'])}")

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


def main():
    bench = Bench(seed=7)

    bench.case("one interlace, QPSK, rv 0, new data")
    bench.mode(latency=4)
    bench.subframe(1, [alloc(0, 4, 1024)], [result(3, 5, 0, 0, 0, 0)])
    bench.wait_idle()

    bench.case("retransmission of the same process, rv 2, start and end symbol 1")
    bench.subframe(1, [alloc(0, 4, 1024)], [result(3, 5, 0, 2, 1, 1)])
    bench.wait_idle()

    bench.case("two allocations, QPSK and 16QAM, rv 1 and 3, repetition")
    bench.subframe(2, [alloc(0, 6, 512), alloc(1, 3, 1504)],
                   [result(10, 1, 1, 1, 1, 0), result(63, 15, 0, 3, 0, 1)])
    bench.wait_idle()

    bench.case("lowest code rate, 16QAM over two interlaces, four passes")
    bench.subframe(0, [alloc(1, 1, 960)], [result(20, 7, 1, 3, 0, 0)])
    bench.wait_idle()

    bench.case("highest code rate, QPSK, K 6144, back to back with a 16QAM block")
    bench.subframe(1, [alloc(0, 15, 6144)], [result(21, 0, 0, 0, 1, 1)])
    bench.subframe(1, [alloc(1, 2, 6144)], [result(22, 2, 1, 1, 0, 0)])
    bench.wait_idle()

    bench.case("refused configurations (passes, code block size) beside an undetected allocation")
    bench.subframe(2, [alloc(1, 2, 40), alloc(0, 4, 800)],
                   [result(30, 3, 0, 0, 0, 0), result(31, 4, 0, 0, 0, 0, detected=0)])
    bench.subframe(1, [alloc(0, 4, 1000)], [result(32, 1, 0, 0, 0, 0)])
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

    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    bench.write(OUTPUT)


if __name__ == "__main__":
    main()
