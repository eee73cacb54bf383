`timescale 1ns/1ps

module reset_x_tb;
  import aulrx_pkg::*;

  localparam real CLK_PERIOD = 0.93;
  localparam int CORE_RESET_CYCLES = 16;   // minimum rst_n length in clk cycles
  localparam int AXI_RESET_CYCLES = 8;     // minimum axi_rst_n length in axi_clk cycles
  localparam int CHECK_CYCLES = 300;       // past the combiner's 256-cycle drain after a core reset

  // PORTS
  `include "netlist_ports.svh"

  aulrx dut (.*);

  // CLOCKS
  // axi_clk is clk divided by two and rises with every second clk edge. Both
  // change in one statement list, so neither leads the other in time.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 16;
  logic [0:CONTROLS-1][1:0] control;
  string control_name [CONTROLS] = '{
    "re_ready", "harq_rd_valid", "harq_rd_new", "harq_rsp_ready", "harq_wr_valid",
    "dec_valid", "dec_last", "uci_valid", "uci_cot_share", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};

  assign control = {
    {1'b0, re_ready}, {1'b0, harq_rd_valid}, {1'b0, harq_rd_new}, {1'b0, harq_rsp_ready},
    {1'b0, harq_wr_valid}, {1'b0, dec_valid}, {1'b0, dec_last}, {1'b0, uci_valid}, {1'b0, uci_cot_share},
    {1'b0, s_axi_awready}, {1'b0, s_axi_wready}, {1'b0, s_axi_bvalid}, s_axi_bresp,
    {1'b0, s_axi_arready}, {1'b0, s_axi_rvalid}, s_axi_rresp};

  // Data outputs are reported but do not fail the check.
  localparam int DATA = 13;
  logic [0:DATA-1] data_unknown;
  string data_name [DATA] = '{
    "harq_rd_addr", "harq_rd_len", "harq_rd_tag", "harq_wr_addr", "harq_wr_data",
    "dec_data", "dec_beat", "dec_ue", "dec_harq", "s_axi_rdata",
    "uci_alloc", "uci_ue", "uci_fields"};

  assign data_unknown = {
    $isunknown(harq_rd_addr), $isunknown(harq_rd_len), $isunknown(harq_rd_tag),
    $isunknown(harq_wr_addr), $isunknown(harq_wr_data), $isunknown(dec_data),
    $isunknown(dec_beat), $isunknown(dec_ue), $isunknown(dec_harq), $isunknown(s_axi_rdata),
    $isunknown(uci_alloc), $isunknown(uci_ue),
    $isunknown({uci_harq, uci_rv, uci_ndi, uci_start_sym, uci_end_sym})};

  // RESET AND CHECK
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int data_unknown_count [DATA];

  initial begin
    int failed;
    string names;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {re_valid, re_data, re_sym, re_alloc} = '0;
    {harq_rd_ready, harq_rsp_valid, harq_rsp_data, harq_rsp_tag, harq_wr_ready, dec_ready} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;

    // Both resets are held for their minimum length, 16 clk cycles being
    // exactly 8 axi_clk cycles, and released between clock edges.
    repeat (CORE_RESET_CYCLES > 2 * AXI_RESET_CYCLES ? CORE_RESET_CYCLES : 2 * AXI_RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end

    // Outputs are sampled between clk edges from the release on.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_count[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
      for (int index = 0; index < DATA; index++) begin
        data_unknown_count[index] += data_unknown[index];
      end
    end

    // VERDICT
    failed = 0;
    names = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown %s in %0d of %0d cycles, first in cycle %0d after release",
                 control_name[index], unknown_count[index], CHECK_CYCLES, first_unknown[index]);
        failed++;
        names = {names, " ", control_name[index]};
      end else begin
        $display("known %s", control_name[index]);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      $display("data %s unknown in %0d of %0d cycles", data_name[index], data_unknown_count[index],
               CHECK_CYCLES);
    end
    if (failed != 0) begin
      $display("RESETX FAIL%s", names);
    end else begin
      $display("RESETX PASS");
    end
    $finish;
  end

endmodule
