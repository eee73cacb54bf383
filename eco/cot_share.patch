diff -ruN a/model/aulrx_model.py b/model/aulrx_model.py
--- a/model/aulrx_model.py
+++ b/model/aulrx_model.py
@@ -75,7 +75,8 @@
                 continue
             out["uci"].append({"alloc": alloc, "ue": result["ue"], "harq": result["harq"],
                                "rv": result["rv"], "ndi": result["ndi"],
-                               "start_sym": result["start"], "end_sym": 13 - result["end"]})
+                               "start_sym": result["start"], "end_sym": 13 - result["end"],
+                               "cot_share": result["cot"]})
 
         # Jobs run after every UCI of the subframe, allocation 0 first
         for alloc, m in enumerate(sizes):
diff -ruN a/model/uci.py b/model/uci.py
--- a/model/uci.py
+++ b/model/uci.py
@@ -158,12 +158,14 @@
         reason = "ok"
 
     result = {"detected": reason == "ok", "ue": 0, "harq": 0, "ndi": 0, "rv": 0,
-              "start": 0, "end": 0, "reason": reason, "rnti": rnti, "metric": metric}
+              "start": 0, "end": 0, "cot": 0, "reason": reason, "rnti": rnti, "metric": metric,
+              "payload": payload}
     if reason == "ok":
         result.update({"ue": match,
                        "harq": (payload[0] << 3) | (payload[1] << 2) | (payload[2] << 1) | payload[3],
                        "ndi": payload[4],
                        "rv": (payload[5] << 1) | payload[6],
                        "start": payload[7],
-                       "end": payload[8]})
+                       "end": payload[8],
+                       "cot": payload[9]})
     return result
diff -ruN a/rtl/aulrx.sv b/rtl/aulrx.sv
--- a/rtl/aulrx.sv
+++ b/rtl/aulrx.sv
@@ -67,6 +67,7 @@
   output logic                     uci_ndi,
   output logic [3:0]               uci_start_sym,
   output logic [3:0]               uci_end_sym,
+  output logic                     uci_cot_share,
 
   // SCAN
   input  logic                     scan_en,
@@ -525,6 +526,7 @@
     .uci_ndi       (uci_ndi),
     .uci_start_sym (uci_start_sym),
     .uci_end_sym   (uci_end_sym),
+    .uci_cot_share (uci_cot_share),
     .ev_uci_ok     (ev_uci_ok),
     .ev_crc_fail   (ev_crc_fail),
     .ev_no_match   (ev_no_match),
diff -ruN a/rtl/uci_decoder.sv b/rtl/uci_decoder.sv
--- a/rtl/uci_decoder.sv
+++ b/rtl/uci_decoder.sv
@@ -38,6 +38,7 @@
   output logic                              uci_ndi,
   output logic [3:0]                        uci_start_sym,
   output logic [3:0]                        uci_end_sym,
+  output logic                              uci_cot_share,
 
   output logic                              ev_uci_ok,
   output logic                              ev_crc_fail,
@@ -470,6 +471,7 @@
       uci_ndi <= 1'b0;
       uci_start_sym <= '0;
       uci_end_sym <= '0;
+      uci_cot_share <= 1'b0;
     end else begin
       uci_valid <= phase == REPORT && detected;
       if (phase == REPORT && detected) begin
@@ -480,6 +482,7 @@
         uci_ndi <= info[4];
         uci_start_sym <= info[7] ? 4'd1 : 4'd0;
         uci_end_sym <= info[8] ? 4'd12 : 4'd13;
+        uci_cot_share <= info[9];
       end
     end
   end
diff -ruN a/tb/aulrx_tb.sv b/tb/aulrx_tb.sv
--- a/tb/aulrx_tb.sv
+++ b/tb/aulrx_tb.sv
@@ -135,6 +135,7 @@
   logic                   uci_ndi;
   logic [3:0]             uci_start_sym;
   logic [3:0]             uci_end_sym;
+  logic                   uci_cot_share;
   logic                   scan_en;
   logic [SCAN_CHAINS-1:0] scan_in;
   logic [SCAN_CHAINS-1:0] scan_out;
@@ -195,6 +196,7 @@
     .uci_ndi        (uci_ndi),
     .uci_start_sym  (uci_start_sym),
     .uci_end_sym    (uci_end_sym),
+    .uci_cot_share  (uci_cot_share),
     .scan_en        (scan_en),
     .scan_in        (scan_in),
     .scan_out       (scan_out)
@@ -280,7 +282,10 @@
 
   task automatic load_case(input string name);
     string base;
-    base = {"tests/cases/bench/", name};
+    if (!$value$plusargs("cases=%s", base)) begin
+      base = "tests/cases/bench";
+    end
+    base = {base, "/", name};
     for (int i = 0; i <= SF_MAX; i++) sf_mem[i] = '0;
     $readmemh({base, "_sf.hex"}, sf_mem);
     $readmemh({base, "_cfg.hex"}, cfg_mem);
@@ -422,9 +427,11 @@
   int wr_next;
   int wr_stop;
   longint last_output_cycle;
+  longint report_cycle;
 
   initial begin
     monitor_on = 1'b0;
+    report_cycle = -1;
     uci_next = 0;
     uci_stop = 0;
     dec_next = 0;
@@ -467,8 +474,9 @@
   always @(posedge clk) begin
     if (uci_valid && !outputs_ignored()) begin
       logic [31:0] got;
-      got = {10'd0, uci_end_sym, uci_start_sym, uci_ndi, uci_rv, uci_harq, uci_ue, uci_alloc};
+      got = {9'd0, uci_cot_share, uci_end_sym, uci_start_sym, uci_ndi, uci_rv, uci_harq, uci_ue, uci_alloc};
       last_output_cycle <= cycle;
+      report_cycle <= cycle;
       if (uci_next >= uci_stop) begin
         fail($sformatf("unexpected UCI report %h", got));
       end else begin
@@ -480,6 +488,35 @@
     end
   end
 
+  // COT SHARING MONITOR
+  // Between reports uci_cot_share holds the last reported a9. A core reset
+  // clears every uci_ output until the next report.
+  logic cot_reported;
+  bit   uci_cleared;
+
+  initial begin
+    cot_reported = 1'b0;
+    uci_cleared = 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (!uci_valid && !outputs_ignored()) begin
+      if (uci_cot_share !== cot_reported) begin
+        fail($sformatf("uci_cot_share is %b, last reported %b", uci_cot_share, cot_reported));
+      end
+      if (uci_cleared && {uci_alloc, uci_ue, uci_harq, uci_rv, uci_ndi, uci_start_sym, uci_end_sym} !== '0) begin
+        fail("uci_ outputs not cleared by the core reset");
+      end
+    end
+    if (!rst_n) begin
+      cot_reported <= 1'b0;
+      uci_cleared <= 1'b1;
+    end else if (uci_valid && !outputs_ignored()) begin
+      cot_reported <= uci_cot_share;
+      uci_cleared <= 1'b0;
+    end
+  end
+
   // SINK READY PATTERNS
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -1540,7 +1577,7 @@
   endtask
 
   task automatic test_uci_fail();
-    watchdog_cycles = 60000;
+    watchdog_cycles = 140000;
     wr_mode = READY_RANDOM;
     run_plain("uci_fail");
     end_checks();
@@ -1549,7 +1586,9 @@
   // Core reset half a symbol after the last UCI symbol of subframe 1, while
   // its AUL-UCI is decoded and its data symbols still stream in
   task automatic test_core_reset();
-    watchdog_cycles = 40000;
+    longint start;
+    longint delay;
+    watchdog_cycles = 110000;
     load_case("core_reset");
     apply_bad_expect();
     power_on(20);
@@ -1565,6 +1604,44 @@
     release_resets_after(16);
     play_after_release(2, 3);
     wait_outputs(20000);
+
+    // Core resets from six cycles before the report of subframe 4 to three
+    // after it. The first play times the report from the first beat.
+    pulse_resets(1'b1, 1'b0, 0);
+    expect_subframes(4, 4);
+    sf_started[4] = 1'b0;
+    fork
+      play_after_release(4, 4);
+    join_none
+    wait (sf_started[4]);
+    start = cycle;
+    wait_outputs(20000);
+    delay = report_cycle - start;
+    $display("BENCH INFO report of subframe 4 %0d cycles after its first beat", delay);
+    pulse_resets(1'b1, 1'b0, 0);
+    for (int offset = -6; offset <= 3; offset++) begin
+      expect_subframes(4, 4);
+      sf_started[4] = 1'b0;
+      fork
+        play_after_release(4, 4);
+      join_none
+      wait (sf_started[4]);
+      start = cycle;
+      while (cycle < start + delay + offset) begin
+        @(posedge clk);
+      end
+      stop_play();
+      rst_n = 1'b0;
+      $display("BENCH INFO core reset %0d cycles from the report: %0d of 1 reports seen", cycle - start - delay,
+               uci_next - sf_field(4, SF_UCI_FIRST));
+      if (offset > 0 && uci_next != uci_stop) begin
+        fail($sformatf("report of subframe 4 not seen %0d cycles after its timed edge", offset));
+      end
+      release_resets_after(16);
+    end
+    expect_subframes(5, 5);
+    play_after_release(5, 5);
+    wait_outputs(20000);
     end_checks();
   endtask
 
diff -ruN a/tests/gen_bench_cases.py b/tests/gen_bench_cases.py
--- a/tests/gen_bench_cases.py
+++ b/tests/gen_bench_cases.py
@@ -1,6 +1,8 @@
 #!/usr/bin/env python3
+import argparse
 import copy
 import os
+import random
 import sys
 
 import numpy as np
@@ -141,11 +143,14 @@
             "delay": list(rng.uniform(-0.3, 0.3, 4)), "drift": drift, "sigma": sigma}
 
 
-def ue(entry, harq, ndi, rv, cb_size, start=0, end=0, block=None):
+def ue(entry, harq, ndi, rv, cb_size, start=0, end=0, block=None, cot=None):
     """One transmission. Block names the transport block, so a retransmission repeats its bits."""
-    return {"entry": entry, "rnti": UE_TABLE[entry][1], "harq": harq,
-            "ndi": ndi, "rv": rv, "start": start, "end": end,
-            "w": transmit.soft_buffer_bits(cb_size, 1000 + (block if block is not None else 17 * entry + harq))}
+    transmission = {"entry": entry, "rnti": UE_TABLE[entry][1], "harq": harq,
+                    "ndi": ndi, "rv": rv, "start": start, "end": end,
+                    "w": transmit.soft_buffer_bits(cb_size, 1000 + (block if block is not None else 17 * entry + harq))}
+    if cot is not None:
+        transmission["cot"] = cot
+    return transmission
 
 
 class Case:
@@ -162,6 +167,7 @@
         self.unknown = set()
         self.victims = False
         self.last_cfg = None
+        self.cot_random = random.Random(name)
 
     def preload_random(self, entry, harq, beats, seed):
         rng = np.random.default_rng(seed)
@@ -212,6 +218,8 @@
     def subframe(self, cfg, ues, channels, seed, outcomes, with_table=False, victim=False,
                  spare=(), readback=False, write_config=True, bad_tag=None):
         """Adds one subframe. Outcomes lists the UCI result that each allocation must have."""
+        for transmission in ues:
+            transmission.setdefault("cot", self.cot_random.randint(0, 1))
         beats, tags = transmit.transmit_subframe(cfg, ues, channels, seed)
         set_llr_gains(cfg, beats)
         self.set_edge_thresholds(cfg, beats, with_table)
@@ -248,7 +256,8 @@
             self.re.append((alloc << 132) | (sym << 128) | pack_beat(beat))
         for report in out["uci"]:
             self.uci.append(report["alloc"] | (report["ue"] << 1) | (report["harq"] << 7) | (report["rv"] << 11)
-                            | (report["ndi"] << 13) | (report["start_sym"] << 14) | (report["end_sym"] << 18))
+                            | (report["ndi"] << 13) | (report["start_sym"] << 14) | (report["end_sym"] << 18)
+                            | (report["cot_share"] << 22))
         for entry, harq, beat, last, data in out["dec"]:
             self.dec.append((entry << 144) | (harq << 140) | (int(last) << 139) | (beat << 128) | pack_soft(data))
         for (address, data, zeroed), mark in zip(out["writes"], write_marks(cfg, out)):
@@ -462,6 +471,33 @@
                         alloc_cfg(1, 21, 7, 3, 640, llr_gain=1)),
                   [ue(3, 13, 0, 0, 1024), ue(5, 14, 0, 0, 640)],
                   [channel(57, 12.0, 0.01), channel(58, 0.0, 0.0, gain=0.0, sigma=3.0)], 406, [OK, "crc"])
+
+    # COT SHARING
+    # A detected allocation is followed by one that fails with the other a9,
+    # which the port must not take. A silent allocation always decodes the
+    # all-zero word, so its a9 is 0 and it can only follow an a9 of 1.
+    failing = [("nomatch", 9, 16.0, {}, 1), ("threshold", 12, 2.0, {"thr_scale": 255}, 1),
+               ("crc", 12, None, {"llr_gain": 1}, 1), ("nomatch", 9, 16.0, {}, 0),
+               ("threshold", 12, 2.0, {"thr_scale": 255}, 0)]
+    for index, (reason, entry, snr, scales, cot) in enumerate(failing):
+        if snr is None:
+            link = channel(1310 + index, 0.0, 0.0, gain=0.0, sigma=3.0)
+        else:
+            link = channel(1310 + index, snr, 0.01)
+        out = case.subframe(mode2(alloc_cfg(index % 2, 2 + index, index, 4, 640),
+                                  alloc_cfg(0, 12 + index, 11 - index, 4, 640, **scales)),
+                            [ue(index, 7, 0, 0, 640, end=1 - cot, cot=cot), ue(entry, 6, 0, 0, 640, cot=1 - cot)],
+                            [channel(1300 + index, 16.0, 0.01), link], 1300 + index, [OK, reason])
+        decoded = out["results"][1]["payload"][9]
+        if decoded != 1 - cot:
+            raise SystemExit(f"uci_fail: the allocation that fails by {reason} decodes a9 as {decoded}")
+
+    # Two reports a subframe with opposite a9 and a8, and the reports of
+    # consecutive subframes differing across the boundary
+    for index, cot in enumerate([1, 0, 1]):
+        case.subframe(mode2(alloc_cfg(1, 20 + index, index, 2, 1024), alloc_cfg(0, 24 + index, 6 + index, 4, 640)),
+                      [ue(index, 8, 0, 0, 1024, end=1 - cot, cot=cot), ue(index + 3, 9, 0, 1, 640, end=cot, cot=1 - cot)],
+                      [channel(1320 + index, 20.0, 0.01), channel(1330 + index, 16.0, -0.01)], 1320 + index, [OK, OK])
     case.write(with_script=True)
 
 
@@ -471,13 +507,18 @@
 
 def core_reset():
     case = Case("core_reset")
-    case.subframe(small_cfg(0), [ue(1, 2, 1, 0, 512)], [channel(51, 15.0, 0.01)], 500, [OK],
+    case.subframe(small_cfg(0), [ue(1, 2, 1, 0, 512, cot=1)], [channel(51, 15.0, 0.01)], 500, [OK],
                   with_table=True, victim=True)
-    case.subframe(small_cfg(1), [ue(2, 0, 0, 0, 512)], [channel(52, 15.0, 0.0)], 501, [OK], victim=True)
+    case.subframe(small_cfg(1), [ue(2, 0, 0, 0, 512, cot=1)], [channel(52, 15.0, 0.0)], 501, [OK], victim=True)
     case.core_reset()
     case.subframe(small_cfg(2), [ue(1, 2, 1, 0, 512, block=9)], [channel(53, 12.5, -0.01)], 502, [OK],
                   with_table=True)
     case.subframe(small_cfg(2), [ue(1, 2, 1, 2, 512, block=9)], [channel(54, 13.0, 0.02)], 503, [OK])
+    # Subframe 4 is played again for each core reset around its report
+    case.subframe(small_cfg(3), [ue(4, 1, 0, 0, 512, cot=1)], [channel(55, 15.0, 0.0)], 504, [OK],
+                  with_table=True, victim=True)
+    case.core_reset()
+    case.subframe(small_cfg(4), [ue(5, 3, 0, 1, 512)], [channel(56, 15.0, 0.01)], 505, [OK], with_table=True)
     case.write()
 
 
@@ -511,8 +552,8 @@
 def idle_reset():
     case = Case("idle_reset")
     cfg = small_cfg(8)
-    case.subframe(cfg, [ue(1, 4, 0, 0, 512, block=3)], [channel(91, 10.0, 0.01)], 900, [OK], with_table=True,
-                  readback=True)
+    case.subframe(cfg, [ue(1, 4, 0, 0, 512, block=3, cot=1)], [channel(91, 10.0, 0.01)], 900, [OK],
+                  with_table=True, readback=True)
     case.core_reset()
     case.subframe(cfg, [ue(1, 4, 0, 0, 512, block=3)], [channel(92, 11.0, -0.01)], 901, [OK], with_table=True)
     case.write()
@@ -575,5 +616,10 @@
 
 
 if __name__ == "__main__":
-    for name in sys.argv[1:] or CASES:
+    parser = argparse.ArgumentParser()
+    parser.add_argument("cases", nargs="*", default=list(CASES))
+    parser.add_argument("--out", default=OUT_DIR)
+    args = parser.parse_args()
+    OUT_DIR = args.out
+    for name in args.cases:
         CASES[name]()
diff -ruN a/tests/units/uci/gen_vectors.py b/tests/units/uci/gen_vectors.py
--- a/tests/units/uci/gen_vectors.py
+++ b/tests/units/uci/gen_vectors.py
@@ -43,6 +43,7 @@
     value = bank | (alloc << 1) | (int(result["detected"]) << 2) | (result["ue"] << 3)
     value |= (result["harq"] << 9) | (result["ndi"] << 13) | (result["rv"] << 14)
     value |= (result["start"] << 16) | (result["end"] << 17) | (EVENT[result["reason"]] << 18)
+    value |= result["cot"] << 22
     return word(OP_EXPECT, value)
 
 
@@ -56,13 +57,15 @@
 
 
 class Allocation:
-    def __init__(self, rng, table, qam16, rows, amplitude, sigma, noise, thr_scale, rnti=None, zero=False):
+    def __init__(self, rng, table, qam16, rows, amplitude, sigma, noise, thr_scale, rnti=None, zero=False, cot=None):
         self.qam16 = qam16
         self.qm = 4 if qam16 else 2
         self.rows = rows
         self.noise = noise
         self.thr_scale = thr_scale
         self.payload = [rng.randint(0, 1) for _ in range(10)]
+        if cot is not None:
+            self.payload[9] = cot
         if rnti is None:
             valid = [entry for entry in table if entry[0]]
             rnti = rng.choice(valid)[1]
@@ -189,6 +192,15 @@
         add(Allocation(rng, table, rng.randint(0, 1), rng.randint(1, 15), 1, 4.0,
                        rng.randint(0, 65535), rng.randint(0, 255)))
 
+    # A report followed by a failing allocation with the other a9, which the
+    # COT sharing output must not take
+    for cot in (1, 0):
+        add(Allocation(rng, table, 0, 4, 6, 0.0, 500, 16, cot=cot),
+            Allocation(rng, table, 0, 4, 6, 0.5, 500, 16, rnti=absent, cot=1 - cot))
+        add(Allocation(rng, table, 1, 2, 6, 0.0, 500, 16, cot=cot),
+            Allocation(rng, table, 0, 4, 6, 0.5, 60000, 255, cot=1 - cot))
+    add(Allocation(rng, table, 0, 4, 6, 0.0, 500, 16, cot=1), Allocation(rng, table, 1, 4, 0, 0.0, 500, 0, zero=True))
+
     for _ in range(args.random):
         count = rng.randint(1, 2)
         add(*[Allocation(rng, table, rng.randint(0, 1), rng.randint(1, 15), rng.randint(1, 7),
diff -ruN a/tests/units/uci/tb_uci.sv b/tests/units/uci/tb_uci.sv
--- a/tests/units/uci/tb_uci.sv
+++ b/tests/units/uci/tb_uci.sv
@@ -35,7 +35,7 @@
   // DESIGN, GATED AND FREE-RUNNING
   // The second copy runs on the ungated clock, so every output difference
   // points at a missing clock enable.
-  localparam int OUT_W = 1 + 1 + 1 + 1 + 6 + 4 + 1 + 2 + 1 + 1 + 1 + 1 + 6 + 4 + 2 + 1 + 4 + 4 + 4 + 1;
+  localparam int OUT_W = 1 + 1 + 1 + 1 + 6 + 4 + 1 + 2 + 1 + 1 + 1 + 1 + 6 + 4 + 2 + 1 + 4 + 4 + 1 + 4 + 1;
 
   logic [OUT_W-1:0] out_gated;
   logic [OUT_W-1:0] out_free;
@@ -63,6 +63,7 @@
   logic       uci_ndi;
   logic [3:0] uci_start_sym;
   logic [3:0] uci_end_sym;
+  logic       uci_cot_share;
   logic       ev_uci_ok;
   logic       ev_crc_fail;
   logic       ev_no_match;
@@ -101,6 +102,7 @@
     .uci_ndi       (uci_ndi),
     .uci_start_sym (uci_start_sym),
     .uci_end_sym   (uci_end_sym),
+    .uci_cot_share (uci_cot_share),
     .ev_uci_ok     (ev_uci_ok),
     .ev_crc_fail   (ev_crc_fail),
     .ev_no_match   (ev_no_match),
@@ -109,7 +111,7 @@
 
   assign out_gated = {res_valid, res_bank, res_alloc, res_detected, res_ue, res_harq, res_ndi, res_rv,
                       res_start, res_end, uci_valid, uci_alloc, uci_ue, uci_harq, uci_rv, uci_ndi,
-                      uci_start_sym, uci_end_sym, ev_uci_ok, ev_crc_fail, ev_no_match, ev_below_thr};
+                      uci_start_sym, uci_end_sym, uci_cot_share, ev_uci_ok, ev_crc_fail, ev_no_match, ev_below_thr};
 
   logic        res_valid_free;
   logic        res_bank_free;
@@ -129,6 +131,7 @@
   logic        uci_ndi_free;
   logic [3:0]  uci_start_sym_free;
   logic [3:0]  uci_end_sym_free;
+  logic        uci_cot_share_free;
   logic        ev_uci_ok_free;
   logic        ev_crc_fail_free;
   logic        ev_no_match_free;
@@ -167,13 +170,14 @@
     .uci_ndi       (uci_ndi_free),
     .uci_start_sym (uci_start_sym_free),
     .uci_end_sym   (uci_end_sym_free),
+    .uci_cot_share (uci_cot_share_free),
     .ev_uci_ok     (ev_uci_ok_free),
     .ev_crc_fail   (ev_crc_fail_free),
     .ev_no_match   (ev_no_match_free),
     .ev_below_thr  (ev_below_thr_free)
   );
 
-  assign out_free = {res_valid_free, res_bank_free, res_alloc_free, res_detected_free, res_ue_free, res_harq_free, res_ndi_free, res_rv_free, res_start_free, res_end_free, uci_valid_free, uci_alloc_free, uci_ue_free, uci_harq_free, uci_rv_free, uci_ndi_free, uci_start_sym_free, uci_end_sym_free, ev_uci_ok_free, ev_crc_fail_free, ev_no_match_free, ev_below_thr_free};
+  assign out_free = {res_valid_free, res_bank_free, res_alloc_free, res_detected_free, res_ue_free, res_harq_free, res_ndi_free, res_rv_free, res_start_free, res_end_free, uci_valid_free, uci_alloc_free, uci_ue_free, uci_harq_free, uci_rv_free, uci_ndi_free, uci_start_sym_free, uci_end_sym_free, uci_cot_share_free, ev_uci_ok_free, ev_crc_fail_free, ev_no_match_free, ev_below_thr_free};
 
   // CHECKS
   int          errors = 0;
@@ -183,6 +187,7 @@
   int          max_latency = 0;
   logic [63:0] expected [$];
   int          last_cycle [$];
+  logic        cot_reported = 1'b0;
 
   task automatic fail(input string message);
     errors++;
@@ -203,7 +208,9 @@
   end
 
   always @(negedge clk) begin
-    if (!rst) begin
+    if (rst) begin
+      cot_reported = 1'b0;
+    end else begin
       checks++;
       if (out_gated !== out_free) begin
         fail($sformatf("gated outputs %h differ from free-running %h", out_gated, out_free));
@@ -217,6 +224,11 @@
       if ((uci_valid || ev_uci_ok || ev_crc_fail || ev_no_match || ev_below_thr) && !res_valid) begin
         fail("report or event without a result");
       end
+      if (uci_valid) begin
+        cot_reported = uci_cot_share;
+      end else if (uci_cot_share !== cot_reported) begin
+        fail($sformatf("uci_cot_share is %b, last reported %b", uci_cot_share, cot_reported));
+      end
       if (res_valid) begin
         if (expected.size() == 0) begin
           fail("result with none expected");
@@ -251,6 +263,7 @@
             check_field("uci_rv", uci_rv, want[15:14]);
             check_field("uci_start_sym", uci_start_sym, want[16] ? 1 : 0);
             check_field("uci_end_sym", uci_end_sym, want[17] ? 12 : 13);
+            check_field("uci_cot_share", uci_cot_share, want[22]);
           end
         end
       end
