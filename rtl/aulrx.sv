// AUL receiver slice for one unlicensed 20 MHz carrier.
module aulrx
  import aulrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     axi_clk,
  input  logic                     rst_n,
  input  logic                     axi_rst_n,

  // RE INPUT
  input  logic                     re_valid,
  output logic                     re_ready,
  input  logic [BEAT_W-1:0]        re_data,
  input  logic [3:0]               re_sym,
  input  logic                     re_alloc,

  // HARQ STORE
  output logic                     harq_rd_valid,
  input  logic                     harq_rd_ready,
  output logic [HARQ_ADDR_W-1:0]   harq_rd_addr,
  output logic [HARQ_LEN_W-1:0]    harq_rd_len,
  output logic [HARQ_TAG_W-1:0]    harq_rd_tag,
  output logic                     harq_rd_new,
  input  logic                     harq_rsp_valid,
  output logic                     harq_rsp_ready,
  input  logic [127:0]             harq_rsp_data,
  input  logic [HARQ_TAG_W-1:0]    harq_rsp_tag,
  output logic                     harq_wr_valid,
  input  logic                     harq_wr_ready,
  output logic [HARQ_ADDR_W-1:0]   harq_wr_addr,
  output logic [127:0]             harq_wr_data,

  // TURBO DECODER OUTPUT
  output logic                     dec_valid,
  input  logic                     dec_ready,
  output logic [127:0]             dec_data,
  output logic [10:0]              dec_beat,
  output logic                     dec_last,
  output logic [5:0]               dec_ue,
  output logic [3:0]               dec_harq,

  // AXI4-LITE
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_W-1:0]    s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_W-1:0]    s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // UCI REPORTS
  output logic                     uci_valid,
  output logic                     uci_alloc,
  output logic [5:0]               uci_ue,
  output logic [3:0]               uci_harq,
  output logic [1:0]               uci_rv,
  output logic                     uci_ndi,
  output logic [3:0]               uci_start_sym,
  output logic [3:0]               uci_end_sym,
  output logic                     uci_cot_share,

  // SCAN
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // RESETS
  logic core_block;
  logic core_rst;
  logic cfg_rst;
  logic axi_block;
  logic axi_rst;

  reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .core_block (core_block),
    .core_rst   (core_rst),
    .cfg_rst    (cfg_rst),
    .axi_block  (axi_block),
    .axi_rst    (axi_rst)
  );

  // CLOCK GATES
  // Each gate is held open while the core is in reset, so that the flops
  // behind an idle unit still see the reset edges.
  logic en_est;
  logic en_mrc;
  logic en_idft;
  logic en_demap;
  logic en_stage;
  logic en_uci;
  logic en_comb;
  logic gclk_est;
  logic gclk_mrc;
  logic gclk_idft;
  logic gclk_demap;
  logic gclk_stage;
  logic gclk_uci;
  logic gclk_comb;

  clock_gate u_cg_est   (.clk(clk), .en(en_est   | core_block), .test_en(scan_en), .gclk(gclk_est));
  clock_gate u_cg_mrc   (.clk(clk), .en(en_mrc   | core_block), .test_en(scan_en), .gclk(gclk_mrc));
  clock_gate u_cg_idft  (.clk(clk), .en(en_idft  | core_block), .test_en(scan_en), .gclk(gclk_idft));
  clock_gate u_cg_demap (.clk(clk), .en(en_demap | core_block), .test_en(scan_en), .gclk(gclk_demap));
  clock_gate u_cg_stage (.clk(clk), .en(en_stage | core_block), .test_en(scan_en), .gclk(gclk_stage));
  clock_gate u_cg_uci   (.clk(clk), .en(en_uci   | core_block), .test_en(scan_en), .gclk(gclk_uci));
  clock_gate u_cg_comb  (.clk(clk), .en(en_comb  | core_block), .test_en(scan_en), .gclk(gclk_comb));

  // CONFIGURATION
  logic                            cfg_enable;
  logic [CTX_W-1:0]                cfg_ctx;
  logic [UE_ENTRIES*UE_ENTRY_W-1:0] ue_table;
  logic                            req_toggle;
  logic                            req_write;
  logic [AXI_ADDR_W-1:2]           req_addr;
  logic [31:0]                     req_wdata;
  logic [3:0]                      req_wstrb;
  logic                            ack_toggle;
  logic [31:0]                     ack_rdata;
  logic                            ack_err;

  // STATUS EVENTS
  logic ev_seq_err;
  logic ev_uci_ok;
  logic ev_crc_fail;
  logic ev_no_match;
  logic ev_below_thr;
  logic ev_refused;
  logic ev_tag_err;

  axi_lite_if u_axi_if (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .axi_block     (axi_block),
    .core_block    (core_block),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err)
  );

  logic [CTX_W-1:0] ctx0;
  logic [CTX_W-1:0] ctx1;

  cfg_regs u_cfg (
    .clk          (clk),
    .rst          (cfg_rst),
    .core_rst     (core_rst),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_err      (ack_err),
    .cfg_enable   (cfg_enable),
    .cfg_ctx      (cfg_ctx),
    .ue_table     (ue_table),
    .ctx0         (ctx0),
    .ctx1         (ctx1),
    .ev_seq_err   (ev_seq_err),
    .ev_uci_ok    (ev_uci_ok),
    .ev_crc_fail  (ev_crc_fail),
    .ev_no_match  (ev_no_match),
    .ev_below_thr (ev_below_thr),
    .ev_refused   (ev_refused),
    .ev_tag_err   (ev_tag_err)
  );

  // RE INGRESS
  logic [1:0]        bank_free;
  logic              sf_start;
  logic              sf_bank;
  logic              sc_valid;
  logic [BEAT_W-1:0] sc_data;
  logic              sc_dmrs;
  logic [3:0]        sc_sym;
  logic              sc_alloc;
  logic [7:0]        sc_index;
  logic              sc_last;
  logic              sc_bank;
  logic              sc_dmrs_ready;
  logic              sc_data_ready;
  logic              est_wr;
  logic              est_bank;
  logic              est_alloc;
  logic [15:0]       est_noise;
  logic [15:0]       est_drift;

  re_ingress u_ingress (
    .clk           (clk),
    .rst           (core_rst),
    .block         (core_block),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_sym        (re_sym),
    .re_alloc      (re_alloc),
    .cfg_enable    (cfg_enable),
    .cfg_ctx       (cfg_ctx),
    .bank_free     (bank_free),
    .sf_start      (sf_start),
    .sf_bank       (sf_bank),
    .sc_valid      (sc_valid),
    .sc_data       (sc_data),
    .sc_dmrs       (sc_dmrs),
    .sc_sym        (sc_sym),
    .sc_alloc      (sc_alloc),
    .sc_index      (sc_index),
    .sc_last       (sc_last),
    .sc_bank       (sc_bank),
    .sc_dmrs_ready (sc_dmrs_ready),
    .sc_data_ready (sc_data_ready),
    .est_wr        (est_wr),
    .est_bank      (est_bank),
    .est_alloc     (est_alloc),
    .est_noise     (est_noise),
    .ctx0          (ctx0),
    .ctx1          (ctx1),
    .ev_seq_err    (ev_seq_err)
  );

  // REFERENCE SEQUENCES AND CHANNEL ESTIMATION
  logic        dmrs_start;
  logic        dmrs_ready;
  logic        dmrs_rot_req;
  logic        dmrs_rot_ready;
  logic [15:0] dmrs_rot_angle;
  logic        dmrs_rot_valid;
  logic [4:0]  dmrs_u;
  logic [3:0]  dmrs_cs;
  logic        dmrs_m240;
  logic        ref_valid;
  logic        ref_ready;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        en_dmrs;
  logic        wt_rd_en;
  logic        wt_rd_slot;
  logic [7:0]  wt_rd_addr;
  logic [127:0] wt_rd_data;
  logic        drift_valid;
  logic [1:0]  drift_phase;
  logic [32*COMBINER_LANES-1:0] drift_h;
  logic [17:0] drift_q_i;
  logic [17:0] drift_q_q;

  dmrs_gen u_dmrs_gen (
    .clk       (gclk_est),
    .rst       (core_rst),
    .clk_en    (en_dmrs),
    .start     (dmrs_start),
    .start_ready (dmrs_ready),
    .u         (dmrs_u),
    .cs        (dmrs_cs),
    .m240      (dmrs_m240),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .rot_req   (dmrs_rot_req),
    .rot_ready (dmrs_rot_ready),
    .rot_angle (dmrs_rot_angle),
    .rot_valid (dmrs_rot_valid)
  );

  logic en_chan;

  chan_est u_chan_est (
    .clk        (gclk_est),
    .scan_en    (scan_en),
    .rst        (core_rst),
    .clk_en     (en_chan),
    .sc_valid   (sc_valid & sc_dmrs),
    .sc_ready   (sc_dmrs_ready),
    .sc_data    (sc_data),
    .sc_sym     (sc_sym),
    .sc_alloc   (sc_alloc),
    .sc_index   (sc_index),
    .sc_last    (sc_last),
    .sc_bank    (sc_bank),
    .ctx0       (ctx0),
    .ctx1       (ctx1),
    .dmrs_start (dmrs_start),
    .dmrs_ready (dmrs_ready),
    .dmrs_u     (dmrs_u),
    .dmrs_cs    (dmrs_cs),
    .dmrs_m240  (dmrs_m240),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .est_wr     (est_wr),
    .est_bank   (est_bank),
    .est_alloc  (est_alloc),
    .est_noise  (est_noise),
    .est_drift  (est_drift),
    .wt_rd_en   (wt_rd_en),
    .wt_rd_slot (wt_rd_slot),
    .wt_rd_addr (wt_rd_addr),
    .wt_rd_data (wt_rd_data),
    .drift_valid (drift_valid),
    .drift_phase (drift_phase),
    .drift_h     (drift_h),
    .drift_q_i   (drift_q_i),
    .drift_q_q   (drift_q_q)
  );

  assign en_est = en_dmrs | en_chan;

  // MRC COMBINER
  logic        mrc_valid;
  logic [15:0] mrc_i;
  logic [15:0] mrc_q;
  logic [3:0]  mrc_sym;
  logic        mrc_alloc;
  logic [7:0]  mrc_index;
  logic        mrc_last;
  logic        mrc_bank;

  mrc_combiner u_mrc (
    .clk        (gclk_mrc),
    .rst        (core_rst),
    .clk_en     (en_mrc),
    .sc_valid   (sc_valid & ~sc_dmrs),
    .sc_ready   (sc_data_ready),
    .sc_data    (sc_data),
    .sc_sym     (sc_sym),
    .sc_alloc   (sc_alloc),
    .sc_index   (sc_index),
    .sc_last    (sc_last),
    .sc_bank    (sc_bank),
    .ctx0       (ctx0),
    .ctx1       (ctx1),
    .est_wr     (est_wr),
    .est_alloc  (est_alloc),
    .est_drift  (est_drift),
    .rot_req    (dmrs_rot_req),
    .rot_ready  (dmrs_rot_ready),
    .rot_angle  (dmrs_rot_angle),
    .rot_valid  (dmrs_rot_valid),
    .rot_i      (ref_i),
    .rot_q      (ref_q),
    .wt_rd_en   (wt_rd_en),
    .wt_rd_slot (wt_rd_slot),
    .wt_rd_addr (wt_rd_addr),
    .wt_rd_data (wt_rd_data),
    .drift_valid (drift_valid),
    .drift_phase (drift_phase),
    .drift_h     (drift_h),
    .drift_q_i   (drift_q_i),
    .drift_q_q   (drift_q_q),
    .mrc_valid  (mrc_valid),
    .mrc_i      (mrc_i),
    .mrc_q      (mrc_q),
    .mrc_sym    (mrc_sym),
    .mrc_alloc  (mrc_alloc),
    .mrc_index  (mrc_index),
    .mrc_last   (mrc_last),
    .mrc_bank   (mrc_bank)
  );

  // IDFT
  logic        idft_valid;
  logic [15:0] idft_i;
  logic [15:0] idft_q;
  logic [3:0]  idft_sym;
  logic        idft_alloc;
  logic [7:0]  idft_index;
  logic        idft_last;
  logic        idft_bank;

  idft u_idft (
    .clk        (gclk_idft),
    .rst        (core_rst),
    .clk_en     (en_idft),
    .scan_en    (scan_en),
    .ctx0       (ctx0),
    .ctx1       (ctx1),
    .in_valid   (mrc_valid),
    .in_i       (mrc_i),
    .in_q       (mrc_q),
    .in_sym     (mrc_sym),
    .in_alloc   (mrc_alloc),
    .in_index   (mrc_index),
    .in_last    (mrc_last),
    .in_bank    (mrc_bank),
    .out_valid  (idft_valid),
    .out_i      (idft_i),
    .out_q      (idft_q),
    .out_sym    (idft_sym),
    .out_alloc  (idft_alloc),
    .out_index  (idft_index),
    .out_last   (idft_last),
    .out_bank   (idft_bank)
  );

  // SOFT DEMAPPER
  logic        stg_wr_valid;
  logic        stg_wr_bank;
  logic [7:0]  stg_wr_row;
  logic [3:0]  stg_wr_col;
  logic        stg_wr_qam16;
  logic [15:0] stg_wr_llr;
  logic        stg_wr_last;
  logic        ucil_valid;
  logic        ucil_bank;
  logic        ucil_alloc;
  logic        ucil_qam16;
  logic [6:0]  ucil_idx;
  logic [15:0] ucil_llr;
  logic        ucil_first;
  logic        ucil_last;

  soft_demap u_demap (
    .clk          (gclk_demap),
    .rst          (core_rst),
    .clk_en       (en_demap),
    .ctx0         (ctx0),
    .ctx1         (ctx1),
    .in_valid     (idft_valid),
    .in_i         (idft_i),
    .in_q         (idft_q),
    .in_sym       (idft_sym),
    .in_alloc     (idft_alloc),
    .in_index     (idft_index),
    .in_last      (idft_last),
    .in_bank      (idft_bank),
    .stg_wr_valid (stg_wr_valid),
    .stg_wr_bank  (stg_wr_bank),
    .stg_wr_row   (stg_wr_row),
    .stg_wr_col   (stg_wr_col),
    .stg_wr_qam16 (stg_wr_qam16),
    .stg_wr_llr   (stg_wr_llr),
    .stg_wr_last  (stg_wr_last),
    .ucil_valid   (ucil_valid),
    .ucil_bank    (ucil_bank),
    .ucil_alloc   (ucil_alloc),
    .ucil_qam16   (ucil_qam16),
    .ucil_idx     (ucil_idx),
    .ucil_llr     (ucil_llr),
    .ucil_first   (ucil_first),
    .ucil_last    (ucil_last)
  );

  // AUL-UCI DECODER
  logic       res_valid;
  logic       res_bank;
  logic       res_alloc;
  logic       res_detected;
  logic [5:0] res_ue;
  logic [3:0] res_harq;
  logic       res_ndi;
  logic [1:0] res_rv;
  logic       res_start;
  logic       res_end;

  uci_decoder u_uci (
    .clk           (gclk_uci),
    .rst           (core_rst),
    .clk_en        (en_uci),
    .ctx0          (ctx0),
    .ctx1          (ctx1),
    .ue_table      (ue_table),
    .ucil_valid    (ucil_valid),
    .ucil_bank     (ucil_bank),
    .ucil_alloc    (ucil_alloc),
    .ucil_qam16    (ucil_qam16),
    .ucil_idx      (ucil_idx),
    .ucil_llr      (ucil_llr),
    .ucil_first    (ucil_first),
    .ucil_last     (ucil_last),
    .res_valid     (res_valid),
    .res_bank      (res_bank),
    .res_alloc     (res_alloc),
    .res_detected  (res_detected),
    .res_ue        (res_ue),
    .res_harq      (res_harq),
    .res_ndi       (res_ndi),
    .res_rv        (res_rv),
    .res_start     (res_start),
    .res_end       (res_end),
    .uci_valid     (uci_valid),
    .uci_alloc     (uci_alloc),
    .uci_ue        (uci_ue),
    .uci_harq      (uci_harq),
    .uci_rv        (uci_rv),
    .uci_ndi       (uci_ndi),
    .uci_start_sym (uci_start_sym),
    .uci_end_sym   (uci_end_sym),
    .uci_cot_share (uci_cot_share),
    .ev_uci_ok     (ev_uci_ok),
    .ev_crc_fail   (ev_crc_fail),
    .ev_no_match   (ev_no_match),
    .ev_below_thr  (ev_below_thr)
  );

  // LLR STAGING
  logic [1:0]  bank_full;
  logic        stg_release;
  logic        stg_release_bank;
  logic        stg_rd_en0;
  logic        stg_rd_en1;
  logic        stg_rd_bank;
  logic        stg_rd_qam16;
  logic [7:0]  stg_rd_row0;
  logic [1:0]  stg_rd_word0;
  logic [7:0]  stg_rd_row1;
  logic [1:0]  stg_rd_word1;
  logic [63:0] stg_rd_data0;
  logic [63:0] stg_rd_data1;

  llr_stage u_stage (
    .clk          (gclk_stage),
    .scan_en      (scan_en),
    .rst          (core_rst),
    .clk_en       (en_stage),
    .sf_start     (sf_start),
    .sf_bank      (sf_bank),
    .bank_free    (bank_free),
    .bank_full    (bank_full),
    .wr_valid     (stg_wr_valid),
    .wr_bank      (stg_wr_bank),
    .wr_row       (stg_wr_row),
    .wr_col       (stg_wr_col),
    .wr_qam16     (stg_wr_qam16),
    .wr_llr       (stg_wr_llr),
    .wr_last      (stg_wr_last),
    .release_req  (stg_release),
    .release_bank (stg_release_bank),
    .rd_en0       (stg_rd_en0),
    .rd_en1       (stg_rd_en1),
    .rd_bank      (stg_rd_bank),
    .rd_qam16     (stg_rd_qam16),
    .rd_row0      (stg_rd_row0),
    .rd_word0     (stg_rd_word0),
    .rd_row1      (stg_rd_row1),
    .rd_word1     (stg_rd_word1),
    .rd_data0     (stg_rd_data0),
    .rd_data1     (stg_rd_data1)
  );

  // SOFT COMBINER
  soft_combiner u_comb (
    .clk            (gclk_comb),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .block          (core_block),
    .clk_en         (en_comb),
    .ctx0           (ctx0),
    .ctx1           (ctx1),
    .res_valid      (res_valid),
    .res_bank       (res_bank),
    .res_alloc      (res_alloc),
    .res_detected   (res_detected),
    .res_ue         (res_ue),
    .res_harq       (res_harq),
    .res_ndi        (res_ndi),
    .res_rv         (res_rv),
    .res_start      (res_start),
    .res_end        (res_end),
    .bank_full      (bank_full),
    .release_req    (stg_release),
    .release_bank   (stg_release_bank),
    .rd_en0         (stg_rd_en0),
    .rd_en1         (stg_rd_en1),
    .rd_bank        (stg_rd_bank),
    .rd_qam16       (stg_rd_qam16),
    .rd_row0        (stg_rd_row0),
    .rd_word0       (stg_rd_word0),
    .rd_row1        (stg_rd_row1),
    .rd_word1       (stg_rd_word1),
    .rd_data0       (stg_rd_data0),
    .rd_data1       (stg_rd_data1),
    .harq_rd_valid  (harq_rd_valid),
    .harq_rd_ready  (harq_rd_ready),
    .harq_rd_addr   (harq_rd_addr),
    .harq_rd_len    (harq_rd_len),
    .harq_rd_tag    (harq_rd_tag),
    .harq_rd_new    (harq_rd_new),
    .harq_rsp_valid (harq_rsp_valid),
    .harq_rsp_ready (harq_rsp_ready),
    .harq_rsp_data  (harq_rsp_data),
    .harq_rsp_tag   (harq_rsp_tag),
    .harq_wr_valid  (harq_wr_valid),
    .harq_wr_ready  (harq_wr_ready),
    .harq_wr_addr   (harq_wr_addr),
    .harq_wr_data   (harq_wr_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_beat       (dec_beat),
    .dec_last       (dec_last),
    .dec_ue         (dec_ue),
    .dec_harq       (dec_harq),
    .ev_refused     (ev_refused),
    .ev_tag_err     (ev_tag_err)
  );

endmodule
