Release notes
=============

1.1 (not yet cut)
-----------------

Release 1.1 adds one output, ``uci_cot_share``, which carries the COT
sharing indication ``a9`` of each detected AUL-UCI with ``uci_valid`` and
holds it to the next report. Release 1.0 decodes ``a9`` and checks it with
the CRC, but has no such port. Nothing else changes in function, and the
register map is the same, ID included, so software cannot tell 1.1 from 1.0
by the ID register.

The change is a functional ECO on the 1.0 layout. The outline, every 1.0
pin, the supply pins and feed points, the placement of every 1.0 cell and
the clock tree stay as they are. The new pin is on M5 at x 147.228 um of the
north edge, and scan chain 4 grows from 4,026 to 4,027 flops. The
integration notes (section Moving from 1.0 to 1.1) list what a top with
1.0 copies must redo.

``make signoff`` builds the ECO, runs the own checks and view checks on it
and then the whole sign-off of ``signoff/aulrx_eco.toml``. The ECO's own
checks have passed and sign-off has judged it in part (run record ECO for
release 1.1). The whole sign-off and ``make release`` have not been run, so
1.1 is not released, and a top must keep using 1.0 until it is.

1.0
---

Release 1.0 of ``aulrx`` is cut at commit 39e2705. One ``make release`` from
a clean checkout of that commit built the layout, the hand-off views and
their checks, ran every own check and ended in SIGNOFF PASS with the release
bars. Its figures and output are in the run record Release 1.0. In short,
setup slack 24.2 ps and hold slack 5.8 ps over both modes and corners at
930 ps, 6,786 cycles a subframe, die 59,448.8 um2, static IR drop 1.59%
(VDD) and 1.55% (VSS), and 90.90 mW on the sustained workload.

The chip's top takes these from the release, all built by ``make views-1.0``
into ``build/aulrx/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``aulrx.gds``
   * - LEF abstract
     - ``aulrx.lef``
   * - timing models, ``func`` and ``shift``, slow and fast corner
     - ``aulrx_func_slow.lib``, ``aulrx_func_fast.lib``,
       ``aulrx_shift_slow.lib``, ``aulrx_shift_fast.lib``
   * - gate netlist
     - ``aulrx.v``
   * - parasitics
     - ``aulrx_slow.spef``, ``aulrx_fast.spef``
   * - constraints of both modes
     - ``aulrx_func.sdc``, ``aulrx_shift.sdc``
   * - seven-metal stack
     - ``stack/trim_stack.py`` and ``stack/check_stack.py``, as committed

The views are rebuilt, never copied. A clean checkout of 39e2705 rebuilds
the same layout (the final DEF of the release run equals that of the
working copy byte for byte).

Known limits:

- The nine SRAMs are black boxes with typical-only timing views. Their
  arcs in the models, their power and the IR drop they cause are
  estimates, and the top must merge the macros' own layouts.
- The models carry no delay derate and cannot hold the reset inputs'
  ``set_max_delay``. The integration notes say what the top must add.
- Sign-off's DRC judges sample windows of the die, not the whole die.
  Seventeen draws on the released layout, rebuilt from 470fce9, judged 486
  of the 609 windows (79.8%) with no judged marker. The draw seldom reaches
  windows with few cells, so the flow's deck was run on the other 123
  (``make drc-rest``) and found no judged marker either (run record Closure
  on the frozen outline, section Sampled checks).
- Inside the SRAM outlines the flow's deck flags M4.W.3 and M4.S.2 on
  shapes that lie on the SRAM abstract's own M4 pins: the 96 nm supply pins
  that the power grid's VIA45 landings take, and the 24 nm gaps at their
  ends. The top must run DRC on the layout merged with the SRAMs' own
  layouts.
- LVS traces metal to pins with no device extraction, since ASAP7 has no
  LVS deck.
- The tightest routing area beside the staging SRAMs fills 95% of what
  detailed routing can use, against 90% aimed for.
- Two of the three mutant draws each miss one bar: seed 2 catches 13 of 20
  in control logic and seed 3 24 of 30 over all modules, drawn again with
  the bench of 470fce9, which is the released bench. Every survivor of both
  draws was answered and none reaches a port (run record Mutant draws). The
  default draw passes both bars.
- CI took about 35 minutes at the release. A dry run of 10db652, after the
  layout checks moved into ``make signoff``, took 10.4 minutes.
