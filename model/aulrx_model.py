import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import combiner  # noqa: E402
import demap  # noqa: E402
import frontend  # noqa: E402
import idft  # noqa: E402
import uci  # noqa: E402

UE_ENTRIES = 64
COUNTERS = ("uci_ok", "crc_fail", "no_match", "below_thr", "refused")
REASON_COUNTER = {"ok": "uci_ok", "crc": "crc_fail", "nomatch": "no_match", "threshold": "below_thr"}


def allocation_sizes(cfg):
    return frontend.allocation_sizes(cfg)


def expected_tags(cfg):
    tags = []
    sizes = allocation_sizes(cfg)
    for sym in range(14):
        for alloc, m in enumerate(sizes):
            tags += [(sym, alloc)] * m
    return tags


class Receiver:
    """Block state that outlives a subframe, and the HARQ store beside it."""

    def __init__(self):
        self.store = {}
        self.core_reset()

    def core_reset(self):
        self.ue_table = [(0, 0)] * UE_ENTRIES
        self.ndi_state = {}
        self.counters = {name: 0 for name in COUNTERS}
        self.events = set()
        self.next_bank = 0
        self.contexts = [{"noise": [0, 0], "valid": [0, 0]} for _ in range(2)]

    def set_ue(self, index, valid, rnti):
        self.ue_table[index] = (int(valid), rnti & 0xFFFF)

    def subframe(self, cfg, beats, tags=None):
        """Outputs of one subframe: UCI reports, decoder beats and HARQ writes, in port order."""
        if tags is not None and list(tags) != expected_tags(cfg):
            self.events.add("seq_err")

        sizes = allocation_sizes(cfg)
        points, est = frontend.frontend_subframe(cfg, beats)
        context = {"noise": [0, 0], "valid": [0, 0]}
        for alloc in range(len(sizes)):
            context["noise"][alloc] = est[alloc]["noise"]
            context["valid"][alloc] = 1
        self.contexts[self.next_bank] = context
        self.next_bank ^= 1
        td_points = {sym: [idft.idft(points[sym][alloc], m) for alloc, m in enumerate(sizes)]
                     for sym in range(2, 14)}
        demapped = demap.demap_subframe(cfg, est, td_points)

        out = {"uci": [], "dec": [], "writes": [], "results": [], "est": est, "jobs": []}
        for alloc, m in enumerate(sizes):
            alloc_cfg = cfg["alloc"][alloc]
            result = uci.decode(demapped[alloc]["uci"], alloc_cfg["qam16"], est[alloc]["noise"],
                                alloc_cfg["thr_scale"], self.ue_table)
            out["results"].append(result)
            counter = REASON_COUNTER[result["reason"]]
            self.counters[counter] += 1
            self.events.add(counter)
            if not result["detected"]:
                continue
            out["uci"].append({"alloc": alloc, "ue": result["ue"], "harq": result["harq"],
                               "rv": result["rv"], "ndi": result["ndi"],
                               "start_sym": result["start"], "end_sym": 13 - result["end"],
                               "cot_share": result["cot"]})

        # Jobs run after every UCI of the subframe, allocation 0 first
        for alloc, m in enumerate(sizes):
            result = out["results"][alloc]
            if not result["detected"]:
                continue
            key = (result["ue"], result["harq"])
            fresh = key not in self.ndi_state or self.ndi_state[key] != result["ndi"]
            job = combiner.combine(cfg["alloc"][alloc], m, result, demapped[alloc]["data"],
                                   self.store, self.ndi_state)
            out["jobs"].append(job)
            if job["refused"]:
                self.counters["refused"] += 1
                self.events.add("refused")
                continue
            visits = combiner.pass_visits(cfg["alloc"][alloc]["cb_size"], result["rv"])
            revisit = combiner.k0(cfg["alloc"][alloc]["cb_size"], result["rv"]) % combiner.BEAT_LANES != 0
            for index, (address, data) in enumerate(job["writes"]):
                first_pass = index < len(visits)
                last_visit = index % len(visits) == len(visits) - 1
                zeroed = fresh and first_pass and not (revisit and last_visit)
                out["writes"].append((address, list(data), zeroed))
            for index, (beat, data) in enumerate(job["dec"]):
                last = index == len(job["dec"]) - 1
                out["dec"].append((result["ue"], result["harq"], beat, last, list(data)))
        return out
