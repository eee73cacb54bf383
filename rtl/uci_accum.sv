// Soft-value accumulators of the AUL-UCI code, one per allocation.
module uci_accum #(
  parameter int SOFT_W = 7
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                ucil_valid,
  input  logic                ucil_bank,
  input  logic                ucil_alloc,
  input  logic                ucil_qam16,
  input  logic [6:0]          ucil_idx,
  input  logic [15:0]         ucil_llr,
  input  logic                ucil_first,
  input  logic                ucil_last,

  output logic                busy,
  output logic                done,       // last RE of an allocation written
  output logic                done_alloc,
  output logic                done_bank,

  input  logic                rd_alloc,
  input  logic [4:0]          rd_step,
  output logic [3*SOFT_W-1:0] rd_soft     // positions 3 step to 3 step + 2
);

  localparam int PAIRS = 39;
  localparam int PAIR_W = 2 * SOFT_W;
  localparam logic signed [SOFT_W:0] SOFT_MAX = (SOFT_W + 1)'((1 << (SOFT_W - 1)) - 1);
  localparam logic signed [SOFT_W:0] SOFT_MIN = -(SOFT_W + 1)'(1 << (SOFT_W - 1));

  // INPUT REGISTER
  // The index of bit 0 is always even, so an RE covers one pair of
  // positions in QPSK and two neighbouring pairs in 16QAM.
  logic        in_valid;
  logic        in_alloc;
  logic        in_bank;
  logic        in_wide;
  logic [5:0]  in_pair;
  logic [5:0]  in_pair_next;
  logic [15:0] in_llr;
  logic        in_first;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ucil_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ucil_valid) begin
      in_alloc <= ucil_alloc;
      in_bank <= ucil_bank;
      in_wide <= ucil_qam16;
      in_pair <= ucil_idx[6:1];
      in_pair_next <= (ucil_idx[6:1] == 6'(PAIRS - 1)) ? 6'd0 : ucil_idx[6:1] + 6'd1;
      in_llr <= ucil_llr;
      in_first <= ucil_first;
      in_last <= ucil_last;
    end
  end

  // STORAGE
  logic [PAIR_W-1:0] pair_soft [2][PAIRS];

  // READ AND ADD
  // The read arrays are padded to a power of two with zeros, so that no
  // index value leaves the array.
  logic [PAIR_W-1:0]   pair_read [2][64];
  logic [4*SOFT_W-1:0] old_soft;
  logic [4*SOFT_W-1:0] new_soft;

  for (genvar a = 0; a < 2; a++) begin : g_read_alloc
    for (genvar p = 0; p < 64; p++) begin : g_read
      if (p < PAIRS) begin : g_used
        assign pair_read[a][p] = pair_soft[a][p];
      end else begin : g_pad
        assign pair_read[a][p] = '0;
      end
    end
  end

  assign old_soft = in_first ? '0 : {pair_read[in_alloc][in_pair_next], pair_read[in_alloc][in_pair]};

  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic signed [SOFT_W:0] total;

    assign total = (SOFT_W + 1)'($signed(old_soft[b * SOFT_W +: SOFT_W]))
                 + (SOFT_W + 1)'($signed(in_llr[4 * b +: 4]));

    always_comb begin
      if (total > SOFT_MAX) begin
        new_soft[b * SOFT_W +: SOFT_W] = SOFT_MAX[SOFT_W-1:0];
      end else if (total < SOFT_MIN) begin
        new_soft[b * SOFT_W +: SOFT_W] = SOFT_MIN[SOFT_W-1:0];
      end else begin
        new_soft[b * SOFT_W +: SOFT_W] = total[SOFT_W-1:0];
      end
    end
  end

  logic                sum_valid;
  logic                sum_alloc;
  logic                sum_bank;
  logic                sum_wide;
  logic [5:0]          sum_pair;
  logic [5:0]          sum_pair_next;
  logic [4*SOFT_W-1:0] sum_soft;
  logic                sum_first;
  logic                sum_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_alloc <= in_alloc;
      sum_bank <= in_bank;
      sum_wide <= in_wide;
      sum_pair <= in_pair;
      sum_pair_next <= in_pair_next;
      sum_soft <= new_soft;
      sum_first <= in_first;
      sum_last <= in_last;
    end
  end

  // WRITE
  // The first RE of an allocation clears every other position of its
  // accumulator in the same cycle.
  for (genvar a = 0; a < 2; a++) begin : g_alloc
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      logic hit;

      assign hit = sum_valid && sum_alloc == 1'(a);

      always_ff @(posedge clk) begin
        if (hit && sum_pair == 6'(p)) begin
          pair_soft[a][p] <= sum_soft[0 +: PAIR_W];
        end else if (hit && sum_wide && sum_pair_next == 6'(p)) begin
          pair_soft[a][p] <= sum_soft[PAIR_W +: PAIR_W];
        end else if (hit && sum_first) begin
          pair_soft[a][p] <= '0;
        end
      end
    end
  end

  assign busy = in_valid | sum_valid;
  assign done = sum_valid & sum_last;
  assign done_alloc = sum_alloc;
  assign done_bank = sum_bank;

  // DECODER READ PORT
  logic [78*SOFT_W-1:0] flat_soft [2];

  for (genvar a = 0; a < 2; a++) begin : g_flat
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign flat_soft[a][p * PAIR_W +: PAIR_W] = pair_soft[a][p];
    end
  end

  logic [3*SOFT_W-1:0] step_soft [2][32];

  for (genvar a = 0; a < 2; a++) begin : g_step_alloc
    for (genvar i = 0; i < 32; i++) begin : g_step
      if (i < 26) begin : g_used
        assign step_soft[a][i] = flat_soft[a][i * 3 * SOFT_W +: 3 * SOFT_W];
      end else begin : g_pad
        assign step_soft[a][i] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_soft <= step_soft[rd_alloc][rd_step];
  end

endmodule
