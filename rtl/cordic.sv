// Pipelined rotation-mode CORDIC from a 16-bit turn to I/Q at amplitude 16,384.
module cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,     // every stage moves on
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic        in_tag,
  output logic        out_valid,
  output logic        out_tag,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int ITERATIONS = 14;
  localparam int STAGES = ITERATIONS / 2;
  localparam logic signed [17:0] X_START = 18'sd39797;   // 65,536 over the gain of 14 iterations

  // Angles in 2^-20 turn
  function automatic logic signed [19:0] arctan(input int i);
    case (i)
      0:       return 20'sd131072;
      1:       return 20'sd77376;
      2:       return 20'sd40884;
      3:       return 20'sd20753;
      4:       return 20'sd10417;
      5:       return 20'sd5213;
      6:       return 20'sd2607;
      7:       return 20'sd1304;
      8:       return 20'sd652;
      9:       return 20'sd326;
      10:      return 20'sd163;
      11:      return 20'sd81;
      12:      return 20'sd41;
      default: return 20'sd20;
    endcase
  endfunction

  function automatic logic signed [15:0] round_sat(input logic signed [17:0] value);
    logic signed [18:0] sum;
    logic signed [16:0] shifted;
    sum = 19'(value) + 19'sd2;
    shifted = 17'(sum >>> 2);
    if (shifted > 17'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -17'sd32768) begin
      return -16'sd32768;
    end
    return 16'(shifted);
  endfunction

  logic                    valid [0:STAGES];
  logic signed [17:0]      x     [0:STAGES];
  logic signed [17:0]      y     [0:STAGES];
  logic signed [19:0]      z     [0:STAGES];
  logic [1:0]              quad  [0:STAGES];
  logic                    tag   [0:STAGES];
  logic                    turn  [0:STAGES-1];  // sign of z after the first iteration of the stage

  // QUADRANT AND RESIDUAL
  logic [15:0] phase_offset;
  logic [1:0]  start_quad;
  logic [15:0] residual;
  logic [19:0] z_start;
  logic [19:0] z_start_mid;

  assign phase_offset = in_phase + 16'h2000;
  assign start_quad = phase_offset[15:14];
  assign residual = in_phase - {start_quad, 14'd0};
  assign z_start = {residual, 4'd0};
  assign z_start_mid = z_start[19] ? z_start + arctan(0) : z_start - arctan(0);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else if (advance) begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x[0] <= X_START;
      y[0] <= '0;
      z[0] <= z_start;
      turn[0] <= z_start_mid[19];
      quad[0] <= start_quad;
      tag[0] <= in_tag;
    end
  end

  // ITERATIONS, TWO PER STAGE
  // The angle path runs one iteration ahead: each stage registers the sign of
  // z after the first iteration of the next stage (turn), so that neither
  // iteration of x and y waits for an add on z. The angle adds are folded into
  // one add of a constant chosen by the two signs.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam logic signed [19:0] ANGLE_FIRST = arctan(2 * s);
    localparam logic signed [19:0] ANGLE_SECOND = arctan(2 * s + 1);

    logic signed [17:0] x_mid;
    logic signed [17:0] y_mid;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;
    logic signed [19:0] z_step;
    logic signed [19:0] z_next;

    always_comb begin
      if (!z[s][19]) begin
        x_mid = x[s] - (y[s] >>> (2 * s));
        y_mid = y[s] + (x[s] >>> (2 * s));
        z_step = -ANGLE_FIRST;
      end else begin
        x_mid = x[s] + (y[s] >>> (2 * s));
        y_mid = y[s] - (x[s] >>> (2 * s));
        z_step = ANGLE_FIRST;
      end

      if (!turn[s]) begin
        x_next = x_mid - (y_mid >>> (2 * s + 1));
        y_next = y_mid + (x_mid >>> (2 * s + 1));
        z_step = z_step - ANGLE_SECOND;
      end else begin
        x_next = x_mid + (y_mid >>> (2 * s + 1));
        y_next = y_mid - (x_mid >>> (2 * s + 1));
        z_step = z_step + ANGLE_SECOND;
      end

      z_next = z[s] + z_step;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s+1] <= 1'b0;
      end else if (advance) begin
        valid[s+1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        x[s+1] <= x_next;
        y[s+1] <= y_next;
        z[s+1] <= z_next;
        quad[s+1] <= quad[s];
        tag[s+1] <= tag[s];
      end
    end

    // Sign for the next stage, from both directions of its first iteration
    if (s < STAGES - 1) begin : g_ahead
      localparam logic signed [19:0] ANGLE_AHEAD = arctan(2 * s + 2);

      logic signed [19:0] z_ahead_up;
      logic signed [19:0] z_ahead_down;

      assign z_ahead_up = z[s] + (z_step + ANGLE_AHEAD);
      assign z_ahead_down = z[s] + (z_step - ANGLE_AHEAD);

      always_ff @(posedge clk) begin
        if (advance) begin
          turn[s+1] <= z_next[19] ? z_ahead_up[19] : z_ahead_down[19];
        end
      end
    end
  end

  // QUADRANT ROTATION AND ROUNDING
  logic signed [17:0] x_out;
  logic signed [17:0] y_out;

  always_comb begin
    case (quad[STAGES])
      2'd1: begin
        x_out = -y[STAGES];
        y_out = x[STAGES];
      end
      2'd2: begin
        x_out = -x[STAGES];
        y_out = -y[STAGES];
      end
      2'd3: begin
        x_out = y[STAGES];
        y_out = -x[STAGES];
      end
      default: begin
        x_out = x[STAGES];
        y_out = y[STAGES];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_i <= round_sat(x_out);
      out_q <= round_sat(y_out);
      out_tag <= tag[STAGES];
    end
  end

endmodule
