Release 1.0
===========

Release 1.0 was cut by one ``make release`` from a clean clone of commit
39e2705, with nothing else heavy on the machine. The target built the
layout from the committed files, wrote the hand-off views and checked them,
ran every own check, and then ran ``signoff run signoff/aulrx.toml
--release -j 4``. It took 2 h 33 min (18:27 to 21:00), its largest process
held 32.7 GB, and it ended in SIGNOFF PASS with exit 0.

The final DEF, the final netlist and the scan chain list of the release
build are byte for byte those of the working copy at the same commit, so
the layout rebuilds from the committed files. The layout is that of commit
dfe5900, signed off before in the whole run of the closure record.

The command cannot record figures in a release run ("CI and releases
compare figures with the record; write it in a run of your own"), so the
target runs ``--release`` alone and its record check compares the release
figures with ``runs/signoff.csv`` from the whole run of 61ecf91. All 14
recorded figures came out equal.

Sign-off output
---------------

.. code-block:: text

   signoff 1.6d: aulrx (block, asap7); logs in build/signoff/aulrx
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 92 s
           note: the design has 148916 of the 300000 cells planned
   PASS  design       14 of 14 items passed, 128 s
   PASS  structure    7 of 7 items passed, 156 s
           note: unread inputs that are listed: 12
   PASS  placement    4 of 4 items passed, 174 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 752 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    4 of 4 items passed, 1020 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  macros       11 of 11 items passed, 2491 s
   PASS  parasitics   3 of 3 items passed, 2572 s
   PASS  electrical   13 of 13 items passed, 2572 s
   PASS  slack        36 of 36 items passed, 2586 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2592 s
   PASS  power        4 of 4 items passed, 2742 s
   PASS  coverage     3 of 3 items passed, 2765 s
   PASS  bench        16 of 16 items passed, 2884 s
   PASS  rtl          7 of 7 items passed, 4403 s
           note: not a full proof: 1833 of 98168 compare points rest on 20000 random cycles (u_chan_est.g_lane[0].k_common[10], ...)
   PASS  gatesim      24 of 24 items passed, 4511 s
   PASS  drc          3 of 3 items passed, 6275 s
           note: the deck ran on 122 of the die's 609 windows; --seed draws others
           note: 197665 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6477 s
   PASS  exceptions   3 of 3 items passed, 6788 s
   PASS  constrained  19 of 19 items passed, 6790 s
   PASS  clocks       16 of 16 items passed, 6790 s
   PASS  sdc          21 of 21 items passed, 6791 s
   PASS  ir           2 of 2 items passed, 7249 s
   PASS  routing      6 of 6 items passed, 8558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Some notes are cut from the excerpt above. The ones that bound what was
judged are listed under What did not run.

Targets
-------

Every figure below is from this run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - from
   * - setup slack, both modes and corners
     - not negative at 930 ps
     - 24.2 ps
     - sign-off slack
   * - hold slack, both modes and corners
     - not negative
     - 5.8 ps
     - sign-off slack
   * - throughput
     - at most 7,056 cycles a subframe
     - 6,786
     - sign-off goals
   * - die area
     - at most 59,449 um2
     - 59,448.8 um2 (287.442 x 206.820 um)
     - sign-off goals, ``make utilization``
   * - static IR drop
     - at most 2.5% per rail
     - VDD 1.59% (11.1 mV at staging macro 4), VSS 1.55% (10.8 mV at a
       clock leaf buffer)
     - sign-off IR
   * - workload power
     -
     - 90.90 mW (SRAMs 48.5 mW, clock 9.1 mW, leakage 1.3 mW)
     - sign-off power
   * - routing
     - no open, short or rule violation, nothing above M7
     - 0 of 162,592 nets open, 0 shorts, 0 violations, 801,589 um of wire
     - sign-off routing
   * - DRC, drawn windows
     - no judged marker
     - 0 in 122 windows
     - sign-off DRC
   * - cells after synthesis
     - 1.5 x 300,000
     - 149,383
     - sign-off size
   * - utilization
     - at most 70% (own check)
     - 58.0% of the core
     - ``make utilization``
   * - SLVT share
     - at most 28% of logic cells
     - 7.26% of 161,539
     - ``make slvt-share``
   * - M7 and M6 strap share
     - at most 25% and 20% of the tracks
     - M7 21.8%, M6 18.4%
     - ``make strap-share``
   * - M8, M9, V7 to V9 in the GDS
     - none
     - none (shapes only on M1 to M7)
     - ``make gds-layers``
   * - stack resistance
     - kit values within 0.5%
     - 13 layers within 0.5%
     - ``make stack-resistance``
   * - feed points
     - configuration holds the grid's points
     - 42 VDD and 48 VSS points
     - ``make feed-points-match``
   * - clock means, ``axi_clk`` less ``clk``
     - within 10 ps
     - -5.0 ps slow, 6.0 ps fast (port registers -5.8 and 3.5 ps)
     - ``make port-clocks``
   * - scan flush, every chain
     - no mismatch
     - pass, 4,127 shift cycles
     - ``make scan-flush``
   * - no unknown control output after reset
     - none
     - pass
     - ``make reset-x``

The flow's own timer gives 17.4 ps of setup slack at the slow corner on
this layout (``final_timing.txt``). Sign-off's figure is the one judged.

View checks
-----------

``make views`` wrote the GDS, the LEF abstract, the four timing models,
the netlist, both SPEF copies and both SDC copies. ``make view-checks``
passed every view:

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - abstract
     - pass: die, 758 pins and obstructions agree with the final DEF, every
       routed shape of M1 to M7 under its layer's obstruction, nothing above
       M7
   * - ``func`` slow and ``shift`` slow
     - pass: 2,294 figures over 756 ports, worst setup -1.13 ps
       (``dec_last``), worst hold -0.44 ps (``harq_wr_data[101]``)
   * - ``func`` fast and ``shift`` fast
     - pass: worst setup -0.59 ps (``dec_data[15]``), worst hold -0.32 ps
       (``scan_out[8]``), slow over fast clock-to-output 1.699 to 1.905
       (allowed 1.4 to 2.2)

The tolerance is 3 ps, derived in the document Own sign-off checks.

Routing markers
---------------

The routing check reads the layout in strips at two tile sizes and keeps
the router's markers in its strip reports. This run's reports hold 296
markers at one size (168 end-of-line keep-out, 62 spacing, 23 corner
spacing, 23 end-of-line spacing, 20 minimum width) and 21 at the other.
No marker of one set lies within 0.2 um of a marker of the other on the
same layer, and many of the first set lie along one line (30 at x 52.992
um), so they follow the strips, not the wires. The check judged 0
violations, and detailed routing ended with 0 violations in its own rule
check (``route_drc.rpt`` is empty).

What did not run
----------------

- No faults are listed for the project, so the command planted none.
  No view is listed as committed, so nothing was compared as rebuilt, and
  no macro is a hardened block. The kit has no antenna rules.
- DRC judged 122 of the die's 609 windows. Four draws with seeds 2 to 5
  on the same layout, run after the release, found no judged marker, and
  the five draws together judged 357 windows (run record DRC draws).
- LVS traced metal and vias to the cells' pins and extracted no device,
  because ASAP7 has no LVS deck. The nine SRAMs are black boxes with
  typical-only timing views, so their paths, power and IR share are
  estimates.
- The RTL-to-layout proof left 1,833 of 98,168 compare points to 20,000
  random cycles, held ``scan_en`` low and left the scan outputs out. The
  scan flush covers the scan path.
- Power comes from a simulation without cell delays, so glitch power is
  left out.
- The crossing search did not search the shift mode.
- The figures were not recorded by this run (see above).

Whole run after the findings
----------------------------

After the findings on the release (CI, mutant survivors, DRC windows) we
ran ``make signoff`` once more from a clean clone of 0673674, beside the
project and alone on the machine. The RTL, constraints and layout scripts
are those of the release. The rebuilt layout gave the digests of the build
that the later DRC draws read (``make layout-digest``, run record DRC
draws), so it is the released layout.

Every layout check passed, with every bad case failing as it must::

  SLVT_SHARE PASS 7.26% of 161539 logic cells are SLVT, limit 28%
  UTILIZATION PASS 58.0% of the core, +2.0 points from the floorplan's 56%, routing limit 70%
  GDS_LAYERS PASS no shape on M8, M9, V7, V8, V9
  STACK_RESISTANCE PASS 13 layers carry the kit's resistance within 0.5%
  FEED_POINTS PASS signoff/aulrx.toml holds the grid's feed points
  PORT_CLOCKS PASS slow: the clocks' means lie within 10 ps
  PORT_CLOCKS PASS fast: the clocks' means lie within 10 ps
  DRC_REST PASS 123 of 123 windows that no draw judged (of the die's 609) ran the deck, judged markers 0
  VIEW_ABSTRACT PASS die, pins and obstructions agree with the layout
  VIEW_MODEL PASS every port agrees with the layout   (four models)
  Verdict: EQUIVALENT (final netlist against the RTL)
  SCAN PASS
  RESETX PASS
  scan-flush-broken: the check failed on both broken copies, as it must
  reset-x-broken: the check failed on the tied gate, as it must
  MUTANT_PROOFS PASS
  layout checks: all passed

The sign-off step then ran at ``-j 4``, as the Makefile had it, and the
kernel ended it after 10 minutes for want of memory. At that moment the
command's main process held 29.5 GB and its tools beside it 17.2 GB (two
timers at 3.9 GB, a synthesis at 7.9 GB and a Verilator build at 1.6 GB),
more than the machine's 47 GB. We ran the same step again in the same clone
at ``-j 2``, which the Makefile now uses, with nothing else running:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  crossings    4 of 4 items passed, 904 s
   PASS  equiv        6 of 6 items passed, 1996 s
   PASS  coverage     3 of 3 items passed, 2483 s
   PASS  bench        16 of 16 items passed, 2722 s
   PASS  rtl          7 of 7 items passed, 2784 s
           note: not a full proof: 1833 of 98168 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 3515 s
   PASS  slack        36 of 36 items passed, 4011 s
   PASS  ir           2 of 2 items passed, 4275 s
   PASS  lvs          7 of 7 items passed, 4348 s
   PASS  gatesim      24 of 24 items passed, 5602 s
   PASS  routing      6 of 6 items passed, 8258 s
   PASS  drc          3 of 3 items passed, 8694 s
           note: 197665 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 9101 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (structure, design, placement, grid, macros, electrical,
parasitics, corners, exceptions, clocks, constrained, sdc) passed as well.
The step took 2 h 33 min, and its largest process held 36.8 GB. The
14 figures it wrote were equal to those in ``runs/signoff.csv``, which the
run left unchanged. With the layout checks, the whole ``make signoff``
took about 3 hours at ``-j 2``. The default mutant draw kept survivors 9,
91, 95 and 96, and the DRC draw found the same 197,665 stock-rule markers
as the release run's.
