module miter93(input logic clk, input logic rst, input logic in_valid, input logic in_m240, input logic next_m240, output logic bad);
  logic [3:0] f_o, f_m, e_o, e_m;
  logic v_o, v_m, b_o, b_m;
  rot_orig #(.BOUNDARY(1'b1), .IN_W(21), .OUT_W(19)) o (.clk(clk), .step_clk(clk), .rst(rst), .step(1'b0), .after_step(1'b0), .in_valid(in_valid), .in_i('0), .in_q('0), .in_m240(in_m240), .next_m240(next_m240), .out_valid(v_o), .out_i(), .out_q(), .out_m240(), .busy(b_o), .probe_frequency(f_o), .probe_exponent(e_o));
  rot_mut #(.BOUNDARY(1'b1), .IN_W(21), .OUT_W(19)) m (.clk(clk), .step_clk(clk), .rst(rst), .step(1'b0), .after_step(1'b0), .in_valid(in_valid), .in_i('0), .in_q('0), .in_m240(in_m240), .next_m240(next_m240), .out_valid(v_m), .out_i(), .out_q(), .out_m240(), .busy(b_m), .probe_frequency(f_m), .probe_exponent(e_m));
  assign bad = f_o != f_m || e_o != e_m || v_o != v_m || b_o != b_m;
endmodule
