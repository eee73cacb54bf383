// Combining pipeline from an accepted HARQ beat to its saturated sum.
module comb_datapath (
  input  logic         clk,
  input  logic         rst,
  output logic         busy,

  // ACCEPTED BEAT
  input  logic         accept,
  input  logic [127:0] in_data,
  input  logic         rd_qam16_job,
  input  logic         desc_rd_en0,
  input  logic [7:0]   desc_row0,
  input  logic [1:0]   desc_word0,
  input  logic         desc_rd_en1,
  input  logic [7:0]   desc_row1,
  input  logic [1:0]   desc_word1,
  input  logic [1:0]   desc_new_words,
  input  logic [15:0]  desc_keep,
  input  logic [95:0]  desc_source,

  // STAGING READ
  output logic         rd_en0,
  output logic         rd_en1,
  output logic         rd_qam16,
  output logic [7:0]   rd_row0,
  output logic [1:0]   rd_word0,
  output logic [7:0]   rd_row1,
  output logic [1:0]   rd_word1,
  input  logic [63:0]  rd_data0,
  input  logic [63:0]  rd_data1,

  // SUM
  output logic         sum_valid,
  output logic [127:0] sum_data
);

  // STAGING ADDRESS
  logic         addr_valid;
  logic [127:0] addr_data;
  logic [1:0]   addr_new_words;
  logic [15:0]  addr_keep;
  logic [95:0]  addr_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
      rd_en0 <= 1'b0;
      rd_en1 <= 1'b0;
    end else begin
      addr_valid <= accept;
      rd_en0 <= accept && desc_rd_en0;
      rd_en1 <= accept && desc_rd_en1;
    end
    rd_qam16 <= rd_qam16_job;
    rd_row0 <= desc_row0;
    rd_word0 <= desc_word0;
    rd_row1 <= desc_row1;
    rd_word1 <= desc_word1;
    addr_data <= in_data;
    addr_new_words <= desc_new_words;
    addr_keep <= desc_keep;
    addr_source <= desc_source;
  end

  // SRAM READ
  logic         read_valid;
  logic [127:0] read_data;
  logic [1:0]   read_new_words;
  logic [15:0]  read_keep;
  logic [95:0]  read_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= addr_valid;
    end
    read_data <= addr_data;
    read_new_words <= addr_new_words;
    read_keep <= addr_keep;
    read_source <= addr_source;
  end

  // READ DATA REGISTER
  logic         word_valid;
  logic [127:0] word_data;
  logic [1:0]   word_new_words;
  logic [15:0]  word_keep;
  logic [95:0]  word_source;
  logic [63:0]  word_a;
  logic [63:0]  word_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
    word_data <= read_data;
    word_new_words <= read_new_words;
    word_keep <= read_keep;
    word_source <= read_source;
    word_a <= rd_data0;
    word_b <= rd_data1;
  end

  // ALIGNMENT
  // The window is the held word, then the first and second new word. Slot 3
  // is never selected for a lane that takes an LLR and reads as zero.
  logic [63:0]  held_word;
  logic [255:0] window;
  logic         align_valid;
  logic [127:0] align_data;
  logic [15:0]  align_keep;
  logic [63:0]  align_llr;

  assign window = {64'd0, word_b, word_a, held_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= word_valid;
    end
    if (word_valid && word_new_words == 2'd1) begin
      held_word <= word_a;
    end else if (word_valid && word_new_words == 2'd2) begin
      held_word <= word_b;
    end
    align_data <= word_data;
    align_keep <= word_keep;
    for (int l = 0; l < 16; l++) begin
      align_llr[4*l +: 4] <= window[4*word_source[6*l +: 6] +: 4];
    end
  end

  // SATURATING ADD
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic signed [8:0] total;
      total = 9'(signed'(align_data[8*l +: 8])) + 9'(signed'(align_llr[4*l +: 4]));
      if (!align_keep[l]) begin
        sum_data[8*l +: 8] = align_data[8*l +: 8];
      end else if (total > 9'sd127) begin
        sum_data[8*l +: 8] = 8'h7f;
      end else if (total < -9'sd128) begin
        sum_data[8*l +: 8] = 8'h80;
      end else begin
        sum_data[8*l +: 8] = total[7:0];
      end
    end
  end

  assign sum_valid = align_valid;
  assign busy = addr_valid || read_valid || word_valid || align_valid;

endmodule
