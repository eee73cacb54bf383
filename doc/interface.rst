Teesta-AULRX interface specification
====================================

This document gives what is seen at the ports and registers of ``aulrx``,
fully enough to verify the block from. The function behind the ports is in
the specification (``spec.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 930 ps (1,075.2 MHz)
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 1,860 ps. It is ``clk`` divided by two in the chip's
       clock controller and rises with every second rising edge of ``clk``.
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous at the pin

Both clocks run whenever a reset is applied or released. Each reset input is
synchronized in its own domain by two flops, on assertion and on release, so
a reset takes effect two edges of its clock after the pin falls.

A reset then acts in two steps. At the first edge that sees the synchronized
reset, every ready of the domain is registered low. The datapath resets from
the next edge. A core reset also reaches the AXI front end, which holds its
readies low from its next ``axi_clk`` edge until the core is out of reset.
The register file resets two ``clk`` edges after the datapath, so that an
AXI access accepted before the front end's readies fell is still answered.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears the datapath, the staging banks' state, the HARQ new-data
       table, the UCI accumulators and the register file (configuration, UE
       table, status and counters). Subframes in flight are lost and produce
       no further output. Port readies of the ``clk`` domain are low from the
       first edge that sees the reset until the block is out of reset. AXI
       accesses accepted before the front end's readies fell are answered
       with SLVERR if the reset cancelled them.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - Resets only the AXI front end. An access in flight is either completed
       (its effect on the register file stands) or dropped with no response,
       and the configuration is never touched. The datapath runs on.

The minimum lengths cover the two synchronizer stages, the ready step, the
register file's delay and one full ``axi_clk`` cycle, with margin. No port
accepts a transfer while the logic behind it is in reset. The first cycle
after a reset ends (the first edge at which a ready is high again) can
accept a transfer.

RE input
--------

The RE input is a valid/ready link on ``clk``, on the west edge. A transfer
happens at a rising edge of ``clk`` with ``re_valid`` and ``re_ready`` both
high. While ``re_valid`` is high and ``re_ready`` is low, the source holds
the beat. ``re_valid`` must not depend on ``re_ready``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``re_valid``
     - 1
     - in
     - beat valid
   * - ``re_ready``
     - 1
     - out
     - beat accepted at this edge if valid
   * - ``re_data``
     - 128
     - in
     - one subcarrier of four antennas, antenna ``a`` with I in bits
       ``32a+15:32a`` and Q in ``32a+31:32a+16``, 16-bit two's complement
   * - ``re_sym``
     - 4
     - in
     - symbol in transmission order: 0 and 1 are the DMRS of slots 0 and 1,
       2 to 13 are data symbols 0 to 11
   * - ``re_alloc``
     - 1
     - in
     - allocation of the beat

The slot buffer sends the subframe in the order of the specification:
symbol by symbol, and within a symbol allocation 0's subcarriers in order,
then allocation 1's. The block counts symbols, allocations and subcarriers
itself from the allocation mode of the subframe. When ``re_sym`` or
``re_alloc`` disagree with the count, the beat is still taken at the counted
position, and the ``seq_err`` status bit is set.

The first beat of a subframe is accepted only when the block is enabled and
the staging bank that the subframe will use is free. Otherwise ``re_ready``
stays low, which is the only back-pressure in normal operation. The
configuration registers are copied at that beat, so a configuration write
while a subframe is in flight takes effect at the next subframe. At two
combiner lanes the link takes one beat every two cycles in steady state.

HARQ soft-buffer store
----------------------

The store sits across the die, beside the east edge. The block reads and
writes beats of 16 soft values of 8 bits (value ``l`` in bits ``8l+7:8l``).
A beat address is ``{ue[5:0], process[3:0], beat[10:0]}``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``harq_rd_valid``
     - 1
     - out
     - read request valid
   * - ``harq_rd_ready``
     - 1
     - in
     - read request accepted
   * - ``harq_rd_addr``
     - 21
     - out
     - address of the first beat of the burst
   * - ``harq_rd_len``
     - 4
     - out
     - beats in the burst, less one (1 to 16 beats)
   * - ``harq_rd_tag``
     - 4
     - out
     - tag, echoed on every response beat of the burst
   * - ``harq_rd_new``
     - 1
     - out
     - the burst belongs to the first pass of a new transport block: the
       store returns zeros for its beats. The last visit of a pass's first
       beat is a burst of its own with this bit low, since it reads what the
       first visit wrote.
   * - ``harq_rsp_valid``
     - 1
     - in
     - response beat valid
   * - ``harq_rsp_ready``
     - 1
     - out
     - response beat accepted
   * - ``harq_rsp_data``
     - 128
     - in
     - response beat
   * - ``harq_rsp_tag``
     - 4
     - in
     - tag of the burst that the beat belongs to
   * - ``harq_wr_valid``
     - 1
     - out
     - write beat valid
   * - ``harq_wr_ready``
     - 1
     - in
     - write beat accepted
   * - ``harq_wr_addr``
     - 21
     - out
     - address of the beat
   * - ``harq_wr_data``
     - 128
     - out
     - combined beat

All three channels are valid/ready links on ``clk``; a valid is held with
its data until accepted. The store must obey these rules:

- It answers bursts in the order it accepted them, every beat of a burst in
  address order, the last beat of a burst within 200 ``clk`` cycles of the
  request's acceptance.
- A read returns the data of every write to the same address that the store
  accepted before it accepted the read request. The block relies on this for
  repetition passes, for the beat that a pass visits twice, and for a later
  transmission of the same process.
- For a burst with ``harq_rd_new`` high it returns zeros.

The block issues a read only when its output buffer has room for every beat
already requested and the new burst, so ``harq_rsp_ready`` is high whenever
a response can arrive in normal operation. It is low only from the first
edge of a core reset until the block is out of reset. After a core reset the
block holds ``harq_rsp_ready`` high and drops every response beat for 256
cycles before it issues its first request, so that responses left
outstanding by the reset are drained. A response beat whose tag is not that
of the oldest burst whose beats have not all been taken is dropped and sets
the ``tag_err`` status bit.

Before a pass starts (the first pass of a job included), every earlier write
has been accepted. ``harq_wr_ready`` may stay low for any time; the block
then stops issuing reads once its buffer is committed, and resumes.

Read request timing
~~~~~~~~~~~~~~~~~~~

Within a pass the block issues each read burst as soon as its credit allows,
so the timing of the requests can be checked at the ports. A transfer is
taken in the cycle in which its valid and ready are both high, at the edge
that ends that cycle. The counts below are taken at the pins and start at
zero when a core reset ends:

- The beats in flight are the beats of every request presented so far, less
  every beat presented on ``harq_wr_valid`` so far.
- A burst is outstanding from the edge at which its request is first
  presented until the second edge after its last response beat was taken.
- A response beat counts as taken when its tag is that of the oldest burst
  whose beats have not all been taken.

A burst other than the first of its pass is issued no later than the first
cycle in which all of these hold, and ``harq_rd_valid`` rises at the next
edge:

- ``harq_rd_valid`` is low.
- The beats in flight plus the beats of the burst are at most 32.
- Fewer than four bursts are outstanding.
- No response beat was taken two cycles earlier.
- For the burst of the last visit of the first beat, a write of the pass
  has been accepted by the edge that starts the cycle.

No burst is ever issued while the beats in flight plus its own beats exceed
32 or while four bursts are outstanding. The first burst of a pass waits for
the pass to open, so only these two limits apply to it. Near the end of a job
a burst can also leave in a cycle that the fourth condition blocks.

Turbo decoder output
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``dec_valid``
     - 1
     - out
     - beat valid
   * - ``dec_ready``
     - 1
     - in
     - beat accepted
   * - ``dec_data``
     - 128
     - out
     - 16 combined LLRs of 8 bits, LLR ``l`` in bits ``8l+7:8l``
   * - ``dec_beat``
     - 11
     - out
     - beat index in the soft buffer
   * - ``dec_last``
     - 1
     - out
     - last beat of the transport block
   * - ``dec_ue``
     - 6
     - out
     - UE index in the UE table
   * - ``dec_harq``
     - 4
     - out
     - HARQ process

The decoder receives the beats of the last pass of each allocation, in the
pass order of the specification. When the start position k0 is not a
multiple of 16, beat ``k0 / 16`` is sent twice, first and last; the second
copy holds the final values of all 16 positions. ``dec_ready`` may stay low
for any time.

AXI4-Lite slave
---------------

The configuration port is an AXI4-Lite slave on ``axi_clk`` with 12-bit
byte addresses and 32-bit data (``s_axi_awaddr``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata``,
``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``). There are no protection
inputs. Responses are OKAY (0) or SLVERR (2). The registers, the order of
requests that meet, and the crossing to the register file are in the
configuration section of the specification and the register tables below.

.. include:: registers.rst

AUL-UCI reports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``uci_valid``
     - 1
     - one-cycle pulse per detected AUL-UCI
   * - ``uci_alloc``
     - 1
     - allocation
   * - ``uci_ue``
     - 6
     - index of the matching UE table entry
   * - ``uci_harq``
     - 4
     - HARQ process
   * - ``uci_rv``
     - 2
     - redundancy version
   * - ``uci_ndi``
     - 1
     - new data indicator as sent
   * - ``uci_start_sym``
     - 4
     - first PUSCH symbol, 0 or 1
   * - ``uci_end_sym``
     - 4
     - last PUSCH symbol, 13 or 12
   * - ``uci_cot_share``
     - 1
     - COT sharing indication ``a9`` as decoded (release 1.1 and later)

The reports have no ready. An AUL-UCI that is not detected gives no report
and is counted in the register file.

Every ``uci_`` field is valid in the cycle in which ``uci_valid`` is high
and holds its value until the next report. The core reset sets all of them
to 0, ``uci_end_sym`` included, and the AXI reset leaves them unchanged. A
scheduler must therefore sample ``uci_cot_share`` with ``uci_valid``.
Release 1.0 has no ``uci_cot_share`` port.

Scan
----

``scan_en`` selects shift in every scan flop. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the chains on ``clk``, and ``scan_in[8]`` and
``scan_out[8]`` the chain on ``axi_clk``. Shift runs at 100 MHz on both
clocks. Every flop of the function but the four reset synchronizer stages is on a
chain. The spare flops, whose clocks and inputs are tied low, are on none.
``scan_en`` also opens every clock gate. In functional mode ``scan_en`` is
held low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write of one register, both pending
     - served one at a time in the order given in the configuration section
   * - configuration write and a subframe's first beat
     - a write answered before the first beat is taken applies to that
       subframe, a write taken after that beat applies to the next, and one
       in between applies to either
   * - UE table write while an AUL-UCI is matched
     - the match uses the table as it was at the start of the match or as
       written, the order is free
   * - staging bank handover
     - the next subframe waits at its first beat until its bank is released
       by the combiner
   * - HARQ read after a write of the same address
     - the block issues the read only after the write was accepted, and the
       store returns the written data
   * - two jobs on the same UE and process
     - served in subframe order; the second reads what the first wrote
