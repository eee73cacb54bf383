// LTE uplink DMRS base sequences with cyclic shift, one reference a cycle at most.
module dmrs_gen (
  input  logic        clk,
  input  logic        rst,
  output logic        clk_en,
  input  logic        start,
  output logic        start_ready,
  input  logic [4:0]  u,
  input  logic [3:0]  cs,
  input  logic        m240,
  output logic        ref_valid,
  input  logic        ref_ready,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q,
  input  logic        rot_req,     // rotation of rot_angle for the combiner's phasor
  output logic        rot_ready,
  input  logic [15:0] rot_angle,
  output logic        rot_valid    // result on ref_i, ref_q
);

  // ZADOFF-CHU ROOT FOR v = 0
  function automatic logic [7:0] root_of(input logic [4:0] group, input logic m240_in);
    logic [7:0] root;
    case (group)
      5'd0:  root = m240_in ? 8'd8 : 8'd4;
      5'd1:  root = m240_in ? 8'd15 : 8'd7;
      5'd2:  root = m240_in ? 8'd23 : 8'd11;
      5'd3:  root = m240_in ? 8'd31 : 8'd15;
      5'd4:  root = m240_in ? 8'd39 : 8'd18;
      5'd5:  root = m240_in ? 8'd46 : 8'd22;
      5'd6:  root = m240_in ? 8'd54 : 8'd26;
      5'd7:  root = m240_in ? 8'd62 : 8'd29;
      5'd8:  root = m240_in ? 8'd69 : 8'd33;
      5'd9:  root = m240_in ? 8'd77 : 8'd36;
      5'd10: root = m240_in ? 8'd85 : 8'd40;
      5'd11: root = m240_in ? 8'd93 : 8'd44;
      5'd12: root = m240_in ? 8'd100 : 8'd47;
      5'd13: root = m240_in ? 8'd108 : 8'd51;
      5'd14: root = m240_in ? 8'd116 : 8'd55;
      5'd15: root = m240_in ? 8'd123 : 8'd58;
      5'd16: root = m240_in ? 8'd131 : 8'd62;
      5'd17: root = m240_in ? 8'd139 : 8'd66;
      5'd18: root = m240_in ? 8'd146 : 8'd69;
      5'd19: root = m240_in ? 8'd154 : 8'd73;
      5'd20: root = m240_in ? 8'd162 : 8'd77;
      5'd21: root = m240_in ? 8'd170 : 8'd80;
      5'd22: root = m240_in ? 8'd177 : 8'd84;
      5'd23: root = m240_in ? 8'd185 : 8'd87;
      5'd24: root = m240_in ? 8'd193 : 8'd91;
      5'd25: root = m240_in ? 8'd200 : 8'd95;
      5'd26: root = m240_in ? 8'd208 : 8'd98;
      5'd27: root = m240_in ? 8'd216 : 8'd102;
      5'd28: root = m240_in ? 8'd224 : 8'd106;
      5'd29: root = m240_in ? 8'd231 : 8'd109;
      5'd30: root = m240_in ? 8'd0 : 8'd0;
      default: root = m240_in ? 8'd8 : 8'd4;
    endcase
    return root;
  endfunction

  logic advance;
  logic busy;
  logic m240_r;
  logic [7:0] last_n;
  logic [7:0] n;
  logic [7:0] zc_len;
  logic [7:0] root;
  logic [3:0] shift_step;
  logic [3:0] shift_phase;    // cs n mod 12
  logic [7:0] zc_index;       // n mod N_ZC
  logic [7:0] zc_phase;       // q n'(n'+1)/2 mod N_ZC
  logic [7:0] zc_step;        // q (n'+1) mod N_ZC

  logic out_valid;
  logic out_rot;

  // A rotation leaves the CORDIC without waiting for ref_ready
  assign advance = !out_valid || out_rot || ref_ready;
  assign start_ready = !busy;
  assign ref_valid = out_valid && !out_rot;
  assign rot_valid = out_valid && out_rot;

  // INDEX STATE
  logic [4:0] shift_sum;
  logic [8:0] zc_phase_sum;
  logic [8:0] zc_step_sum;

  assign shift_sum = {1'b0, shift_phase} + {1'b0, shift_step};
  assign zc_phase_sum = {1'b0, zc_phase} + {1'b0, zc_step};
  assign zc_step_sum = {1'b0, zc_step} + {1'b0, root};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (!busy) begin
      busy <= start;
    end else if (advance && n == last_n) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && start) begin
      m240_r <= m240;
      last_n <= m240 ? 8'd239 : 8'd119;
      zc_len <= m240 ? 8'd239 : 8'd113;
      root <= root_of(u, m240);
      shift_step <= (cs >= 4'd12) ? cs - 4'd12 : cs;
      n <= '0;
      shift_phase <= '0;
      zc_index <= '0;
      zc_phase <= '0;
      zc_step <= root_of(u, m240);
    end else if (busy && advance) begin
      n <= n + 8'd1;
      shift_phase <= (shift_sum >= 5'd12) ? 4'(shift_sum - 5'd12) : shift_sum[3:0];
      if (zc_index == zc_len - 8'd1) begin
        zc_index <= '0;
        zc_phase <= '0;
        zc_step <= root;
      end else begin
        zc_index <= zc_index + 8'd1;
        zc_phase <= (zc_phase_sum >= {1'b0, zc_len}) ? 8'(zc_phase_sum - {1'b0, zc_len}) : zc_phase_sum[7:0];
        zc_step <= (zc_step_sum >= {1'b0, zc_len}) ? 8'(zc_step_sum - {1'b0, zc_len}) : zc_step_sum[7:0];
      end
    end
  end

  // PHASE AS A FRACTION OF 12 N_ZC
  logic        issue_valid;
  logic [3:0]  issue_shift;
  logic [7:0]  issue_zc;
  logic        issue_m240;
  logic        frac_valid;
  logic [11:0] fraction;
  logic        frac_m240;
  logic        prod_valid;
  logic [40:0] product_full;
  logic [16:0] product;       // bits 38:22 of the scaled fraction

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      frac_valid <= 1'b0;
      prod_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= busy;
      frac_valid <= issue_valid;
      prod_valid <= frac_valid;
    end
  end

  logic [12:0] twelve_len;
  logic [12:0] frac_sum;

  assign twelve_len = issue_m240 ? 13'd2868 : 13'd1356;
  assign frac_sum = 13'(issue_shift) * (issue_m240 ? 13'd239 : 13'd113) + twelve_len - 13'({issue_zc, 3'd0}) - 13'({issue_zc, 2'd0});

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_shift <= shift_phase;
      issue_zc <= zc_phase;
      issue_m240 <= m240_r;
      fraction <= (frac_sum >= twelve_len) ? 12'(frac_sum - twelve_len) : frac_sum[11:0];
      frac_m240 <= issue_m240;
      product <= product_full[38:22];
    end
  end

  // Scale 2^39 / (12 N_ZC): rounding the product at bit 23 gives round(65536 j / (12 N_ZC)) exactly
  assign product_full = 41'(fraction) * (frac_m240 ? 41'd191686128 : 41'd405424642);

  // I/Q BY ROTATION
  // Rotations for the combiner enter only while no sequence is on its way
  // through the phase stages.
  logic [15:0] phase;
  logic        rot_go;

  assign phase = product[16:1] + 16'(product[0]);
  assign rot_ready = advance && !busy && !start && !issue_valid && !frac_valid && !prod_valid;
  assign rot_go = rot_req && rot_ready;

  cordic u_cordic (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .in_valid  (prod_valid || rot_go),
    .in_phase  (rot_go ? rot_angle : phase),
    .in_tag    (rot_go),
    .out_valid (out_valid),
    .out_tag   (out_rot),
    .out_i     (ref_i),
    .out_q     (ref_q)
  );

  // CLOCK ENABLE
  logic [3:0] in_flight;

  logic item_in;
  logic item_out;

  assign item_in = (busy && advance) || rot_go;
  assign item_out = out_valid && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else if (item_in && !item_out) begin
      in_flight <= in_flight + 4'd1;
    end else if (!item_in && item_out) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  assign clk_en = start || rot_req || busy || in_flight != 4'd0;

endmodule
