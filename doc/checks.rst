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
