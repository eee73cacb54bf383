Whole sign-off of the release 1.2 layout
========================================

One ``make signoff`` ran from a clean clone of commit 333b0da, beside the
locked files, with ``build`` a link to a new folder under /var/cache. It
built the release 1.2 layout from the committed files, rebuilt release
1.1's final DEF from b080472 (byte for byte the DEF of the release 1.1 run),
ran every own check and bad case on the layout, wrote and checked the views,
and then ran ``signoff run signoff/aulrx.toml --record`` at ``-j 2``. The
layout is the one of the first pass (run record Power analysis) with the x3
gate cell on the SRAM gates.

Own checks
----------

.. code-block:: text

   SLVT_SHARE PASS 10.95% of 148785 logic cells are SLVT, limit 28%
   UTILIZATION PASS 56.9% of the core, +0.9 points from the floorplan's 56%, routing limit 70%
   M6 straps take 18.4% of the tracks, limit 20%
   M7 straps take 21.8% of the tracks, limit 25%
   OUTLINE_PINS PASS flow/outline_pins_1.1.def is the rebuilt release 1.1 outline
   GRID_MATCH PASS the supply nets' special wiring is the same
   PORT_CLOCKS PASS slow: the clocks' means lie within 10 ps
   PORT_CLOCKS PASS fast: the clocks' means lie within 10 ps
   VIEW_ABSTRACT PASS die, pins and obstructions agree with the layout
   VIEW_MODEL PASS every port agrees with the layout          (four models)
   final netlist against the RTL: EQUIVALENT                   (make final-equivalence)
   SCAN PASS
   RESETX PASS
   layout checks: all passed

The flow's own timer read 18.7 ps of setup slack at the slow corner. At the
port registers the two clocks' means lie 1.6 ps apart at the slow corner
(``axi_clk`` 361.6 ps, ``clk`` 359.9 ps over all registers), with 16.9 ps of
skew over the 708 ``clk`` port registers.

``make drc-rest`` reported ``layout checks: all passed`` although its script
had failed: the recipe piped the script into ``tail``, which hid its exit
status, and the script had judged 60 markers of LIG.LISD.S.7 in four windows
near spare groups. That rule is one of the stock rules of the sign-off
draws, but the deck names its category as the rule's name twice followed by
its description, which the script did not read as the rule. Both are fixed
(commits after 333b0da), and the script run again on this layout passed:

.. code-block:: text

   markers in stock rules: LIG.LISD.S.7 60 LIG.S.4-5 1915 M1.S.4-5 1814 ...
   DRC_REST PASS 123 of 123 windows that no draw judged (of the die's 609) ran the deck, judged markers 0

Those 123 windows are the ones that the draws on the 1.0 layout left out;
this layout has had no draw of its own beyond the one in this run.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  placement    4 of 4 items passed, 277 s
   PASS  frozen       2 of 2 items passed, 337 s
   PASS  crossings    4 of 4 items passed, 760 s
   PASS  lvs          7 of 7 items passed, 1045 s
   PASS  power        4 of 4 items passed, 3154 s
   PASS  macros       11 of 11 items passed, 3205 s
   PASS  coverage     3 of 3 items passed, 3716 s
   PASS  electrical   13 of 13 items passed, 4092 s
   PASS  parasitics   3 of 3 items passed, 4095 s
   PASS  slack        36 of 36 items passed, 4102 s
   PASS  corners      11 of 11 items passed, 4103 s
   PASS  rtl          7 of 7 items passed, 4728 s
   PASS  ir           2 of 2 items passed, 4952 s
   PASS  bench        16 of 16 items passed, 6093 s
   PASS  exceptions   3 of 3 items passed, 7982 s
   PASS  constrained  19 of 19 items passed, 7982 s
   PASS  clocks       16 of 16 items passed, 7983 s
   PASS  sdc          21 of 21 items passed, 7984 s
   PASS  gatesim      24 of 24 items passed, 9718 s
   PASS  routing      6 of 6 items passed, 10378 s
   PASS  drc          3 of 3 items passed, 11525 s
   PASS  mutants      2 of 2 items passed, 11856 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aulrx: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_re_cycles=6786 synth_cells=1.3153e+05 die_area_um2=59449 core_area_um2=57332
     cell_area_um2=24884 wire_length_um=8.5174e+05 power_mw=60.584 period_ns=0.93
     setup_slack_ns=0.023158 hold_slack_ns=0.003765 logic_power_mw=27.138 ...

The goals: 6,786 cycles a subframe (at most 7,056, and at most 6,786),
die 59,449 um2 (at most 59,449), logic power 27.138 mW (at most 35.82),
power 60.584 mW (at most 84.37). Sequential 10.869, combinational 10.714
and clock 5.554 mW, against 22.992, 10.338 and 8.813 mW in the baseline:
logic power is 64.4% of the baseline's. The SRAMs drew 33.446 mW against
48.547 mW, a saving that rests on the SRAM abstract's charge per clock edge
and is an estimate. Static IR drop is 1.139% on VDD and 1.081% on VSS (1.59%
and 1.55% in release 1.1). The default mutant draw caught 29 of 30 and 17 of
20 in control logic, and coverage was 99.59% of lines and 99.33% of
branches. The rtl check left 1,995 of 98,247 compare points to 20,000
random cycles. ``make signoff`` took 3 h 43 min, its sign-off run 3 h 18 min (11,856 s at
``-j 2``), and the machine held at most 45.3 GB in use with 1.9 GB of swap,
while a CI dry run and the trial checks ran beside it.

Setup slack is 23.2 ps against release 1.1's 24.2 ps, and hold slack 3.8
ps against 5.8 ps. Both margins were given away to the clock gates: enables
now end at gates whose clocks arrive ahead of their registers', and more of
the tree stands behind gates, where launch and capture share less of it.
The recorded figures replace release 1.1's in ``runs/signoff.csv``.

What did not run
----------------

- Sign-off's DRC drew its own 122 windows only. Draws of other seeds on
  this layout, and ``make drc-rest`` with their list, have not run.
- The release bars (``--release``) were not applied; this run records.
