// Soft-buffer geometry of a combining job and the per-visit beat descriptors.
module comb_walker (
  input  logic        clk,
  input  logic        rst,

  // JOB
  input  logic        start,
  input  logic        qam16,
  input  logic [3:0]  uci_rows,
  input  logic [12:0] cb_size,
  input  logic        m240,
  input  logic        alloc,
  input  logic [1:0]  rv,
  input  logic        sym_start,
  input  logic        sym_end,
  output logic        setup_done,
  output logic        refused,
  output logic [2:0]  passes,
  output logic [10:0] visits,
  output logic [10:0] beats,
  output logic [10:0] first_beat,
  output logic        revisit,
  output logic        busy,
  output logic        ahead,

  // DESCRIPTORS
  input  logic        desc_pop,
  output logic        desc_rd_en0,
  output logic [7:0]  desc_row0,
  output logic [1:0]  desc_word0,
  output logic        desc_rd_en1,
  output logic [7:0]  desc_row1,
  output logic [1:0]  desc_word1,
  output logic [1:0]  desc_new_words,
  output logic [15:0] desc_keep,
  output logic [95:0] desc_source
);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_SIZE = 3'd1;
  localparam logic [2:0] ST_PRODUCT = 3'd2;
  localparam logic [2:0] ST_PASSES = 3'd3;
  localparam logic [2:0] ST_DIVIDE = 3'd4;
  localparam logic [2:0] ST_RUN = 3'd5;

  localparam int DESC_W = 2 + 1 + 10 + 1 + 10 + 16 + 96;

  // Column permutation of the sub-block interleaver
  function automatic logic [4:0] permute(input logic [4:0] column);
    return {column[0], column[1], column[2], column[3], column[4]};
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic cb_size_valid(input logic [12:0] k);
    logic in_range;
    logic on_grid;
    in_range = (k >= 13'd40) && (k <= 13'd6144);
    if (k <= 13'd512) begin
      on_grid = k[2:0] == 3'd0;
    end else if (k <= 13'd1024) begin
      on_grid = k[3:0] == 4'd0;
    end else if (k <= 13'd2048) begin
      on_grid = k[4:0] == 5'd0;
    end else begin
      on_grid = k[5:0] == 6'd0;
    end
    return in_range && on_grid;
  endfunction

  logic [2:0] state;

  // JOB INPUTS
  logic        job_qam16;
  logic [3:0]  job_uci_rows;
  logic [12:0] job_cb_size;
  logic        job_m240;
  logic        job_alloc;
  logic [1:0]  job_rv;
  logic        job_start;
  logic        job_end;

  // GEOMETRY
  logic [7:0]  data_rows;
  logic [5:0]  slice_len;      // LLRs of one row in the sequence
  logic [2:0]  slice_start;    // first LLR position of a row
  logic [7:0]  row_first;
  logic [13:0] d_len;
  logic [8:0]  r_rows;
  logic        k_valid;
  logic [13:0] e_total;
  logic [4:0]  dummies;
  logic [15:0] l_fill;
  logic [14:0] k0_pos;
  logic [8:0]  two_r;
  logic [4:0]  multiple [0:8]; // i * R, saturated at 31
  logic        small_r;
  logic [10:0] first_beat_r;
  logic [3:0]  start_lane;
  logic        region_first;
  logic [13:0] divide_rest;
  logic [5:0]  q_first;
  logic [8:0]  r_first;
  logic [2:0]  divide_step;

  assign first_beat = first_beat_r;
  assign revisit = start_lane != 4'd0;

  // SETUP
  logic [17:0] l_times2;
  logic [17:0] l_times3;
  logic [17:0] l_times4;
  logic [13:0] divisor;

  assign l_times2 = {1'b0, l_fill, 1'b0};
  assign l_times3 = {1'b0, l_fill, 1'b0} + {2'b0, l_fill};
  assign l_times4 = {l_fill, 2'b0};
  assign divisor = 14'(r_rows) << divide_step;

  logic gen_done;

  always_ff @(posedge clk) begin
    setup_done <= 1'b0;
    if (rst) begin
      state <= ST_IDLE;
      refused <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            job_qam16 <= qam16;
            job_uci_rows <= uci_rows;
            job_cb_size <= cb_size;
            job_m240 <= m240;
            job_alloc <= alloc;
            job_rv <= rv;
            job_start <= sym_start;
            job_end <= sym_end;
            state <= ST_SIZE;
          end
        end

        ST_SIZE: begin
          data_rows <= (job_m240 ? 8'd240 : 8'd120) - 8'(job_uci_rows);
          slice_len <= (6'd12 - 6'(job_start) - 6'(job_end)) << (job_qam16 ? 2 : 1);
          slice_start <= 3'(job_start) << (job_qam16 ? 2 : 1);
          row_first <= (job_alloc ? 8'd120 : 8'd0) + 8'(job_uci_rows);
          d_len <= 14'(job_cb_size) + 14'd4;
          r_rows <= 9'((14'(job_cb_size) + 14'd35) >> 5);
          k_valid <= cb_size_valid(job_cb_size);
          state <= ST_PRODUCT;
        end

        ST_PRODUCT: begin
          e_total <= 14'(data_rows) * 14'(slice_len);
          dummies <= 5'(14'(r_rows) * 14'd32 - d_len);
          l_fill <= 16'(d_len) * 16'd3;
          k0_pos <= 15'(r_rows) * (15'd24 * 15'(job_rv) + 15'd2);
          beats <= 11'(r_rows) * 11'd6;
          two_r <= r_rows << 1;
          small_r <= r_rows < 9'd16;
          for (int i = 0; i <= 8; i++) begin
            multiple[i] <= (13'(r_rows) * 13'(i) > 13'd31) ? 5'd31 : 5'(13'(r_rows) * 13'(i));
          end
          state <= ST_PASSES;
        end

        ST_PASSES: begin
          if (18'(e_total) <= 18'(l_fill)) begin
            passes <= 3'd1;
          end else if (18'(e_total) <= l_times2) begin
            passes <= 3'd2;
          end else if (18'(e_total) <= l_times3) begin
            passes <= 3'd3;
          end else begin
            passes <= 3'd4;
          end
          refused <= !k_valid || e_total == '0 || 18'(e_total) > l_times4;
          first_beat_r <= 11'(k0_pos >> 4);
          start_lane <= k0_pos[3:0];
          visits <= beats + 11'(k0_pos[3:0] != 4'd0);
          if (11'(k0_pos >> 4) >= 11'(two_r)) begin
            region_first <= 1'b1;
            divide_rest <= 14'(11'(k0_pos >> 4) - 11'(two_r)) << 3;
          end else begin
            region_first <= 1'b0;
            divide_rest <= 14'(k0_pos >> 4) << 4;
          end
          q_first <= '0;
          divide_step <= 3'd4;
          state <= ST_DIVIDE;
        end

        // Restoring division of the first beat's position by R (quotient below 32)
        ST_DIVIDE: begin
          if (divide_rest >= divisor) begin
            divide_rest <= divide_rest - divisor;
            q_first[divide_step] <= 1'b1;
          end
          if (divide_step == 3'd0) begin
            setup_done <= 1'b1;
            state <= refused ? ST_IDLE : ST_RUN;
          end else begin
            divide_step <= divide_step - 3'd1;
          end
        end

        ST_RUN: begin
          if (gen_done) begin
            state <= ST_IDLE;
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  assign r_first = 9'(divide_rest);

  // VISIT SEQUENCE
  logic        advance;
  logic        visit_valid;
  logic [1:0]  visit_pass;
  logic [10:0] visit_index;
  logic [10:0] visit_beat;
  logic [5:0]  visit_q;
  logic [8:0]  visit_r;
  logic        visit_region;
  logic        run_start;

  assign run_start = state == ST_DIVIDE && divide_step == 3'd0 && !refused;

  // NEXT REMAINDER
  // Each multiple of R is taken from the step sum in parallel, and the sign of
  // each difference is its comparison. The multiples rise with i, so the
  // comparisons form a thermometer code whose top bit selects the remainder.
  logic [8:0] step_sum;
  logic [9:0] step_diff [1:8];
  logic [9:1] step_reach;
  logic [8:0] step_top;
  logic [3:0] step_count;
  logic [8:0] step_rest;

  assign step_sum = visit_r + (visit_region ? 9'd8 : 9'd16);

  always_comb begin
    step_diff[1] = {1'b0, step_sum} - {1'b0, r_rows};
    step_reach[1] = !step_diff[1][9];
    for (int i = 2; i <= 8; i++) begin
      step_diff[i] = {1'b0, step_sum} - 10'(multiple[i]);
      step_reach[i] = small_r && !step_diff[i][9];
    end
    step_reach[9] = 1'b0;

    step_top[0] = !step_reach[1];
    step_count = '0;
    step_rest = step_top[0] ? step_sum : '0;
    for (int i = 1; i <= 8; i++) begin
      step_top[i] = step_reach[i] && !step_reach[i+1];
      step_count = step_count | (step_top[i] ? 4'(i) : 4'd0);
      step_rest = step_rest | (step_top[i] ? step_diff[i][8:0] : 9'd0);
    end
  end

  logic last_visit;
  logic last_pass_flag;

  assign last_visit = visit_index == visits - 11'd1;
  assign last_pass_flag = 3'(visit_pass) == passes - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit_valid <= 1'b0;
    end else if (run_start) begin
      visit_valid <= 1'b1;
      visit_pass <= '0;
      visit_index <= '0;
      visit_beat <= first_beat_r;
      visit_q <= divide_rest >= divisor ? (q_first | 6'd1) : q_first;
      visit_r <= 9'(divide_rest >= divisor ? divide_rest - divisor : divide_rest);
      visit_region <= region_first;
    end else if (visit_valid && advance) begin
      if (last_visit) begin
        visit_valid <= !last_pass_flag;
        visit_pass <= visit_pass + 2'd1;
        visit_index <= '0;
        visit_beat <= first_beat_r;
        visit_q <= q_first;
        visit_r <= r_first;
        visit_region <= region_first;
      end else begin
        visit_index <= visit_index + 11'd1;
        if (visit_beat + 11'd1 == beats) begin
          visit_beat <= '0;
          visit_q <= '0;
          visit_r <= '0;
          visit_region <= 1'b0;
        end else if (visit_beat + 11'd1 == 11'(two_r)) begin
          visit_beat <= visit_beat + 11'd1;
          visit_q <= '0;
          visit_r <= '0;
          visit_region <= 1'b1;
        end else begin
          visit_beat <= visit_beat + 11'd1;
          visit_q <= visit_q + 6'(step_count);
          visit_r <= step_rest;
        end
      end
    end
  end

  // CANDIDATE NULL POSITIONS
  // Null positions lie on multiples of R only, apart from the last position
  // of the second parity stream.
  logic        candidate_valid;
  logic        candidate_region;
  logic        candidate_first;
  logic        candidate_revisit;
  logic        candidate_end_beat;
  logic [7:0]  candidate_null1;
  logic [7:0]  candidate_null2;
  logic [3:0]  candidate_offset [8];

  logic [8:0] first_offset;
  assign first_offset = (visit_r == '0) ? 9'd0 : r_rows - visit_r;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (advance) begin
      candidate_valid <= visit_valid;
      candidate_region <= visit_region;
      candidate_first <= visit_index == '0;
      candidate_revisit <= last_visit && start_lane != 4'd0;
      candidate_end_beat <= visit_beat + 11'd1 == beats;
      for (int i = 0; i < 8; i++) begin
        logic [5:0] offset;
        logic [5:0] column;
        logic [4:0] permuted;
        logic       in_span;
        offset = 6'(first_offset[3:0]) + 6'(multiple[i]);
        column = visit_q + 6'(visit_r != '0) + 6'(i);
        permuted = permute(column[4:0]);
        in_span = first_offset < 9'd16 && offset < (visit_region ? 6'd8 : 6'd16) && column < 6'd32;
        candidate_offset[i] <= offset[3:0];
        candidate_null1[i] <= in_span && permuted < dummies;
        candidate_null2[i] <= in_span && 6'(permuted) + 6'd1 < 6'(dummies);
      end
    end
  end

  // LANES TO COMBINE
  logic        mask_valid;
  logic [15:0] mask_lanes;

  logic [15:0] null_lanes;
  logic [15:0] range_lanes;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      null_lanes[l] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (candidate_region) begin
          null_lanes[l] = null_lanes[l] | (candidate_offset[i] == 4'(l >> 1) && ((l % 2) == 1 ? candidate_null2[i] : candidate_null1[i]));
        end else begin
          null_lanes[l] = null_lanes[l] | (candidate_offset[i] == 4'(l) && candidate_null1[i]);
        end
      end
      if (candidate_first) begin
        range_lanes[l] = 4'(l) >= start_lane;
      end else if (candidate_revisit) begin
        range_lanes[l] = 4'(l) < start_lane;
      end else begin
        range_lanes[l] = 1'b1;
      end
    end
    null_lanes[15] = null_lanes[15] | (candidate_region && candidate_end_beat && dummies != '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
    end else if (advance) begin
      mask_valid <= candidate_valid;
      mask_lanes <= ~null_lanes & range_lanes;
    end
  end

  // PREFIX COUNTS
  logic        count_valid;
  logic [15:0] count_lanes;
  logic [4:0]  count_total;
  logic [4:0]  count_prefix [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else if (advance) begin
      count_valid <= mask_valid;
      count_lanes <= mask_lanes;
      count_total <= count_ones(mask_lanes);
      for (int l = 0; l < 16; l++) begin
        count_prefix[l] <= count_ones(mask_lanes & 16'((17'd1 << l) - 17'd1));
      end
    end
  end

  // LLRS LEFT
  logic [13:0] remaining;
  logic [4:0]  remaining_cap;
  logic [4:0]  take;

  assign remaining_cap = remaining > 14'd16 ? 5'd16 : remaining[4:0];
  assign take = count_total < remaining_cap ? count_total : remaining_cap;

  logic        keep_valid;
  logic [15:0] keep_lanes;
  logic [4:0]  keep_take;
  logic [4:0]  keep_prefix [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_valid <= 1'b0;
    end else if (run_start) begin
      remaining <= e_total;
    end else if (advance) begin
      keep_valid <= count_valid;
      keep_take <= take;
      keep_prefix <= count_prefix;
      for (int l = 0; l < 16; l++) begin
        keep_lanes[l] <= count_lanes[l] && count_prefix[l] < remaining_cap;
      end
      if (count_valid) begin
        remaining <= remaining - 14'(take);
      end
    end
  end

  // STREAM POSITION
  // The sequence walks rows from row_first on, and each row gives slice_len
  // LLRs from position slice_start, in words of 16 positions.
  logic [5:0] offset;
  logic [7:0] row;

  logic        held;
  logic [6:0]  end_offset;
  logic [6:0]  row_end;
  logic [6:0]  next_len;
  logic [2:0]  word_first;
  logic [2:0]  word_last;
  logic [1:0]  words_row;
  logic [1:0]  words_next;
  logic [1:0]  new_words;
  logic        wraps;

  assign held = offset != '0 && 4'(7'(slice_start) + 7'(offset)) != 4'd0;
  assign end_offset = 7'(offset) + 7'(keep_take);
  assign wraps = end_offset >= 7'(slice_len);
  assign row_end = wraps ? 7'(slice_len) : end_offset;
  assign next_len = end_offset > 7'(slice_len) ? end_offset - 7'(slice_len) : 7'd0;
  assign word_first = 3'((7'(slice_start) + 7'(offset)) >> 4);
  assign word_last = 3'((7'(slice_start) + row_end - 7'd1) >> 4);
  assign words_row = keep_take == '0 ? 2'd0 : 2'(word_last - word_first + 3'd1);
  assign words_next = next_len == '0 ? 2'd0 : 2'(((7'(slice_start) + next_len - 7'd1) >> 4) + 7'd1);
  assign new_words = words_row + words_next - 2'(held);

  function automatic logic [9:0] new_word_address(input logic [1:0] ordinal, input logic [1:0] in_row,
                                                  input logic [2:0] first, input logic [7:0] current_row);
    if (ordinal < in_row) begin
      return {current_row, 2'(3'(ordinal) + first)};
    end
    return {current_row + 8'd1, ordinal - in_row};
  endfunction

  logic        walk_valid;
  logic [15:0] walk_lanes;
  logic [4:0]  walk_prefix [16];
  logic [5:0]  walk_offset;
  logic        walk_held;
  logic [1:0]  walk_words_row;
  logic [2:0]  walk_word_first;
  logic [1:0]  walk_new_words;
  logic [9:0]  walk_address0;
  logic [9:0]  walk_address1;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (run_start) begin
      offset <= '0;
      row <= row_first;
    end else if (advance) begin
      walk_valid <= keep_valid;
      walk_lanes <= keep_lanes;
      walk_prefix <= keep_prefix;
      walk_offset <= offset;
      walk_held <= held;
      walk_words_row <= words_row;
      walk_word_first <= word_first;
      walk_new_words <= keep_valid ? new_words : 2'd0;
      walk_address0 <= new_word_address(2'(held), words_row, word_first, row);
      walk_address1 <= new_word_address(2'(held) + 2'd1, words_row, word_first, row);
      if (keep_valid) begin
        offset <= wraps ? 6'(end_offset - 7'(slice_len)) : 6'(end_offset);
        row <= row + 8'(wraps);
      end
    end
  end

  // SOURCE OF EACH LANE
  // Window slots: 0 the held word, 1 and 2 the new words of this beat.
  logic [95:0] source;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [6:0] position;
      logic       in_row;
      logic [6:0] word_position;
      logic [2:0] word;
      logic [2:0] ordinal;
      position = 7'(walk_offset) + 7'(walk_prefix[l]);
      in_row = position < 7'(slice_len);
      word_position = 7'(slice_start) + (in_row ? position : position - 7'(slice_len));
      word = 3'(word_position >> 4);
      ordinal = in_row ? word - walk_word_first : 3'(walk_words_row) + word;
      source[6*l +: 6] = {2'(ordinal + 3'(!walk_held)), word_position[3:0]};
    end
  end

  // DESCRIPTOR QUEUE
  logic [DESC_W-1:0] queue [2];
  logic              queue_read;
  logic              queue_write;
  logic [1:0]        queue_count;
  logic [DESC_W-1:0] queue_in;
  logic [DESC_W-1:0] queue_out;
  logic              queue_valid;

  assign advance = queue_count != 2'd2;
  assign queue_write = walk_valid && advance;
  assign queue_in = {walk_new_words,
                     walk_new_words != 2'd0, walk_address0,
                     walk_new_words == 2'd2, walk_address1,
                     walk_lanes, source};
  assign queue_out = queue[queue_read];
  assign queue_valid = queue_count != 2'd0;
  assign {desc_new_words,
          desc_rd_en0, desc_row0, desc_word0,
          desc_rd_en1, desc_row1, desc_word1,
          desc_keep, desc_source} = queue_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_read <= 1'b0;
    end else begin
      if (queue_write) begin
        queue[queue_read ^ queue_count[0]] <= queue_in;
      end
      if (desc_pop && queue_valid) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(queue_write) - 2'(desc_pop && queue_valid);
    end
  end

  // STATUS
  assign gen_done = !visit_valid && !candidate_valid && !mask_valid && !count_valid && !keep_valid && !walk_valid
                    && state == ST_RUN;
  assign busy = state != ST_IDLE || queue_count != '0;
  // With the pipeline empty the queue holds every descriptor still to come
  assign ahead = queue_count == 2'd2 || !(visit_valid || candidate_valid || mask_valid || count_valid || keep_valid
                                          || walk_valid);

endmodule
