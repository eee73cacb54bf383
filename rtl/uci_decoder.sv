// AUL-UCI decoder: tail-biting Viterbi, CRC, UE match and detection threshold.
module uci_decoder
  import aulrx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  output logic                              clk_en,

  input  logic [CTX_W-1:0]                  ctx0,
  input  logic [CTX_W-1:0]                  ctx1,
  input  logic [UE_ENTRIES*UE_ENTRY_W-1:0]  ue_table,

  input  logic                              ucil_valid,
  input  logic                              ucil_bank,
  input  logic                              ucil_alloc,
  input  logic                              ucil_qam16,
  input  logic [6:0]                        ucil_idx,
  input  logic [15:0]                       ucil_llr,
  input  logic                              ucil_first,
  input  logic                              ucil_last,

  output logic                              res_valid,
  output logic                              res_bank,
  output logic                              res_alloc,
  output logic                              res_detected,
  output logic [5:0]                        res_ue,
  output logic [3:0]                        res_harq,
  output logic                              res_ndi,
  output logic [1:0]                        res_rv,
  output logic                              res_start,
  output logic                              res_end,

  output logic                              uci_valid,
  output logic                              uci_alloc,
  output logic [5:0]                        uci_ue,
  output logic [3:0]                        uci_harq,
  output logic [1:0]                        uci_rv,
  output logic                              uci_ndi,
  output logic [3:0]                        uci_start_sym,
  output logic [3:0]                        uci_end_sym,
  output logic                              uci_cot_share,

  output logic                              ev_uci_ok,
  output logic                              ev_crc_fail,
  output logic                              ev_no_match,
  output logic                              ev_below_thr
);

  localparam int SOFT_W = 7;
  localparam int BRANCH_W = 9;
  localparam int METRIC_W = 13;
  localparam int CORR_W = 14;
  localparam int STEPS = 26;
  localparam int THRESHOLD_SHIFT = 10;

  // ACCUMULATORS
  logic                accum_busy;
  logic                accum_done;
  logic                accum_done_alloc;
  logic                accum_done_bank;
  logic                rd_alloc;
  logic [4:0]          rd_step;
  logic [3*SOFT_W-1:0] rd_soft;

  uci_accum #(.SOFT_W(SOFT_W)) u_accum (
    .clk        (clk),
    .rst        (rst),
    .ucil_valid (ucil_valid),
    .ucil_bank  (ucil_bank),
    .ucil_alloc (ucil_alloc),
    .ucil_qam16 (ucil_qam16),
    .ucil_idx   (ucil_idx),
    .ucil_llr   (ucil_llr),
    .ucil_first (ucil_first),
    .ucil_last  (ucil_last),
    .busy       (accum_busy),
    .done       (accum_done),
    .done_alloc (accum_done_alloc),
    .done_bank  (accum_done_bank),
    .rd_alloc   (rd_alloc),
    .rd_step    (rd_step),
    .rd_soft    (rd_soft)
  );

  // PENDING ALLOCATIONS
  typedef enum logic [2:0] {
    IDLE,
    VITERBI,
    SEARCH,
    SELECT,
    CHECK,
    CORRELATE,
    REPORT
  } phase_t;

  phase_t     phase;
  logic [6:0] count;
  logic [1:0] pending;
  logic [1:0] pending_bank;
  logic       start;
  logic       start_alloc;

  assign start = phase == IDLE && pending != 2'b00;
  assign start_alloc = !pending[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 2'b00;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (accum_done && accum_done_alloc == 1'(a)) begin
          pending[a] <= 1'b1;
        end else if (start && start_alloc == 1'(a)) begin
          pending[a] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accum_done) begin
      pending_bank[accum_done_alloc] <= accum_done_bank;
    end
  end

  // DECODE CONTEXT
  logic             dec_alloc;
  logic             dec_bank;
  logic [CTX_W-1:0] start_ctx;
  logic [15:0]      noise;
  logic [7:0]       thr_scale;

  assign start_ctx = pending_bank[start_alloc] ? ctx1 : ctx0;

  always_ff @(posedge clk) begin
    if (start) begin
      dec_alloc <= start_alloc;
      dec_bank <= pending_bank[start_alloc];
      noise <= ctx_noise(start_ctx, start_alloc);
      thr_scale <= ctx_thr_scale(start_ctx, start_alloc);
    end
  end

  // SEQUENCER
  // VITERBI issues 78 reads (three turns of 26 steps) and runs two cycles
  // longer to drain the read and branch-metric stages. SEARCH compares 64
  // metrics and drains one stage. CORRELATE issues 26 reads and drains two
  // stages.
  logic last_count;

  always_comb begin
    case (phase)
      VITERBI:   last_count = count == 7'd79;
      SEARCH:    last_count = count == 7'd64;
      CORRELATE: last_count = count == 7'd27;
      default:   last_count = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      count <= '0;
    end else begin
      if (phase == IDLE || last_count) begin
        count <= '0;
      end else begin
        count <= count + 7'd1;
      end

      case (phase)
        IDLE:      phase <= start ? VITERBI : IDLE;
        VITERBI:   phase <= last_count ? SEARCH : VITERBI;
        SEARCH:    phase <= last_count ? SELECT : SEARCH;
        SELECT:    phase <= CHECK;
        CHECK:     phase <= CORRELATE;
        CORRELATE: phase <= last_count ? REPORT : CORRELATE;
        REPORT:    phase <= IDLE;
        default:   phase <= IDLE;
      endcase
    end
  end

  // SOFT-VALUE READS
  logic       read;
  logic [1:0] turn;

  assign read = (phase == VITERBI && count < 7'd78) || (phase == CORRELATE && count < 7'd26);
  assign rd_alloc = dec_alloc;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_step <= '0;
      turn <= '0;
    end else if (phase == IDLE || phase == CHECK) begin
      rd_step <= '0;
      turn <= '0;
    end else if (read) begin
      if (rd_step == 5'(STEPS - 1)) begin
        rd_step <= '0;
        turn <= turn + 2'd1;
      end else begin
        rd_step <= rd_step + 5'd1;
      end
    end
  end

  // BRANCH METRICS
  logic                  soft_valid;
  logic [1:0]            soft_turn;
  logic [4:0]            soft_step;
  logic                  bm_valid;
  logic [1:0]            bm_turn;
  logic [4:0]            bm_step;
  logic [8*BRANCH_W-1:0] branch;
  logic [8*BRANCH_W-1:0] next_branch;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
      bm_valid <= 1'b0;
    end else begin
      soft_valid <= read;
      bm_valid <= soft_valid;
    end
  end

  always_ff @(posedge clk) begin
    soft_turn <= turn;
    soft_step <= rd_step;
    bm_turn <= soft_turn;
    bm_step <= soft_step;
  end

  for (genvar p = 0; p < 8; p++) begin : g_branch
    logic signed [BRANCH_W-1:0] term [3];

    for (genvar s = 0; s < 3; s++) begin : g_term
      logic signed [BRANCH_W-1:0] value;

      assign value = BRANCH_W'($signed(rd_soft[s * SOFT_W +: SOFT_W]));
      assign term[s] = p[s] ? -value : value;
    end

    assign next_branch[p * BRANCH_W +: BRANCH_W] = term[0] + term[1] + term[2];
  end

  // TRELLIS
  // The first turn only trains the metrics. The second records the paths
  // and the third moves them, so the decoded word is the middle copy on
  // the best survivor.
  logic [64*METRIC_W-1:0] metrics;
  logic                   acs_step;
  logic [STEPS-1:0]       info;
  logic [5:0]             best_state;

  assign acs_step = bm_valid && phase == VITERBI;

  uci_trellis #(.METRIC_W(METRIC_W), .BRANCH_W(BRANCH_W), .INFO_BITS(STEPS)) u_trellis (
    .clk          (clk),
    .load         (soft_valid),
    .next_branch  (next_branch),
    .branch       (branch),
    .clear        (start),
    .step         (acs_step),
    .record       (bm_turn != 2'd0),
    .mark         (bm_turn == 2'd1),
    .column       (bm_step),
    .metrics      (metrics),
    .select       (phase == SELECT),
    .select_state (best_state),
    .rotate       (phase == CORRELATE && count < 7'd26),
    .info         (info)
  );

  // BEST FINAL STATE
  // Metrics are read one per cycle. A later state replaces the best only when
  // its metric is strictly larger, so ties go to the lowest state.
  logic                candidate_valid;
  logic [5:0]          candidate_state;
  logic [METRIC_W-1:0] candidate;
  logic [METRIC_W-1:0] best;
  logic [METRIC_W-1:0] gain;
  logic                better;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= phase == SEARCH && count < 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SEARCH) begin
      candidate <= metrics[count[5:0] * METRIC_W +: METRIC_W];
      candidate_state <= count[5:0];
    end
  end

  assign gain = candidate - best;
  assign better = candidate_state == 6'd0 || (!gain[METRIC_W-1] && gain != '0);

  always_ff @(posedge clk) begin
    if (candidate_valid && better) begin
      best <= candidate;
      best_state <= candidate_state;
    end
  end

  // CRC AND RNTI
  // Bit i of the decoded word is info bit i, payload a0 to a9 then the
  // masked parity p0 to p15.
  function automatic logic [15:0] crc16(input logic [9:0] payload);
    logic [15:0] register;
    logic        feedback;
    register = '0;
    for (int i = 0; i < 10; i++) begin
      feedback = register[15] ^ payload[i];
      register = {register[14:0], 1'b0};
      if (feedback) begin
        register = register ^ 16'h1021;
      end
    end
    return register;
  endfunction

  logic [15:0] parity;
  logic [15:0] rnti;

  for (genvar i = 0; i < 16; i++) begin : g_parity
    assign parity[15 - i] = info[10 + i];
  end

  always_ff @(posedge clk) begin
    if (phase == CHECK) begin
      rnti <= parity ^ crc16(info[9:0]);
    end
  end

  // UE MATCH
  // All 64 entries are compared in the first cycle of CORRELATE and the
  // lowest matching index is encoded in the second.
  logic [UE_ENTRIES-1:0] hits;
  logic                  match_found;
  logic [5:0]            match_ue;

  always_ff @(posedge clk) begin
    if (phase == CORRELATE && count == 7'd0) begin
      for (int i = 0; i < UE_ENTRIES; i++) begin
        hits[i] <= ue_table[i * UE_ENTRY_W + 16] && ue_table[i * UE_ENTRY_W +: 16] == rnti;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == CORRELATE && count == 7'd1) begin
      match_found <= hits != '0;
      match_ue <= '0;
      for (int i = UE_ENTRIES - 1; i >= 0; i--) begin
        if (hits[i]) begin
          match_ue <= 6'(i);
        end
      end
    end
  end

  // RE-ENCODING AND CORRELATION
  // The metric is the correlation of the accumulated soft values with the
  // re-encoded word, the branch metric of each step's coded pattern.
  logic [6:0]          window;
  logic [2:0]          pattern;
  logic [2:0]          soft_pattern;
  logic [2:0]          bm_pattern;
  logic [CORR_W-1:0]   correlation;
  logic [BRANCH_W-1:0] chosen;

  assign window = {info[0], info[25], info[24], info[23], info[22], info[21], info[20]};
  assign pattern = {^(window & 7'o165), ^(window & 7'o171), ^(window & 7'o133)};
  assign chosen = branch[bm_pattern * BRANCH_W +: BRANCH_W];

  always_ff @(posedge clk) begin
    soft_pattern <= pattern;
    bm_pattern <= soft_pattern;
  end

  always_ff @(posedge clk) begin
    if (phase == CHECK) begin
      correlation <= '0;
    end else if (phase == CORRELATE && bm_valid) begin
      correlation <= correlation + CORR_W'($signed(chosen));
    end
  end

  // THRESHOLD
  // The product is formed in two registered halves of thr_scale during the
  // Viterbi phase, which holds noise and thr_scale for 80 cycles, and only
  // their sum is left for the check cycle.
  logic [19:0] thr_low;
  logic [19:0] thr_high;
  logic [13:0] threshold;
  logic        nonpositive;
  logic        below;

  always_ff @(posedge clk) begin
    thr_low <= noise * thr_scale[3:0];
    thr_high <= noise * thr_scale[7:4];
    if (phase == CHECK) begin
      threshold <= 14'((24'(thr_low) + (24'(thr_high) << 4)) >> THRESHOLD_SHIFT);
    end
  end

  assign nonpositive = correlation[CORR_W-1] || correlation == '0;
  assign below = $signed({correlation[CORR_W-1], correlation}) < $signed({1'b0, threshold});

  // RESULTS
  // The payload is sent a0 first, and HARQ process and RV most significant
  // bit first.
  logic       detected;
  logic [3:0] harq;
  logic [1:0] rv;

  assign detected = !nonpositive && match_found && !below;
  assign harq = {info[0], info[1], info[2], info[3]};
  assign rv = {info[5], info[6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_bank <= 1'b0;
      res_alloc <= 1'b0;
      res_detected <= 1'b0;
      res_ue <= '0;
      res_harq <= '0;
      res_ndi <= 1'b0;
      res_rv <= '0;
      res_start <= 1'b0;
      res_end <= 1'b0;
      ev_uci_ok <= 1'b0;
      ev_crc_fail <= 1'b0;
      ev_no_match <= 1'b0;
      ev_below_thr <= 1'b0;
    end else begin
      res_valid <= phase == REPORT;
      ev_uci_ok <= phase == REPORT && detected;
      ev_crc_fail <= phase == REPORT && nonpositive;
      ev_no_match <= phase == REPORT && !nonpositive && !match_found;
      ev_below_thr <= phase == REPORT && !nonpositive && match_found && below;
      if (phase == REPORT) begin
        res_bank <= dec_bank;
        res_alloc <= dec_alloc;
        res_detected <= detected;
        res_ue <= detected ? match_ue : 6'd0;
        res_harq <= detected ? harq : 4'd0;
        res_ndi <= detected && info[4];
        res_rv <= detected ? rv : 2'd0;
        res_start <= detected && info[7];
        res_end <= detected && info[8];
      end
    end
  end

  // PORT REPORT
  always_ff @(posedge clk) begin
    if (rst) begin
      uci_valid <= 1'b0;
      uci_alloc <= 1'b0;
      uci_ue <= '0;
      uci_harq <= '0;
      uci_rv <= '0;
      uci_ndi <= 1'b0;
      uci_start_sym <= '0;
      uci_end_sym <= '0;
      uci_cot_share <= 1'b0;
    end else begin
      uci_valid <= phase == REPORT && detected;
      if (phase == REPORT && detected) begin
        uci_alloc <= dec_alloc;
        uci_ue <= match_ue;
        uci_harq <= harq;
        uci_rv <= rv;
        uci_ndi <= info[4];
        uci_start_sym <= info[7] ? 4'd1 : 4'd0;
        uci_end_sym <= info[8] ? 4'd12 : 4'd13;
        uci_cot_share <= info[9];
      end
    end
  end

  // CLOCK ENABLE
  assign clk_en = ucil_valid | accum_busy | pending != 2'b00 | phase != IDLE | res_valid;

endmodule
