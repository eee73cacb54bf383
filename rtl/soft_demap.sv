// Max-log soft demapper with the AUL-UCI split and staging writes.
module soft_demap
  import aulrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  output logic             clk_en,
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
  output logic             stg_wr_valid,
  output logic             stg_wr_bank,
  output logic [7:0]       stg_wr_row,
  output logic [3:0]       stg_wr_col,
  output logic             stg_wr_qam16,
  output logic [15:0]      stg_wr_llr,
  output logic             stg_wr_last,
  output logic             ucil_valid,
  output logic             ucil_bank,
  output logic             ucil_alloc,
  output logic             ucil_qam16,
  output logic [6:0]       ucil_idx,
  output logic [15:0]      ucil_llr,
  output logic             ucil_first,
  output logic             ucil_last
);

  // Half the distance between the 16QAM levels 1,295 and 3,886
  localparam logic signed [15:0] QAM16_MID = 16'sd2590;

  // Stage valids, stage 1 to stage 6
  logic [6:1] valid;

  // STAGE 1: INPUT AND CONTEXT
  logic [CTX_W-1:0]   ctx;
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;
  logic [3:0]         s1_col;
  logic               s1_alloc;
  logic [7:0]         s1_row;
  logic               s1_last;
  logic               s1_bank;
  logic               s1_qam16;
  logic [3:0]         s1_uci_rows;
  logic [7:0]         s1_gain;
  logic [15:0]        s1_noise;
  logic               s1_final_alloc;
  logic               s1_zero;

  assign ctx = in_bank ? ctx1 : ctx0;

  always_ff @(posedge clk) begin
    s1_i <= in_i;
    s1_q <= in_q;
    s1_col <= in_sym - 4'd2;
    s1_alloc <= in_alloc;
    s1_row <= in_index;
    s1_last <= in_last;
    s1_bank <= in_bank;
    s1_qam16 <= ctx_qam16(ctx, in_alloc);
    s1_uci_rows <= ctx_uci_rows(ctx, in_alloc);
    s1_gain <= ctx_llr_gain(ctx, in_alloc);
    s1_noise <= ctx_noise(ctx, in_alloc);
    s1_final_alloc <= ~ctx_two_allocs(ctx) | in_alloc;
    s1_zero <= (in_i == 16'd0) && (in_q == 16'd0);
  end

  // STAGE 2: NOISE RECIPROCAL AND ROUTING
  // A noise of zero is taken as one.
  logic [15:0] noise;
  logic [3:0]  noise_msb;
  logic [15:0] noise_norm;
  logic [7:0]  recip;

  assign noise = (s1_noise == 16'd0) ? 16'd1 : s1_noise;

  always_comb begin
    noise_msb = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (noise[bit_index]) begin
        noise_msb = bit_index[3:0];
      end
    end
  end

  assign noise_norm = noise << (4'd15 - noise_msb);

  // round(4096 / m) for the six leading bits m = 32 to 63
  always_comb begin
    case (noise_norm[14:10])
      5'd0: recip = 8'd128;
      5'd1: recip = 8'd124;
      5'd2: recip = 8'd120;
      5'd3: recip = 8'd117;
      5'd4: recip = 8'd114;
      5'd5: recip = 8'd111;
      5'd6: recip = 8'd108;
      5'd7: recip = 8'd105;
      5'd8: recip = 8'd102;
      5'd9: recip = 8'd100;
      5'd10: recip = 8'd98;
      5'd11: recip = 8'd95;
      5'd12: recip = 8'd93;
      5'd13: recip = 8'd91;
      5'd14: recip = 8'd89;
      5'd15: recip = 8'd87;
      5'd16: recip = 8'd85;
      5'd17: recip = 8'd84;
      5'd18: recip = 8'd82;
      5'd19: recip = 8'd80;
      5'd20: recip = 8'd79;
      5'd21: recip = 8'd77;
      5'd22: recip = 8'd76;
      5'd23: recip = 8'd74;
      5'd24: recip = 8'd73;
      5'd25: recip = 8'd72;
      5'd26: recip = 8'd71;
      5'd27: recip = 8'd69;
      5'd28: recip = 8'd68;
      5'd29: recip = 8'd67;
      5'd30: recip = 8'd66;
      default: recip = 8'd65;
    endcase
  end

  logic signed [15:0] s2_i;
  logic signed [15:0] s2_q;
  logic [7:0]         s2_gain;
  logic [7:0]         s2_recip;
  logic [3:0]         s2_shift;
  logic               s2_qam16;
  logic               s2_bank;
  logic               s2_alloc;
  logic [3:0]         s2_col;
  logic               s2_uci;
  logic               s2_data;
  logic [7:0]         s2_uci_pos;
  logic               s2_uci_first;
  logic               s2_uci_last;
  logic [7:0]         s2_row;
  logic               s2_final;
  logic               s2_zero;
  logic               uci_row;

  assign uci_row = s1_row < {4'd0, s1_uci_rows};

  always_ff @(posedge clk) begin
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_gain <= s1_gain;
    s2_recip <= recip;
    s2_shift <= noise_msb;
    s2_qam16 <= s1_qam16;
    s2_bank <= s1_bank;
    s2_alloc <= s1_alloc;
    s2_col <= s1_col;
    s2_uci <= uci_row & (s1_col != 4'd0) & (s1_col != 4'd11);
    s2_data <= ~uci_row;
    s2_uci_pos <= s1_row * 8'd10 + {4'd0, s1_col} - 8'd1;
    s2_uci_first <= (s1_row == 8'd0) & (s1_col == 4'd1);
    s2_uci_last <= (s1_row == {4'd0, s1_uci_rows} - 8'd1) & (s1_col == 4'd10);
    s2_row <= s1_row + (s1_alloc ? 8'd120 : 8'd0);
    s2_final <= s1_last & s1_final_alloc & (s1_col == 4'd11);
    s2_zero <= s1_zero;
  end

  // STAGE 3: GAIN AND UCI INDEX
  logic signed [15:0] s3_i;
  logic signed [15:0] s3_q;
  logic [14:0]        s3_gain;
  logic [3:0]         s3_shift;
  logic               s3_qam16;
  logic               s3_bank;
  logic               s3_alloc;
  logic [3:0]         s3_col;
  logic               s3_uci;
  logic               s3_data;
  logic [9:0]         s3_uci_index;
  logic               s3_uci_first;
  logic               s3_uci_last;
  logic [7:0]         s3_row;
  logic               s3_final;

  // A point of exactly zero carries no signal, and a zero gain gives it LLRs
  // of 0 on every bit. Without this the 16QAM level bits of an empty
  // allocation would be strongly positive.
  always_ff @(posedge clk) begin
    s3_i <= s2_i;
    s3_q <= s2_q;
    s3_gain <= s2_zero ? 15'd0 : s2_gain * s2_recip;
    s3_shift <= s2_shift;
    s3_qam16 <= s2_qam16;
    s3_bank <= s2_bank;
    s3_alloc <= s2_alloc;
    s3_col <= s2_col;
    s3_uci <= s2_uci;
    s3_data <= s2_data;
    s3_uci_index <= s2_qam16 ? {s2_uci_pos, 2'b00} : {1'b0, s2_uci_pos, 1'b0};
    s3_uci_first <= s2_uci_first;
    s3_uci_last <= s2_uci_last;
    s3_row <= s2_row;
    s3_final <= s2_final;
  end

  // STAGE 4: PRODUCTS AND UCI POSITION MODULO 78
  logic signed [31:0] s4_prod_i;
  logic signed [31:0] s4_prod_q;
  logic signed [31:0] s4_mid;
  logic [3:0]         s4_shift;
  logic               s4_qam16;
  logic               s4_bank;
  logic               s4_alloc;
  logic [3:0]         s4_col;
  logic               s4_uci;
  logic               s4_data;
  logic [6:0]         s4_uci_idx;
  logic               s4_uci_first;
  logic               s4_uci_last;
  logic [7:0]         s4_row;
  logic               s4_final;
  logic [9:0]         uci_mod;
  logic signed [15:0] gain_signed;

  // The index is at most 596, so at most seven turns of 78 are removed.
  always_comb begin
    uci_mod = s3_uci_index;
    for (int turn = 7; turn >= 1; turn--) begin
      if (s3_uci_index >= 10'(78 * turn) && uci_mod == s3_uci_index) begin
        uci_mod = s3_uci_index - 10'(78 * turn);
      end
    end
  end

  assign gain_signed = {1'b0, s3_gain};

  always_ff @(posedge clk) begin
    s4_prod_i <= s3_i * gain_signed;
    s4_prod_q <= s3_q * gain_signed;
    s4_mid <= QAM16_MID * gain_signed;
    s4_shift <= s3_shift;
    s4_qam16 <= s3_qam16;
    s4_bank <= s3_bank;
    s4_alloc <= s3_alloc;
    s4_col <= s3_col;
    s4_uci <= s3_uci;
    s4_data <= s3_data;
    s4_uci_idx <= uci_mod[6:0];
    s4_uci_first <= s3_uci_first;
    s4_uci_last <= s3_uci_last;
    s4_row <= s3_row;
    s4_final <= s3_final;
  end

  // STAGE 5: 16QAM LEVEL METRICS
  logic signed [31:0] s5_metric [4];
  logic [3:0]         s5_shift;
  logic               s5_qam16;
  logic               s5_bank;
  logic               s5_alloc;
  logic [3:0]         s5_col;
  logic               s5_uci;
  logic               s5_data;
  logic [6:0]         s5_uci_idx;
  logic               s5_uci_first;
  logic               s5_uci_last;
  logic [7:0]         s5_row;
  logic               s5_final;

  always_ff @(posedge clk) begin
    s5_metric[0] <= s4_prod_i;
    s5_metric[1] <= s4_prod_q;
    s5_metric[2] <= s4_prod_i[31] ? s4_mid + s4_prod_i : s4_mid - s4_prod_i;
    s5_metric[3] <= s4_prod_q[31] ? s4_mid + s4_prod_q : s4_mid - s4_prod_q;
    s5_shift <= s4_shift;
    s5_qam16 <= s4_qam16;
    s5_bank <= s4_bank;
    s5_alloc <= s4_alloc;
    s5_col <= s4_col;
    s5_uci <= s4_uci;
    s5_data <= s4_data;
    s5_uci_idx <= s4_uci_idx;
    s5_uci_first <= s4_uci_first;
    s5_uci_last <= s4_uci_last;
    s5_row <= s4_row;
    s5_final <= s4_final;
  end

  // STAGE 6: SCALE
  // Shift by one less than the full scale, so that the last stage rounds
  // and saturates on a few bits.
  logic signed [20:0] s6_scaled [4];
  logic               s6_qam16;
  logic               s6_bank;
  logic               s6_alloc;
  logic [3:0]         s6_col;
  logic               s6_uci;
  logic               s6_data;
  logic [6:0]         s6_uci_idx;
  logic               s6_uci_first;
  logic               s6_uci_last;
  logic [7:0]         s6_row;
  logic               s6_final;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s6_scaled[lane] <= 21'((s5_metric[lane] >>> 11) >>> s5_shift);
    end
    s6_qam16 <= s5_qam16;
    s6_bank <= s5_bank;
    s6_alloc <= s5_alloc;
    s6_col <= s5_col;
    s6_uci <= s5_uci;
    s6_data <= s5_data;
    s6_uci_idx <= s5_uci_idx;
    s6_uci_first <= s5_uci_first;
    s6_uci_last <= s5_uci_last;
    s6_row <= s5_row;
    s6_final <= s5_final;
  end

  // STAGE 7: ROUND, SATURATE AND ROUTE
  logic signed [5:0] clamped [4];
  logic signed [5:0] rounded [4];
  logic [15:0]       llr;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (s6_scaled[lane] > 21'sd14) begin
        clamped[lane] = 6'sd14;
      end else if (s6_scaled[lane] < -21'sd17) begin
        clamped[lane] = -6'sd17;
      end else begin
        clamped[lane] = s6_scaled[lane][5:0];
      end
      rounded[lane] = (clamped[lane] + 6'sd1) >>> 1;
    end
    llr[7:0] = {rounded[1][3:0], rounded[0][3:0]};
    llr[15:8] = s6_qam16 ? {rounded[3][3:0], rounded[2][3:0]} : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_wr_valid <= 1'b0;
      ucil_valid <= 1'b0;
    end else begin
      stg_wr_valid <= valid[6] & s6_data;
      ucil_valid <= valid[6] & s6_uci;
    end
  end

  always_ff @(posedge clk) begin
    stg_wr_bank <= s6_bank;
    stg_wr_row <= s6_row;
    stg_wr_col <= s6_col;
    stg_wr_qam16 <= s6_qam16;
    stg_wr_llr <= llr;
    stg_wr_last <= s6_final;
    ucil_bank <= s6_bank;
    ucil_alloc <= s6_alloc;
    ucil_qam16 <= s6_qam16;
    ucil_idx <= s6_uci_idx;
    ucil_llr <= llr;
    ucil_first <= s6_uci_first;
    ucil_last <= s6_uci_last;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  assign clk_en = in_valid | (|valid) | stg_wr_valid | ucil_valid;

endmodule
