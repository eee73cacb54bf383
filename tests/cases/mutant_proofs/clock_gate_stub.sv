module clock_gate (input logic clk, input logic en, input logic test_en, output logic gclk);
  assign gclk = clk;
endmodule
