`timescale 1ns/1ps

module aulrx_tb;
  import aulrx_pkg::*;

  // VECTOR STORAGE
  localparam int SF_MAX = 32;
  localparam int CFG_MAX = 2048;
  localparam int RE_MAX = 122880;
  localparam int UCI_MAX = 64;
  localparam int DEC_MAX = 8192;
  localparam int WR_MAX = 24576;
  localparam int STORE_MAX = 8192;

  // Line 0 of the subframe table is the case header, line s + 1 describes subframe s
  logic [511:0] sf_mem [0:SF_MAX];
  logic [63:0]  cfg_mem [0:CFG_MAX-1];
  logic [135:0] re_mem [0:RE_MAX-1];
  logic [31:0]  uci_mem [0:UCI_MAX-1];
  logic [151:0] dec_mem [0:DEC_MAX-1];
  logic [151:0] wr_mem [0:WR_MAX-1];
  logic [151:0] preload_mem [0:STORE_MAX-1];
  logic [151:0] final_mem [0:STORE_MAX-1];

  localparam int HDR_SUBFRAMES = 0;
  localparam int HDR_END_FIRST = 1;
  localparam int HDR_END_COUNT = 2;
  localparam int HDR_PRELOAD = 3;
  localparam int HDR_FINAL = 4;
  localparam int HDR_FLAGS = 5;

  localparam int SF_RE_FIRST = 0;
  localparam int SF_RE_COUNT = 1;
  localparam int SF_UCI_FIRST = 2;
  localparam int SF_UCI_COUNT = 3;
  localparam int SF_DEC_FIRST = 4;
  localparam int SF_DEC_COUNT = 5;
  localparam int SF_WR_FIRST = 6;
  localparam int SF_WR_COUNT = 7;
  localparam int SF_CFG_FIRST = 8;
  localparam int SF_CFG_COUNT = 9;

  // A configuration entry holds kind, byte strobes, expected response,
  // address and data in bits 63:60, 59:56, 55:54, 43:32 and 31:0.
  localparam logic [3:0] CFG_WRITE = 4'd0;
  localparam logic [3:0] CFG_END_READ = 4'd1;
  localparam logic [3:0] CFG_READBACK = 4'd2;
  localparam logic [3:0] CFG_SPARE = 4'd3;
  localparam logic [3:0] CFG_END_WRITE = 4'd4;
  localparam logic [3:0] CFG_WRITE_WITH_READ = 4'd5;
  localparam logic [3:0] CFG_LATE_DATA_WITH_READ = 4'd6;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // CLOCKS
  real         period_ns;
  real         skew_ns;
  logic        clk;
  logic        axi_clk;
  longint      cycle;

  // Both clocks change in one process, so every process that waits on either
  // edge sees the two edges together. axi_clk rises with every second clk edge.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.93;
    end
    skew_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
  logic                   rst_n;
  logic                   axi_rst_n;
  logic                   re_valid;
  logic                   re_ready;
  logic [BEAT_W-1:0]      re_data;
  logic [3:0]             re_sym;
  logic                   re_alloc;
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
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [AXI_ADDR_W-1:0]  s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [AXI_ADDR_W-1:0]  s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   uci_valid;
  logic                   uci_alloc;
  logic [5:0]             uci_ue;
  logic [3:0]             uci_harq;
  logic [1:0]             uci_rv;
  logic                   uci_ndi;
  logic [3:0]             uci_start_sym;
  logic [3:0]             uci_end_sym;
  logic                   uci_cot_share;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  aulrx dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data        (re_data),
    .re_sym         (re_sym),
    .re_alloc       (re_alloc),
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
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .uci_valid      (uci_valid),
    .uci_alloc      (uci_alloc),
    .uci_ue         (uci_ue),
    .uci_harq       (uci_harq),
    .uci_rv         (uci_rv),
    .uci_ndi        (uci_ndi),
    .uci_start_sym  (uci_start_sym),
    .uci_end_sym    (uci_end_sym),
    .uci_cot_share  (uci_cot_share),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  // SHARED STATE
  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   tag;
    longint       due;
    int           epoch;         // core resets seen before the request
  } response_t;

  typedef struct packed {
    logic [HARQ_ADDR_W-1:0] addr;
    logic                   fresh;
  } read_beat_t;

  logic [127:0] store [logic [HARQ_ADDR_W-1:0]];
  response_t    responses [$];
  read_beat_t   read_beats [$];        // beats read and not yet written back
  bit           monitor_on;
  int           beats_accepted;
  longint       release_cycle;
  bit           beat_after_release;

  // ERRORS AND FINISH
  int    errors;
  string test_name;
  int    seed;

  initial errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 8) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Stop early once the run has failed, so that mutants cost little time
  always @(posedge clk) begin
    if (errors >= 4) begin
      finish_run();
    end
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // VECTOR ACCESS
  function automatic int header(input int field);
    return int'(sf_mem[0][32 * field +: 32]);
  endfunction

  function automatic int sf_field(input int subframe, input int field);
    return int'(sf_mem[subframe + 1][32 * field +: 32]);
  endfunction

  function automatic int subframes();
    return header(HDR_SUBFRAMES);
  endfunction

  task automatic load_case(input string name);
    string base;
    if (!$value$plusargs("cases=%s", base)) begin
      base = "tests/cases/bench";
    end
    base = {base, "/", name};
    for (int i = 0; i <= SF_MAX; i++) sf_mem[i] = '0;
    $readmemh({base, "_sf.hex"}, sf_mem);
    $readmemh({base, "_cfg.hex"}, cfg_mem);
    $readmemh({base, "_re.hex"}, re_mem);
    $readmemh({base, "_uci.hex"}, uci_mem);
    $readmemh({base, "_dec.hex"}, dec_mem);
    $readmemh({base, "_wr.hex"}, wr_mem);
    $readmemh({base, "_preload.hex"}, preload_mem);
    $readmemh({base, "_final.hex"}, final_mem);
    if (subframes() == 0 || subframes() > SF_MAX) begin
      fail($sformatf("case %s has no usable subframe table", name));
      finish_run();
    end
    for (int i = 0; i < header(HDR_PRELOAD); i++) begin
      store[preload_mem[i][148:128]] = preload_mem[i][127:0];
    end
  endtask

  // Check of the checks: a wrong expected value on request
  task automatic apply_bad_expect();
    int index;
    if ($value$plusargs("bad_expect=%d", index)) begin
      dec_mem[index][0] = ~dec_mem[index][0];
      $display("BENCH INFO expected dec beat %0d corrupted", index);
    end
  endtask

  // RESET PINS
  int core_low;        // clk edges that saw rst_n low, this assertion
  int core_high;       // clk edges that saw rst_n high since the release
  int core_last_low;
  int axi_low;         // the same counts on axi_clk for axi_rst_n
  int axi_high;
  int axi_last_low;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_low = 0;
    core_high = 0;
    core_last_low = 0;
    axi_low = 0;
    axi_high = 0;
    axi_last_low = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low <= core_low + 1;
      core_high <= 0;
    end else begin
      if (core_high == 0) begin
        core_last_low <= core_low;
      end
      core_low <= 0;
      core_high <= core_high + 1;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low <= axi_low + 1;
      axi_high <= 0;
    end else begin
      if (axi_high == 0) begin
        axi_last_low <= axi_low;
      end
      axi_low <= 0;
      axi_high <= axi_high + 1;
    end
  end

  // Windows derived from the reset rules: two synchronizer edges, the
  // readies registered low at the next edge, the register file two edges
  // behind the datapath, and the AXI front end one axi_clk edge behind that.
  function automatic bit core_ports_in_reset();
    return (!rst_n && core_low >= 3) || (rst_n && core_high <= 4 && core_last_low >= 3);
  endfunction

  function automatic bit axi_ports_in_reset();
    bit by_core;
    bit by_axi;
    by_core = (!rst_n && core_low >= 6) || (rst_n && core_high <= 4 && core_last_low >= 3);
    by_axi = (!axi_rst_n && axi_low >= 3) || (axi_rst_n && axi_high <= 2 && axi_last_low >= 3);
    return by_core || by_axi;
  endfunction

  // Outputs sampled in the first four edges of a core reset still belong to
  // the traffic that the reset cancels, and are not compared.
  function automatic bit outputs_ignored();
    return !monitor_on || (!rst_n && core_low <= 3);
  endfunction

  function automatic bit near_core_reset();
    return !rst_n || core_high <= 8;
  endfunction

  function automatic bit near_axi_reset();
    return !axi_rst_n || axi_high <= 4 || near_core_reset();
  endfunction

  // A pin falls a quarter period after a clk edge. Bit 0 of phase picks the
  // clk edge within the axi_clk period, bit 1 the half of the clk period.
  task automatic assert_resets(input bit core, input bit axi, input int phase);
    string which;
    @(posedge axi_clk);
    if (phase[0]) begin
      @(posedge clk);
    end
    #(skew_ns);
    if (phase[1]) begin
      #(period_ns / 2.0);
    end
    which = core && axi ? "core and AXI" : core ? "core" : "AXI";
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    $display("BENCH INFO %s reset at cycle %0d: %0d beats taken, %0d response beats queued, %0d read beats unwritten",
             which, cycle, beats_accepted, responses.size(), read_beats.size());
  endtask

  task automatic release_resets_after(input int clk_cycles);
    #(period_ns * clk_cycles);
    beat_after_release = !rst_n;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic pulse_resets(input bit core, input bit axi, input int phase);
    assert_resets(core, axi, phase);
    release_resets_after(16);
  endtask

  // MONITOR STATE
  int uci_next;
  int uci_stop;
  int dec_next;
  int dec_stop;
  int wr_next;
  int wr_stop;
  longint last_output_cycle;
  longint report_cycle;

  initial begin
    monitor_on = 1'b0;
    report_cycle = -1;
    uci_next = 0;
    uci_stop = 0;
    dec_next = 0;
    dec_stop = 0;
    wr_next = 0;
    wr_stop = 0;
    last_output_cycle = 0;
  end

  // Read requests are expected in the order of the writes
  int request_base;
  int request_stop;
  int requests_timed;
  int revisits_timed;

  initial begin
    request_base = 0;
    request_stop = 0;
    requests_timed = 0;
    revisits_timed = 0;
  end

  // Expect the outputs of subframes first..last, in order
  task automatic expect_subframes(input int first, input int last);
    request_base = sf_field(first, SF_WR_FIRST);
    request_stop = sf_field(last, SF_WR_FIRST) + sf_field(last, SF_WR_COUNT);
    uci_next = sf_field(first, SF_UCI_FIRST);
    dec_next = sf_field(first, SF_DEC_FIRST);
    wr_next = sf_field(first, SF_WR_FIRST);
    uci_stop = sf_field(last, SF_UCI_FIRST) + sf_field(last, SF_UCI_COUNT);
    dec_stop = sf_field(last, SF_DEC_FIRST) + sf_field(last, SF_DEC_COUNT);
    wr_stop = sf_field(last, SF_WR_FIRST) + sf_field(last, SF_WR_COUNT);
  endtask

  function automatic bit outputs_done();
    return uci_next == uci_stop && dec_next == dec_stop && wr_next == wr_stop;
  endfunction

  // UCI REPORT MONITOR
  always @(posedge clk) begin
    if (uci_valid && !outputs_ignored()) begin
      logic [31:0] got;
      got = {9'd0, uci_cot_share, uci_end_sym, uci_start_sym, uci_ndi, uci_rv, uci_harq, uci_ue, uci_alloc};
      last_output_cycle <= cycle;
      report_cycle <= cycle;
      if (uci_next >= uci_stop) begin
        fail($sformatf("unexpected UCI report %h", got));
      end else begin
        if (got !== uci_mem[uci_next][31:0]) begin
          fail($sformatf("UCI report %0d: got %h, expected %h", uci_next, got, uci_mem[uci_next]));
        end
        uci_next <= uci_next + 1;
      end
    end
  end

  // COT SHARING MONITOR
  // Between reports uci_cot_share holds the last reported a9. A core reset
  // clears every uci_ output until the next report.
  logic cot_reported;
  bit   uci_cleared;

  initial begin
    cot_reported = 1'b0;
    uci_cleared = 1'b1;
  end

  always @(posedge clk) begin
    if (!uci_valid && !outputs_ignored()) begin
      if (uci_cot_share !== cot_reported) begin
        fail($sformatf("uci_cot_share is %b, last reported %b", uci_cot_share, cot_reported));
      end
      if (uci_cleared && {uci_alloc, uci_ue, uci_harq, uci_rv, uci_ndi, uci_start_sym, uci_end_sym} !== '0) begin
        fail("uci_ outputs not cleared by the core reset");
      end
    end
    if (!rst_n) begin
      cot_reported <= 1'b0;
      uci_cleared <= 1'b1;
    end else if (uci_valid && !outputs_ignored()) begin
      cot_reported <= uci_cot_share;
      uci_cleared <= 1'b0;
    end
  end

  // SINK READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW = 3;

  int dec_mode;
  int wr_mode;
  int rd_mode;

  // Long stretches hold ready low for 300 to 1,323 cycles at a time
  function automatic bit pick_ready(input int mode, inout logic [31:0] state, inout int run);
    state = next_random(state);
    if (mode == READY_RANDOM) begin
      return state[1:0] != 2'd0;
    end
    if (mode == READY_LOW) begin
      return 1'b0;
    end
    if (mode == READY_STRETCH) begin
      if (run > 0) begin
        run--;
        return 1'b0;
      end
      if (state[12:4] == 9'd0) begin
        run = 300 + int'(state[21:12]);
        return 1'b0;
      end
      return 1'b1;
    end
    return 1'b1;
  endfunction

  // TURBO DECODER SINK
  logic [31:0] dec_random;
  int          dec_run;

  initial begin
    dec_ready = 1'b0;
    dec_mode = READY_ALWAYS;
    dec_random = 32'h1234_5678;
    dec_run = 0;
    forever begin
      @(posedge clk);
      if (dec_valid && dec_ready && !outputs_ignored()) begin
        check_dec();
      end
      #(skew_ns);
      dec_ready = pick_ready(dec_mode, dec_random, dec_run);
    end
  end

  task automatic check_dec();
    logic [151:0] got;
    got = {2'd0, dec_ue, dec_harq, dec_last, dec_beat, dec_data};
    last_output_cycle = cycle;
    if (dec_next >= dec_stop) begin
      fail($sformatf("unexpected decoder beat %0d of UE %0d process %0d", dec_beat, dec_ue, dec_harq));
      return;
    end
    if (got !== dec_mem[dec_next]) begin
      fail($sformatf("decoder beat %0d: got UE %0d process %0d beat %0d last %0d data %h, expected %h",
                     dec_next, dec_ue, dec_harq, dec_beat, dec_last, dec_data, dec_mem[dec_next]));
    end
    dec_next++;
  endtask

  // HARQ STORE MODEL
  int           latency_mode;
  logic [31:0]  store_random;
  int           rd_run;
  int           wr_run;
  logic [31:0]  wr_random;
  int           response_count;
  int           corrupt_response;
  int           stale_taken;
  int           epoch;
  int           bursts_taken;
  int           stray_before_burst;    // burst that gets a stray beat with a wrong tag ahead of it
  bit           written [logic [HARQ_ADDR_W-1:0]];

  localparam int LATENCY_SHORT = 0;
  localparam int LATENCY_RANDOM = 1;
  localparam int LATENCY_LONG = 2;

  // In-order responses with the last beat of a burst at most 200 cycles
  // after the request, while the block keeps harq_rsp_ready high.
  function automatic longint first_due(input int beats);
    longint due;
    int delay;
    store_random = next_random(store_random);
    case (latency_mode)
      LATENCY_RANDOM: delay = 1 + int'(store_random[5:0]);
      LATENCY_LONG: delay = 100 + int'(store_random[5:0] % 7'd51);
      default: delay = 4;
    endcase
    due = cycle + delay;
    if (responses.size() > 0 && responses[$].due >= due) begin
      due = responses[$].due + 1;
    end
    return due;
  endfunction

  task automatic accept_read();
    logic [HARQ_ADDR_W-1:0] addr;
    longint due;
    response_t beat;
    read_beat_t pending;
    due = first_due(int'(harq_rd_len) + 1);
    if (bursts_taken == stray_before_burst) begin
      beat.data = {4{32'hdead_beef}};
      beat.tag = harq_rd_tag ^ 4'h9;
      beat.due = due;
      beat.epoch = epoch;
      responses.push_back(beat);
      due++;
      $display("BENCH INFO stray response beat with tag %h ahead of burst %0d", beat.tag, bursts_taken);
    end
    bursts_taken++;
    for (int i = 0; i <= int'(harq_rd_len); i++) begin
      addr = harq_rd_addr + HARQ_ADDR_W'(i);
      beat.data = '0;
      if (!harq_rd_new && store.exists(addr)) begin
        beat.data = store[addr];
      end
      if (response_count == corrupt_response) begin
        beat.data[0] = ~beat.data[0];
        $display("BENCH INFO store response beat %0d corrupted", response_count);
      end
      response_count++;
      beat.tag = harq_rd_tag;
      beat.due = due + i;
      beat.epoch = epoch;
      responses.push_back(beat);
      pending.addr = addr;
      pending.fresh = harq_rd_new;
      read_beats.push_back(pending);
    end
    if (harq_rd_addr[10:0] + int'(harq_rd_len) > 11'h7ff) begin
      fail($sformatf("read burst at %h of %0d beats runs past the buffer", harq_rd_addr, harq_rd_len + 1));
    end
  endtask

  task automatic accept_write();
    read_beat_t pending;
    logic [151:0] expected;
    last_output_cycle = cycle;
    if (!outputs_ignored()) begin
      if (read_beats.size() == 0) begin
        fail($sformatf("HARQ write to %h with no beat read for it", harq_wr_addr));
      end else begin
        pending = read_beats.pop_front();
        if (pending.addr !== harq_wr_addr) begin
          fail($sformatf("HARQ write to %h follows a read of %h", harq_wr_addr, pending.addr));
        end
      end
      if (wr_next >= wr_stop) begin
        fail($sformatf("unexpected HARQ write to %h", harq_wr_addr));
      end else begin
        expected = wr_mem[wr_next];
        if (harq_wr_addr !== expected[148:128] || harq_wr_data !== expected[127:0]) begin
          fail($sformatf("HARQ write %0d: got %h data %h, expected %h data %h",
                         wr_next, harq_wr_addr, harq_wr_data, expected[148:128], expected[127:0]));
        end else if (pending.fresh !== expected[149]) begin
          fail($sformatf("HARQ write %0d to %h: its read had harq_rd_new %0d, expected %0d",
                         wr_next, harq_wr_addr, pending.fresh, expected[149]));
        end
        wr_next++;
      end
    end else if (read_beats.size() > 0) begin
      void'(read_beats.pop_front());
    end
    store[harq_wr_addr] = harq_wr_data;
    written[harq_wr_addr] = 1'b1;
  endtask

  initial begin
    harq_rd_ready = 1'b0;
    harq_rsp_valid = 1'b0;
    harq_rsp_data = '0;
    harq_rsp_tag = '0;
    harq_wr_ready = 1'b0;
    latency_mode = LATENCY_SHORT;
    rd_mode = READY_ALWAYS;
    wr_mode = READY_ALWAYS;
    store_random = 32'h0bad_cafe;
    wr_random = 32'h7777_1357;
    rd_run = 0;
    wr_run = 0;
    response_count = 0;
    stale_taken = 0;
    epoch = 0;
    bursts_taken = 0;
    stray_before_burst = -1;
    if (!$value$plusargs("corrupt_response=%d", corrupt_response)) begin
      corrupt_response = -1;
    end
    forever begin
      @(posedge clk);
      // Reads first: a write accepted at the same edge is not yet visible to them
      if (harq_rd_valid && harq_rd_ready && monitor_on) begin
        accept_read();
      end
      if (harq_rsp_valid && harq_rsp_ready) begin
        if (responses[0].epoch != epoch) begin
          stale_taken++;
        end
        void'(responses.pop_front());
      end
      if (harq_wr_valid && harq_wr_ready && monitor_on) begin
        accept_write();
      end
      // The core reset has taken effect, so reads not yet written back are lost
      if (!rst_n && core_low == 4) begin
        read_beats.delete();
        epoch++;
      end
      #(skew_ns);
      harq_rd_ready = pick_ready(rd_mode == READY_ALWAYS ? READY_ALWAYS : READY_RANDOM, store_random, rd_run);
      harq_wr_ready = pick_ready(wr_mode, wr_random, wr_run);
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        harq_rsp_valid = 1'b1;
        harq_rsp_data = responses[0].data;
        harq_rsp_tag = responses[0].tag;
      end else begin
        harq_rsp_valid = 1'b0;
      end
    end
  end

  // RE DRIVER
  int     re_pattern;
  logic [31:0] re_random;
  bit     re_abort;
  int     re_pause_beat;       // the driver waits before presenting this beat
  int     re_pause_cycles;
  bit     sf_config_done [SF_MAX];
  bit     sf_started [SF_MAX];
  longint first_beat_cycle;
  longint last_beat_cycle;

  localparam int RE_FULL_RATE = 0;
  localparam int RE_GAPS = 1;

  initial begin
    re_valid = 1'b0;
    re_data = '0;
    re_sym = '0;
    re_alloc = 1'b0;
    re_pattern = RE_FULL_RATE;
    re_random = 32'h2468_ace1;
    re_abort = 1'b0;
    re_pause_beat = -1;
    re_pause_cycles = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    beats_accepted = 0;
    release_cycle = 0;
    beat_after_release = 1'b0;
    for (int s = 0; s < SF_MAX; s++) begin
      sf_config_done[s] = 1'b0;
      sf_started[s] = 1'b0;
    end
  end

  function automatic int subframe_starting_at(input int beat);
    for (int s = 0; s < subframes(); s++) begin
      if (sf_field(s, SF_RE_FIRST) == beat) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int first_data_beat(input int subframe);
    int first;
    first = sf_field(subframe, SF_RE_FIRST);
    for (int beat = first; beat < first + sf_field(subframe, SF_RE_COUNT); beat++) begin
      if (re_mem[beat][131:128] == 4'd2) begin
        return beat;
      end
    end
    return -1;
  endfunction

  function automatic bit may_present(input int beat);
    int s;
    s = subframe_starting_at(beat);
    if (s >= 0 && !sf_config_done[s]) begin
      return 1'b0;
    end
    if (re_pattern == RE_GAPS) begin
      re_random = next_random(re_random);
      return re_random[2:0] > 3'd1;
    end
    return 1'b1;
  endfunction

  task automatic present_beat(input int beat);
    re_valid = 1'b1;
    re_data = re_mem[beat][127:0];
    re_sym = re_mem[beat][131:128];
    re_alloc = re_mem[beat][132];
  endtask

  // Sends beats first..stop-1, called a quarter period after a clk edge. A
  // valid beat is held until taken. On re_abort the task returns with
  // re_valid left as it is, so that a reset can find it high.
  task automatic send_beats(input int first, input int stop);
    int beat;
    int s;
    longint presented;
    beat = first;
    presented = cycle;
    if (re_valid) begin
      present_beat(beat);
    end
    while (beat < stop && !re_abort) begin
      if (!re_valid && beat == re_pause_beat) begin
        repeat (re_pause_cycles) @(posedge clk);
        #(skew_ns);
        re_pause_beat = -1;
      end
      if (!re_valid && may_present(beat)) begin
        present_beat(beat);
        presented = cycle;
      end
      @(posedge clk);
      if (re_valid && re_ready) begin
        s = subframe_starting_at(beat);
        if (s >= 0) begin
          sf_started[s] = 1'b1;
          if (cycle - presented > 200 && !beat_after_release) begin
            $display("BENCH INFO subframe %0d waited %0d cycles at its first beat", s, cycle - presented);
          end
        end
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        beats_accepted++;
        if (beat_after_release) begin
          $display("BENCH INFO first beat after the reset taken %0d cycles after the release", cycle - release_cycle);
          beat_after_release = 1'b0;
        end
        beat++;
        #(skew_ns);
        re_valid = 1'b0;
      end else begin
        #(skew_ns);
      end
    end
  endtask

  // AXI4-LITE MASTER
  localparam int AXI_TIMEOUT = 600;

  bit axi_write_taken;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  end

  // Returns done = 0 when an AXI reset cut the access short. With start_now
  // the valids rise at once, else a quarter period after the next axi_clk edge.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input bit start_now, output logic [1:0] resp, output bit done,
                           input int data_delay = 0);
    bit address_taken;
    bit data_taken;
    int waited;
    if (!start_now) begin
      @(posedge axi_clk);
      #(skew_ns);
    end
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = data_delay == 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    axi_write_taken = 1'b0;
    done = 1'b0;
    resp = 2'b11;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        #(skew_ns);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_taken = 1'b1;
      #(skew_ns);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (!data_taken && waited + 1 == data_delay) s_axi_wvalid = 1'b1;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        finish_run();
      end
    end
    axi_write_taken = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        #(skew_ns);
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_bvalid) begin
        resp = s_axi_bresp;
        done = 1'b1;
        #(skew_ns);
        s_axi_bready = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h accepted but never answered", addr));
        finish_run();
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, input bit start_now,
                          output logic [31:0] data, output logic [1:0] resp, output bit done);
    int waited;
    if (!start_now) begin
      @(posedge axi_clk);
      #(skew_ns);
    end
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        #(skew_ns);
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready) begin
        #(skew_ns);
        s_axi_arvalid = 1'b0;
        break;
      end
      #(skew_ns);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", addr));
        finish_run();
      end
    end
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        #(skew_ns);
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        done = 1'b1;
        #(skew_ns);
        s_axi_rready = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h accepted but never answered", addr));
        finish_run();
      end
    end
  endtask

  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                               input logic [1:0] expected_resp = RESP_OKAY);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strobe, 1'b0, resp, done);
    if (!done || resp != expected_resp) begin
      fail($sformatf("AXI write of %h to %h with strobes %b: response %0d, done %0d", data, addr, strobe, resp, done));
    end
  endtask

  task automatic read_checked(input logic [11:0] addr, input logic [31:0] expected,
                              input logic [1:0] expected_resp = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, 1'b0, data, resp, done);
    if (!done || resp != expected_resp) begin
      fail($sformatf("AXI read of %h: response %0d, done %0d", addr, resp, done));
    end else if (data !== expected) begin
      fail($sformatf("register %h: got %h, expected %h", addr, data, expected));
    end
  endtask

  // A write and a read of one register issued at the same edge. With its
  // data at once, the write goes first; with the data held back, the read
  // must not wait for it.
  task automatic write_with_read(input logic [11:0] addr, input logic [31:0] data, input int data_delay,
                                 input logic [31:0] expected);
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    fork
      axi_write(addr, data, 4'hf, 1'b0, write_resp, write_done, data_delay);
      axi_read(addr, 1'b0, read_data, read_resp, read_done);
    join
    if (!write_done || !read_done || write_resp != RESP_OKAY || read_resp != RESP_OKAY) begin
      fail($sformatf("write and read of %h together: responses %0d and %0d", addr, write_resp, read_resp));
    end else if (read_data !== expected) begin
      fail($sformatf("read of %h beside a write of %h returned %h, expected %h", addr, data, read_data, expected));
    end
    read_checked(addr, data);
  endtask

  // CONFIGURATION FROM THE VECTORS
  task automatic configure(input int subframe);
    int first;
    first = sf_field(subframe, SF_CFG_FIRST);
    for (int i = first; i < first + sf_field(subframe, SF_CFG_COUNT); i++) begin
      if (cfg_mem[i][63:60] == CFG_WRITE) begin
        write_checked(cfg_mem[i][43:32], cfg_mem[i][31:0]);
      end
    end
    sf_config_done[subframe] = 1'b1;
  endtask

  task automatic read_back(input int subframe);
    int first;
    first = sf_field(subframe, SF_CFG_FIRST);
    for (int i = first; i < first + sf_field(subframe, SF_CFG_COUNT); i++) begin
      if (cfg_mem[i][63:60] == CFG_READBACK) begin
        read_checked(cfg_mem[i][43:32], cfg_mem[i][31:0]);
      end
    end
  endtask

  // Every configuration register but the enable is written with all ones, so
  // that the writes after it and a core reset must clear bits.
  task automatic fill_config(input int subframe);
    int first;
    first = sf_field(subframe, SF_CFG_FIRST);
    for (int i = first; i < first + sf_field(subframe, SF_CFG_COUNT); i++) begin
      if (cfg_mem[i][63:60] == CFG_WRITE && cfg_mem[i][43:32] != 12'h004) begin
        write_checked(cfg_mem[i][43:32], 32'hffff_ffff);
      end
    end
  endtask

  // A core reset clears every configuration register
  task automatic read_cleared(input int subframe);
    int first;
    first = sf_field(subframe, SF_CFG_FIRST);
    for (int i = first; i < first + sf_field(subframe, SF_CFG_COUNT); i++) begin
      if (cfg_mem[i][63:60] == CFG_WRITE) begin
        read_checked(cfg_mem[i][43:32], 32'd0);
      end
    end
  endtask

  // Waits until every expected output has come, then for a quiet spell in
  // which nothing more may come.
  task automatic wait_outputs(input int limit);
    longint start;
    start = cycle;
    while (!outputs_done()) begin
      @(posedge clk);
      if (cycle - last_output_cycle > longint'(limit) && cycle - start > longint'(limit)) begin
        fail($sformatf("outputs stalled: UCI %0d of %0d, decoder %0d of %0d, writes %0d of %0d",
                       uci_next, uci_stop, dec_next, dec_stop, wr_next, wr_stop));
        finish_run();
      end
    end
    repeat (400) @(posedge clk);
    #(skew_ns);
  endtask

  task automatic end_checks();
    int first;
    int unlisted;
    bit listed [logic [HARQ_ADDR_W-1:0]];
    $display("BENCH INFO %0d read requests timed by the credit rule, %0d of them revisits of a first beat",
             requests_timed, revisits_timed);
    if (requests_timed == 0) begin
      fail("no read request was timed by the credit rule");
    end
    for (int i = 0; i < header(HDR_FINAL); i++) begin
      logic [HARQ_ADDR_W-1:0] addr;
      addr = final_mem[i][148:128];
      listed[addr] = 1'b1;
      if (!store.exists(addr)) begin
        fail($sformatf("store beat %h never written", addr));
      end else if (store[addr] !== final_mem[i][127:0]) begin
        fail($sformatf("store beat %h: got %h, expected %h", addr, store[addr], final_mem[i][127:0]));
      end
    end
    if (header(HDR_FLAGS) == 0) begin
      unlisted = 0;
      foreach (written[addr]) begin
        if (!listed.exists(addr)) unlisted++;
      end
      if (unlisted > 0) begin
        fail($sformatf("%0d store beats written that no transmission covers", unlisted));
      end
    end
    if (responses.size() > 0) begin
      fail($sformatf("%0d store response beats never taken", responses.size()));
    end
    first = header(HDR_END_FIRST);
    for (int i = first; i < first + header(HDR_END_COUNT); i++) begin
      case (cfg_mem[i][63:60])
        CFG_END_WRITE: write_checked(cfg_mem[i][43:32], cfg_mem[i][31:0], cfg_mem[i][59:56], cfg_mem[i][55:54]);
        CFG_WRITE_WITH_READ: write_with_read(cfg_mem[i][43:32], cfg_mem[i][31:0], 0, cfg_mem[i][31:0]);
        CFG_LATE_DATA_WITH_READ: write_with_read(cfg_mem[i][43:32], cfg_mem[i][31:0], 6, cfg_mem[i - 1][31:0]);
        default: read_checked(cfg_mem[i][43:32], cfg_mem[i][31:0], cfg_mem[i][55:54]);
      endcase
    end
  endtask

  // PROTOCOL CHECKS ON CLK
  logic                   dec_held;
  logic [151:0]           dec_payload;
  logic                   wr_held;
  logic [148:0]           wr_payload;
  logic                   rd_held;
  logic [29:0]            rd_payload;

  initial begin
    dec_held = 1'b0;
    wr_held = 1'b0;
    rd_held = 1'b0;
    dec_payload = '0;
    wr_payload = '0;
    rd_payload = '0;
  end

  always @(posedge clk) begin
    if (monitor_on && !near_core_reset()) begin
      if (dec_held && (!dec_valid || {2'd0, dec_ue, dec_harq, dec_last, dec_beat, dec_data} !== dec_payload)) begin
        fail("decoder beat changed or dropped before it was taken");
      end
      if (wr_held && (!harq_wr_valid || {harq_wr_addr, harq_wr_data} !== wr_payload)) begin
        fail("HARQ write changed or dropped before it was taken");
      end
      if (rd_held && (!harq_rd_valid || {harq_rd_new, harq_rd_tag, harq_rd_len, harq_rd_addr} !== rd_payload)) begin
        fail("HARQ read request changed or dropped before it was taken");
      end
      if ($isunknown({re_ready, harq_rd_valid, harq_rsp_ready, harq_wr_valid, dec_valid, uci_valid})) begin
        fail("unknown value on a control output of the clk domain");
      end
    end
    if (monitor_on && core_ports_in_reset()) begin
      if (re_ready !== 1'b0) fail("re_ready high while the core is in reset");
      if (harq_rsp_ready !== 1'b0) fail("harq_rsp_ready high while the core is in reset");
    end
    dec_held <= dec_valid && !dec_ready;
    dec_payload <= {2'd0, dec_ue, dec_harq, dec_last, dec_beat, dec_data};
    wr_held <= harq_wr_valid && !harq_wr_ready;
    wr_payload <= {harq_wr_addr, harq_wr_data};
    rd_held <= harq_rd_valid && !harq_rd_ready;
    rd_payload <= {harq_rd_new, harq_rd_tag, harq_rd_len, harq_rd_addr};
  end

  // READ REQUEST TIMING
  // The bench follows the credit rule of the combiner from the ports. Within
  // a pass a burst must be issued no later than the first cycle that the
  // rule allows, so its request shows at the next edge, and no request may
  // break the credit or burst limit. The first burst of a pass is only
  // checked for those limits.
  localparam int CREDIT_BEATS = 32;
  localparam int BURSTS_MAX = 4;
  localparam int BURST_BEATS_MAX = 16;
  localparam logic [1:0] MARK_PASS = 2'd1;
  localparam logic [1:0] MARK_REVISIT = 2'd2;
  localparam logic [1:0] MARK_JOB = 2'd3;

  int         beats_requested;     // since the last core reset
  int         beats_shown;         // write beats shown on the port
  int         beats_written;       // write beats accepted
  int         bursts_issued;
  int         bursts_finished;     // bursts whose last response beat was taken
  int         finished_1;          // bursts_finished one and two cycles back
  int         finished_2;
  int         burst_left [$];
  logic [3:0] burst_tag [$];
  bit         popped_1;            // a beat of the oldest burst taken one and two cycles back
  bit         popped_2;
  bit         rd_valid_last;
  bit         wr_held_last;
  int         pass_first;          // index in wr_mem of the current pass's first visit
  bit         issue_due;
  bit         credit_open;

  initial begin
    beats_requested = 0;
    beats_shown = 0;
    beats_written = 0;
    bursts_issued = 0;
    bursts_finished = 0;
    finished_1 = 0;
    finished_2 = 0;
    popped_1 = 1'b0;
    popped_2 = 1'b0;
    rd_valid_last = 1'b0;
    wr_held_last = 1'b0;
    pass_first = 0;
    issue_due = 1'b0;
    credit_open = 1'b0;
  end

  // Bursts follow the visits: at most 16 beats, never across the end of the
  // buffer or of the pass, and the revisit of the first beat alone
  function automatic int burst_beats(input int index);
    int beats;
    beats = 1;
    if (wr_mem[index][151:150] == MARK_REVISIT) begin
      return 1;
    end
    while (beats < BURST_BEATS_MAX && index + beats < request_stop) begin
      if (wr_mem[index + beats][151:150] != 2'd0) break;
      if (wr_mem[index + beats][148:128] != wr_mem[index + beats - 1][148:128] + 21'd1) break;
      beats++;
    end
    return beats;
  endfunction

  // The drain after a core reset takes 256 cycles
  function automatic bit timing_checked();
    return monitor_on && rst_n && core_high > 300;
  endfunction

  always @(posedge clk) begin
    bit new_request;
    bit popped;
    int index;
    int beats;
    int inflight;
    if (!rst_n) begin
      beats_requested = 0;
      beats_shown = 0;
      beats_written = 0;
      bursts_issued = 0;
      bursts_finished = 0;
      finished_1 = 0;
      finished_2 = 0;
      burst_left.delete();
      burst_tag.delete();
      popped_1 = 1'b0;
      popped_2 = 1'b0;
      issue_due = 1'b0;
      credit_open = 1'b0;
    end else begin
      // Request of this cycle against last cycle's prediction
      new_request = harq_rd_valid && !rd_valid_last;
      index = request_base + beats_requested;
      if (timing_checked()) begin
        if (issue_due && !new_request) begin
          fail($sformatf("read request for write %0d late: the credit rule allowed it in the cycle before", index));
        end
        if (new_request) begin
          beats = index < request_stop ? burst_beats(index) : 0;
          if (index >= request_stop) begin
            fail($sformatf("unexpected read request at %h", harq_rd_addr));
          end else if (harq_rd_addr !== wr_mem[index][148:128] || int'(harq_rd_len) + 1 != beats) begin
            fail($sformatf("read request for write %0d: got %h of %0d beats, expected %h of %0d",
                           index, harq_rd_addr, harq_rd_len + 1, wr_mem[index][148:128], beats));
          end
          if (!credit_open) begin
            fail($sformatf("read request for write %0d issued beyond the credit rule", index));
          end
          if (issue_due) begin
            requests_timed++;
            if (beats == 1 && wr_mem[index][151:150] == MARK_REVISIT) revisits_timed++;
          end
        end
      end

      // Counts up to this cycle
      if (new_request) begin
        if (index < request_stop && wr_mem[index][151:150] inside {MARK_PASS, MARK_JOB}) begin
          pass_first = index;
        end
        beats_requested += int'(harq_rd_len) + 1;
        bursts_issued++;
        burst_left.push_back(int'(harq_rd_len) + 1);
        burst_tag.push_back(harq_rd_tag);
      end
      if (harq_wr_valid && !wr_held_last) begin
        beats_shown++;
      end
      inflight = beats_requested - beats_shown;

      // Prediction for the next edge. A beat of the oldest burst taken two
      // cycles back pops a descriptor now, and the walker then holds the
      // next request for a cycle. The revisit waits for a write of its pass.
      index = request_base + beats_requested;
      issue_due = 1'b0;
      credit_open = 1'b0;
      if (index < request_stop) begin
        beats = burst_beats(index);
        credit_open = inflight + beats <= CREDIT_BEATS && bursts_issued - finished_2 < BURSTS_MAX;
        issue_due = credit_open && !harq_rd_valid && !popped_2
                    && wr_mem[index][151:150] inside {2'd0, MARK_REVISIT}
                    && (wr_mem[index][151:150] != MARK_REVISIT || request_base + beats_written > pass_first);
      end

      // Writes and response beats of this cycle
      if (harq_wr_valid && harq_wr_ready) begin
        beats_written++;
      end
      popped = 1'b0;
      if (harq_rsp_valid && harq_rsp_ready && burst_left.size() > 0 && harq_rsp_tag == burst_tag[0]) begin
        popped = 1'b1;
        burst_left[0]--;
        if (burst_left[0] == 0) begin
          void'(burst_left.pop_front());
          void'(burst_tag.pop_front());
          bursts_finished++;
        end
      end
      popped_2 = popped_1;
      popped_1 = popped;
      finished_2 = finished_1;
      finished_1 = bursts_finished;
    end
    rd_valid_last = harq_rd_valid;
    wr_held_last = harq_wr_valid && !harq_wr_ready;
  end

  // PROTOCOL CHECKS ON AXI_CLK
  logic b_held;
  logic r_held;
  logic [33:0] r_payload;
  logic [1:0]  b_payload;

  initial begin
    b_held = 1'b0;
    r_held = 1'b0;
    r_payload = '0;
    b_payload = '0;
  end

  always @(posedge axi_clk) begin
    if (monitor_on && !near_axi_reset()) begin
      if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_payload)) begin
        fail("AXI write response changed or dropped before it was taken");
      end
      if (r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_payload)) begin
        fail("AXI read data changed or dropped before it was taken");
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("unknown value on a control output of the AXI port");
      end
    end
    if (monitor_on && axi_ports_in_reset()) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail("AXI ready high while the logic behind it is in reset");
      end
    end
    b_held <= s_axi_bvalid && !s_axi_bready;
    b_payload <= s_axi_bresp;
    r_held <= s_axi_rvalid && !s_axi_rready;
    r_payload <= {s_axi_rresp, s_axi_rdata};
  end

  // WATCHDOG
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 200000;
    wait (cycle > 0);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // RUN HELPERS
  bit playing;

  initial playing = 1'b0;

  // Both resets are low from time zero and rise a quarter period after the
  // given clk edge, so they are seen low at exactly that many edges.
  task automatic power_on(input int clk_edges);
    repeat (clk_edges) @(posedge clk);
    #(skew_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic play(input int first, input int last);
    int stop;
    playing = 1'b1;
    for (int s = first + 1; s <= last; s++) begin
      sf_config_done[s] = 1'b0;
    end
    for (int s = first; s <= last; s++) begin
      sf_started[s] = 1'b0;
    end
    stop = sf_field(last, SF_RE_FIRST) + sf_field(last, SF_RE_COUNT);
    fork
      send_beats(sf_field(first, SF_RE_FIRST), stop);
      begin
        for (int s = first + 1; s <= last; s++) begin
          wait (sf_started[s - 1] || re_abort);
          if (re_abort) break;
          configure(s);
        end
      end
    join
    playing = 1'b0;
  endtask

  // After a core reset: the first configuration write and the first beat
  // start in the first cycle after the release. The enable is the last
  // write of a configuration, so the block cannot take the beat earlier.
  task automatic play_after_release(input int first, input int last);
    logic [1:0] resp;
    bit done;
    int index;
    index = sf_field(first, SF_CFG_FIRST);
    sf_config_done[first] = 1'b1;
    fork
      play(first, last);
      begin
        axi_write(cfg_mem[index][43:32], cfg_mem[index][31:0], 4'hf, 1'b1, resp, done);
        if (!done || resp != RESP_OKAY) begin
          fail($sformatf("first AXI write after the reset: response %0d, done %0d", resp, done));
        end
        $display("BENCH INFO first AXI write after the reset answered %0d cycles after the release",
                 cycle - release_cycle);
        for (int i = index + 1; i < index + sf_field(first, SF_CFG_COUNT); i++) begin
          if (cfg_mem[i][63:60] == CFG_WRITE) begin
            write_checked(cfg_mem[i][43:32], cfg_mem[i][31:0]);
          end
        end
      end
    join
  endtask

  task automatic stop_play();
    re_abort = 1'b1;
    wait (!playing);
    re_abort = 1'b0;
  endtask

  task automatic wait_beats(input int count);
    while (beats_accepted < count) begin
      @(posedge clk);
    end
    #(skew_ns);
  endtask

  // Spare writes are register writes that the reset runs issue at chosen moments
  function automatic int spare_write(input int subframe, input int which);
    int found;
    int first;
    found = 0;
    first = sf_field(subframe, SF_CFG_FIRST);
    for (int i = first; i < first + sf_field(subframe, SF_CFG_COUNT); i++) begin
      if (cfg_mem[i][63:60] == CFG_SPARE) begin
        if (found == which) return i;
        found++;
      end
    end
    return -1;
  endfunction

  int answered_okay;
  int answered_slverr;

  initial begin
    answered_okay = 0;
    answered_slverr = 0;
  end

  task automatic check_late_response(input string what, input bit done, input logic [1:0] resp);
    if (done && resp == RESP_OKAY) answered_okay++;
    if (done && resp == RESP_SLVERR) answered_slverr++;
    if (!done) begin
      fail($sformatf("%s got no response", what));
    end else if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
      fail($sformatf("%s answered %0d", what, resp));
    end
  endtask

  task automatic run_plain(input string name);
    load_case(name);
    apply_bad_expect();
    if (re_pause_cycles > 0) begin
      re_pause_beat = first_data_beat(0);
    end
    power_on(20);
    configure(0);
    expect_subframes(0, subframes() - 1);
    play(0, subframes() - 1);
    wait_outputs(20000);
  endtask

  // TESTS
  task automatic test_workload();
    watchdog_cycles = 60000;
    run_plain("workload");
    $display("FIGURE re_cycles %0d", (last_beat_cycle - first_beat_cycle) / 4);
    end_checks();
  endtask

  task automatic test_alloc();
    watchdog_cycles = 40000;
    re_pattern = RE_GAPS;
    dec_mode = READY_RANDOM;
    wr_mode = READY_RANDOM;
    rd_mode = READY_RANDOM;
    latency_mode = LATENCY_RANDOM;
    stray_before_burst = 5;
    run_plain("alloc");
    end_checks();
  endtask

  // The stream pauses after the DMRS of subframe 0 until the estimates are
  // written, so the combiner waits idle for the rotation of its first phasor.
  task automatic test_rates();
    watchdog_cycles = 70000;
    dec_mode = READY_RANDOM;
    latency_mode = LATENCY_RANDOM;
    re_pause_cycles = 1500;
    run_plain("rates");
    end_checks();
  endtask

  task automatic test_uci_fail();
    watchdog_cycles = 140000;
    wr_mode = READY_RANDOM;
    run_plain("uci_fail");
    end_checks();
  endtask

  // Core reset half a symbol after the last UCI symbol of subframe 1, while
  // its AUL-UCI is decoded and its data symbols still stream in
  task automatic test_core_reset();
    longint start;
    longint delay;
    watchdog_cycles = 110000;
    load_case("core_reset");
    apply_bad_expect();
    power_on(20);
    configure(0);
    expect_subframes(0, 1);
    fork
      play(0, 1);
    join_none
    wait_beats(sf_field(1, SF_RE_FIRST) + sf_field(1, SF_RE_COUNT) * 25 / 28);
    stop_play();
    assert_resets(1'b1, 1'b0, 0);
    expect_subframes(2, 3);
    release_resets_after(16);
    play_after_release(2, 3);
    wait_outputs(20000);

    // Core resets from six cycles before the report of subframe 4 to three
    // after it. The first play times the report from the first beat.
    pulse_resets(1'b1, 1'b0, 0);
    expect_subframes(4, 4);
    sf_started[4] = 1'b0;
    fork
      play_after_release(4, 4);
    join_none
    wait (sf_started[4]);
    start = cycle;
    wait_outputs(20000);
    delay = report_cycle - start;
    $display("BENCH INFO report of subframe 4 %0d cycles after its first beat", delay);
    pulse_resets(1'b1, 1'b0, 0);
    for (int offset = -6; offset <= 3; offset++) begin
      expect_subframes(4, 4);
      sf_started[4] = 1'b0;
      fork
        play_after_release(4, 4);
      join_none
      wait (sf_started[4]);
      start = cycle;
      while (cycle < start + delay + offset) begin
        @(posedge clk);
      end
      stop_play();
      rst_n = 1'b0;
      $display("BENCH INFO core reset %0d cycles from the report: %0d of 1 reports seen", cycle - start - delay,
               uci_next - sf_field(4, SF_UCI_FIRST));
      if (offset > 0 && uci_next != uci_stop) begin
        fail($sformatf("report of subframe 4 not seen %0d cycles after its timed edge", offset));
      end
      release_resets_after(16);
    end
    expect_subframes(5, 5);
    play_after_release(5, 5);
    wait_outputs(20000);
    end_checks();
  endtask

  // AXI resets at each clk edge of a write, while subframe 0 streams in
  task automatic test_axi_reset();
    logic [1:0] resp;
    bit done;
    int spare;
    string outcome;
    watchdog_cycles = 30000;
    load_case("axi_reset");
    apply_bad_expect();
    power_on(20);
    configure(0);
    expect_subframes(0, 1);
    fork
      play(0, 1);
    join_none
    wait_beats(sf_field(0, SF_RE_COUNT) / 4);
    spare = spare_write(1, 0);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        axi_write(cfg_mem[spare][43:32], cfg_mem[spare][31:0], 4'hf, 1'b0, resp, done);
        begin
          @(posedge axi_clk);
          repeat (offset) @(posedge clk);
          #(skew_ns);
          axi_rst_n = 1'b0;
          #(16 * period_ns);
          axi_rst_n = 1'b1;
        end
      join
      outcome = axi_write_taken ? "taken" : "not taken";
      outcome = {outcome, done ? $sformatf(", answered %0d", resp) : ", no response"};
      $display("BENCH INFO AXI reset %0d cycles into a write: %s", offset, outcome);
      if (offset < 15) begin
        repeat (12) @(posedge clk);
      end
    end
    spare = spare_write(1, 1);
    axi_write(cfg_mem[spare][43:32], cfg_mem[spare][31:0], 4'hf, 1'b1, resp, done);
    if (!done || resp != RESP_OKAY) begin
      fail($sformatf("first AXI write after the AXI reset: response %0d, done %0d", resp, done));
    end
    read_back(1);
    wait (!playing);
    wait_outputs(20000);
    end_checks();
  endtask

  // Both resets at their minimum length from the start and in mid-traffic
  task automatic test_both_resets();
    watchdog_cycles = 40000;
    load_case("both_resets");
    apply_bad_expect();
    power_on(16);
    configure(0);
    expect_subframes(0, 1);
    fork
      play(0, 1);
    join_none
    wait_beats(sf_field(1, SF_RE_FIRST) + sf_field(1, SF_RE_COUNT) / 3);
    stop_play();
    assert_resets(1'b1, 1'b1, 1);
    expect_subframes(2, 2);
    release_resets_after(16);
    play_after_release(2, 2);
    wait_outputs(20000);
    end_checks();
  endtask

  // A core reset at every clk edge of a write and of a read
  task automatic test_reset_phases();
    logic [1:0] resp;
    logic [31:0] data;
    bit done;
    int spare;
    watchdog_cycles = 40000;
    load_case("reset_phases");
    apply_bad_expect();
    power_on(20);
    spare = spare_write(0, 0);
    for (int offset = 0; offset < 48; offset++) begin
      fork
        begin
          if (offset % 2 == 0) begin
            axi_write(cfg_mem[spare][43:32], cfg_mem[spare][31:0], 4'hf, 1'b0, resp, done);
            check_late_response($sformatf("write with a core reset %0d cycles in", offset / 2), done, resp);
          end else begin
            axi_read(cfg_mem[spare][43:32], 1'b0, data, resp, done);
            check_late_response($sformatf("read with a core reset %0d cycles in", offset / 2), done, resp);
          end
        end
        begin
          @(posedge axi_clk);
          repeat (offset / 2) @(posedge clk);
          #(skew_ns);
          rst_n = 1'b0;
          #(16 * period_ns);
          rst_n = 1'b1;
        end
      join
      while (core_high < 12) @(posedge clk);
    end
    $display("BENCH INFO accesses cut by a core reset: %0d answered OKAY, %0d SLVERR", answered_okay, answered_slverr);
    configure(0);
    expect_subframes(0, 0);
    play(0, 0);
    wait_outputs(20000);
    end_checks();
  endtask

  // Resets while every unit is idle with its clock gate closed
  task automatic test_idle_reset();
    watchdog_cycles = 40000;
    load_case("idle_reset");
    apply_bad_expect();
    power_on(20);
    configure(0);
    expect_subframes(0, 0);
    play(0, 0);
    wait_outputs(20000);
    repeat (300) @(posedge clk);
    pulse_resets(1'b0, 1'b1, 0);
    repeat (40) @(posedge clk);
    read_back(0);
    fill_config(0);
    configure(0);
    read_back(0);
    fill_config(0);
    pulse_resets(1'b1, 1'b0, 1);
    repeat (40) @(posedge clk);
    #(skew_ns);
    read_cleared(0);
    pulse_resets(1'b1, 1'b1, 2);
    repeat (40) @(posedge clk);
    #(skew_ns);
    configure(1);
    expect_subframes(1, 1);
    play(1, 1);
    wait_outputs(20000);
    end_checks();
  endtask

  // Resets asserted with a beat waiting on re_valid and an AXI write pending,
  // in each phase of clk and axi_clk
  task automatic test_reset_valid();
    logic [1:0] resp;
    bit done;
    int spare;
    watchdog_cycles = 40000;
    load_case("reset_valid");
    apply_bad_expect();
    power_on(20);
    spare = spare_write(0, 0);
    for (int phase = 0; phase < 4; phase++) begin
      configure(0);
      expect_subframes(0, 0);
      beats_accepted = 0;
      fork
        play(0, 0);
      join_none
      wait_beats(200 + 37 * phase);
      while (!re_valid) begin
        @(posedge clk);
        #(skew_ns);
      end
      stop_play();
      fork
        assert_resets(1'b1, 1'b0, phase);
        begin
          @(posedge axi_clk);
          if (phase[0]) @(posedge clk);
          #(skew_ns);
          axi_write(cfg_mem[spare][43:32], cfg_mem[spare][31:0], 4'hf, 1'b1, resp, done);
          check_late_response($sformatf("write pending at a core reset in phase %0d", phase), done, resp);
        end
        begin
          wait (!rst_n);
          if (!re_valid) fail("re_valid fell before the reset");
          release_resets_after(16);
        end
      join
      repeat (12) @(posedge clk);
      #(skew_ns);
    end
    expect_subframes(1, 1);
    fork
      play_after_release(1, 1);
      for (int phase = 0; phase < 4; phase++) begin
        repeat (300) @(posedge clk);
        fork
          assert_resets(1'b0, 1'b1, phase);
          begin
            @(posedge axi_clk);
            if (phase[0]) @(posedge clk);
            #(skew_ns);
            axi_write(cfg_mem[spare][43:32], cfg_mem[spare][31:0], 4'hf, 1'b1, resp, done);
          end
        join
        release_resets_after(16);
      end
    join
    wait_outputs(20000);
    end_checks();
  endtask

  // Core reset with HARQ bursts outstanding at a slow store, then traffic
  // against decoder and write ports that stall for long stretches. The
  // decoder port is held low while subframe 3 streams in, so subframe 4
  // must wait at its first beat for the bank of subframe 2.
  task automatic test_reset_burst();
    watchdog_cycles = 120000;
    latency_mode = LATENCY_LONG;
    rd_mode = READY_RANDOM;
    load_case("reset_burst");
    apply_bad_expect();
    power_on(20);
    configure(0);
    expect_subframes(0, 1);
    fork
      play(0, 1);
    join_none
    while (responses.size() < 8) begin
      @(posedge clk);
      if (cycle > 40000) begin
        fail("no HARQ burst outstanding for the reset to cut");
        finish_run();
      end
    end
    #(skew_ns);
    stop_play();
    assert_resets(1'b1, 1'b0, 3);
    expect_subframes(2, 4);
    release_resets_after(16);
    dec_mode = READY_STRETCH;
    wr_mode = READY_STRETCH;
    fork
      play_after_release(2, 4);
      begin
        wait (sf_started[3]);
        dec_mode = READY_LOW;
        repeat (6000) @(posedge clk);
        dec_mode = READY_STRETCH;
      end
    join
    wait_outputs(40000);
    $display("BENCH INFO %0d response beats of bursts cut by the reset were drained", stale_taken);
    if (stale_taken == 0) begin
      fail("the reset left no response outstanding to drain");
    end
    end_checks();
  endtask

  // Every DMRS group at 240 subcarriers, in subframes back to back, then
  // the group and shift codes beyond the legal range
  task automatic test_groups();
    watchdog_cycles = 260000;
    run_plain("groups");
    end_checks();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    re_random = next_random(re_random ^ seed);
    dec_random = next_random(dec_random ^ seed);
    wr_random = next_random(wr_random ^ seed);
    store_random = next_random(store_random ^ seed);
    case (test_name)
      "workload": test_workload();
      "alloc": test_alloc();
      "rates": test_rates();
      "uci_fail": test_uci_fail();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "reset_phases": test_reset_phases();
      "idle_reset": test_idle_reset();
      "reset_valid": test_reset_valid();
      "reset_burst": test_reset_burst();
      "groups": test_groups();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
