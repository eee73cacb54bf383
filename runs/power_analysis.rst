Power analysis
==============

Release 1.2 recovers logic and clock power on a new layout with the function,
outline and pins of release 1.1. This record measures where the power goes on
the baseline, tries synthesis's clock-gate insertion on a copy, and sets out
the plan and the goals that follow from it. Every figure comes from sign-off's
power check (``--only power``, the sustained workload on the final netlist
with extracted parasitics, typical corner) unless it is marked as an estimate.

Baseline
--------

The baseline is the RTL at de7de86 (release 1.1's change folded into the
source) laid out by the released flow, unchanged, in ``build/aulrx``. Sign-off
was run on it with ``--only power,slack,placement,routing`` and its own
``--out``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 56 s
   PASS  slack        36 of 36 items passed, 938 s
   PASS  power        4 of 4 items passed, 1304 s
   figures: die_area_um2=59149 core_area_um2=57038 cell_area_um2=25464
     wire_length_um=7.9208e+05 power_mw=90.691 period_ns=0.93
     setup_slack_ns=0.030815 hold_slack_ns=0.00565

Its die is 300 um2 smaller than release 1.1's, because the released
floorplan sizes the outline from the synthesized area and the folded RTL
synthesizes to 147,915 cells (the 1.0 netlist in the sign-off record had
149,383). Release 1.2 keeps 1.1's outline instead (see the plan).

The tables below come from ``make power-tables``, which reads sign-off's
``power/instances.tsv`` and its activity, classes each instance as sign-off
does (the four class totals agree with sign-off's to 0.000%), and runs the
workload of the top-level bench on the RTL with a monitor that counts, for
every register bank and SRAM, the cycles in which it changes or is enabled.
The monitor's window runs from the first to the last accepted RE beat (246.9
to 25,490.8 ns, 27,144 cycles, which is 4 x 6,786).

.. list-table:: Power by class
   :header-rows: 1

   * - class
     - mW
   * - sequential
     - 22.992
   * - combinational
     - 10.338
   * - clock network
     - 8.813
   * - logic (the three above)
     - 42.143
   * - SRAM macros, of which 27.000 is the limits' 3 mW a macro
     - 48.547
   * - total
     - 90.691

.. list-table:: Power by unit (mW; clock buffers go to the unit of their sinks)
   :header-rows: 1

   * - unit
     - sequential
     - combinational
     - clock
     - macro
   * - ``u_stage``
     - 0.218
     - 0.140
     - 0.250
     - 33.519
   * - ``u_idft``
     - 9.977
     - 3.081
     - 2.967
     - 5.724
   * - ``u_chan_est``
     - 2.554
     - 1.220
     - 0.992
     - 9.304
   * - ``u_mrc``
     - 2.033
     - 3.128
     - 0.670
     - 0
   * - ``u_comb``
     - 3.604
     - 0.157
     - 1.640
     - 0
   * - ``u_cfg``
     - 1.809
     - 0.002
     - 0.689
     - 0
   * - ``u_ingress``
     - 1.288
     - 0.118
     - 0.459
     - 0
   * - ``u_demap``
     - 0.797
     - 0.330
     - 0.345
     - 0
   * - ``u_dmrs_gen``
     - 0.435
     - 0.143
     - 0.154
     - 0
   * - ``u_uci``
     - 0.178
     - 0.071
     - 0.081
     - 0
   * - ``u_axi_if``, ``u_reset_ctrl``
     - 0.099
     - 0
     - 0.031
     - 0
   * - top-level buffers, hold cells and shared clock tree
     - 0
     - 1.950
     - 0.537
     - 0

Flops are most of the logic power, and most of their power is clock-pin
energy: a flop of the kit takes 0.59 to 1.06 fJ a clock transition whether
its data moves or not, which puts 17.7 of the 23.0 mW of sequential power on
the clock pins. The RTL has nine clock gates, seven at unit level and two in
the IDFT, so most flops see a clock edge whenever their unit is busy.

.. list-table:: Flops by clock branch
   :header-rows: 1

   * - branch
     - flops
     - clock edges (% of cycles)
     - flop power (mW)
     - of which clock pins (mW)
   * - ``clk``, free
     - 2,247
     - 100
     - 3.106
     - 2.934
   * - behind ``u_cg_comb``
     - 9,035
     - 30.1
     - 3.604
     - 3.559
   * - behind ``u_cg_est``
     - 3,869
     - 52.2
     - 2.989
     - 2.663
   * - behind ``u_cg_mrc``
     - 1,160
     - 82.7
     - 2.033
     - 1.270
   * - behind the IDFT's step gate
     - 10,180
     - 41.3
     - 9.162
     - 5.503
   * - behind ``u_cg_uci``
     - 4,093
     - 3.1
     - 0.178
     - 0.166
   * - other gated branches
     - 1,631
     - 7.6 to 89.1
     - 1.829
     - 1.467
   * - ``axi_clk``
     - 138
     - 50
     - 0.091
     - 0.090

The clock network itself draws 8.81 mW: 1.51 mW in the free ``clk`` tree,
0.07 mW in the ``axi_clk`` tree and its delay chain, 0.02 mW in the nine gates
and 7.21 mW in the trees behind them, of which 2.51 mW behind the IDFT's step
gate, 1.63 mW behind ``u_cg_comb`` and 1.30 mW behind ``u_cg_est``.

Register banks
--------------

There are 1,194 banks of 8 flops or more. A load is a cycle in which at least
one bit changes. The largest by sequential power, with arrays summed:

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - clock gate now
     - loads (% of cycles)
     - sequential (uW)
   * - ``u_idft`` delay lines (``u_stage_a`` to ``u_stage_d``, radix-3 and
       radix-5 chains)
     - 8,950
     - IDFT step gate
     - 41.5 to 42.2
     - 7,734
   * - ``u_comb.fifo_entry`` (32 entries)
     - 4,096
     - ``u_cg_comb``
     - 0.25
     - 1,623
   * - ``u_cfg.ue_table``
     - 1,088
     - none
     - 0.00
     - 1,417
   * - ``u_comb.last_ndi``, ``u_comb.seen``
     - 2,048
     - ``u_cg_comb``
     - 0.01
     - 807
   * - ``u_ingress`` link, skid and output entries
     - 416
     - none
     - 49.5
     - 738
   * - ``u_ingress`` second entry and subframe contexts
     - 388
     - none
     - 0.04 or less
     - 485
   * - ``u_mrc`` lane registers
     - 396
     - ``u_cg_mrc``
     - 91.9
     - 885
   * - ``u_chan_est`` lane registers
     - 454
     - ``u_cg_est``
     - 14.2
     - 362
   * - ``u_mrc.beat``, ``u_chan_est.beat``, ``u_chan_est.word_hold``
     - 384
     - unit gates
     - 14.2 to 42.4
     - 375

Of the 21.9 mW in all banks, 3.06 mW is in the 31 banks that no gate serves.
The IDFT's delay lines shift every step, so each of their flops takes a clock
edge and most take new data in 41% of cycles, although each value only moves
along the line. The HARQ FIFO entries, the UE table and the new-data state
are written a few times a subframe and clocked in every cycle of their unit.

SRAMs
-----

The SRAM abstract charges 2.69 to 2.70 pJ of internal energy at every clock
edge that reaches the macro, whatever the chip enable, and the limits add 3
mW a macro. Both rest on the typical-only abstract and are estimates.

.. list-table::
   :header-rows: 1

   * - macros
     - clock gate now
     - clock edges (%)
     - chip enable asserted, RE window (%)
     - abstract's part (mW each)
     - limits' part (mW each)
   * - two weight macros (``u_chan_est``)
     - ``u_cg_est``
     - 52.2
     - 28.3, 24.8
     - 1.652
     - 3.000
   * - reorder macro (``u_idft``)
     - ``u_cg_idft``
     - 89.1
     - 61.3
     - 2.724
     - 3.000
   * - six staging macros (``u_stage``)
     - ``u_cg_stage``
     - 84.7
     - 11.9 to 14.0
     - 2.585 to 2.588
     - 3.000

Operand isolation
-----------------

Each combinational cell was charged to the registers and macros that it
reaches through logic. The largest are the MRC weight products (290 to 345 uW
each), whose registers load in 92% of cycles, so their results are used
nearly always. Next come the IDFT rotation products (196 to 217 uW each,
results used in 36 to 42% of cycles, inputs toggling 23 to 28% a bit and
cycle) and the MRC correlation products (194 uW each, used in 42%). Their
inputs come from registers with load enables, so a register that holds while
its product is unused also stops the product's inputs.

Trial: synthesis's clock-gate insertion
---------------------------------------

The released synthesis script was run on a copy with the kit's ``ICGx1`` (LVT)
freed as the clock gate and gate insertion on every enable of 8 bits or more,
then laid out by the released flow (which sized the outline to the smaller
netlist), with the gates' test enables joined to ``scan_en`` in the scan-swap
stage. Synthesis reported 1,847 gates for 13,873 bits, none keeping its
multiplexer, and no gate for 2,558 bits in small sets. Cells fell from
147,915 to 131,759 and cell area by 4%, since each gated bank loses its
enable multiplexers. The flow's timer read 24.0 ps of setup slack at the slow
corner after routing.

.. list-table:: Trial against baseline (mW)
   :header-rows: 1

   * - class
     - baseline
     - trial
     - change
   * - sequential
     - 22.992
     - 17.593
     - -5.399
   * - combinational
     - 10.338
     - 9.714
     - -0.624
   * - clock network
     - 8.813
     - 9.693
     - +0.880
   * - logic
     - 42.143
     - 37.000
     - -5.143 (-12.2%)
   * - SRAM macros
     - 48.547
     - 48.544
     - 0
   * - total
     - 90.691
     - 85.544
     - -5.147

The clock network grew because its 1,856 gate cells (1,847 inserted and the
RTL's nine, 0.69 mW) count there. The trial's outline was sized to its own
netlist (55,200 um2 of core against release 1.1's 57,332 um2), so its saving
is measured again on 1.1's outline.
The IDFT kept 9.7 mW of sequential power, since its delay lines have no enable
to gate, and ``u_comb.seen`` and ``last_ndi`` kept 0.81 mW, since each of their
bits has an enable of its own.

Plan
----

Expected savings are on logic power unless marked. Those not yet measured
are estimates from the tables above.

.. list-table::
   :header-rows: 1

   * - step
     - what changes
     - expected saving
   * - 1
     - Synthesis inserts a clock gate on every enable of 8 bits or more.
       The gates' test enables join ``scan_en`` in the scan-swap stage.
     - 5.1 mW, measured in the trial
   * - 2
     - Fewer, larger gate sets in synthesis, so that one gate serves a whole
       bank where its enable is one signal, and the tree behind it is gated
       too.
     - 0.3 to 0.5 mW of the 0.69 mW in gate cells (estimate)
   * - 3
     - ``u_comb.seen`` and ``last_ndi`` behind one gate of the RTL's wrapper,
       enabled when a job's state is written, and held open in reset.
     - 0.75 mW (estimate, 2,048 flops at 0.01% loads)
   * - 4
     - The four radix-2 delay lines of the IDFT become circular buffers:
       each step writes one entry at a pointer and reads the oldest through
       a multiplexer, so one entry a step takes a clock edge behind its gate
       instead of the whole line. The radix-3 and radix-5 chains read taps
       and write results back along their length, so they stay shift
       registers. The unit's latency, order and arithmetic stay as they are.
     - about 6 mW: 7.1 mW in the radix-2 lines today (8,250 flops), less
       about 1 mW for the read multiplexers and the entries' gates
       (estimate)
   * - 5
     - Each SRAM wrapper gets a gate enabled by the macro's chip enable, with
       ``scan_en`` as test enable. The macro's model holds its output while
       it is not enabled, so function does not change.
     - about 14.8 mW of macro power, the clock edges saved at 2.69 to 2.70
       pJ each, all of it on the abstract's charge at every clock edge
       (estimate, recorded apart)
   * - \-
     - No operand isolation logic of its own: the operand registers of the
       IDFT rotations and the demapper products get gates in step 1 and hold
       while their results are unused, and the MRC products are used in 92%
       of cycles.
     - included in step 1

Steps 1 to 4 together are expected to take logic power to about 30 mW, 71%
of the baseline. Each step's saving counts as measured only once sign-off's
slack check has passed on the layout that carries it, since an enable that
ends at a gate loses the gate's delay and the tree behind it. Every new gate follows the architecture's rule for clock
gates: it passes every edge at which a flop behind it takes its reset value
(synthesis's gates take the reset term of their registers' load condition,
and the RTL's gates have the reset in their enable, the SRAM gates too), and
it is open while ``scan_en`` is high.

The layout keeps release 1.1's die, core, pins, power grid and feed points.
The floorplan takes them from an outline-and-pins DEF written from release
1.1's final DEF, and sign-off holds the final layout to that file with a
frozen table. Spare cells for later metal-only fixes are added after scan
stitching.

Goals
-----

Set in ``signoff/aulrx.toml`` before the first RTL change, from the baseline:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - baseline
   * - ``logic_power_mw``, sequential + combinational + clock
     - at most 35.82 mW (85%)
     - 42.143 mW
   * - ``power_mw``
     - at most 84.37 mW (the baseline less the same 6.32 mW)
     - 90.691 mW
   * - ``bench_re_cycles``
     - at most 6,786
     - 6,786

The plan expects more than the logic goal asks. The goal stays at 85%,
because step 4 is the largest part of the expected saving and rests on an
estimate of the read multiplexers' power, and steps 1 to 3 alone are expected
at 84.8% to 85.3%. The power goal is met with room even without step 5, whose
saving rests on the SRAM abstract.

Review
------

The plan was read before any RTL change by a reader who had only the
requirements, the specification and the plan. Findings P1 to P10 in the
design review table changed it: the circular buffers stand in the radix-2
stages only, the SRAM gates open in reset, every saving waits for sign-off's
slack check, the floorplan check follows the frozen outline, and the
specification now states the rule for every kind of gate.

Release 1.2 layout, first pass
------------------------------

The plan's steps 1 and 3 to 5 were laid out together with the flow of
commit 99c8d02 (release 1.1's outline and pins, spare cells), in
``build/trial12``, and judged by sign-off with ``--only
power,slack,clocks,electrical,structure,placement,frozen,goals`` and its
own ``--out``. Step 2 was taken as the synthesis setting of 256 bits a gate:
516 gates for 21,943 bits, against 1,847 gates in the trial, with 19 more in
the RTL. Cells after synthesis fell to 131,536.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 90 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  frozen       2 of 2 items passed, 311 s
   FAIL  electrical   11 of 13 items passed, 910 s
     fail slew/func/SS: 2 pins over; worst u_stage.g_macro[3].u_macro.u_gate.u_icg/GCLK
       0.3298 ns (at most 0.32), u_idft.u_reorder.u_buffer.u_gate.u_icg/GCLK 0.3269 ns
   PASS  slack        36 of 36 items passed, 913 s
   PASS  power        4 of 4 items passed, 1316 s
   figures: die_area_um2=59449 core_area_um2=57332 cell_area_um2=25091 power_mw=60.874
     period_ns=0.93 setup_slack_ns=0.021345 hold_slack_ns=0.004646 logic_power_mw=27.426

The goals check failed only because that run measured no cycle count (the
bench was not in it). The two SRAM gates that broke the slew limit drive
the macro's clock pin with the x1 gate cell, which the repairs may not
resize, so the flow now gives every SRAM gate the x3 cell once it hangs on
its leaf (commit 333b0da).

.. list-table:: Baseline against the first pass (mW)
   :header-rows: 1

   * - class
     - baseline
     - first pass
     - change
   * - sequential
     - 22.992
     - 10.964
     - -12.028
   * - combinational
     - 10.338
     - 10.902
     - +0.564
   * - clock network
     - 8.813
     - 5.561
     - -3.252
   * - logic
     - 42.143
     - 27.426
     - -14.717 (-34.9%)
   * - SRAM macros (estimate on the abstract)
     - 48.547
     - 33.448
     - -15.099
   * - total
     - 90.691
     - 60.874
     - -29.817

The logic power came out at 65% of the baseline, against the 71% that the
plan expected and the goal's 85%. Most of the difference from the plan is in
the IDFT, whose sequential power fell from 9.98 to 3.88 mW and its clock
tree's from 2.97 to 1.44 mW, and in the combiner, whose new-data gate and
FIFO gates took its sequential power from 3.60 to 1.01 mW. Combinational
power rose by 0.56 mW, less than the 1 mW allowed for the read multiplexers,
and hold cells drew 0.26 mW more. The SRAM figure fell by 15.1 mW against
the 14.8 mW estimated, all of it on the abstract's charge per clock edge.

Setup slack at the slow corner is 21.3 ps against 24.2 ps in release 1.1,
and hold at the fast corner 4.6 ps against 5.8 ps. Both losses follow the
clock gates: enables now end at gates whose clocks arrive earlier than
their registers', and more of the tree stands behind gates, where launch
and capture share less of it.

What was not run
----------------

The trial was not run through the equivalence, structure or timing checks of
sign-off, only through its power check and the flow's own timer. Glitch power
is left out of every figure, since the activity comes from a simulation
without cell delays.
