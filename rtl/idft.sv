// Transform-precoding IDFT of 120 or 240 points, prime-factor 16 (8) x 3 x 5.
module idft
  import aulrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  output logic             clk_en,
  input  logic             scan_en,
  input  logic [CTX_W-1:0] ctx0,
  input  logic [CTX_W-1:0] ctx1,
  input  logic             in_valid,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic [3:0]       in_sym,
  input  logic             in_alloc,
  input  logic [7:0]       in_index,
  input  logic             in_last,
  input  logic             in_bank,
  output logic             out_valid,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q,
  output logic [3:0]       out_sym,
  output logic             out_alloc,
  output logic [7:0]       out_index,
  output logic             out_last,
  output logic             out_bank
);

  // INPUT HOLD
  // A point waits here for the next step, at most one cycle.
  logic               in_m240;
  logic               hold_valid;
  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;
  logic               hold_m240;
  logic               between;     // the last point taken closed a symbol
  logic               step;
  logic               after_step;
  logic               flush;
  logic               pipe_busy;

  assign in_m240 = ctx_m240(in_bank ? ctx1 : ctx0);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      between <= 1'b1;
    end else begin
      if (in_valid) begin
        hold_valid <= 1'b1;
        between <= in_last;
      end else if (step) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_i <= in_i;
      hold_q <= in_q;
      hold_m240 <= in_m240;
    end
  end

  // STEP
  // The whole transform advances by one point per step, and steps are never
  // in adjacent cycles. Between symbols, steps without a point drain the
  // delay lines, so a symbol leaves without waiting for the next one.
  assign flush = between && pipe_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
      after_step <= 1'b0;
    end else begin
      step <= !step && (in_valid || hold_valid || flush);
      after_step <= step;
    end
  end

  // The stages' registers take this clock, so the delay lines need no
  // enable multiplexer. It stays open in reset for the synchronous resets
  // behind it.
  logic step_clk;

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (step | rst),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  // 16-POINT (8-POINT) PART
  logic               a_valid;
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic               a_m240;
  logic               a_busy;
  logic               b_valid;
  logic signed [17:0] b_i;
  logic signed [17:0] b_q;
  logic               b_m240;
  logic               b_next_m240;
  logic               b_busy;
  logic               r1_valid;
  logic signed [18:0] r1_i;
  logic signed [18:0] r1_q;
  logic               r1_m240;
  logic               r1_busy;
  logic               c_valid;
  logic signed [19:0] c_i;
  logic signed [19:0] c_q;
  logic               c_m240;
  logic               c_busy;
  logic               d_valid;
  logic signed [20:0] d_i;
  logic signed [20:0] d_q;
  logic               d_m240;
  logic               d_next_m240;
  logic               d_busy;

  idft_radix2 #(.DELAY(120), .IN_W(16), .OUT_W(17), .BYPASS_120(1'b1)) u_stage_a (
    .clk       (step_clk),
    .rst       (rst),
    .in_valid  (hold_valid),
    .in_i      (hold_i),
    .in_q      (hold_q),
    .in_m240   (hold_m240),
    .out_valid (a_valid),
    .out_i     (a_i),
    .out_q     (a_q),
    .out_m240  (a_m240),
    .next_m240 (),
    .busy      (a_busy)
  );

  idft_radix2 #(.DELAY(60), .IN_W(17), .OUT_W(18), .MINUS_J_240(1'b1)) u_stage_b (
    .clk       (step_clk),
    .rst       (rst),
    .in_valid  (a_valid),
    .in_i      (a_i),
    .in_q      (a_q),
    .in_m240   (a_m240),
    .out_valid (b_valid),
    .out_i     (b_i),
    .out_q     (b_q),
    .out_m240  (b_m240),
    .next_m240 (b_next_m240),
    .busy      (b_busy)
  );

  idft_rotate #(.BOUNDARY(1'b0), .IN_W(18), .OUT_W(19)) u_rotate_inner (
    .clk        (clk),
    .step_clk   (step_clk),
    .rst        (rst),
    .step       (step),
    .after_step (after_step),
    .in_valid   (b_valid),
    .in_i       (b_i),
    .in_q       (b_q),
    .in_m240    (b_m240),
    .next_m240  (b_next_m240),
    .out_valid  (r1_valid),
    .out_i      (r1_i),
    .out_q      (r1_q),
    .out_m240   (r1_m240),
    .busy       (r1_busy)
  );

  idft_radix2 #(.DELAY(30), .IN_W(19), .OUT_W(20)) u_stage_c (
    .clk       (step_clk),
    .rst       (rst),
    .in_valid  (r1_valid),
    .in_i      (r1_i),
    .in_q      (r1_q),
    .in_m240   (r1_m240),
    .out_valid (c_valid),
    .out_i     (c_i),
    .out_q     (c_q),
    .out_m240  (c_m240),
    .next_m240 (),
    .busy      (c_busy)
  );

  idft_radix2 #(.DELAY(15), .IN_W(20), .OUT_W(21), .MINUS_J(1'b1)) u_stage_d (
    .clk       (step_clk),
    .rst       (rst),
    .in_valid  (c_valid),
    .in_i      (c_i),
    .in_q      (c_q),
    .in_m240   (c_m240),
    .out_valid (d_valid),
    .out_i     (d_i),
    .out_q     (d_q),
    .out_m240  (d_m240),
    .next_m240 (d_next_m240),
    .busy      (d_busy)
  );

  // 15-POINT PART
  logic               r2_valid;
  logic signed [18:0] r2_i;
  logic signed [18:0] r2_q;
  logic               r2_m240;
  logic               r2_busy;
  logic               t3_valid;
  logic signed [21:0] t3_i;
  logic signed [21:0] t3_q;
  logic               t3_m240;
  logic               t3_busy;
  logic               t5_valid;
  logic signed [25:0] t5_i;
  logic signed [25:0] t5_q;
  logic               t5_m240;
  logic               t5_busy;

  idft_rotate #(.BOUNDARY(1'b1), .IN_W(21), .OUT_W(19)) u_rotate_boundary (
    .clk        (clk),
    .step_clk   (step_clk),
    .rst        (rst),
    .step       (step),
    .after_step (after_step),
    .in_valid   (d_valid),
    .in_i       (d_i),
    .in_q       (d_q),
    .in_m240    (d_m240),
    .next_m240  (d_next_m240),
    .out_valid  (r2_valid),
    .out_i      (r2_i),
    .out_q      (r2_q),
    .out_m240   (r2_m240),
    .busy       (r2_busy)
  );

  idft_radix3 #(.IN_W(19), .OUT_W(22)) u_radix3 (
    .clk       (step_clk),
    .rst       (rst),
    .in_valid  (r2_valid),
    .in_i      (r2_i),
    .in_q      (r2_q),
    .in_m240   (r2_m240),
    .out_valid (t3_valid),
    .out_i     (t3_i),
    .out_q     (t3_q),
    .out_m240  (t3_m240),
    .busy      (t3_busy)
  );

  idft_radix5 #(.IN_W(22), .OUT_W(26)) u_radix5 (
    .clk       (step_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (t3_valid),
    .in_i      (t3_i),
    .in_q      (t3_q),
    .in_m240   (t3_m240),
    .out_valid (t5_valid),
    .out_i     (t5_i),
    .out_q     (t5_q),
    .out_m240  (t5_m240),
    .busy      (t5_busy)
  );

  assign pipe_busy = a_busy || b_busy || r1_busy || c_busy || d_busy || r2_busy || t3_busy || t5_busy;

  // REORDER
  logic reorder_busy;

  idft_reorder u_reorder (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst),
    .after_step (after_step),
    .tag_push   (in_valid && in_index == 8'd0),
    .tag_sym    (in_sym),
    .tag_alloc  (in_alloc),
    .tag_bank   (in_bank),
    .tag_m240   (in_m240),
    .in_valid   (t5_valid),
    .in_i       (t5_i),
    .in_q       (t5_q),
    .in_m240    (t5_m240),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_sym    (out_sym),
    .out_alloc  (out_alloc),
    .out_index  (out_index),
    .out_last   (out_last),
    .out_bank   (out_bank),
    .busy       (reorder_busy)
  );

  assign clk_en = in_valid || hold_valid || step || after_step || pipe_busy || reorder_busy;

endmodule
