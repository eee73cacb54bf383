// Reset sequencing of the clk and axi_clk domains.
module reset_ctrl (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_block,   // port readies of the clk domain held low
  output logic core_rst,     // datapath reset, one edge after core_block
  output logic cfg_rst,      // register file reset, once the AXI readies are low
  output logic axi_block,    // AXI readies held low
  output logic axi_rst       // AXI front end reset, one edge after axi_block
);

  logic core_rst_req;
  logic axi_rst_req;
  logic cfg_rst_delay;

  // SYNCHRONIZERS
  reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (core_rst_req)
  );

  reset_sync u_axi_sync (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .rst_sync    (axi_rst_req)
  );

  // CORE SEQUENCE
  // The AXI front end sees core_block at its next axi_clk edge, which is at
  // most two clk edges later, so the register file resets two edges after
  // the datapath and an access accepted in between is answered SLVERR.
  always_ff @(posedge clk) begin
    core_rst <= core_rst_req;
    cfg_rst_delay <= core_rst;
    cfg_rst <= cfg_rst_delay;
    core_block <= core_rst_req | core_rst | cfg_rst_delay | cfg_rst;
  end

  // AXI SEQUENCE
  always_ff @(posedge axi_clk) begin
    axi_rst <= axi_rst_req;
    axi_block <= axi_rst_req | axi_rst;
  end

endmodule
