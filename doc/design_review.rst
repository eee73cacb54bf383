Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. R1 to
R7 come from the first review and were fixed in the plan before any RTL.
S1 to S5 come from a second reading of the plan and were fixed in the
specification and the RTL as they were written. C1 to C6 come from reading
the reports of the first full pass to GDS, with the RTL frozen, and were
fixed in the layout flow, the testbench or the documents. F1 to F5 come from
reading release 1.0 as the block's users receive it, and were answered on
the released layout, with the RTL, constraints and layout scripts as
released. No requirement was eased.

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
   * - C1
     - The ``axi_clk`` delay chain was sized on estimated wires that put the
       ``clk`` tree 27 ps late, so the two clocks' registers ended 36 ps
       apart at the slow corner and 12 ps at the fast one, on paths timed in
       one ``clk`` period.
     - medium
     - A stage on the routed database times every threshold voltage mix of
       the chain on extracted wires, one corner at a time, and keeps the
       closest. The port clock check fails over 10 ps.
     - ``make port-clocks`` on the released layout: 5.0 ps slow, 6.0 ps
       fast; fails on a copy with a slow chain
   * - C2
     - Hold repair added 6,501 buffers. 2,775 were needed at neither corner,
       and 3,613 sat on scan hops between flops of different clock gates.
     - low
     - Repair only ends that miss the margin, stitch each gate's flops
       together, feed far SRAM clock buffers from above the leaf.
     - ``make hold-buffers``: 1,989 buffers, 159 um2
   * - C3
     - The global router's tightest area, in the staging channel, read 101%
       of what detailed routing can fill: 139 pins a macro on a 42 um edge
       and 530 nets along a 14 um channel.
     - low
     - Channel widened to 20 um within the frozen outline. 95%, short of
       the 90% aimed for; the remaining cause is in the frozen RTL.
     - global route of the released layout; detailed routing with no
       violation
   * - C4
     - Sign-off's DRC judges 122 of the die's 609 windows, so a fault class
       could sit in windows never drawn.
     - medium
     - Four more draws on the released layout with other seeds.
     - done: draws of seeds 2, 3, 4 and 5 on the released layout judged,
       with the release run's own draw, 357 of 609 windows and found no
       judged marker (run record Closure on the frozen outline, section
       Sampled checks); 252 windows were never drawn
   * - C5
     - A mutant that delays one HARQ read request a pass survived, because
       no document gave a cycle for a request.
     - low
     - The interface specification states the request timing that the RTL
       has, and the testbench checks every request against it.
     - sign-off mutants check: 29 of 30 and 17 of 20; seeds 2 and 3 still
       miss a bar
   * - C6
     - The specification called one combiner lane no nearer the plan than
       two, which is 7% nearer.
     - low
     - Reworded, with the reasons two lanes stay and the frozen 149,392
       cells as the corrected planned size.
     - reading of the specification
   * - F1
     - CI took 35 minutes against the 20 aimed for, because it also built
       the layout to GDS, the views and the final netlist's checks.
     - medium
     - CI runs only the checks asked of every landing, in two lanes side by
       side at fixed thread counts. The layout checks and the bad cases
       that read the routed database run in ``make signoff``.
     - dry run of ``.ci/run`` on a clean clone of 10db652: 9 of 9 checks
       passed in 621 s
   * - F2
     - Survivors 93 and 94 of the seed 2 mutant draw and 21 of seed 3, all
       in the IDFT, were not analysed, and the reasons for the other
       survivors rested on the RTL alone.
     - medium
     - 93 and 94 proved to change nothing their module's outputs depend
       on, and 21 for the radix-3 and radix-5 stages given whole blocks of
       15. Every other survivor recorded with all twelve runs. None reaches
       a port, so no check could be added and both draws still miss one bar.
     - ``make mutant-proofs`` in CI; seeds 2 and 3 drawn again, 13 of 20
       and 24 of 30 (run record Mutant draws)
   * - F3
     - 252 of the die's 609 windows were never judged by a DRC draw.
     - medium
     - Twelve more draws, then the flow's deck run on every window that no
       draw judged. The draw favours windows with many cells, so draws
       alone stop near 80%.
     - done in part: 17 draws judged 486 windows (79.8%) with no judged
       marker, below the 90% aimed for; ``make drc-rest`` ran the other 123
       with no judged marker (run record Closure on the frozen outline,
       section Sampled checks)
   * - F4
     - The deck finds M4.W.3 and M4.S.2 markers inside the SRAMs, in
       windows that sign-off's draws hardly ever reach.
     - low
     - Every one lies on an M4 pin of the SRAM abstract (the VIA45 landings
       take the 96 nm supply pins' height), so they are counted and not
       judged inside the SRAM outline, where the abstract obstructs M4. The
       top must check the layout merged with the SRAMs' own layouts.
     - ``make drc-rest``; integration notes
   * - F5
     - The README gave 33 GB for the whole run's largest process, and a
       clean-checkout run held 36.1 GB.
     - low
     - The README gives the range.
     - whole run of 0673674: largest process 36.8 GB at ``-j 2``; at ``-j 4``
       the kernel ended the first attempt with 46.7 GB in use
