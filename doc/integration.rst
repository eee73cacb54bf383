Integration notes
=================

The chip's top places four ``aulrx`` blocks, one per unlicensed carrier, and
takes from this project the GDS, the LEF abstract, the timing models at both
corners and the stack script. The ports and their protocols are in the
interface specification. These notes give what the top must know to place,
time, feed and test the block.

Every figure below names the make target or report that gives it. The
block is release 1.1, which adds ``uci_cot_share`` to release 1.0 as an ECO
on its layout (section Moving from 1.0 to 1.1 below). The figures of the
1.1 layout come from the release 1.1 run, ``make release`` from a clean
checkout of commit b080472 (run record Release 1.1), whose own checks ran
as ``make eco-checks`` of that commit. Release 1.2 is under way (section
Moving from 1.1 to 1.2). Figures that name release 1.0 come from its run at
commit 39e2705 (run record Release 1.0), and the release 1.1 run gave the
same values for them. The same target renews a figure on a later layout.

Views
-----

For release 1.1, ``make views`` in a checkout of commit b080472 writes the
views from the ECO's final database into ``build/aulrx_eco/views/``, and
``make view-checks`` holds them to the flat layout; ``make signoff`` runs
both. From release 1.2 on, the same targets write and check the views of
the layout in ``build/aulrx/views/``.
Both are described in the document Own sign-off checks, sections Hand-off
views and Checks of the views, which also derive the checks' tolerances.
The views are never committed.

.. list-table::
   :header-rows: 1

   * - view
     - made from
     - what it leaves out
   * - ``aulrx.gds``
     - the GDS that sign-off judged
     - The nine SRAMs are black boxes, because the kit has no layout for
       them. The top must merge the macros' own layouts and run DRC on the
       merge. Inside the SRAM outlines the flow's deck flags M4.W.3 and
       M4.S.2 on shapes that lie on the abstract's own M4 pins (the 96 nm
       supply pins and the 24 nm gaps at their ends), as the run record
       Closure on the frozen outline, section Sampled checks, gives.
   * - ``aulrx.lef``
     - the final database (``flow/abstract.tcl``)
     - Every layer from M1 to M7 is one obstruction over the whole die, so
       the top cannot route across the block. There is no antenna data.
   * - ``aulrx_MODE_CORNER.lib`` (``func`` and ``shift`` at slow and fast)
     - the final database with its SPEF, one session per model
       (``flow/timing_model.tcl``)
     - No power data. No delay derate (see below). The reset inputs are
       timed as synchronous inputs.
   * - ``aulrx.v``
     - the final netlist
     - Taps, fill and decap cells.
   * - ``aulrx_slow.spef``, ``aulrx_fast.spef``
     - the one extraction of the final layout
     - Nothing. Both files are copies of the one extraction, which serves
       both corners.
   * - ``aulrx_func.sdc``, ``aulrx_shift.sdc``
     - copies of the block's constraints
     - See below. They serve the block's own timing only.

Four limits of the models matter at the top:

- Paths through the SRAMs rest on the macros' typical-only Liberty views,
  so every arc that depends on an SRAM is an estimate.
- The models carry the block's derates in their setup and hold checks but
  not in their delays. The top must apply its own 5% derate to the
  clock-to-output and clock tree arcs of the block, as our constraints do
  inside it.
- A Liberty model cannot hold the ``set_max_delay -ignore_clock_latency``
  of the reset inputs. The models time ``rst_n`` and ``axi_rst_n`` against
  the clocks, and the top must constrain both inputs itself (see Resets).
- The models hold only port arcs and port checks, so the paths between
  ``clk`` and ``axi_clk`` inside the block (the register file's handshake
  with the AXI front end) are not in them. A timing run of the top on the
  models cannot see these paths whatever skew its trees put between the two
  pins, and the top must hold the window given in Clocks.

The SDCs source the sign-off command's helper file (``/opt/signoff/sdc.tcl``)
and set the port delays with its ``at_mean_arrival``, which names a register
inside the block as the reference pin. They time the block as it was signed
off, and the top cannot read them as they are.

The view checks on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - view
     - worst difference, model less layout
     - result
   * - abstract
     - die 287.442 x 206.820 um, 759 pins and M1 to M7 as in the final DEF,
       nothing above M7
     - pass
   * - ``func`` and ``shift`` slow
     - setup -1.13 ps and late arrival +1.13 ps (``dec_last``), hold and
       early arrival -0.93 ps (``uci_cot_share``)
     - pass
   * - ``func`` and ``shift`` fast
     - setup -0.59 ps and late arrival +0.59 ps (``dec_data[15]``), hold and
       early arrival -0.55 ps (``uci_cot_share``), slow over fast 1.699 to
       1.905
     - pass

Each model compares 2,298 figures over 757 ports with a tolerance of 3 ps,
with no driving cell on the ports, as the models were written.

Clocks
------

``clk`` (930 ps) and ``axi_clk`` (1,860 ps) come from one divider in the
chip's clock controller, and ``axi_clk`` rises with every second rising edge
of ``clk``. The register file and the AXI front end exchange their toggle
handshake with no synchronizer, timed in one ``clk`` period, and the
constraints take the two clocks as rising together at the pins. The block
balances its two trees to each other from there. In shift mode both pins
carry the 100 MHz scan clock.

The top must therefore hold the arrival of each ``axi_clk`` rising edge at
the block's pin, less that of the ``clk`` edge it rises with, inside the
window below, at each corner and with its own variation included. An
``axi_clk`` that arrives late by d takes d from the hold slack of the paths
from ``clk`` to ``axi_clk`` and from the setup slack of the paths the other
way, and one that arrives early does the opposite. So the window runs from
minus the smaller of the ``axi_clk`` to ``clk`` hold slack and the ``clk``
to ``axi_clk`` setup slack, to the smaller of the ``clk`` to ``axi_clk``
hold slack and the ``axi_clk`` to ``clk`` setup slack. The slacks are the
worst of each group, with the block's uncertainty and derates, from the
final stage's own extraction (``reports/final_crossings.txt``):

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - ``clk`` to ``axi_clk``, setup / hold
     - ``axi_clk`` to ``clk``, setup / hold
     - window of ``axi_clk`` less ``clk``
   * - release 1.1 (``build/aulrx_eco``, commit b080472)
     - slow
     - 229.8 / 84.0
     - 278.7 / 54.3
     - -54.3 to +84.0 ps
   * - release 1.1 (``build/aulrx_eco``, commit b080472)
     - fast
     - 584.4 / 23.6
     - 582.0 / 25.3
     - -25.3 to +23.6 ps
   * - release 1.2 work (``build/aulrx``, commit 0cc949a)
     - slow
     - 373.1 / 59.3
     - 323.3 / 87.9
     - -87.9 to +59.3 ps
   * - release 1.2 work (``build/aulrx``, commit 0cc949a)
     - fast
     - 625.5 / 26.5
     - 620.4 / 29.1
     - -29.1 to +26.5 ps

The hold slacks set both ends of every window, and the fast corner's is the
narrowest. The timing models cannot show a miss here (see Views), so a top
that breaks the window misses hold on the handshake while every top-level
report is clean.

Insertion delay from ``make port-clocks`` on the ECO's layout,
in ps, with extracted wires, midway between the early and late edge:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean of all registers
     - port registers
     - port min / mean / max
     - port skew
   * - ``clk``
     - slow
     - 318.4
     - 720
     - 311.8 / 319.4 / 337.3
     - 25.5
   * - ``axi_clk``
     - slow
     - 313.4
     - 96
     - 312.7 / 313.5 / 314.3
     - 1.6
   * - ``clk``
     - fast
     - 188.0
     - 720
     - 181.2 / 190.6 / 199.3
     - 18.1
   * - ``axi_clk``
     - fast
     - 194.0
     - 96
     - 193.3 / 194.0 / 194.7
     - 1.5

The means of the two clocks lie 5.0 ps apart at the slow corner and 6.0 ps
at the fast one (all registers), within the check's 10 ps. The ``axi_clk``
tree is short, so a chain of ten BUFx4 at its pin delays it to the mean of
the ``clk`` flops. After routing, the clock trim times every threshold voltage
mix of that chain on the extracted layout, one corner at a time, and keeps
the mix that brings the two means closest. On this layout it kept five of
the ten buffers in SLVT (``build/aulrx/reports/clock_trim.txt``).

Pins and feed points
--------------------

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Counts are from the final DEF of the ECO's layout
and agree with the abstract (``make view-checks``). Positions are the pins'
placement points along the edge, in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - span (um)
   * - west
     - M4
     - 135
     - ``re_*``
     - y 103.8 to 131.1
   * - east
     - M4
     - 469
     - ``harq_*`` (317) and ``dec_*`` (152), interleaved
     - y 146.7 to 191.6
   * - north
     - M5
     - 134
     - ``s_axi_*`` (106)
     - x 5.8 to 129.3
   * -
     -
     -
     - ``rst_n``, ``axi_rst_n``
     - x 129.4 to 129.5
   * -
     -
     -
     - ``clk``, ``axi_clk``
     - x 143.2 and 144.2
   * -
     -
     -
     - ``uci_*`` (24), ``uci_cot_share`` at x 147.228
     - x 143.8 to 147.2
   * - south
     - M5
     - 19
     - ``scan_*``
     - x 7.9 to 279.5

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, which run
over the whole die height to the north and south edges (130 and 133 pin
shapes in the abstract). The die is 287.442 x 206.820 um.

The chip feeds each rail on M7 at one point per 40 x 40 um tile of the die,
on the strap of that rail nearest the tile's centre. ``make feed-points``
lists the points of the frozen outline. On the ECO's layout it
gives 42 points for ``VDD`` (7 straps, x 19.98 to 259.74 um) and 48 for
``VSS`` (8 straps, x 23.22 to 282.42 um), each in rows at y 20, 60, 100,
140, 180 and 203.41 um. These are the points in the sign-off configuration
(``make feed-points-match`` passes).

Scan
----

The block has nine chains, stitched by placement. Each starts at
``scan_in[i]`` and ends at ``scan_out[i]`` on the south edge. Lengths are
from the chain list of the ECO's layout
(``build/aulrx_eco/reports/chains.txt``):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 2, 6
     - ``clk``
     - 4,026
   * - 1, 3, 4, 5, 7
     - ``clk``
     - 4,027
   * - 8
     - ``axi_clk``
     - 136

Every flop but the four reset synchronizer stages is on a chain, and the
chain runs through ``QN``, so each flop inverts the data it shifts. A buffer
drives each ``scan_out`` from the chain's last flop. ``scan_en`` reaches the
scan flops and the clock gates through a buffer tree, in which every buffer
drives at most 24 loads when it is placed. The final DEF of the same layout
holds 914 of these buffers in three levels. The ECO's register in chain 4
joins a buffer that drove 8. ``scan_en`` also opens every
clock gate, so it must be held low in functional mode.

Resets
------

Both clocks must run while a reset is applied and released.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles

Each reset may be applied alone. What each does alone, and the derivation of
the lengths, are in the interface specification (section Clocks and resets)
and the specification (section Resets and clock gates). After a core reset
the configuration and the UE table are cleared and must be written again
before the block is enabled.

Both inputs are asynchronous at the pins and reach only the two-flop
synchronizer of their domain. Inside the block they are bounded to 930 ps
with ``set_max_delay -ignore_clock_latency`` and have no hold check. The
models cannot carry this, so the top must bound the path from its reset
source to the block's pins in the same way.

HARQ soft-buffer store
----------------------

The rules below are those of the interface specification, section HARQ
soft-buffer store:

- The store answers bursts in the order it accepted them, the last beat of
  a burst within 200 ``clk`` cycles of the request's acceptance.
- A read returns every write to the same address that the store accepted
  before the read request, and zeros for a burst marked ``harq_rd_new``.
- The store keeps answering requests that were outstanding when the block
  was reset. After a core reset the block drains and drops every response
  beat for 256 cycles before it issues its first request.
- ``harq_wr_ready`` and ``dec_ready`` may stay low for any time.

The block keeps at most 32 beats and four bursts in flight, so a read
latency of L cycles allows at most 32 / L beats a cycle. A longer latency
slows the block down through the RE input and loses no data. The combiner's
unit testbench runs the store at latencies of up to 180 cycles.

Power
-----

The block's grid has M1 and M2 rails and M5, M6 and M7 straps, and no metal
above M7. The static IR drop limit of 2.5% per rail covers the block alone.
The sign-off of the release 1.0 run gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the sustained workload
     - 90.90 mW
   * - static IR drop, ``VDD``
     - 1.59% at the 42 feed points
   * - static IR drop, ``VSS``
     - 1.55% at the 48 feed points

Both figures take each SRAM at 3 mW, its power at full access, from the
``macro_mw`` setting of the locked limits. The SRAM power and the drop it
causes are estimates, and the power has no glitches, because the activity
comes from a simulation without cell delays. The chip's own grid above the
feed points adds its drop to the block's, so the chip's budget for a rail
must leave the block its own 2.5%.

Moving from 1.0 to 1.1
----------------------

Release 1.1 adds the output ``uci_cot_share`` by a functional ECO on the 1.0
layout. The outline, the supply pins and feed points, every 1.0 pin, the
placement of every 1.0 cell and the clock tree are unchanged, so the four
placed copies and the chip's grid stay where they are. A top that moves to
1.1 must:

- change all four instances together, since they share one master, and
  take every 1.1 view (GDS, abstract, the four models, netlist, SPEF, SDC);
- route the new pin, which lies on M5 at x 147.228 um on the north edge and
  is reached from the north on M5 like the other pins, because the abstract
  obstructs M1 to M7 over the whole die;
- time the block again with the 1.1 models, in which ``uci_cot_share`` has
  the 465 ps output budget of the other ``uci_`` outputs;
- generate its scan patterns again, because chain 4 now holds 4,027 flops;
- merge the GDS with the SRAM layouts and run DRC and LVS again with the
  1.1 netlist;
- sample ``uci_cot_share`` only with ``uci_valid``, since between reports it
  holds the value of an earlier allocation.

The ID register still reads 0x41554C01, so software cannot tell the two
releases apart by it.

Moving from 1.1 to 1.2
----------------------

Release 1.2 is under way and not released. It keeps release 1.1's
function, die, core, every pin's layer, shape and place, the supply grid
and the M7 feed points, so a top with 1.1 copies keeps its floorplan, its
wiring to the pins and its grid. Sign-off holds the layout to release
1.1's final DEF on outline and pins, and ``make grid-match`` compares the
supply nets' wiring with it. What changes inside is the clocking: clock
gates on most register banks and on each SRAM, so insertion delays, the
models' clock arcs and the block's power change. A top must take every 1.2
view once it is released and time the block again; the figures of these
notes are then renewed from the release run.

Spare cells
-----------

From release 1.2 on, the layout carries spare cells for metal-only fixes,
in 40 groups on an 8 x 5 grid of points over the core, each group at the
free sites nearest its point (``reports/spares.txt`` beside the layout
lists every cell with its place). Each group holds:

.. list-table::
   :header-rows: 1

   * - cell (LVT)
     - in a group
     - in all
   * - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 80 each
   * - ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 40 each
   * - ``DFFHQNx1`` (Q inverted, no scan input)
     - 2
     - 80
   * - ``TIELOx1``, which ties every input of the group low
     - 1
     - 40

The groups' points stand about 35 um apart in x and 40 um in y, from
(19.9, 22.4) um to (267.6, 184.4) um. The spare flops' clocks are tied low,
so they are on no scan chain and no clock tree; a fix that uses one must
connect its clock to a leaf of the tree near it.

Stack script
------------

The chip's top uses the same seven-metal stack. ``stack/trim_stack.py``
copies the installed ASAP7 platform (``$FLOW_HOME/platforms/asap7``, or
``--from``) into the folder given by ``--to`` and removes M8, M9, V7, V8, V9
and the Pad layer, with every via and rule that lands on them, from the
technology LEF, the RC settings, the track settings and the KLayout
technology file. It stops when a file holds nothing to remove, because the
installed platform is then not the one it knows. ``stack/check_stack.py``
then compares the copy with the installed platform and fails on a missing
or extra file, a removed layer still named, or any other difference.

The Makefile's platform rule runs both:

.. code-block:: sh

   python3 stack/trim_stack.py --to build/platform --quiet
   python3 stack/check_stack.py --to build/platform

The top should run the same two commands into a folder of its own.
``python3 stack/test_stack.py --work FOLDER`` trims into a scratch folder and
shows the check passing on it and failing on each damaged copy of
``tests/cases/stack/``.
