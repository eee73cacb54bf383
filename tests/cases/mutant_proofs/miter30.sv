module miter30(input logic clk, input logic rst, input logic start, input logic qam16, input logic [3:0] uci_rows,
               input logic m240, input logic alloc, input logic [1:0] rv, input logic sym_start, input logic sym_end, input logic desc_pop, output logic bad);
  localparam int OUT_W = 1 + 1 + 3 + 11 + 11 + 11 + 1 + 1 + 1 + 1 + 8 + 2 + 1 + 8 + 2 + 2 + 16 + 96;
  logic [OUT_W-1:0] out_o, out_m;
  walker_orig o (.clk(clk), .rst(rst), .start(start), .qam16(qam16), .uci_rows(uci_rows), .cb_size(13'd1024), .m240(m240), .alloc(alloc), .rv(rv),
                 .sym_start(sym_start), .sym_end(sym_end), .setup_done(out_o[0]), .refused(out_o[1]), .passes(out_o[4:2]), .visits(out_o[15:5]),
                 .beats(out_o[26:16]), .first_beat(out_o[37:27]), .revisit(out_o[38]), .busy(out_o[39]), .ahead(out_o[40]), .desc_pop(desc_pop),
                 .desc_rd_en0(out_o[41]), .desc_row0(out_o[49:42]), .desc_word0(out_o[51:50]), .desc_rd_en1(out_o[52]), .desc_row1(out_o[60:53]),
                 .desc_word1(out_o[62:61]), .desc_new_words(out_o[64:63]), .desc_keep(out_o[80:65]), .desc_source(out_o[176:81]));
  walker_mut m (.clk(clk), .rst(rst), .start(start), .qam16(qam16), .uci_rows(uci_rows), .cb_size(13'd1024), .m240(m240), .alloc(alloc), .rv(rv),
                .sym_start(sym_start), .sym_end(sym_end), .setup_done(out_m[0]), .refused(out_m[1]), .passes(out_m[4:2]), .visits(out_m[15:5]),
                .beats(out_m[26:16]), .first_beat(out_m[37:27]), .revisit(out_m[38]), .busy(out_m[39]), .ahead(out_m[40]), .desc_pop(desc_pop),
                .desc_rd_en0(out_m[41]), .desc_row0(out_m[49:42]), .desc_word0(out_m[51:50]), .desc_rd_en1(out_m[52]), .desc_row1(out_m[60:53]),
                .desc_word1(out_m[62:61]), .desc_new_words(out_m[64:63]), .desc_keep(out_m[80:65]), .desc_source(out_m[176:81]));
  assign bad = out_o != out_m;
endmodule
