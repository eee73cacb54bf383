`timescale 1ns/1ps

module scan_flush_tb;
  import aulrx_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;   // 100 MHz tester clock
  localparam int MAX_CYCLES = 8192;

  // PORTS
  `include "netlist_ports.svh"

  aulrx dut (.*);

  // SHIFT CLOCK
  // The tester drives both clock ports from one 100 MHz clock in shift mode.
  logic shift_clk = 1'b0;
  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;
  assign clk = shift_clk;
  assign axi_clk = shift_clk;

  // CHAINS FROM THE TRACE
  int chain_length [SCAN_CHAINS];
  bit chain_invert [SCAN_CHAINS];
  int margin;
  int cycles;

  initial begin
    string case_file;
    int file;
    int chain;
    int length;
    int invert;

    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "FLUSH FAIL no case file (+case=FILE)");
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 100;
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "FLUSH FAIL cannot open %s", case_file);
    end
    for (int line = 0; line < SCAN_CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d\n", chain, length, invert) != 3 || chain != line) begin
        $fatal(1, "FLUSH FAIL line %0d of %s is not chain %0d", line + 1, case_file, line);
      end
      chain_length[chain] = length;
      chain_invert[chain] = invert[0];
    end
    $fclose(file);
  end

  // PATTERN
  // Each chain gets 0011 and then its own random bits, so a stuck flop, a
  // chain one flop short or long, and two chains crossed all show.
  bit pattern [SCAN_CHAINS][MAX_CYCLES];

  // SHIFT AND COMPARE
  int checked [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int first_mismatch [SCAN_CHAINS];

  initial begin
    int longest;
    int failed;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    scan_en = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_in = '0;
    {re_valid, re_data, re_sym, re_alloc} = '0;
    {harq_rd_ready, harq_rsp_valid, harq_rsp_data, harq_rsp_tag, harq_wr_ready, dec_ready} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;

    #1;
    longest = 0;
    foreach (chain_length[chain]) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES || longest == 0) begin
      $fatal(1, "FLUSH FAIL %0d shift cycles do not fit the bench", cycles);
    end

    void'($urandom(seed));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = cycle < 4 ? cycle[1] : 1'($urandom);
      end
      first_mismatch[chain] = -1;
    end

    // Scan data changes at the falling edge and is sampled before it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - chain_length[chain]] ^ chain_invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d length %0d invert %0d checked %0d mismatches %0d first_mismatch_cycle %0d",
               chain, chain_length[chain], chain_invert[chain], checked[chain], mismatches[chain],
               first_mismatch[chain]);
      if (mismatches[chain] != 0 || checked[chain] < margin) begin
        failed++;
      end
    end
    $display("shift cycles %0d", cycles);
    if (failed != 0) begin
      $display("FLUSH FAIL %0d of %0d chains", failed, SCAN_CHAINS);
    end else begin
      $display("FLUSH PASS");
    end
    $finish;
  end

endmodule
