// Two banks of data LLR staging, three macros each, written by the demapper and read by the combiner.
module llr_stage (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  output logic        clk_en,

  // BANK STATE
  input  logic        sf_start,
  input  logic        sf_bank,
  output logic [1:0]  bank_free,
  output logic [1:0]  bank_full,
  input  logic        release_req,
  input  logic        release_bank,

  // WRITE SIDE
  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [7:0]  wr_row,
  input  logic [3:0]  wr_col,
  input  logic        wr_qam16,
  input  logic [15:0] wr_llr,
  input  logic        wr_last,

  // READ SIDE
  input  logic        rd_en0,
  input  logic        rd_en1,
  input  logic        rd_bank,
  input  logic        rd_qam16,
  input  logic [7:0]  rd_row0,
  input  logic [1:0]  rd_word0,
  input  logic [7:0]  rd_row1,
  input  logic [1:0]  rd_word1,
  output logic [63:0] rd_data0,
  output logic [63:0] rd_data1
);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;

  // Macro of word j of row r within a bank
  function automatic logic [1:0] macro_of(input logic [7:0] row, input logic [1:0] word, input logic qam16);
    logic [3:0] digits;
    logic [1:0] row_mod;
    logic [2:0] sum;
    digits = 4'(row[1:0]) + 4'(row[3:2]) + 4'(row[5:4]) + 4'(row[7:6]);
    row_mod = 2'(digits % 4'd3);
    sum = (qam16 ? 3'(row_mod) : 3'((3'(row_mod) << 1) % 3'd3)) + 3'(word);
    return 2'(sum % 3'd3);
  endfunction

  // WRITE INPUT REGISTER
  logic        in_valid;
  logic        in_bank;
  logic [7:0]  in_row;
  logic [3:0]  in_col;
  logic        in_qam16;
  logic [15:0] in_llr;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid;
    end
    in_bank <= wr_bank;
    in_row <= wr_row;
    in_col <= wr_col;
    in_qam16 <= wr_qam16;
    in_llr <= wr_llr;
    in_last <= wr_last;
  end

  // WORD AND LANE
  logic [1:0]  in_word;
  logic [2:0]  in_group;     // column within the word
  logic        in_plain;
  logic [1:0]  in_macro;
  logic [63:0] in_shifted;
  logic [63:0] in_lane_mask;

  assign in_word = in_qam16 ? 2'(in_col >> 2) : 2'(in_col >> 3);
  assign in_group = in_qam16 ? {1'b0, in_col[1:0]} : in_col[2:0];
  assign in_plain = in_group == '0;
  assign in_macro = macro_of(in_row, in_word, in_qam16);
  assign in_shifted = in_qam16 ? (64'(in_llr) << (16 * in_group)) : (64'(in_llr[7:0]) << (8 * in_group));
  assign in_lane_mask = in_qam16 ? (64'hffff << (16 * in_group)) : (64'hff << (8 * in_group));

  // READ-MODIFY-WRITE
  // A later column reads its word in the cycle after the input register and
  // writes it back in the next, so one RE holds its macro for two cycles and
  // REs at most every two cycles never meet on a macro.
  logic        merge_valid;
  logic        merge_bank;
  logic [1:0]  merge_macro;
  logic [7:0]  merge_row;
  logic [63:0] merge_data;
  logic [63:0] merge_mask;
  logic        merge_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= in_valid && !in_plain;
    end
    merge_bank <= in_bank;
    merge_macro <= in_macro;
    merge_row <= in_row;
    merge_data <= in_shifted;
    merge_mask <= in_lane_mask;
    merge_last <= in_last;
  end

  // MACROS
  logic        mem_ce [6];
  logic        mem_we [6];
  logic [7:0]  mem_addr [6];
  logic [63:0] mem_wdata [6];
  logic [63:0] mem_rdata [6];

  logic [1:0] rd_macro0;
  logic [1:0] rd_macro1;

  assign rd_macro0 = macro_of(rd_row0, rd_word0, rd_qam16);
  assign rd_macro1 = macro_of(rd_row1, rd_word1, rd_qam16);

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      logic bank;
      logic [1:0] index;
      bank = m >= 3;
      index = 2'(m % 3);
      if (merge_valid && merge_bank == bank && merge_macro == index) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = 1'b1;
        mem_addr[m] = merge_row;
        mem_wdata[m] = (mem_rdata[m] & ~merge_mask) | merge_data;
      end else if (in_valid && in_bank == bank && in_macro == index) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = in_plain;
        mem_addr[m] = in_row;
        mem_wdata[m] = in_shifted;
      end else begin
        mem_ce[m] = (rd_en0 && rd_bank == bank && rd_macro0 == index)
                    || (rd_en1 && rd_bank == bank && rd_macro1 == index);
        mem_we[m] = 1'b0;
        mem_addr[m] = (rd_en0 && rd_macro0 == index) ? rd_row0 : rd_row1;
        mem_wdata[m] = in_shifted;
      end
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_macro
    sram_256x64 u_macro (
      .clk     (clk),
      .rst     (rst),
      .test_en (scan_en),
      .ce    (mem_ce[m]),
      .we    (mem_we[m]),
      .addr  (mem_addr[m]),
      .wdata (mem_wdata[m]),
      .rdata (mem_rdata[m])
    );
  end

  // READ DATA
  logic [2:0] sel0;
  logic [2:0] sel1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel0 <= '0;
      sel1 <= '0;
    end else begin
      if (rd_en0) begin
        sel0 <= 3'(rd_macro0) + (rd_bank ? 3'd3 : 3'd0);
      end
      if (rd_en1) begin
        sel1 <= 3'(rd_macro1) + (rd_bank ? 3'd3 : 3'd0);
      end
    end
  end

  assign rd_data0 = mem_rdata[sel0];
  assign rd_data1 = mem_rdata[sel1];

  // BANK STATE
  logic [1:0] bank_state [2];
  logic       plain_last;
  logic       merge_done_last;

  assign plain_last = in_valid && in_plain && in_last;
  assign merge_done_last = merge_valid && merge_last;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_state[b] <= BANK_FREE;
      end else if (release_req && release_bank == 1'(b)) begin
        bank_state[b] <= BANK_FREE;
      end else if (sf_start && sf_bank == 1'(b)) begin
        bank_state[b] <= BANK_FILLING;
      end else if ((plain_last && in_bank == 1'(b)) || (merge_done_last && merge_bank == 1'(b))) begin
        bank_state[b] <= BANK_FULL;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = bank_state[b] == BANK_FREE;
      bank_full[b] = bank_state[b] == BANK_FULL;
    end
  end

  // CLOCK ENABLE
  assign clk_en = wr_valid || in_valid || merge_valid || sf_start || release_req || rd_en0 || rd_en1;

endmodule
