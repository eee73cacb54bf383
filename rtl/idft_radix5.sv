// Five-point transforms over consecutive inputs, results times four.
module idft_radix5 #(
  parameter int IN_W = 22,
  parameter int OUT_W = 26
) (
  input  logic                    clk,      // ticks once per step
  input  logic                    rst,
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
  // Seven elements, element 6 the oldest. The five inputs of a block are
  // read at elements 4 to 0 two steps before the first reaches element 6,
  // and the four later results replace the inputs that would move into
  // elements 6 to 3. Odd elements hold the complement of their value, as in
  // the radix-2 delay lines.
  logic                    chain_valid [7];
  logic                    chain_raw   [7];
  logic                    chain_first [7];   // first input of a block
  logic                    chain_m240  [7];
  logic signed [OUT_W-1:0] chain_i     [7];
  logic signed [OUT_W-1:0] chain_q     [7];

  logic [2:0] in_position;
  logic       launch;

  assign launch = chain_valid[4] && chain_raw[4] && chain_first[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_position <= '0;
    end else if (in_valid) begin
      in_position <= (in_position == 3'd4) ? 3'd0 : in_position + 3'd1;
    end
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

  assign x0_i = SUM_W'(chain_i[4]);
  assign x0_q = SUM_W'(chain_q[4]);
  assign x1_i = SUM_W'(~chain_i[3]);
  assign x1_q = SUM_W'(~chain_q[3]);
  assign x2_i = SUM_W'(chain_i[2]);
  assign x2_q = SUM_W'(chain_q[2]);
  assign x3_i = SUM_W'(~chain_i[1]);
  assign x3_q = SUM_W'(~chain_q[1]);
  assign x4_i = SUM_W'(chain_i[0]);
  assign x4_q = SUM_W'(chain_q[0]);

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
  logic                     s2_valid;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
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

  // RESULTS
  // y1, y4 = real + m2 +- j (m3 + m4), y2, y3 = real - m2 +- j (m3 - m5)
  logic signed [OUT_W-1:0]  y1_i;
  logic signed [OUT_W-1:0]  y1_q;
  logic signed [OUT_W-1:0]  y2_i;
  logic signed [OUT_W-1:0]  y2_q;
  logic signed [OUT_W-1:0]  y3_i;
  logic signed [OUT_W-1:0]  y3_q;
  logic signed [OUT_W-1:0]  y4_i;
  logic signed [OUT_W-1:0]  y4_q;

  assign y1_i = OUT_W'(s2_real_i + s2_m2_i - s2_m3_q - s2_m4_q);
  assign y1_q = OUT_W'(s2_real_q + s2_m2_q + s2_m3_i + s2_m4_i);
  assign y4_i = OUT_W'(s2_real_i + s2_m2_i + s2_m3_q + s2_m4_q);
  assign y4_q = OUT_W'(s2_real_q + s2_m2_q - s2_m3_i - s2_m4_i);
  assign y2_i = OUT_W'(s2_real_i - s2_m2_i - s2_m3_q + s2_m5_q);
  assign y2_q = OUT_W'(s2_real_q - s2_m2_q + s2_m3_i - s2_m5_i);
  assign y3_i = OUT_W'(s2_real_i - s2_m2_i + s2_m3_q - s2_m5_q);
  assign y3_q = OUT_W'(s2_real_q - s2_m2_q - s2_m3_i + s2_m5_i);

  // CHAIN UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 7; k++) begin
        chain_valid[k] <= 1'b0;
        chain_raw[k] <= 1'b0;
        chain_first[k] <= 1'b0;
      end
    end else begin
      for (int k = 6; k > 0; k--) begin
        chain_valid[k] <= chain_valid[k-1];
        chain_raw[k] <= chain_raw[k-1];
        chain_first[k] <= chain_first[k-1];
      end
      chain_valid[0] <= in_valid;
      chain_raw[0] <= 1'b1;
      chain_first[0] <= in_position == 3'd0;
      if (s2_valid) begin
        for (int k = 3; k < 7; k++) begin
          chain_valid[k] <= 1'b1;
          chain_raw[k] <= 1'b0;
          chain_first[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 6; k > 0; k--) begin
      chain_m240[k] <= chain_m240[k-1];
      chain_i[k] <= ~chain_i[k-1];
      chain_q[k] <= ~chain_q[k-1];
    end
    chain_m240[0] <= in_m240;
    chain_i[0] <= OUT_W'(in_i);
    chain_q[0] <= OUT_W'(in_q);
    if (s2_valid) begin
      for (int k = 3; k < 7; k++) begin
        chain_m240[k] <= s2_m240;
      end
      chain_i[6] <= y1_i;
      chain_q[6] <= y1_q;
      chain_i[5] <= ~y2_i;
      chain_q[5] <= ~y2_q;
      chain_i[4] <= y3_i;
      chain_q[4] <= y3_q;
      chain_i[3] <= ~y4_i;
      chain_q[3] <= ~y4_q;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid || (chain_valid[6] && !chain_raw[6]);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      out_i <= OUT_W'(s2_dc_i <<< 2);
      out_q <= OUT_W'(s2_dc_q <<< 2);
      out_m240 <= s2_m240;
    end else begin
      out_i <= chain_i[6];
      out_q <= chain_q[6];
      out_m240 <= chain_m240[6];
    end
  end

  always_comb begin
    busy = s1_valid || s2_valid || out_valid;
    for (int k = 0; k < 7; k++) begin
      busy = busy || chain_valid[k];
    end
  end

endmodule
