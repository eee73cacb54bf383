// Unit testbench of the soft demapper against the model's vectors.
`timescale 1ns/1ps
module tb_demap;
  import aulrx_pkg::*;

  localparam int MAX_CASES = 8;
  localparam int MAX_INPUTS = 16384;
  localparam int MAX_UCI = 1024;
  localparam int MAX_STAGE = 16384;

  logic clk = 1'b0;
  logic gclk;
  logic rst = 1'b1;
  logic clk_en;

  always #0.465 clk = ~clk;

  logic [CTX_W-1:0] ctx0;
  logic [CTX_W-1:0] ctx1;
  logic             in_valid;
  logic [15:0]      in_i;
  logic [15:0]      in_q;
  logic [3:0]       in_sym;
  logic             in_alloc;
  logic [7:0]       in_index;
  logic             in_last;
  logic             in_bank;
  logic             stg_wr_valid;
  logic             stg_wr_bank;
  logic [7:0]       stg_wr_row;
  logic [3:0]       stg_wr_col;
  logic             stg_wr_qam16;
  logic [15:0]      stg_wr_llr;
  logic             stg_wr_last;
  logic             ucil_valid;
  logic             ucil_bank;
  logic             ucil_alloc;
  logic             ucil_qam16;
  logic [6:0]       ucil_idx;
  logic [15:0]      ucil_llr;
  logic             ucil_first;
  logic             ucil_last;

  // The unit runs behind its own clock gate, as in the top.
  clock_gate u_gate (.clk(clk), .en(clk_en | rst), .test_en(1'b0), .gclk(gclk));

  soft_demap dut (
    .clk          (gclk),
    .rst          (rst),
    .clk_en       (clk_en),
    .ctx0         (ctx0),
    .ctx1         (ctx1),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_sym       (in_sym),
    .in_alloc     (in_alloc),
    .in_index     (in_index),
    .in_last      (in_last),
    .in_bank      (in_bank),
    .stg_wr_valid (stg_wr_valid),
    .stg_wr_bank  (stg_wr_bank),
    .stg_wr_row   (stg_wr_row),
    .stg_wr_col   (stg_wr_col),
    .stg_wr_qam16 (stg_wr_qam16),
    .stg_wr_llr   (stg_wr_llr),
    .stg_wr_last  (stg_wr_last),
    .ucil_valid   (ucil_valid),
    .ucil_bank    (ucil_bank),
    .ucil_alloc   (ucil_alloc),
    .ucil_qam16   (ucil_qam16),
    .ucil_idx     (ucil_idx),
    .ucil_llr     (ucil_llr),
    .ucil_first   (ucil_first),
    .ucil_last    (ucil_last)
  );

  // VECTORS
  logic [CTX_W-1:0] contexts [2*MAX_CASES];
  logic [51:0]      inputs [MAX_INPUTS];
  logic [31:0]      uci_expected [MAX_UCI];
  logic [31:0]      stage_expected [MAX_STAGE];
  logic [31:0]      counts [4];

  int errors = 0;
  int uci_seen = 0;
  int stage_seen = 0;

  // CHECKS
  always @(posedge clk) begin
    if (!rst && ucil_valid) begin
      if (uci_seen >= counts[2] ||
          {ucil_bank, ucil_alloc, ucil_qam16, ucil_idx, ucil_llr, 1'b0, ucil_first, ucil_last}
            !== uci_expected[uci_seen][28:0]) begin
        errors++;
        $display("MISMATCH ucil %0d: got bank %0d alloc %0d qam16 %0d idx %0d llr %h first %0d last %0d, expected %h",
                 uci_seen, ucil_bank, ucil_alloc, ucil_qam16, ucil_idx, ucil_llr, ucil_first,
                 ucil_last, uci_expected[uci_seen]);
      end
      uci_seen++;
    end
    if (!rst && stg_wr_valid) begin
      if (stage_seen >= counts[3] ||
          {stg_wr_bank, stg_wr_row, stg_wr_col, stg_wr_qam16, stg_wr_llr, stg_wr_last}
            !== stage_expected[stage_seen][30:0]) begin
        errors++;
        $display("MISMATCH staging %0d: got bank %0d row %0d col %0d qam16 %0d llr %h last %0d, expected %h",
                 stage_seen, stg_wr_bank, stg_wr_row, stg_wr_col, stg_wr_qam16, stg_wr_llr,
                 stg_wr_last, stage_expected[stage_seen]);
      end
      stage_seen++;
    end
  end

  // STIMULUS
  // One point at most every two cycles, with random extra gaps.
  int seed;
  int case_now;
  logic [51:0] word;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/demap/counts.hex", counts);
    $readmemh("tests/cases/demap/contexts.hex", contexts);
    $readmemh("tests/cases/demap/inputs.hex", inputs);
    $readmemh("tests/cases/demap/ucil.hex", uci_expected);
    $readmemh("tests/cases/demap/staging.hex", stage_expected);
    if ($test$plusargs("corrupt")) begin
      stage_expected[100] = stage_expected[100] ^ 32'h2;
    end

    in_valid = 1'b0;
    {in_i, in_q, in_sym, in_alloc, in_index, in_last, in_bank} = '0;
    ctx0 = '0;
    ctx1 = '0;
    case_now = -1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int n = 0; n < int'(counts[1]); n++) begin
      word = inputs[n];
      if (int'(word[51:48]) != case_now) begin
        repeat (12) @(negedge clk);
        case_now = int'(word[51:48]);
        ctx0 = contexts[2 * case_now];
        ctx1 = contexts[2 * case_now + 1];
        repeat (2) @(negedge clk);
      end
      in_valid = 1'b1;
      in_bank = word[47];
      in_alloc = word[46];
      in_last = word[45];
      in_index = word[44:37];
      in_sym = word[36:33];
      in_q = word[31:16];
      in_i = word[15:0];
      @(negedge clk);
      in_valid = 1'b0;
      in_i = 16'hxxxx;
      in_q = 16'hxxxx;
      repeat (1 + (($urandom % 4 == 0) ? $urandom % 5 : 0)) @(negedge clk);
    end

    repeat (20) @(negedge clk);
    if (uci_seen != int'(counts[2])) begin
      errors++;
      $display("MISMATCH ucil count %0d, expected %0d", uci_seen, counts[2]);
    end
    if (stage_seen != int'(counts[3])) begin
      errors++;
      $display("MISMATCH staging count %0d, expected %0d", stage_seen, counts[3]);
    end
    if (clk_en) begin
      errors++;
      $display("MISMATCH clk_en still high when idle");
    end
    $display("demap: %0d points, %0d UCI writes, %0d staging writes, %0d errors",
             counts[1], uci_seen, stage_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
