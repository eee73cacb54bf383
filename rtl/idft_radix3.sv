// Three-point transforms over 15-point blocks, results doubled.
module idft_radix3 #(
  parameter int IN_W = 19,
  parameter int OUT_W = 22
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

  localparam logic signed [15:0] SQRT3_HALF = 16'sd14189;   // Q14

  // BLOCK CHAIN
  // Three lines of five in series, element 14 the oldest. A block's three
  // inputs of one position reach elements 14, 9 and 4 together. They are
  // read two steps earlier at elements 12, 7 and 2, and the two later
  // results replace the inputs that would move into elements 10 and 5.
  // Even elements hold the complement of their value, so that the taps and
  // the stage before need no inverters.
  logic                    chain_valid [15];
  logic                    chain_raw   [15];   // an input, not yet transformed
  logic                    chain_m240  [15];
  logic signed [OUT_W-1:0] chain_i     [15];
  logic signed [OUT_W-1:0] chain_q     [15];

  // LAUNCH
  logic                    launch;
  logic [2:0]              position;   // within the block, 0 to 4
  logic [1:0]              rotation;   // position modulo 3
  logic signed [OUT_W-1:0] e0_i;
  logic signed [OUT_W-1:0] e0_q;
  logic signed [OUT_W-1:0] e1_i;
  logic signed [OUT_W-1:0] e1_q;
  logic signed [OUT_W-1:0] e2_i;
  logic signed [OUT_W-1:0] e2_q;

  assign launch = chain_valid[12] && chain_raw[12];
  assign e0_i = ~chain_i[12];
  assign e0_q = ~chain_q[12];
  assign e1_i = chain_i[7];
  assign e1_q = chain_q[7];
  assign e2_i = ~chain_i[2];
  assign e2_q = ~chain_q[2];

  always_comb begin
    case (position)
      3'd1: rotation = 2'd1;
      3'd2: rotation = 2'd2;
      3'd4: rotation = 2'd1;
      default: rotation = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (launch) begin
      position <= (position == 3'd4) ? 3'd0 : position + 3'd1;
    end
  end

  // STAGE 1: INPUT ORDER AND PRE-ADDITION
  // The prime-factor map gives the inputs of position m in the rotated
  // order (m mod 3), so x0, x1 and x2 are chosen by a multiplexer.
  logic                    s1_valid;
  logic                    s1_m240;
  logic signed [OUT_W-1:0] s1_x0_i;
  logic signed [OUT_W-1:0] s1_x0_q;
  logic signed [OUT_W-1:0] s1_sum_i;
  logic signed [OUT_W-1:0] s1_sum_q;
  logic signed [OUT_W-1:0] s1_diff_i;
  logic signed [OUT_W-1:0] s1_diff_q;
  logic signed [OUT_W-1:0] x0_i;
  logic signed [OUT_W-1:0] x0_q;
  logic signed [OUT_W-1:0] x1_i;
  logic signed [OUT_W-1:0] x1_q;
  logic signed [OUT_W-1:0] x2_i;
  logic signed [OUT_W-1:0] x2_q;

  always_comb begin
    case (rotation)
      2'd1: begin
        x0_i = e1_i;
        x0_q = e1_q;
        x1_i = e0_i;
        x1_q = e0_q;
        x2_i = e2_i;
        x2_q = e2_q;
      end
      2'd2: begin
        x0_i = e2_i;
        x0_q = e2_q;
        x1_i = e1_i;
        x1_q = e1_q;
        x2_i = e0_i;
        x2_q = e0_q;
      end
      default: begin
        x0_i = e0_i;
        x0_q = e0_q;
        x1_i = e2_i;
        x1_q = e2_q;
        x2_i = e1_i;
        x2_q = e1_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    s1_m240 <= chain_m240[12];
    s1_x0_i <= x0_i;
    s1_x0_q <= x0_q;
    s1_sum_i <= x1_i + x2_i;
    s1_sum_q <= x1_q + x2_q;
    s1_diff_i <= x1_i - x2_i;
    s1_diff_q <= x1_q - x2_q;
  end

  // STAGE 2: DC TERM, REAL PART AND SINE PRODUCT
  logic                    s2_valid;
  logic                    s2_m240;
  logic signed [OUT_W-1:0] s2_dc_i;
  logic signed [OUT_W-1:0] s2_dc_q;
  logic signed [OUT_W-1:0] s2_real_i;
  logic signed [OUT_W-1:0] s2_real_q;
  logic signed [OUT_W-1:0] s2_sine_i;
  logic signed [OUT_W-1:0] s2_sine_q;
  logic signed [OUT_W+15:0] sine_i;
  logic signed [OUT_W+15:0] sine_q;

  assign sine_i = s1_diff_i * SQRT3_HALF + (OUT_W+16)'(4096);
  assign sine_q = s1_diff_q * SQRT3_HALF + (OUT_W+16)'(4096);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_m240 <= s1_m240;
    s2_dc_i <= s1_x0_i + s1_sum_i;
    s2_dc_q <= s1_x0_q + s1_sum_q;
    s2_real_i <= (s1_x0_i <<< 1) - s1_sum_i;
    s2_real_q <= (s1_x0_q <<< 1) - s1_sum_q;
    s2_sine_i <= OUT_W'(sine_i >>> 13);
    s2_sine_q <= OUT_W'(sine_q >>> 13);
  end

  // RESULTS
  logic signed [OUT_W-1:0] y1_i;
  logic signed [OUT_W-1:0] y1_q;
  logic signed [OUT_W-1:0] y2_i;
  logic signed [OUT_W-1:0] y2_q;

  assign y1_i = s2_real_i - s2_sine_q;
  assign y1_q = s2_real_q + s2_sine_i;
  assign y2_i = s2_real_i + s2_sine_q;
  assign y2_q = s2_real_q - s2_sine_i;

  // CHAIN UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 15; k++) begin
        chain_valid[k] <= 1'b0;
        chain_raw[k] <= 1'b0;
      end
    end else begin
      for (int k = 14; k > 0; k--) begin
        chain_valid[k] <= chain_valid[k-1];
        chain_raw[k] <= chain_raw[k-1];
      end
      chain_valid[0] <= in_valid;
      chain_raw[0] <= 1'b1;
      if (s2_valid) begin
        chain_valid[10] <= 1'b1;
        chain_raw[10] <= 1'b0;
        chain_valid[5] <= 1'b1;
        chain_raw[5] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 14; k > 0; k--) begin
      chain_m240[k] <= chain_m240[k-1];
      chain_i[k] <= ~chain_i[k-1];
      chain_q[k] <= ~chain_q[k-1];
    end
    chain_m240[0] <= in_m240;
    chain_i[0] <= ~OUT_W'(in_i);
    chain_q[0] <= ~OUT_W'(in_q);
    if (s2_valid) begin
      chain_m240[10] <= s2_m240;
      chain_i[10] <= ~y1_i;
      chain_q[10] <= ~y1_q;
      chain_m240[5] <= s2_m240;
      chain_i[5] <= y2_i;
      chain_q[5] <= y2_q;
    end
  end

  // OUTPUT
  // The first result of a position leaves at once, the other two follow
  // from the head of the chain five and ten steps later.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid || (chain_valid[14] && !chain_raw[14]);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      out_i <= s2_dc_i <<< 1;
      out_q <= s2_dc_q <<< 1;
      out_m240 <= s2_m240;
    end else begin
      out_i <= ~chain_i[14];
      out_q <= ~chain_q[14];
      out_m240 <= chain_m240[14];
    end
  end

  always_comb begin
    busy = s1_valid || s2_valid || out_valid;
    for (int k = 0; k < 15; k++) begin
      busy = busy || chain_valid[k];
    end
  end

endmodule
