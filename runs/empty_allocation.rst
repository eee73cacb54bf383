Empty 16QAM allocation and the clock window
===========================================

An exactly zero 16QAM allocation was detected as an AUL-UCI of the UE with
RNTI 0 when such a UE was configured, and counted as no match when none
was. This record gives the cause, the fix, the tests before and after, and
the whole sign-off runs of the new layout with its crossing slacks, from which
the integration notes (section Clocks) derive the window of ``axi_clk`` pin
arrival against ``clk``.

Cause and fix
-------------

With zero DMRS the channel estimates, the weights and the combined points
are zero, and so is the noise estimate. The demapper takes a noise of 0 as
1, its largest gain, and in 16QAM the metric of bits 2 and 3 is 2,590 less
the magnitude of I or Q, so a zero point gave +7 on both at any
``llr_gain`` from 1. Every accumulator position that bits 2 and 3 reach was
positive, the all-zero word won with a positive correlation, and its RNTI
of 0 matched. The decoder's first outcome row (metric of 0 or less) only
holds an empty allocation back where its LLRs are zero, which was true in
QPSK alone.

The soft demapper now zeroes the gain of a point whose I and Q are both 0
(``rtl/soft_demap.sv`` stage 3, ``model/demap.py``), so every LLR of an
allocation that carries no signal is 0 in either modulation. Its decode
then has a metric of 0 and fails as ``crc_fail``, whatever the UE table
holds. The generator writes every bench case but ``uci_fail`` byte for byte
as before, so no other outcome changed.

Tests
-----

The top-level bench's ``uci_fail`` case gained the subframe: mode 1,
16QAM, ``dmrs_u`` 29, ``dmrs_cs`` 0, U = 5, code block 6,144, ``thr_scale``
255, ``llr_gain`` 1, every beat zero, and UE entries 12 (RNTI 0) and 13
(0x4D2A) written with its configuration. On the RTL before the fix
(commit a64cad4) it failed:

.. code-block:: text

   BENCH FAIL cycle 99049: unexpected UCI report 00340018
   BENCH FAIL cycle 99237: register 010: got 00000014, expected 00000013
   BENCH FAIL cycle 99249: register 014: got 00000003, expected 00000004
   BENCH FAIL cycle 99360: unexpected read request at 060018
   BENCH FAIL cycle 99360: read request for write 6215 issued beyond the credit rule
   BENCH FAIL 5 errors in test uci_fail

With the fix all twelve bench runs pass in four states. A copy of the RTL
with one combiner lane, run with a copy of the bench whose ``uci_fail``
watchdog was raised from 140,000 to 400,000 cycles (the one-lane build
takes about twice as long), failed the same way before the fix and passed
after it. That copy was not committed.

The demapper's unit bench gained a sixth subframe, 16QAM at noise 0 and
``llr_gain`` 1, with a quarter of its points exactly zero and others zero in
I or Q alone. On the old RTL it gave 366 errors, and on the new it passes
in the simulator, in Verilator 5.046 and from random starts of
``soft_demap`` (seeds 3 and 7); ``+corrupt`` fails it as before.

First whole sign-off, 686e129
-----------------------------

One ``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
686e129, beside the locked files, with ``build`` a link to a new folder under
/var/cache. It rebuilt release 1.1's final DEF from b080472, laid out the
fixed RTL with the flow of release 1.2's work, passed every own check and
bad case (SLVT 11.23% of 147,920 logic cells, utilization 56.8%, outline and
pins, grid, port clocks, views and model checks, final netlist EQUIVALENT,
scan flush, reset check, and ``make drc-rest`` on its 123 windows), and took
4 h 06 min, the sign-off run 13,282 s of it at ``-j 2``. Sign-off failed one
check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3621 s
         fail slew/func/SS: 92 pins over; worst u_idft.u_stage_b.line_q[41][0]$_DFFE_PP_/SE 0.3477 ns (at most 0.32), ...
         fail slew/shift/SS: 92 pins over; ...
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_re_cycles=6786 synth_cells=1.3257e+05 die_area_um2=59449 core_area_um2=57332
     cell_area_um2=24864 wire_length_um=8.4233e+05 power_mw=60.635 period_ns=0.93
     setup_slack_ns=0.021891 hold_slack_ns=0.00648 ... logic_power_mw=27.191
   SIGNOFF FAIL aulrx (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, with the frozen outline and pins and all five
goals. The 92 pins are the loads of one net of the ``scan_en`` buffer tree,
``scan_en_net_1_21``: the scan stitch builds the tree with at most 24 loads
a buffer, but setup repair after the clock tree (which removed 2,311
buffers in that step) had taken out seven of its lower buffers and hung
their 75 scan enables on the upper one. The tree's buffers are now
dont-touch from the scan stitch on (commit 0cc949a), and repair may still
buffer their nets. That run's figures were not kept in ``runs/signoff.csv``.

The layout of 0cc949a, made in the same clone from the scan stitch on (282
s), has no ``scan_en`` net with more than 24 loads, and the flow's own timer
reads 20.8 ps of setup slack at the slow corner (15.3 ps on 686e129).

Sign-off's checks that the layout could change were then run alone on it
(``signoff run signoff/aulrx.toml --only
structure,grid,equiv,placement,frozen,electrical,parasitics,slack,corners,clocks,routing,lvs
-j 4``), beside a CI dry run:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 119 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  frozen       2 of 2 items passed, 488 s
   PASS  equiv        6 of 6 items passed, 696 s
   PASS  grid         7 of 7 items passed, 787 s
   PASS  lvs          7 of 7 items passed, 825 s
   PASS  electrical   13 of 13 items passed, 1182 s
   PASS  parasitics   3 of 3 items passed, 1186 s
   PASS  slack        36 of 36 items passed, 1197 s
   PASS  corners      11 of 11 items passed, 1198 s
   PASS  routing      6 of 6 items passed, 2063 s
   PASS  clocks       16 of 16 items passed, 3313 s
   SIGNOFF PARTIAL aulrx (not signed off): 12 passed; not run: lock, design, bench, ...

The slack check's worst figures are 24.3 ps of setup at SS and 5.8 ps of
hold at FF, in both modes (686e129: 21.9 and 6.5 ps; 333b0da: 23.2 and 3.8
ps). The own checks run again on it passed: SLVT 11.18% of 148,783 logic
cells, utilization 57.1%, straps 21.8% (M7) and 18.4% (M6), grid match,
GDS layers, stack resistance, and port clocks (``axi_clk``'s mean 2.6 ps
after ``clk``'s at the slow corner and 2.3 ps before it at the fast one).

Whole sign-off of the 0cc949a layout
------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
e2c2e19, beside the locked files, with ``build`` a link to a new folder
under /var/cache. The commits after 0cc949a change only documents and
records, and the final DEF that this run built from the committed files is
byte for byte the one of the 0cc949a layout above; the GDS differs in its
bytes only. The run took 3 h 43 min (13,402 s), its sign-off run 11,736 s
at ``-j 2``, with nothing beside it. Every own check and bad case passed:

.. code-block:: text

   SLVT_SHARE PASS 11.18% of 148783 logic cells are SLVT, limit 28%
   UTILIZATION PASS 57.1% of the core, +1.1 points from the floorplan's 56%, routing limit 70%
   M6 straps take 18.4% of the tracks, limit 20%
   M7 straps take 21.8% of the tracks, limit 25%
   OUTLINE_PINS PASS flow/outline_pins_1.1.def is the rebuilt release 1.1 outline
   GRID_MATCH PASS the supply nets' special wiring is the same
   PORT_CLOCKS PASS slow: the clocks' means lie within 10 ps
   PORT_CLOCKS PASS fast: the clocks' means lie within 10 ps
   DRC_REST PASS 123 of 123 windows that no draw judged (of the die's 609) ran the deck, judged markers 0
   VIEW_ABSTRACT PASS die, pins and obstructions agree with the layout
   VIEW_MODEL PASS every port agrees with the layout          (four models)
   final netlist against the RTL: EQUIVALENT                   (make final-equivalence)
   SCAN PASS
   RESETX PASS
   layout checks: all passed

Sign-off passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  frozen       2 of 2 items passed, 412 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  grid         7 of 7 items passed, 776 s
   PASS  lvs          7 of 7 items passed, 854 s
   PASS  crossings    4 of 4 items passed, 1528 s
   PASS  bench        16 of 16 items passed, 1631 s
   PASS  power        4 of 4 items passed, 3417 s
   PASS  rtl          7 of 7 items passed, 3639 s
   PASS  electrical   13 of 13 items passed, 3724 s
   PASS  parasitics   3 of 3 items passed, 3727 s
   PASS  slack        36 of 36 items passed, 3734 s
   PASS  corners      11 of 11 items passed, 3735 s
   PASS  ir           2 of 2 items passed, 3891 s
   PASS  macros       11 of 11 items passed, 3958 s
   PASS  coverage     3 of 3 items passed, 4139 s
   PASS  exceptions   3 of 3 items passed, 7901 s
   PASS  constrained  19 of 19 items passed, 7902 s
   PASS  clocks       16 of 16 items passed, 7903 s
   PASS  sdc          21 of 21 items passed, 7904 s
   PASS  gatesim      24 of 24 items passed, 9380 s
   PASS  routing      6 of 6 items passed, 10298 s
   PASS  drc          3 of 3 items passed, 11465 s
   PASS  mutants      2 of 2 items passed, 11736 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_re_cycles=6786 synth_cells=1.3257e+05 die_area_um2=59449 core_area_um2=57332
     cell_area_um2=24990 wire_length_um=8.4497e+05 power_mw=60.953 period_ns=0.93
     setup_slack_ns=0.024282 hold_slack_ns=0.005784 ... logic_power_mw=27.508
   SIGNOFF PASS aulrx: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals: 6,786 cycles a subframe (at most 7,056, and at most 6,786), die
59,449 um2 (at most 59,449), logic power 27.508 mW (at most 35.82), power
60.953 mW (at most 84.37). Sequential 11.003, combinational 10.668 and
clock 5.837 mW: logic power is 65.3% of the baseline's 42.14 mW. The SRAMs
drew 33.445 mW, an estimate on the SRAM abstract. Static IR drop is 1.138%
on VDD and 1.079% on VSS. Setup slack is 24.3 ps at SS and hold slack 5.8
ps at FF, in both modes, as in the checks run alone above. The default
mutant draw caught 29 of 30 and 17 of 20 in control logic, and coverage was
99.59% of lines and 99.33% of branches. The rtl check left 1,986 of 98,253
compare points to 20,000 random cycles. DRC judged no marker in its 122
windows; 204,235 markers lie in the 13 stock rules that it does not judge.
The recorded figures replace those of 333b0da in ``runs/signoff.csv``.

Crossing slacks
---------------

The final stage times the paths between the two clocks on its own
extraction, with the block's uncertainty and derates
(``reports/final_crossings.txt``), in ps. The whole run of e2c2e19 wrote
that report byte for byte as the 0cc949a layout's run did (``cmp``):

.. list-table::
   :header-rows: 1

   * - paths, layout
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``clk`` to ``axi_clk``, 0cc949a
     - 373.1
     - 59.3
     - 625.5
     - 26.5
   * - ``axi_clk`` to ``clk``, 0cc949a
     - 323.3
     - 87.9
     - 620.4
     - 29.1
   * - ``clk`` to ``axi_clk``, 686e129
     - 333.4
     - 87.0
     - 618.2
     - 24.8
   * - ``axi_clk`` to ``clk``, 686e129
     - 353.9
     - 35.0
     - 619.4
     - 16.7
   * - ``clk`` to ``axi_clk``, release 1.1
     - 229.8
     - 84.0
     - 584.4
     - 23.6
   * - ``axi_clk`` to ``clk``, release 1.1
     - 278.7
     - 54.3
     - 582.0
     - 25.3

The release 1.1 figures are from the ECO's final stage
(``build/aulrx_eco/reports/final_crossings.txt``) of the release 1.1 layout
that the same run rebuilt from commit b080472. An ``axi_clk`` that reaches
its pin d after ``clk`` takes d from the ``clk`` to ``axi_clk`` hold slack
and the ``axi_clk`` to ``clk`` setup slack, and adds it to the other two.
The window of d on the 0cc949a layout is therefore -87.9 to +59.3 ps at the
slow corner and -29.1 to +26.5 ps at the fast corner, and on release 1.1's
-54.3 to +84.0 ps and -25.3 to +23.6 ps. A top whose ``axi_clk`` reaches
the pin 30 ps away from ``clk``, either way, misses hold at the fast corner
on both. The window moves with each layout, since the two trees are
balanced only in their means.

What did not run
----------------

- The timing models hold no path between the clocks, so the window rests
  on the block's own slacks. No timing run of a top was made.
- Sign-off's DRC drew its own 122 windows only, and ``make drc-rest`` ran
  the 123 windows that the draws on the 1.0 layout left out. Draws of other
  seeds on this layout have not run.
- The release bars (``--release``) were not applied; the whole run of
  e2c2e19 records. The release run of 1.2 has not run.
