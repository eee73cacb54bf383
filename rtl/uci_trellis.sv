// Trellis of the 64-state decoder: add-compare-select and survivor paths.
module uci_trellis #(
  parameter int METRIC_W = 13,
  parameter int BRANCH_W = 9,
  parameter int INFO_BITS = 26
) (
  input  logic                   clk,
  input  logic                   load,
  input  logic [8*BRANCH_W-1:0]  next_branch,  // metric of each output pattern
  output logic [8*BRANCH_W-1:0]  branch,
  input  logic                   clear,
  input  logic                   step,
  input  logic                   record,       // paths move in this step
  input  logic                   mark,         // and take the input bits of this turn
  input  logic [4:0]             column,
  output logic [64*METRIC_W-1:0] metrics,
  input  logic                   select,
  input  logic [5:0]             select_state,
  input  logic                   rotate,
  output logic [INFO_BITS-1:0]   info
);

  // Output pattern of the branch into a state from its even predecessor.
  // The odd predecessor gives the complement, since every generator taps
  // both ends of the register.
  function automatic logic [2:0] branch_pattern(input int state);
    logic [6:0] window;
    window = 7'(state << 1);
    return {^(window & 7'o165), ^(window & 7'o171), ^(window & 7'o133)};
  endfunction

  // BRANCH METRICS
  // Registered here, next to the 128 adders that read them, so that
  // synthesis can buffer or copy them within the module.
  always_ff @(posedge clk) begin
    if (load) begin
      branch <= next_branch;
    end
  end

  // PATH COLUMN
  logic [INFO_BITS-1:0] insert;

  for (genvar i = 0; i < INFO_BITS; i++) begin : g_insert
    assign insert[i] = mark && column == 5'(i);
  end

  // STATES
  logic [METRIC_W-1:0]  metric [64];
  logic [INFO_BITS-1:0] path [64];

  for (genvar s = 0; s < 64; s++) begin : g_state
    localparam logic [2:0] PATTERN = branch_pattern(s);
    localparam logic [2:0] COMPLEMENT = ~PATTERN;
    localparam int EVEN = (s << 1) & 63;
    localparam logic INPUT_BIT = s >= 32;

    logic [METRIC_W-1:0]  even_branch;
    logic [METRIC_W-1:0]  odd_branch;
    logic [METRIC_W-1:0]  from_even;
    logic [METRIC_W-1:0]  from_odd;
    logic [METRIC_W-1:0]  difference;
    logic                 decision;
    logic [INFO_BITS-1:0] survivor;

    assign even_branch = METRIC_W'($signed(branch[PATTERN * BRANCH_W +: BRANCH_W]));
    assign odd_branch = METRIC_W'($signed(branch[COMPLEMENT * BRANCH_W +: BRANCH_W]));

    // ADD COMPARE SELECT
    // The sign of the wrapped difference decides, which holds while every
    // compared pair lies within half the metric range.
    assign from_even = metric[EVEN] + even_branch;
    assign from_odd = metric[EVEN + 1] + odd_branch;
    assign difference = from_even - from_odd;
    assign decision = difference[METRIC_W-1];

    always_ff @(posedge clk) begin
      if (clear) begin
        metric[s] <= '0;
      end else if (step) begin
        metric[s] <= decision ? from_odd : from_even;
      end
    end

    // SURVIVOR PATH
    // The state takes the path of the predecessor it chose. In the marked
    // turn its own input bit, the top bit of the state, is written at the
    // column of the step.
    assign survivor = decision ? path[EVEN + 1] : path[EVEN];

    always_ff @(posedge clk) begin
      if (step && record) begin
        for (int i = 0; i < INFO_BITS; i++) begin
          path[s][i] <= insert[i] ? INPUT_BIT : survivor[i];
        end
      end
    end

    assign metrics[s * METRIC_W +: METRIC_W] = metric[s];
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
