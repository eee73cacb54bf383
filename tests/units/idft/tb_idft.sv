// Unit testbench of the IDFT against the model's vectors.
module tb_idft;
  import aulrx_pkg::*;

  localparam int MAX_WORDS = 65536;
  localparam int WATCHDOG = 1000000;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_POINT = 4'd1;
  localparam logic [3:0] OP_EXPECT = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS
  logic [CTX_W-1:0] ctx0 = '0;
  logic [CTX_W-1:0] ctx1 = '0;
  logic             in_valid = 1'b0;
  logic [15:0]      in_i = '0;
  logic [15:0]      in_q = '0;
  logic [3:0]       in_sym = '0;
  logic             in_alloc = 1'b0;
  logic [7:0]       in_index = '0;
  logic             in_last = 1'b0;
  logic             in_bank = 1'b0;

  // DESIGN, GATED AND FREE-RUNNING
  // The second copy runs on the ungated clock, so every output difference
  // points at a missing clock enable.
  logic        clk_en;
  logic        gclk;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [3:0]  out_sym;
  logic        out_alloc;
  logic [7:0]  out_index;
  logic        out_last;
  logic        out_bank;

  clock_gate u_gate (.clk(clk), .en(clk_en | rst), .test_en(1'b0), .gclk(gclk));

  idft u_dut (
    .clk       (gclk),
    .rst       (rst),
    .clk_en    (clk_en),
    .scan_en   (1'b0),
    .ctx0      (ctx0),
    .ctx1      (ctx1),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_sym    (in_sym),
    .in_alloc  (in_alloc),
    .in_index  (in_index),
    .in_last   (in_last),
    .in_bank   (in_bank),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_sym   (out_sym),
    .out_alloc (out_alloc),
    .out_index (out_index),
    .out_last  (out_last),
    .out_bank  (out_bank)
  );

  logic        free_clk_en;
  logic        free_valid;
  logic [15:0] free_i;
  logic [15:0] free_q;
  logic [3:0]  free_sym;
  logic        free_alloc;
  logic [7:0]  free_index;
  logic        free_last;
  logic        free_bank;

  idft u_free (
    .clk       (clk),
    .rst       (rst),
    .clk_en    (free_clk_en),
    .scan_en   (1'b0),
    .ctx0      (ctx0),
    .ctx1      (ctx1),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_sym    (in_sym),
    .in_alloc  (in_alloc),
    .in_index  (in_index),
    .in_last   (in_last),
    .in_bank   (in_bank),
    .out_valid (free_valid),
    .out_i     (free_i),
    .out_q     (free_q),
    .out_sym   (free_sym),
    .out_alloc (free_alloc),
    .out_index (free_index),
    .out_last  (free_last),
    .out_bank  (free_bank)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;
  int max_latency = 0;
  int max_timed_latency = 0;

  logic [79:0] expected [$];
  int          last_cycle [$];
  logic        last_timed [$];
  logic [7:0]  last_size [$];
  logic        previous_valid = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (out_valid !== free_valid || (out_valid && {out_i, out_q, out_sym, out_alloc, out_index, out_last,
          out_bank} !== {free_i, free_q, free_sym, free_alloc, free_index, free_last, free_bank})) begin
        fail("gated and free-running copies differ");
      end
      if (out_valid && previous_valid) begin
        fail("outputs in adjacent cycles");
      end
      if (out_valid) begin
        if (expected.size() == 0) begin
          fail("output without an expected point");
        end else begin
          logic [79:0] want;
          want = expected.pop_front();
          checks++;
          if (out_i !== want[15:0] || out_q !== want[31:16] || out_index !== want[39:32]
              || out_last !== want[40] || out_bank !== want[44] || out_alloc !== want[48]
              || out_sym !== want[55:52]) begin
            fail($sformatf("sym %0d alloc %0d index %0d: got (%0d, %0d) idx %0d last %0d bank %0d, want (%0d, %0d)",
                           want[55:52], want[48], want[39:32], $signed(out_i), $signed(out_q), out_index,
                           out_last, out_bank, $signed(want[15:0]), $signed(want[31:16])));
          end
        end
        if (out_last) begin
          if (last_cycle.size() == 0) begin
            fail("last output of a symbol that was never sent");
          end else begin
            int latency;
            logic timed;
            logic [7:0] size;
            latency = cycle - last_cycle.pop_front();
            timed = last_timed.pop_front();
            size = last_size.pop_front();
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (timed) begin
              if (latency > max_timed_latency) begin
                max_timed_latency = latency;
              end
              // Latency bound at one point every two cycles
              if (latency > 4 * int'(size) + 64) begin
                fail($sformatf("symbol of %0d points took %0d cycles", size, latency));
              end
            end
          end
        end
      end
      previous_valid <= out_valid;
    end
  end

  // VECTORS
  logic [79:0] vectors [MAX_WORDS];
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/idft/vectors.hex";
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      vectors[i] = {OP_END, 76'd0};
    end
    $readmemh(path, vectors);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    for (int i = 0; i < MAX_WORDS; i++) begin
      logic [79:0] command;
      command = vectors[i];
      if (command[79:76] == OP_END) begin
        break;
      end
      if (command[79:76] == OP_EXPECT) begin
        expected.push_back(command);
      end
      if (command[79:76] == OP_RESET) begin
        // Points still due are lost with the reset
        expected.delete();
        last_cycle.delete();
        last_timed.delete();
        last_size.delete();
        rst <= 1'b1;
        repeat (int'(command[75:60])) @(negedge clk);
        rst <= 1'b0;
      end
      if (command[79:76] == OP_POINT) begin
        repeat (int'(command[75:60])) @(negedge clk);
        if (command[44]) begin
          ctx1[CTX_ALLOC_MODE +: 2] <= command[57:56];
        end else begin
          ctx0[CTX_ALLOC_MODE +: 2] <= command[57:56];
        end
        in_valid <= 1'b1;
        in_i <= command[15:0];
        in_q <= command[31:16];
        in_index <= command[39:32];
        in_last <= command[40];
        in_bank <= command[44];
        in_alloc <= command[48];
        in_sym <= command[55:52];
        @(negedge clk);
        in_valid <= 1'b0;
        if (command[40]) begin
          last_cycle.push_back(cycle);
          last_timed.push_back(command[41]);
          last_size.push_back(8'(int'(command[39:32]) + 1));
        end
      end
    end

    fork
      wait (expected.size() == 0);
      repeat (4000) @(negedge clk);
    join_any
    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d expected points never came out", expected.size()));
    end
    if (clk_en !== 1'b0 || free_clk_en !== 1'b0) begin
      fail("clock enable still high with nothing left to do");
    end
    $display("idft: %0d points checked, %0d errors", checks, errors);
    $display("idft: at most %0d cycles from a symbol's last input to its last output (%0d at full rate)",
             max_latency, max_timed_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
