// Output reorder of the IDFT through the single-port 256 x 64 buffer.
module idft_reorder (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               after_step,
  input  logic               tag_push,
  input  logic [3:0]         tag_sym,
  input  logic               tag_alloc,
  input  logic               tag_bank,
  input  logic               tag_m240,
  input  logic               in_valid,
  input  logic signed [25:0] in_i,
  input  logic signed [25:0] in_q,
  input  logic               in_m240,
  output logic               out_valid,
  output logic [15:0]        out_i,
  output logic [15:0]        out_q,
  output logic [3:0]         out_sym,
  output logic               out_alloc,
  output logic [7:0]         out_index,
  output logic               out_last,
  output logic               out_bank,
  output logic               busy
);

  // SYMBOL TAGS
  // One entry per symbol from its first input to the start of its reading.
  // Four cover the symbol being received, one in the pipeline and one
  // written, with one spare.
  logic [6:0] tag_mem [4];
  logic [1:0] tag_wr_ptr;
  logic [1:0] tag_rd_ptr;
  logic [6:0] tag_head;
  logic       tag_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr_ptr <= '0;
      tag_rd_ptr <= '0;
    end else begin
      if (tag_push) begin
        tag_wr_ptr <= tag_wr_ptr + 1'b1;
      end
      if (tag_pop) begin
        tag_rd_ptr <= tag_rd_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_mem[tag_wr_ptr] <= {tag_sym, tag_alloc, tag_bank, tag_m240};
    end
  end

  assign tag_head = tag_mem[tag_rd_ptr];

  // ROUNDING AND SATURATION
  // Pipeline results carry five fraction bits.
  logic signed [21:0] round_i;
  logic signed [21:0] round_q;
  logic [15:0]        point_i;
  logic [15:0]        point_q;

  function automatic logic [15:0] saturate(input logic signed [21:0] x);
    if (x > 22'sd32767) begin
      return 16'h7fff;
    end else if (x < -22'sd32768) begin
      return 16'h8000;
    end
    return x[15:0];
  endfunction

  assign round_i = 22'((in_i + 26'sd16) >>> 5);
  assign round_q = 22'((in_q + 26'sd16) >>> 5);
  assign point_i = saturate(round_i);
  assign point_q = saturate(round_q);

  // PAIR WRITER
  // Points arrive at most once per step. Two consecutive ones make a word
  // at address half x 128 + position / 2.
  logic [7:0]  wr_position;
  logic        wr_half;
  logic [31:0] wr_even;
  logic        pair_pending;
  logic        pair_last;
  logic [7:0]  pair_addr;
  logic [63:0] pair_data;
  logic        take;
  logic        wr_symbol_end;
  logic        write_now;
  logic        read_now;
  logic [1:0]  ready;            // symbols written and not yet read
  logic        symbol_written;

  assign take = after_step && in_valid;
  assign wr_symbol_end = wr_position == (in_m240 ? 8'd239 : 8'd119);
  assign write_now = pair_pending && !read_now;
  assign symbol_written = write_now && pair_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_position <= '0;
      wr_half <= 1'b0;
      pair_pending <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      if (take) begin
        wr_position <= wr_symbol_end ? 8'd0 : wr_position + 8'd1;
        if (wr_symbol_end) begin
          wr_half <= !wr_half;
        end
      end
      if (take && wr_position[0]) begin
        pair_pending <= 1'b1;
        pair_last <= wr_symbol_end;
      end else if (write_now) begin
        pair_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (!wr_position[0]) begin
        wr_even <= {point_q, point_i};
      end else begin
        pair_data <= {point_q, point_i, wr_even};
        pair_addr <= {wr_half, wr_position[7:1]};
      end
    end
  end

  // READER
  // One word is read for every output point, on every second cycle. The
  // position of output k in the writing order is
  // 15 x block(ka) + 5 x k3 + k5, with ka = -k mod P and kb = k mod 15
  // (2k mod 15 for 120 points), k3 = -kb mod 3 and k5 = 2 kb mod 5.
  logic       rd_active;
  logic       rd_phase;          // a read is issued when set
  logic       rd_m240;
  logic [3:0] rd_sym;
  logic       rd_alloc;
  logic       rd_bank;
  logic       rd_half;
  logic [7:0] rd_index;
  logic [3:0] rd_ka;
  logic [3:0] rd_kb;
  logic [7:0] rd_word;
  logic       rd_select;
  logic       rd_start;
  logic       rd_final;
  logic [3:0] next_ka;
  logic [3:0] next_kb;
  logic [3:0] block;
  logic [3:0] offset;
  logic [7:0] position;

  assign rd_start = !rd_active && ready != 2'd0;
  assign tag_pop = rd_start;
  assign read_now = rd_active && rd_phase;
  assign rd_final = rd_index == (rd_m240 ? 8'd239 : 8'd119);

  always_comb begin
    if (rd_ka == 4'd0) begin
      next_ka = rd_m240 ? 4'd15 : 4'd7;
    end else begin
      next_ka = rd_ka - 4'd1;
    end
    if (rd_m240) begin
      next_kb = (rd_kb == 4'd14) ? 4'd0 : rd_kb + 4'd1;
    end else begin
      next_kb = (rd_kb >= 4'd13) ? rd_kb - 4'd13 : rd_kb + 4'd2;
    end
  end

  always_comb begin
    if (rd_m240) begin
      block = {rd_ka[0], rd_ka[1], rd_ka[2], rd_ka[3]};
    end else begin
      block = {1'b0, rd_ka[0], rd_ka[1], rd_ka[2]};
    end
    case (rd_kb)
      4'd0: offset = 4'd0;
      4'd1: offset = 4'd12;
      4'd2: offset = 4'd9;
      4'd3: offset = 4'd1;
      4'd4: offset = 4'd13;
      4'd5: offset = 4'd5;
      4'd6: offset = 4'd2;
      4'd7: offset = 4'd14;
      4'd8: offset = 4'd6;
      4'd9: offset = 4'd3;
      4'd10: offset = 4'd10;
      4'd11: offset = 4'd7;
      4'd12: offset = 4'd4;
      4'd13: offset = 4'd11;
      default: offset = 4'd8;
    endcase
    position = ({block, 4'd0} - {4'd0, block}) + {4'd0, offset};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active <= 1'b0;
      rd_phase <= 1'b0;
      rd_m240 <= 1'b0;
      rd_half <= 1'b0;
      rd_index <= '0;
      rd_ka <= '0;
      rd_kb <= '0;
    end else if (rd_start) begin
      rd_active <= 1'b1;
      rd_phase <= 1'b0;
      rd_m240 <= tag_head[0];
      rd_index <= '0;
      rd_ka <= '0;
      rd_kb <= '0;
    end else if (rd_active) begin
      rd_phase <= !rd_phase;
      if (read_now) begin
        rd_index <= rd_index + 8'd1;
        rd_ka <= next_ka;
        rd_kb <= next_kb;
        if (rd_final) begin
          rd_active <= 1'b0;
          rd_half <= !rd_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      rd_sym <= tag_head[6:3];
      rd_alloc <= tag_head[2];
      rd_bank <= tag_head[1];
    end
  end

  // Address of the next read, prepared in the cycle before it
  always_ff @(posedge clk) begin
    if (!rd_phase) begin
      rd_word <= {rd_half, position[7:1]};
      rd_select <= position[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else if (symbol_written && !rd_start) begin
      ready <= ready + 2'd1;
    end else if (rd_start && !symbol_written) begin
      ready <= ready - 2'd1;
    end
  end

  // REORDER BUFFER
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign ram_ce = read_now || write_now;
  assign ram_we = write_now;
  assign ram_addr = read_now ? rd_word : pair_addr;

  sram_256x64 u_buffer (
    .clk     (clk),
    .rst     (rst),
    .test_en (scan_en),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (pair_data),
    .rdata (ram_rdata)
  );

  // OUTPUT
  logic       data_valid;
  logic       data_select;
  logic [7:0] data_index;
  logic       data_last;
  logic [3:0] data_sym;
  logic       data_alloc;
  logic       data_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      data_valid <= read_now;
      out_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      data_select <= rd_select;
      data_index <= rd_index;
      data_last <= rd_final;
      data_sym <= rd_sym;
      data_alloc <= rd_alloc;
      data_bank <= rd_bank;
    end
    if (data_valid) begin
      out_i <= data_select ? ram_rdata[47:32] : ram_rdata[15:0];
      out_q <= data_select ? ram_rdata[63:48] : ram_rdata[31:16];
      out_index <= data_index;
      out_last <= data_last;
      out_sym <= data_sym;
      out_alloc <= data_alloc;
      out_bank <= data_bank;
    end
  end

  assign busy = pair_pending || ready != 2'd0 || rd_active || data_valid || out_valid;

endmodule
