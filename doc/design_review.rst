Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. R1 to
R7 come from the first review and were fixed in the plan before any RTL.
S1 to S5 come from a second reading of the plan and were fixed in the
specification and the RTL as they were written. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A clock gate closed by a zero enable during reset keeps its flops,
       which reset synchronously, from ever seeing a reset edge.
     - high
     - Every gate is held open by ``core_block`` while the core is in reset,
       and the minimum reset length covers it.
     - bench run with every unit idle; four-state reset simulation
   * - R2
     - The HARQ response had no ready, so a core reset in mid-burst let beats
       arrive into reset logic and a late tail joined the next burst. Credits
       that counted free entries only overflowed the output buffer.
     - high
     - Credits are free entries less beats outstanding. The response has a
       ready and a tag; after a core reset responses are drained and dropped
       for 256 cycles.
     - bench run with a core reset in mid-burst and long store latency
   * - R3
     - A HARQ beat can need several staging words (low code rate, or 16QAM
       whose interleaver spreads a beat over four symbols).
     - high
     - The demapper writes the bank in rate-matching order by
       read-modify-write. Repetition is combined in up to four passes, and
       more is refused.
     - bench runs at the lowest and highest code rate and a refused
       configuration; combiner unit bench
   * - R4
     - A registered ready is still high at the edge where the reset takes
       effect, so one beat or one AXI write is accepted into reset logic.
     - medium
     - Readies are registered low at the first edge, and the datapath
       resets from the next.
     - bench run with a reset asserted in each phase of both clocks
   * - R5
     - The single-port reorder macro cannot take one-point writes by
       read-modify-write, nor three or four lanes.
     - medium
     - Paired writes of consecutive outputs and one read per point, 0.75
       accesses a cycle at two lanes; ``COMBINER_LANES`` is 1 or 2.
     - the workload's ``re_cycles`` figure; IDFT unit bench
   * - R6
     - The first cell estimate could not hold the IDFT store, the UE table
       and the hold buffers, so the outline gave 64% utilization.
     - medium
     - The estimate is redone from synthesis, and the macros are placed
       relative to the outline.
     - the floorplan check in CI
   * - R7
     - The demapper and UCI decoder of subframe n would read the estimates
       that the estimator writes for subframe n+1.
     - low
     - The estimates are kept with each staging bank.
     - the workload, with a different noise level in each subframe
   * - S1
     - In QPSK a row has 24 LLRs in two words, and with start or end symbol
       trimming a row has gaps, so one new word per beat leaves a beat short
       or shifts later LLRs.
     - high
     - Consecutive words of the read order lie in different macros, and the
       combiner reads up to two new words a beat, skipping padding and the
       columns outside the start and end symbols.
     - combiner unit bench (QPSK, start and end symbols); bench code-rate run
   * - S2
     - Two allocations in one subframe from different UEs shared one noise
       estimate, threshold and phase drift, so one UE's data was corrected
       with the other's drift.
     - high
     - One set of estimates per allocation and bank, four in all, selected
       by the allocation tag.
     - bench run with two allocations of opposite drift and different SNR
   * - S3
     - An asynchronously asserted reset reached the ready registers and the
       datapath at different edges, so a beat could be accepted and lost.
     - medium
     - The synchronizers also synchronize the assertion, and every reset
       and gate override comes from the second stage.
     - bench run with a reset asserted in each phase; static timing of the
       synchronized reset
   * - S4
     - Nothing told the combiner or the store that a process carries a new
       transport block, so old LLRs were combined into a new block.
     - high
     - The combiner keeps the last NDI of each UE and process and marks the
       first pass of a new block; the store returns zeros for it.
     - bench run with new data and a retransmission on one process
   * - S5
     - A core reset could accept an AXI access into a register file that is
       already resetting, and leave an accepted access unanswered.
     - medium
     - The register file resets two edges after the datapath, once the
       AXI readies are low, and every accepted access gets a response,
       SLVERR if the reset cancelled it.
     - bench run with a core reset in each cycle of an AXI transfer
