Own sign-off checks
===================

Sign-off measures timing, power, the layout and the decks, but four targets
of the block are outside its reach: the SLVT share, the utilization against
the floorplan, the absence of M8 and M9 in the GDS, and the resistances that
the trimmed stack hands to the IR-drop analysis. We check these with short
scripts of our own, which run beside sign-off on the final layout and never
repeat one of its checks. Each writes a report to
``build/aulrx/reports/NAME.txt`` whose last line is ``NAME PASS`` or
``NAME FAIL``, and exits non-zero on a fail. A check that cannot read its
input (a missing file, a line it cannot parse, a layout without cells) fails
with ``cannot run`` and never passes.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - reads
     - fails when
   * - ``slvt-share``
     - ``scripts/slvt_share.py``
     - final DEF, platform LEFs
     - more than 28% of the logic cells are SLVT
   * - ``utilization``
     - ``scripts/utilization.py``
     - final DEF, platform LEFs
     - logic cells and macros take more than 70% of the core
   * - ``gds-layers``
     - ``scripts/gds_layers.py``
     - final GDS, the installed platform's layer map
     - any shape lies on M8, M9, V7, V8 or V9
   * - ``stack-resistance``
     - ``scripts/layer_resistance.tcl``, ``scripts/stack_resistance.py``
     - trimmed technology LEF, final database, installed platform
     - the trimmed LEF states other than the installed one, or the
       database's resistance is missing or differs from the kit's

SLVT share
----------

The share is the number of SLVT cells (masters ending in ``_ASAP7_75t_SL``)
over the number of logic cells in the final DEF. Logic cells are those of LEF
class ``CORE``, tie cells included. Taps (``CORE WELLTAP``) and fill and decap
cells (``CORE SPACER`` in this kit) are left out, because they switch nothing
and the flow places them in LVT or RVT, so counting them would lower the
share. Macros are not counted either. The report also gives each threshold's
share of the logic cell area.

Utilization
-----------

The utilization is the area of the logic cells (standard cells after scan
insertion, without taps, fill or decap) plus the macro area, over the core
area. This is the count that sized the floorplan at 56%. The core is the box
around every row of the DEF, as the database takes it, and the die is the
DEF's outline. The report gives the die and the core in width, height and
area, the figure with and without the physical cells, and its distance from
56%. Only a figure above 70% fails, because the final layout carries the
tree and repair buffers that the floorplan could not count. Tighter bounds
at placement are held by the floorplan check.

M8 and M9 in the GDS
--------------------

The script opens the GDS and counts the shapes of every cell on each layer
that the stack removes. The GDS numbers come from the layer map of the
installed platform's KLayout technology file. The GDS step writes through the
trimmed copy of that map, which no longer holds the removed layers, so the
installed one is read in place. Every datatype of a removed layer's number counts (M8 is
80/0, with labels on 80/2 and pins on 80/251). V9 is checked as well,
because it lands on M9. A GDS that cannot be read or holds no shapes fails.

Stack resistances
-----------------

Sign-off takes each layer's resistance from the trimmed technology LEF, and
from the database where the LEF states none. The installed technology LEF
states no resistance at all. The kit gives its figures only in the flow's RC
settings (``setRC.tcl``), in kilohms a micron and kilohms a cut. A routing
layer's sheet resistance is that figure times the layer's least width in the
LEF. The check derives the kit's value of M1 to M7 and V1 to V6 in this way,
and holds the grid layers to the specification's figures:

.. list-table::
   :header-rows: 1

   * - layer
     - kit value
     - source
   * - M5
     - 0.463 ohm a square
     - RC settings, 0.0193 kohm/um x 0.024 um
   * - M6
     - 0.380 ohm a square
     - RC settings, 0.01186 kohm/um x 0.032 um
   * - M7
     - 0.401 ohm a square
     - RC settings, 0.01253 kohm/um x 0.032 um
   * - V4, V5
     - 11.8 ohm a cut
     - RC settings
   * - V6
     - 8.2 ohm a cut
     - RC settings

The Tcl script reads the final database in the place-and-route tool and
lists ``getResistance`` of every routing and cut layer. The Python script
requires the trimmed LEF to state what the installed one states, which is
nothing, because the stack script may change nothing but the removed
layers. It then holds the database's figures to the kit's values, within
0.5%.

Bad cases
---------

Every check has a ``-bad`` target that runs its cases from ``tests/cases/``.
A case that must fail passes only when the check exits non-zero and its
report ends in ``FAIL``. One good case of each check must pass.

.. list-table::
   :header-rows: 1

   * - target
     - must pass
     - must fail
   * - ``slvt-share-bad``
     - 2 of 10 logic cells SLVT
     - 3 of 10 logic cells SLVT (3 of 17 with the taps, fill and decap), a
       component without a master, no components, a missing DEF
   * - ``utilization-bad``
     - 50%
     - 77.5%, a DEF without rows, a missing DEF
   * - ``gds-layers-bad``
     - one wire on each of M1 to M7 and V1 to V6
     - the same with one wire on M8, a GDS without shapes, a file that is
       not a GDS, a missing GDS, the trimmed layer map
   * - ``stack-resistance-bad``
     - the trimmed LEF, with a database that carries the kit's values
     - a database with M6 at half its value and no V5 figure, a LEF that
       states resistances the installed one does not, a missing database

The GDS cases are written by ``tests/cases/gds_layers/write_cases.py``
into ``build/checks/``, with the layer numbers typed in, so the cases do not
share the check's reading of the layer map.

Results
-------

These figures are from the final layout of the second whole sign-off run
(``runs/layout.rst``), by ``make own-checks``.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - SLVT share
     - final DEF
     - 6.35% of 166,270 logic cells (10,561 SLVT), pass
   * - utilization
     - final DEF
     - 58.7% (25,907.0 um2 of cells and 7,724.6 um2 of macros over a core
       of 283.122 x 202.500 um, die 287.442 x 206.820 um), pass
   * - M8 and M9
     - final GDS
     - no shape on a removed layer, shapes on every metal from M1 to M7, pass
   * - stack resistances
     - trimmed LEF, final database
     - the LEF states none, as the installed one; the database carries the
       kit's value on all 13 layers, pass

With taps, fill and decap the final layout covers 95.7% of the core.

The power grid database holds zero resistance on every layer, because that
stage does not load the RC settings. The databases from placement on hold
the kit's values, since the flow loads the RC settings with the
constraints. Sign-off reads the final DEF with the trimmed LEF, so what it
takes for resistance cannot be seen from these files. We did not look into
its own database.

Hand-off views
--------------

The chip's top places four blocks and takes its views of the signed-off
layout from ``build/aulrx/views/``, which ``make views`` writes from the
final database. For releases 1.0 and 1.1 the same target in a checkout of
their commits writes them (1.1's from the ECO's database into
``build/aulrx_eco/views/``). The views are never committed.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``aulrx.gds``
     - the GDS that sign-off judged
     - a copy of ``6_final.gds``
   * - ``aulrx.lef``
     - LEF abstract: the die, every pin as placed, every metal layer in use
       closed over the whole die
     - ``flow/abstract.tcl``
   * - ``aulrx_MODE_CORNER.lib``
     - timing model of mode ``func`` or ``shift`` at the slow corner (SS,
       0.63 V, 100 C) or the fast corner (FF, 0.77 V, 0 C)
     - ``flow/timing_model.tcl``, one session for each
   * - ``aulrx.v``
     - gate netlist
     - a copy of ``6_final.v``
   * - ``aulrx_slow.spef``, ``aulrx_fast.spef``
     - parasitics of each corner
     - copies of ``6_final.spef``, because one extraction serves both corners
   * - ``aulrx_func.sdc``, ``aulrx_shift.sdc``
     - the constraints as signed off
     - copies of ``constraints/``

Each model is written in a session that loads only its own corner's
libraries, because a timer can mix the corners loaded together and give the
fast model the slow corner's clock-to-output. A trial with both corners
loaded and the fast corner named gave a fast model that passes the check
below, so with the present tool this is a safeguard. Each model is written
from a copy of the mode's SDC without ``set_driving_cell``, which would
otherwise be counted into every arc from the clock ports, and the
signed-off SDC stays unchanged. With the present place-and-route tool the
models came out the same with and without those lines. The models carry the
block's derates in their setup and hold checks but not in their delays, so
the top's own 5% derate applies to the clock-to-output and clock tree arcs,
as it does in our constraints.

Checks of the views
-------------------

``make view-checks`` runs two checks. Each writes its report to
``build/aulrx/reports/`` and ends in ``PASS`` or ``FAIL`` like the own checks.

- ``view-abstract`` (``scripts/check_abstract.py``) reads the abstract and the
  final DEF. The size must be the die's, every pin must have exactly the
  DEF's shapes on the DEF's layer, and a signal pin must touch one die edge.
  Every shape of M1 to M7 in the DEF, routed or inside a cell or macro, must
  lie under the obstructions or pins of its layer. No layer may appear above
  M7, nor any layer that the trimmed stack does not define.
- ``view-models`` (``scripts/port_timing.tcl``, ``scripts/check_models.py``)
  times every port twice at the model's corner and mode: in the flat final
  database with its SPEF, and in a wrapper that holds one instance of the
  model. Both read the mode's SDC with the port delays counted from the clock
  edge at the port and, as when the models were written, without driving
  cells. The reset inputs are timed against both clocks instead
  of their ``set_max_delay -ignore_clock_latency``, which a Liberty model
  cannot hold. For each input the worst setup and hold slack, and for each
  output also the latest and earliest arrival, must agree within the
  tolerance below. A port that is timed in one and not in the other is an
  arc too many or too few. The fast model of each mode is also compared with
  the slow one.

The tolerance is 3 ps. A correct model differs from the flat layout only
in how its tables are read:

- The timer interpolates linearly between the table points. Taken from the
  second differences of the slow model's own tables, this costs at most
  0.5 ps over the clock port's slew (points at 0, 20 and 40 ps) and 0.1 ps
  over the 5 fF load (points at 0.38, 5.76 and 46 fF).
- Each table point holds the worst of many paths, and between two points the
  worst path can change. The interpolated value can then exceed every path
  by a quarter of the slopes' difference times the step. The
  clock-to-output slopes over the clock's slew lie between 0.26 and 0.30 ps
  a ps, in steps of 20 or 40 ps, which gives 0.4 ps.
- Values are written to 0.01 ps.

With ideal ports the slew terms fall at a table point, so these add up to
about 0.5 ps. The released layout shows up to 1.13 ps (``dec_last``, slow
corner), which these terms do not explain, and we allow 3 ps. The smallest
fault the check must find is far larger: an arc off by 5% of the 300 to
400 ps insertion delay is 15 ps or more, and a fast model with slow delays is
off by hundreds of ps.

The check first read the SDC with its driving cells. A driver then sees the
model's one pin capacitance instead of the extracted net, and at ``clk``,
whose port lies some way from the tree's root, the lumped 12.1 fF slowed the
BUFx4 by 3.2 ps against the shielded net of the flat layout. Every output
of the released layout then failed by 3.1 to 3.4 ps, for a cause that the
chip's top never sees, since it drives the models' clock pins from its own
tree. The check now times both sides without driving cells.

The slow model's clock-to-output must lie between 1.4 and 2.2 times the fast
model's at every output. In the kit's tables at slews of 5 to 40 ps and loads
of 2.9 to 23 fF, a buffer, inverter or flop is 1.62 to 2.01 times slower at SS
than at FF in LVT, 1.50 to 1.89 in SLVT and 1.77 to 2.18 in RVT. The wires do
not change between corners, because one extraction serves both. A path's
ratio therefore lies between those of its cells and 1.0, weighted by delay.
With wires at most a fifth of a clock-to-output path, the lowest ratio is
0.8 x 1.50 + 0.2 x 1.0 = 1.40, and the highest is that of the slowest cells,
2.2. A fast model that carries slow delays gives about 1.0.

``make view-checks-bad`` runs the damaged cases, each of which must fail:

.. list-table::
   :header-rows: 1

   * - check
     - must pass
     - must fail
   * - ``view-abstract``
     - ``tests/cases/views/block.lef`` against ``block.def``, a die of 20 x 10
       um with four pins and metal on M1 to M7
     - copies written by ``tests/cases/views/damage_abstract.py``: the first
       signal pin moved 2.16 um along its edge, the same pin on M6, no M6
       obstruction, an obstruction on M8, the width 0.54 um short
   * - ``view-models``
     - the functional slow model
     - copies written by ``tests/cases/views/damage_model.py``: the
       clock-to-output of ``dec_valid`` scaled by 1.1, no arcs at
       ``harq_rsp_valid``, the slow model under the fast model's name checked
       as the fast one

These figures are from ``make views``, ``make view-checks`` and
``make view-checks-bad`` on the released layout (commit dfe5900), after the
check was changed to ideal ports. Differences are the model's figure less
the flat layout's.

.. list-table::
   :header-rows: 1

   * - view
     - worst difference
     - result
   * - abstract
     - die, 758 pins and M1 to M7 as in the DEF, nothing above M7
     - pass
   * - ``func`` slow, ``shift`` slow
     - setup -1.13 ps, late arrival +1.13 ps (``dec_last``), hold and early
       arrival -0.44 ps (``harq_wr_data[101]``)
     - pass
   * - ``func`` fast, ``shift`` fast
     - setup -0.59 ps, late arrival +0.59 ps (``dec_data[15]``), hold and
       early arrival -0.32 ps (``scan_out[8]``); slow over fast 1.699 to
       1.905
     - pass

The two modes' models differ only in their clock pins' pulse width and
period checks, because ``scan_en`` is held constant in both and every port
meets the same registers. Every damaged case failed: the abstracts on the
moved pin, the pin layer, 1 uncovered M6 shape, the M8 layer and the size,
and the models with 4, 2 and 2,700 faults (the scaled arc by 68 ps, the
missing arcs, and the slow delays under the fast model's name). The same five abstract damages, applied outside the bad-case target to the block's own
abstract and checked against the final DEF failed in the same way.
