// Unit testbench of the reference generator, channel estimator and MRC combiner.
`timescale 1ns/1ps
module tb_estimator;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.465 clk = ~clk;

  logic done_one;
  logic done_two;
  logic done_free;
  int   errors_one;
  int   errors_two;
  int   errors_free;

  est_harness #(.LANES(1), .GATED(1'b1), .SEED(11)) u_one (
    .clk (clk), .rst (rst), .done (done_one), .errors (errors_one)
  );

  est_harness #(.LANES(2), .GATED(1'b1), .SEED(22)) u_two (
    .clk (clk), .rst (rst), .done (done_two), .errors (errors_two)
  );

  est_harness #(.LANES(2), .GATED(1'b0), .GAPS(1'b0), .SEED(33)) u_free (
    .clk (clk), .rst (rst), .done (done_free), .errors (errors_free)
  );

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (done_one && done_two && done_free);
        repeat (4) @(posedge clk);
      end
      begin
        repeat (60000) @(posedge clk);
        $error("watchdog expired");
      end
    join_any
    if (done_one && done_two && done_free && errors_one + errors_two + errors_free == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
