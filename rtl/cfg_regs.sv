// Register file, UE table and status counters on the core clock.
module cfg_regs
  import aulrx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             core_rst,
  input  logic                             req_toggle,
  input  logic                             req_write,
  input  logic [AXI_ADDR_W-1:2]            req_addr,
  input  logic [31:0]                      req_wdata,
  input  logic [3:0]                       req_wstrb,
  output logic                             ack_toggle,
  output logic [31:0]                      ack_rdata,
  output logic                             ack_err,
  output logic                             cfg_enable,
  output logic [CTX_W-1:0]                 cfg_ctx,
  output logic [UE_ENTRIES*UE_ENTRY_W-1:0] ue_table,
  input  logic [CTX_W-1:0]                 ctx0,
  input  logic [CTX_W-1:0]                 ctx1,
  input  logic                             ev_seq_err,
  input  logic                             ev_uci_ok,
  input  logic                             ev_crc_fail,
  input  logic                             ev_no_match,
  input  logic                             ev_below_thr,
  input  logic                             ev_refused,
  input  logic                             ev_tag_err
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CNT_UCI_OK = 10'h004;
  localparam logic [9:0] ADDR_CNT_CRC_FAIL = 10'h005;
  localparam logic [9:0] ADDR_CNT_NO_MATCH = 10'h006;
  localparam logic [9:0] ADDR_CNT_BELOW_THR = 10'h007;
  localparam logic [9:0] ADDR_CNT_REFUSED = 10'h008;
  localparam logic [9:0] ADDR_SF_MODE = 10'h010;
  localparam logic [9:0] ADDR_ALLOC0_MOD = 10'h014;
  localparam logic [9:0] ADDR_ALLOC0_CB = 10'h015;
  localparam logic [9:0] ADDR_ALLOC0_SCALE = 10'h016;
  localparam logic [9:0] ADDR_ALLOC1_MOD = 10'h018;
  localparam logic [9:0] ADDR_ALLOC1_CB = 10'h019;
  localparam logic [9:0] ADDR_ALLOC1_SCALE = 10'h01A;
  localparam logic [9:0] ADDR_NOISE_BANK0 = 10'h020;
  localparam logic [9:0] ADDR_NOISE_BANK1 = 10'h021;
  localparam logic [9:0] ADDR_EST_VALID = 10'h022;

  localparam logic [31:0] ID_VALUE = 32'h4155_4c01;

  localparam int EVENTS = 7;
  localparam int COUNTERS = 5;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    RESPOND
  } state_t;

  state_t state;

  // ACCESS
  logic        request;
  logic        served_toggle;
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_wstrb;
  logic [31:0] strobe_mask;
  logic        acc_ue;
  logic [5:0]  acc_entry;
  logic        acc_mapped;
  logic        acc_counter;
  logic        write_now;

  // The request fields come from axi_clk flops and are timed in one clk
  // period, so they are sampled directly without a synchronizer.
  assign request = req_toggle != ack_toggle;

  assign strobe_mask = {{8{acc_wstrb[3]}}, {8{acc_wstrb[2]}}, {8{acc_wstrb[1]}}, {8{acc_wstrb[0]}}};
  assign acc_ue = acc_addr[9:6] == 4'b0001;
  assign acc_entry = acc_addr[5:0];
  assign acc_counter = (acc_addr >= ADDR_CNT_UCI_OK) & (acc_addr <= ADDR_CNT_REFUSED);

  always_comb begin
    case (acc_addr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_CNT_UCI_OK,
      ADDR_CNT_CRC_FAIL,
      ADDR_CNT_NO_MATCH,
      ADDR_CNT_BELOW_THR,
      ADDR_CNT_REFUSED,
      ADDR_SF_MODE,
      ADDR_ALLOC0_MOD,
      ADDR_ALLOC0_CB,
      ADDR_ALLOC0_SCALE,
      ADDR_ALLOC1_MOD,
      ADDR_ALLOC1_CB,
      ADDR_ALLOC1_SCALE,
      ADDR_NOISE_BANK0,
      ADDR_NOISE_BANK1,
      ADDR_EST_VALID: acc_mapped = 1'b1;
      default: acc_mapped = acc_ue;
    endcase
  end

  assign write_now = (state == EXECUTE) & acc_write & acc_mapped & ~core_rst;

  // CONFIGURATION REGISTERS
  logic        enable;
  logic [1:0]  alloc_mode;
  logic [1:0]  qam16;
  logic [4:0]  dmrs_u [2];
  logic [3:0]  dmrs_cs [2];
  logic [3:0]  uci_rows [2];
  logic [12:0] cb_size [2];
  logic [7:0]  thr_scale [2];
  logic [7:0]  llr_gain [2];
  logic [31:0] mod_word [2];
  logic [31:0] cb_word [2];
  logic [31:0] scale_word [2];
  logic [31:0] register_value;
  logic [31:0] merged;

  always_comb begin
    for (int alloc = 0; alloc < 2; alloc++) begin
      mod_word[alloc] = {4'd0, uci_rows[alloc], 4'd0, dmrs_cs[alloc], 3'd0, dmrs_u[alloc], 7'd0, qam16[alloc]};
      cb_word[alloc] = {19'd0, cb_size[alloc]};
      scale_word[alloc] = {16'd0, llr_gain[alloc], thr_scale[alloc]};
    end
  end

  // Register contents with the strobed bytes of the write replaced
  function automatic logic [31:0] strobed(input logic [31:0] current, input logic [31:0] data,
                                          input logic [31:0] mask);
    return (current & ~mask) | (data & mask);
  endfunction

  assign merged = strobed(register_value, acc_wdata, strobe_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      alloc_mode <= '0;
      qam16 <= '0;
      for (int alloc = 0; alloc < 2; alloc++) begin
        dmrs_u[alloc] <= '0;
        dmrs_cs[alloc] <= '0;
        uci_rows[alloc] <= '0;
        cb_size[alloc] <= '0;
        thr_scale[alloc] <= '0;
        llr_gain[alloc] <= '0;
      end
    end else if (write_now) begin
      case (acc_addr)
        ADDR_CTRL: begin
          enable <= merged[0];
        end
        ADDR_SF_MODE: begin
          alloc_mode <= merged[1:0];
        end
        ADDR_ALLOC0_MOD,
        ADDR_ALLOC1_MOD: begin
          qam16[acc_addr[3]] <= merged[0];
          dmrs_u[acc_addr[3]] <= merged[12:8];
          dmrs_cs[acc_addr[3]] <= merged[19:16];
          uci_rows[acc_addr[3]] <= merged[27:24];
        end
        ADDR_ALLOC0_CB,
        ADDR_ALLOC1_CB: begin
          cb_size[acc_addr[3]] <= merged[12:0];
        end
        ADDR_ALLOC0_SCALE,
        ADDR_ALLOC1_SCALE: begin
          thr_scale[acc_addr[3]] <= merged[7:0];
          llr_gain[acc_addr[3]] <= merged[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_enable = enable;

  always_comb begin
    cfg_ctx = '0;
    cfg_ctx[CTX_ALLOC_MODE +: 2] = alloc_mode;
    for (int alloc = 0; alloc < 2; alloc++) begin
      cfg_ctx[CTX_QAM16 + alloc] = qam16[alloc];
      cfg_ctx[CTX_DMRS_U + 5 * alloc +: 5] = dmrs_u[alloc];
      cfg_ctx[CTX_DMRS_CS + 4 * alloc +: 4] = dmrs_cs[alloc];
      cfg_ctx[CTX_UCI_ROWS + 4 * alloc +: 4] = uci_rows[alloc];
      cfg_ctx[CTX_CB_SIZE + 13 * alloc +: 13] = cb_size[alloc];
      cfg_ctx[CTX_THR_SCALE + 8 * alloc +: 8] = thr_scale[alloc];
      cfg_ctx[CTX_LLR_GAIN + 8 * alloc +: 8] = llr_gain[alloc];
    end
  end

  // UE TABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      ue_table <= '0;
    end else begin
      // Write each entry at a fixed offset. Synthesis reads a computed offset
      // as a shift by a negative amount, which a simulation of its netlist
      // evaluates wrongly.
      for (int entry = 0; entry < UE_ENTRIES; entry++) begin
        if (write_now & acc_ue & (acc_entry == 6'(entry))) begin
          ue_table[UE_ENTRY_W * entry +: UE_ENTRY_W] <=
            UE_ENTRY_W'(strobed({15'd0, ue_table[UE_ENTRY_W * entry +: UE_ENTRY_W]}, acc_wdata, strobe_mask));
        end
      end
    end
  end

  // STATUS AND COUNTERS
  // An event in the cycle of a clearing write is kept.
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] status;
  logic [15:0]       counter [COUNTERS];
  logic              clear_status;
  logic              clear_counter;

  assign events = {ev_below_thr, ev_no_match, ev_crc_fail, ev_uci_ok, ev_refused, ev_tag_err, ev_seq_err};
  assign clear_status = write_now & (acc_addr == ADDR_STATUS) & acc_wstrb[0];
  assign clear_counter = write_now & acc_counter & (acc_wstrb != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (clear_status ? status & ~acc_wdata[EVENTS-1:0] : status) | events;
    end
  end

  logic [COUNTERS-1:0] counted;

  assign counted = {ev_refused, ev_below_thr, ev_no_match, ev_crc_fail, ev_uci_ok};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear_counter & (acc_addr[3:0] == 4'(ADDR_CNT_UCI_OK + index))) begin
          counter[index] <= {15'd0, counted[index]};
        end else if (counted[index] & (counter[index] != 16'hffff)) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

  // READ PATH
  // The UE table and the registers are read in the execute cycle, and the
  // two are joined in the response cycle.
  logic [31:0]         read_register;
  logic [UE_ENTRY_W-1:0] read_entry;
  logic                read_ue;
  logic                access_err;

  always_comb begin
    case (acc_addr)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_CTRL: register_value = {31'd0, enable};
      ADDR_STATUS: register_value = {{(32-EVENTS){1'b0}}, status};
      ADDR_CNT_UCI_OK: register_value = {16'd0, counter[0]};
      ADDR_CNT_CRC_FAIL: register_value = {16'd0, counter[1]};
      ADDR_CNT_NO_MATCH: register_value = {16'd0, counter[2]};
      ADDR_CNT_BELOW_THR: register_value = {16'd0, counter[3]};
      ADDR_CNT_REFUSED: register_value = {16'd0, counter[4]};
      ADDR_SF_MODE: register_value = {30'd0, alloc_mode};
      ADDR_ALLOC0_MOD: register_value = mod_word[0];
      ADDR_ALLOC0_CB: register_value = cb_word[0];
      ADDR_ALLOC0_SCALE: register_value = scale_word[0];
      ADDR_ALLOC1_MOD: register_value = mod_word[1];
      ADDR_ALLOC1_CB: register_value = cb_word[1];
      ADDR_ALLOC1_SCALE: register_value = scale_word[1];
      ADDR_NOISE_BANK0: register_value = {ctx_noise(ctx0, 1'b1), ctx_noise(ctx0, 1'b0)};
      ADDR_NOISE_BANK1: register_value = {ctx_noise(ctx1, 1'b1), ctx_noise(ctx1, 1'b0)};
      ADDR_EST_VALID: register_value = {28'd0, ctx1[CTX_EST_VALID +: 2], ctx0[CTX_EST_VALID +: 2]};
      default: register_value = '0;
    endcase
  end

  // HANDSHAKE
  // A request seen while the datapath is in reset is answered with SLVERR
  // at once and has no effect. The register file's own reset adopts the
  // request toggle, which answers a request in flight with SLVERR.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      served_toggle <= 1'b0;
      ack_toggle <= req_toggle;
      ack_err <= 1'b1;
      ack_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request & core_rst) begin
            ack_toggle <= req_toggle;
            ack_err <= 1'b1;
            ack_rdata <= '0;
          end else if (request) begin
            served_toggle <= req_toggle;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= RESPOND;
        end
        default: begin
          ack_toggle <= served_toggle;
          ack_err <= access_err | core_rst;
          ack_rdata <= (access_err | core_rst) ? 32'd0 : (read_ue ? {15'd0, read_entry} : read_register);
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      acc_write <= req_write;
      acc_addr <= req_addr;
      acc_wdata <= req_wdata;
      acc_wstrb <= req_wstrb;
    end
    if (state == EXECUTE) begin
      read_register <= register_value;
      read_entry <= ue_table[UE_ENTRY_W * acc_entry +: UE_ENTRY_W];
      read_ue <= acc_ue;
      access_err <= ~acc_mapped | core_rst;
    end
  end

endmodule
