Floorplan
---------

The layout follows the data flow from west to east. REs enter on the west
edge into the estimator, which lies between the west pins and the two weight
macros. The combiner's multiplier array sits above the weight macros, the
IDFT in the middle beside its reorder macro, and the demapper and UCI
decoder west of the staging macros. The soft combiner and the east port
registers fill a strip between the staging macros and the east edge. The
configuration logic lies under the AXI pins in the north-west. Routes over
the macros use M5 to M7, which the macros leave free.

The floorplan script finds every macro by its master and the unit that holds
it, and places it relative to the core outline, so the macros follow the
outline when the netlist grows.

Core size
~~~~~~~~~

The chip's top has placed release 1.1, so from release 1.2 on the die,
the rows and every pin are read from ``flow/outline_pins_1.1.def``, which
``scripts/outline_pins.py`` writes from release 1.1's final DEF, and the
flow stops if the outline it builds differs. The outline was sized at the
1.0 RTL freeze as follows, so a smaller netlist now starts below 56%.

The core is 1.4 wide to 1 tall and sized for 56% utilization, which counts
the standard cells after scan insertion and the macros over the core. The
script measured the synthesized netlist and counted every flop at the area of its
scan twin (0.3645 um2 for ``SDFHx1``), except the four reset synchronizer
stages, which stay plain flops. Taps and end caps are not counted. Then

- core area = (cells after scan swap + macros) / 0.56,
- width = sqrt(1.4 x core area), height = width / 1.4,
- the width is rounded up to whole sites (0.054 um) and the height to an
  even number of rows (0.27 um).

The macros take 2 x 16.72 x 84 + 7 x 16.72 x 42 = 7,724.6 um2. The die
adds a margin of 2.16 um (eight rows) around the core for the pins. The
outline is frozen with the RTL, from the netlist synthesized without the
full adder cell (149,392 cells, 32,352 flops):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after scan swap
     - 24,334.4 um2
   * - macros
     - 7,724.6 um2
   * - core area at 56%
     - (24,334.4 + 7,724.6) / 0.56 = 57,248 um2
   * - core
     - 283.122 x 202.500 um (57,332.2 um2, 55.9% at the floorplan)
   * - die
     - 287.442 x 206.820 um (59,448.8 um2)

The plan's estimate of 8,600 um2 of cells gave a core near 202 x 144 um, so
the RTL is about 2.8 times the planned cell area. Clock trees, repair and
port buffers bring the logic to 25,907 um2 in the routed layout, 58.7% of
the core.

Macros
~~~~~~

Every SRAM has all its signal pins on its west edge in R0, on M4, so a macro
stands in R0 or MY (mirrored, pins on the east edge) to face the logic that
uses it.

.. list-table::
   :header-rows: 1

   * - macros
     - instances
     - place
     - orientation
   * - weights
     - ``u_chan_est`` (2 of ``fakeram_256x128``)
     - south edge, pin channel centred at 30% of the core width
     - west MY, east R0
   * - reorder
     - ``u_idft`` (1 of ``fakeram_256x64``)
     - south edge, centred
     - R0, pins west towards the IDFT
   * - staging bank 0
     - ``u_stage``, macros 0 to 2
     - west column, centred in height
     - MY
   * - staging bank 1
     - ``u_stage``, macros 3 to 5
     - east column, 20 um from the east core edge
     - R0

The weight macros share a channel of 14 um between their pin edges. That
is two keep-outs of 2.16 um and about 9.7 um of rows, which hold the hold
buffers on the macro inputs (about five on each of the 138 inputs of a
weight macro, some 70 um2) and the first register stage. The staging
columns face each other across 20 um. Each staging macro brings 139 signal
pins to a 42 um edge, and the read-modify-write loop and the read
multiplexer run about 530 nets north and south along that channel, so at
14 um its vertical layers were full (the global router's tightest area read
101% of what detailed routing can fill). The west column was moved 6 um
west for it, and the east column stayed 20 um from the core edge. The macros of
a staging column stand about 1.1 um apart, inside their keep-outs, so no row
runs between them.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

The tap step cuts the rows 2.16 um around every macro, so no cell can stand
there and the M4 pins keep their access. Taps (``TAPCELL_ASAP7_75t_L``) stand
at both ends of every row piece and every 25 um along it, inside the kit's
30 um. Row pieces too short to take a tap are dropped.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``re_*``
     - west
     - anywhere on the edge, ``re_data`` in bit order
   * - ``harq_*``, ``dec_*``
     - east
     - anywhere on the edge, data buses in bit order
   * - ``s_axi_*``
     - north
     - 2% to 45% of the die width
   * - ``rst_n``, ``axi_rst_n``
     - north
     - 45% to 50%
   * - ``clk``, ``axi_clk``
     - north
     - side by side at the middle
   * - ``uci_*``
     - north
     - 50% to 68%
   * - ``scan_*``
     - south
     - spread over the stretches that no macro covers

The table gives the sides and spans as they were planned for release 1.0.
From release 1.2 on, every pin takes its layer, shape and place from
release 1.1's layout through the outline file, which holds 1.1's new
``uci_cot_share`` pin on M5 among the UCI pins.

Pins on the west and east edges are on M4, those on the north and south
edges on M5. The two clock pins stand together at the middle of the north
edge. Both trees then start half a core height from the macros' clock pins,
and the ``axi_clk`` tree, which must match the insertion delay of the
``clk`` tree, starts from the same point. The scan pins run from west to
east in the order ``scan_in[8]``, ``scan_out[8]``, then the pair of each
``clk`` chain from 0 to 7, then ``scan_en``.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over cells and across every SRAM
     - 0.216 um
     - 1.62 um
   * - M6
     - straps
     - 0.544 um
     - 7.56 um
   * - M7
     - straps, the block's supply pins
     - 0.544 um
     - 6.48 um

Over each SRAM the M5 straps drop onto its horizontal M4 supply pins and
join the M6 straps above, so every macro is fed from the grid. Vias between
M6 and M7 use a cut pitch of 0.08 um, because the default arrays put cuts
34 nm apart where the rules ask for 45. Nothing is drawn above M7.

The chip feeds each rail on M7 at one point per 40 x 40 um tile of the die,
and ``make feed-points`` lists these points for sign-off's power sources, on
the strap of each rail nearest the tile's centre. Straps must take at most
25% of the M7 tracks and 20% of the M6 tracks. A track counts as taken where
a wire of least width on it would break the spacing to a strap. Our measure
on the placed database gives 21.9% on M7 and 18.4% on M6.

The widths and pitches are set by static IR drop, within those shares. We
estimate the drop with the grid's own analysis, the feed points above, 3 mW
on each SRAM and an input activity of 0.1 at the slow corner. On the latest
placement this gives 1.92% on VDD and 1.67% on VSS at 64 mW, against the
limit of 2.5%. The worst spots lie beside the SRAMs, whose current comes
down through the same straps as that of the cells around them. Most of the
drop lies in spreading the current from the feed points, and the share
limits bound the M6 and M7 metal, so the M5 straps carry the margin. At
0.12 um they gave 2.52% on VSS. The estimate has no clock tree and rests on
a typical-only SRAM model. The run record gives the grids that were tried.

Scan chains
~~~~~~~~~~~

Every flop but the synchronizer stages becomes its scan twin after the
floorplan (``DFFHQNx*`` to ``SDFHx*`` of the same drive and threshold).
After global placement the flops are stitched by location:

- eight chains on ``clk`` and one on ``axi_clk`` (``scan_in[8]`` to
  ``scan_out[8]``), never mixed;
- the flops of a domain are cut into chains by x, with lengths that differ by
  one at most;
- each chain snakes up and down an even number of columns about 8 um wide, so
  it starts and ends at the south edge near its pins;
- a buffer drives each scan output from the chain's last flop, in place of
  the RTL's tie to zero.

The chain runs through ``QN``, so each flop inverts the data that it shifts.
The stitch writes the chain list for the scan shift simulation
(``reports/chains.txt`` beside the layout). Each chain has a line
``chain N CLOCK LENGTH scan_in[N] scan_out[N]``, followed by its flops in
shift order from ``scan_in``, one netlist name a line. ``scan_en`` reaches the
flops and the clock gates through a tree of ``BUFx4f`` buffers with at most
24 loads each, each buffer at the centre of its group.

Spare cells
~~~~~~~~~~~

Spare cells for later metal-only fixes are added once the chains are
stitched, in 40 groups on an 8 x 5 grid of points over the core, each group
at the free sites nearest its point. A group holds two each of ``INVx1``,
``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``,
``XOR2x1``, ``AOI22x1`` and ``OAI22x1``, two ``DFFHQNx1`` flops, and a
``TIELOx1`` that ties every input, the flops' clocks included, low. All are
LVT. They are named ``spare_<group>_<kind><n>``, marked so that no repair
step changes them, and are on no scan chain and no clock tree.
``reports/spares.txt`` lists each with its place.

Checks
~~~~~~

After global placement and stitching the flow stops on any of these:

- an unconstrained endpoint or any other gap that ``check_setup`` reports,
  except the reset inputs that a ``set_max_delay`` bounds and the
  synchronizer stages behind them;
- a constraint that names nothing when the constraints are read;
- a macro that is not fixed, is turned, lies outside the core, overlaps
  another or has rows in its keep-out;
- a supply pin that is not on a supply net, or a grid that is not connected.

A separate check holds the placed design and the flow's settings to the
targets of this section. It covers the die against the outline file,
utilization at most 2 points over 56%, the aspect ratio, the keep-outs, pin sides and pin layers, macro orientations
and pairs, the strip width, the chains (count, domain, balance, ends) and the
layers up to M7. Detailed placement checks legality and the grid with every
cell.
