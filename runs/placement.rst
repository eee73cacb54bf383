Placement runs
==============

The latest placement is in the picture below, cells grey and macros green.

.. image:: placement.png

Each run went through floorplan, power grid, scan swap, global placement,
scan stitching, the placement checks and detailed placement, with four
threads. Timing is the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, scan flops and clock gates in, 5% derate and 28 ps of setup
uncertainty, on parasitics estimated from placement and ideal clocks.

Test netlist and the first checks
---------------------------------

Before the units were written we placed a test netlist of our own: the
real top ports, reset controller and clock gates, the nine macros in
``u_chan_est``, ``u_idft`` and ``u_stage``, and register pipelines in the
other units (34,178 cells, 7,199 flops). It served to bring up the scripts,
and each check of the flow was run once on a broken input:

.. list-table::
   :header-rows: 1

   * - broken input
     - check
     - what it reported
   * - a false path to pins that do not exist
     - reading the constraints
     - ``[WARNING STA-0363] pin 'u_cfg/stage_reg*/D' not found.``, stop
   * - the committed functional constraints
     - ``check_setup``, first version
     - 2 input ports missing set_input_delay, 2 unconstrained endpoints
   * - the functional constraints without the ``re_`` input delays
     - ``check_setup``, as now
     - ``input re_alloc has no input delay`` and 266 more, stop
   * - grid built without the SRAM grid
     - supply check
     - ``Cut off from the main part of net VSS: 9 part(s) with 0 cell and 9
       block pins``, stop
   * - one staging macro moved 20 um west onto its neighbour and turned R180
     - macro check
     - overlap, not fixed, turned R180, rows in the keep-out (176 faults)
   * - the same database
     - floorplan check
     - 175 faults, stop
   * - M7 straps at a pitch of 3.6 um and M6 at 4.32 um
     - strap share
     - ``M7 straps take 38.6% of the tracks, limit 25%``, stop

The two gaps of the first version were ``rst_n`` and ``axi_rst_n``, which
carry a ``set_max_delay`` and no input delay, and the D pins of the two first
synchronizer stages behind them. Sign-off's early run on the stitched layout
passes them with the note "timed by set_max_delay alone". The check now takes
out inputs that a ``set_max_delay -from`` names, and the endpoints that they
reach, and holds every other gap as a fault. The first runs below used a
local copy of the constraints with an input delay on the two ports, the
later ones the committed file.

Power grid pitch
----------------

The first grid had M5 straps every 5.4 um, M6 (0.288 um) every 8.64 um and
M7 every 10.8 um. We estimated static drop with the grid's own analysis, one
feed point per 40 x 40 um tile on the nearest M7 strap, 3 mW on each SRAM and
an input activity of 0.1, on the placed design. This is an estimate: no
clock tree, slow-corner power, and SRAM power from a typical-only model.

.. list-table::
   :header-rows: 1

   * - netlist
     - M5 pitch
     - M6
     - M7 pitch
     - VDD drop
   * - test netlist
     - 5.4 um
     - 0.288 um, 8.64 um
     - 10.8 um
     - 4.18%
   * - test netlist
     - 2.16 um
     - 0.544 um, 8.64 um
     - 6.48 um
     - 2.74%
   * - stand-in units
     - 2.16 um
     - 0.544 um, 8.64 um
     - 6.48 um
     - 2.48%
   * - stand-in units
     - 2.16 um
     - 0.544 um, 7.56 um
     - 6.48 um
     - 2.26%
   * - stand-in units
     - 1.62 um
     - 0.544 um, 8.64 um
     - 6.48 um
     - 2.02%
   * - full RTL
     - 1.62 um
     - 0.544 um, 8.64 um
     - 6.48 um
     - 2.39%
   * - full RTL
     - 1.08 um
     - 0.544 um, 8.64 um
     - 6.48 um
     - 2.13%
   * - full RTL
     - 1.62 um
     - 0.544 um, 7.02 um
     - 6.48 um
     - 2.23%
   * - full RTL
     - 1.62 um
     - 0.544 um, 7.56 um
     - 6.48 um
     - 2.34%

With the feed points at every M7 strap instead, the first grid dropped
1.70% on the test netlist, so most of the drop lies in spreading the current
from the sparse feed points. The worst spot lay between the east weight macro and the
reorder macro, where two SRAMs draw from the same straps. A denser M5 helped
most there, and a denser M6 little once M5 was at 1.62 um.

The full RTL is 2.7 times the planned cell area and draws 65 mW in the
estimate, 27 mW of it in the SRAMs. Fed at every M7 strap it drops 0.93%, so
the rest comes from the 40 um feed points, and only more M6 and M7 metal,
which the share limits bound, would lower it. An M6 pitch of 7.02 um reached
19.8% of the M6 tracks, too near the limit, so we took 7.56 um (18.4%). An
M5 pitch of 1.08 um would take over a third of the M5 tracks for 0.2 points,
so M5 stayed at 1.62 um. The grid then stood at 2.34% on VDD and 2.11% on
VSS before the clock tree, which will add its own power.

Top with stand-in units
-----------------------

The first synthesis of the top had 85,764 cells and 17,513 flops, with
register stand-ins for the estimator, combiner and IDFT. The core came to
229.878 x 164.700 um.

In the first run the floorplan check found chain 5 cut after 1,450 flops.
Placement repair had put ``HB1xp67`` and ``INVxp33`` cells on the chain,
because the flow set none of the platform's bars on the smallest cells. We
added the same bars that synthesis uses. The repair then used only ``BUF``
cells, and the check follows chains through buffers. The M5 pitch changed
from 2.16 to 1.62 um between the two runs.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - overflow
     - area
     - utilization
   * - before the bars
     - detailed placement
     - -97.0 ps
     - -7,814 ps
     - 0.099
     - 21,475 um2 with macros
     - 57%
   * - with the bars
     - detailed placement
     - -49.8 ps
     - -4,061 ps
     - 0.100
     - 21,820 um2 with macros
     - 58%

The worst path of each pair of units after the second run:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - endpoint
   * - -49.8 ps
     - ``u_dmrs_gen``
     - ``u_dmrs_gen``
     - ``u_cordic.y[2][17]``
   * - -47.9 ps
     - ``u_demap``
     - ``u_demap``
     - ``s4_prod_q[30]``
   * - -47.9 ps
     - port ``harq_wr_ready``
     - ``u_comb``
     - ``out_data[103]``
   * - -43.7 ps
     - ``u_ingress``
     - ``u_mrc``
     - ``mix[0]``
   * - -24.4 ps
     - ``u_comb``
     - ``u_comb``
     - ``u_walker.passes[1]``
   * - -4.3 ps
     - ``u_uci``
     - ``u_uci``
     - ``u_trellis.path[1][16]``

Sign-off's early run (lock, placement taps, exceptions, constraints, SDC)
on the stitched layout of this run ended SIGNOFF PARTIAL with all five
groups passed.

The goal is a WNS no worse than -47 ps. These paths go back to the owners of
the units. Not yet checked: hold, the clock tree and routing, which are later
stages.

Full RTL
--------

The first synthesis of all units, run as the flow does, gave 138,859 cells
and 32,186 flops, 2.8 times the planned 50,000 cells and over the sign-off
limit of 100,000. The core grew to 277.776 x 198.720 um at 55.9%. The next
synthesis (140,541 cells) took the combiner's port path out and gave a core
of 278.208 x 198.720 um.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - overflow
     - area
     - utilization
   * - first full RTL, M6 at 7.56 um
     - detailed placement
     - -56.2 ps
     - -1,599 ps
     - 0.099
     - 31,710 um2 with macros
     - 57%
   * - full RTL, 140,541 cells
     - detailed placement
     - -24.1 ps
     - -533 ps
     - 0.100
     - 31,785 um2 with macros
     - 57%

The chains hold 4,005 or 4,006 flops each on ``clk`` and 136 on
``axi_clk``. To see whether the denser grid leaves room for the routes, we
ran a trial global route on the first placement outside the flow, with the
stock adjustment of 0.25 on M2 to M7. It used 21.6% of the tracks (M5 7.9%,
M6 21.7%, M7 17.1%) and ended with 25 gcell edges over their capacity, the
tightest at 101%.

In the first run the worst path started at the port ``harq_wr_ready`` and
crossed 15 cells after its 465 ps input budget, one net of them with 21
loads, to miss by 56.2 ps. The worst path of each pair of units in the
second run:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - endpoint
   * - -24.1 ps
     - ``u_mrc``
     - ``u_mrc``
     - ``u_phasor.x[17]``
   * - -22.5 ps
     - ``u_chan_est``
     - ``u_chan_est``
     - ``wg_prod_i[0][23]``
   * - -22.3 ps
     - ``u_idft``
     - ``u_idft``
     - ``u_radix3.chain_i[5][21]``
   * - -12.0 ps
     - ``u_demap``
     - ``u_demap``
     - ``s4_prod_q[22]``
   * - -10.7 ps
     - ``u_dmrs_gen``
     - ``u_dmrs_gen``
     - ``u_cordic.y[2][17]``

Every path now lies within the goal of -47 ps. The IR estimate of this
placement, with the feed points that ``make feed-points`` lists, is 2.18% on
VDD and 2.10% on VSS at 64 mW. No setup repair ran at placement, so these
figures show the RTL's own depth on placed wires. The
equivalence check of this stitched netlist ran for 12 minutes and ended
without a proof (exit 2), with 1,773 registers of the RTL paired with none
of the netlist. The RTL had changed in several units after this synthesis,
so the check compared two different designs. Not checked here: hold, the
clock tree and routing.

Wider M5 straps
---------------

The next synthesis (136,602 cells, 32,352 flops) gave a core of
277.020 x 198.180 um and met timing at placement within 0.4 ps. Its IR
estimate with the feed points of this outline, which stand elsewhere on the
straps than before, rose to 2.45% on VDD and 2.52% on VSS. The worst spots
lay beside the west staging column and between the weight and reorder
macros, where SRAM current and cell current share straps.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VSS drop
   * - 0.12 um every 1.62 um
     - 2.52%
   * - 0.12 um every 1.08 um
     - 2.15%
   * - 0.216 um every 1.62 um
     - 2.08%

We took 0.216 um at 1.62 um, which keeps the number of via stacks down to
the rails. The flow then gave:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - overflow
     - area
     - utilization
   * - full RTL, 136,602 cells, M5 0.12 um
     - detailed placement
     - -0.4 ps
     - -0.4 ps
     - 0.100
     - 31,440 um2 with macros
     - 57%
   * - full RTL, 136,602 cells, M5 0.216 um
     - detailed placement
     - +2.2 ps
     - 0
     - 0.100
     - 31,441 um2 with macros
     - 57%

The IR estimate is now 2.08% on VDD and 1.98% on VSS. A trial global route
outside the flow used 23.1% of the tracks (M5 7.4%) and left 108 gcell
edges over capacity, the tightest at 102%, so the wider straps cost the
routes little. The chains hold 4,026 or 4,027 flops on ``clk`` and 136 on
``axi_clk``, and sign-off's early run on the stitched layout passed its five
groups. The equivalence check proved the stitched netlist equal to the RTL
of its synthesis with ``scan_en`` held low (EQUIVALENT, exit 0, in under a
minute), and the synthesized netlist too.

Latest RTL
----------

The synthesis of the latest RTL (140,616 cells, 32,352 flops) gave a core of
278.046 x 198.720 um at 56.0%. This is the run that the floorplan notes and
the picture show.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - overflow
     - area
     - utilization
   * - latest RTL, 140,616 cells
     - detailed placement
     - -18.9 ps
     - -222 ps
     - 0.099
     - 31,749 um2 with macros
     - 57%

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
     - endpoint
   * - -18.9 ps
     - ``u_chan_est``
     - ``u_chan_est``
     - ``wg_prod_q[1][22]``
   * - -18.4 ps
     - ``u_mrc``
     - ``u_mrc``
     - ``g_lane[0].k_common[28]``
   * - -17.9 ps
     - ``u_idft``
     - ``u_idft``
     - ``u_radix3.chain_i[10][21]``
   * - -17.0 ps
     - ``u_demap``
     - ``u_demap``
     - ``s3_gain[14]``
   * - -5.8 ps
     - ``u_dmrs_gen``
     - ``u_dmrs_gen``
     - ``u_cordic.y[1][17]``
   * - -1.3 ps
     - ``u_comb``
     - ``u_comb``
     - ``u_walker.l_fill[13]``

Every path lies within the goal of -47 ps. The strap shares are 21.9% on M7
and 18.4% on M6, and the IR estimate is 1.92% on VDD and 1.67% on VSS at
64 mW. The chains hold 4,026 or 4,027 flops on ``clk`` and 136 on
``axi_clk``, and the floorplan check found no fault. The equivalence check
proved the stitched netlist equal to the RTL (EQUIVALENT, exit 0), and
sign-off's early run on the stitched layout passed its five groups. Not
checked here: hold, the clock tree and routing.
