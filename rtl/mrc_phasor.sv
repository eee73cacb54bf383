// Drift phasor by a rotation CORDIC that runs one iteration a cycle.
module mrc_phasor (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] angle,
  output logic        busy,
  output logic        done,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam logic signed [17:0] X_START = 18'sd39797;   // 65,536 over the gain of 14 iterations

  // Angles in 2^-20 turn
  function automatic logic signed [19:0] arctan(input logic [3:0] i);
    case (i)
      4'd0:    return 20'sd131072;
      4'd1:    return 20'sd77376;
      4'd2:    return 20'sd40884;
      4'd3:    return 20'sd20753;
      4'd4:    return 20'sd10417;
      4'd5:    return 20'sd5213;
      4'd6:    return 20'sd2607;
      4'd7:    return 20'sd1304;
      4'd8:    return 20'sd652;
      4'd9:    return 20'sd326;
      4'd10:   return 20'sd163;
      4'd11:   return 20'sd81;
      4'd12:   return 20'sd41;
      default: return 20'sd20;
    endcase
  endfunction

  function automatic logic [15:0] round_sat(input logic signed [17:0] value);
    logic signed [18:0] sum;
    logic signed [16:0] shifted;
    sum = 19'(value) + 19'sd2;
    shifted = 17'(sum >>> 2);
    if (shifted > 17'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -17'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [19:0] z;
  logic [1:0]         quad;
  logic [3:0]         step;
  logic               rotating;

  // START
  logic [15:0] phase_offset;
  logic [1:0]  start_quad;
  logic [15:0] residual;

  assign phase_offset = angle + 16'h2000;
  assign start_quad = phase_offset[15:14];
  assign residual = angle - {start_quad, 14'd0};

  // ITERATION
  logic signed [17:0] x_shift;
  logic signed [17:0] y_shift;

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      rotating <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (!busy && start) begin
        busy <= 1'b1;
        rotating <= 1'b1;
        step <= '0;
      end else if (rotating) begin
        step <= step + 4'd1;
        if (step == 4'd13) begin
          rotating <= 1'b0;
        end
      end else if (busy) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && start) begin
      x <= X_START;
      y <= '0;
      z <= {residual, 4'd0};
      quad <= start_quad;
    end else if (rotating) begin
      if (!z[19]) begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - arctan(step);
      end else begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + arctan(step);
      end
    end
  end

  // QUADRANT AND ROUNDING
  always_ff @(posedge clk) begin
    if (busy && !rotating) begin
      case (quad)
        2'd1: begin
          out_i <= round_sat(-y);
          out_q <= round_sat(x);
        end
        2'd2: begin
          out_i <= round_sat(-x);
          out_q <= round_sat(-y);
        end
        2'd3: begin
          out_i <= round_sat(y);
          out_q <= round_sat(-x);
        end
        default: begin
          out_i <= round_sat(x);
          out_q <= round_sat(y);
        end
      endcase
    end
  end

endmodule
