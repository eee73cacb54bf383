Release notes
=============

Each release is rebuilt by ``make release`` in a clean checkout of its own
commit: 39e2705 for 1.0 and b080472 for 1.1. From 1.2 on, the change that
1.1 made as an ECO is part of the RTL, so the current tree builds the layout
of the RTL itself and no longer holds the 1.1 patches or the ECO's
configuration.

1.1
---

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

Release 1.1 of ``aulrx`` is cut at commit b080472. It differs from
commit c14e1ce, where release 1.1 was first cut with the same figures, in
one make target's name and in documents. At b080472, ``make release`` in
a clean checkout rebuilt the 1.0 layout and made the ECO, but its sign-off
run was killed for want of memory; run again in the same checkout, with
swap added to the machine, it built and checked the 1.1 views, ran every
own check and bad case on the ECO's layout, and ended in SIGNOFF PASS with
the release bars: 30 checks,
the frozen check against the 1.0 final DEF, and every goal met (46 cells
added, 0 removed, 0 moved, 87 nets rerouted of at most 91). Its figures and
output are in the run record Release 1.1. In short, setup 24.2 ps and hold
5.8 ps as in 1.0, 94.8 ps of setup and 21.1 ps of hold on the new paths at
worst, 6,786 cycles a subframe, the same die, static IR drop 1.59% (VDD)
and 1.55% (VSS), and 90.89 mW on the sustained workload.

The chip's top takes the same views as for 1.0, built by ``make views``
into ``build/aulrx_eco/views/`` and checked by ``make view-checks``. The
abstract differs from 1.0's only by the new pin; each timing model has the
new port's arcs (757 ports against 756).

Known limits, beside those of 1.0 below:

- Sign-off's equivalence check held the layout to the 1.0 synthesized
  netlist with the ECO's cone, because against the resynthesized netlist it
  gave no answer in 40 minutes. The own proof of the final netlist runs in
  four steps, each EQUIVALENT; the direct proof against the patched RTL
  gives no answer and stays a listed miss. Sign-off's rtl check held the
  layout to the patched RTL.
- The ID register reads 0x41554C01 as in 1.0.
- The mutant draws of seeds 2 and 3 were not run on the patched design.

1.0
---

Release 1.0 of ``aulrx`` is cut at commit 39e2705. One ``make release`` from
a clean checkout of that commit built the layout, the hand-off views and
their checks, ran every own check and ended in SIGNOFF PASS with the release
bars. Its figures and output are in the run record Release 1.0. In short,
setup slack 24.2 ps and hold slack 5.8 ps over both modes and corners at
930 ps, 6,786 cycles a subframe, die 59,448.8 um2, static IR drop 1.59%
(VDD) and 1.55% (VSS), and 90.90 mW on the sustained workload.

The chip's top takes these from the release, all built by ``make views``
at that commit into ``build/aulrx/views/``:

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
