Verification
============

The block is verified at the top level by one testbench (``tb/aulrx_tb.sv``)
that drives the RE port, the AXI4-Lite port and a model of the HARQ store, and
compares every UCI report, decoder beat and HARQ write with vectors from the
Python model. The vectors are written by ``tests/gen_bench_cases.py`` into
``tests/cases/bench/``. Outputs are compared in order and in content. Their
cycle of arrival is not compared, apart from the protocol checks on held
valids, the ready levels during reset and the timing of HARQ read requests
(below).

Bench runs
----------

Each run is selected by ``+test=NAME``. All twelve together take about
6 s of simulation in the sign-off bench step, which takes about three minutes
with its build. Sign-off allows twelve runs, so a new case must join an
existing run.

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
     - a spread of code block sizes down to R = 7, rates at the edges of the
       pass count, start and end symbol flags, a retransmission, and a pause
       of 1,500 cycles after the DMRS of subframe 0 so that the combiner waits
       idle for its first phasor
   * - uci_fail
     - no-match, below-threshold and CRC failures, a sequence error, a power
       step that drives the combiner and IDFT outputs to their limits,
       thresholds equal to the metric in QPSK and in 16QAM with two to five
       UCI rows, a 16QAM allocation 1 that sends nothing beside a detected
       allocation 0, an exactly zero 16QAM subframe while a UE entry holds
       RNTI 0, and the register script (unmapped addresses, strobes,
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
     - each reset while every unit is idle with its clock gate closed, the
       configuration written over all ones and read back, and every
       configuration register read as 0 after a core reset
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

Read request timing
-------------------

The combiner issues each HARQ read burst as soon as its credit allows, and
the interface specification (HARQ soft-buffer store, read request timing)
states that rule from the ports. We wrote the rule down from the RTL as it
stands, and the RTL was not changed. The bench follows it in every run:

- It counts beats requested, write beats presented and write beats accepted
  since the last core reset, and the bursts whose last response beat has
  been taken with the tag of the oldest burst.
- It predicts the next burst (address and length) from the expected writes.
  The generator marks each expected write as the first visit of a job, the
  first visit of a later pass or the revisit of the first beat, and the bench
  splits the visits into bursts by the burst rules of the specification.
- Within a pass, when all conditions of the rule hold in a cycle, the request
  must show at the next edge, else the run fails with "read request ... late".
  Every request must also meet the credit and burst limits, else the run
  fails with "issued beyond the credit rule". A request whose address or
  length differs from the prediction fails too.

The check is off from a core reset until 300 cycles after its release, which
covers the 256-cycle drain. The first burst of a pass is checked for credit
only. Each run prints how many requests were timed; over the twelve runs
2,420 requests met the rule in the cycle it names, 175 of them revisits of a
first beat.

We saw the check fail on two copies of the RTL outside the repository. With
the next value of ``first_written`` inverted (mutant 105 of the default
draw) every one of the twelve runs fails in Verilator and in the simulator,
the first at the revisit of the workload's first job::

  BENCH FAIL cycle 9503: read request for write 1158 late: the credit rule allowed it in the cycle before

With the credit bound raised from 32 to 33 beats every run fails in Verilator with
"read request for write 32 issued beyond the credit rule". A trial copy of
the bench that compared the prediction with the combiner's own ``issue``
term agreed in every cycle but two, both at the end of a job where the
walker's empty pipeline lets a burst leave one cycle early. The rule allows
that, so the bench only requires a request no later than the rule says.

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

The sign-off draw comes from the expressions themselves, and ``--seed N``
gives another. We ran the default draw and the draws of seeds 2 and 3, each
with all twelve runs, as

.. code-block:: sh

   signoff run signoff/aulrx.toml --only bench,mutants -j 4 --out build/signoff/verif
   signoff run signoff/aulrx.toml --only mutants --seed N -j 3 --out build/signoff-mutants-N

Each draw took 14 to 27 minutes with two draws running side by side. The
bars are 26 of 30 over all modules and 14 of 20 in control logic. The run
record "Mutant draws" in runs/ gives every survivor of every run.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules
     - control logic
   * - default
     - before the timing check
     - 29 of 30
     - 16 of 20
   * - default
     - with the timing check
     - 29 of 30
     - 17 of 20
   * - default
     - final
     - 29 of 30
     - 17 of 20
   * - seed 2
     - before the timing check
     - 27 of 30
     - 13 of 20, below the bar
   * - seed 2
     - with the timing check
     - 27 of 30
     - 13 of 20, below the bar
   * - seed 2
     - final
     - 28 of 30
     - 13 of 20, below the bar
   * - seed 3
     - before the timing check
     - 23 of 30, below the bar
     - 16 of 20
   * - seed 3
     - final
     - 24 of 30, below the bar
     - 17 of 20
   * - default
     - final, drawn again with coverage (bench of 470fce9)
     - 29 of 30
     - 17 of 20
   * - seed 2
     - final, drawn twice again (bench of 470fce9)
     - 28 of 30
     - 13 of 20, below the bar
   * - seed 3
     - final, drawn twice again (bench of 470fce9)
     - 24 of 30, below the bar
     - 17 of 20

"Final" is the bench of this commit: the timing check, the register checks of
idle_reset, the silent allocation in uci_fail and the R = 7 subframe in
rates. Seed 3 was not run with the timing check alone. Earlier stimulus
caught survivor 12 (the combiner's rotation busy flag, by the pause in the
rates run) and survivor 23 (the second pair of a 16QAM RE, by the subframes
with four and five UCI rows in uci_fail) of the default draw.

Survivors
---------

None of the survivors was changed or excluded, and the sign-off analysis
proved none of them equal, because it does not finish on a design of this
size. A number belongs to its draw.

Default draw
~~~~~~~~~~~~

Survivor 105, the next value of ``first_written`` in the soft combiner
inverted, only delayed the one-beat burst of a pass's revisit of its first
beat. The timing check now catches it in every run. For 9, 91, 95 and 96 we
found no legal input that changes a port. As a check of the reasoning below,
we recorded every output of the block but ``scan_out`` in every cycle of all
twelve runs with each survivor switched on, and the records were identical to
those without a mutant. This is not a proof, because it covers only the
bench's inputs.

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

Seeds 2 and 3
~~~~~~~~~~~~~

Where the effect can reach a port we added stimulus or a check and saw it
fail on a copy of the RTL with the mutation written into it, outside the
repository. The other entries give the reason why no legal input reaches a
port. For 93, 94 and 21 the reason is read from the mutated netlist that the
draw writes into its folder (``mutants/mutated.v``), and not from the RTL
alone.

Every survivor of both draws was then confirmed as for the default draw. The
mutated netlist holds all mutants of a draw, each switched on by one bit of a
select module that the plusarg ``+signoff_mutant=N`` sets. We built the
draw's files again with an output recorder in a copy of the testbench,
outside the repository, and ran all twelve runs with the draw's options for
no mutant and for each survivor. For the nine survivors of seed 2 and the
nine of seed 3 the records were identical to the one without a mutant in
every run, and every run passed. Mutant 0 of each draw, which the bench
catches, changed the records of the runs that fail on it, so the recorder
does see a switched-on mutant. As for the default draw, this covers only the
bench's inputs.

The three IDFT survivors were also run in the IDFT unit testbench (random
gaps, both sizes, mode 2, a change of size and a reset in mid-traffic) on
copies of the RTL with the mutation written into them. The clock enable and every
output matched the unmodified unit in every cycle, while a copy whose stage B
loads 59 instead of 60 fails there at its first symbol. We also proved each
mutated module equal to the original from a start of zeros. Each proof is a
miter of the two copies that compares the registers the mutant feeds
(``frequency`` and ``exponent``, ``pending``, or the busy term of the
radix-3 and radix-5 stages together) and the control outputs, solved by
property-directed reachability in under 4 s. For 93 and 94 the control
inputs are free, and the data inputs and the step strobes, which feed none of
the compared registers, are held at 0. For 21 one clock is one step, and the radix-3 stage gets blocks of 15
points in 15 consecutive steps with any gap between blocks and a reset at any
time. That allows more than the unbroken symbols that the specification
states (IDFT, pipeline and storage). The same miters with a fault that does
reach an output (bit 0 toggled at one position of a run only, a load of 59,
and ``out_valid`` left out of the radix-5 ``busy``) fail after 15, 120 and
50 steps. ``tests/cases/mutant_proofs/prove_all.sh`` writes the copies from
the frozen RTL and runs the three proofs and their failing counterparts in
about 11 s (``make mutant-proofs``). The recorder and the unit-bench copies
were not kept.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - survivor
     - place
     - answer
   * - 2: 6, 3: 3
     - ``comb_walker.sv`` 372 and 374, one read of ``candidate_offset`` with
       bit 1 of its index inverted, for the parity and the systematic lanes
     - In the mutated netlists of the two draws the changed reads are those
       of candidate 6 (parity) and candidate 5 (systematic). A job that is
       not refused has R of at least 6 (K of at least 176), so a systematic
       beat holds at most three candidates and a parity beat two, and the
       null flags of candidates 5 and 6 are always 0, whatever offset is
       read. No input reaches them. Looking for them showed that no run had
       R below 8, so null positions on candidate 1 below lane 8 and on
       candidate 2 were never tested. The rates run gained a subframe with K
       192 and 208 (R = 7), and copies in which candidate 1 of parity lane
       15 or of systematic lane 7 reads candidate 3 fail the rates run in
       that subframe. R = 6 needs K of 176 or 184 and 15 AUL-UCI rows, and no
       run has it.
   * - 2: 8
     - ``cfg_regs.sv`` 139, bit 10 of a UE table write kept from the old
       entry
     - Every UE table write came after a reset, over zeros. idle_reset now
       writes all ones over the configuration, writes it again and reads it
       back. The copy fails the read-back of entries 0, 6 and 9. The final
       seed 2 draw catches it in idle_reset.
   * - 2: 19
     - ``idft_radix5.sv`` 61, the load of ``chain_first[2]`` enabled during
       reset
     - The mutated netlist shows that stage 2 then takes stage 1 during a
       reset instead of 0. Stage 1 is itself reset, so stage 2 is 0 from the
       second edge of the reset on, and a core reset lasts 16 cycles with the
       clock gates forced open.
   * - 2: 93
     - ``idft_rotate.sv`` 132, bit 0 of ``run`` inverted on its hold path in
       the boundary rotator
     - In the mutated netlist bit 0 of ``run`` toggles at every point that is
       not the last of its 15-point run, and the last point loads the next
       count as before. A run has 14 points before its last, so bit 0 is
       back to its true value at ``run_end``, which is the only time ``run``
       is read (``symbol_end`` and the next ``frequency``). A core
       reset clears ``position`` and ``run`` together. No port can change.
       Proved for the rotator alone.
   * - 2: 94
     - ``idft_radix2.sv`` 76, the flush counter of stage B also counting
       down in a step with a second-half input
     - In the mutated netlist that count-down also takes the place of the
       load of 60 at a group's last input. Both changes need ``pending``
       above 0 in a step with a second-half input. After the load,
       ``pending`` counts down in every step, and the group's first half
       brings 60 inputs, so it is 0 before any second-half input. A core
       reset clears ``count`` and ``pending`` together. No port can change.
       Proved for stage B alone.
   * - 2: 95
     - ``mrc_combiner.sv`` 391, ``z_bank`` loaded when ``z_load`` is low
     - ``z_bank`` then follows stage 4 between loads, and ``mrc_bank`` copies
       it at the last correction step, when stage 4 holds the same
       subcarrier or the next one. As for survivor 91 of the default draw,
       subcarriers of different banks are never adjacent.
   * - 2: 99
     - ``mrc_combiner.sv`` 168, ``eng_busy`` set in every cycle
     - ``eng_busy`` only feeds the clock enable, so the combiner's clock stays
       on and no port changes.
   * - 2: 101
     - ``comb_walker.sv`` 281, the reset dropped from the load of
       ``visit_r``
     - ``visit_r`` may then change during a reset, but it is loaded at the
       start of every job before a visit reads it. A copy that instead kept
       ``visit_valid`` through a core reset fails the reset_burst run.
   * - 2: 105
     - ``uci_decoder.sv`` 102, a decode started whatever the phase
     - A second allocation could only restart a running decode. In the last
       AUL-UCI symbol the rest of allocation 0 (120 - U REs) and the AUL-UCI
       rows of allocation 1 come between the two allocations' last AUL-UCI
       REs. With U at most 15 that is at least 106 REs, or 212 cycles at two
       lanes, while a decode takes 176 cycles, so the decoder is idle by
       then.
   * - 2: 107
     - ``mrc_combiner.sv`` 175, ``eng_sym`` and ``eng_alloc`` loaded in every
       cycle
     - ``req_sym`` and ``req_alloc`` change only when a new segment starts,
       and that needs the phasor of the pending request already written, so
       the rotation engine is idle whenever they change.
   * - 3: 1
     - ``cfg_regs.sv`` 145, ``qam16`` without its reset
     - A configuration was always written after a reset before any read.
       idle_reset now writes all ones before a core reset and reads every
       configuration register as 0 after it. The copy fails on both
       ``qam16`` bits. The final seed 3 draw catches it in idle_reset.
   * - 3: 7
     - ``chan_est.sv`` 968, ``held_valid`` inverted in the clock enable
     - The clock then runs whenever no estimate is held. While one is held,
       the estimator waits for the second allocation, whose REs enable the
       clock again, so gating it meanwhile loses nothing.
   * - 3: 11
     - ``soft_combiner.sv`` 353, ``ev_tag_err`` reset to 1
     - The event reaches the status register only at the edge before the
       register file's own reset, which comes two edges after the datapath's
       and clears it. A trial bench read the status with a core reset at each
       of 24 ``clk`` offsets and saw only 0 or SLVERR on a copy with the
       mutation, so the check was not kept.
   * - 3: 18
     - ``uci_accum.sv`` 143, pair 26 of allocation 1 written only when
       ``sum_valid`` is low
     - The write then comes one cycle late with the same held values, and
       again in later idle cycles with the same data. The accumulator never
       gets REs in adjacent cycles (the IDFT makes a point every second cycle
       at most), and adjacent REs never share a pair, so no read sees the
       late write missing.
   * - 3: 21
     - ``idft_radix5.sv`` 257, chain stage 0 left out of ``busy``
     - The mutated netlist drops ``chain_valid[0]`` from the radix-5
       ``busy``, which only feeds ``pipe_busy`` (flush steps between symbols
       and the IDFT clock enable). ``pipe_busy`` would only fall early with
       a point in element 0 and every other element and stage empty. The
       radix-3 stage sends each block of 15 in 15 consecutive steps, so a
       point entering element 0 is either the first of its block of five,
       with the other four still in the radix-3 stage and its ``busy`` high,
       or a later one with the points before it in elements 1 to 4. That
       state never occurs, so no flush step comes late and no output cycle
       moves. Proved for the two stages, given unbroken blocks of 15.
   * - 3: 23
     - ``clock_gate.sv`` 9, the test enable of the estimator's gate stuck at 1
     - The gate is always open, which changes power only.
   * - 3: 91
     - ``uci_decoder.sv`` 407, ``threshold`` loaded in every cycle
     - ``noise`` and ``thr_scale`` are loaded at the start of a decode and held
       until the report, which is the only cycle that reads ``threshold``.
   * - 3: 102
     - ``soft_combiner.sv`` 608, ``job_ndi`` inverted
     - The mutant inverts every reader, the register's own hold path too,
       so the register toggles. A job's setup always takes exactly 8 edges
       of the same clock, so the compare and the table write both see the
       same inverted value, and the new-data decision does not change (run
       record Mutant draws, section Release 1.2 RTL).
   * - 3: 103
     - ``chan_est.sv`` 968, the linger term of the clock enable stuck at 1
     - The estimator's clock is always on, which changes power only.
   * - 3: 108
     - ``uci_accum.sv`` 148, pair 4 of allocation 0 written by the second pair
       of a 16QAM RE of either allocation
     - Allocation 1 in 16QAM with three or more rows writes pair 4 (its RE
       21) after allocation 0 filled it in the same symbol. uci_fail gained a
       subframe where allocation 1 sends nothing and allocation 0 sits at its
       threshold, and the copy misses the report and hangs until the
       watchdog. The final seed 3 draw catches it in uci_fail.

No survivor of either draw reaches a port, so the bench gained no check for
them. Seed 2 stays at 13 of 20 in control logic and seed 3 at 24 of 30 over
all modules, and both bars stay missed. The RTL and the draw are not changed
to remove a mutant.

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

Release 1.1 change
------------------

Release 1.1 adds ``uci_cot_share``. The RTL, model, generator, top-level
bench and UCI unit bench changes are one patch (``eco/cot_share.patch``),
which ``make eco-source`` applies to a copy under ``build/eco/src``, so the
released bench still runs on release 1.0 as it was. ``make eco-cases``
writes the 1.1 vectors into ``build/eco/cases``.

The patched bench draws ``a9`` per transmission in every run, the workload
included, and checks ``uci_cot_share`` at every report and, in every other
cycle, that it holds the last reported value, or 0 after a core reset. An
unknown value fails. The twelve runs carry the cases that a wrong load
condition or a wrong bit would get past a check at the reports alone:

- ``uci_fail``: a detected allocation with ``a9`` = 1 followed by one that
  fails by no match, below threshold and CRC, each decoding ``a9`` = 0, and
  the swapped values for no match and below threshold, so the value must
  hold across the failure. Three subframes carry two detected reports of
  opposite ``a9`` and ``a8``.
- ``core_reset``: ten replays put the core reset at -6 to +3 cycles from a
  report with ``a9`` = 1. The report comes out whole for +1 to +3 and not at
  all for -6 to 0, never in part.
- ``idle_reset``: the AXI reset alone leaves the value, and a core reset
  clears it.

A CRC fail with a decoded ``a9`` of 1 cannot be made here. A CRC fail means
a metric that is not positive, and since every generator polynomial has odd
weight the complement of a codeword is a codeword, so a best metric of 0
means every word scores 0 and the decoder takes the all-zero word.

``make bench-bad`` applies six faulty variants of the UCI report from
``tests/cases/bench_faults`` to a copy of the RTL and needs both benches to
fail on each. They were written as variants of the release 1.1 patch
(``make eco-bench-bad`` at b080472) and apply to the RTL since 1.1 was
folded into it; on the release 1.2 RTL they are caught as before:

.. list-table::
   :header-rows: 1

   * - variant
     - top-level runs that fail
     - UCI unit bench
   * - load on every report, detected or not
     - 1 of 12 (``uci_fail``)
     - fails
   * - loads ``a8``
     - 9 of 12
     - fails
   * - stuck at 0
     - 9 of 12
     - fails
   * - stuck at 1
     - 12 of 12
     - fails
   * - no reset
     - 12 of 12
     - fails
   * - ``uci_end_sym`` without its reset
     - 12 of 12
     - fails

The released ``make bench`` and ``make unit-uci`` pass unchanged on 1.0. On
the patched copy, ``make eco-bench`` passed 12 of 12 runs, with 6,786
cycles a subframe as in 1.0, ``make eco-unit-uci`` passed, and
``signoff run signoff/aulrx_eco.toml --only lock,design,bench,coverage,mutants``
passed with 99.59% of lines (2,691 of 2,702) and 99.41% of branches (1,186
of 1,193) covered and 29 of 30 mutants caught, 17 of 20 in control logic,
the figures of 1.0. Its default draw put no mutant on the new register; the
four survivors lie in ``idft_reorder``, ``mrc_combiner`` and ``chan_est``.
No other seed was drawn on 1.1.

The scan flush and the four-state reset check run on the ECO's final
netlist with a patched copy of their netlist port list, in which the
reset check counts ``uci_cot_share`` among the outputs that must be known
after reset.
