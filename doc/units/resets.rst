Resets and clock gates
----------------------

Each clock domain has its own reset input, synchronized in ``reset_sync`` by
two plain flops, on assertion and on release. We synchronize the assertion
as well, because an asynchronous assertion near a clock edge can reach the
ready registers and the datapath registers at different edges, and a beat
would then be accepted into logic that is already resetting. Every other
flop resets synchronously, so every flop but the four synchronizer stages is
scannable.

``reset_ctrl`` sequences the domains:

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - asserted at
     - use
   * - ``core_block``
     - ``clk``
     - first edge that sees the synchronized reset
     - port readies low, clock gates held open
   * - ``core_rst``
     - ``clk``
     - same edge, acts from the next
     - datapath reset
   * - ``cfg_rst``
     - ``clk``
     - two edges after ``core_rst``
     - register file reset
   * - ``axi_block``
     - ``axi_clk``
     - first ``axi_clk`` edge that sees the synchronized reset
     - AXI readies low
   * - ``axi_rst``
     - ``axi_clk``
     - same edge, acts from the next
     - AXI front end reset

``core_block`` stays high until ``cfg_rst`` has fallen, so no ready of the
core rises while any part of it is in reset. The AXI front end samples
``core_block`` at each ``axi_clk`` edge, which comes at most two ``clk``
edges after ``core_block`` rises. The register file therefore resets only
once the front end's readies are low, and an access that the front end
accepted in the meantime is answered with SLVERR.

The core reset needs 2 edges for the synchronizer, 1 for the ready step,
2 for the register file's delay and 1 for its own reset edge, six in all. We
require 16 ``clk`` cycles, which also covers the clock gates: every gate is
held open by ``core_block``, so the flops behind an idle unit see the reset
edges. The AXI reset needs 2 ``axi_clk`` edges for its synchronizer and 2 for
its two steps; we require 8 ``axi_clk`` cycles.

Every clock gate is the kit's integrated clock gate, opened by ``scan_en``
in test. The rule for all of them is that a gate passes every edge at which
a flop behind it takes its reset value. The RTL's gates sit behind
``clock_gate``: one per unit, enabled by the unit's ``clk_en`` or by
``core_block``, the IDFT's step and block gates, the combiner's gate for its
new-data state, and one in each SRAM wrapper, enabled by the macro's chip
enable or the unit's reset. Synthesis adds a gate to every enable of 8
register bits or more. Its enable is the registers' own load condition,
which holds the synchronous reset term of registers that have one, so those
gates open in reset too. Registers without a reset are written before they
are read and need no reset edge.
