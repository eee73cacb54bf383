// Add-compare-select of the 64-state trellis with modulo path metrics.
module uci_acs #(
  parameter int METRIC_W = 13,
  parameter int BRANCH_W = 9
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       step,
  input  logic [8*BRANCH_W-1:0]      branch,      // metric of each output pattern
  output logic [64*METRIC_W-1:0]     metrics,
  output logic [63:0]                decisions
);

  // Output pattern of the branch into a state from its even predecessor.
  // The odd predecessor gives the complement, since every generator taps
  // both ends of the register.
  function automatic logic [2:0] branch_pattern(input int state);
    logic [6:0] window;
    window = 7'(state << 1);
    return {^(window & 7'o165), ^(window & 7'o171), ^(window & 7'o133)};
  endfunction

  logic [METRIC_W-1:0] metric [64];

  for (genvar s = 0; s < 64; s++) begin : g_state
    localparam logic [2:0] PATTERN = branch_pattern(s);
    localparam logic [2:0] COMPLEMENT = ~PATTERN;
    localparam int EVEN = (s << 1) & 63;

    logic [METRIC_W-1:0] even_metric;
    logic [METRIC_W-1:0] odd_metric;
    logic [METRIC_W-1:0] even_branch;
    logic [METRIC_W-1:0] odd_branch;
    logic [METRIC_W-1:0] from_even;
    logic [METRIC_W-1:0] from_odd;
    logic [METRIC_W-1:0] difference;

    assign even_metric = metric[EVEN];
    assign odd_metric = metric[EVEN + 1];
    assign even_branch = METRIC_W'($signed(branch[PATTERN * BRANCH_W +: BRANCH_W]));
    assign odd_branch = METRIC_W'($signed(branch[COMPLEMENT * BRANCH_W +: BRANCH_W]));

    // COMPARE
    // The sign of the wrapped difference decides, which holds while every
    // compared pair lies within half the metric range.
    assign from_even = even_metric + even_branch;
    assign from_odd = odd_metric + odd_branch;
    assign difference = from_even - from_odd;

    always_ff @(posedge clk) begin
      if (clear) begin
        metric[s] <= '0;
      end else if (step) begin
        metric[s] <= difference[METRIC_W-1] ? from_odd : from_even;
      end
    end

    assign decisions[s] = difference[METRIC_W-1];
    assign metrics[s * METRIC_W +: METRIC_W] = metric[s];
  end

endmodule
