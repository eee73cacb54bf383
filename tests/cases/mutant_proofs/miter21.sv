module miter21(input logic clk, input logic rst, input logic go, output logic bad);
  // one clock is one step; blocks of 15 points in 15 consecutive steps, any gap between blocks
  logic [3:0] position;
  logic       in_valid;
  assign in_valid = (position != 4'd0 || go) && !rst;
  always_ff @(posedge clk) begin
    if (rst) position <= '0;
    else if (in_valid) position <= (position == 4'd14) ? 4'd0 : position + 4'd1;
  end
  logic t3_valid, t3_busy, o_busy, m_busy;
  logic signed [21:0] t3_i, t3_q;
  idft_radix3 #(.IN_W(19), .OUT_W(22)) r3 (.clk(clk), .rst(rst), .in_valid(in_valid), .in_i('0), .in_q('0), .in_m240(1'b0),
    .out_valid(t3_valid), .out_i(t3_i), .out_q(t3_q), .out_m240(), .busy(t3_busy));
  idft_radix5 #(.IN_W(22), .OUT_W(26)) o (.clk(clk), .rst(rst), .scan_en(1'b0), .in_valid(t3_valid), .in_i(t3_i), .in_q(t3_q), .in_m240(1'b0),
    .out_valid(), .out_i(), .out_q(), .out_m240(), .busy(o_busy));
  idft_radix5_mut #(.IN_W(22), .OUT_W(26)) m (.clk(clk), .rst(rst), .scan_en(1'b0), .in_valid(t3_valid), .in_i(t3_i), .in_q(t3_q), .in_m240(1'b0),
    .out_valid(), .out_i(), .out_q(), .out_m240(), .busy(m_busy));
  assign bad = (t3_busy || o_busy) != (t3_busy || m_busy);
endmodule
