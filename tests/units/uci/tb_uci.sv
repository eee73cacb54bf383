module tb_uci;
  import aulrx_pkg::*;

  localparam int MAX_WORDS = 65536;
  localparam int MAX_LATENCY = 1000;
  localparam int WATCHDOG = 2000000;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_UE = 4'd1;
  localparam logic [3:0] OP_CTX = 4'd2;
  localparam logic [3:0] OP_RE = 4'd3;
  localparam logic [3:0] OP_EXPECT = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;
  localparam logic [3:0] OP_RESET = 4'd6;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // STIMULUS
  logic [CTX_W-1:0]                 ctx0 = '0;
  logic [CTX_W-1:0]                 ctx1 = '0;
  logic [UE_ENTRIES*UE_ENTRY_W-1:0] ue_table = '0;
  logic                             ucil_valid = 1'b0;
  logic                             ucil_bank = 1'b0;
  logic                             ucil_alloc = 1'b0;
  logic                             ucil_qam16 = 1'b0;
  logic [6:0]                       ucil_idx = '0;
  logic [15:0]                      ucil_llr = '0;
  logic                             ucil_first = 1'b0;
  logic                             ucil_last = 1'b0;

  // DESIGN, GATED AND FREE-RUNNING
  // The second copy runs on the ungated clock, so every output difference
  // points at a missing clock enable.
  localparam int OUT_W = 1 + 1 + 1 + 1 + 6 + 4 + 1 + 2 + 1 + 1 + 1 + 1 + 6 + 4 + 2 + 1 + 4 + 4 + 1 + 4 + 1;

  logic [OUT_W-1:0] out_gated;
  logic [OUT_W-1:0] out_free;
  logic             clk_en;
  logic             clk_en_free;
  logic             gclk;

  clock_gate u_gate (.clk(clk), .en(clk_en | rst), .test_en(1'b0), .gclk(gclk));

  logic       res_valid;
  logic       res_bank;
  logic       res_alloc;
  logic       res_detected;
  logic [5:0] res_ue;
  logic [3:0] res_harq;
  logic       res_ndi;
  logic [1:0] res_rv;
  logic       res_start;
  logic       res_end;
  logic       uci_valid;
  logic       uci_alloc;
  logic [5:0] uci_ue;
  logic [3:0] uci_harq;
  logic [1:0] uci_rv;
  logic       uci_ndi;
  logic [3:0] uci_start_sym;
  logic [3:0] uci_end_sym;
  logic       uci_cot_share;
  logic       ev_uci_ok;
  logic       ev_crc_fail;
  logic       ev_no_match;
  logic       ev_below_thr;

  uci_decoder dut (
    .clk           (gclk),
    .rst           (rst),
    .clk_en        (clk_en),
    .ctx0          (ctx0),
    .ctx1          (ctx1),
    .ue_table      (ue_table),
    .ucil_valid    (ucil_valid),
    .ucil_bank     (ucil_bank),
    .ucil_alloc    (ucil_alloc),
    .ucil_qam16    (ucil_qam16),
    .ucil_idx      (ucil_idx),
    .ucil_llr      (ucil_llr),
    .ucil_first    (ucil_first),
    .ucil_last     (ucil_last),
    .res_valid     (res_valid),
    .res_bank      (res_bank),
    .res_alloc     (res_alloc),
    .res_detected  (res_detected),
    .res_ue        (res_ue),
    .res_harq      (res_harq),
    .res_ndi       (res_ndi),
    .res_rv        (res_rv),
    .res_start     (res_start),
    .res_end       (res_end),
    .uci_valid     (uci_valid),
    .uci_alloc     (uci_alloc),
    .uci_ue        (uci_ue),
    .uci_harq      (uci_harq),
    .uci_rv        (uci_rv),
    .uci_ndi       (uci_ndi),
    .uci_start_sym (uci_start_sym),
    .uci_end_sym   (uci_end_sym),
    .uci_cot_share (uci_cot_share),
    .ev_uci_ok     (ev_uci_ok),
    .ev_crc_fail   (ev_crc_fail),
    .ev_no_match   (ev_no_match),
    .ev_below_thr  (ev_below_thr)
  );

  assign out_gated = {res_valid, res_bank, res_alloc, res_detected, res_ue, res_harq, res_ndi, res_rv,
                      res_start, res_end, uci_valid, uci_alloc, uci_ue, uci_harq, uci_rv, uci_ndi,
                      uci_start_sym, uci_end_sym, uci_cot_share, ev_uci_ok, ev_crc_fail, ev_no_match, ev_below_thr};

  logic        res_valid_free;
  logic        res_bank_free;
  logic        res_alloc_free;
  logic        res_detected_free;
  logic [5:0]  res_ue_free;
  logic [3:0]  res_harq_free;
  logic        res_ndi_free;
  logic [1:0]  res_rv_free;
  logic        res_start_free;
  logic        res_end_free;
  logic        uci_valid_free;
  logic        uci_alloc_free;
  logic [5:0]  uci_ue_free;
  logic [3:0]  uci_harq_free;
  logic [1:0]  uci_rv_free;
  logic        uci_ndi_free;
  logic [3:0]  uci_start_sym_free;
  logic [3:0]  uci_end_sym_free;
  logic        uci_cot_share_free;
  logic        ev_uci_ok_free;
  logic        ev_crc_fail_free;
  logic        ev_no_match_free;
  logic        ev_below_thr_free;

  uci_decoder dut_free (
    .clk           (clk),
    .rst           (rst),
    .clk_en        (clk_en_free),
    .ctx0          (ctx0),
    .ctx1          (ctx1),
    .ue_table      (ue_table),
    .ucil_valid    (ucil_valid),
    .ucil_bank     (ucil_bank),
    .ucil_alloc    (ucil_alloc),
    .ucil_qam16    (ucil_qam16),
    .ucil_idx      (ucil_idx),
    .ucil_llr      (ucil_llr),
    .ucil_first    (ucil_first),
    .ucil_last     (ucil_last),
    .res_valid     (res_valid_free),
    .res_bank      (res_bank_free),
    .res_alloc     (res_alloc_free),
    .res_detected  (res_detected_free),
    .res_ue        (res_ue_free),
    .res_harq      (res_harq_free),
    .res_ndi       (res_ndi_free),
    .res_rv        (res_rv_free),
    .res_start     (res_start_free),
    .res_end       (res_end_free),
    .uci_valid     (uci_valid_free),
    .uci_alloc     (uci_alloc_free),
    .uci_ue        (uci_ue_free),
    .uci_harq      (uci_harq_free),
    .uci_rv        (uci_rv_free),
    .uci_ndi       (uci_ndi_free),
    .uci_start_sym (uci_start_sym_free),
    .uci_end_sym   (uci_end_sym_free),
    .uci_cot_share (uci_cot_share_free),
    .ev_uci_ok     (ev_uci_ok_free),
    .ev_crc_fail   (ev_crc_fail_free),
    .ev_no_match   (ev_no_match_free),
    .ev_below_thr  (ev_below_thr_free)
  );

  assign out_free = {res_valid_free, res_bank_free, res_alloc_free, res_detected_free, res_ue_free, res_harq_free, res_ndi_free, res_rv_free, res_start_free, res_end_free, uci_valid_free, uci_alloc_free, uci_ue_free, uci_harq_free, uci_rv_free, uci_ndi_free, uci_start_sym_free, uci_end_sym_free, uci_cot_share_free, ev_uci_ok_free, ev_crc_fail_free, ev_no_match_free, ev_below_thr_free};

  // CHECKS
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;
  int          min_latency = MAX_LATENCY;
  int          max_latency = 0;
  logic [63:0] expected [$];
  int          last_cycle [$];
  logic        cot_reported = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check_field(input string name, input int actual, input int wanted);
    checks++;
    if (actual != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", name, actual, wanted));
    end
  endtask

  // Inputs change and outputs are sampled on the falling edge, which keeps
  // the gated copy free of races with the stimulus in every simulator.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst) begin
      cot_reported = 1'b0;
    end else begin
      checks++;
      if (out_gated !== out_free) begin
        fail($sformatf("gated outputs %h differ from free-running %h", out_gated, out_free));
      end
      if (clk_en !== clk_en_free) begin
        fail("clock enables differ");
      end
      if ($isunknown({out_gated, clk_en})) begin
        fail($sformatf("unknown output bits %b", out_gated));
      end
      if ((uci_valid || ev_uci_ok || ev_crc_fail || ev_no_match || ev_below_thr) && !res_valid) begin
        fail("report or event without a result");
      end
      if (uci_valid) begin
        cot_reported = uci_cot_share;
      end else if (uci_cot_share !== cot_reported) begin
        fail($sformatf("uci_cot_share is %b, last reported %b", uci_cot_share, cot_reported));
      end
      if (res_valid) begin
        if (expected.size() == 0) begin
          fail("result with none expected");
        end else begin
          logic [63:0] want;
          int          latency;
          want = expected.pop_front();
          latency = cycle - last_cycle.pop_front();
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency < min_latency) begin
            min_latency = latency;
          end
          check_field("latency within limit", int'(latency <= MAX_LATENCY), 1);
          check_field("res_bank", res_bank, want[0]);
          check_field("res_alloc", res_alloc, want[1]);
          check_field("res_detected", res_detected, want[2]);
          check_field("res_ue", res_ue, want[8:3]);
          check_field("res_harq", res_harq, want[12:9]);
          check_field("res_ndi", res_ndi, want[13]);
          check_field("res_rv", res_rv, want[15:14]);
          check_field("res_start", res_start, want[16]);
          check_field("res_end", res_end, want[17]);
          check_field("events", {ev_below_thr, ev_no_match, ev_crc_fail, ev_uci_ok}, want[21:18]);
          check_field("uci_valid", uci_valid, want[2]);
          if (want[2]) begin
            check_field("uci_alloc", uci_alloc, want[1]);
            check_field("uci_ue", uci_ue, want[8:3]);
            check_field("uci_harq", uci_harq, want[12:9]);
            check_field("uci_ndi", uci_ndi, want[13]);
            check_field("uci_rv", uci_rv, want[15:14]);
            check_field("uci_start_sym", uci_start_sym, want[16] ? 1 : 0);
            check_field("uci_end_sym", uci_end_sym, want[17] ? 12 : 13);
            check_field("uci_cot_share", uci_cot_share, want[22]);
          end
        end
      end
    end
  end

  // VECTORS
  logic [63:0] vectors [MAX_WORDS];
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/uci/vectors.hex";
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      vectors[i] = {OP_END, 60'd0};
    end
    $readmemh(path, vectors);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    for (int i = 0; i < MAX_WORDS; i++) begin
      logic [63:0] command;
      command = vectors[i];
      case (command[63:60])
        OP_UE: begin
          ue_table[command[37:32] * UE_ENTRY_W +: UE_ENTRY_W] <= command[16:0];
        end
        OP_CTX: begin
          if (command[32]) begin
            ctx1[CTX_NOISE + 16 * command[33] +: 16] <= command[15:0];
            ctx1[CTX_THR_SCALE + 8 * command[33] +: 8] <= command[23:16];
          end else begin
            ctx0[CTX_NOISE + 16 * command[33] +: 16] <= command[15:0];
            ctx0[CTX_THR_SCALE + 8 * command[33] +: 8] <= command[23:16];
          end
        end
        OP_RE: begin
          repeat (int'(command[47:32])) @(negedge clk);
          ucil_valid <= 1'b1;
          ucil_first <= command[31];
          ucil_last <= command[30];
          ucil_bank <= command[29];
          ucil_alloc <= command[28];
          ucil_qam16 <= command[27];
          ucil_idx <= command[26:20];
          ucil_llr <= command[15:0];
          @(negedge clk);
          ucil_valid <= 1'b0;
          ucil_first <= 1'b0;
          ucil_last <= 1'b0;
          if (command[30]) begin
            last_cycle.push_back(cycle);
          end
        end
        OP_EXPECT: begin
          expected.push_back(command);
        end
        OP_WAIT: begin
          repeat (2 * MAX_LATENCY) @(negedge clk);
        end
        OP_RESET: begin
          // Results still due are lost with the reset
          expected.delete();
          last_cycle.delete();
          rst <= 1'b1;
          repeat (int'(command[15:0])) @(negedge clk);
          rst <= 1'b0;
        end
        default: begin
          break;
        end
      endcase
    end

    repeat (10) @(negedge clk);
    check_field("results left unchecked", expected.size(), 0);
    if (errors == 0) begin
      $display("uci: %0d checks, all passed", checks);
      $display("uci: %0d to %0d cycles from the last RE to the result", min_latency, max_latency);
      $display("BENCH PASS");
    end else begin
      $display("uci: %0d checks, %0d failed", checks, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
