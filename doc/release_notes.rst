Release notes
=============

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
- Sign-off's DRC judges sample windows of the die, not the whole die, and
  LVS traces metal to pins with no device extraction, since ASAP7 has no
  LVS deck.
- The tightest routing area beside the staging SRAMs fills 95% of what
  detailed routing can use, against 90% aimed for.
- Two of the three mutant draws each miss one bar (run record Mutant
  draws). The default draw passes both.
- CI takes about 35 minutes, against the 20 aimed for.
