// RE input link, subframe sequencing and the two subframe contexts.
module re_ingress
  import aulrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              block,
  input  logic              re_valid,
  output logic              re_ready,
  input  logic [BEAT_W-1:0] re_data,
  input  logic [3:0]        re_sym,
  input  logic              re_alloc,
  input  logic              cfg_enable,
  input  logic [CTX_W-1:0]  cfg_ctx,
  input  logic [1:0]        bank_free,
  output logic              sf_start,
  output logic              sf_bank,
  output logic              sc_valid,
  output logic [BEAT_W-1:0] sc_data,
  output logic              sc_dmrs,
  output logic [3:0]        sc_sym,
  output logic              sc_alloc,
  output logic [7:0]        sc_index,
  output logic              sc_last,
  output logic              sc_bank,
  input  logic              sc_dmrs_ready,
  input  logic              sc_data_ready,
  input  logic              est_wr,
  input  logic              est_bank,
  input  logic              est_alloc,
  input  logic [15:0]       est_noise,
  output logic [CTX_W-1:0]  ctx0,
  output logic [CTX_W-1:0]  ctx1,
  output logic              ev_seq_err
);

  // Beat with its counted position, as held in the buffer
  localparam int TAG_W = 16;
  localparam int ENTRY_W = BEAT_W + TAG_W;

  // PORT ACCEPT
  logic ready_q;
  logic accept;

  assign re_ready = ready_q & ~block;
  assign accept = re_valid & re_ready;

  // POSITION COUNTERS
  // They hold the position of the next beat that the port will accept.
  logic       idle;
  logic       bank;
  logic [1:0] mode;
  logic [3:0] pos_sym;
  logic       pos_alloc;
  logic [7:0] pos_index;
  logic       last_index;
  logic       last_alloc;
  logic       last_sym;
  logic       beat_bank;

  assign last_index = pos_index == ((mode == MODE_ONE_240) ? 8'd239 : 8'd119);
  assign last_alloc = (mode != MODE_TWO_120) | pos_alloc;
  assign last_sym = pos_sym == 4'd13;
  assign beat_bank = idle ? ~bank : bank;

  // The first beat is never the last of its symbol, so the stale mode is
  // harmless while idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      bank <= 1'b1;
      mode <= MODE_ONE_240;
      pos_sym <= '0;
      pos_alloc <= 1'b0;
      pos_index <= '0;
    end else if (accept) begin
      if (idle) begin
        idle <= 1'b0;
        bank <= ~bank;
        mode <= ctx_alloc_mode(cfg_ctx);
      end
      if (!last_index) begin
        pos_index <= pos_index + 8'd1;
      end else begin
        pos_index <= '0;
        if (!last_alloc) begin
          pos_alloc <= 1'b1;
        end else begin
          pos_alloc <= 1'b0;
          if (last_sym) begin
            pos_sym <= '0;
            idle <= 1'b1;
          end else begin
            pos_sym <= pos_sym + 4'd1;
          end
        end
      end
    end
  end

  // LINK REGISTER
  logic              link_valid;
  logic [BEAT_W-1:0] link_data;
  logic [3:0]        link_re_sym;
  logic              link_re_alloc;
  logic [3:0]        link_sym;
  logic              link_alloc;
  logic [7:0]        link_index;
  logic              link_last;
  logic              link_first;
  logic              link_bank;
  logic [ENTRY_W-1:0] link_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= re_data;
    link_re_sym <= re_sym;
    link_re_alloc <= re_alloc;
    link_sym <= pos_sym;
    link_alloc <= pos_alloc;
    link_index <= pos_index;
    link_last <= last_index;
    link_first <= idle;
    link_bank <= beat_bank;
  end

  assign link_entry = {link_bank, link_last, link_index, link_alloc, link_sym,
                       link_sym < 4'd2, link_data};

  // TAG CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_seq_err <= 1'b0;
    end else begin
      ev_seq_err <= link_valid & ((link_re_sym != link_sym) | (link_re_alloc != link_alloc));
    end
  end

  // SKID BUFFER
  // An output register and two entries behind it. The port ready is
  // registered and the link register sits in front, so the ready decision
  // must leave room for the beat in the link register and one more.
  logic               out_valid;
  logic [ENTRY_W-1:0] out_entry;
  logic [ENTRY_W-1:0] entry0;
  logic [ENTRY_W-1:0] entry1;
  logic [1:0]         held;
  logic               drain;
  logic               take;
  logic               shift;
  logic               to_out;
  logic               to_queue;
  logic               slot;
  logic               out_valid_next;
  logic [1:0]         held_next;
  logic [2:0]         room_used;

  assign drain = out_valid & (out_entry[BEAT_W] ? sc_dmrs_ready : sc_data_ready);
  assign take = ~out_valid | drain;
  assign shift = take & (held != 2'd0);
  assign to_out = take & (held == 2'd0) & link_valid;
  assign to_queue = link_valid & ~to_out;
  assign slot = (held == 2'd2) | ((held == 2'd1) & ~shift);

  assign out_valid_next = take ? ((held != 2'd0) | link_valid) : 1'b1;
  assign held_next = held - {1'b0, shift} + {1'b0, to_queue};
  assign room_used = {2'b00, out_valid_next} + {1'b0, held_next} + {2'b00, accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      held <= '0;
    end else begin
      out_valid <= out_valid_next;
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      out_entry <= entry0;
      entry0 <= entry1;
    end else if (to_out) begin
      out_entry <= link_entry;
    end
    if (to_queue & ~slot) begin
      entry0 <= link_entry;
    end
    if (to_queue & slot) begin
      entry1 <= link_entry;
    end
  end

  assign sc_valid = out_valid;
  assign {sc_bank, sc_last, sc_index, sc_alloc, sc_sym, sc_dmrs, sc_data} = out_entry;

  // READY
  // The next subframe may start only when enabled and its bank is free.
  // While idle the bank cannot change, so the next bank is ~bank.
  logic idle_next;
  logic start_allowed;

  assign idle_next = accept ? (~idle & last_index & last_alloc & last_sym) : idle;
  assign start_allowed = cfg_enable & bank_free[~bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (room_used <= 3'd2) & (~idle_next | start_allowed);
    end
  end

  // SUBFRAME CONTEXTS
  logic sf_copy;

  assign sf_copy = link_valid & link_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      sf_start <= 1'b0;
      sf_bank <= 1'b0;
    end else begin
      sf_start <= sf_copy;
      if (sf_copy) begin
        sf_bank <= link_bank;
      end
    end
  end

  logic [CTX_W-1:0] ctx_snapshot;

  always_comb begin
    ctx_snapshot = cfg_ctx;
    ctx_snapshot[CTX_NOISE +: 32] = '0;
    ctx_snapshot[CTX_EST_VALID +: 2] = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx0 <= '0;
      ctx1 <= '0;
    end else begin
      // Write each allocation's field at a fixed offset. Synthesis reads a
      // computed offset as a shift by a negative amount, which a simulation
      // of its netlist evaluates wrongly.
      for (int alloc = 0; alloc < 2; alloc++) begin
        if (est_wr & ~est_bank & (est_alloc == 1'(alloc))) begin
          ctx0[CTX_NOISE + 16 * alloc +: 16] <= est_noise;
          ctx0[CTX_EST_VALID + alloc] <= 1'b1;
        end
        if (est_wr & est_bank & (est_alloc == 1'(alloc))) begin
          ctx1[CTX_NOISE + 16 * alloc +: 16] <= est_noise;
          ctx1[CTX_EST_VALID + alloc] <= 1'b1;
        end
      end
      if (sf_copy & ~link_bank) begin
        ctx0 <= ctx_snapshot;
      end
      if (sf_copy & link_bank) begin
        ctx1 <= ctx_snapshot;
      end
    end
  end

endmodule
