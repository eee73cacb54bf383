Closure on the frozen outline
=============================

After the first full pass we read its reports for what the layout flow
itself had caused, and fixed four things in the flow: the offset between the
two clocks, the hold buffers, the routing margin beside the staging SRAMs
and the sampled checks. The RTL and the outline stayed frozen. Each change
was judged on a full rebuild (``make gds``, about seven minutes on eight
threads), and the release run at the end judged the result as a whole.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - change
   * - first pass
     - 05c3950
     - the layout of the second whole run, rebuilt unchanged
   * - clock trim
     - 72444ba
     - ``axi_clk`` delay chain trimmed on extracted wires
   * - hold causes
     - d4ecc0c
     - hold repair on missed ends only, chains stitched gate by gate, far
       SRAM clock buffers fed from above the leaf
   * - wider channel
     - dfe5900
     - staging channel 20 um instead of 14 um; the released layout

Clock alignment
---------------

``axi_clk`` comes in on its own port and passes a chain of BUFx4 cells that
brings its short tree up to the mean arrival of ``clk``. The chain is sized
at the clock tree stage on estimated wires. Estimation put the ``clk`` tree
26 to 29 ps later than extraction (359 against 331 ps at the slow corner),
while the small ``axi_clk`` tree was estimated within 6 ps, so ``axi_clk``
ended 36 ps late at the slow corner and 12 ps late at the fast one.

A new stage (``flow/clock_trim_measure.tcl`` and ``flow/clock_trim.tcl``)
runs on the routed database. It extracts the wires and, in one session per
corner, times every mix of the chain in which the first buffers are turned
into SLVT or RVT cells. These have the footprint and pins of the LVT buffer,
so the routing stands and no incremental route is needed. The mix with the
least worst gap over both corners and both means is kept. One SLVT buffer
takes 3.6 ps off at the slow corner and 0.9 ps at the fast one, which suits
an offset that is three times larger at the slow corner.

``make port-clocks`` now fails when the two clocks' means lie more than
10 ps apart at either corner, over all registers or over the port registers.
It fails on a copy of the final database whose chain is all RVT (130 ps at
the slow corner, 41 ps at the fast one).

.. list-table::
   :header-rows: 1

   * - axi_clk less clk, ps
     - first pass
     - clock trim (72444ba)
     - released (dfe5900)
   * - all registers, slow
     - 36.4
     - -2.4
     - -5.0
   * - port registers, slow
     - 35.7
     - -3.1
     - -5.8
   * - all registers, fast
     - 12.3
     - 2.7
     - 6.0
   * - port registers, fast
     - 10.7
     - 1.0
     - 3.5
   * - chain
     - 12 LVT
     - 10 of 12 to SLVT
     - 5 of 10 to SLVT

The worst slack of the paths between the two clocks, from the final stage's
own extraction (``build/aulrx/reports/final_crossings.txt``), before and
after the trim on the 72444ba layout:

.. list-table::
   :header-rows: 1

   * - paths
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - clk to axi_clk, before
     - 366.8
     - 39.9
     - 629.4
     - 21.1
   * - clk to axi_clk, after
     - 330.3
     - 81.2
     - 620.5
     - 31.4
   * - axi_clk to clk, before
     - 272.6
     - 116.0
     - 596.7
     - 36.6
   * - axi_clk to clk, after
     - 313.9
     - 79.6
     - 607.0
     - 27.7

Hold buffers
------------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) sorts every hold buffer
of the final database by the class of path it repairs, taken from the worst
hold path through it at each corner in a session of its own, and by the
stage that inserted it, taken from the repair's own log lines and from the
first checkpoint that holds its name. Which corner needs a buffer is an
estimate: the path's slack less the delay of its hold buffers, against the
margin.

On the first pass, 2,775 of the 6,472 buffers were needed at neither corner.
The repair also pads ends that already meet the margin, and of the 2,049
buffers of the global-route repair 1,510 were not needed on extracted wires.
Scan shift held 3,613 buffers, although scan neighbours stood a median
2.6 um apart: 2,958 of them sat on hops between flops of different clock
gates, where the two clock paths part above the gates and the 5% derate
falls on some 200 ps of unshared tree. The four far staging SRAMs were
clocked 41 to 52 ps after their launching flops, because the buffer at their
clock pin hung below a leaf. The clock offset caused none: no path from
``clk`` to ``axi_clk`` had a buffer.

Three changes followed, each at its cause:

- The repairs pad only ends that miss the margin (the option is set in the
  tool notes under ``tools/``).
- Each chain stitches the flops of one clock gate in a snake of their own,
  gates from west to east, so that a hop seldom parts the clock paths above
  the gates. The clock tree then came out with 2,005 buffers instead of
  2,116.
- The clock buffer at a far SRAM is fed from the net above the leaf, so
  the SRAM is clocked with its flops.

A margin of 0 ps at the tree and 10 ps at global route was tried and left
hold at -0.2 ps on extracted wires, so the 10 ps margin stays at every
repair. The minimum port delays of zero stay, and the input ports keep their
chains of four or five buffers on each ``re_data`` and ``harq_rsp_data``
bit.

.. list-table::
   :header-rows: 1

   * - class
     - first pass (05c3950)
     - released (dfe5900)
   * - input ports
     - 1,282
     - 1,069
   * - SRAM inputs
     - 1,276
     - 587
   * - flop to flop in ``clk``
     - 278
     - 37
   * - ``axi_clk`` to ``clk``
     - 23
     - 0
   * - scan chains
     - 3,613
     - 296
   * - all
     - 6,472
     - 1,989
   * - cell area, um2
     - 534.7
     - 158.9
   * - leakage at SS, uW
     - 8.60
     - 2.50
   * - leakage at FF, uW
     - 0.40
     - 0.11

Of the released layout's 1,989 buffers, by the estimate above, 1,142 are
needed at the fast corner alone, 532 at both corners, none at the slow
corner alone and 315 at neither, since the repairs on global-route wires
work to a margin that extraction then moves. Workload power is in the
release record below.

Routing margin beside the staging SRAMs
---------------------------------------

The global router's summary line gives the tightest area and how much of
what detailed routing can fill it uses. On the first pass it read 101% at
(234.8, 103.7)-(237.1, 106.0) um, at the pin edge of the middle macro of the
west staging column. Every gcell edge over capacity was vertical, inside the
staging channel, where M3, M5 and M7 were 97 to 100% used while the
horizontal layers were 60 to 70% used. Each staging macro brings 139 signal
pins to a 42 um edge, 3.3 to the micron, and six macros faced one channel of
14 um. The read-modify-write loop joins ``rd_out[i]`` and ``wd_in[i]`` of a
macro 19 um apart on its edge, and the 6:1 read multiplexer gathers each bit
from three macro heights, so 530 nets crossed the channel's middle (38 per
um), while the placer filled its rows to 60% with combiner and staging
logic.

.. list-table::
   :header-rows: 1

   * - trial, floorplan to global route
     - tightest area
     - setup after repair, ps
   * - channel 14 um (first pass)
     - 101%
     - 15.1
   * - channel 20 um
     - 95%
     - 28.1
   * - channel 20 um, channel cells capped at 40%
     - 116%, 0.4% of the die over 100%
     - 0.4
   * - channel 26 um
     - 95%, back at the west pin edge
     - 9.1
   * - channel 26 um, 3.24 um strips capped at 30% beside both pin edges
     - 99%
     - 18.5

A channel of 20 um helps, and a wider one moves the tightest area back to
the other pin edge. Density caps push the logic out of the channel and over
the east column, which costs more than it saves. The released layout has
the 20 um channel: 95% at (238.3, 106.0)-(240.5, 108.3) um, no detailed
routing violation. That misses the target of 10% free. Splitting the read
multiplexer by macro height would cut the nets along the channel, but it is
an RTL change and the RTL is frozen. The pictures show the vertical layers'
use of the guides that detailed routing follows, before
(``congestion_before.png``, layout d4ecc0c) and after
(``congestion_after.png``, layout dfe5900).

.. image:: congestion_after.png

Sampled checks
--------------

Sign-off's DRC judges 122 of the die's 609 windows of 10 um, drawn by seed.
We ran it alone with other seeds (``signoff run signoff/aulrx.toml --only
drc --seed N``), each into a folder of its own, and listed each draw's
windows and markers with ``scripts/drc_windows.py``, which takes a window's
centre from the small shapes of its GDS. The lists are in ``drc_draws.rst``.

.. list-table::
   :header-rows: 1

   * - draw
     - layout
     - windows
     - judged markers
     - markers in the stock rules
   * - seed 11
     - 72444ba
     - 122
     - 0
     - 197,542
   * - the whole run's own draw
     - dfe5900
     - 122
     - 0 (check passed)
     - in the run's report
   * - the release 1.0 run's own draw
     - dfe5900
     - 122
     - 0 (check passed)
     - 197,665
   * - seed 2
     - dfe5900
     - 122
     - 0 (check passed)
     - 192,494
   * - seed 3
     - dfe5900
     - 122
     - 0 (check passed)
     - 199,233
   * - seed 4
     - dfe5900
     - 122
     - 0 (check passed)
     - 197,802
   * - seed 5
     - dfe5900
     - 122
     - 0 (check passed)
     - 198,810

Our first draws with seeds 2 to 5, started beside the whole sign-off run
and the CI dry run, were ended by a guard of ours that stops them when free
memory falls under 5 GB, and one was ended by us to let the sign-off run
finish. A second start, one seed after another beside the release run,
finished seed 2, and the same guard ended seed 3 at a peak of the release
run's memory. Seeds 3, 4 and 5 then ran side by side once the release run had
ended, each at ``-j 4`` in 40 to 42 minutes and 5.6 GB. They read the
working copy's build of 39e2705, whose final DEF equals the release run's
byte for byte. With the release run's own draw, the five draws on the
released layout judged 357 of the die's 609 windows, counting a window once
by its centre's cell in a grid of 29 by 21 over the die, and found no
judged marker.

After the release we drew seeds 6 to 17 on the same layout, rebuilt by
``make gds`` from a clean checkout of 470fce9 on a new machine, four at a
time at ``-j 3``, each in 24 to 27 minutes and about 5 GB:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new windows
     - judged markers
     - markers in the stock rules
   * - seed 6
     - 122
     - 24
     - 0 (check passed)
     - 199,968
   * - seed 7
     - 122
     - 19
     - 0 (check passed)
     - 197,310
   * - seed 8
     - 122
     - 17
     - 0 (check passed)
     - 199,473
   * - seed 9
     - 122
     - 15
     - 0 (check passed)
     - 196,844
   * - seed 10
     - 122
     - 7
     - 0 (check passed)
     - 198,752
   * - seed 11
     - 122
     - 14
     - 0 (check passed)
     - 193,025
   * - seed 12
     - 122
     - 10
     - 0 (check passed)
     - 196,084
   * - seed 13
     - 122
     - 2
     - 0 (check passed)
     - 197,198
   * - seed 14
     - 122
     - 10
     - 0 (check passed)
     - 195,816
   * - seed 15
     - 122
     - 5
     - 0 (check passed)
     - 197,232
   * - seed 16
     - 122
     - 4
     - 0 (check passed)
     - 200,181
   * - seed 17
     - 122
     - 2
     - 0 (check passed)
     - 198,096

The seventeen draws on the released layout judged 486 of the 609 windows
(79.8%, ``make drc-union``) and found no judged marker. The gain per draw
fell to 2 to 10 windows, because the draw favours windows with many cells.
Over the first 13 draws (the release run's and seeds 2 to 13), windows with fewer
than 100 cells were drawn 0.28 times on average against 3.5 to 4.3 for
those with 300 or more, and 119 of the 152 windows with fewer than 100 cells
were never drawn. Those are the windows over the SRAMs and along the die's
edges, so more draws would not reach 90% in any time we could spend. The
last four draws added 21 windows in about 27 minutes of twelve threads.

For the 123 windows that no draw judged we ran the flow's own KLayout deck
ourselves (``make drc-rest``). Each window is cut from the final GDS with
1 um of context, flattened, and run through the deck, and the markers whose
centre lies inside the window are counted. The cut was checked against
sign-off on a window that seed 6 drew, (25,163), where it found the same
markers rule by rule (169 LIG.S.4-5, 173 M1.S.4-5, 8 M4.S.5, 888
V2.M3.AUX.2, 444 V5.M6.AUX.2, 245 V6.M7.AUX.2). The run took 6 minutes at
eight threads::

  markers in stock rules: LIG.S.4-5 1309 M1.S.4-5 1297 M4.S.3 38 M4.S.4 1 M4.S.5 72 M5.S.5 40 V0.S.1 1 V2.M3.AUX.2 41813 V4.M5.AUX.2 549 V5.M6.AUX.2 41917 V6.M7.AUX.2 22380
  markers in rules that need more context than the cut, not judged: ACTIVE.LUP.1 50
  markers inside a black box on a layer that its abstract obstructs, not judged: M4.S.2 16 M4.W.3 18612
  judged markers: none
  DRC_REST PASS 123 of 123 windows that no draw judged (of the die's 609) ran the deck, judged markers 0

Three classes are counted and not judged, each for a stated reason:

- Stock rules are the 13 rules whose markers the sign-off draws list
  without judging them.
- ACTIVE.LUP.1 limits a device's distance to its well tap to 30 um, more
  than the cut keeps. Its 50 markers come two to a window in 25 windows,
  where the cut left no tap. The floorplan places taps with a distance of
  25 um and a tap at each end of every row, and the lists of the sign-off
  draws hold no ACTIVE.LUP.1 marker.
- M4.W.3 and M4.S.2 fall inside the SRAMs, whose abstract obstructs M1 to
  M4 over the whole outline and which have no layout in the GDS. Every one
  of these markers, those in the margins included (26,460 and 212), lies on
  an M4 pin of the SRAM abstract. M4.W.3 marks the ends of the VIA45
  landings that the power grid drops from the M5 straps onto the SRAM's M4
  supply pins. Each landing lies inside a pin and takes its 96 nm height,
  twice the 48 nm minimum width that M4.W.3 forbids. M4.S.2 marks the 24 nm
  gap between a supply pin's end and a signal pin, which the abstract
  itself has and our routes overlay. Merged with the SRAM's own layout these
  shapes fall inside its pins, so the markers belong to the SRAM's pin
  geometry. Four windows over the SRAMs that sign-off did draw (seeds 7,
  11, 12 and 14) show no M4 marker in its list, while our cut finds M4.W.3
  there too. The top must run DRC on the layout merged with the SRAMs.

The mutant draws of seeds 2 and 3 and the tests they led to are in
``mutant_draws.rst``. The default draw catches 29 of 30 and 17 of 20. Seed 2
catches 13 of 20 in control logic (bar 14) and seed 3 catches 24 of 30 over
all modules (bar 26), so both miss a bar on a draw the bench was not built
against.

Final whole run
---------------

``make signoff`` ran once from a clean checkout of commit 61ecf91 (the
layout of dfe5900, with the view check and Makefile fixes after it), at
``-j 4``, beside the CI dry run and the DRC draws above. The layout rebuilt
to the same DEF as the working copy. The own checks passed:

.. code-block:: text

   SLVT_SHARE PASS 7.26% of 161539 logic cells are SLVT, limit 28%
   UTILIZATION PASS 58.0% of the core, +2.0 points from the floorplan's 56%, routing limit 70%
   GDS_LAYERS PASS no shape on M8, M9, V7, V8, V9
   STACK_RESISTANCE PASS 13 layers carry the kit's resistance within 0.5%
   FEED_POINTS PASS signoff/aulrx.toml holds the grid's feed points
   PORT_CLOCKS PASS slow: the clocks' means lie within 10 ps
   PORT_CLOCKS PASS fast: the clocks' means lie within 10 ps
   SCAN PASS
   RESETX PASS
   M6 straps take 18.4% of the tracks, limit 20%
   M7 straps take 21.8% of the tracks, limit 25%

The run took 186 minutes and ended in SIGNOFF PASS, 28 checks passed,
nothing pending (output in ``signoff_run.txt``, figures recorded in
``signoff.csv``). Both goals were judged: die area 59,448.8 um2 (at most
59,449) and 6,786 cycles a subframe (at most 7,056).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (3188f91)
     - closed layout (61ecf91)
   * - setup slack, worst of both modes and corners
     - 24.5 ps
     - 24.2 ps
   * - hold slack, worst of both modes and corners
     - 9.7 ps
     - 5.8 ps
   * - static IR drop, VDD / VSS
     - 1.79% / 1.81%
     - 1.59% / 1.55%
   * - workload power
     - 91.05 mW
     - 90.90 mW
   * - cell area
     - 25,907 um2
     - 25,505 um2
   * - wire length
     - 815,769 um
     - 801,589 um
   * - hold buffers
     - 6,501 inserted
     - 1,989

The routing check's strip reports held some 300 markers of the router's
own rule check (end-of-line keep-out, spacing, minimum width), which the
check did not count against the layout; it passed all six items. The worst
drop sits at staging macro 4 (VDD) and at a clock leaf buffer beside it
(VSS). Hold slack fell by 3.9 ps with the padding no corner needed gone,
and stays positive at every corner.

What the whole run does not cover: DRC judges 122 of 609 windows; LVS
traces metal to pins with no device extraction, as ASAP7 has no LVS deck;
the SRAMs are black boxes with typical-only views, so their paths, power
and IR share are estimates; power leaves out glitches; equivalence holds
``scan_en`` low, and the scan flush covers the scan path.

The CI dry run (``.ci/run`` on a clean clone of 61ecf91 with an empty HOME,
``SIGNOFF_JOBS=4``, beside this run) passed 10 of 10 checks in 50 minutes.
