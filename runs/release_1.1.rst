Release 1.1
===========

Release 1.1 adds the output ``uci_cot_share`` to release 1.0 as a
functional ECO on the 1.0 final database (run record ECO for release 1.1).
It was cut by one ``make release`` in a clean clone of commit b080472,
whose ``build/`` held the 1.0 layout and the ECO that the first cut at that
commit (below) had built there from an empty folder. Make found their
inputs unchanged and rebuilt neither; the target ran every own check, bad
case, view and view check on the ECO's layout, timed the new paths, and
then ran ``signoff run signoff/aulrx_eco.toml --release -j 2``. It ended
in SIGNOFF PASS with exit 0, 30 checks passed and nothing pending, after
3 h 14 min (19:57 to 23:12 UTC), 10,654 s of it in sign-off. The machine
held at most 42.4 GB in use and its largest process 32.7 GB; swap took up
to 17.6 GB while a CI dry run of the same commit ran beside the sign-off
(22:30 to 22:42 UTC).

Two cuts came before it:

- At commit c14e1ce, on an earlier machine, ``make release`` from an empty
  ``build/`` ended in SIGNOFF PASS in 2 h 48 min with the figures of this
  record. Commit b080472 differs from c14e1ce in one make target's name
  (the netlist-against-netlist equivalence rule that the ECO layout's
  final equivalence calls) and in documents; its recipe is unchanged.
- At commit b080472, on the machine of this run (15 cores, 47 GB, no
  swap), ``make release`` from an empty ``build/`` (18:50 UTC) rebuilt the
  1.0 layout from the committed files, made the ECO and passed every own
  check and bad case, the four-step equivalence with the renamed target
  included, and gave the same new-path timing. Its sign-off run was killed
  by the kernel for want of memory at 19:41 UTC, 27 minutes in: sign-off's
  own process held 34 GB while two synthesis processes of its checks held
  8 and 7 GB. A 24 GB swap file was then added to the machine, and the
  release above ran in the same clone, where make rebuilt neither layout,
  since no input had changed, and ran every check again.

The 1.0 final DEF and netlist that the first cut at b080472 rebuilt have
the digests of release 1.0 given in the run record DRC draws. The ECO's
final files have these digests, taken after the run by
``scripts/layout_digest.py`` (``make eco-digest``)::

  cbe28e4ee10ddc3ab0cd20b2cbbb6bf3bb472a6a09ae55c3a5a42e59471823a6  6_final.def
  3b009f82367760138d42498a9b2245711f46a0631893c2b031dab31c983f14ee  6_final.v
  5476a9669006713e22adb2d49856bcbc35748d9da561cf57343ac1aa1e471743  6_final.gds without its write times

The release does not write the 1.0 GDS, so only the 1.0 DEF and netlist
were compared. The cut at c14e1ce gave ECO files equal to those of its
working copy; their digests were not kept.

Sign-off output
---------------

.. code-block:: text

   signoff 1.6d: aulrx (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
           note: the design has 148962 of the 300000 cells planned
   PASS  structure    7 of 7 items passed, 99 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 709 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 709 s
           note: compared only with scan_en = 0
   PASS  grid         7 of 7 items passed, 712 s
   PASS  crossings    4 of 4 items passed, 818 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  frozen       5 of 5 items passed, 2852 s
           note: clock_tree: frozen.except allows 1 changes
           note: pins: frozen.except allows 1 changes
   PASS  electrical   13 of 13 items passed, 3310 s
   PASS  parasitics   3 of 3 items passed, 3312 s
   PASS  slack        36 of 36 items passed, 3320 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 3320 s
   PASS  macros       11 of 11 items passed, 3415 s
   PASS  coverage     3 of 3 items passed, 3613 s
   PASS  power        4 of 4 items passed, 3963 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 4892 s
           note: compared only with scan_en = 0
           note: not a full proof: 1826 of 98172 compare points rest on 20000 random cycles (u_chan_est.g_lane[0].k_common[10], ...)
   PASS  bench        16 of 16 items passed, 4962 s
   PASS  ir           2 of 2 items passed, 6563 s
   PASS  gatesim      24 of 24 items passed, 7038 s
   PASS  exceptions   3 of 3 items passed, 7897 s
   PASS  constrained  19 of 19 items passed, 7899 s
   PASS  clocks       16 of 16 items passed, 7900 s
   PASS  sdc          21 of 21 items passed, 7901 s
   PASS  routing      6 of 6 items passed, 9365 s
   PASS  drc          3 of 3 items passed, 10342 s
           note: the deck ran on 122 of the die's 609 windows; --seed draws others
           note: 197665 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 10654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aulrx: 30 passed; not applicable: antenna, rebuilt, levels, faults

Some notes are cut from the excerpt above. The ones that bound what was
judged are listed under What did not run. The goals check judged the six
goals: throughput 6,786 cycles (at most 7,056), die 59,449 um2 (at most
59,449), and the four ECO goals below. The record check held the 14
figures of ``runs/signoff.csv``, written by the whole 1.0 run of 61ecf91,
within their tolerances: power 90.894 mW against 90.899, wire 802,158 um
against 801,589, cell area 25,509 um2 against 25,505, synthesized cells
149,429 against 149,383, and the rest equal. A release run cannot record
figures, so the file keeps the 1.0 figures.

Frozen layout and the ECO's goals
---------------------------------

Sign-off's frozen check compared the ECO's final DEF with the 1.0 final
DEF. The goals were set from the plan of ``scripts/eco_plan.py`` before
any whole run (run record ECO for release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.1
   * - cells added
     - at most 46
     - 46
   * - cells removed
     - at most 0
     - 0
   * - cells moved
     - at most 0
     - 0 (and 0 resized)
   * - nets rerouted
     - at most 91
     - 87
   * - outline, placement, clock tree, pins
     - unchanged but for the new pin and the new register
     - 0 changes in each; the two exceptions each used, none unmatched

The frozen check counts no filler or decap cell: the ECO took 84 of them
out to make room and added none (``reports/eco_edit.txt``).

Targets before and after
------------------------

Figures of 1.0 are those of the release 1.0 run (run record Release 1.0);
figures of 1.1 are from this run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
     - from
   * - setup slack, both modes and corners
     - not negative at 930 ps
     - 24.2 ps
     - 24.2 ps (as in 1.0)
     - sign-off slack
   * - hold slack, both modes and corners
     - not negative
     - 5.8 ps
     - 5.8 ps (as in 1.0)
     - sign-off slack
   * - throughput
     - at most 7,056 cycles a subframe
     - 6,786
     - 6,786
     - sign-off goals
   * - die area
     - at most 59,449 um2
     - 59,448.8 um2
     - 59,448.8 um2 (outline frozen)
     - sign-off goals
   * - static IR drop
     - at most 2.5% per rail
     - VDD 1.59%, VSS 1.55%
     - VDD 1.59% (11.1 mV at staging macro 4), VSS 1.55% (10.8 mV at a
       clock leaf buffer)
     - sign-off IR
   * - workload power
     -
     - 90.90 mW
     - 90.89 mW (SRAMs 48.5 mW, clock 9.1 mW, leakage 1.3 mW)
     - sign-off power
   * - routing
     - no open, short or rule violation, nothing above M7
     - 0 of 162,592 nets open, 0 shorts, 0 violations, 801,589 um
     - 0 of 162,638 nets open, 0 shorts, 0 violations, 802,158 um
     - sign-off routing
   * - DRC, drawn windows
     - no judged marker
     - 0 in 122 windows
     - 0 in 122 windows
     - sign-off DRC
   * - cells after synthesis
     - 1.5 x 300,000
     - 149,383
     - 149,429 (the 1.0 netlist with the ECO's cone)
     - sign-off size
   * - coverage
     - 90% of lines and branches
     - 99.6% and 99.4%
     - 99.59% and 99.41%
     - sign-off coverage
   * - mutants, default draw
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (survivors 9, 91, 95, 96, as in 1.0)
     - sign-off mutants
   * - utilization
     - at most 70% (own check)
     - 58.0% of the core
     - 58.0% of the core
     - ``make utilization``
   * - SLVT share
     - at most 28% of logic cells
     - 7.26% of 161,539
     - 7.26% of 161,585
     - ``make slvt-share``
   * - M7 and M6 strap share
     - at most 25% and 20% of the tracks
     - 21.8%, 18.4%
     - 21.8%, 18.4%
     - ``make strap-share``
   * - M8, M9, V7 to V9 in the GDS
     - none
     - none
     - none
     - ``make gds-layers``
   * - stack resistance
     - kit values within 0.5%
     - 13 layers within 0.5%
     - 13 layers within 0.5%
     - ``make stack-resistance``
   * - feed points
     - configuration holds the grid's points
     - 42 VDD and 48 VSS points
     - 42 VDD and 48 VSS points
     - ``make feed-points-match``, sign-off IR
   * - clock means, ``axi_clk`` less ``clk``
     - within 10 ps
     - -5.0 ps slow, 6.0 ps fast
     - -5.0 ps slow, 6.0 ps fast (port registers -5.8 and 3.5 ps)
     - ``make port-clocks``
   * - scan flush, every chain
     - no mismatch
     - pass, 4,127 shift cycles
     - pass, 4,127 shift cycles (chain 4 now 4,027 flops)
     - ``make scan-flush``
   * - no unknown control output after reset
     - none
     - pass
     - pass, ``uci_cot_share`` included
     - ``make reset-x``
   * - hand-off models against the layout
     - within 3 ps
     - 1.13 ps slow, 0.59 ps fast
     - 1.13 ps slow, 0.59 ps fast
     - ``make view-checks``

The flow's own timer gives 17.4 ps of setup slack at the slow corner on
both layouts (``final_timing.txt``). Sign-off's figure is the one judged.

New paths
---------

``make eco-timing`` in this run, on the extracted ECO layout, one corner a
session (ps)::

  mode   corner paths                                       setup     hold
  func   slow   through the new cells                        94.8     57.4
  func   slow   into the new register's scan input          760.4     79.1
  func   slow   from it to the next scan input              747.6     79.1
  func   slow   to uci_cot_share                            178.4    117.2
  func   fast   through the new cells                       315.6     21.1
  func   fast   into the new register's scan input          837.6     28.7
  func   fast   from it to the next scan input              829.6     29.9
  func   fast   to uci_cot_share                            315.6     51.2
  shift  slow   through the new cells                      4713.4     57.4
  shift  slow   to uci_cot_share                           4713.4    117.2
  shift  fast   through the new cells                      4850.6     21.1
  shift  fast   to uci_cot_share                           4850.6     51.2

The worst new path has 94.8 ps of setup at the slow corner and 21.1 ps of
hold at the fast corner. The path to the port meets the locked UCI output
budget with 178.4 ps to spare at the slow corner.

Views and the LEF difference
----------------------------

``make release`` wrote the 1.1 views into ``build/aulrx_eco/views/`` and
checked them (``block-views`` and ``block-view-checks`` of ``make
eco-checks``; ``make views`` and ``make view-checks`` alone):

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - abstract
     - pass: die, 759 pins and obstructions agree with the ECO's final DEF
   * - ``func`` slow and ``shift`` slow
     - pass: 2,298 figures over 757 ports, worst setup -1.13 ps
       (``dec_last``), worst hold -0.93 ps (``uci_cot_share``)
   * - ``func`` fast and ``shift`` fast
     - pass: worst setup -0.59 ps (``dec_data[15]``), worst hold -0.55 ps
       (``uci_cot_share``)

The tolerance is 3 ps, derived in the document Own sign-off checks. The
1.0 models compared 2,294 figures over 756 ports.

``diff`` of the 1.0 abstract (``make views-1.0``) and the 1.1 abstract,
taken after the cut at c14e1ce, gives only the new pin; the die, every 1.0 pin and every obstruction are
the same::

  6335a6336,6343
  >   PIN uci_cot_share
  >     DIRECTION OUTPUT ;
  >     USE SIGNAL ;
  >     PORT
  >       LAYER M5 ;
  >         RECT  147.216 206.736 147.24 206.82 ;
  >     END
  >   END uci_cot_share

Own checks
----------

Every own check and bad case of ``make eco-checks`` passed in this run::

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
  SCAN PASS   (4,127 shift cycles)
  RESETX PASS
  scan-flush-broken: the check failed on both broken copies, as it must
  reset-x-broken: the check failed on the tied gate, as it must
  MUTANT_PROOFS PASS
  layout checks: all passed

DRC of the windows the ECO changed
----------------------------------

Seventeen sign-off draws on the 1.0 layout judged 486 of the die's 609
windows. In this release, ``make drc-rest`` ran the deck on the other 123
windows of the ECO's layout. The drawn windows that the ECO touched were
judged on the 1.0 layout only, so the flow's deck ran on every window of
the 10 um grid that holds a new cell or a wire of a rerouted net: 26
windows, centred at x 134 to 154 um and y 103 to 202 um. The windows were
listed from the ECO's final DEF (the 46 new cells and the routed paths of
the 83 nets of ``reports/eco_nets.txt``) by a short script that is not
committed, and the run used the committed check with its window option.
It ran after the cut at c14e1ce on that layout, in 3.5 minutes, and again
on the layout of this release, while its sign-off ran (8.5 minutes at
four jobs), with the same windows and the same result::

  $PYTHON_EXE scripts/drc_rest.py --gds build/aulrx_eco/6_final.gds \
    --def build/aulrx_eco/6_final.def --listing runs/drc_draws.rst \
    --layout dfe5900 --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc \
    --work WORK --jobs 4 --black-box-lef (the two SRAM LEFs) \
    --window 133.809,103.410 ... --window 143.721,201.896   (26 windows)

  markers in rules that need more context than the cut, not judged: ACTIVE.LUP.1 38
  markers inside a black box on a layer that its abstract obstructs, not judged: none
  judged markers: none
  DRC_REST PASS 26 of 26 windows given (of the die's 609) ran the deck, judged markers 0

Every window of the ECO's layout has therefore run the deck once with no
judged marker: unchanged windows on the 1.0 layout by the draws, changed
ones here, and the rest in ``make drc-rest``.

The script that listed the windows was committed after the release as
``scripts/eco_windows.py`` (``make eco-windows``). Run on release 1.1's
layout rebuilt from b080472, it lists the same 26 windows, byte for byte.

What did not run
----------------

- The release ran at commit b080472. The commits after it change this
  record, the README, the release notes, the integration notes and the
  review table; no RTL, constraint, script, flow setting or configuration
  changed. The layouts of the release were built by the first cut at
  b080472 in the same clone, from an empty folder, as the section above
  says.
- Sign-off's equivalence check judged the ECO's layout against the 1.0
  synthesized netlist with the ECO's cone (``1_synth_patched.v``), not
  against the resynthesized netlist, which ran 40 minutes without an
  answer (run record ECO for release 1.1). The own proof runs in four
  steps, and the direct proof of the final netlist against the patched
  RTL (``make eco-equivalence-direct``) gives no answer and stays a miss.
- DRC: the release's own draw judged 122 windows; the other coverage is in
  the section above. LVS traced metal and vias to the cells' pins and
  extracted no device, because ASAP7 has no LVS deck. The nine SRAMs are
  black boxes with typical-only timing views, so their paths, power and IR
  share are estimates.
- The RTL-to-layout proof left 1,826 of 98,172 compare points to 20,000
  random cycles, held ``scan_en`` low and left the scan outputs out. The
  scan flush covers the scan path.
- Power comes from a simulation without cell delays, so glitch power is
  left out.
- The crossing search did not search the shift mode.
- Mutant draws other than the default one did not run on the patched
  design.
- No faults are listed, no view is listed as committed, and no macro is a
  hardened block, so faults, rebuilt and levels had nothing to judge.
- The target printed ``xargs: md5sum: terminated by signal 13`` once at its
  start. It comes from the stamp of the ECO's sources in
  ``eco/function.mk``, whose comparison ends early when no stamp exists
  yet; the stamp is then written, and the sources were copied as usual.
