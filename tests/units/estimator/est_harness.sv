// Reference generator, channel estimator and MRC combiner against the model's vectors.
module est_harness
  import aulrx_pkg::*;
#(
  parameter int LANES = 2,
  parameter bit GATED = 1'b1,
  parameter bit GAPS = 1'b1,
  parameter int SEED = 1,
  parameter int RESET_SUBFRAME = -1,   // reset the units inside this subframe
  parameter int RESET_OFFSET = 0       // at this beat of it, then go on with the next
) (
  input  logic clk,
  input  logic rst,
  output logic done,
  output int   errors
);

  localparam int MAX_BEATS = 32768;
  localparam int MAX_OUT = 32768;

  // VECTORS
  logic [143:0]     beats   [MAX_BEATS];
  logic [47:0]      mrc_exp [MAX_OUT];
  logic [39:0]      est_exp [32];
  logic [CTX_W-1:0] ctx_mem [16];
  logic [31:0]      counts  [4];
  logic [95:0]      offsets [16];
  int               beat_count;
  int               mrc_count;
  int               est_count;

  initial begin
    $readmemh("tests/cases/estimator/counts.hex", counts);
    $readmemh("tests/cases/estimator/beats.hex", beats);
    $readmemh("tests/cases/estimator/mrc.hex", mrc_exp);
    $readmemh("tests/cases/estimator/est.hex", est_exp);
    $readmemh("tests/cases/estimator/ctx.hex", ctx_mem);
    $readmemh("tests/cases/estimator/offsets.hex", offsets);
    beat_count = int'(counts[1]);
    mrc_count = int'(counts[2]);
    est_count = int'(counts[3]);
    if ($test$plusargs("corrupt")) begin
      mrc_exp[100][32] = !mrc_exp[100][32];
    end
  end

  // LOCAL RESET
  logic unit_rst;
  logic local_rst;
  logic reset_start;
  int   reset_beat;
  int   reset_cycles;
  logic reset_done;

  assign unit_rst = rst || local_rst;
  assign reset_beat = (RESET_SUBFRAME >= 0) ? int'(offsets[RESET_SUBFRAME][95:64]) + RESET_OFFSET : -1;

  // CLOCK GATES
  logic en_dmrs;
  logic en_chan;
  logic en_mrc;
  logic gclk_est;
  logic gclk_mrc;

  if (GATED) begin : g_gated
    clock_gate u_cg_est (.clk(clk), .en(en_dmrs | en_chan | unit_rst), .test_en(1'b0), .gclk(gclk_est));
    clock_gate u_cg_mrc (.clk(clk), .en(en_mrc | unit_rst), .test_en(1'b0), .gclk(gclk_mrc));
  end else begin : g_free
    assign gclk_est = clk;
    assign gclk_mrc = clk;
  end

  // UNITS
  logic              sc_valid;
  logic [BEAT_W-1:0] sc_data;
  logic              sc_dmrs;
  logic [3:0]        sc_sym;
  logic              sc_alloc;
  logic [7:0]        sc_index;
  logic              sc_last;
  logic              sc_bank;
  logic              sc_dmrs_ready;
  logic              sc_data_ready;
  logic [CTX_W-1:0]  ctx0;
  logic [CTX_W-1:0]  ctx1;
  logic              dmrs_start;
  logic              dmrs_ready;
  logic              rot_req;
  logic              rot_ready;
  logic [15:0]       rot_angle;
  logic              rot_valid;
  logic [4:0]        dmrs_u;
  logic [3:0]        dmrs_cs;
  logic              dmrs_m240;
  logic              ref_valid;
  logic              ref_ready;
  logic [15:0]       ref_i;
  logic [15:0]       ref_q;
  logic              est_wr;
  logic              est_bank;
  logic              est_alloc;
  logic [15:0]       est_noise;
  logic [15:0]       est_drift;
  logic              wt_rd_en;
  logic              wt_rd_slot;
  logic [7:0]        wt_rd_addr;
  logic [127:0]      wt_rd_data;
  logic              drift_valid;
  logic [1:0]        drift_phase;
  logic [32*LANES-1:0] drift_h;
  logic [17:0]       drift_q_i;
  logic [17:0]       drift_q_q;
  logic              mrc_valid;
  logic [15:0]       mrc_i;
  logic [15:0]       mrc_q;
  logic [3:0]        mrc_sym;
  logic              mrc_alloc;
  logic [7:0]        mrc_index;
  logic              mrc_last;
  logic              mrc_bank;

  dmrs_gen u_dmrs_gen (
    .clk         (gclk_est),
    .rst         (unit_rst),
    .clk_en      (en_dmrs),
    .start       (dmrs_start),
    .start_ready (dmrs_ready),
    .u           (dmrs_u),
    .cs          (dmrs_cs),
    .m240        (dmrs_m240),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .rot_req     (rot_req),
    .rot_ready   (rot_ready),
    .rot_angle   (rot_angle),
    .rot_valid   (rot_valid)
  );

  chan_est #(.LANES(LANES)) u_chan_est (
    .clk        (gclk_est),
    .scan_en    (1'b0),
    .rst        (unit_rst),
    .clk_en     (en_chan),
    .sc_valid   (sc_valid & sc_dmrs),
    .sc_ready   (sc_dmrs_ready),
    .sc_data    (sc_data),
    .sc_sym     (sc_sym),
    .sc_alloc   (sc_alloc),
    .sc_index   (sc_index),
    .sc_last    (sc_last),
    .sc_bank    (sc_bank),
    .ctx0       (ctx0),
    .ctx1       (ctx1),
    .dmrs_start (dmrs_start),
    .dmrs_ready (dmrs_ready),
    .dmrs_u     (dmrs_u),
    .dmrs_cs    (dmrs_cs),
    .dmrs_m240  (dmrs_m240),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .est_wr     (est_wr),
    .est_bank   (est_bank),
    .est_alloc  (est_alloc),
    .est_noise  (est_noise),
    .est_drift  (est_drift),
    .wt_rd_en   (wt_rd_en),
    .wt_rd_slot (wt_rd_slot),
    .wt_rd_addr (wt_rd_addr),
    .wt_rd_data (wt_rd_data),
    .drift_valid (drift_valid),
    .drift_phase (drift_phase),
    .drift_h     (drift_h),
    .drift_q_i   (drift_q_i),
    .drift_q_q   (drift_q_q)
  );

  mrc_combiner #(.LANES(LANES)) u_mrc (
    .clk        (gclk_mrc),
    .rst        (unit_rst),
    .clk_en     (en_mrc),
    .sc_valid   (sc_valid & ~sc_dmrs),
    .sc_ready   (sc_data_ready),
    .sc_data    (sc_data),
    .sc_sym     (sc_sym),
    .sc_alloc   (sc_alloc),
    .sc_index   (sc_index),
    .sc_last    (sc_last),
    .sc_bank    (sc_bank),
    .ctx0       (ctx0),
    .ctx1       (ctx1),
    .est_wr     (est_wr),
    .est_alloc  (est_alloc),
    .est_drift  (est_drift),
    .rot_req    (rot_req),
    .rot_ready  (rot_ready),
    .rot_angle  (rot_angle),
    .rot_valid  (rot_valid),
    .rot_i      (ref_i),
    .rot_q      (ref_q),
    .wt_rd_en   (wt_rd_en),
    .wt_rd_slot (wt_rd_slot),
    .wt_rd_addr (wt_rd_addr),
    .wt_rd_data (wt_rd_data),
    .drift_valid (drift_valid),
    .drift_phase (drift_phase),
    .drift_h     (drift_h),
    .drift_q_i   (drift_q_i),
    .drift_q_q   (drift_q_q),
    .mrc_valid  (mrc_valid),
    .mrc_i      (mrc_i),
    .mrc_q      (mrc_q),
    .mrc_sym    (mrc_sym),
    .mrc_alloc  (mrc_alloc),
    .mrc_index  (mrc_index),
    .mrc_last   (mrc_last),
    .mrc_bank   (mrc_bank)
  );

  // BEAT SOURCE
  // Stands in for the ingress: beats in order, the context of a bank set as
  // its subframe starts, and random gaps between beats.
  int          next_beat;
  int          subframe;
  int          gap;
  int unsigned random_state;
  logic        taken;
  logic        sc_ready;

  assign sc_ready = sc_dmrs ? sc_dmrs_ready : sc_data_ready;
  assign taken = sc_valid && sc_ready;

  function automatic int unsigned next_random(input int unsigned value);
    return value * 32'd1664525 + 32'd1013904223;
  endfunction

  task automatic present(input int number);
    logic [143:0] word;
    word = beats[number];
    sc_data <= word[127:0];
    sc_index <= word[143:136];
    sc_sym <= word[135:132];
    sc_alloc <= word[131];
    sc_last <= word[130];
    sc_bank <= word[129];
    sc_dmrs <= word[128];
  endtask

  assign reset_start = !rst && !local_rst && !reset_done && (taken || !sc_valid) && next_beat == reset_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      sc_valid <= 1'b0;
      next_beat <= 0;
      subframe <= 0;
      gap <= 0;
      random_state <= SEED;
      ctx0 <= '0;
      ctx1 <= '0;
      local_rst <= 1'b0;
      reset_done <= 1'b0;
      reset_cycles <= 0;
    end else if (reset_start) begin
      sc_valid <= 1'b0;
      local_rst <= 1'b1;
      reset_done <= 1'b1;
      reset_cycles <= 0;
      next_beat <= int'(offsets[RESET_SUBFRAME + 1][95:64]);
      subframe <= RESET_SUBFRAME + 1;
    end else if (local_rst) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles == 3) begin
        local_rst <= 1'b0;
      end
    end else begin
      random_state <= next_random(random_state);
      if (taken || !sc_valid) begin
        if (gap > 0) begin
          sc_valid <= 1'b0;
          gap <= gap - 1;
        end else if (next_beat < beat_count) begin
          logic [143:0] word;
          word = beats[next_beat];
          if (word[143:136] == 8'd0 && word[135:132] == 4'd0 && !word[131]) begin
            if (word[129]) begin
              ctx1 <= ctx_mem[subframe];
            end else begin
              ctx0 <= ctx_mem[subframe];
            end
            subframe <= subframe + 1;
          end
          present(next_beat);
          sc_valid <= 1'b1;
          next_beat <= next_beat + 1;
          if (GAPS && random_state[31:28] == 4'd0) begin
            gap <= int'(random_state[5:4]);
          end
        end else begin
          sc_valid <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  int mrc_seen;
  int est_seen;
  int cycles;
  int first_taken [16];
  int last_taken  [16];

  // Cycles from the first to the last beat taken of each subframe
  always_ff @(posedge clk) begin
    if (!unit_rst && taken) begin
      if (sc_index == 8'd0 && sc_sym == 4'd0 && !sc_alloc) begin
        first_taken[subframe - 1] <= cycles;
      end
      last_taken[subframe - 1] <= cycles;
    end
  end

  task automatic fail(input string message);
    errors <= errors + 1;
    $error("lanes %0d gated %0d cycle %0d: %s", LANES, GATED, cycles, message);
  endtask

  always_ff @(posedge clk) begin
    if (rst) begin
      mrc_seen <= 0;
      est_seen <= 0;
      errors <= 0;
      cycles <= 0;
    end else if (reset_start || local_rst) begin
      // Outputs of the subframe cut by the reset are dropped
      cycles <= cycles + 1;
      if (reset_start) begin
        mrc_seen <= int'(offsets[RESET_SUBFRAME + 1][63:32]);
        est_seen <= int'(offsets[RESET_SUBFRAME + 1][31:0]);
      end
    end else begin
      cycles <= cycles + 1;
      if ($isunknown({sc_dmrs_ready, sc_data_ready, dmrs_start, ref_valid, rot_req, rot_valid, wt_rd_en, drift_valid, est_wr,
                      mrc_valid, en_dmrs, en_chan, en_mrc})) begin
        fail("a control output is unknown");
      end
      if (mrc_valid) begin
        logic [47:0] expect_word;
        expect_word = mrc_exp[mrc_seen];
        if (mrc_seen >= mrc_count) begin
          fail("MRC output beyond the expected count");
        end else if ({mrc_i, mrc_q} != expect_word[47:16] || mrc_index != expect_word[15:8]
                     || mrc_sym != expect_word[7:4] || mrc_alloc != expect_word[3]
                     || mrc_last != expect_word[2] || mrc_bank != expect_word[1]) begin
          fail($sformatf("MRC output %0d: got %h %h sym %0d alloc %0d index %0d, expected %h", mrc_seen,
                         mrc_i, mrc_q, mrc_sym, mrc_alloc, mrc_index, expect_word));
        end
        mrc_seen <= mrc_seen + 1;
      end
      if (est_wr) begin
        logic [39:0] expect_word;
        expect_word = est_exp[est_seen];
        if (est_seen >= est_count) begin
          fail("estimate beyond the expected count");
        end else if ({est_bank, est_alloc, est_noise, est_drift} != {expect_word[36], expect_word[32], expect_word[31:0]}) begin
          fail($sformatf("estimate %0d: got bank %0d alloc %0d noise %0d drift %0d, expected %h", est_seen,
                         est_bank, est_alloc, est_noise, $signed(est_drift), expect_word));
        end
        est_seen <= est_seen + 1;
      end
    end
  end

  assign done = !rst && next_beat == beat_count && !sc_valid && mrc_seen == mrc_count && est_seen == est_count;

  final begin
    $display("lanes %0d gated %0d reset %0d: %0d beats, %0d MRC outputs, %0d estimates, %0d cycles, %0d errors",
             LANES, GATED, reset_beat, next_beat, mrc_seen, est_seen, cycles, errors);
    if (!GAPS) begin
      for (int k = 0; k < subframe; k++) begin
        $display("lanes %0d: subframe %0d taken in %0d cycles", LANES, k, last_taken[k] - first_taken[k] + 1);
      end
    end
  end

endmodule
