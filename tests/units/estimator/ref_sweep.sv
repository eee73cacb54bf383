// Reference generator alone over every group at both sizes, with random stalls.
module ref_sweep #(
  parameter int SEED = 7
) (
  input  logic clk,
  input  logic rst,
  output logic done,
  output int   errors
);

  localparam int MAX_REFS = 16384;

  logic [15:0] sweep [64];
  logic [31:0] refs  [MAX_REFS];
  int          sequence_count;
  int          ref_count;

  initial begin
    $readmemh("tests/cases/estimator/sweep.hex", sweep);
    $readmemh("tests/cases/estimator/refs.hex", refs);
    sequence_count = 64;
    ref_count = 0;
    for (int k = 0; k < 64; k++) begin
      ref_count += sweep[k][12] ? 240 : 120;
    end
  end

  logic        start;
  logic        start_ready;
  logic        ref_valid;
  logic        ref_ready;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        clk_en;
  int          next_sequence;
  int          seen;
  int unsigned random_state;

  dmrs_gen u_dmrs_gen (
    .clk         (clk),
    .rst         (rst),
    .clk_en      (clk_en),
    .start       (start),
    .start_ready (start_ready),
    .u           (sweep[next_sequence][4:0]),
    .cs          (sweep[next_sequence][11:8]),
    .m240        (sweep[next_sequence][12]),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .rot_req     (1'b0),
    .rot_ready   (),
    .rot_angle   (16'd0),
    .rot_valid   ()
  );

  assign start = !rst && next_sequence < sequence_count;
  assign ref_ready = random_state[31:30] != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_sequence <= 0;
      seen <= 0;
      errors <= 0;
      random_state <= SEED;
    end else begin
      random_state <= random_state * 32'd1664525 + 32'd1013904223;
      if (start && start_ready) begin
        next_sequence <= next_sequence + 1;
      end
      if (ref_valid && ref_ready) begin
        if ({ref_i, ref_q} != refs[seen]) begin
          errors <= errors + 1;
          $error("reference %0d: got %h %h, expected %h", seen, ref_i, ref_q, refs[seen]);
        end
        seen <= seen + 1;
      end
    end
  end

  assign done = !rst && seen == ref_count;

  final begin
    $display("reference sweep: %0d sequences, %0d references, %0d errors", next_sequence, seen, errors);
  end

endmodule
