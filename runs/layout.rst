First full pass to GDS
======================

The placed ``aulrx`` was taken through clock trees, routing and fill to a
GDS, and the whole sign-off was run on it twice. The first run found three
faults of the layout flow, all fixed before the second run. Figures below
are from the second layout (run ``layout_final`` in ``runs/runs.csv``),
which ``make gds`` rebuilds in 3.4 minutes from a clean checkout on eight
threads, bit for bit the same at that thread count.

.. image:: layout.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``4_1_cts``
     - ``flow/cts.tcl``
     - SRAM clock pins off the net, trees for ``clk`` and ``axi_clk`` (M5 wire values, 25 ps skew bound, leaves of 20),
       each SRAM onto a leaf under its own clock gate, ``axi_clk`` delayed to the mean flop arrival of ``clk``,
       constraints read again with the tree built, setup and hold repair at both corners
   * - ``4_2_shift_hold``
     - ``flow/shift_hold.tcl``
     - hold repair in shift mode (``constraints/shift.sdc``)
   * - ``5_1_global_route``
     - ``flow/global_route.tcl``
     - global route on M2 to M7 with 25% of each layer held back, repair on the global routes
   * - ``5_2_route``
     - ``flow/detail_route.tcl``
     - guides made again without accepting overflow, fillers and decaps in every gap, detailed route
   * - ``6_final``
     - ``flow/final.tcl``
     - supply and placement checks, database, DEF and netlist, extraction, timing at both corners
   * - GDS
     - ``flow/stream_gds.py``
     - the DEF merged with the cells' layouts through the trimmed stack's layer map

Clock trees
-----------

The ``clk`` tree has 2,116 buffers in up to 11 levels over 32,214 sinks,
and the ``axi_clk`` tree 9 buffers over 138 sinks behind a chain of 12
BUFx4 at its port. The tree builder would give the SRAMs a tree of their
own, clocked well ahead of the flops, so their pins come off the net first
and go onto a leaf afterwards. Four staging SRAMs stand 36 to 105 um from
the nearest leaf of the staging gate and get a BUFx8 at the pin.

Registers at the ports, from ``make port-clocks`` (midway between the early
and late edge, extracted wires):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - mean of all flops (ps)
     - port min / mean / max (ps)
     - port skew (ps)
     - farthest from the mean (ps)
   * - clk
     - slow
     - 719
     - 330.7
     - 327.3 / 331.5 / 337.4
     - 10.1
     - 6.7
   * - axi_clk
     - slow
     - 96
     - 367.1
     - 366.4 / 367.3 / 368.0
     - 1.7
     - 0.9
   * - clk
     - fast
     - 719
     - 201.6
     - 197.1 / 203.4 / 208.5
     - 11.4
     - 6.9
   * - axi_clk
     - fast
     - 96
     - 213.9
     - 213.3 / 214.1 / 215.1
     - 1.8
     - 1.2

The chain is sized on estimated wires, which put the mean of the ``clk``
flops 27 ps later than extraction does (384.8 against 357.5 ps, late edge
at the slow corner), while the short ``axi_clk`` tree is estimated within
6 ps. The two clocks therefore end 36 ps apart at the slow corner and 12 ps
at the fast one. Taking one buffer out of the chain after routing would
bring the slow corner within about 10 ps. That step is not written yet.

Routing
-------

Global routing used 22.8% of the tracks (M3 33.1%, M4 32.5%, M6 21.7%,
M7 17.6%). It left 15 to 27 gcell edges over the held-back capacity, each by
one track and each with free tracks, and the tightest area
(234.8, 103.7)-(237.1, 106.0) um, beside the staging SRAMs' pin edge, reads
101% of what detailed routing can fill. The detailed routing stage makes
its guides again without accepting overflow, which the router refuses only
for edges without free tracks, and it passed. The detailed route ended with
0 violations in 12.5 s. Wire length is 1.12 m in global routing.

Timing
------

Slack in ps from the flow's own timer, slow corner for setup, the worse of
both corners for hold:

.. list-table::
   :header-rows: 1

   * - after
     - wires
     - WNS
     - TNS
     - hold
   * - detailed placement
     - estimate, ideal clocks
     - -30.3
     - -201.5
     -
   * - clock trees and repair
     - estimate
     - 4.1
     - 0
     - 9.8
   * - global route, before repair
     - global routes
     - -35.4
     - -89.9
     - 2.7
   * - global route, after repair
     - global routes
     - 15.1
     - 0
     - 10.2
   * - final
     - extracted
     - 15.6
     - 0
     - 26.2 slow, 9.8 fast

Hold repair added 6,501 buffers, most of them at the fast corner with its
10 ps margin. The worst setup path on extracted wires, in the channel
estimator:

.. code-block:: text

   Startpoint: u_chan_est.ref_neg_sum[3]$_DFFE_PP_
   Endpoint: u_chan_est.g_lane[1].k_im[29]$_DFF_P_
                         358.4  358.4   clock network delay (propagated)
        26   19.2   79.3   55.0  608.9 v u_chan_est._32340_/Y (AND2x2_ASAP7_75t_SL)
         2    2.8   26.2   50.8  834.7 v u_chan_est._36177_/Y (MAJx2_ASAP7_75t_R)
                               1192.3   data arrival time
                         305.1 1235.1   clock network delay (propagated)
                          35.1 1242.2   clock reconvergence pessimism
                         -34.3 1207.9   library setup time
                                 15.6   slack (MET)

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (``make slvt-share``)
     - 6.35% of 166,270 logic cells, limit 28%
   * - utilization (``make utilization``)
     - 58.7% of the core, 2.7 points over the floorplan's 56%
   * - M8 and M9 in the GDS (``make gds-layers``)
     - no shape on M8, M9, V7, V8 or V9
   * - stack resistance (``make stack-resistance``)
     - the trimmed LEF states none, as the installed one; the database carries M5 0.463, M6 0.380, M7 0.401 ohm/sq, V4 and V5 11.8, V6 8.2 ohm
   * - strap share (``make strap-share``)
     - M6 18.4%, M7 21.9% of the tracks
   * - scan flush (``make scan-flush``)
     - 9 chains traced and flushed, 4,026 or 4,027 flops on ``clk`` and 136 on ``axi_clk``
   * - four-state reset (``make reset-x``)
     - no control output unknown after reset
   * - equivalence of the final netlist (``make equivalence``)
     - EQUIVALENT with ``scan_en`` held low

First whole run
---------------

The first whole run (87 minutes, ``-j 4``) passed 22 checks and failed six.
The failures came from three faults, each fixed in the flow:

- Five staging SRAMs hung on leaves of other gates' trees, because the
  nearest leaf was taken whatever gate it came from. That failed ``equiv``
  and ``rtl`` on the SRAM clock pins, made the final netlist fail every
  bench run in ``gatesim``, and so stopped ``power`` and ``ir``, which run
  the workload on it. Our own equivalence check, then run only on the
  stitched netlist, also fails on that netlist (NOT-EQUIVALENT), and CI now
  runs it on the final one.
- DRC found 2,194 V1.S.2 markers on the fifth of the die it checks, every
  one between a V1 cut inside an FAx1 cell and a router's via to one of its
  pins. Synthesis and repair no longer use FAx1, which raised the netlist
  from 140,616 to 149,392 cells and the core from 55,253 to 57,332 um2.
Before the first whole run, a run of the layout and timing checks alone
had found eight flop clock pins with a 74 ps edge at the typical corner
(limit 60 ps), on a leaf that carried two SRAMs. Each SRAM now takes a leaf
of its own with a BUFx16f driver, and the clocks check of the first whole
run passed.

Second whole run
----------------

The second whole run (``make signoff`` at commit 3188f91, ``-j 4``, about
108 minutes, up to 35 GB of memory) ended in SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. ``runs/signoff_run.txt`` holds its output, and ``--record`` wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and corners
     - 24.5 ps
   * - hold slack, worst of both modes and corners
     - 9.7 ps
   * - static IR drop
     - VDD 1.79%, VSS 1.81% (limit 2.5%), fed at the 42 and 48 M7 feed points
   * - power on the workload
     - 91.05 mW
   * - cells in the synthesized netlist
     - 149,383 as sign-off counts them
   * - cell area, die, core
     - 25,907 um2; 59,449 um2; 57,332 um2
   * - signal wire
     - 815,769 um
   * - router markers, DRC markers judged
     - 0, 0
   * - throughput
     - 6,786 cycles a subframe (goal at most 7,056)

The IR check's script sets M5 0.463, M6 0.380 and M7 0.401 ohm a square and
V4, V5 11.8 and V6 8.2 ohm a cut, the installed kit's values.

What this run did not cover, as sign-off says of it:

- DRC ran the flow's KLayout deck on 122 of the die's 609 windows of
  10 um. The other windows were not checked; 13 rules that stock blocks
  break too are counted but not judged.
- LVS holds each cell's layout to its library's and traces metal and vias
  to every pin. No device is extracted, since ASAP7 has no LVS deck.
- The SRAMs are black boxes without layout. Their timing views are typical
  only, so paths through them, their power and the IR drop they cause are
  estimates.
- Power comes from a simulation without cell delays, so glitch power is
  left out.
- The equivalence and RTL checks compare with ``scan_en`` held low and
  leave the scan outputs out; the scan path is covered by the scan flush.

Left open
---------

- The two clocks' registers stand 36 ps apart at the slow corner, from
  the estimate that sizes the delay chain. A post-route step that trims the
  chain on extracted wires is the fix.
- The tightest gcell area of the global route reads 101% of what detailed
  routing can fill, beside the staging SRAMs' pin edge. Detailed routing
  closed, but the channel there has no margin.
- 6,501 hold buffers were added, mostly for the fast corner. Their share of
  area and power was not studied.
