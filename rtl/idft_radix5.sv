// Five-point transforms over consecutive inputs, results times four.
module idft_radix5 #(
  parameter int IN_W = 22,
  parameter int OUT_W = 26
) (
  input  logic                    clk,      // ticks once per step
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  input  logic                    in_m240,
  output logic                    out_valid,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q,
  output logic                    out_m240,
  output logic                    busy
);

  localparam int SUM_W = IN_W + 3;
  localparam int WIDE_W = OUT_W + 2;

  // Q14 constants, taken with a Q12 shift so that products come out times four
  localparam logic signed [15:0] COS_DIFF = 16'sd9159;    // (cos 72 - cos 144) / 2
  localparam logic signed [15:0] SIN_F = 16'sd9630;       // sin 144
  localparam logic signed [15:0] SIN_E_MINUS_F = 16'sd5952;
  localparam logic signed [15:0] SIN_E_PLUS_F = 16'sd25212;

  // CHAIN
  // Five inputs, element 4 the oldest. A block is complete when its first
  // input reaches element 4. Even elements hold the complement of their
  // value, so that most taps need no inverter.
  logic                   chain_valid [5];
  logic                   chain_first [5];   // first input of a block
  logic                   chain_m240  [5];
  logic signed [IN_W-1:0] chain_i     [5];
  logic signed [IN_W-1:0] chain_q     [5];

  logic [2:0] in_position;
  logic       launch;

  assign launch = chain_valid[4] && chain_first[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_position <= '0;
    end else if (in_valid) begin
      in_position <= (in_position == 3'd4) ? 3'd0 : in_position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 5; k++) begin
        chain_valid[k] <= 1'b0;
        chain_first[k] <= 1'b0;
      end
    end else begin
      for (int k = 4; k > 0; k--) begin
        chain_valid[k] <= chain_valid[k-1];
        chain_first[k] <= chain_first[k-1];
      end
      chain_valid[0] <= in_valid;
      chain_first[0] <= in_position == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 4; k > 0; k--) begin
      chain_m240[k] <= chain_m240[k-1];
      chain_i[k] <= ~chain_i[k-1];
      chain_q[k] <= ~chain_q[k-1];
    end
    chain_m240[0] <= in_m240;
    chain_i[0] <= ~in_i;
    chain_q[0] <= ~in_q;
  end

  // STAGE 1: SUMS AND DIFFERENCES OF THE PAIRED INPUTS
  logic signed [SUM_W-1:0] x0_i;
  logic signed [SUM_W-1:0] x0_q;
  logic signed [SUM_W-1:0] x1_i;
  logic signed [SUM_W-1:0] x1_q;
  logic signed [SUM_W-1:0] x2_i;
  logic signed [SUM_W-1:0] x2_q;
  logic signed [SUM_W-1:0] x3_i;
  logic signed [SUM_W-1:0] x3_q;
  logic signed [SUM_W-1:0] x4_i;
  logic signed [SUM_W-1:0] x4_q;

  assign x0_i = SUM_W'(~chain_i[4]);
  assign x0_q = SUM_W'(~chain_q[4]);
  assign x1_i = SUM_W'(chain_i[3]);
  assign x1_q = SUM_W'(chain_q[3]);
  assign x2_i = SUM_W'(~chain_i[2]);
  assign x2_q = SUM_W'(~chain_q[2]);
  assign x3_i = SUM_W'(chain_i[1]);
  assign x3_q = SUM_W'(chain_q[1]);
  assign x4_i = SUM_W'(~chain_i[0]);
  assign x4_q = SUM_W'(~chain_q[0]);

  logic                    s1_valid;
  logic                    s1_m240;
  logic signed [SUM_W-1:0] s1_x0_i;
  logic signed [SUM_W-1:0] s1_x0_q;
  logic signed [SUM_W-1:0] s1_sum_i;        // x1 + x2 + x3 + x4
  logic signed [SUM_W-1:0] s1_sum_q;
  logic signed [SUM_W-1:0] s1_cos_i;        // x1 + x4 - x2 - x3
  logic signed [SUM_W-1:0] s1_cos_q;
  logic signed [SUM_W-1:0] s1_sin_i;        // x1 - x4 + x2 - x3
  logic signed [SUM_W-1:0] s1_sin_q;
  logic signed [SUM_W-1:0] s1_diff14_i;     // x1 - x4
  logic signed [SUM_W-1:0] s1_diff14_q;
  logic signed [SUM_W-1:0] s1_diff23_i;     // x2 - x3
  logic signed [SUM_W-1:0] s1_diff23_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    s1_m240 <= chain_m240[4];
    s1_x0_i <= x0_i;
    s1_x0_q <= x0_q;
    s1_sum_i <= x1_i + x4_i + x2_i + x3_i;
    s1_sum_q <= x1_q + x4_q + x2_q + x3_q;
    s1_cos_i <= x1_i + x4_i - x2_i - x3_i;
    s1_cos_q <= x1_q + x4_q - x2_q - x3_q;
    s1_sin_i <= x1_i - x4_i + x2_i - x3_i;
    s1_sin_q <= x1_q - x4_q + x2_q - x3_q;
    s1_diff14_i <= x1_i - x4_i;
    s1_diff14_q <= x1_q - x4_q;
    s1_diff23_i <= x2_i - x3_i;
    s1_diff23_q <= x2_q - x3_q;
  end

  // STAGE 2: DC TERM, REAL PART AND CONSTANT PRODUCTS
  logic                     s2_m240;
  logic signed [WIDE_W-1:0] s2_dc_i;
  logic signed [WIDE_W-1:0] s2_dc_q;
  logic signed [WIDE_W-1:0] s2_real_i;      // 4 x0 - sum
  logic signed [WIDE_W-1:0] s2_real_q;
  logic signed [WIDE_W-1:0] s2_m2_i;
  logic signed [WIDE_W-1:0] s2_m2_q;
  logic signed [WIDE_W-1:0] s2_m3_i;
  logic signed [WIDE_W-1:0] s2_m3_q;
  logic signed [WIDE_W-1:0] s2_m4_i;
  logic signed [WIDE_W-1:0] s2_m4_q;
  logic signed [WIDE_W-1:0] s2_m5_i;
  logic signed [WIDE_W-1:0] s2_m5_q;

  function automatic logic signed [WIDE_W-1:0] times(input logic signed [SUM_W-1:0] x,
                                                      input logic signed [15:0] c);
    logic signed [SUM_W+15:0] product;
    product = x * c + (SUM_W+16)'(2048);
    return WIDE_W'(product >>> 12);
  endfunction

  // The products of a block are held for its five outputs, so this stage
  // takes a clock of its own that ticks only when a block arrives.
  logic block_clk;

  clock_gate u_block_gate (
    .clk     (clk),
    .en      (s1_valid | rst),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    s2_m240 <= s1_m240;
    s2_dc_i <= WIDE_W'(s1_x0_i) + WIDE_W'(s1_sum_i);
    s2_dc_q <= WIDE_W'(s1_x0_q) + WIDE_W'(s1_sum_q);
    s2_real_i <= (WIDE_W'(s1_x0_i) <<< 2) - WIDE_W'(s1_sum_i);
    s2_real_q <= (WIDE_W'(s1_x0_q) <<< 2) - WIDE_W'(s1_sum_q);
    s2_m2_i <= times(s1_cos_i, COS_DIFF);
    s2_m2_q <= times(s1_cos_q, COS_DIFF);
    s2_m3_i <= times(s1_sin_i, SIN_F);
    s2_m3_q <= times(s1_sin_q, SIN_F);
    s2_m4_i <= times(s1_diff14_i, SIN_E_MINUS_F);
    s2_m4_q <= times(s1_diff14_q, SIN_E_MINUS_F);
    s2_m5_i <= times(s1_diff23_i, SIN_E_PLUS_F);
    s2_m5_q <= times(s1_diff23_q, SIN_E_PLUS_F);
  end

  // OUTPUT
  // The outputs leave in the order y0 to y4, one per step, from the held
  // block: y1, y4 = real + m2 +- j (m3 + m4) and y2, y3 = real - m2 +- j (m3 - m5).
  logic [2:0] phase;
  logic       sending;
  logic       first_pair;   // y1 or y4
  logic       plus_j;       // y1 or y2

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      sending <= 1'b0;
    end else if (s1_valid) begin
      phase <= '0;
      sending <= 1'b1;
    end else if (sending) begin
      phase <= phase + 3'd1;
      if (phase == 3'd4) begin
        sending <= 1'b0;
      end
    end
  end

  assign first_pair = phase == 3'd1 || phase == 3'd4;
  assign plus_j = phase == 3'd1 || phase == 3'd2;

  logic signed [WIDE_W-1:0] cos_term_i;
  logic signed [WIDE_W-1:0] cos_term_q;
  logic signed [WIDE_W-1:0] sin_main_i;
  logic signed [WIDE_W-1:0] sin_main_q;
  logic signed [WIDE_W-1:0] sin_side_i;
  logic signed [WIDE_W-1:0] sin_side_q;
  logic signed [OUT_W-1:0]  sum_i;
  logic signed [OUT_W-1:0]  sum_q;

  // The j of the sine terms moves Q into I with a minus and I into Q
  assign cos_term_i = first_pair ? s2_m2_i : -s2_m2_i;
  assign cos_term_q = first_pair ? s2_m2_q : -s2_m2_q;
  assign sin_main_i = plus_j ? -s2_m3_q : s2_m3_q;
  assign sin_main_q = plus_j ? s2_m3_i : -s2_m3_i;
  assign sin_side_i = first_pair ? (plus_j ? -s2_m4_q : s2_m4_q) : (plus_j ? s2_m5_q : -s2_m5_q);
  assign sin_side_q = first_pair ? (plus_j ? s2_m4_i : -s2_m4_i) : (plus_j ? -s2_m5_i : s2_m5_i);
  assign sum_i = OUT_W'(s2_real_i + cos_term_i + sin_main_i + sin_side_i);
  assign sum_q = OUT_W'(s2_real_q + cos_term_q + sin_main_q + sin_side_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      out_i <= OUT_W'(s2_dc_i <<< 2);
      out_q <= OUT_W'(s2_dc_q <<< 2);
    end else begin
      out_i <= sum_i;
      out_q <= sum_q;
    end
    out_m240 <= s2_m240;
  end

  always_comb begin
    busy = s1_valid || sending || out_valid;
    for (int k = 0; k < 5; k++) begin
      busy = busy || chain_valid[k];
    end
  end

endmodule
