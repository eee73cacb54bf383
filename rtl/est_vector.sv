// Pipelined vectoring-mode CORDIC giving the angle of an 18-bit vector as a signed 16-bit turn.
module est_vector #(
  parameter int TAG_W = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [17:0]       in_x,
  input  logic [17:0]       in_y,
  input  logic [TAG_W-1:0]  in_tag,
  output logic              out_valid,
  output logic [15:0]       out_angle,
  output logic [TAG_W-1:0]  out_tag
);

  localparam int ITERATIONS = 12;
  localparam int STAGES = ITERATIONS / 2;

  // Angles in 2^-20 turn
  function automatic logic [19:0] arctan(input int i);
    case (i)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      default: return 20'd81;
    endcase
  endfunction

  logic                    valid [0:STAGES];
  logic signed [19:0]      x     [0:STAGES-1];
  logic signed [19:0]      y     [0:STAGES-1];
  logic [19:0]             z     [0:STAGES];
  logic [TAG_W-1:0]        tag   [0:STAGES];

  // LEFT HALF-PLANE FOLDED OVER
  logic signed [19:0] x_in;
  logic signed [19:0] y_in;

  assign x_in = 20'($signed(in_x));
  assign y_in = 20'($signed(in_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    if (x_in[19]) begin
      x[0] <= -x_in;
      y[0] <= -y_in;
      z[0] <= 20'h80000;
    end else begin
      x[0] <= x_in;
      y[0] <= y_in;
      z[0] <= '0;
    end
  end

  // ITERATIONS, TWO PER STAGE
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic [19:0]        z_mid;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [19:0]        z_next;

    always_comb begin
      if (!y[s][19]) begin
        x_mid = x[s] + (y[s] >>> (2 * s));
        y_mid = y[s] - (x[s] >>> (2 * s));
        z_mid = z[s] + arctan(2 * s);
      end else begin
        x_mid = x[s] - (y[s] >>> (2 * s));
        y_mid = y[s] + (x[s] >>> (2 * s));
        z_mid = z[s] - arctan(2 * s);
      end

      if (!y_mid[19]) begin
        x_next = x_mid + (y_mid >>> (2 * s + 1));
        y_next = y_mid - (x_mid >>> (2 * s + 1));
        z_next = z_mid + arctan(2 * s + 1);
      end else begin
        x_next = x_mid - (y_mid >>> (2 * s + 1));
        y_next = y_mid + (x_mid >>> (2 * s + 1));
        z_next = z_mid - arctan(2 * s + 1);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      z[s+1] <= z_next;
      tag[s+1] <= tag[s];
    end

    // Only the angle leaves the last stage
    if (s < STAGES - 1) begin : g_vector
      always_ff @(posedge clk) begin
        x[s+1] <= x_next;
        y[s+1] <= y_next;
      end
    end
  end

  // ROUNDING TO 16 BITS
  logic [19:0] z_round;

  assign z_round = z[STAGES] + 20'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_angle <= z_round[19:4];
    out_tag <= tag[STAGES];
  end

endmodule
