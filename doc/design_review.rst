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
released. E1 to E20 come from a reading of the release 1.1 change (the
``uci_cot_share`` output as a functional ECO) by a reader who had only the
requirements, the specification and the proposed specification text and
ECO steps, before the patch was written. P1 to P10 come from a reading of
the release 1.2 power plan (run record Power analysis, section Plan) by a
reader who had only the requirements, the specification and the plan,
before any RTL change for it. Make targets in rows up to E20 are named as
they stood when the row was written; the ECO's targets are those of commit
b080472. No requirement was eased.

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
   * - E1
     - A core reset whose first acting edge is the edge that ends the report
       phase. The proposed text gave both the reset and the load at that edge
       without an order, so a partial report (``uci_cot_share`` loaded,
       ``uci_valid`` low) was possible. The reset meant was not named.
     - high
     - The new register sits in the same reset branch as the other ``uci_``
       registers, so ``core_rst`` wins at any edge where it acts. The UCI
       unit section names ``core_rst`` and says it takes priority. A report
       loaded at the first edge that sees the reset, before ``core_rst``
       acts, comes out whole, as in 1.0.
     - ECO bench, reset runs around the report (verification notes);
       equivalence of the ECO netlist with the patched RTL
   * - E2
     - "The core reset sets them all to 0" fixes reset values of 1.0 outputs,
       and ``uci_end_sym`` = 0 lies outside 12 or 13.
     - medium
     - The frozen RTL resets every ``uci_`` register to 0, ``uci_end_sym``
       included. The interface specification now states it as the behaviour
       of both releases.
     - four-state reset check on the ECO netlist (``make eco-checks``)
   * - E3
     - The interface specification got only a table row. Hold, reset value
       and the AXI reset were missing, and "as sent" should read "as
       decoded".
     - medium
     - The AUL-UCI reports section states validity with ``uci_valid``, hold
       until the next report, reset to 0 by the core reset, no effect of the
       AXI reset, and "as decoded".
     - ECO bench checks ``uci_cot_share`` in every cycle
   * - E4
     - Steps 3 and 4 disagreed on where the copied cone stops, missed the
       logic from the register to the port, and ignored that the kit's flops
       have QN only.
     - high
     - The plan script takes the cones of both new endpoints (the register's
       data input and the new port) back to register and macro outputs and
       input ports, buffers passed through, and copies their cells with their
       own polarity, so a QN output joins exactly the net it joined in the
       resynthesized netlist. It stops on a removed register or on a released
       register whose fan-in changed. The whole cone is copied (45 cells),
       not a reused enable, so that the change follows the netlist.
     - ``make eco`` (plan report); equivalence of the ECO netlist with the
       patched RTL; sign-off equiv against the resynthesized netlist
   * - E5
     - Adding the flop to a 4,027-flop chain leaves chains of 4,028 and
       4,026, the scan enable connection and its 24-load limit were not
       given, and no chain list was written.
     - high
     - The new flop enters the shortest chain that holds a register of its
       clock leaf (chain 4, 4,026 to 4,027), takes its scan enable from the
       nearest ``scan_en`` buffer with fewer than 24 loads (9 after), and the
       ECO writes its own chain list.
     - scan flush of the ECO netlist through every chain (``make eco-
       checks``)
   * - E6
     - Hold can miss on arcs a buffer on the data input cannot mend (the next
       flop's scan input, the output port), and only new paths were to be
       timed.
     - high
     - The ECO reports setup and hold through the new cells at placement, and
       sign-off times every path in both modes at both corners on the
       extracted ECO layout. No repair was needed, so no buffer was added. A
       miss would be mended on the net of its endpoint and counted in the
       goals.
     - ``make eco-timing`` and sign-off slack in the release 1.1 run: new
       paths 94.8 ps setup, 21.1 ps hold at worst (run record Release 1.1)
   * - E7
     - "Near its connections" did not fix the place of the port register, and
       the port buffer of the neighbouring outputs was not mentioned.
     - medium
     - The register takes the clock leaf of the other UCI port registers. The
       ``uci_`` outputs of 1.0 have no port buffer, each is driven by the
       inverter after its register, and the new output is built the same way,
       as the resynthesized netlist has it.
     - ``make port-clocks`` on the ECO layout; sign-off port budgets
   * - E8
     - "A free M5 track inside the span" was undefined and could sit beside
       ``clk``.
     - medium
     - The pin takes the first free M5 track east of the last 1.0 ``uci_``
       pin, clear of straps and pins by one pitch, with the 1.0 pin shape.
       Its x is in the integration notes.
     - abstract check on the ECO views; sign-off pins
   * - E9
     - No layer rule for the new nets under the M6 and M7 straps, and no
       answer if detailed routing leaves faults.
     - medium
     - No rule added. Signal wires on M6 and M7 are routed in 1.0 too, the
       straps are special wires that the ECO does not touch, and the router
       finished with no fault. A fault left by the router stops the run at
       sign-off's routing check.
     - sign-off routing and DRC on the ECO layout; strap share on the ECO
       database
   * - E10
     - Routing every net that gains a load again in full moves the clock leaf
       and high-fanout nets.
     - medium
     - A cone input on a buffered net joins the buffer-tree net whose driver
       lies nearest the reference register, not the tree's root. The clock
       leaf is routed again in full, with its rule, because the router cannot
       add a pin to a routed net. The port registers' insertion delay is
       compared before and after.
     - ``make port-clocks`` on both layouts; frozen nets_rerouted goal
   * - E11
     - The frozen check contradicted the steps: fillers are removed, hold
       buffers would break a fixed count, and the exception list was short.
     - high
     - Sign-off's frozen check does not count filler and decap cells, which
       we confirmed on a trial of that check alone (0 removed). The goals are
       46 added, 0 removed, 0 moved and at most 91 rerouted nets, set from
       the plan before the whole run. The exceptions are the new pin and the
       new register. Nets are counted, not excepted.
     - sign-off frozen and goals (run record ECO for release 1.1); in the
       release 1.1 run 46 added, 0 removed, 0 moved, 87 rerouted (run record
       Release 1.1)
   * - E12
     - The ECO wrote no LEF, models, SDC, chain list or view checks, and the
       own checks were not run on it.
     - high
     - ``make signoff`` runs every own check, the views and the view checks
       on the ECO's results folder, then the whole sign-off of the ECO
       configuration.
     - ``make eco-checks`` (run record ECO for release 1.1), and the whole
       ``make release`` at b080472: every own check, bad case, view and view
       check passed on the ECO's layout, then SIGNOFF PASS (run record
       Release 1.1)
   * - E13
     - The new port's output delay holds only if the constraints name the UCI
       outputs by pattern.
     - medium
     - They do (``uci_*`` outputs in both modes), so the constraints are
       unchanged.
     - sign-off constrained and port checks
   * - E14
     - The bench plan would not kill a patch that loads on every report, one
       that loads ``a8``, stuck values or a missing reset.
     - high
     - The patched bench checks ``uci_cot_share`` in every cycle against the
       last report, with undetected allocations after detected ones, ``a8``
       unlike ``a9`` and both values of ``a9`` in every run. The five faulty
       patches must each fail it.
     - ``make eco-bench-bad``; sign-off bench, coverage and mutants on the
       ECO configuration
   * - E15
     - Documents kept 1.0 figures (pin and port counts, chain lengths, port
       registers).
     - medium
     - The integration notes, README and release notes give the 1.1 figures
       with the run that made them.
     - run record ECO for release 1.1
   * - E16
     - The ID register stays 0x41554C01, so software cannot tell 1.1 from
       1.0.
     - low
     - Kept, since a new constant would widen the ECO into the register
       file's read path. The release notes say so.
     - release notes
   * - E17
     - The integration notes did not say what a top with four 1.0 copies must
       do.
     - medium
     - The integration notes list the move from 1.0 to 1.1.
     - integration notes, section Moving from 1.0 to 1.1
   * - E18
     - Wording: a load given by a cycle, functional mode only, and sentences
       joined by colons.
     - low
     - The UCI unit section gives the loading edge and functional mode.
     - none (text)
   * - E19
     - The 1.0 rebuild was asserted, not checked, and the register comparison
       used the synthesized netlist only.
     - low
     - ``make layout-digest`` gives the 1.0 digests on every rebuild. The
       plan also checks that every register of both netlists is in the
       released final netlist.
     - ``make layout-digest``; ``make eco``
   * - E20
     - Threshold voltage and drive of the new cells were not given and the
       SLVT share not measured again.
     - low
     - The cells keep the masters of the resynthesized netlist (the register
       is SDFHx1 RVT, as its neighbours). The SLVT share is measured on the
       ECO layout.
     - ``make eco-checks`` (SLVT 7.26%)
   * - P1
     - An SRAM gate's enable is the chip enable of the same cycle, which
       reaches the gate ahead of the macro's clock by the gate's delay, so
       the enable path has less time than the chip enable had. A registered
       enable would pass the edge after the access, and a lone read would
       return the old word.
     - medium
     - The enable stays the chip enable of the access cycle. Its setup at
       the gate is timed at the slow corner, and a macro whose gate misses
       it goes back to its unit's gate.
     - sign-off slack on the 1.2 layout; combiner unit bench with gated
       macros
   * - P2
     - The trial's 5.1 mW was counted as measured with only the flow's
       timer behind it. Each enable that ends at a gate loses the gate's
       delay and the tree behind it, and larger gate sets put more of the
       tree behind the gates, which costs OCV on paths between gated and
       free branches.
     - medium
     - Every step is judged by sign-off's slack check in both modes at both
       corners before its saving is counted, and the record names the
       figures that are only estimates.
     - sign-off slack on the 1.2 layout
   * - P3
     - The radix-3 stage reads three taps and writes two results back into
       its chain in a step, and the radix-5 stage reads a whole block, so a
       circular buffer with one write at the pointer does not fit them; with
       a free-running pointer the radix-5 block start depends on the steps
       between symbols.
     - medium
     - The circular buffer is used in the four radix-2 stages only (8,250
       of the 8,950 line flops). The radix-3 and radix-5 chains stay shift
       registers, and the plan says so.
     - IDFT unit bench (22,536 points at both sizes); top-level bench
   * - P4
     - The radix-2 line's output was a flop and is now a multiplexer of up
       to 120 inputs in front of the butterfly and the rotation, on one-cycle
       paths. Its area (about 10,400 two-input equivalents over all lines)
       was not counted.
     - medium
     - The paths are timed on the layout. A read register per stage,
       loaded in the cycle after each step, is the fallback if they miss.
       The cell count is taken from synthesis.
     - sign-off slack on the 1.2 layout; synthesis cell count
   * - P5
     - The SRAM gates' saving was taken as the abstract's part less the
       chip-enable share, which counts 0.13 to 0.14 mW a macro that the
       clock edges do not explain and mixes the RE window with the whole
       workload.
     - low
     - The estimate is about 14.8 mW, from the clock edges saved at 2.69 to
       2.70 pJ each, and is recorded apart as an estimate on the abstract.
     - sign-off power on the 1.2 layout
   * - P6
     - Steps 1 to 3 give 84.8% to 85.3% of the baseline, not about 86%; the
       gate count was 1,856 with the RTL's nine; the unit table left out
       two units; the trial stood on a smaller outline than 1.1's.
     - low
     - The record is corrected, and the saving is measured again on 1.1's
       outline.
     - run record Power analysis; sign-off power on the 1.2 layout
   * - P7
     - On 1.1's outline the smaller netlist starts at about 54%, so the
       floorplan check's band of 54% to 58% fails or passes by the order in
       which the steps land.
     - medium
     - The check holds the die to the outline file and faults only a
       utilization more than 2 points over 56%.
     - floorplan check in CI
   * - P8
     - Spare flops added after stitching are on no chain, which the
       interface specification's scan section did not allow.
     - low
     - The interface specification names the spare flops, which have tied
       clocks and inputs, as the only flops of no chain besides the
       synchronizers. The chain checks count the function's flops.
     - scan flush; structure check
   * - P9
     - With release 1.1's change folded into the source, a clean checkout
       can no longer rebuild the 1.0 layout and the ECO as ``make signoff``
       did.
     - medium
     - Releases 1.0 and 1.1 are rebuilt by ``make release`` in a checkout of
       their own commits. ``make signoff`` rebuilds release 1.1's final DEF
       from its commit, for the frozen check and the outline and grid
       comparisons.
     - release notes; ``make outline-pins-match``, ``make grid-match`` and
       sign-off frozen in ``make signoff``
   * - P10
     - The specification's rule of one gate per unit, enabled by the unit or
       by ``core_block``, no longer holds, and the SRAM gates had no reset
       term.
     - low
     - The rule now reads that a gate passes every edge at which a flop
       behind it takes its reset value, and names every kind of gate. The
       SRAM gates open on the unit's reset too.
     - bench reset runs; four-state reset check on the netlist
