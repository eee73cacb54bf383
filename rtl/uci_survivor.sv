// Survivor paths of the 64-state trellis, kept by register exchange.
module uci_survivor #(
  parameter int INFO_BITS = 26
) (
  input  logic                 clk,
  input  logic                 step,
  input  logic                 mark,        // this turn's bits are recorded
  input  logic [4:0]           column,
  input  logic [63:0]          decisions,
  input  logic                 select,
  input  logic [5:0]           select_state,
  input  logic                 rotate,
  output logic [INFO_BITS-1:0] info
);

  // PATH REGISTERS
  // Every state takes the path of the predecessor it chose. In the marked
  // turn the state's own input bit, its top bit, is written at the column
  // of the step. In the following turn paths only move, which selects the
  // marked turn's bits by the later decisions as a traceback would.
  logic [INFO_BITS-1:0] path [64];
  logic [INFO_BITS-1:0] insert;

  for (genvar i = 0; i < INFO_BITS; i++) begin : g_insert
    assign insert[i] = mark && column == 5'(i);
  end

  for (genvar s = 0; s < 64; s++) begin : g_state
    localparam int EVEN = (s << 1) & 63;
    localparam logic INPUT_BIT = s >= 32;

    logic [INFO_BITS-1:0] chosen;

    assign chosen = decisions[s] ? path[EVEN + 1] : path[EVEN];

    always_ff @(posedge clk) begin
      if (step) begin
        for (int i = 0; i < INFO_BITS; i++) begin
          path[s][i] <= insert[i] ? INPUT_BIT : chosen[i];
        end
      end
    end
  end

  // DECODED BITS
  // Rotating right by one bit per step presents bit i at position 0 for
  // step i of the re-encoder, and 26 steps restore the original order.
  always_ff @(posedge clk) begin
    if (select) begin
      info <= path[select_state];
    end else if (rotate) begin
      info <= {info[0], info[INFO_BITS-1:1]};
    end
  end

endmodule
