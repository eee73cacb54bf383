// Unit testbench of the AXI4-Lite front end and the register file, with resets.
`timescale 1ns/1ps
module tb_regs;
  import aulrx_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4155_4c01;

  // CLOCKS
  // axi_clk toggles in the same step as every rising edge of clk, so both
  // domains see their edges before any register of either changes.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #0.465;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      #0.465;
      clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_block;
  logic core_rst;
  logic cfg_rst;
  logic axi_block;
  logic axi_rst;

  reset_ctrl u_reset (.*);

  // AXI
  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic                  s_axi_wvalid = 1'b0;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata = '0;
  logic [3:0]            s_axi_wstrb = '0;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready = 1'b0;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready = 1'b0;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  req_toggle;
  logic                  req_write;
  logic [AXI_ADDR_W-1:2] req_addr;
  logic [31:0]           req_wdata;
  logic [3:0]            req_wstrb;
  logic                  ack_toggle;
  logic [31:0]           ack_rdata;
  logic                  ack_err;

  axi_lite_if u_axi (.*);

  logic                              cfg_enable;
  logic [CTX_W-1:0]                  cfg_ctx;
  logic [UE_ENTRIES*UE_ENTRY_W-1:0]  ue_table;
  logic [CTX_W-1:0]                  ctx0 = '0;
  logic [CTX_W-1:0]                  ctx1 = '0;
  logic ev_seq_err = 1'b0;
  logic ev_uci_ok = 1'b0;
  logic ev_crc_fail = 1'b0;
  logic ev_no_match = 1'b0;
  logic ev_below_thr = 1'b0;
  logic ev_refused = 1'b0;
  logic ev_tag_err = 1'b0;

  cfg_regs u_regs (
    .clk          (clk),
    .rst          (cfg_rst),
    .core_rst     (core_rst),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .cfg_enable   (cfg_enable),
    .cfg_ctx      (cfg_ctx),
    .ue_table     (ue_table),
    .ctx0         (ctx0),
    .ctx1         (ctx1),
    .ev_seq_err   (ev_seq_err),
    .ev_uci_ok    (ev_uci_ok),
    .ev_crc_fail  (ev_crc_fail),
    .ev_no_match  (ev_no_match),
    .ev_below_thr (ev_below_thr),
    .ev_refused   (ev_refused),
    .ev_tag_err   (ev_tag_err)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("MISMATCH at %0t: %s", $time, text);
  endtask

  // RESET RULE
  // No AXI transfer may be accepted while the front end or the register
  // file is in reset.
  always @(posedge axi_clk) begin
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
        (s_axi_arvalid && s_axi_arready)) begin
      if (axi_rst || cfg_rst) begin
        fail("AXI transfer accepted while the logic behind it is in reset");
      end
    end
  end

  // REFERENCE REGISTER MAP
  // Writable bits of each mapped word; the UE table is kept apart.
  function automatic logic [31:0] writable(input logic [11:0] addr);
    case (addr)
      12'h004: return 32'h0000_0001;
      12'h040: return 32'h0000_0003;
      12'h050, 12'h060: return 32'h0f0f_1f01;
      12'h054, 12'h064: return 32'h0000_1fff;
      12'h058, 12'h068: return 32'h0000_ffff;
      default: return (addr >= 12'h100 && addr < 12'h200) ? 32'h0001_ffff : 32'h0;
    endcase
  endfunction

  function automatic logic mapped(input logic [11:0] addr);
    case (addr)
      12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020,
      12'h040, 12'h050, 12'h054, 12'h058, 12'h060, 12'h064, 12'h068,
      12'h080, 12'h084, 12'h088: return 1'b1;
      default: return addr >= 12'h100 && addr < 12'h200;
    endcase
  endfunction

  logic [31:0] model [1024];

  task automatic model_reset();
    for (int word = 0; word < 1024; word++) model[word] = '0;
    model[0] = ID_VALUE;
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask;
    mask = strobe_mask(strb) & writable(addr);
    model[addr[11:2]] = (model[addr[11:2]] & ~mask) | (data & mask);
  endtask

  // Read-back words of the noise registers come from the contexts
  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr)
      12'h080: return {ctx_noise(ctx0, 1'b1), ctx_noise(ctx0, 1'b0)};
      12'h084: return {ctx_noise(ctx1, 1'b1), ctx_noise(ctx1, 1'b0)};
      12'h088: return {28'd0, ctx1[CTX_EST_VALID +: 2], ctx0[CTX_EST_VALID +: 2]};
      default: return mapped(addr) ? model[addr[11:2]] : 32'h0;
    endcase
  endfunction

  // AXI MASTER
  // Inputs change at falling edges of axi_clk. Readies and valids of the
  // unit change only at rising edges, so a handshake seen at a falling edge
  // happens at the next rising edge.
  int timeout_cycles = 400;
  int write_delay_max = 3;
  logic master_abort = 1'b0;

  task automatic aw_channel(input logic [11:0] addr, input int delay, output logic done);
    done = 1'b0;
    repeat (delay) @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    for (int wait_count = 0; wait_count < timeout_cycles; wait_count++) begin
      if (master_abort) break;
      if (s_axi_awready) begin
        done = 1'b1;
        @(negedge axi_clk);
        break;
      end
      @(negedge axi_clk);
    end
    s_axi_awvalid = 1'b0;
  endtask

  task automatic w_channel(input logic [31:0] data, input logic [3:0] strb, input int delay, output logic done);
    done = 1'b0;
    repeat (delay) @(negedge axi_clk);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    for (int wait_count = 0; wait_count < timeout_cycles; wait_count++) begin
      if (master_abort) break;
      if (s_axi_wready) begin
        done = 1'b1;
        @(negedge axi_clk);
        break;
      end
      @(negedge axi_clk);
    end
    s_axi_wvalid = 1'b0;
  endtask

  task automatic b_channel(input int delay, output logic got, output logic [1:0] resp);
    got = 1'b0;
    resp = 2'bxx;
    repeat (delay) @(negedge axi_clk);
    s_axi_bready = 1'b1;
    for (int wait_count = 0; wait_count < timeout_cycles; wait_count++) begin
      if (master_abort) break;
      if (s_axi_bvalid) begin
        got = 1'b1;
        resp = s_axi_bresp;
        @(negedge axi_clk);
        break;
      end
      @(negedge axi_clk);
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic got, output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    int aw_delay;
    int w_delay;
    aw_delay = $urandom % write_delay_max;
    w_delay = $urandom % write_delay_max;
    fork
      aw_channel(addr, aw_delay, aw_done);
      w_channel(data, strb, w_delay, w_done);
    join
    if (aw_done && w_done) begin
      b_channel($urandom % 3, got, resp);
    end else begin
      got = 1'b0;
      resp = 2'bxx;
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic got, output logic [31:0] data,
                          output logic [1:0] resp);
    logic ar_done;
    got = 1'b0;
    ar_done = 1'b0;
    data = 'x;
    resp = 2'bxx;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    for (int wait_count = 0; wait_count < timeout_cycles; wait_count++) begin
      if (master_abort) break;
      if (s_axi_arready) begin
        ar_done = 1'b1;
        @(negedge axi_clk);
        break;
      end
      @(negedge axi_clk);
    end
    s_axi_arvalid = 1'b0;
    if (!ar_done) return;
    repeat ($urandom % 3) @(negedge axi_clk);
    s_axi_rready = 1'b1;
    for (int wait_count = 0; wait_count < timeout_cycles; wait_count++) begin
      if (master_abort) break;
      if (s_axi_rvalid) begin
        got = 1'b1;
        data = s_axi_rdata;
        resp = s_axi_rresp;
        @(negedge axi_clk);
        break;
      end
      @(negedge axi_clk);
    end
    s_axi_rready = 1'b0;
  endtask

  // CHECKED ACCESSES
  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic got;
    logic [1:0] resp;
    axi_write(addr, data, strb, got, resp);
    if (!got) begin
      fail($sformatf("write %h: no response", addr));
    end else if (resp !== (mapped(addr) ? OKAY : SLVERR)) begin
      fail($sformatf("write %h: response %0d", addr, resp));
    end
    model_write(addr, data, strb);
  endtask

  task automatic read_check(input logic [11:0] addr);
    logic got;
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, got, data, resp);
    if (!got) begin
      fail($sformatf("read %h: no response", addr));
    end else if (resp !== (mapped(addr) ? OKAY : SLVERR) || data !== model_read(addr)) begin
      fail($sformatf("read %h: %h response %0d, expected %h", addr, data, resp, model_read(addr)));
    end
  endtask

  // Configuration outputs against the reference map
  task automatic check_outputs();
    logic [CTX_W-1:0] want;
    want = '0;
    want[CTX_ALLOC_MODE +: 2] = model[12'h040 >> 2][1:0];
    for (int alloc = 0; alloc < 2; alloc++) begin
      logic [31:0] mod_word;
      logic [31:0] cb_word;
      logic [31:0] scale_word;
      mod_word = model[(12'h050 + 16 * alloc) >> 2];
      cb_word = model[(12'h054 + 16 * alloc) >> 2];
      scale_word = model[(12'h058 + 16 * alloc) >> 2];
      want[CTX_QAM16 + alloc] = mod_word[0];
      want[CTX_DMRS_U + 5 * alloc +: 5] = mod_word[12:8];
      want[CTX_DMRS_CS + 4 * alloc +: 4] = mod_word[19:16];
      want[CTX_UCI_ROWS + 4 * alloc +: 4] = mod_word[27:24];
      want[CTX_CB_SIZE + 13 * alloc +: 13] = cb_word[12:0];
      want[CTX_THR_SCALE + 8 * alloc +: 8] = scale_word[7:0];
      want[CTX_LLR_GAIN + 8 * alloc +: 8] = scale_word[15:8];
    end
    if (cfg_ctx !== want) fail($sformatf("cfg_ctx %h, expected %h", cfg_ctx, want));
    if (cfg_enable !== model[1][0]) fail("cfg_enable differs from CTRL");
    for (int entry = 0; entry < UE_ENTRIES; entry++) begin
      if (ue_table[UE_ENTRY_W * entry +: UE_ENTRY_W] !== model[64 + entry][16:0]) begin
        fail($sformatf("ue_table entry %0d", entry));
      end
    end
  endtask

  // EVENTS
  task automatic pulse(input int event_index, input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      case (event_index)
        0: ev_seq_err = 1'b1;
        1: ev_tag_err = 1'b1;
        2: ev_refused = 1'b1;
        3: ev_uci_ok = 1'b1;
        4: ev_crc_fail = 1'b1;
        5: ev_no_match = 1'b1;
        default: ev_below_thr = 1'b1;
      endcase
      @(negedge clk);
      {ev_seq_err, ev_tag_err, ev_refused, ev_uci_ok, ev_crc_fail, ev_no_match, ev_below_thr} = '0;
    end
  endtask

  // Counter address of each event, 0 for none
  function automatic logic [11:0] counter_of(input int event_index);
    case (event_index)
      2: return 12'h020;
      3: return 12'h010;
      4: return 12'h014;
      5: return 12'h018;
      6: return 12'h01c;
      default: return 12'h000;
    endcase
  endfunction

  task automatic count_event(input int event_index, input int count);
    logic [11:0] addr;
    pulse(event_index, count);
    model[2][event_index] = 1'b1;
    addr = counter_of(event_index);
    if (addr != 12'h000) begin
      model[addr >> 2] = (model[addr >> 2] + count > 32'hffff) ? 32'hffff : model[addr >> 2] + count;
    end
  endtask

  // RESETS
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    while (core_block || axi_block) @(negedge clk);
    repeat (2) @(negedge axi_clk);
  endtask

  // SEQUENCE
  int seed;
  logic got;
  logic [1:0] resp;
  logic [31:0] data;
  logic [11:0] addr;
  logic [11:0] rw_addrs [11] = '{12'h004, 12'h040, 12'h050, 12'h054, 12'h058, 12'h060, 12'h064,
                                 12'h068, 12'h100, 12'h17c, 12'h1fc};
  int resets_with_response;
  int resets_okay;
  int resets_slverr;
  int axi_resets_done;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model_reset();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_out_of_reset();

    // Reset values of every mapped word, and unmapped reads
    for (int word = 0; word < 128; word++) begin
      read_check(12'(4 * word));
    end
    read_check(12'h200);
    read_check(12'hffc);
    check_outputs();

    // Every writable register and UE entry, whole words
    for (int word = 0; word < 128; word++) begin
      addr = 12'(4 * word);
      if (writable(addr) != 0) begin
        write_check(addr, $urandom, 4'hf);
      end
    end
    for (int word = 0; word < 128; word++) begin
      read_check(12'(4 * word));
    end
    check_outputs();

    // Byte strobes
    for (int n = 0; n < 60; n++) begin
      addr = rw_addrs[$urandom % 11];
      write_check(addr, $urandom, 4'($urandom));
      read_check(addr);
    end
    check_outputs();

    // Unmapped and read-only writes
    write_check(12'h00c, 32'hffff_ffff, 4'hf);
    write_check(12'h0fc, 32'hffff_ffff, 4'hf);
    write_check(12'h800, 32'hffff_ffff, 4'hf);
    write_check(12'h000, 32'h1234_5678, 4'hf);
    write_check(12'h080, 32'h1234_5678, 4'hf);
    for (int word = 0; word < 128; word++) begin
      read_check(12'(4 * word));
    end
    check_outputs();

    // Noise read-back from both contexts
    for (int n = 0; n < 4; n++) begin
      ctx0 = {$urandom, $urandom, $urandom, $urandom};
      ctx1 = {$urandom, $urandom, $urandom, $urandom};
      read_check(12'h080);
      read_check(12'h084);
      read_check(12'h088);
    end

    // Status bits and counters
    for (int event_index = 0; event_index < 7; event_index++) begin
      count_event(event_index, 1 + $urandom % 5);
      read_check(12'h008);
      read_check(counter_of(event_index));
    end
    write_check(12'h008, 32'h0000_0055, 4'h1);
    model[2] = model[2] & ~32'h55;
    read_check(12'h008);
    write_check(12'h008, 32'hffff_ffff, 4'he);
    read_check(12'h008);
    write_check(12'h008, 32'hffff_ffff, 4'h1);
    model[2] = '0;
    read_check(12'h008);
    write_check(12'h014, 32'h0, 4'h8);
    model[12'h014 >> 2] = '0;
    read_check(12'h014);
    count_event(3, 65540);
    read_check(12'h010);

    // Read and write pending together: the write goes first
    for (int n = 0; n < 8; n++) begin
      logic [31:0] value;
      logic [31:0] read_value;
      logic read_got;
      logic [1:0] read_resp;
      addr = rw_addrs[$urandom % 11];
      value = $urandom;
      write_delay_max = 1;
      fork
        begin
          @(negedge axi_clk);
          axi_write(addr, value, 4'hf, got, resp);
        end
        axi_read(addr, read_got, read_value, read_resp);
      join
      write_delay_max = 3;
      model_write(addr, value, 4'hf);
      if (!got || !read_got || resp !== OKAY || read_resp !== OKAY || read_value !== model_read(addr)) begin
        fail($sformatf("write and read of %h together: read %h, expected %h", addr, read_value,
                       model_read(addr)));
      end
    end

    // Core reset at every offset of a write and of a read
    resets_with_response = 0;
    resets_okay = 0;
    resets_slverr = 0;
    for (int offset = 0; offset < 24; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [31:0] read_value;
        fork
          begin
            if (kind == 0) begin
              axi_write(12'h058, $urandom, 4'hf, got, resp);
            end else begin
              axi_read(12'h058, got, read_value, resp);
            end
          end
          begin
            repeat (offset) @(negedge clk);
            core_reset(16);
          end
        join
        if (got) begin
          resets_with_response++;
          if (resp == OKAY) resets_okay++;
          if (resp == SLVERR) resets_slverr++;
        end
        wait_out_of_reset();
        model_reset();
        if (got === 1'b0) begin
          // Accepted with no answer is a hang; refused before acceptance is fine.
          if (u_axi.state != 2'd0) fail($sformatf("front end stuck after core reset at offset %0d", offset));
        end
        read_check(12'h058);
        check_outputs();
      end
    end

    // First access right after a core reset ends
    fork
      core_reset(16);
      begin
        repeat (6) @(negedge clk);
        model_reset();
        write_check(12'h004, 32'h1, 4'h1);
      end
    join
    read_check(12'h004);

    // AXI reset at every offset of a write: completed or dropped, the rest untouched
    write_check(12'h054, 32'h0000_0abc, 4'hf);
    axi_resets_done = 0;
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] value;
      value = $urandom;
      fork
        axi_write(12'h058, value, 4'hf, got, resp);
        begin
          repeat (offset) @(negedge clk);
          @(negedge clk);
          axi_rst_n = 1'b0;
          master_abort = 1'b1;
          repeat (8) @(negedge axi_clk);
          axi_rst_n = 1'b1;
        end
      join
      master_abort = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      wait_out_of_reset();
      axi_read(12'h058, got, data, resp);
      if (data == (value & 32'hffff)) begin
        model_write(12'h058, value, 4'hf);
        axi_resets_done++;
      end
      read_check(12'h058);
      read_check(12'h054);
      read_check(12'h004);
      check_outputs();
    end

    // First access right after an AXI reset ends
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (8) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    while (!s_axi_awready) @(negedge axi_clk);
    write_check(12'h068, 32'h0000_4321, 4'hf);
    read_check(12'h068);

    // Both resets together from the idle state
    fork
      core_reset(16);
      begin
        @(negedge axi_clk);
        axi_rst_n = 1'b0;
        repeat (8) @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
    join
    wait_out_of_reset();
    model_reset();
    read_check(12'h068);
    read_check(12'h000);
    check_outputs();

    $display("regs: core resets answered %0d (%0d OKAY, %0d SLVERR), AXI resets with the write kept %0d of 16, %0d errors",
             resets_with_response, resets_okay, resets_slverr, axi_resets_done, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
