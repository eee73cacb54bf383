// Unit testbench of the RE ingress: sequencing, stalls, contexts and tags.
`timescale 1ns/1ps
module tb_ingress;
  import aulrx_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic block = 1'b1;

  always #0.465 clk = ~clk;

  logic              re_valid = 1'b0;
  logic              re_ready;
  logic [BEAT_W-1:0] re_data = '0;
  logic [3:0]        re_sym = '0;
  logic              re_alloc = 1'b0;
  logic              cfg_enable = 1'b0;
  logic [CTX_W-1:0]  cfg_ctx = '0;
  logic [1:0]        bank_free = 2'b11;
  logic              sf_start;
  logic              sf_bank;
  logic              sc_valid;
  logic [BEAT_W-1:0] sc_data;
  logic              sc_dmrs;
  logic [3:0]        sc_sym;
  logic              sc_alloc;
  logic [7:0]        sc_index;
  logic              sc_last;
  logic              sc_bank;
  logic              sc_dmrs_ready = 1'b1;
  logic              sc_data_ready = 1'b1;
  logic              est_wr = 1'b0;
  logic              est_bank = 1'b0;
  logic              est_alloc = 1'b0;
  logic [15:0]       est_noise = '0;
  logic [CTX_W-1:0]  ctx0;
  logic [CTX_W-1:0]  ctx1;
  logic              ev_seq_err;

  re_ingress dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("MISMATCH at %0t: %s", $time, text);
  endtask

  // EXPECTED BEATS
  // Each accepted beat is queued with the position the unit must give it.
  typedef struct packed {
    logic [BEAT_W-1:0] data;
    logic [3:0]        sym;
    logic              alloc;
    logic [7:0]        index;
    logic              last;
    logic              bank;
  } beat_t;

  beat_t expected [$];

  // Position counters of the testbench
  int        pos_sym = 0;
  int        pos_alloc = 0;
  int        pos_index = 0;
  logic      in_subframe = 1'b0;
  logic      next_bank = 1'b0;
  logic      cur_bank = 1'b0;
  logic [1:0] cur_mode = 2'd0;
  int        subframes = 0;
  int        tag_errors_sent = 0;
  int        seq_err_seen = 0;
  logic      enable_before = 1'b0;
  logic [1:0] free_before = 2'b11;
  logic [CTX_W-1:0] ctx_expected [2];
  int        first_accept_cycle = 0;
  int        last_accept_cycle = 0;
  int        cycle = 0;
  int        stall_cycles = 0;

  function automatic int size_of(input logic [1:0] mode);
    return (mode == MODE_ONE_240) ? 240 : 120;
  endfunction

  function automatic int allocs_of(input logic [1:0] mode);
    return (mode == MODE_TWO_120) ? 2 : 1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst && !in_subframe && re_valid && enable_before && !free_before[next_bank]) begin
      stall_cycles++;
      if (re_ready) fail("ready while the next bank is not free");
    end
    if (!rst && re_valid && re_ready) begin
      beat_t beat;
      if (!in_subframe) begin
        if (!enable_before || !free_before[next_bank]) begin
          fail($sformatf("subframe started with enable %0d, bank %0d free %b", enable_before,
                         next_bank, free_before));
        end
        in_subframe = 1'b1;
        cur_bank = next_bank;
        next_bank = ~next_bank;
        cur_mode = ctx_alloc_mode(cfg_ctx);
        ctx_expected[cur_bank] = cfg_ctx;
        ctx_expected[cur_bank][CTX_NOISE +: 32] = '0;
        ctx_expected[cur_bank][CTX_EST_VALID +: 2] = '0;
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
      beat.data = re_data;
      beat.sym = 4'(pos_sym);
      beat.alloc = pos_alloc[0];
      beat.index = 8'(pos_index);
      beat.last = pos_index == size_of(cur_mode) - 1;
      beat.bank = cur_bank;
      expected.push_back(beat);
      if (beat.last) begin
        pos_index = 0;
        if (pos_alloc + 1 < allocs_of(cur_mode)) begin
          pos_alloc++;
        end else begin
          pos_alloc = 0;
          if (pos_sym == 13) begin
            pos_sym = 0;
            in_subframe = 1'b0;
            subframes++;
          end else begin
            pos_sym++;
          end
        end
      end else begin
        pos_index++;
      end
    end
    enable_before <= cfg_enable;
    free_before <= bank_free;
  end

  // OUTPUT CHECK
  always @(posedge clk) begin
    if (!rst && sc_valid && (sc_dmrs ? sc_dmrs_ready : sc_data_ready)) begin
      if (expected.size() == 0) begin
        fail("beat out with none expected");
      end else begin
        beat_t want;
        want = expected.pop_front();
        if (sc_data !== want.data || sc_sym !== want.sym || sc_alloc !== want.alloc ||
            sc_index !== want.index || sc_last !== want.last || sc_bank !== want.bank ||
            sc_dmrs !== (want.sym < 4'd2)) begin
          fail($sformatf("beat sym %0d alloc %0d index %0d last %0d bank %0d, expected %0d %0d %0d %0d %0d",
                         sc_sym, sc_alloc, sc_index, sc_last, sc_bank, want.sym, want.alloc,
                         want.index, want.last, want.bank));
        end
      end
    end
    if (!rst && ev_seq_err) begin
      seq_err_seen++;
    end
    if (block && re_ready) begin
      fail("re_ready high while block is high");
    end
  end

  // BANK OWNERSHIP
  // A bank is claimed by sf_start and released some time after its last
  // beat has left, as the staging unit and the combiner would.
  int release_delay [2] = '{0, 0};
  int release_wait = 40;

  always @(posedge clk) begin
    if (rst) begin
      bank_free <= 2'b11;
      release_delay[0] = 0;
      release_delay[1] = 0;
    end else begin
      if (sf_start) begin
        bank_free[sf_bank] <= 1'b0;
        if (ctx_expected[sf_bank] !== (sf_bank ? ctx1 : ctx0)) begin
          fail($sformatf("context of bank %0d is %h, expected %h", sf_bank,
                         sf_bank ? ctx1 : ctx0, ctx_expected[sf_bank]));
        end
      end
      if (sc_valid && !sc_dmrs && sc_data_ready && sc_last && sc_sym == 4'd13 &&
          (sc_alloc || !ctx_two_allocs(sc_bank ? ctx1 : ctx0))) begin
        release_delay[sc_bank] = release_wait;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (release_delay[bank] > 0) begin
          release_delay[bank]--;
          if (release_delay[bank] == 0) begin
            bank_free[bank] <= 1'b1;
          end
        end
      end
    end
  end

  // SOURCE
  int gap_percent = 0;
  int tag_error_every = 0;
  int beat_count = 0;
  logic abort_source = 1'b0;

  task automatic send_subframe(input logic [1:0] mode);
    for (int sym = 0; sym < 14; sym++) begin
      for (int alloc = 0; alloc < allocs_of(mode); alloc++) begin
        for (int index = 0; index < size_of(mode); index++) begin
          if (abort_source) return;
          while (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
            @(negedge clk);
          end
          re_valid = 1'b1;
          re_data = {$urandom, $urandom, $urandom, $urandom};
          re_sym = 4'(sym);
          re_alloc = alloc[0];
          beat_count++;
          if (tag_error_every > 0 && beat_count % tag_error_every == 0) begin
            if (beat_count % 2 == 0) begin
              re_sym = re_sym + 4'd1;
            end else begin
              re_alloc = ~re_alloc;
            end
            tag_errors_sent++;
          end
          // The ready seen at a rising edge is the value before that edge.
          do begin
            @(posedge clk);
            if (abort_source) begin
              @(negedge clk);
              re_valid = 1'b0;
              return;
            end
          end while (!re_ready);
          @(negedge clk);
          re_valid = 1'b0;
        end
      end
    end
  endtask

  // SINK PATTERNS
  // 0: always ready, 1: one beat in two, 2: random
  int sink_pattern = 0;

  always @(negedge clk) begin
    case (sink_pattern)
      0: begin
        sc_dmrs_ready = 1'b1;
        sc_data_ready = 1'b1;
      end
      1: begin
        sc_dmrs_ready = cycle % 2 == 0;
        sc_data_ready = cycle % 2 == 1;
      end
      default: begin
        sc_dmrs_ready = ($urandom % 3) != 0;
        sc_data_ready = ($urandom % 4) == 0;
      end
    endcase
  end

  // ESTIMATE WRITES
  task automatic write_estimate(input logic bank, input logic alloc, input logic [15:0] noise);
    @(negedge clk);
    est_wr = 1'b1;
    est_bank = bank;
    est_alloc = alloc;
    est_noise = noise;
    @(negedge clk);
    est_wr = 1'b0;
    if (ctx_noise(bank ? ctx1 : ctx0, alloc) !== noise || !ctx_est_valid(bank ? ctx1 : ctx0, alloc)) begin
      fail($sformatf("estimate of bank %0d alloc %0d not written", bank, alloc));
    end
    ctx_expected[bank][CTX_NOISE + 16 * alloc +: 16] = noise;
    ctx_expected[bank][CTX_EST_VALID + alloc] = 1'b1;
  endtask

  function automatic logic [CTX_W-1:0] random_ctx(input logic [1:0] mode);
    logic [CTX_W-1:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    value[CTX_ALLOC_MODE +: 2] = mode;
    value[CTX_NOISE +: 32] = '0;
    value[CTX_EST_VALID +: 2] = '0;
    return value;
  endfunction

  task automatic wait_drained();
    while (expected.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // SEQUENCE
  int seed;
  int cycles_full_rate;
  logic [1:0] modes [9] = '{2'd0, 2'd1, 2'd2, 2'd2, 2'd1, 2'd0, 2'd2, 2'd0, 2'd1};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    block = 1'b0;

    // Disabled: nothing is accepted
    re_valid = 1'b1;
    re_sym = '0;
    re_alloc = 1'b0;
    repeat (20) @(negedge clk);
    if (expected.size() != 0) fail("beat accepted while disabled");
    re_valid = 1'b0;

    // Full rate, every mode, configuration changed in mid-subframe
    cfg_ctx = random_ctx(modes[0]);
    cfg_enable = 1'b1;
    for (int sf = 0; sf < 3; sf++) begin
      fork
        send_subframe(modes[sf]);
        begin
          repeat (600) @(negedge clk);
          write_estimate(cur_bank, 1'b0, 16'($urandom));
          if (modes[sf] == MODE_TWO_120) write_estimate(cur_bank, 1'b1, 16'($urandom));
          cfg_ctx = random_ctx(modes[sf + 1]);
        end
      join
      if (sf == 0) begin
        cycles_full_rate = last_accept_cycle - first_accept_cycle + 1;
        if (cycles_full_rate != 14 * 240) begin
          fail($sformatf("mode 0 at full rate took %0d cycles for 3360 beats", cycles_full_rate));
        end
      end
    end
    wait_drained();

    // Random gaps, tag errors and ready patterns, slow bank release
    gap_percent = 30;
    tag_error_every = 701;
    release_wait = 9000;
    for (int sf = 3; sf < 9; sf++) begin
      sink_pattern = 1 + sf % 2;
      cfg_ctx = random_ctx(modes[sf]);
      send_subframe(modes[sf]);
    end
    wait_drained();

    // Enable dropped between subframes holds the next one back
    cfg_enable = 1'b0;
    fork
      send_subframe(MODE_ONE_120);
      begin
        repeat (200) @(negedge clk);
        if (expected.size() != 0 || in_subframe) fail("subframe started while disabled");
        cfg_enable = 1'b1;
      end
    join
    wait_drained();

    // Core reset in mid-subframe, then a subframe from bank 0
    gap_percent = 0;
    sink_pattern = 0;
    release_wait = 40;
    cfg_ctx = random_ctx(MODE_ONE_240);
    fork
      send_subframe(MODE_ONE_240);
      begin
        repeat (900) @(negedge clk);
        block = 1'b1;
        @(negedge clk);
        rst = 1'b1;
        abort_source = 1'b1;
      end
    join
    re_valid = 1'b0;
    abort_source = 1'b0;
    expected.delete();
    in_subframe = 1'b0;
    pos_sym = 0;
    pos_alloc = 0;
    pos_index = 0;
    next_bank = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    block = 1'b0;
    cfg_ctx = random_ctx(MODE_TWO_120);
    send_subframe(MODE_TWO_120);
    wait_drained();
    repeat (10) @(negedge clk);

    if (stall_cycles == 0) fail("no bank stall was exercised");
    if (seq_err_seen != tag_errors_sent) begin
      fail($sformatf("%0d tag errors reported, %0d sent", seq_err_seen, tag_errors_sent));
    end
    $display("ingress: %0d subframes, %0d tag errors, %0d bank stall cycles, mode 0 at full rate in %0d cycles, %0d errors",
             subframes, tag_errors_sent, stall_cycles, cycles_full_rate, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #400us;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
