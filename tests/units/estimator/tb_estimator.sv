// Unit testbench of the reference generator, channel estimator and MRC combiner.
`timescale 1ns/1ps
module tb_estimator;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.465 clk = ~clk;

  logic done_one;
  logic done_two;
  logic done_free;
  logic done_cut_dmrs;
  logic done_cut_data;
  logic done_sweep;
  int   errors_one;
  int   errors_two;
  int   errors_free;
  int   errors_cut_dmrs;
  int   errors_cut_data;
  int   errors_sweep;

  est_harness #(.LANES(1), .GATED(1'b1), .SEED(11)) u_one (
    .clk (clk), .rst (rst), .done (done_one), .errors (errors_one)
  );

  est_harness #(.LANES(2), .GATED(1'b1), .SEED(22)) u_two (
    .clk (clk), .rst (rst), .done (done_two), .errors (errors_two)
  );

  est_harness #(.LANES(2), .GATED(1'b0), .GAPS(1'b0), .SEED(33)) u_free (
    .clk (clk), .rst (rst), .done (done_free), .errors (errors_free)
  );

  // A reset in DMRS symbol 1 of subframe 1 and one in the data of subframe 3
  est_harness #(.LANES(2), .GATED(1'b1), .SEED(44), .RESET_SUBFRAME(1), .RESET_OFFSET(300)) u_cut_dmrs (
    .clk (clk), .rst (rst), .done (done_cut_dmrs), .errors (errors_cut_dmrs)
  );

  est_harness #(.LANES(1), .GATED(1'b1), .SEED(55), .RESET_SUBFRAME(3), .RESET_OFFSET(2000)) u_cut_data (
    .clk (clk), .rst (rst), .done (done_cut_data), .errors (errors_cut_data)
  );

  ref_sweep #(.SEED(66)) u_sweep (
    .clk (clk), .rst (rst), .done (done_sweep), .errors (errors_sweep)
  );

  logic all_done;
  int   all_errors;

  assign all_done = done_one && done_two && done_free && done_cut_dmrs && done_cut_data && done_sweep;
  assign all_errors = errors_one + errors_two + errors_free + errors_cut_dmrs + errors_cut_data + errors_sweep;

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (all_done);
        repeat (4) @(posedge clk);
      end
      begin
        repeat (120000) @(posedge clk);
        $error("watchdog expired");
      end
    join_any
    if (all_done && all_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
