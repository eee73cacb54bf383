Configuration and AXI4-Lite
---------------------------

The configuration port has two parts. ``axi_lite_if`` is the AXI4-Lite
slave on ``axi_clk`` and holds no configuration. ``cfg_regs`` is the
register file on ``clk``: the registers, the UE table, the status bits and
the counters. The two exchange one access at a time by a toggle handshake.
``axi_clk`` is ``clk`` divided by two and rises with every second ``clk``
edge, so the handshake has no synchronizer and every path between the two
units is timed in one ``clk`` period, in both directions. The two clock
trees are balanced to the same insertion delay, which keeps the hold checks
of these paths ordinary. The registers are listed in the interface
specification.

Handshake
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - description
   * - ``req_toggle``
     - 1
     - front end
     - inverted when a request is issued
   * - ``req_write``, ``req_addr``
     - 1, 10
     - front end
     - write or read, word address (byte address bits 11:2)
   * - ``req_wdata``, ``req_wstrb``
     - 32, 4
     - front end
     - write data and byte strobes
   * - ``ack_toggle``
     - 1
     - register file
     - set equal to ``req_toggle`` when the request is answered
   * - ``ack_rdata``, ``ack_err``
     - 32, 1
     - register file
     - read data (0 on error) and SLVERR

A request is pending while ``req_toggle`` and ``ack_toggle`` differ:

- The front end issues a request only while the two are equal. It sets the
  request fields and inverts ``req_toggle`` at the same ``axi_clk`` edge,
  and holds the fields until the answer.
- The register file compares the toggles at every ``clk`` edge. At the edge
  that sees a request it takes the fields. At the next edge a write lands
  and a read takes the UE table entry and the register word. At the third
  edge it drives ``ack_rdata`` and ``ack_err`` and sets ``ack_toggle``.
- The front end sees the answer at its next ``axi_clk`` edge and raises
  ``s_axi_bvalid`` or ``s_axi_rvalid``.

``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the third ``axi_clk`` edge
after the edge that takes the access's last channel (address and data for a
write), and a write changes the configuration one ``axi_clk`` cycle after it
is issued.

Front end
~~~~~~~~~

The front end holds one write address, one write data and one read address.
Each channel's ready is a flop ANDed with ``axi_block``, and is low while its
holding register is full, while ``axi_block`` is high, and from the first
``axi_clk`` edge that sees ``core_block`` until the first one that sees it
low. A holding register is freed when its access has been answered on B or
R. The front end then issues:

- a write when both its address and its data are held;
- else a read when its address is held;
- the write first when both are ready at the same edge.

So a read and a write of one register that arrive together are served
write first, and the read returns the written value. A write whose data has
not arrived does not hold a read back. Responses are OKAY, or SLVERR for an
address that is not mapped, and a read that is answered SLVERR returns 0.

Register file
~~~~~~~~~~~~~

Writes honour the byte strobes. A write with no strobe set to a mapped
address has no effect and is answered OKAY, as is a write to a read-only
register. The configuration goes to the ingress as ``cfg_enable`` and
``cfg_ctx`` in the ``aulrx_pkg`` layout, with the noise and ``est_valid``
fields zero, and the ingress copies it at the first beat of each subframe.
The UE table goes to the UCI decoder as ``ue_table``, entry i in bits
``17i+16:17i``.

The status bits and counters take the one-cycle event pulses of the units.
An event in the cycle in which a write clears its status bit or counter is
kept, so no event is lost to a clear.

Resets
~~~~~~

The reset sequence is given in "Resets and clock gates". What each reset
does to an access:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI reset, access held but not yet issued
     - dropped, no effect, no response
   * - AXI reset, access issued to the register file
     - completed, its effect stands, no response
   * - AXI reset, no access
     - nothing changes in the register file
   * - core reset, access seen by the register file while ``core_rst`` is high
     - answered SLVERR at once, no effect
   * - core reset, access pending when ``cfg_rst`` comes
     - answered SLVERR, the register file takes the request toggle as its own
   * - core reset, access answered before ``core_rst``
     - answered as usual, then cleared with the rest of the configuration
   * - access during either reset
     - not accepted, the readies are low

The AXI reset also sets ``req_toggle`` to 0. If ``ack_toggle`` was 1, the
register file sees a request and answers a read of word 0 (the ID), which
has no effect and which the front end ignores. An access in flight is
answered within three ``clk`` edges, and that read within three more, so
both are done well inside the minimum AXI reset of 8 ``axi_clk`` cycles.
The front end leaves reset with the toggles equal, and its first access is
answered normally. The front end relies on that minimum length: after a
shorter reset it could take the late answer of the old access for the
answer of a new one.

The register file's own reset comes two ``clk`` edges after the datapath's,
once the front end's readies are low, so every access that the front end
has taken gets a response.

Verification
~~~~~~~~~~~~

``make unit-regs`` runs ``tb_regs`` (``tests/units/regs/``) on
``reset_ctrl``, ``axi_lite_if`` and ``cfg_regs``, with an AXI master whose
address and data channels start up to two cycles apart and whose response
readies come up to two cycles late. The testbench keeps a reference of the
register map and checks ``cfg_enable``, ``cfg_ctx`` and ``ue_table`` after
each group:

- the reset value of every word from 0x000 to 0x1FC, and unmapped reads;
- whole-word writes and read-back of every writable register and UE entry;
- 60 writes with random byte strobes;
- writes to unmapped and read-only addresses;
- noise read-back from random contexts;
- every event into STATUS and its counter, clearing by write, and 65,540
  events into one counter, which must stop at 65,535;
- eight writes and reads of one register presented at the same edge, where
  the read must return the written value;
- a core reset of 16 ``clk`` cycles starting at each of 24 ``clk`` offsets
  from the start of a write, and of a read, each of which must get a
  response, followed by checks that the configuration is cleared;
- an access waiting through a core reset, which must be accepted when the
  readies rise and answered OKAY;
- an AXI reset of 8 ``axi_clk`` cycles at each of 16 offsets from the start
  of a write, after which the register holds either the old or the new
  value and the others are untouched;
- an access in the first cycle after an AXI reset, and both resets together.

A monitor fails the run if a channel is accepted while ``axi_rst`` or
``cfg_rst`` is high.

.. list-table::
   :header-rows: 1

   * - run
     - core resets answered (OKAY, SLVERR)
     - AXI resets that kept the write
     - result
   * - simulator, seed 1
     - 48 (38, 10)
     - 13 of 16
     - pass
   * - Verilator 5.046, seed 1
     - 48 (38, 10)
     - 13 of 16
     - pass

The simulator run also passes from a random two-state start of
``cfg_regs``, of ``axi_lite_if`` and of ``reset_ctrl`` (seeds 3 and 7, one
module at a time).

A trial synthesis at the slow corner with LVT cells gave 5,764 cells (1,391
flops, 1,088 of them the UE table) for the register file and 510 cells (148
flops) for the front end, both meeting 930 ps (estimates before placement).
