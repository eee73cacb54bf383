// Single-port 256 x 128 SRAM, one access a cycle, read data one cycle later.
module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock is gated by its own chip enable, and held open in
  // reset as every gate is. A macro that is not enabled holds its output,
  // so the gate changes no value the logic sees.
  logic mem_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (ce | rst),
    .test_en (test_en),
    .gclk    (mem_clk)
  );

  fakeram_256x128 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
