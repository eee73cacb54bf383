// Shared sizes, field layout of the subframe context, and helpers.
package aulrx_pkg;

  // SIZES
  localparam int COMBINER_LANES = 2;   // antenna samples taken per cycle
  localparam int ANTENNAS = 4;
  localparam int SAMPLE_W = 16;
  localparam int BEAT_W = ANTENNAS * 2 * SAMPLE_W;
  localparam int MAX_SC = 240;
  localparam int DATA_SYMBOLS = 12;
  localparam int UE_ENTRIES = 64;
  localparam int UE_ENTRY_W = 17;      // valid and 16-bit RNTI
  localparam int HARQ_ADDR_W = 21;     // UE, process and beat
  localparam int HARQ_TAG_W = 4;
  localparam int HARQ_LEN_W = 4;       // beats per burst, less one
  localparam int SCAN_CHAINS = 9;      // eight on clk, the last on axi_clk
  localparam int AXI_ADDR_W = 12;

  // SUBFRAME CONTEXT
  // One context per staging bank. Configuration fields are copied from the
  // register file when the first RE beat of a subframe is accepted, and the
  // estimates are added by the channel estimator after the DMRS symbols.
  localparam int CTX_ALLOC_MODE = 0;     // 2 bits
  localparam int CTX_QAM16 = 2;          // 1 bit per allocation
  localparam int CTX_DMRS_U = 4;         // 5 bits per allocation
  localparam int CTX_DMRS_CS = 14;       // 4 bits per allocation
  localparam int CTX_UCI_ROWS = 22;      // 4 bits per allocation
  localparam int CTX_CB_SIZE = 30;       // 13 bits per allocation
  localparam int CTX_THR_SCALE = 56;     // 8 bits per allocation
  localparam int CTX_LLR_GAIN = 72;      // 8 bits per allocation
  localparam int CTX_NOISE = 88;         // 16 bits per allocation
  localparam int CTX_EST_VALID = 120;    // 1 bit per allocation
  localparam int CTX_W = 122;

  localparam logic [1:0] MODE_ONE_240 = 2'd0;
  localparam logic [1:0] MODE_ONE_120 = 2'd1;
  localparam logic [1:0] MODE_TWO_120 = 2'd2;

  function automatic logic [1:0] ctx_alloc_mode(input logic [CTX_W-1:0] ctx);
    return ctx[CTX_ALLOC_MODE +: 2];
  endfunction

  function automatic logic ctx_two_allocs(input logic [CTX_W-1:0] ctx);
    return ctx[CTX_ALLOC_MODE +: 2] == MODE_TWO_120;
  endfunction

  // Subcarriers of one allocation: 240 in mode 0, else 120
  function automatic logic ctx_m240(input logic [CTX_W-1:0] ctx);
    return ctx[CTX_ALLOC_MODE +: 2] == MODE_ONE_240;
  endfunction

  function automatic logic ctx_qam16(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_QAM16 + alloc];
  endfunction

  function automatic logic [4:0] ctx_dmrs_u(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_DMRS_U + 5 * alloc +: 5];
  endfunction

  function automatic logic [3:0] ctx_dmrs_cs(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_DMRS_CS + 4 * alloc +: 4];
  endfunction

  function automatic logic [3:0] ctx_uci_rows(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_UCI_ROWS + 4 * alloc +: 4];
  endfunction

  function automatic logic [12:0] ctx_cb_size(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_CB_SIZE + 13 * alloc +: 13];
  endfunction

  function automatic logic [7:0] ctx_thr_scale(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_THR_SCALE + 8 * alloc +: 8];
  endfunction

  function automatic logic [7:0] ctx_llr_gain(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_LLR_GAIN + 8 * alloc +: 8];
  endfunction

  function automatic logic [15:0] ctx_noise(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_NOISE + 16 * alloc +: 16];
  endfunction

  function automatic logic ctx_est_valid(input logic [CTX_W-1:0] ctx, input logic alloc);
    return ctx[CTX_EST_VALID + alloc];
  endfunction

endpackage
