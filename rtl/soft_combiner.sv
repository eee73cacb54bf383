// Combining jobs in result order, with their HARQ reads and writes and the turbo decoder output.
module soft_combiner
  import aulrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst,
  input  logic                   block,
  output logic                   clk_en,
  input  logic [CTX_W-1:0]       ctx0,
  input  logic [CTX_W-1:0]       ctx1,

  // UCI RESULTS
  input  logic                   res_valid,
  input  logic                   res_bank,
  input  logic                   res_alloc,
  input  logic                   res_detected,
  input  logic [5:0]             res_ue,
  input  logic [3:0]             res_harq,
  input  logic                   res_ndi,
  input  logic [1:0]             res_rv,
  input  logic                   res_start,
  input  logic                   res_end,

  // STAGING
  input  logic [1:0]             bank_full,
  output logic                   release_req,
  output logic                   release_bank,
  output logic                   rd_en0,
  output logic                   rd_en1,
  output logic                   rd_bank,
  output logic                   rd_qam16,
  output logic [7:0]             rd_row0,
  output logic [1:0]             rd_word0,
  output logic [7:0]             rd_row1,
  output logic [1:0]             rd_word1,
  input  logic [63:0]            rd_data0,
  input  logic [63:0]            rd_data1,

  // HARQ STORE
  output logic                   harq_rd_valid,
  input  logic                   harq_rd_ready,
  output logic [HARQ_ADDR_W-1:0] harq_rd_addr,
  output logic [HARQ_LEN_W-1:0]  harq_rd_len,
  output logic [HARQ_TAG_W-1:0]  harq_rd_tag,
  output logic                   harq_rd_new,
  input  logic                   harq_rsp_valid,
  output logic                   harq_rsp_ready,
  input  logic [127:0]           harq_rsp_data,
  input  logic [HARQ_TAG_W-1:0]  harq_rsp_tag,
  output logic                   harq_wr_valid,
  input  logic                   harq_wr_ready,
  output logic [HARQ_ADDR_W-1:0] harq_wr_addr,
  output logic [127:0]           harq_wr_data,

  // TURBO DECODER
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [127:0]           dec_data,
  output logic [10:0]            dec_beat,
  output logic                   dec_last,
  output logic [5:0]             dec_ue,
  output logic [3:0]             dec_harq,

  // EVENTS
  output logic                   ev_refused,
  output logic                   ev_tag_err
);

  localparam int RESULT_DEPTH = 4;
  localparam int FIFO_DEPTH = 32;
  localparam int MAX_BURSTS = 4;
  localparam int BURST_BEATS = 16;
  localparam int SLOT_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 2);

  localparam logic [1:0] JOB_IDLE = 2'd0;
  localparam logic [1:0] JOB_SETUP = 2'd1;
  localparam logic [1:0] JOB_RUN = 2'd2;

  // RESULT QUEUE
  localparam int RESULT_W = 18;

  logic [RESULT_W-1:0] result_entry [RESULT_DEPTH];
  logic [1:0]          result_head;
  logic [1:0]          result_tail;
  logic [2:0]          result_count;
  logic                result_pop;

  logic       head_bank;
  logic       head_alloc;
  logic       head_detected;
  logic [5:0] head_ue;
  logic [3:0] head_harq;
  logic       head_ndi;
  logic [1:0] head_rv;
  logic       head_start;
  logic       head_end;

  assign {head_bank, head_alloc, head_detected, head_ue, head_harq, head_ndi, head_rv, head_start, head_end}
    = result_entry[result_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_head <= '0;
      result_tail <= '0;
      result_count <= '0;
    end else begin
      if (res_valid) begin
        result_entry[result_tail] <= {res_bank, res_alloc, res_detected, res_ue, res_harq, res_ndi,
                                      res_rv, res_start, res_end};
        result_tail <= result_tail + 2'd1;
      end
      if (result_pop) begin
        result_head <= result_head + 2'd1;
      end
      result_count <= result_count + 3'(res_valid) - 3'(result_pop);
    end
  end

  // JOB CONTEXT
  logic [CTX_W-1:0] head_ctx;

  assign head_ctx = head_bank ? ctx1 : ctx0;

  logic [1:0] job_state;
  logic       job_bank;
  logic [5:0] job_ue;
  logic [3:0] job_harq;
  logic       job_ndi;
  logic       job_qam16;
  logic       job_new;
  logic       job_start;

  assign job_start = job_state == JOB_IDLE && result_count != '0 && head_detected && bank_full[head_bank];

  // WALKER
  logic        setup_done;
  logic        refused;
  logic [2:0]  passes;
  logic [10:0] visits;
  logic [10:0] beats;
  logic [10:0] first_beat;
  logic        revisit;
  logic        walker_busy;
  logic        walker_ahead;
  logic        desc_pop;
  logic        desc_rd_en0;
  logic [7:0]  desc_row0;
  logic [1:0]  desc_word0;
  logic        desc_rd_en1;
  logic [7:0]  desc_row1;
  logic [1:0]  desc_word1;
  logic [1:0]  desc_new_words;
  logic [15:0] desc_keep;
  logic [95:0] desc_source;

  comb_walker u_walker (
    .clk            (clk),
    .rst            (rst),
    .start          (job_start),
    .qam16          (ctx_qam16(head_ctx, head_alloc)),
    .uci_rows       (ctx_uci_rows(head_ctx, head_alloc)),
    .cb_size        (ctx_cb_size(head_ctx, head_alloc)),
    .m240           (ctx_m240(head_ctx)),
    .alloc          (head_alloc),
    .rv             (head_rv),
    .sym_start      (head_start),
    .sym_end        (head_end),
    .setup_done     (setup_done),
    .refused        (refused),
    .passes         (passes),
    .visits         (visits),
    .beats          (beats),
    .first_beat     (first_beat),
    .revisit        (revisit),
    .busy           (walker_busy),
    .ahead          (walker_ahead),
    .desc_pop       (desc_pop),
    .desc_rd_en0    (desc_rd_en0),
    .desc_row0      (desc_row0),
    .desc_word0     (desc_word0),
    .desc_rd_en1    (desc_rd_en1),
    .desc_row1      (desc_row1),
    .desc_word1     (desc_word1),
    .desc_new_words (desc_new_words),
    .desc_keep      (desc_keep),
    .desc_source    (desc_source)
  );

  // NEW DATA STATE
  // One seen bit and the last NDI per UE and HARQ process, looked up in two
  // registered steps while the walker sets up.
  logic [1023:0] seen;
  logic [1023:0] last_ndi;
  logic [15:0]   seen_row;
  logic [15:0]   ndi_row;

  // These flops change only when a job is taken or in reset, so they take a
  // clock of their own that ticks only then.
  logic job_write;
  logic job_clk;

  assign job_write = setup_done && !refused;

  clock_gate u_job_gate (
    .clk     (clk),
    .en      (job_write || rst),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (rst) begin
      seen <= '0;
    end else if (job_write) begin
      seen[{job_ue, job_harq}] <= 1'b1;
    end
    if (job_write) begin
      last_ndi[{job_ue, job_harq}] <= job_ndi;
    end
  end

  always_ff @(posedge clk) begin
    seen_row <= seen[16*job_ue +: 16];
    ndi_row <= last_ndi[16*job_ue +: 16];
    if (setup_done) begin
      job_new <= !seen_row[job_harq] || ndi_row[job_harq] != job_ndi;
    end
  end

  // OUTPUT SIDE STATUS
  logic        wr_pending;
  logic        dec_pending;
  logic [COUNT_W-1:0] unwritten;   // beats requested and not yet written
  logic        drained;

  assign drained = unwritten == '0 && !dec_pending;

  // REQUEST SEQUENCE
  logic [2:0]  request_pass;
  logic [10:0] request_visit;
  logic [10:0] request_beat;
  logic        pass_open;
  logic        first_written;
  logic        plan_valid;
  logic [4:0]  plan_len;
  logic        plan_revisit;
  logic [3:0]  tag_count;
  logic [COUNT_W-1:0] inflight;    // beats requested and not yet in the output register
  logic [2:0]  bursts_out;
  logic        all_issued;
  logic        job_done;
  logic        issue;
  logic        drain_done;

  assign all_issued = request_pass == passes;
  assign job_done = job_state == JOB_RUN && all_issued && drained && !walker_busy;

  logic [10:0] to_buffer_end;
  logic [10:0] to_pass_end;
  logic [10:0] span;

  assign to_buffer_end = beats - request_beat;
  assign to_pass_end = (revisit && request_visit != visits - 11'd1) ? visits - 11'd1 - request_visit
                                                                   : visits - request_visit;
  assign span = to_buffer_end < to_pass_end ? to_buffer_end : to_pass_end;

  assign issue = job_state == JOB_RUN && pass_open && plan_valid && !harq_rd_valid && drain_done
                 && walker_ahead && bursts_out != 3'(MAX_BURSTS)
                 && (COUNT_W+1)'(inflight) + (COUNT_W+1)'(plan_len) <= (COUNT_W+1)'(FIFO_DEPTH)
                 && (!plan_revisit || first_written);

  logic [4:0] burst_len [MAX_BURSTS];
  logic [1:0] burst_head;
  logic [1:0] burst_tail;
  logic [3:0] oldest_tag;
  logic [3:0] beat_in_burst;
  logic       burst_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      harq_rd_valid <= 1'b0;
      harq_rd_new <= 1'b0;
      tag_count <= '0;
      pass_open <= 1'b0;
      plan_valid <= 1'b0;
      request_pass <= '0;
      first_written <= 1'b0;
      burst_tail <= '0;
    end else begin
      if (harq_rd_valid && harq_rd_ready) begin
        harq_rd_valid <= 1'b0;
      end

      if (setup_done && !refused) begin
        request_pass <= '0;
        request_visit <= '0;
        request_beat <= first_beat;
        pass_open <= 1'b0;
        plan_valid <= 1'b0;
      end else if (job_state == JOB_RUN && !pass_open && !all_issued && drained && !harq_rd_valid) begin
        pass_open <= 1'b1;
        first_written <= 1'b0;
      end else if (issue) begin
        harq_rd_valid <= 1'b1;
        harq_rd_addr <= {job_ue, job_harq, request_beat};
        harq_rd_len <= 4'(plan_len - 5'd1);
        harq_rd_tag <= tag_count;
        harq_rd_new <= job_new && request_pass == '0 && !plan_revisit;
        tag_count <= tag_count + 4'd1;
        burst_len[burst_tail] <= plan_len;
        burst_tail <= burst_tail + 2'd1;
        plan_valid <= 1'b0;
        request_visit <= request_visit + 11'(plan_len);
        request_beat <= (request_beat + 11'(plan_len) == beats) ? 11'd0 : request_beat + 11'(plan_len);
        if (request_visit + 11'(plan_len) == visits) begin
          pass_open <= 1'b0;
          request_pass <= request_pass + 3'd1;
          request_visit <= '0;
          request_beat <= first_beat;
        end
      end else if (pass_open && !plan_valid) begin
        plan_valid <= 1'b1;
        plan_len <= span > 11'(BURST_BEATS) ? 5'(BURST_BEATS) : 5'(span);
        plan_revisit <= revisit && request_visit == visits - 11'd1;
      end

      if (pass_open && harq_wr_valid && harq_wr_ready) begin
        first_written <= 1'b1;
      end
    end
  end

  // RESET DRAIN
  logic [8:0] drain_count;

  assign drain_done = drain_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if (!drain_done && !block) begin
      drain_count <= drain_count + 9'd1;
    end
  end

  // RESPONSE INPUT
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic [3:0]   rsp_tag;
  logic         accept;

  assign harq_rsp_ready = !block;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= harq_rsp_valid && harq_rsp_ready;
    end
    rsp_data <= harq_rsp_data;
    rsp_tag <= harq_rsp_tag;
  end

  assign accept = rsp_valid && drain_done && bursts_out != '0 && rsp_tag == oldest_tag;
  assign desc_pop = accept;
  assign burst_done = accept && 5'(beat_in_burst) + 5'd1 == burst_len[burst_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_head <= '0;
      oldest_tag <= '0;
      beat_in_burst <= '0;
      bursts_out <= '0;
      ev_tag_err <= 1'b0;
    end else begin
      ev_tag_err <= rsp_valid && drain_done && !accept;
      if (burst_done) begin
        burst_head <= burst_head + 2'd1;
        oldest_tag <= oldest_tag + 4'd1;
        beat_in_burst <= '0;
      end else if (accept) begin
        beat_in_burst <= beat_in_burst + 4'd1;
      end
      bursts_out <= bursts_out + 3'(issue) - 3'(burst_done);
    end
  end

  // DATAPATH
  logic         sum_valid;
  logic [127:0] sum_data;
  logic         datapath_busy;

  comb_datapath u_datapath (
    .clk            (clk),
    .rst            (rst),
    .busy           (datapath_busy),
    .accept         (accept),
    .in_data        (rsp_data),
    .rd_qam16_job   (job_qam16),
    .desc_rd_en0    (desc_rd_en0),
    .desc_row0      (desc_row0),
    .desc_word0     (desc_word0),
    .desc_rd_en1    (desc_rd_en1),
    .desc_row1      (desc_row1),
    .desc_word1     (desc_word1),
    .desc_new_words (desc_new_words),
    .desc_keep      (desc_keep),
    .desc_source    (desc_source),
    .rd_en0         (rd_en0),
    .rd_en1         (rd_en1),
    .rd_qam16       (rd_qam16),
    .rd_row0        (rd_row0),
    .rd_word0       (rd_word0),
    .rd_row1        (rd_row1),
    .rd_word1       (rd_word1),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data)
  );

  assign rd_bank = job_bank;

  // OUTPUT BUFFER
  logic [127:0]       fifo_entry [FIFO_DEPTH];
  logic [SLOT_W-1:0]  fifo_head;
  logic [SLOT_W-1:0]  fifo_tail;
  logic [COUNT_W-1:0] fifo_count;
  logic               fifo_any;
  logic               out_free;
  logic               load_fifo;
  logic               bypass;
  logic               out_load;
  logic [127:0]       next_data;

  assign fifo_any = fifo_count != '0;
  assign out_free = (!wr_pending || harq_wr_ready) && (!dec_pending || dec_ready);
  assign load_fifo = out_free && fifo_any;
  assign bypass = out_free && !fifo_any && sum_valid;
  assign out_load = load_fifo || bypass;

  // Every beat is written at the tail, and only the tail pointer follows the
  // readies, which arrive late from the east pins.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      fifo_entry[fifo_tail] <= sum_data;
    end
  end

  assign next_data = fifo_any ? fifo_entry[fifo_head] : sum_data;

  // OUTPUT ORDER
  // Beats leave in visit order, so their index and pass are counted here
  // rather than carried through the path and the buffer.
  logic [10:0] out_visit;
  logic [2:0]  out_pass;
  logic [10:0] out_next_beat;
  logic        out_last_pass;
  logic        out_restart;
  logic        out_wrap;
  logic        order_load;
  logic [10:0] visit_moved;
  logic [10:0] visit_held;
  logic [2:0]  pass_moved;
  logic [2:0]  pass_held;
  logic [10:0] beat_moved;
  logic [10:0] beat_held;

  assign out_last_pass = out_pass == passes - 3'd1;
  assign out_restart = setup_done && !refused;
  assign out_wrap = out_visit == visits - 11'd1;
  assign order_load = out_load && !out_restart;

  always_comb begin
    visit_held = out_visit;
    pass_held = out_pass;
    beat_held = out_next_beat;
    if (out_wrap) begin
      visit_moved = '0;
      pass_moved = out_pass + 3'd1;
      beat_moved = first_beat;
    end else begin
      visit_moved = out_visit + 11'd1;
      pass_moved = out_pass;
      beat_moved = (out_next_beat + 11'd1 == beats) ? 11'd0 : out_next_beat + 11'd1;
    end
    if (out_restart) begin
      visit_held = '0;
      pass_held = '0;
      beat_held = first_beat;
      visit_moved = '0;
      pass_moved = '0;
      beat_moved = first_beat;
    end
  end

  always_ff @(posedge clk) begin
    out_visit <= out_load ? visit_moved : visit_held;
    out_pass <= out_load ? pass_moved : pass_held;
    out_next_beat <= out_load ? beat_moved : beat_held;
  end

  // OUTPUT REGISTER
  // The beat shown, the beat that a load would bring and a flag set by the
  // load, so that the readies reach the flag and not the 140 bits of the beat.
  // The data flag has one copy per byte because it drives the output pins.
  localparam int MOVED_COPIES = 16;

  logic [MOVED_COPIES-1:0] data_moved;
  logic [127:0] data_shown;
  logic [127:0] data_offered;
  logic         order_moved;
  logic [10:0]  beat_shown;
  logic [10:0]  beat_offered;
  logic         last_shown;
  logic         last_offered;
  logic [127:0] out_data;
  logic [10:0]  out_beat;
  logic         out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_moved <= '0;
      order_moved <= 1'b0;
    end else begin
      data_moved <= {MOVED_COPIES{out_load}};
      order_moved <= order_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < MOVED_COPIES; c++) begin
      if (data_moved[c]) begin
        data_shown[8*c +: 8] <= data_offered[8*c +: 8];
      end
    end
    if (fifo_any || sum_valid) begin
      data_offered <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_shown <= '0;
      last_shown <= 1'b0;
    end else if (order_moved) begin
      beat_shown <= beat_offered;
      last_shown <= last_offered;
    end
    beat_offered <= out_next_beat;
    last_offered <= out_last_pass && out_wrap;
  end

  always_comb begin
    for (int c = 0; c < MOVED_COPIES; c++) begin
      out_data[8*c +: 8] = data_moved[c] ? data_offered[8*c +: 8] : data_shown[8*c +: 8];
    end
  end

  assign out_beat = order_moved ? beat_offered : beat_shown;
  assign out_last = order_moved ? last_offered : last_shown;

  // BUFFER AND CREDIT COUNTS
  // Both outcomes of each count are formed from registers, and a ready only
  // selects one.
  logic [SLOT_W-1:0]  tail_free;
  logic [SLOT_W-1:0]  tail_held;
  logic [COUNT_W-1:0] count_free;
  logic [COUNT_W-1:0] count_held;
  logic [COUNT_W-1:0] inflight_base;
  logic [COUNT_W-1:0] unwritten_base;

  assign tail_free = fifo_tail + SLOT_W'(sum_valid && fifo_any);
  assign tail_held = fifo_tail + SLOT_W'(sum_valid);
  assign count_free = fifo_any ? fifo_count - COUNT_W'(1) + COUNT_W'(sum_valid) : '0;
  assign count_held = fifo_count + COUNT_W'(sum_valid);
  assign inflight_base = inflight + (issue ? COUNT_W'(plan_len) : '0);
  assign unwritten_base = unwritten + (issue ? COUNT_W'(plan_len) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      wr_pending <= 1'b0;
      dec_pending <= 1'b0;
      inflight <= '0;
      unwritten <= '0;
    end else begin
      fifo_tail <= out_free ? tail_free : tail_held;
      fifo_count <= out_free ? count_free : count_held;
      if (load_fifo) begin
        fifo_head <= fifo_head + SLOT_W'(1);
      end
      if (out_load) begin
        wr_pending <= 1'b1;
        dec_pending <= out_last_pass;
      end else begin
        wr_pending <= wr_pending && !harq_wr_ready;
        dec_pending <= dec_pending && !dec_ready;
      end
      inflight <= out_load ? inflight_base - COUNT_W'(1) : inflight_base;
      unwritten <= (wr_pending && harq_wr_ready) ? unwritten_base - COUNT_W'(1) : unwritten_base;
    end
  end

  assign harq_wr_valid = wr_pending;
  assign harq_wr_addr = {dec_ue, dec_harq, out_beat};
  assign harq_wr_data = out_data;
  assign dec_valid = dec_pending;
  assign dec_data = out_data;
  assign dec_beat = out_beat;
  assign dec_last = out_last;

  // JOB CONTROL
  logic [1:0] done_count [2];
  logic       retire;

  assign retire = (job_state == JOB_IDLE && result_count != '0 && !head_detected)
                  || (job_state == JOB_SETUP && setup_done && refused)
                  || job_done;
  assign result_pop = retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
      ev_refused <= 1'b0;
      dec_ue <= '0;
      dec_harq <= '0;
    end else begin
      ev_refused <= job_state == JOB_SETUP && setup_done && refused;
      case (job_state)
        JOB_IDLE: begin
          if (job_start) begin
            job_bank <= head_bank;
            job_ue <= head_ue;
            job_harq <= head_harq;
            job_ndi <= head_ndi;
            job_qam16 <= ctx_qam16(head_ctx, head_alloc);
            job_state <= JOB_SETUP;
          end
        end

        JOB_SETUP: begin
          if (setup_done) begin
            job_state <= refused ? JOB_IDLE : JOB_RUN;
            if (!refused) begin
              dec_ue <= job_ue;
              dec_harq <= job_harq;
            end
          end
        end

        JOB_RUN: begin
          if (job_done) begin
            job_state <= JOB_IDLE;
          end
        end

        default: job_state <= JOB_IDLE;
      endcase
    end
  end

  // BANK RELEASE
  logic [1:0] allocs;
  logic [1:0] release_ready;

  always_comb begin
    allocs[0] = ctx_two_allocs(ctx0);
    allocs[1] = ctx_two_allocs(ctx1);
    for (int b = 0; b < 2; b++) begin
      release_ready[b] = bank_full[b] && done_count[b] == (allocs[b] ? 2'd2 : 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count[0] <= '0;
      done_count[1] <= '0;
      release_req <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      release_req <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (retire && head_bank == 1'(b)) begin
          done_count[b] <= done_count[b] + 2'd1;
        end
      end
      if (!release_req && release_ready[0]) begin
        release_req <= 1'b1;
        release_bank <= 1'b0;
        done_count[0] <= '0;
      end else if (!release_req && release_ready[1]) begin
        release_req <= 1'b1;
        release_bank <= 1'b1;
        done_count[1] <= '0;
      end
    end
  end

  // CLOCK ENABLE
  assign clk_en = res_valid || result_count != '0 || job_state != JOB_IDLE || walker_busy
                  || harq_rsp_valid || rsp_valid || datapath_busy || harq_rd_valid
                  || wr_pending || dec_pending || fifo_count != '0 || !drain_done
                  || release_req || done_count[0] != '0 || done_count[1] != '0 || ev_refused || ev_tag_err;

endmodule
