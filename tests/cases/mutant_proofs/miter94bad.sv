module miter94bad(input logic clk, input logic rst, input logic in_valid, input logic in_m240, output logic bad);
  logic [5:0] p_o, p_m;
  logic v_o, v_m, b_o, b_m, n_o, n_m;
  r2_orig #(.DELAY(60), .IN_W(17), .OUT_W(18), .MINUS_J_240(1'b1)) o (.clk(clk), .rst(rst), .in_valid(in_valid), .in_i('0), .in_q('0), .in_m240(in_m240), .out_valid(v_o), .out_i(), .out_q(), .out_m240(), .next_m240(n_o), .busy(b_o), .probe_pending(p_o));
  r2_bad #(.DELAY(60), .IN_W(17), .OUT_W(18), .MINUS_J_240(1'b1)) m (.clk(clk), .rst(rst), .in_valid(in_valid), .in_i('0), .in_q('0), .in_m240(in_m240), .out_valid(v_m), .out_i(), .out_q(), .out_m240(), .next_m240(n_m), .busy(b_m), .probe_pending(p_m));
  assign bad = p_o != p_m || v_o != v_m || b_o != b_m || n_o != n_m;
endmodule
