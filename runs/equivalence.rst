Equivalence and early sign-off runs
===================================

The equivalence check of CI proves the last netlist of the flow, the placed
and scan-stitched ``3_2_scan_stitch.v``, against the RTL of ``design.json``.
The scan enable is held at 0 and the scan outputs are taken off both sides. Both
clocks are listed, so glitches and clock crossings are left to the sign-off's
own checks. Only a full proof passes. The verdict lines of these runs are
kept in ``tools/excerpts/equivalence.txt``.

Runs
----

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - verdict
     - time
   * - synthesized, with stand-ins for three units
     - the same files
     - equivalent
     - 22 s
   * - the same netlist with one AND2 turned into an OR2 in the combiner
     - the same files
     - no answer (exit 2), so the target fails
     - 14 min
   * - placed and stitched, full RTL
     - the working tree at the time of the check
     - no answer (exit 2), 603 registers without a partner
     - 9 min
   * - placed and stitched, full RTL (committed at 5b08f64)
     - the same commit
     - equivalent, nine macros compared at their pins
     - 44 s

The third run compared a layout with RTL that had moved on. The units had
changed in the meantime (estimator, IDFT, combiner), so the checker found
registers with no partner and could not relate the rest. A layout must be
proved against the RTL that it was built from. In CI both come from one
checkout, and by hand we now build synthesis, placement and the proof from
one exported commit.

The faulty netlist did not end as "not equivalent" but as no answer. The
target fails on anything but a proof, so it still stops CI.

Early sign-off on the placed design
-----------------------------------

We ran the sign-off's early checks with four cores on the detailed placement
of the same commit (145,029 cells, 57% utilization, both modes at every
corner). The constraints, the exceptions and the tap rule pass::

  PASS  placement    2 of 2 items passed, 20 s
          note: only taps were judged, by the rows and by the 145103 of 145103 cells that lie on one
  PASS  exceptions   3 of 3 items passed, 331 s
  PASS  constrained  19 of 19 items passed, 332 s
          note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
  PASS  sdc          21 of 21 items passed, 332 s
  SIGNOFF PARTIAL aulrx (not signed off): 5 passed

The early run takes clocks as ideal and reads no parasitics, so it judges no
slack, no clock latency and no reference pin of the port budgets. The same
checks passed on the synthesized netlist with stand-ins before placement.

Structure and crossings on the placed design
--------------------------------------------

With a copy of the configuration that named the placed DEF as the layout, we
ran the sign-off's structure and crossing checks on the same commit. The
crossings passed in functional mode, with the two reset inputs taken as the
reset scheme, and ``clk`` and ``axi_clk`` left to timing as related clocks.
Shift mode only shifts the chains, so it was not searched. Structure found
12 inputs that nothing reads::

  fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input":
  s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[20] and 7 more

They are the byte offset of the AXI addresses and the write data bits 20 to
23 and 28 to 31, which no register holds. The configuration now lists them
with these reasons, and the check then passed with 12 listed unread inputs.

Not run
-------

- No routed layout exists yet, so no full sign-off was run.
- The proof covers functional mode only, with the scan enable held low. Shift
  through the chains is not covered by it.
