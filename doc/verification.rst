Verification
============

The block is verified at the top level by one testbench (``tb/aulrx_tb.sv``)
that drives the RE port, the AXI4-Lite port and a model of the HARQ store, and
compares every UCI report, decoder beat and HARQ write with vectors from the
Python model. The vectors are written by ``tests/gen_bench_cases.py`` into
``tests/cases/bench/``. Outputs are compared in order and in content. Their
cycle of arrival is not compared, apart from the protocol checks on held
valids and the ready levels during reset.

Bench runs
----------

Each run is selected by ``+test=NAME``. All twelve together take about
5 s of simulation in the sign-off bench step, which takes about a minute with
its build. Sign-off allows twelve runs, so a new case must join an existing
run from now on.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it covers
   * - workload
     - four 240-subcarrier subframes at full RE rate, one per SNR, and the
       ``re_cycles`` figure
   * - alloc
     - two allocations and one, gaps on the RE port, random readies on every
       sink, a preloaded store, five transmissions of one block that saturate
       the soft values, and a stray response beat with a wrong tag
   * - rates
     - a spread of code block sizes, rates at the edges of the pass count, start
       and end symbol flags, a retransmission, and a pause of 1,500 cycles
       after the DMRS of subframe 0 so that the combiner waits idle for its
       first phasor
   * - uci_fail
     - no-match, below-threshold and CRC failures, a sequence error, a power
       step that drives the combiner and IDFT outputs to their limits,
       thresholds equal to the metric in QPSK and in 16QAM with two to five
       UCI rows, and the register script (unmapped addresses, strobes,
       clearing writes)
   * - core_reset
     - a core reset while an AUL-UCI is decoded and data symbols stream in
   * - axi_reset
     - an AXI reset at each clk edge of a write, then a register readback
   * - both_resets
     - both resets at their minimum length, at power-on and in mid-traffic
   * - reset_phases
     - a core reset at every clk edge of a register write and of a read
   * - idle_reset
     - each reset while every unit is idle with its clock gate closed
   * - reset_valid
     - resets with a beat waiting on ``re_valid`` and a write pending, in
       each phase of ``clk`` and ``axi_clk``
   * - reset_burst
     - a core reset with HARQ bursts outstanding at a slow store, then long
       stalls on the decoder and write ports
   * - groups
     - 26 subframes of 240 subcarriers back to back, one for each DMRS group
       that the workload does not use (1 to 24, 26 and 28), with every cyclic
       shift, QPSK and 16QAM, two to four passes, and one noise estimate in
       the reciprocal band that no other run reaches, then group codes 30 and
       31 and cyclic shifts 12 to 15 at both sizes

Coverage
--------

Line and branch coverage is measured by the sign-off coverage check, which
builds the testbench in Verilator with line coverage and runs all twelve
runs. It counts the RTL files of ``design.json``, each module once however
often it is instantiated. The testbench, the SRAM and clock-gate models and
the unit benches are not counted, because they are not part of the design.
Constant functions and code that parameters switch off (75 points) are not
counted either. The figures below come from

.. code-block:: sh

   signoff run signoff/aulrx.toml --only coverage -j 4 --out build/coverage/signoff

which took about a minute. Both bars are met.

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - percent
     - bar
   * - lines
     - 2,689 of 2,700
     - 99.6
     - 90
   * - branches
     - 1,186 of 1,193
     - 99.4
     - 90

Before the groups run the branches stood at 1,152 of 1,193 (96.6%). The
points still missed are listed below with the reason why no input reaches
them. None is excluded from the count.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - reason
   * - ``aulrx_pkg.sv`` ``ctx_est_valid``
     - no unit calls this function
   * - ``comb_walker.sv`` 221, ``soft_combiner.sv`` 644, ``uci_decoder.sv``
       178 (``default`` of the state case)
     - no transition enters the unused state codes (6 and 7 of the walker, 3
       of the job state, 7 of the decoder phase)
   * - ``idft_rotate.sv`` 52 and 54 (boundary entries 1 and 3 at 120 points)
     - at 120 points the power-of-two part has 8 points, so its rotations are
       multiples of 45 degrees and only entries 0 and 2 occur
   * - ``uci_accum.sv`` 95 and 97 (saturation)
     - a position of the AUL-UCI accumulator receives at most eight LLRs and
       stays within -64 to 56, so saturation needs a stream without its
       ``ucil_first``, which the demapper never sends

Mutant score
------------

The sign-off mutant draw was last run with all twelve bench runs
(``signoff run signoff/aulrx.toml --only mutants -j 4``, 14 minutes). Both
bars are met, and the groups run changed no verdict.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - caught before
     - caught after
   * - all modules
     - 26 of 30
     - 27 of 30
     - 29 of 30
   * - control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20

Two survivors were caught by new stimulus:

- 12, the combiner's rotation busy flag cleared one cycle after the request.
  The pause in the rates run leaves the combiner with no other reason to keep
  its clock, so the phasor returns while the clock is gated and the run hangs.
- 23, one accumulator pair of the AUL-UCI not written as the second pair of a
  16QAM RE. With two or three UCI rows the second pair is always odd, so the
  uci_fail run gained a 16QAM subframe with four and five rows at the
  threshold edge, which now misses a report.

Survivors
---------

We found no legal input that makes survivors 9, 91, 95 and 96 change a port
of the block. None of the five remaining was changed or excluded, and none is
proved equal by the sign-off analysis, which did not finish on a design of
this size. As a check of the reasoning below, we recorded every output of
the block but ``scan_out`` in every cycle of all twelve runs with each
survivor switched on. The records of 9, 91, 95 and 96 are identical to those
without a mutant. This is not a proof, because it covers only the bench's
inputs.

- 9, ``ready[0]`` stuck at 0 in the busy flag of the IDFT reorder buffer. The
  flag then misses exactly the cycle after a symbol's last pair is written
  while the reader is idle, because the reader starts in that same cycle.
  The IDFT clock enable is held in that cycle by the step that follows, since
  the last point leaving the pipeline always starts a flush step when the
  input is between symbols, and otherwise by the points of the next symbol
  still in the pipeline.
- 91, the tag register of the combiner output loading the bank bit in every
  cycle but the last correction step. The output bank then follows the next
  subcarrier's bank when that subcarrier is loaded directly behind. Two
  subcarriers of different banks are never adjacent, because the two DMRS
  symbols of the next subframe pass through the estimator in between.
- 95, the last-subcarrier flag of the reciprocal loaded in every cycle. The
  estimator then marks its weights as done one subcarrier (two cycles) early.
  The estimates are released only when the drift has also left the vectoring
  CORDIC, which is later than either, so the release cycle does not move.
- 96, ``req_sym`` stuck at 0 in the estimator's request sequence. The mutant
  sits in the next-state logic of ``req_sym`` alone, whose branch and whose
  default both leave it at 1 once set, so the register is unchanged.
- 105, the next value of ``first_written`` in the soft combiner inverted.
  The mutant sits on the output of the reset multiplexer, so it inverts the
  flag's next value in every cycle and not only at reset. The flag then
  reads 0 after every cycle in which a write of the pass is accepted and
  toggles in the others. The burst of the last visit of a pass's first beat
  waits for a cycle in which the flag reads 1. That can only delay it, so it
  still follows the first write of its pass.

  In the RTL the flag never holds that burst back. A job that is not refused
  has E of at least 2,100, which at most four passes of L = 3(K + 4) must
  cover, so K is at least 176 and R at least 6. A pass therefore requests at
  least 36 beats before that burst, and the credit rule lets the burst go
  only after at least five of them have moved into the output register. The
  second of them moves only when the first has been written.

  The mutant thus moves only the cycle of these one-beat bursts. In the runs
  with fixed readies and store latency they leave one or three cycles late
  and nothing else moves. In alloc, rates, uci_fail and
  reset_burst the random readies and latencies are drawn once a cycle, so
  the later traffic shifts too, by up to 68 cycles earlier or 32 later.
  Every run keeps the addresses, lengths, tags and order of the requests and
  the content of every write and decoder beat. The interface specification
  gives no bound on how soon a burst is issued, so the delay breaks no check
  of the bench, and catching the mutant would need a cycle reference for the
  read port. It stays a survivor.

Scan and reset checks on the netlist
------------------------------------

Two short checks run the final netlist (``6_final.v`` by default, any other
through ``NETLIST_FINAL``) in the simulator in four states, with the kit's
cell models, our SRAM models and no cell delays. The kit gives Verilog models
for its RVT cells only, so ``tests/scan/cell_variants.py`` writes each LVT and
SLVT cell as a wrapper of its RVT twin under ``build/scan``.

Scan flush
~~~~~~~~~~

``make scan-flush`` first traces the chains in the netlist itself.
``tests/scan/trace_chains.py`` starts at each ``scan_in`` port and follows
the chain from SI to QN, through any buffers and inverters, until it reaches
a ``scan_out`` port. It fails on a chain that breaks, forks, meets a flop
already on a chain or ends at another chain's output, on a chain whose flops
do not share one clock port, on a chain whose order differs from the order
the stitching step wrote (``reports/chains.txt``), on any flop or latch left
off the chains other than the four reset synchronizer stages, and on any SE
pin of a flop or clock gate that is not driven from ``scan_en`` through
buffers. Every flop on the chain inverts through QN, so a chain of odd length
returns the complement of its input.

The flush bench (``tests/scan/scan_flush_tb.sv``) then reads the traced
length and polarity of each chain. It holds ``scan_en`` high, drives both
clock ports from one 100 MHz clock, as the tester does in shift mode, and
shifts into all nine chains at once. Each chain gets 0011 and then random bits
of its own, for the longest chain plus 100 cycles (4,127 cycles), and every
``scan_out`` must return its input exactly the chain's length later with the
chain's polarity. A stuck flop, a chain one flop short or long, and two
chains crossed all show as mismatches. Because the gated flops only shift if
their gate is open, the flush also shows that ``scan_en`` opens every clock
gate.

The report is ``build/aulrx/reports/scan_flush.txt`` and its last line is
``SCAN PASS`` or ``SCAN FAIL`` with the trace's and the flush's verdicts.

Reset from unknown
~~~~~~~~~~~~~~~~~~

``make reset-x`` covers item R1 of the design review, a clock gate closed
during reset.
The bench (``tests/scan/reset_x_tb.sv``) starts the netlist with every flop
and SRAM word unknown, runs ``clk`` at 930 ps and ``axi_clk`` at half that
rate, holds ``scan_en`` and every input at 0, and holds ``rst_n`` and
``axi_rst_n`` low together for their minimum length (16 ``clk`` cycles, which
is 8 ``axi_clk`` cycles). After the release it samples the outputs between
``clk`` edges for 300 cycles, which is past the combiner's drain after a core
reset. The control outputs must never be unknown:

- ``re_ready``, ``harq_rd_valid``, ``harq_rd_new``, ``harq_rsp_ready``,
  ``harq_wr_valid``, ``dec_valid``, ``dec_last``, ``uci_valid``
- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``,
  ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``

Each unknown control output is named in
``build/aulrx/reports/reset_x.txt``, whose last line is ``RESETX PASS`` or
``RESETX FAIL`` with the names. The data outputs are listed with the number
of cycles they were unknown, but they do not fail the check.

Results
~~~~~~~

Both checks were run on the routed netlist of the current flow (156,646
cells, 32,352 flops) and on the stitched netlist before the clock tree, with
the same results. The run times are for three simulator threads.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run time
   * - chain trace
     - eight ``clk`` chains of 4,026 and 4,027 flops and one ``axi_clk`` chain
       of 136, as stitched, and only the four synchronizer stages off the
       chains
     - 6 s
   * - flush
     - every chain returns its pattern at its length, the chains of odd
       length inverted (``SCAN PASS``)
     - 3 s with the build
   * - reset from unknown
     - ``RESETX FAIL harq_rd_new``, every other control output known from the
       release on
     - 1 s with the build

On that first routed netlist ``harq_rd_new`` stayed unknown until the
combiner's first read request, because its register in the soft combiner
had no reset. The register is now reset with the other HARQ read controls,
and on the final layout of the second whole sign-off run the check reports
``RESETX PASS`` and the flush ``SCAN PASS``.

The check depends on the reset length as it should. With a copy of the bench
that held ``rst_n`` for 2 ``clk`` cycles and ``axi_rst_n`` for one
``axi_clk`` cycle, every control output but ``re_ready`` and
``harq_rsp_ready`` stayed unknown. With ``rst_n`` held for 4 cycles the AXI
responses (``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``,
``s_axi_rresp``) stayed unknown, and from 6 cycles on only ``harq_rd_new``
did. These shorter resets were tried before the register got its reset.

Failing copies
~~~~~~~~~~~~~~

Both checks are run on copies of the netlist with a known fault, written by
``tests/scan/break_netlist.py`` under ``build/scan/broken``, and must fail
there. ``make scan-flush-broken`` leaves the SI pin of the flop at position
1,500 of chain 2 open, and in a second copy swaps the SI nets of position 100
of chain 0 and position 2,000 of chain 5. ``make reset-x-broken`` ties the
enable of the combiner's clock gate low, so that its flops never see a reset
edge, and expects ``harq_rd_valid`` among the unknown outputs. On the routed
netlist the cut chain fails the trace and the flush of chain 2, the crossed
chains end at each other's outputs and fail the flush of chains 0 and 5, and
the tied gate leaves ``harq_rd_valid``, ``harq_wr_valid``, ``dec_valid`` and
``dec_last`` unknown.

What they do not cover
~~~~~~~~~~~~~~~~~~~~~~

- Cell delays are off, so the shift's hold margins and the reset's timing are
  left to static timing in the ``shift`` and ``func`` modes.
- The flush shifts only. Capture with ``scan_en`` low, and the coverage of a
  test pattern set, are not simulated.
- The reset check applies both resets together, once, from an unknown start.
  Each reset alone, resets in mid-traffic and a random start state are
  covered by the bench runs on the RTL, not on the netlist.
- Only the outputs are judged. A flop that stays unknown without reaching a
  control output within 300 cycles is not found.
