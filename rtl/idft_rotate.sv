// Twiddle rotation by multiples of 22.5 degrees, with an optional gain.
module idft_rotate #(
  parameter bit BOUNDARY = 1'b0,   // 0: inside the 16-point part, 1: before the 15-point part
  parameter int IN_W = 18,
  parameter int OUT_W = 19
) (
  input  logic                    clk,
  input  logic                    step_clk,  // ticks once per step
  input  logic                    rst,
  input  logic                    step,
  input  logic                    after_step,
  input  logic                    in_valid,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  input  logic                    in_m240,
  input  logic                    next_m240,  // size of the point that the next step brings
  output logic                    out_valid,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q,
  output logic                    out_m240,
  output logic                    busy
);

  // Q14 unit circle inside the 16-point part, Q16 with the gain 4/sqrt(M)
  // at the boundary
  localparam int SHIFT = BOUNDARY ? 16 : 14;
  localparam int PROD_W = IN_W + 17;

  // QUARTER TABLE
  // Entry r is the cosine of r x 22.5 degrees.
  function automatic logic [15:0] quarter(input logic m240, input logic [2:0] r);
    logic [15:0] value;
    if (!BOUNDARY) begin
      case (r)
        3'd0: value = 16'd16384;
        3'd1: value = 16'd15137;
        3'd2: value = 16'd11585;
        3'd3: value = 16'd6270;
        default: value = 16'd0;
      endcase
    end else if (m240) begin
      case (r)
        3'd0: value = 16'd16921;
        3'd1: value = 16'd15633;
        3'd2: value = 16'd11965;
        3'd3: value = 16'd6476;
        default: value = 16'd0;
      endcase
    end else begin
      case (r)
        3'd0: value = 16'd23930;
        3'd1: value = 16'd22109;
        3'd2: value = 16'd16921;
        3'd3: value = 16'd9158;
        default: value = 16'd0;
      endcase
    end
    return value;
  endfunction

  function automatic logic [1:0] reverse2(input logic [1:0] x);
    return {x[0], x[1]};
  endfunction

  // Exponent step that applies to a 15-point run of the symbol, in units of
  // 22.5 degrees. Inside the 16-point part it comes from the run's 60-point
  // block, at the boundary from the frequency of the 16-point (8-point)
  // part. Both are doubled for 120 points.
  function automatic logic [3:0] run_frequency(input logic m240, input logic [3:0] run_block);
    logic [3:0] value;
    if (!BOUNDARY) begin
      if (m240) begin
        value = {2'b00, reverse2(run_block[3:2])};
      end else begin
        value = {2'b00, run_block[2], 1'b0};
      end
    end else if (m240) begin
      value = {reverse2(run_block[1:0]), reverse2(run_block[3:2])};
    end else begin
      value = {reverse2(run_block[1:0]), run_block[2], 1'b0};
    end
    return value;
  endfunction

  // POSITION COUNTERS
  // Inside the 16-point part the exponent is -(j x k), j being the run
  // within a 60-point block. At the boundary it is b x k, b being the
  // position within a run.
  logic [3:0] position;    // within a 15-point run
  logic [3:0] run;         // within the symbol
  logic [3:0] frequency;   // of the current run
  logic [3:0] exponent;    // of the current input
  logic [3:0] next_frequency;
  logic [3:0] next_exponent;
  logic       run_end;
  logic       symbol_end;

  assign run_end = position == 4'd14;
  assign symbol_end = run_end && run == (in_m240 ? 4'd15 : 4'd7);

  always_comb begin
    next_frequency = frequency;
    if (run_end) begin
      next_frequency = run_frequency(in_m240, symbol_end ? 4'd0 : run + 4'd1);
    end
    if (!BOUNDARY) begin
      if (!run_end) begin
        next_exponent = exponent;
      end else if (run[1:0] == 2'b11 || symbol_end) begin
        next_exponent = 4'd0;
      end else begin
        next_exponent = exponent - frequency;
      end
    end else begin
      if (run_end) begin
        next_exponent = 4'd0;
      end else begin
        next_exponent = exponent + frequency;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (rst) begin
      position <= '0;
      run <= '0;
      frequency <= '0;
      exponent <= '0;
    end else if (in_valid) begin
      position <= run_end ? 4'd0 : position + 4'd1;
      if (run_end) begin
        run <= symbol_end ? 4'd0 : run + 4'd1;
      end
      frequency <= next_frequency;
      exponent <= next_exponent;
    end
  end

  // COEFFICIENTS
  // Two multipliers serve one rotation, a c and b s in the cycle after a
  // step and a s and b c up to the next step. Each multiplier keeps its
  // data input, and its coefficient register swaps cosine and sine in the
  // cycle after the step. The registers are loaded at the step at which the
  // point arrives, so the boundary table takes the size from the stage
  // before.
  logic [3:0]         arriving_exponent;
  logic [15:0]        cos_low;
  logic [15:0]        cos_high;
  logic signed [16:0] cos_value;
  logic signed [16:0] sin_value;
  logic signed [16:0] coef_i;   // multiplies the I part
  logic signed [16:0] coef_q;   // multiplies the Q part

  assign arriving_exponent = in_valid ? next_exponent : exponent;
  assign cos_low = quarter(next_m240, {1'b0, arriving_exponent[1:0]});
  assign cos_high = quarter(next_m240, 3'd4 - {1'b0, arriving_exponent[1:0]});

  always_comb begin
    case (arriving_exponent[3:2])
      2'd0: begin
        cos_value = $signed({1'b0, cos_low});
        sin_value = $signed({1'b0, cos_high});
      end
      2'd1: begin
        cos_value = -$signed({1'b0, cos_high});
        sin_value = $signed({1'b0, cos_low});
      end
      2'd2: begin
        cos_value = -$signed({1'b0, cos_low});
        sin_value = -$signed({1'b0, cos_high});
      end
      default: begin
        cos_value = $signed({1'b0, cos_high});
        sin_value = -$signed({1'b0, cos_low});
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (step) begin
      coef_i <= cos_value;
      coef_q <= sin_value;
    end else if (after_step) begin
      coef_i <= coef_q;
      coef_q <= coef_i;
    end
  end

  // PRODUCTS
  logic signed [PROD_W-1:0] product_i;
  logic signed [PROD_W-1:0] product_q;
  logic signed [PROD_W-1:0] prod_ic;
  logic signed [PROD_W-1:0] prod_qs;
  logic signed [PROD_W-1:0] prod_is;
  logic signed [PROD_W-1:0] prod_qc;
  logic signed [PROD_W-1:0] real_sum;
  logic                     prod_valid;
  logic                     prod_m240;

  localparam logic signed [PROD_W-1:0] HALF = PROD_W'(1) <<< (SHIFT - 1);

  assign product_i = in_i * coef_i;
  assign product_q = in_q * coef_q;

  always_ff @(posedge clk) begin
    if (after_step) begin
      prod_ic <= product_i;
      prod_qs <= product_q;
    end
  end

  always_ff @(posedge step_clk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= in_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    prod_is <= product_i;
    prod_qc <= product_q;
    real_sum <= prod_ic - prod_qs + HALF;
    prod_m240 <= in_m240;
  end

  // SUMS
  logic signed [PROD_W-1:0] imag_sum;

  assign imag_sum = prod_is + prod_qc + HALF;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= prod_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    out_i <= OUT_W'(real_sum >>> SHIFT);
    out_q <= OUT_W'(imag_sum >>> SHIFT);
    out_m240 <= prod_m240;
  end

  assign busy = prod_valid || out_valid;

endmodule
