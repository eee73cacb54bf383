// Four-antenna MRC with the slot weights and per-symbol drift correction.
module mrc_combiner
  import aulrx_pkg::*;
#(
  parameter int LANES = COMBINER_LANES
) (
  input  logic              clk,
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

  input  logic              est_wr,
  input  logic              est_alloc,
  input  logic [15:0]       est_drift,

  output logic              rot_req,
  input  logic              rot_ready,
  output logic [15:0]       rot_angle,
  input  logic              rot_valid,
  input  logic [15:0]       rot_i,
  input  logic [15:0]       rot_q,

  output logic              wt_rd_en,
  output logic              wt_rd_slot,
  output logic [7:0]        wt_rd_addr,
  input  logic [127:0]      wt_rd_data,

  input  logic              drift_valid,
  input  logic [1:0]        drift_phase,
  input  logic [32*LANES-1:0] drift_h,
  output logic [17:0]       drift_q_i,
  output logic [17:0]       drift_q_q,

  output logic              mrc_valid,
  output logic [15:0]       mrc_i,
  output logic [15:0]       mrc_q,
  output logic [3:0]        mrc_sym,
  output logic              mrc_alloc,
  output logic [7:0]        mrc_index,
  output logic              mrc_last,
  output logic              mrc_bank
);

  localparam int PHASES = ANTENNAS / LANES;
  localparam int PHASE_W = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam logic [PHASE_W-1:0] LAST_PHASE = PHASE_W'(PHASES - 1);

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

  logic accept;
  logic [CTX_W-1:0] sc_ctx;

  assign accept = sc_valid && sc_ready;
  assign sc_ctx = sc_bank ? ctx1 : ctx0;

  // DRIFT PER ALLOCATION
  logic [15:0] drift    [2];
  logic [1:0]  drift_ok;
  logic        seg_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      drift_ok <= '0;
    end else begin
      if (est_wr) begin
        drift_ok[est_alloc] <= 1'b1;
      end else if (seg_new && sc_sym == 4'd13) begin
        drift_ok[sc_alloc] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (est_wr) begin
      drift[est_alloc] <= est_drift;
    end
  end

  // PHASOR BUFFERS
  // One buffer serves the current (symbol, allocation) segment while the
  // other is filled for the next. Phasors are rotated by the reference
  // generator's CORDIC, idle during data symbols. A new phasor overwrites
  // the old segment's buffer no sooner than 10 cycles after the new segment
  // starts, by which time the old beats have passed the rotation.
  logic [15:0] pb_i     [2];
  logic [15:0] pb_q     [2];
  logic [3:0]  pb_sym   [2];
  logic        pb_alloc [2];
  logic [1:0]  pb_ok;
  logic        cur;
  logic        key_cur;
  logic        key_new;
  logic        req_open;
  logic [3:0]  req_sym;
  logic        req_alloc;
  logic        eng_start;
  logic        eng_busy;
  logic [3:0]  eng_sym;
  logic        eng_alloc;

  assign key_cur = pb_ok[cur] && pb_sym[cur] == sc_sym && pb_alloc[cur] == sc_alloc;
  assign key_new = pb_ok[!cur] && pb_sym[!cur] == sc_sym && pb_alloc[!cur] == sc_alloc;
  assign seg_new = accept && !key_cur;
  assign rot_req = req_open && drift_ok[req_alloc];
  assign eng_start = rot_req && rot_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pb_ok <= '0;
      cur <= 1'b0;
      req_open <= 1'b1;
      req_sym <= 4'd2;
      req_alloc <= 1'b0;
    end else begin
      if (seg_new) begin
        cur <= !cur;
        pb_ok[cur] <= 1'b0;
        req_open <= 1'b1;
        if (ctx_two_allocs(sc_ctx) && !sc_alloc) begin
          req_sym <= sc_sym;
          req_alloc <= 1'b1;
        end else begin
          req_sym <= (sc_sym == 4'd13) ? 4'd2 : sc_sym + 4'd1;
          req_alloc <= 1'b0;
        end
      end else if (eng_start) begin
        req_open <= 1'b0;
      end

      if (rot_valid) begin
        pb_ok[!cur] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_busy <= 1'b0;
    end else if (eng_start) begin
      eng_busy <= 1'b1;
    end else if (rot_valid) begin
      eng_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_start) begin
      eng_sym <= req_sym;
      eng_alloc <= req_alloc;
    end
    if (rot_valid) begin
      pb_i[!cur] <= rot_i;
      pb_q[!cur] <= rot_q;
      pb_sym[!cur] <= eng_sym;
      pb_alloc[!cur] <= eng_alloc;
    end
  end

  // Phasor angle, -drift (l - l_dmrs)
  logic [3:0]  slot_symbol;
  logic [15:0] drift_req;
  logic [15:0] drift_two;
  logic [15:0] drift_three;

  assign slot_symbol = (req_sym >= 4'd8) ? req_sym - 4'd8 : req_sym - 4'd2;
  assign drift_req = drift[req_alloc];
  assign drift_two = {drift_req[14:0], 1'b0};
  assign drift_three = drift_req + drift_two;

  always_comb begin
    case (slot_symbol)
      4'd0:    rot_angle = drift_three;
      4'd1:    rot_angle = drift_two;
      4'd2:    rot_angle = drift_req;
      4'd3:    rot_angle = -drift_req;
      4'd4:    rot_angle = -drift_two;
      default: rot_angle = -drift_three;
    endcase
  end

  // ISSUE SLOTS
  logic               slot_valid;
  logic [PHASE_W-1:0] slot_phase;
  logic [BEAT_W-1:0]  beat;
  logic [3:0]         slot_sym;
  logic               slot_alloc;
  logic [7:0]         slot_index;
  logic               slot_last;
  logic               slot_bank;
  logic               slot_ptr;
  logic               slot_end;

  assign slot_end = !slot_valid || slot_phase == LAST_PHASE;
  assign sc_ready = slot_end && (key_cur || key_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_phase <= '0;
    end else if (!slot_end) begin
      slot_phase <= slot_phase + 1'b1;
    end else begin
      slot_valid <= accept;
      slot_phase <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= sc_data;
      slot_sym <= sc_sym;
      slot_alloc <= sc_alloc;
      slot_index <= sc_index;
      slot_last <= sc_last;
      slot_bank <= sc_bank;
      slot_ptr <= key_cur ? cur : !cur;
    end
  end

  // Weights of the subcarrier, read as the beat is taken
  assign wt_rd_en = accept;
  assign wt_rd_slot = sc_sym >= 4'd8;
  assign wt_rd_addr = sc_alloc ? sc_index + 8'd120 : sc_index;

  // LANES
  // During the second DMRS symbol the lanes take the estimator's h1 with the
  // slot-0 weights instead of a data beat. Operands are registered first,
  // because the weights come straight from the macro.
  logic [PHASE_W-1:0] lane_phase;

  assign lane_phase = drift_valid ? PHASE_W'(drift_phase) : slot_phase;

  logic signed [33:0] lane_re [LANES];
  logic signed [33:0] lane_im [LANES];

  // Three products per complex multiply: w y = yI (wI + wQ) - wQ (yI + yQ)
  // + j (yI (wI + wQ) + wI (yQ - yI)).
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    int                 antenna;
    logic signed [15:0] y_sel_i;
    logic signed [15:0] y_sel_q;
    logic signed [15:0] w_sel_i;
    logic signed [15:0] w_sel_q;
    logic signed [15:0] y_i;
    logic signed [15:0] w_i;
    logic signed [15:0] w_q;
    logic signed [16:0] w_sum;
    logic signed [16:0] y_sum;
    logic signed [16:0] y_diff;
    logic signed [32:0] k_common;
    logic signed [32:0] k_re;
    logic signed [32:0] k_im;

    assign antenna = int'(lane_phase) * LANES + l;
    assign y_sel_i = drift_valid ? drift_h[32 * l +: 16] : beat[32 * antenna +: 16];
    assign y_sel_q = drift_valid ? drift_h[32 * l + 16 +: 16] : beat[32 * antenna + 16 +: 16];
    assign w_sel_i = wt_rd_data[32 * antenna +: 16];
    assign w_sel_q = wt_rd_data[32 * antenna + 16 +: 16];

    always_ff @(posedge clk) begin
      y_i <= y_sel_i;
      w_i <= w_sel_i;
      w_q <= w_sel_q;
      w_sum <= 17'(w_sel_i) + 17'(w_sel_q);
      y_sum <= 17'(y_sel_i) + 17'(y_sel_q);
      y_diff <= 17'(y_sel_q) - 17'(y_sel_i);
    end

    always_ff @(posedge clk) begin
      k_common <= y_i * w_sum;
      k_re <= w_q * y_sum;
      k_im <= w_i * y_diff;
    end

    always_comb begin
      lane_re[l] = 34'(k_common) - 34'(k_re);
      lane_im[l] = 34'(k_common) + 34'(k_im);
    end
  end

  // SUM OVER ANTENNAS
  localparam int STAGES = 4;
  logic               st_valid [1:STAGES];
  logic [PHASE_W-1:0] st_phase [1:STAGES];
  logic [3:0]         st_sym   [1:STAGES];
  logic               st_alloc [1:STAGES];
  logic [7:0]         st_index [1:STAGES];
  logic               st_last  [1:STAGES];
  logic               st_bank  [1:STAGES];
  logic               st_ptr   [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        st_valid[k] <= 1'b0;
      end
    end else begin
      st_valid[1] <= slot_valid;
      for (int k = 2; k <= STAGES; k++) begin
        st_valid[k] <= st_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    st_phase[1] <= lane_phase;
    st_sym[1] <= slot_sym;
    st_alloc[1] <= slot_alloc;
    st_index[1] <= slot_index;
    st_last[1] <= slot_last;
    st_bank[1] <= slot_bank;
    st_ptr[1] <= slot_ptr;
    for (int k = 2; k <= STAGES; k++) begin
      st_phase[k] <= st_phase[k-1];
      st_sym[k] <= st_sym[k-1];
      st_alloc[k] <= st_alloc[k-1];
      st_index[k] <= st_index[k-1];
      st_last[k] <= st_last[k-1];
      st_bank[k] <= st_bank[k-1];
      st_ptr[k] <= st_ptr[k-1];
    end
  end

  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic signed [35:0] part_re;
  logic signed [35:0] part_im;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int l = 0; l < LANES; l++) begin
      sum_re = sum_re + 36'(lane_re[l]);
      sum_im = sum_im + 36'(lane_im[l]);
    end
  end

  always_ff @(posedge clk) begin
    part_re <= sum_re;
    part_im <= sum_im;
    acc_re <= (st_phase[3] == '0) ? part_re : acc_re + part_re;
    acc_im <= (st_phase[3] == '0) ? part_im : acc_im + part_im;
    drift_q_i <= sat18(acc_re >>> 8);
    drift_q_q <= sat18(acc_im >>> 8);
  end

  // SCALING
  logic               z_load;
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;
  logic [3:0]         z_sym;
  logic               z_alloc;
  logic [7:0]         z_index;
  logic               z_last;
  logic               z_bank;
  logic               z_ptr;

  assign z_load = st_valid[4] && st_phase[4] == LAST_PHASE;

  always_ff @(posedge clk) begin
    if (z_load) begin
      z_i <= sat18((acc_re + 36'sd1024) >>> 11);
      z_q <= sat18((acc_im + 36'sd1024) >>> 11);
      z_sym <= st_sym[4];
      z_alloc <= st_alloc[4];
      z_index <= st_index[4];
      z_last <= st_last[4];
      z_bank <= st_bank[4];
      z_ptr <= st_ptr[4];
    end
  end

  // DRIFT CORRECTION
  // The four products of z and the phasor share 4 / PHASES multipliers over
  // the PHASES cycles that a subcarrier lasts.
  localparam int CORR_MULTS = ANTENNAS / PHASES;

  logic               corr_active;
  logic [PHASE_W-1:0] corr_step;
  logic               corr_done;
  logic signed [15:0] ph_i;
  logic signed [15:0] ph_q;
  logic signed [33:0] corr_prod [4];

  assign ph_i = pb_i[z_ptr];
  assign ph_q = pb_q[z_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_active <= 1'b0;
      corr_step <= '0;
      corr_done <= 1'b0;
    end else begin
      corr_done <= corr_active && corr_step == LAST_PHASE;
      if (z_load) begin
        corr_active <= 1'b1;
        corr_step <= '0;
      end else if (corr_active) begin
        corr_step <= corr_step + 1'b1;
        if (corr_step == LAST_PHASE) begin
          corr_active <= 1'b0;
        end
      end
    end
  end

  // Product order: zI pI, zQ pQ, zI pQ, zQ pI
  logic signed [33:0] corr_now [CORR_MULTS];

  always_comb begin
    for (int m = 0; m < CORR_MULTS; m++) begin
      int                 term;
      logic signed [17:0] factor_z;
      logic signed [15:0] factor_p;
      term = int'(corr_step) * CORR_MULTS + m;
      factor_z = term[0] ? z_q : z_i;
      factor_p = (term == 0 || term == 3) ? ph_i : ph_q;
      corr_now[m] = factor_z * factor_p;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_active) begin
      for (int m = 0; m < CORR_MULTS; m++) begin
        corr_prod[int'(corr_step) * CORR_MULTS + m] <= corr_now[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mrc_valid <= 1'b0;
    end else begin
      mrc_valid <= corr_done;
    end
  end

  // Tags leave z at the last step, before the next subcarrier can load it
  always_ff @(posedge clk) begin
    mrc_i <= sat16((36'(corr_prod[0]) - 36'(corr_prod[1]) + 36'sd8192) >>> 14);
    mrc_q <= sat16((36'(corr_prod[2]) + 36'(corr_prod[3]) + 36'sd8192) >>> 14);
    if (corr_active && corr_step == LAST_PHASE) begin
      mrc_sym <= z_sym;
      mrc_alloc <= z_alloc;
      mrc_index <= z_index;
      mrc_last <= z_last;
      mrc_bank <= z_bank;
    end
  end

  // CLOCK ENABLE
  logic [3:0] drift_busy;
  logic       pipe_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      drift_busy <= '0;
    end else begin
      drift_busy <= {drift_busy[2:0], drift_valid};
    end
  end

  always_comb begin
    pipe_busy = slot_valid || drift_busy != '0 || corr_active || corr_done;
    for (int k = 1; k <= STAGES; k++) begin
      pipe_busy = pipe_busy || st_valid[k];
    end
  end

  assign clk_en = sc_valid || est_wr || drift_valid || pipe_busy || mrc_valid || eng_busy || rot_req;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drift_valid && slot_valid))
        else $error("drift product requested while a data beat is combined");
    end
  end

endmodule
