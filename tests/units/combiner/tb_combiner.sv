// Unit testbench of the LLR staging banks and the soft combiner.
`timescale 1ns / 1ps

module tb_combiner;
  import aulrx_pkg::*;

  localparam int RECORDS = 65536;
  localparam int RECORD_W = 160;
  localparam int WATCHDOG_CYCLES = 4000000;
  localparam int IDLE_TIMEOUT = 500000;
  localparam int DRAIN_CYCLES = 256;
  localparam realtime DRIVE_DELAY = 0.1;

  localparam logic [7:0] OP_SUBFRAME = 8'd1;
  localparam logic [7:0] OP_STAGE_FILL = 8'd2;
  localparam logic [7:0] OP_RESULT = 8'd3;
  localparam logic [7:0] OP_STORE_FILL = 8'd4;
  localparam logic [7:0] OP_EXPECT_WRITE = 8'd5;
  localparam logic [7:0] OP_EXPECT_REFUSED = 8'd7;
  localparam logic [7:0] OP_MODE = 8'd8;
  localparam logic [7:0] OP_WAIT_IDLE = 8'd9;
  localparam logic [7:0] OP_RESET = 8'd10;
  localparam logic [7:0] OP_CASE = 8'd11;
  localparam logic [7:0] OP_EXPECT_STAGE = 8'd12;
  localparam logic [7:0] OP_INJECT = 8'd13;
  localparam logic [7:0] OP_END = 8'd255;

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_LONG_LOW = 2'd2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst;
  logic block;
  int   cycle = 0;

  always #0.465 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICES UNDER TEST
  logic [CTX_W-1:0] ctx0;
  logic [CTX_W-1:0] ctx1;
  logic        sf_start;
  logic        sf_bank;
  logic [1:0]  bank_free;
  logic [1:0]  bank_full;
  logic        wr_valid;
  logic        wr_bank;
  logic [7:0]  wr_row;
  logic [3:0]  wr_col;
  logic        wr_qam16;
  logic [15:0] wr_llr;
  logic        wr_last;
  logic        release_req;
  logic        release_bank;
  logic        rd_en0;
  logic        rd_en1;
  logic        rd_bank;
  logic        rd_qam16;
  logic [7:0]  rd_row0;
  logic [1:0]  rd_word0;
  logic [7:0]  rd_row1;
  logic [1:0]  rd_word1;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;

  logic        res_valid;
  logic        res_bank;
  logic        res_alloc;
  logic        res_detected;
  logic [5:0]  res_ue;
  logic [3:0]  res_harq;
  logic        res_ndi;
  logic [1:0]  res_rv;
  logic        res_start;
  logic        res_end;

  logic                   harq_rd_valid;
  logic                   harq_rd_ready;
  logic [HARQ_ADDR_W-1:0] harq_rd_addr;
  logic [HARQ_LEN_W-1:0]  harq_rd_len;
  logic [HARQ_TAG_W-1:0]  harq_rd_tag;
  logic                   harq_rd_new;
  logic                   harq_rsp_valid;
  logic                   harq_rsp_ready;
  logic [127:0]           harq_rsp_data;
  logic [HARQ_TAG_W-1:0]  harq_rsp_tag;
  logic                   harq_wr_valid;
  logic                   harq_wr_ready;
  logic [HARQ_ADDR_W-1:0] harq_wr_addr;
  logic [127:0]           harq_wr_data;
  logic                   dec_valid;
  logic                   dec_ready;
  logic [127:0]           dec_data;
  logic [10:0]            dec_beat;
  logic                   dec_last;
  logic [5:0]             dec_ue;
  logic [3:0]             dec_harq;
  logic                   ev_refused;
  logic                   ev_tag_err;

  logic en_stage;
  logic en_comb;
  logic gclk_stage;
  logic gclk_comb;

  logic gated_stage;
  logic gated_comb;
  logic ungated = 1'b0;

  // +ungated runs both units on the free clock, which must give the same outputs
  clock_gate u_cg_stage (.clk(clk), .en(en_stage | block), .test_en(1'b0), .gclk(gated_stage));
  clock_gate u_cg_comb  (.clk(clk), .en(en_comb  | block), .test_en(1'b0), .gclk(gated_comb));

  assign gclk_stage = ungated ? clk : gated_stage;
  assign gclk_comb = ungated ? clk : gated_comb;

  llr_stage u_stage (
    .clk          (gclk_stage),
    .scan_en      (1'b0),
    .rst          (rst),
    .clk_en       (en_stage),
    .sf_start     (sf_start),
    .sf_bank      (sf_bank),
    .bank_free    (bank_free),
    .bank_full    (bank_full),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_row       (wr_row),
    .wr_col       (wr_col),
    .wr_qam16     (wr_qam16),
    .wr_llr       (wr_llr),
    .wr_last      (wr_last),
    .release_req  (release_req),
    .release_bank (release_bank),
    .rd_en0       (rd_en0),
    .rd_en1       (rd_en1),
    .rd_bank      (rd_bank),
    .rd_qam16     (rd_qam16),
    .rd_row0      (rd_row0),
    .rd_word0     (rd_word0),
    .rd_row1      (rd_row1),
    .rd_word1     (rd_word1),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1)
  );

  soft_combiner u_comb (
    .clk            (gclk_comb),
    .scan_en        (1'b0),
    .rst            (rst),
    .block          (block),
    .clk_en         (en_comb),
    .ctx0           (ctx0),
    .ctx1           (ctx1),
    .res_valid      (res_valid),
    .res_bank       (res_bank),
    .res_alloc      (res_alloc),
    .res_detected   (res_detected),
    .res_ue         (res_ue),
    .res_harq       (res_harq),
    .res_ndi        (res_ndi),
    .res_rv         (res_rv),
    .res_start      (res_start),
    .res_end        (res_end),
    .bank_full      (bank_full),
    .release_req    (release_req),
    .release_bank   (release_bank),
    .rd_en0         (rd_en0),
    .rd_en1         (rd_en1),
    .rd_bank        (rd_bank),
    .rd_qam16       (rd_qam16),
    .rd_row0        (rd_row0),
    .rd_word0       (rd_word0),
    .rd_row1        (rd_row1),
    .rd_word1       (rd_word1),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .harq_rd_valid  (harq_rd_valid),
    .harq_rd_ready  (harq_rd_ready),
    .harq_rd_addr   (harq_rd_addr),
    .harq_rd_len    (harq_rd_len),
    .harq_rd_tag    (harq_rd_tag),
    .harq_rd_new    (harq_rd_new),
    .harq_rsp_valid (harq_rsp_valid),
    .harq_rsp_ready (harq_rsp_ready),
    .harq_rsp_data  (harq_rsp_data),
    .harq_rsp_tag   (harq_rsp_tag),
    .harq_wr_valid  (harq_wr_valid),
    .harq_wr_ready  (harq_wr_ready),
    .harq_wr_addr   (harq_wr_addr),
    .harq_wr_data   (harq_wr_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_beat       (dec_beat),
    .dec_last       (dec_last),
    .dec_ue         (dec_ue),
    .dec_harq       (dec_harq),
    .ev_refused     (ev_refused),
    .ev_tag_err     (ev_tag_err)
  );

  // BENCH STATE
  logic [RECORD_W-1:0] records [RECORDS];
  logic [127:0]        store [logic [HARQ_ADDR_W-1:0]];
  logic [148:0]        expect_write [$];
  logic [149:0]        expect_dec [$];
  int   errors = 0;
  int   expected_refused = 0;
  int   refused_seen = 0;
  int   tag_errors = 0;
  int   writes_checked = 0;
  int   dec_checked = 0;
  int   latency = 4;
  logic [1:0] write_mode = READY_ALWAYS;
  logic [1:0] dec_mode = READY_ALWAYS;
  logic [1:0] read_mode = READY_ALWAYS;
  int   drain_end = 0;
  int   stale_dropped = 0;
  int   beats_delivered = 0;
  int   worst_latency = 0;
  int   stage_words_checked = 0;
  int   expected_tag_errors = 0;
  logic ignore_outputs = 1'b0;

  // STORE MODEL
  // Data is taken when the request is accepted, so a read issued before the
  // write of the same address was accepted returns stale data and fails.
  logic [127:0] response_data [$];
  logic [3:0]   response_tag [$];
  int           response_time [$];
  int           response_sent [$];
  logic         response_bogus [$];

  always @(posedge clk) begin
    logic valid_next;
    logic bogus;
    if (harq_rsp_valid && harq_rsp_ready) begin
      void'(response_data.pop_front());
      void'(response_tag.pop_front());
      void'(response_time.pop_front());
      bogus = response_bogus.pop_front();
      beats_delivered++;
      if (cycle <= drain_end) begin
        stale_dropped++;
      end else if (!bogus) begin
        response_sent.push_back(cycle);
      end
    end

    if (harq_rd_valid && harq_rd_ready && !block) begin
      for (int i = 0; i <= int'(harq_rd_len); i++) begin
        logic [HARQ_ADDR_W-1:0] address;
        address = harq_rd_addr + HARQ_ADDR_W'(i);
        if (harq_rd_new) begin
          response_data.push_back('0);
        end else if (store.exists(address)) begin
          response_data.push_back(store[address]);
        end else begin
          response_data.push_back('0);
        end
        response_tag.push_back(harq_rd_tag);
        response_time.push_back(cycle + latency + i);
        response_bogus.push_back(1'b0);
      end
      if (cycle < drain_end) begin
        $error("read request during the reset drain at cycle %0d", cycle);
        errors++;
      end
    end

    valid_next = response_data.size() > 0 && response_time[0] <= cycle + 1;
    harq_rsp_valid <= #DRIVE_DELAY valid_next;
    harq_rsp_data <= #DRIVE_DELAY valid_next ? response_data[0] : 'x;
    harq_rsp_tag <= #DRIVE_DELAY valid_next ? response_tag[0] : 'x;
  end

  // READY PATTERNS
  function automatic logic ready_pattern(input logic [1:0] mode, input int offset);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return 1'($urandom_range(0, 1));
      default: return ((cycle + offset) % 1500) >= 700 && $urandom_range(0, 3) != 0;
    endcase
  endfunction

  always @(posedge clk) begin
    harq_wr_ready <= #DRIVE_DELAY ready_pattern(write_mode, 0);
    dec_ready <= #DRIVE_DELAY ready_pattern(dec_mode, 450);
    harq_rd_ready <= #DRIVE_DELAY ready_pattern(read_mode, 0);
  end

  // WRITE AND DECODER CHECKS
  logic [HARQ_ADDR_W-1:0] last_wr_addr;
  logic [127:0]           last_wr_data;
  logic                   last_wr_stalled = 1'b0;
  logic [127:0]           last_dec_data;
  logic                   last_dec_stalled = 1'b0;

  always @(posedge clk) begin
    if (!rst && last_wr_stalled && (!harq_wr_valid || harq_wr_addr != last_wr_addr || harq_wr_data != last_wr_data)) begin
      $error("HARQ write changed before it was accepted at cycle %0d", cycle);
      errors++;
    end
    if (!rst && last_dec_stalled && (!dec_valid || dec_data != last_dec_data)) begin
      $error("decoder beat changed before it was accepted at cycle %0d", cycle);
      errors++;
    end
    last_wr_stalled <= harq_wr_valid && !harq_wr_ready && !rst;
    last_wr_addr <= harq_wr_addr;
    last_wr_data <= harq_wr_data;
    last_dec_stalled <= dec_valid && !dec_ready && !rst;
    last_dec_data <= dec_data;

    // Beats of a job cut short by a reset are stored but not compared
    if (harq_wr_valid && harq_wr_ready && ignore_outputs) begin
      store[harq_wr_addr] = harq_wr_data;
    end else if (harq_wr_valid && harq_wr_ready) begin
      store[harq_wr_addr] = harq_wr_data;
      if (expect_write.size() == 0) begin
        $error("unexpected HARQ write to %h at cycle %0d", harq_wr_addr, cycle);
        errors++;
      end else begin
        logic [148:0] expected;
        expected = expect_write.pop_front();
        if (expected[148:128] != harq_wr_addr || expected[127:0] != harq_wr_data) begin
          $error("HARQ write %0d: got %h %h, expected %h %h", writes_checked, harq_wr_addr, harq_wr_data,
                 expected[148:128], expected[127:0]);
          errors++;
        end
      end
      if (response_sent.size() > 0) begin
        int delay;
        delay = cycle - response_sent.pop_front();
        if (write_mode == READY_ALWAYS && dec_mode == READY_ALWAYS && delay > worst_latency) begin
          worst_latency = delay;
        end
      end
      writes_checked++;
    end

    if (dec_valid && dec_ready && !ignore_outputs) begin
      if (expect_dec.size() == 0) begin
        $error("unexpected decoder beat %0d at cycle %0d", dec_beat, cycle);
        errors++;
      end else begin
        logic [149:0] expected;
        expected = expect_dec.pop_front();
        if (expected[127:0] != dec_data || expected[138:128] != dec_beat || expected[149] != dec_last
            || expected[148:143] != dec_ue || expected[142:139] != dec_harq) begin
          $error("decoder beat %0d: got beat %0d last %b ue %0d harq %0d %h, expected beat %0d last %b ue %0d harq %0d %h",
                 dec_checked, dec_beat, dec_last, dec_ue, dec_harq, dec_data,
                 expected[138:128], expected[149], expected[148:143], expected[142:139], expected[127:0]);
          errors++;
        end
      end
      dec_checked++;
    end

    if (ev_refused) begin
      refused_seen++;
    end
    if (ev_tag_err) begin
      tag_errors++;
    end
  end

  // Store contents that the zero-on-new rule must hide
  function automatic logic [127:0] garbage(input logic [HARQ_ADDR_W-1:0] address);
    logic [127:0] beat;
    for (int lane = 0; lane < 16; lane++) begin
      beat[8*lane +: 8] = 8'(((int'(address) * 37 + lane * 101) ^ (int'(address) >> 3)));
    end
    return beat;
  endfunction

  // LLRs of a staged subframe, expanded from the record's seed
  function automatic logic [3:0] staged_llr(input logic [31:0] seed, input int row, input int col, input int bit_index);
    logic [31:0] mixed;
    mixed = seed + 32'(row) * 32'h9E3779B1 + 32'(col) * 32'h85EBCA6B + 32'(bit_index) * 32'hC2B2AE35;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[10:7];
  endfunction

  // Word of a staging macro, read through the hierarchy
  function automatic logic [63:0] staged_word(input int macro, input logic [7:0] row);
    case (macro)
      0: return u_stage.g_macro[0].u_macro.u_mem.mem[row];
      1: return u_stage.g_macro[1].u_macro.u_mem.mem[row];
      2: return u_stage.g_macro[2].u_macro.u_mem.mem[row];
      3: return u_stage.g_macro[3].u_macro.u_mem.mem[row];
      4: return u_stage.g_macro[4].u_macro.u_mem.mem[row];
      default: return u_stage.g_macro[5].u_macro.u_mem.mem[row];
    endcase
  endfunction

  // COMMAND SEQUENCE
  // Inputs change a little after the edge, because the units run on gated
  // clocks and a simulator may otherwise let them sample the new value.
  task automatic next_cycle();
    @(posedge clk);
    #DRIVE_DELAY;
  endtask

  task automatic core_reset();
    next_cycle();
    block <= 1'b1;
    next_cycle();
    rst <= 1'b1;
    repeat (4) next_cycle();
    rst <= 1'b0;
    repeat (2) next_cycle();
    block <= 1'b0;
    drain_end = cycle + DRAIN_CYCLES;
  endtask

  // Writes a bank as the demapper does: symbol by symbol, allocation 0
  // first, one RE every two cycles
  task automatic stage_fill(input logic [RECORD_W-1:0] entry);
    logic        bank;
    logic [1:0]  alloc_mode;
    logic [31:0] seed;
    int          allocs;
    int          rows;
    int          total;
    int          count;
    bank = entry[0];
    alloc_mode = entry[2:1];
    seed = entry[44:13];
    allocs = alloc_mode == 2'd2 ? 2 : 1;
    rows = alloc_mode == 2'd0 ? 240 : 120;
    total = 0;
    for (int a = 0; a < allocs; a++) begin
      total += (rows - int'(entry[5 + 4 * a +: 4])) * 12;
    end
    count = 0;
    for (int col = 0; col < 12; col++) begin
      for (int a = 0; a < allocs; a++) begin
        logic qam16;
        qam16 = entry[3 + a];
        for (int r = int'(entry[5 + 4 * a +: 4]); r < rows; r++) begin
          logic [15:0] llrs;
          llrs = '0;
          for (int b = 0; b < (qam16 ? 4 : 2); b++) begin
            llrs[4 * b +: 4] = staged_llr(seed, 120 * a + r, col, b);
          end
          count++;
          next_cycle();
          wr_valid <= 1'b1;
          wr_bank <= bank;
          wr_row <= 8'(120 * a + r);
          wr_col <= 4'(col);
          wr_qam16 <= qam16;
          wr_llr <= llrs;
          wr_last <= count == total;
          next_cycle();
          wr_valid <= 1'b0;
        end
      end
    end

    // The last read-modify-write lands two cycles after the RE
    repeat (3) next_cycle();
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    while (expect_write.size() != 0 || expect_dec.size() != 0 || refused_seen != expected_refused
           || bank_free != 2'b11 || harq_wr_valid || dec_valid) begin
      next_cycle();
      if (cycle - start > IDLE_TIMEOUT) begin
        $error("no progress: %0d writes and %0d decoder beats still expected", expect_write.size(),
               expect_dec.size());
        errors++;
        break;
      end
    end
  endtask

  initial begin
    string path;
    logic [RECORD_W-1:0] entry;
    logic [7:0] op;
    int index;

    rst = 1'b1;
    block = 1'b1;
    sf_start = 1'b0;
    wr_valid = 1'b0;
    res_valid = 1'b0;
    ctx0 = '0;
    ctx1 = '0;
    harq_rsp_valid = 1'b0;
    harq_wr_ready = 1'b1;
    dec_ready = 1'b1;
    harq_rd_ready = 1'b1;

    ungated = $test$plusargs("ungated");
    if (!$value$plusargs("records=%s", path)) begin
      path = "tests/cases/combiner/records.hex";
    end
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = {8'hff, 152'd0};
    end
    $readmemh(path, records);

    repeat (8) next_cycle();
    rst <= 1'b0;
    repeat (2) next_cycle();
    block <= 1'b0;
    drain_end = cycle + DRAIN_CYCLES;

    index = 0;
    op = 8'h00;
    while (op != OP_END) begin
      entry = records[index];
      op = entry[159:152];
      index++;
      case (op)
        OP_SUBFRAME: begin
          while (!bank_free[entry[122]]) begin
            next_cycle();
          end
          next_cycle();
          if (entry[122]) begin
            ctx1 <= entry[121:0];
          end else begin
            ctx0 <= entry[121:0];
          end
          sf_start <= 1'b1;
          sf_bank <= entry[122];
          next_cycle();
          sf_start <= 1'b0;
        end

        OP_STAGE_FILL: stage_fill(entry);

        OP_RESULT: begin
          next_cycle();
          res_valid <= 1'b1;
          res_end <= entry[0];
          res_start <= entry[1];
          res_rv <= entry[3:2];
          res_ndi <= entry[4];
          res_harq <= entry[8:5];
          res_ue <= entry[14:9];
          res_detected <= entry[15];
          res_alloc <= entry[16];
          res_bank <= entry[17];
          next_cycle();
          res_valid <= 1'b0;
        end

        OP_STORE_FILL: begin
          for (int beat = 0; beat < int'(entry[20:10]); beat++) begin
            store[{entry[5:0], entry[9:6], 11'(beat)}] = garbage({entry[5:0], entry[9:6], 11'(beat)});
          end
        end

        OP_EXPECT_WRITE: begin
          expect_write.push_back(entry[148:0]);
          if (entry[149]) begin
            expect_dec.push_back({entry[150], entry[148:0]});
          end
        end

        OP_EXPECT_REFUSED: expected_refused++;

        OP_MODE: begin
          latency = int'(entry[7:0]);
          write_mode = entry[9:8];
          dec_mode = entry[11:10];
          read_mode = entry[13:12];
        end

        OP_WAIT_IDLE: wait_idle();

        OP_RESET: begin
          int target;
          target = beats_delivered + int'(entry[7:0]);
          ignore_outputs = 1'b1;
          while (beats_delivered < target) begin
            next_cycle();
          end
          core_reset();
          ignore_outputs = 1'b0;
          expect_write.delete();
          expect_dec.delete();
          response_sent.delete();
        end

        OP_EXPECT_STAGE: begin
          if (staged_word(int'(entry[74:72]), entry[71:64]) != entry[63:0]) begin
            $error("staging macro %0d row %0d: got %h, expected %h", entry[74:72], entry[71:64],
                   staged_word(int'(entry[74:72]), entry[71:64]), entry[63:0]);
            errors++;
          end
          stage_words_checked++;
        end

        // A response beat with a tag of no outstanding burst, behind the beat
        // now presented or alone
        OP_INJECT: begin
          int target;
          target = beats_delivered + int'(entry[7:0]);
          while (beats_delivered < target) begin
            next_cycle();
          end
          if (response_data.size() == 0) begin
            response_data.push_back(garbage('0));
            response_tag.push_back(4'd8);
            response_time.push_back(cycle);
            response_bogus.push_back(1'b1);
          end else begin
            response_data.insert(1, garbage('0));
            response_tag.insert(1, response_tag[0] + 4'd8);
            response_time.insert(1, response_time[0]);
            response_bogus.insert(1, 1'b1);
          end
          expected_tag_errors++;
        end

        OP_CASE: $display("case %0d at cycle %0d", entry[15:0], cycle);
        OP_END: ;
        default: begin
          $error("bad record %0d", index - 1);
          errors++;
          op = OP_END;
        end
      endcase
    end

    wait_idle();
    if (tag_errors != expected_tag_errors) begin
      $error("%0d tag errors, expected %0d", tag_errors, expected_tag_errors);
      errors++;
    end
    if (refused_seen != expected_refused) begin
      $error("%0d refusals, expected %0d", refused_seen, expected_refused);
      errors++;
    end
    if (stale_dropped == 0) begin
      $error("the reset left no stale response to drop");
      errors++;
    end
    if (worst_latency > 6) begin
      $error("combining path took %0d cycles", worst_latency);
      errors++;
    end
    $display("%0d staging words, %0d HARQ writes and %0d decoder beats checked", stage_words_checked,
             writes_checked, dec_checked);
    $display("%0d refusals, %0d tag errors, %0d stale beats dropped", refused_seen, tag_errors, stale_dropped);
    $display("response to write with the output free: %0d cycles", worst_latency);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) next_cycle();
    $error("watchdog expired");
    $finish;
  end

endmodule
