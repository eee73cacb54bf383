// AXI4-Lite slave that passes one access at a time to the register file.
module axi_lite_if
  import aulrx_pkg::*;
(
  input  logic                  axi_clk,
  input  logic                  axi_rst,
  input  logic                  axi_block,
  input  logic                  core_block,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  req_toggle,
  output logic                  req_write,
  output logic [AXI_ADDR_W-1:2] req_addr,
  output logic [31:0]           req_wdata,
  output logic [3:0]            req_wstrb,
  input  logic                  ack_toggle,
  input  logic [31:0]           ack_rdata,
  input  logic                  ack_err
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;

  // READIES
  // Registered, and low from the first axi_clk edge that sees core_block.
  logic awready_q;
  logic wready_q;
  logic arready_q;

  assign s_axi_awready = awready_q & ~axi_block;
  assign s_axi_wready = wready_q & ~axi_block;
  assign s_axi_arready = arready_q & ~axi_block;

  // HOLDING REGISTERS
  logic                  aw_full;
  logic [AXI_ADDR_W-1:2] aw_addr;
  logic                  w_full;
  logic [31:0]           w_data;
  logic [3:0]            w_strb;
  logic                  ar_full;
  logic [AXI_ADDR_W-1:2] ar_addr;
  logic                  aw_take;
  logic                  w_take;
  logic                  ar_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[AXI_ADDR_W-1:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[AXI_ADDR_W-1:2];
    end
  end

  // ISSUE AND RESPONSE
  // A complete write goes before a read when both are held. A new request
  // waits until the register file has answered the last one, which after an
  // AXI reset may be an access this front end no longer tracks.
  logic write_done;
  logic read_done;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic issue_write;
  logic issue_read;
  logic acked;

  assign issue_write = (state == IDLE) & (req_toggle == ack_toggle) & aw_full & w_full;
  assign issue_read = (state == IDLE) & (req_toggle == ack_toggle) & ar_full & ~(aw_full & w_full);
  assign acked = (state == WAIT_ACK) & (req_toggle == ack_toggle);
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done = s_axi_rvalid & s_axi_rready;

  assign aw_full_next = (aw_full & ~write_done) | aw_take;
  assign w_full_next = (w_full & ~write_done) | w_take;
  assign ar_full_next = (ar_full & ~read_done) | ar_take;

  // The reset returns req_toggle to 0, so the register file may see one
  // request that nobody issued. req_write and req_addr reset with it, which
  // makes that request a read of the ID word with no effect.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state <= IDLE;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wstrb <= '0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      awready_q <= ~aw_full_next & ~core_block;
      wready_q <= ~w_full_next & ~core_block;
      arready_q <= ~ar_full_next & ~core_block;

      case (state)
        IDLE: begin
          if (issue_write | issue_read) begin
            req_toggle <= ~req_toggle;
            req_write <= issue_write;
            req_addr <= issue_write ? aw_addr : ar_addr;
            req_wstrb <= issue_write ? w_strb : 4'd0;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acked) begin
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= ack_err ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= ack_err ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= ack_err ? 32'd0 : ack_rdata;
            end
            state <= RESPOND;
          end
        end
        default: begin
          if (write_done) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (read_done) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue_write) begin
      req_wdata <= w_data;
    end
  end

endmodule
