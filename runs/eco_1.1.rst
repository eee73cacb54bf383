ECO for release 1.1
===================

Release 1.1 adds the output ``uci_cot_share`` (the AUL-UCI's ``a9``) as a
functional ECO on the release 1.0 final database. This record gives how the
ECO was planned, built and judged while it was made, in working copies and
partial sign-off runs. Release 1.1 was then cut by one ``make release`` from
a clean checkout of commit b080472, which ended in SIGNOFF PASS with every
check of sign-off (run record Release 1.1). Figures below name the commit
and target that made them.

Plan
----

``make eco`` applies ``eco/cot_share.patch`` to a copy of the RTL,
synthesizes it with the released script and settings, and compares the
netlist with the 1.0 synthesized netlist (``scripts/eco_plan.py``,
``build/aulrx_eco/reports/eco_plan.txt``)::

  registers added: 1
    u_uci.uci_cot_share$_DFFE_PP_ (SDFHx1_ASAP7_75t_R), clock leaf, scan enable and chain place of u_uci.uci_alloc$_DFFE_PP_
  registers removed: 0
  ports added: 1 uci_cot_share
  cone cells (buffers passed through): 45
  cells to add: 46
  released nets that gain a load: 34
  new nets: 46

The one added register changes the mapping of much of the design (147,915
cells against 149,392 after synthesis, every unit moves by up to 3%),
because synthesis is global and timing-driven. The ECO therefore takes only
the new register's cone from the resynthesized netlist. The cone reaches
back to the correlation, threshold, phase, match and payload registers of
the UCI decoder and the core reset, so it copies the detection logic that
the other port registers already have (45 cells with the port's inverter),
rather than reuse a 1.0 net whose function would first have to be proved.
No 1.0 cell becomes dead, since ``a9`` already feeds the CRC.

Edit, placement and routing
---------------------------

``flow/eco.tcl`` on the 1.0 ``6_final.odb`` (``reports/eco_edit.txt``):

- the pin goes on M5 at x 147.228 um of the north edge, the first free
  track east of the 1.0 ``uci_`` pins at their own spacing;
- the register joins ``clknet_leaf_34__3285_``, the leaf of the other UCI
  port registers, enters scan chain 4 after ``uci_alloc`` (4,026 to 4,027
  flops, so the chains stay at 4,026 and 4,027) and takes its scan enable
  from ``net8804``, a buffer that drove 8;
- each cell takes the run of abutting filler and decap cells of its own
  width nearest its connections (84 filler and decap cells taken out, none
  added, no 1.0 cell moved);
- 83 nets are routed again (46 new, 34 that gain a load, the clock leaf,
  the scan enable net and the cut chain net). Detailed routing ended with
  0 violations, wire 802,157 um against 801,588 um in 1.0 (the router's
  totals).

Timing of the new paths on the extracted ECO layout (``make eco-timing``,
layouts of commits 84608f9 and ca316b3 alike, ps)::

  mode   corner paths                                   setup    hold
  func   slow   through the new cells                    94.8    57.4
  func   slow   to uci_cot_share                        178.4   117.2
  func   fast   through the new cells                   315.6    21.1
  func   fast   to uci_cot_share                        315.6    51.2
  func   fast   into the new register's scan input      837.6    28.7
  func   fast   from it to the next scan input          829.6    29.9
  shift  fast   through the new cells                  4850.6    21.1

No path needed repair, so no buffer was added. The flow's final report gives
the same worst setup slack as 1.0 (17.4 ps by its own timer).

Sign-off, in part
-----------------

Runs of ``signoff run signoff/aulrx_eco.toml --only ...`` on the ECO layout.
The layout checks ran at ``-j 2`` on the layout of commit ca316b3 (``--only
frozen,goals,size,structure,placement,lvs,slack,clocks,corners,parasitics,electrical,record``)::

  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 76 s
  PASS  placement    4 of 4 items passed, 92 s
  PASS  frozen       5 of 5 items passed, 341 s
          note: clock_tree: frozen.except allows 1 changes
          note: pins: frozen.except allows 1 changes
  PASS  lvs          7 of 7 items passed, 426 s
  PASS  electrical   13 of 13 items passed, 1147 s
  PASS  parasitics   3 of 3 items passed, 1151 s
  PASS  slack        36 of 36 items passed, 1160 s
  PASS  corners      11 of 11 items passed, 1161 s
  PASS  clocks       16 of 16 items passed, 3445 s
  ERROR goals        5 of 6 items passed, 0 s
          error bench_re_cycles: this run measured no figure bench_re_cycles
  PASS  record       8 of 8 items passed, 0 s
  SIGNOFF FAIL aulrx (not signed off): 11 passed; failed: goals

The goals error is the throughput goal, whose figure comes from the bench,
which this run left out. The four ECO goals on cells added, removed and
moved and nets rerouted passed. The record check held the run's eight
figures within 2% of the 1.0 record (synthesized cells 149,430, cell area
25,509 um2, setup 24.2 ps, hold 5.8 ps).

Worst slack from the same run's timer reports, in ps, against 1.0's
recorded figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold FF
     - setup FF
     - hold SS
   * - ``func``, ECO
     - 24.2
     - 5.8
     - 232.1
     - 25.1
   * - ``shift``, ECO
     - 871.9
     - 5.8
     - 904.3
     - 25.1
   * - 1.0 record (worst of both modes)
     - 24.2
     - 5.8
     -
     -

The worst paths are those of 1.0. The new paths have 94.8 ps of setup and
21.1 ps of hold at worst (``make eco-timing`` above).

Earlier partial runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen (layout of commit 84608f9)
     - outline, placement, clock tree and pins unchanged but for the two
       exceptions; cells added 46, removed 0, resized 0, moved 0, nets
       rerouted 87. A first trial listed ``FILLER_*`` under the exceptions,
       which the check refused as matching nothing, since it does not count
       filler and decap cells. The goals (46, 0, 0, at most 91) were set
       from the plan after that trial and before any whole run.
   * - lock, design, bench, coverage, mutants
     - pass. Bench 16 of 16 items, coverage 99.59% of lines and 99.41% of
       branches, mutants 29 of 30 and 17 of 20 in control logic.
   * - rtl (ECO layout against the patched RTL)
     - pass, 2,047 s. 1,826 of 98,172 compare points rest on 20,000 random
       cycles, as in 1.0 (1,833 of 98,168).
   * - equiv against the resynthesized netlist
     - no answer. The solver ran 40 minutes on the miter and was stopped.
       The resynthesis builds the multipliers anew, which sign-off's
       equivalence check does not decide. Run again on the release 1.1
       layout of b080472 (``--only equiv`` with a copy of the
       configuration that names ``1_synth.v``, its own ``--out``), it
       ended in ERROR after 2,559 s: 283 of 32,356 registers' next states
       undecided, the first ``u_chan_est.g_lane[0].k_common[23]``.
   * - equiv against the 1.0 synthesized netlist with the ECO's cone
     - pass, 70 s. This is the netlist that ``signoff/aulrx_eco.toml``
       names, written by ``scripts/eco_plan.py``.

Equivalence
-----------

The direct proof of the ECO's final netlist against the patched RTL gave no
answer: with the resynthesized netlist's hints it ended INCONCLUSIVE after
its budget of 3,600 s, with the 1.0 hints after 23 minutes, and with both
after about an hour. The hints of one synthesis do not fit the gates of the
other. ``make eco-equivalence-direct`` keeps that proof, and it stays a miss.
The own check of ``make signoff`` proves the ECO in four jobs, each of which
ended EQUIVALENT on the layout of commit ca316b3:

- the ECO's final netlist against the 1.0 synthesized netlist with the cone
  (2 minutes);
- the ECO's final netlist without ``uci_cot_share`` against the 1.0 final
  netlist (seconds), so every released output is unchanged;
- the resynthesized netlist, whose cone the ECO copied, against the patched
  RTL (about 50 s);
- the 1.0 final netlist against the 1.0 RTL (66 s).

The steps do not pair the registers of the two syntheses, so the new output
rests on the copied cone and on sign-off's rtl check, which compares the
layout with the patched RTL register by register.

Own checks on the ECO layout
----------------------------

``make eco-checks`` on the layout of commit ca316b3 passed every check and
bad case, the four-step proof included (each step EQUIVALENT, 10:37 to
10:39 on this machine). A first run on the layout of commit 84608f9, which
ran the direct proof, ended ``layout checks: FAILED final-equivalence`` and
otherwise gave the same lines::

  SLVT_SHARE PASS 7.26% of 161585 logic cells are SLVT, limit 28%
  UTILIZATION PASS 58.0% of the core, +2.0 points from the floorplan's 56%, routing limit 70%
  GDS_LAYERS PASS no shape on M8, M9, V7, V8, V9
  STACK_RESISTANCE PASS 13 layers carry the kit's resistance within 0.5%
  M6 straps take 18.4% of the tracks, limit 20%
  M7 straps take 21.8% of the tracks, limit 25%
  FEED_POINTS PASS signoff/aulrx.common.toml holds the grid's feed points
  PORT_CLOCKS PASS slow: the clocks' means lie within 10 ps
  PORT_CLOCKS PASS fast: the clocks' means lie within 10 ps
  DRC_REST PASS 123 of 123 windows that no draw judged (of the die's 609) ran the deck, judged markers 0
  VIEW_ABSTRACT PASS die, pins and obstructions agree with the layout
  VIEW_MODEL PASS every port agrees with the layout   (four models)
  Verdict: EQUIVALENT   (four steps)
  SCAN PASS
  RESETX PASS
  layout checks: all passed

The abstract has 759 pins (134 on the north edge), each model compares
2,298 figures over 757 ports, and the port registers of ``clk`` number 720
with the same skew as 1.0 (25.5 ps slow, 18.1 ps fast). The reset check
counts ``uci_cot_share`` among the outputs that must be known after reset.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - ECO
   * - cells in the final DEF, logic
     - 161,539
     - 161,585
   * - SLVT share
     - 7.26%
     - 7.26%
   * - utilization of the core
     - 58.0%
     - 58.0%
   * - router's wire
     - 801,588 um
     - 802,157 um
   * - pins
     - 758
     - 759
   * - flow's worst setup slack
     - 17.4 ps
     - 17.4 ps

What did not run
----------------

- In these runs, the whole sign-off of ``signoff/aulrx_eco.toml``. It ran
  later in the release (run record Release 1.1).
- Mutant draws other than the default one on the patched design.
- The own checks and sign-off checks above ran in a working copy, not in a
  clean checkout. The CI dry run of ca316b3 ran from a clean clone.
