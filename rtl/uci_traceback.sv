// Decision stack and traceback of the tail-biting Viterbi decoder.
module uci_traceback #(
  parameter int DEPTH = 52,
  parameter int INFO_BITS = 26
) (
  input  logic                 clk,
  input  logic                 push,
  input  logic [63:0]          push_row,
  input  logic                 load,
  input  logic [5:0]           load_state,
  input  logic                 step,
  input  logic                 capture,
  input  logic                 rotate,
  output logic [INFO_BITS-1:0] info
);

  // DECISION STACK
  // Rows move down on a push and up on a pop, so the traceback always reads
  // the newest row at the top and needs no read multiplexer.
  logic [63:0] row [DEPTH];

  always_ff @(posedge clk) begin
    if (push) begin
      row[0] <= push_row;
      for (int i = 1; i < DEPTH; i++) begin
        row[i] <= row[i-1];
      end
    end else if (step) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        row[i] <= row[i+1];
      end
    end
  end

  // TRACEBACK
  logic [5:0] state;
  logic       survivor;

  assign survivor = row[0][state];

  always_ff @(posedge clk) begin
    if (load) begin
      state <= load_state;
    end else if (step) begin
      state <= {state[4:0], survivor};
    end
  end

  // DECODED BITS
  // Bits arrive newest first. Rotating right by one bit per step presents
  // bit i at position 0 for step i of the re-encoder, and 26 steps restore
  // the original order.
  always_ff @(posedge clk) begin
    if (capture) begin
      info <= {info[INFO_BITS-2:0], state[5]};
    end else if (rotate) begin
      info <= {info[0], info[INFO_BITS-1:1]};
    end
  end

endmodule
