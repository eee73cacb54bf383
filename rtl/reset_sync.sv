// Two-flop synchronizer for an asynchronous active-low reset input.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync   // active high, asserted and released on clk
);

  // Both edges of the reset are synchronized, so every flop that reads
  // rst_sync sees the same first edge of a reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  assign rst_sync = stage2;

endmodule
