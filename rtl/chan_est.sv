// DMRS channel estimator writing the MRC weights of each slot, with noise and drift per allocation.
module chan_est
  import aulrx_pkg::*;
#(
  parameter int LANES = COMBINER_LANES
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  output logic              clk_en,

  input  logic              sc_valid,
  output logic              sc_ready,
  input  logic [BEAT_W-1:0] sc_data,
  input  logic [3:0]        sc_sym,
  input  logic              sc_alloc,
  input  logic [7:0]        sc_index,
  input  logic              sc_last,
  input  logic              sc_bank,
  input  logic [CTX_W-1:0]  ctx0,
  input  logic [CTX_W-1:0]  ctx1,

  output logic              dmrs_start,
  input  logic              dmrs_ready,
  output logic [4:0]        dmrs_u,
  output logic [3:0]        dmrs_cs,
  output logic              dmrs_m240,
  input  logic              ref_valid,
  output logic              ref_ready,
  input  logic [15:0]       ref_i,
  input  logic [15:0]       ref_q,

  output logic              est_wr,
  output logic              est_bank,
  output logic              est_alloc,
  output logic [15:0]       est_noise,
  output logic [15:0]       est_drift,

  input  logic              wt_rd_en,
  input  logic              wt_rd_slot,
  input  logic [7:0]        wt_rd_addr,
  output logic [127:0]      wt_rd_data,

  output logic              drift_valid,
  output logic [1:0]        drift_phase,
  output logic [32*LANES-1:0] drift_h,
  input  logic [17:0]       drift_q_i,
  input  logic [17:0]       drift_q_q
);

  localparam int PHASES = ANTENNAS / LANES;
  localparam int PHASE_W = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam logic [PHASE_W-1:0] LAST_PHASE = PHASE_W'(PHASES - 1);
  localparam int SMOOTH_DELAY = PHASES + 7;     // smoothed estimate waits for its reciprocal

  function automatic logic [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7fff;
    end
    if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] sat18(input logic signed [35:0] value);
    if (value > 36'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -36'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // Reciprocal seed, 2^30 over the midpoint of each of 32 mantissa intervals
  function automatic logic [14:0] recip_seed(input logic [4:0] index);
    case (index)
      5'd0:    return 15'd32264;
      5'd1:    return 15'd31301;
      5'd2:    return 15'd30394;
      5'd3:    return 15'd29537;
      5'd4:    return 15'd28728;
      5'd5:    return 15'd27962;
      5'd6:    return 15'd27236;
      5'd7:    return 15'd26546;
      5'd8:    return 15'd25891;
      5'd9:    return 15'd25267;
      5'd10:   return 15'd24672;
      5'd11:   return 15'd24105;
      5'd12:   return 15'd23564;
      5'd13:   return 15'd23046;
      5'd14:   return 15'd22550;
      5'd15:   return 15'd22075;
      5'd16:   return 15'd21620;
      5'd17:   return 15'd21183;
      5'd18:   return 15'd20764;
      5'd19:   return 15'd20361;
      5'd20:   return 15'd19973;
      5'd21:   return 15'd19600;
      5'd22:   return 15'd19240;
      5'd23:   return 15'd18893;
      5'd24:   return 15'd18559;
      5'd25:   return 15'd18236;
      5'd26:   return 15'd17924;
      5'd27:   return 15'd17623;
      5'd28:   return 15'd17332;
      5'd29:   return 15'd17050;
      5'd30:   return 15'd16777;
      default: return 15'd16513;
    endcase
  endfunction

  logic accept;
  logic [CTX_W-1:0] sc_ctx;

  assign accept = sc_valid && sc_ready;
  assign sc_ctx = sc_bank ? ctx1 : ctx0;

  // REFERENCE REQUESTS
  // The first DMRS beat of a subframe starts the generator; the remaining
  // allocations and the second symbol are requested back to back behind it.
  logic             sf_open;
  logic             req_active;
  logic             req_sym;
  logic             req_alloc;
  logic             req_bank;
  logic [CTX_W-1:0] req_ctx;
  logic             trigger;
  logic             sf_done;

  assign req_ctx = req_bank ? ctx1 : ctx0;
  assign trigger = !sf_open && sc_valid && sc_sym == 4'd0 && !sc_alloc && sc_index == 8'd0;
  assign sf_done = accept && sc_sym == 4'd1 && sc_last && (sc_alloc || !ctx_two_allocs(sc_ctx));

  always_ff @(posedge clk) begin
    if (rst) begin
      sf_open <= 1'b0;
      req_active <= 1'b0;
      req_sym <= 1'b0;
      req_alloc <= 1'b0;
      req_bank <= 1'b0;
    end else begin
      if (trigger) begin
        sf_open <= 1'b1;
        req_active <= 1'b1;
        req_sym <= 1'b0;
        req_alloc <= 1'b0;
        req_bank <= sc_bank;
      end else if (sf_done) begin
        sf_open <= 1'b0;
      end

      if (req_active && dmrs_ready) begin
        if (ctx_two_allocs(req_ctx) && !req_alloc) begin
          req_alloc <= 1'b1;
        end else if (!req_sym) begin
          req_sym <= 1'b1;
          req_alloc <= 1'b0;
        end else begin
          req_active <= 1'b0;
        end
      end
    end
  end

  assign dmrs_start = req_active;
  assign dmrs_u = ctx_dmrs_u(req_ctx, req_alloc);
  assign dmrs_cs = ctx_dmrs_cs(req_ctx, req_alloc);
  assign dmrs_m240 = ctx_m240(req_ctx);

  // ISSUE SLOTS
  // A beat occupies PHASES cycles, LANES antennas a cycle. The last beat of an
  // allocation is followed by a flush slot that smooths its final subcarrier.
  logic               slot_valid;
  logic               slot_real;
  logic [PHASE_W-1:0] slot_phase;
  logic               slot_out;         // a smoothed subcarrier leaves this slot
  logic [7:0]         slot_row;         // its row, one behind the beat
  logic               slot_left;
  logic               slot_right;
  logic               slot_sym;
  logic               slot_alloc;
  logic               slot_bank;
  logic               slot_m240;
  logic               slot_first;
  logic               slot_last;
  logic [7:0]         slot_index;
  logic [BEAT_W-1:0]  beat;
  logic [67:0]        beat_sum;         // yI + yQ per antenna
  logic [15:0]        ref_i_r;
  logic [16:0]        ref_neg_sum;      // -(rI + rQ)
  logic [16:0]        ref_diff;         // rI - rQ
  logic [7:0]         prev_row;
  logic [3:0]         prev_pos;         // subcarrier of the previous beat within its resource block
  logic [3:0]         pending0;         // slot-0 rows not yet written
  logic               hold;
  logic               slot_end;

  assign slot_end = !slot_valid || (slot_phase == LAST_PHASE && !(slot_real && slot_last));
  // Reads of the slot-0 weights for the drift must not meet its last writes
  assign hold = sc_sym == 4'd1 && pending0 != 4'd0;
  assign sc_ready = ref_valid && slot_end && !hold;
  assign ref_ready = accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_real <= 1'b0;
      slot_phase <= '0;
      prev_pos <= '0;
      prev_row <= '0;
    end else if (slot_valid && slot_phase != LAST_PHASE) begin
      slot_phase <= slot_phase + 1'b1;
    end else if (accept) begin
      slot_valid <= 1'b1;
      slot_real <= 1'b1;
      slot_phase <= '0;
      prev_row <= sc_index;
      if (sc_index == 8'd0) begin
        prev_pos <= '0;
      end else if (prev_pos == 4'd11) begin
        prev_pos <= '0;
      end else begin
        prev_pos <= prev_pos + 4'd1;
      end
    end else if (slot_valid && slot_real && slot_last) begin
      slot_real <= 1'b0;
      slot_phase <= '0;
    end else begin
      slot_valid <= 1'b0;
    end
  end

  logic slot_next;

  assign slot_next = !(slot_valid && slot_phase != LAST_PHASE);

  always_ff @(posedge clk) begin
    if (slot_next && accept) begin
      beat <= sc_data;
      for (int a = 0; a < ANTENNAS; a++) begin
        beat_sum[17 * a +: 17] <= 17'($signed(sc_data[32 * a +: 16])) + 17'($signed(sc_data[32 * a + 16 +: 16]));
      end
      ref_i_r <= ref_i;
      ref_neg_sum <= -(17'($signed(ref_i)) + 17'($signed(ref_q)));
      ref_diff <= 17'($signed(ref_i)) - 17'($signed(ref_q));
      slot_out <= sc_index != 8'd0;
      slot_row <= prev_row;
      slot_left <= prev_pos == 4'd0;
      slot_right <= prev_pos == 4'd11;
      slot_sym <= sc_sym[0];
      slot_alloc <= sc_alloc;
      slot_bank <= sc_bank;
      slot_m240 <= ctx_m240(sc_ctx);
      slot_first <= sc_index == 8'd0;
      slot_last <= sc_last;
      slot_index <= sc_index;
    end else if (!slot_next) begin
      beat <= beat >> (32 * LANES);
      beat_sum <= beat_sum >> (17 * LANES);
    end else if (slot_valid && slot_real && slot_last) begin
      slot_out <= 1'b1;
      slot_row <= prev_row;
      slot_left <= prev_pos == 4'd0;
      slot_right <= prev_pos == 4'd11;
    end
  end

  // TAG PIPELINE
  localparam int TAG_STAGES = 6;
  logic               t_valid [1:TAG_STAGES];
  logic               t_real  [1:TAG_STAGES];
  logic [PHASE_W-1:0] t_phase [1:TAG_STAGES];
  logic               t_out   [1:5];
  logic [7:0]         t_row   [1:5];
  logic               t_left  [1:2];
  logic               t_right [1:2];
  logic               t_sym   [1:TAG_STAGES];
  logic               t_alloc [1:TAG_STAGES];
  logic               t_bank  [1:TAG_STAGES];
  logic               t_m240  [1:TAG_STAGES];
  logic               t_first [1:TAG_STAGES];
  logic               t_last  [1:TAG_STAGES];
  logic               t_flush [1:5];            // the flush slot after the last beat
  logic [7:0]         t_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= TAG_STAGES; k++) begin
        t_valid[k] <= 1'b0;
      end
    end else begin
      t_valid[1] <= slot_valid;
      for (int k = 2; k <= TAG_STAGES; k++) begin
        t_valid[k] <= t_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    t_real[1] <= slot_real;
    t_phase[1] <= slot_phase;
    t_out[1] <= slot_out;
    t_row[1] <= slot_row;
    t_left[1] <= slot_left;
    t_right[1] <= slot_right;
    t_sym[1] <= slot_sym;
    t_alloc[1] <= slot_alloc;
    t_bank[1] <= slot_bank;
    t_m240[1] <= slot_m240;
    t_first[1] <= slot_first;
    t_last[1] <= slot_last;
    t_flush[1] <= !slot_real;
    t_index <= slot_index;
    t_left[2] <= t_left[1];
    t_right[2] <= t_right[1];
    for (int k = 2; k <= 5; k++) begin
      t_out[k] <= t_out[k-1];
      t_row[k] <= t_row[k-1];
      t_flush[k] <= t_flush[k-1];
    end
    for (int k = 2; k <= TAG_STAGES; k++) begin
      t_real[k] <= t_real[k-1];
      t_phase[k] <= t_phase[k-1];
      t_sym[k] <= t_sym[k-1];
      t_alloc[k] <= t_alloc[k-1];
      t_bank[k] <= t_bank[k-1];
      t_m240[k] <= t_m240[k-1];
      t_first[k] <= t_first[k-1];
      t_last[k] <= t_last[k-1];
    end
  end

  // WEIGHT MACROS
  logic         wr_en;
  logic         wr_slot;
  logic [7:0]   wr_addr;
  logic [127:0] wr_word;
  logic         drift_rd;          // slot-0 weights read for the drift
  logic [7:0]   drift_addr;
  logic         ce0;
  logic         ce1;
  logic         we0;
  logic         we1;
  logic [7:0]   addr0;
  logic [7:0]   addr1;
  logic [127:0] rdata0;
  logic [127:0] rdata1;
  logic         rd_slot_r;

  assign drift_rd = t_valid[1] && t_real[1] && t_sym[1] && t_phase[1] == '0;
  assign drift_addr = t_alloc[1] ? t_index + 8'd120 : t_index;

  assign we0 = wr_en && !wr_slot;
  assign we1 = wr_en && wr_slot;
  assign ce0 = we0 || (wt_rd_en && !wt_rd_slot) || drift_rd;
  assign ce1 = we1 || (wt_rd_en && wt_rd_slot);
  assign addr0 = we0 ? wr_addr : (drift_rd ? drift_addr : wt_rd_addr);
  assign addr1 = we1 ? wr_addr : wt_rd_addr;

  sram_256x128 u_weights0 (
    .clk     (clk),
    .rst     (rst),
    .test_en (scan_en),
    .ce    (ce0),
    .we    (we0),
    .addr  (addr0),
    .wdata (wr_word),
    .rdata (rdata0)
  );

  sram_256x128 u_weights1 (
    .clk     (clk),
    .rst     (rst),
    .test_en (scan_en),
    .ce    (ce1),
    .we    (we1),
    .addr  (addr1),
    .wdata (wr_word),
    .rdata (rdata1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_slot_r <= 1'b0;
    end else if (wt_rd_en) begin
      rd_slot_r <= wt_rd_slot;
    end else if (drift_rd) begin
      rd_slot_r <= 1'b0;
    end
  end

  assign wt_rd_data = rd_slot_r ? rdata1 : rdata0;

  // The combiner reads only while data symbols flow, and every estimator
  // access of a subframe ends before its estimates go out.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wt_rd_en && (wr_en || drift_rd)))
        else $error("weight macro used by the estimator while the combiner reads");
    end
  end

  // LANES
  logic signed [15:0] h_i    [LANES];
  logic signed [15:0] h_q    [LANES];
  logic signed [15:0] s_i    [LANES];
  logic signed [15:0] s_q    [LANES];
  logic signed [31:0] sq_i   [LANES];
  logic signed [31:0] sq_q   [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [16:0] y_sum;
    logic signed [32:0] k_common;
    logic signed [32:0] k_re;
    logic signed [32:0] k_im;

    // Least squares, y conj(r) from three products:
    // rI (yI + yQ) - yQ (rI - rQ) + j (rI (yI + yQ) - yI (rI + rQ)).
    // The beat register shifts the next antennas in.
    assign y_i = beat[32 * l +: 16];
    assign y_q = beat[32 * l + 16 +: 16];
    assign y_sum = beat_sum[17 * l +: 17];

    always_ff @(posedge clk) begin
      k_common <= $signed(ref_i_r) * y_sum;
      k_re <= y_q * $signed(ref_diff);
      k_im <= y_i * $signed(ref_neg_sum);
    end

    always_ff @(posedge clk) begin
      h_i[l] <= sat16((36'(k_common) - 36'(k_re) + 36'sd8192) >>> 14);
      h_q[l] <= sat16((36'(k_common) + 36'(k_im) + 36'sd8192) >>> 14);
    end

    // Smoothing history, one entry per antenna visit
    logic signed [15:0] hist_i [2*PHASES];
    logic signed [15:0] hist_q [2*PHASES];
    logic signed [15:0] mid_i;
    logic signed [15:0] mid_q;
    logic signed [15:0] left_i;
    logic signed [15:0] left_q;
    logic signed [15:0] right_i;
    logic signed [15:0] right_q;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;

    always_ff @(posedge clk) begin
      if (t_valid[2]) begin
        hist_i[0] <= h_i[l];
        hist_q[0] <= h_q[l];
        for (int k = 1; k < 2 * PHASES; k++) begin
          hist_i[k] <= hist_i[k-1];
          hist_q[k] <= hist_q[k-1];
        end
      end
    end

    always_comb begin
      mid_i = hist_i[PHASES-1];
      mid_q = hist_q[PHASES-1];
      left_i = t_left[2] ? mid_i : hist_i[2*PHASES-1];
      left_q = t_left[2] ? mid_q : hist_q[2*PHASES-1];
      right_i = t_right[2] ? mid_i : h_i[l];
      right_q = t_right[2] ? mid_q : h_q[l];
      sum_i = 18'(left_i) + 18'(mid_i) + 18'(mid_i) + 18'(right_i) + 18'sd2;
      sum_q = 18'(left_q) + 18'(mid_q) + 18'(mid_q) + 18'(right_q) + 18'sd2;
    end

    always_ff @(posedge clk) begin
      s_i[l] <= sum_i[17:2];
      s_q[l] <= sum_q[17:2];
    end

    // Power
    always_ff @(posedge clk) begin
      sq_i[l] <= s_i[l] * s_i[l];
      sq_q[l] <= s_q[l] * s_q[l];
    end

    assign drift_h[32 * l +: 32] = {h_q[l], h_i[l]};
  end

  // SUMS OVER ANTENNAS
  logic [33:0]        power_sum;
  logic [33:0] power_add;

  always_comb begin
    power_add = '0;
    for (int l = 0; l < LANES; l++) begin
      power_add = power_add + 34'(unsigned'(sq_i[l])) + 34'(unsigned'(sq_q[l]));
    end
  end

  always_ff @(posedge clk) begin
    power_sum <= (t_phase[4] == '0) ? power_add : power_sum + power_add;
  end

  // RECIPROCAL OF THE POWER
  // Normalise, seed from a 32-entry table, one Newton step. Each product of
  // the Newton step is registered as two halves, and the stage after it adds
  // them in its own sum.
  logic        rc_go;
  logic        rc_valid [0:4];
  logic [7:0]  rc_row   [0:4];
  logic        rc_sym   [0:4];
  logic        rc_alloc [0:4];
  logic        rc_last  [0:4];
  logic [33:0] rc_power;
  logic [5:0]  rc_exp;
  logic [15:0] rc_mant;
  logic [14:0] rc_seed    [1:3];
  logic [4:0]  rc_shift   [1:4];
  logic [23:0] rc_check_low;   // m x r0[7:0]
  logic [22:0] rc_check_high;  // m x r0[14:8]
  logic [17:0] rc_error;
  logic [23:0] rc_refine_low;  // r0 x error[8:0]
  logic [23:0] rc_refine_high; // r0 x error[17:9]
  logic [14:0] recip;
  logic [5:0]  msb;
  logic [33:0] normalised;

  assign rc_go = t_valid[5] && t_out[5] && t_phase[5] == LAST_PHASE;

  always_comb begin
    msb = '0;
    for (int b = 0; b < 34; b++) begin
      if (power_sum[b]) begin
        msb = 6'(b);
      end
    end
  end

  assign normalised = rc_power << (6'd33 - rc_exp);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= 4; k++) begin
        rc_valid[k] <= 1'b0;
      end
    end else begin
      rc_valid[0] <= rc_go;
      for (int k = 1; k <= 4; k++) begin
        rc_valid[k] <= rc_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rc_row[0] <= t_row[5];
    rc_sym[0] <= t_sym[5];
    rc_alloc[0] <= t_alloc[5];
    rc_last[0] <= t_flush[5];
    for (int k = 1; k <= 4; k++) begin
      rc_row[k] <= rc_row[k-1];
      rc_sym[k] <= rc_sym[k-1];
      rc_alloc[k] <= rc_alloc[k-1];
      rc_last[k] <= rc_last[k-1];
    end

    rc_power <= power_sum;
    rc_exp <= msb;

    rc_mant <= normalised[33:18];
    rc_seed[1] <= recip_seed(normalised[32:28]);
    rc_shift[1] <= (rc_exp > 6'd8) ? 5'(rc_exp - 6'd8) : 5'd0;

    rc_check_low <= rc_mant * rc_seed[1][7:0];
    rc_check_high <= rc_mant * rc_seed[1][14:8];
    rc_seed[2] <= rc_seed[1];
    rc_shift[2] <= rc_shift[1];

    rc_error <= 18'((33'h080000000 - 33'(rc_check_low) - (33'(rc_check_high) << 8)) >> 14);
    rc_seed[3] <= rc_seed[2];
    rc_shift[3] <= rc_shift[2];

    rc_refine_low <= rc_seed[3] * rc_error[8:0];
    rc_refine_high <= rc_seed[3] * rc_error[17:9];
    rc_shift[4] <= rc_shift[3];
  end

  // Held until the next subcarrier's reciprocal
  logic [4:0] recip_shift;
  logic [7:0] recip_row;
  logic       recip_sym;
  logic       recip_alloc;
  logic       recip_last;

  always_ff @(posedge clk) begin
    if (rc_valid[4]) begin
      // At most 32,760 for any power above zero; a zero power has zero estimates
      recip <= 15'((33'(rc_refine_low) + (33'(rc_refine_high) << 9) + 33'd32768) >> 16);
      recip_shift <= rc_shift[4];
      recip_row <= rc_row[4];
      recip_sym <= rc_sym[4];
      recip_alloc <= rc_alloc[4];
      recip_last <= rc_last[4];
    end
  end

  // SMOOTHED ESTIMATE DELAY
  logic signed [15:0] sd_i     [LANES][SMOOTH_DELAY];
  logic signed [15:0] sd_q     [LANES][SMOOTH_DELAY];
  logic               sd_valid [SMOOTH_DELAY];
  logic [PHASE_W-1:0] sd_phase [SMOOTH_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SMOOTH_DELAY; k++) begin
        sd_valid[k] <= 1'b0;
      end
    end else begin
      sd_valid[0] <= t_valid[3] && t_out[3];
      for (int k = 1; k < SMOOTH_DELAY; k++) begin
        sd_valid[k] <= sd_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sd_phase[0] <= t_phase[3];
    for (int k = 1; k < SMOOTH_DELAY; k++) begin
      sd_phase[k] <= sd_phase[k-1];
    end
    for (int l = 0; l < LANES; l++) begin
      sd_i[l][0] <= s_i[l];
      sd_q[l][0] <= s_q[l];
      for (int k = 1; k < SMOOTH_DELAY; k++) begin
        sd_i[l][k] <= sd_i[l][k-1];
        sd_q[l][k] <= sd_q[l][k-1];
      end
    end
  end

  // WEIGHTS
  logic               wg_valid [0:2];
  logic [PHASE_W-1:0] wg_phase [0:2];
  logic [4:0]         wg_shift [0:1];
  logic [7:0]         wg_row   [0:2];
  logic               wg_sym   [0:2];
  logic               wg_alloc [0:2];
  logic               wg_last  [0:2];
  logic signed [32:0] wg_prod_i [LANES];
  logic signed [32:0] wg_prod_q [LANES];
  logic signed [33:0] wg_half_i [LANES];
  logic signed [33:0] wg_half_q [LANES];
  logic [15:0]        wg_i      [LANES];
  logic [15:0]        wg_q      [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= 2; k++) begin
        wg_valid[k] <= 1'b0;
      end
    end else begin
      wg_valid[0] <= sd_valid[SMOOTH_DELAY-1];
      wg_valid[1] <= wg_valid[0];
      wg_valid[2] <= wg_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    wg_phase[0] <= sd_phase[SMOOTH_DELAY-1];
    wg_shift[0] <= recip_shift;
    wg_row[0] <= recip_row;
    wg_sym[0] <= recip_sym;
    wg_alloc[0] <= recip_alloc;
    wg_last[0] <= recip_last;
    for (int k = 1; k <= 2; k++) begin
      wg_phase[k] <= wg_phase[k-1];
      wg_row[k] <= wg_row[k-1];
      wg_sym[k] <= wg_sym[k-1];
      wg_alloc[k] <= wg_alloc[k-1];
      wg_last[k] <= wg_last[k-1];
    end
    wg_shift[1] <= wg_shift[0];

    for (int l = 0; l < LANES; l++) begin
      wg_prod_i[l] <= sd_i[l][SMOOTH_DELAY-1] * $signed({1'b0, recip});
      wg_prod_q[l] <= sd_q[l][SMOOTH_DELAY-1] * $signed({1'b0, recip});
      wg_half_i[l] <= (34'(wg_prod_i[l]) <<< 1) >>> wg_shift[0];
      wg_half_q[l] <= (-(34'(wg_prod_q[l])) <<< 1) >>> wg_shift[0];
      wg_i[l] <= sat16(36'((35'(wg_half_i[l]) + 35'sd1) >>> 1));
      wg_q[l] <= sat16(36'((35'(wg_half_q[l]) + 35'sd1) >>> 1));
    end
  end

  // Weight words are assembled over the phases and written once per subcarrier
  logic [127:0] word_next;
  logic [127:0] word_hold;

  always_comb begin
    word_next = word_hold;

    // Write each phase's lanes at a fixed offset. Synthesis reads a computed
    // offset as a shift by a negative amount, which a simulation of its
    // netlist evaluates wrongly.
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int l = 0; l < LANES; l++) begin
        if (wg_phase[2] == PHASE_W'(phase)) begin
          word_next[32 * (phase * LANES + l) +: 32] = {wg_q[l], wg_i[l]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wg_valid[2]) begin
      word_hold <= word_next;
    end
  end

  assign wr_en = wg_valid[2] && wg_phase[2] == LAST_PHASE;
  assign wr_slot = wg_sym[2];
  assign wr_addr = wg_alloc[2] ? wg_row[2] + 8'd120 : wg_row[2];
  assign wr_word = word_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending0 <= '0;
    end else begin
      case ({slot_valid && slot_out && !slot_sym && slot_phase == '0, wr_en && !wr_slot})
        2'b10:   pending0 <= pending0 + 4'd1;
        2'b01:   pending0 <= pending0 - 4'd1;
        default: pending0 <= pending0;
      endcase
    end
  end

  // PHASE OF THE DRIFT PRODUCT
  logic        vec_in_valid;
  logic [17:0] vec_in_x;
  logic [17:0] vec_in_y;
  logic [3:0]  vec_in_tag;
  logic        vec_out_valid;
  logic [15:0] vec_angle;
  logic [3:0]  vec_out_tag;
  logic        q_valid;
  logic [17:0] q_i;
  logic [17:0] q_q;

  // The combiner's idle lanes form the drift product h1 w0 during the
  // second DMRS symbol and return it five cycles later, as the phase tags
  // here reach q.
  assign drift_valid = t_valid[2] && t_real[2] && t_sym[2];
  assign drift_phase = 2'(t_phase[2]);
  assign q_i = drift_q_i;
  assign q_q = drift_q_q;
  logic        q_first;
  logic        q_last;
  logic        q_m240;
  logic        q_alloc;
  logic        q_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= t_valid[6] && t_real[6] && t_sym[6] && t_phase[6] == LAST_PHASE;
    end
  end

  always_ff @(posedge clk) begin
    q_first <= t_first[6];
    q_last <= t_last[6];
    q_m240 <= t_m240[6];
    q_alloc <= t_alloc[6];
    q_bank <= t_bank[6];
  end

  // Drift sum, normalised by shifting right until it fits 18 bits
  logic signed [25:0] dsum_i;
  logic signed [25:0] dsum_q;
  logic signed [25:0] dnext_i;
  logic signed [25:0] dnext_q;
  logic signed [25:0] norm_i;
  logic signed [25:0] norm_q;
  logic               norm_busy;
  logic               norm_fits;
  logic               drift_inject;
  logic               fin_alloc;
  logic               fin_bank;

  assign dnext_i = (q_first ? 26'sd0 : dsum_i) + 26'($signed(q_i));
  assign dnext_q = (q_first ? 26'sd0 : dsum_q) + 26'($signed(q_q));
  assign norm_fits = (norm_i[25:17] == {9{norm_i[17]}}) && (norm_q[25:17] == {9{norm_q[17]}});
  assign drift_inject = norm_busy && norm_fits && !q_valid;

  always_ff @(posedge clk) begin
    if (q_valid) begin
      dsum_i <= dnext_i;
      dsum_q <= dnext_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_busy <= 1'b0;
    end else if (q_valid && q_last) begin
      norm_busy <= 1'b1;
    end else if (drift_inject) begin
      norm_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid && q_last) begin
      norm_i <= dnext_i;
      norm_q <= dnext_q;
      fin_alloc <= q_alloc;
      fin_bank <= q_bank;
    end else if (norm_busy && !norm_fits) begin
      norm_i <= norm_i >>> 1;
      norm_q <= norm_q >>> 1;
    end
  end

  // Tag: drift, first, last, 240 subcarriers
  assign vec_in_valid = q_valid || drift_inject;
  assign vec_in_x = q_valid ? q_i : norm_i[17:0];
  assign vec_in_y = q_valid ? q_q : norm_q[17:0];
  assign vec_in_tag = {!q_valid, q_first, q_last, q_m240};

  est_vector #(.TAG_W(4)) u_vector (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (vec_in_valid),
    .in_x      (vec_in_x),
    .in_y      (vec_in_y),
    .in_tag    (vec_in_tag),
    .out_valid (vec_out_valid),
    .out_angle (vec_angle),
    .out_tag   (vec_out_tag)
  );

  // NOISE: PHASE STEP BETWEEN NEIGHBOURING SUBCARRIERS
  logic        noise_step;
  logic [15:0] prev_angle;
  logic [15:0] step;
  logic [15:0] step_abs;
  logic [23:0] spread;
  logic [23:0] spread_next;
  logic [15:0] noise_value;

  assign noise_step = vec_out_valid && !vec_out_tag[3];
  assign step = vec_angle - prev_angle;
  assign step_abs = step[15] ? 16'(-step) : step;
  assign spread_next = vec_out_tag[2] ? 24'd0 : spread + 24'(step_abs);

  always_ff @(posedge clk) begin
    if (noise_step) begin
      prev_angle <= vec_angle;
      spread <= spread_next;
      if (vec_out_tag[1]) begin
        noise_value <= vec_out_tag[0] ? spread_next[23:8] : spread_next[22:7];
      end
    end
  end

  // DRIFT PER SC-FDMA SYMBOL: ONE SEVENTH OF THE ANGLE
  logic               seventh_valid;
  logic signed [29:0] seventh;
  logic               drift_ready;
  logic               weights_done;
  logic [15:0]        drift_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      seventh_valid <= 1'b0;
    end else begin
      seventh_valid <= vec_out_valid && vec_out_tag[3];
    end
  end

  always_ff @(posedge clk) begin
    seventh <= $signed(vec_angle) * 30'sd9362;
    if (seventh_valid) begin
      drift_value <= 16'((seventh + 30'sd32768) >>> 16);
    end
  end

  // With two allocations the first one's estimates are held back until the
  // second is done, so that the combiner never reads the slot-0 macro while
  // the drift reads of the second allocation still use it.
  logic        finish;
  logic        finish_two;
  logic        held_valid;
  logic        held_send;
  logic        held_bank;
  logic        held_alloc;
  logic [15:0] held_noise;
  logic [15:0] held_drift;

  assign finish = drift_ready && weights_done;
  assign finish_two = ctx_two_allocs(fin_bank ? ctx1 : ctx0);

  always_ff @(posedge clk) begin
    if (rst) begin
      drift_ready <= 1'b0;
      weights_done <= 1'b0;
      held_valid <= 1'b0;
      held_send <= 1'b0;
      est_wr <= 1'b0;
      est_bank <= 1'b0;
      est_alloc <= 1'b0;
      est_noise <= '0;
      est_drift <= '0;
    end else begin
      est_wr <= 1'b0;
      if (seventh_valid) begin
        drift_ready <= 1'b1;
      end
      if (wr_en && wr_slot && wg_last[2]) begin
        weights_done <= 1'b1;
      end

      if (finish) begin
        drift_ready <= 1'b0;
        weights_done <= 1'b0;
        if (!fin_alloc && finish_two) begin
          held_valid <= 1'b1;
        end else if (held_valid) begin
          held_send <= 1'b1;
          est_wr <= 1'b1;
          est_bank <= held_bank;
          est_alloc <= held_alloc;
          est_noise <= held_noise;
          est_drift <= held_drift;
        end else begin
          est_wr <= 1'b1;
          est_bank <= fin_bank;
          est_alloc <= fin_alloc;
          est_noise <= noise_value;
          est_drift <= drift_value;
        end
      end else if (held_send) begin
        held_send <= 1'b0;
        held_valid <= 1'b0;
        est_wr <= 1'b1;
        est_bank <= held_bank;
        est_alloc <= held_alloc;
        est_noise <= held_noise;
        est_drift <= held_drift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      held_bank <= fin_bank;
      held_alloc <= fin_alloc;
      held_noise <= noise_value;
      held_drift <= drift_value;
    end
  end

  // CLOCK ENABLE
  logic [5:0] linger;

  always_ff @(posedge clk) begin
    if (rst) begin
      linger <= '0;
    end else if (slot_valid) begin
      linger <= 6'd48;
    end else if (linger != '0) begin
      linger <= linger - 6'd1;
    end
  end

  assign clk_en = sc_valid || wt_rd_en || req_active || slot_valid || linger != '0
                  || norm_busy || drift_ready || weights_done || held_valid || est_wr;

endmodule
