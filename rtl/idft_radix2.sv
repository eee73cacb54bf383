// Radix-2 decimation-in-frequency stage with a single feedback delay line.
module idft_radix2 #(
  parameter int DELAY = 60,
  parameter int IN_W = 17,
  parameter int OUT_W = 18,
  parameter bit BYPASS_120 = 1'b0,   // 120-point symbols pass straight through
  parameter bit MINUS_J = 1'b0,      // -j on the second half of odd groups
  parameter bit MINUS_J_240 = 1'b0   // the same, for 240-point symbols only
) (
  input  logic                    clk,      // ticks once per step
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  input  logic                    in_m240,
  output logic                    out_valid,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q,
  output logic                    out_m240,
  output logic                    next_m240,   // out_m240 after the next step
  output logic                    busy
);

  localparam int CNT_W = $clog2(2 * DELAY);
  localparam int PEND_W = $clog2(DELAY + 1);

  // DELAY LINE
  // A circular buffer: each step reads the oldest element at the pointer and
  // writes the new one in its place, so only one element takes a clock edge
  // a step. The pointer moves on every step, bubbles included, so that a
  // symbol's tail drains when no input follows.
  localparam int POINT_W = $clog2(DELAY);

  logic signed [OUT_W-1:0] line_i [DELAY];
  logic signed [OUT_W-1:0] line_q [DELAY];
  logic [POINT_W-1:0]      point;
  logic signed [OUT_W-1:0] head_i;
  logic signed [OUT_W-1:0] head_q;

  assign head_i = line_i[point];
  assign head_q = line_q[point];

  always_ff @(posedge clk) begin
    if (rst || point == POINT_W'(DELAY - 1)) begin
      point <= '0;
    end else begin
      point <= point + 1'b1;
    end
  end

  // CONTROL
  logic [CNT_W-1:0]  count;         // valid inputs within the group
  logic              odd_group;
  logic [PEND_W-1:0] pending;       // differences still to be sent
  logic              pending_m240;
  logic              bypass;
  logic              active;
  logic              second_half;
  logic              rotate;

  assign bypass = BYPASS_120 && in_valid && !in_m240;
  assign active = in_valid && !bypass;
  assign second_half = count >= CNT_W'(DELAY);
  assign rotate = odd_group && (MINUS_J || (MINUS_J_240 && in_m240));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      odd_group <= 1'b0;
      pending <= '0;
      pending_m240 <= 1'b0;
    end else begin
      if (active) begin
        if (count == CNT_W'(2 * DELAY - 1)) begin
          count <= '0;
          if (MINUS_J || in_m240) begin
            odd_group <= !odd_group;
          end
          pending <= PEND_W'(DELAY);
          pending_m240 <= in_m240;
        end else begin
          count <= count + 1'b1;
        end
      end
      if (!(active && second_half) && pending != '0) begin
        pending <= pending - 1'b1;
      end
    end
  end

  // BUTTERFLY
  // A product with -j swaps the input's parts, so the adders only change
  // their operand and sign.
  logic signed [OUT_W-1:0] x_i;
  logic signed [OUT_W-1:0] x_q;
  logic signed [OUT_W-1:0] operand_i;
  logic signed [OUT_W-1:0] operand_q;
  logic signed [OUT_W-1:0] sum_i;
  logic signed [OUT_W-1:0] sum_q;
  logic signed [OUT_W-1:0] diff_i;
  logic signed [OUT_W-1:0] diff_q;

  assign x_i = OUT_W'(in_i);
  assign x_q = OUT_W'(in_q);
  assign operand_i = rotate ? x_q : x_i;
  assign operand_q = rotate ? x_i : x_q;
  assign sum_i = head_i + operand_i;
  assign diff_i = head_i - operand_i;
  assign sum_q = rotate ? head_q - operand_q : head_q + operand_q;
  assign diff_q = rotate ? head_q + operand_q : head_q - operand_q;

  always_ff @(posedge clk) begin
    if (active && second_half) begin
      line_i[point] <= diff_i;
      line_q[point] <= diff_q;
    end else begin
      line_i[point] <= x_i;
      line_q[point] <= x_q;
    end
  end

  // OUTPUT
  assign next_m240 = bypass ? 1'b0 : (active && second_half) ? in_m240 : pending_m240;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= bypass || (active && second_half) || pending != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      out_i <= x_i;
      out_q <= x_q;
    end else if (active && second_half) begin
      out_i <= sum_i;
      out_q <= sum_q;
    end else begin
      out_i <= head_i;
      out_q <= head_q;
    end
    out_m240 <= next_m240;
  end

  assign busy = pending != '0 || out_valid;

endmodule
