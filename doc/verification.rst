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

Each run is selected by ``+test=NAME``. All eleven together take about
2 s of simulation on our machine, and the sign-off bench step about 35 s
with its build.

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

Mutant score
------------

The sign-off mutant draw was run with the bench alone (``--only
bench,mutants``). Both bars are met.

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
this size. As a check of the reasoning below, we recorded every port of the
block in every cycle of all eleven runs with each survivor switched on. The
records of 9, 91, 95 and 96 are identical to those without a mutant. This is
not a proof, because it covers only the bench's inputs.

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
- 105, the reset value of ``first_written`` in the soft combiner inverted.
  This one does change a port. In every run the HARQ read requests leave up
  to 68 cycles earlier or 32 cycles later than without the mutant, with the
  same addresses, lengths and tags in the same order, and every decoder beat
  and HARQ write keeps its content. The RTL clears the flag when a pass
  opens, before any read, so we expected no change and have not found why
  the timing moves. The bench compares outputs in order and content only, so
  catching it needs a cycle reference for the read port, which we do not
  have. It stays open.
