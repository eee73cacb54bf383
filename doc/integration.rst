Integration notes
=================

These notes are for the chip's top, which places four ``aulrx`` blocks, one
per unlicensed carrier. The ports and their protocols are in the interface
specification; this page lists what the surroundings must provide.

Clocks
------

- ``clk`` at 930 ps and ``axi_clk`` at 1,860 ps come from one divider in the
  chip's clock controller, and ``axi_clk`` rises with every second rising
  edge of ``clk``. Paths between the two domains are timed in one ``clk``
  period, with no synchronizer, so the two roots must arrive at the block's
  pins in phase and the block balances its two trees to each other.
- In shift mode both ports carry the 100 MHz scan clock.

Resets
------

- ``rst_n`` low for at least 16 ``clk`` cycles and ``axi_rst_n`` low for at
  least 8 ``axi_clk`` cycles, with both clocks running. Each may be applied
  alone; what each does alone is in the interface specification.
- After a core reset the configuration and the UE table are cleared and must
  be written again before the block is enabled.

HARQ soft-buffer store
----------------------

- The store answers bursts in order, the last beat of a burst within 200
  ``clk`` cycles of the request.
- A read returns every write to the same address accepted before the read
  request, and zeros for a burst marked ``harq_rd_new``.
- The store keeps answering requests that were outstanding when the block was
  reset; the block drains and drops those responses for 256 cycles after a
  core reset.
- The output buffer of the combiner holds 32 beats, and a read is issued only
  when the buffer can take it. To keep up with two interlaces of 16QAM at a
  code block of 6,144 bits (1,158 beats per subframe), the store's read
  latency must stay under about 180 cycles on average; longer latency slows
  the block down through the RE input, it does not lose data.

Power
-----

- The block's grid has M1 and M2 rails, M5, M6 and M7 straps, and no metal
  above M7. The chip feeds each rail on M7 at one point per 40 x 40 um tile,
  on the block's M7 straps. ``make feed-points`` lists the points for the
  current outline.
- The static drop limit of 2.5% per rail covers the block alone, with 3 mW
  for each SRAM macro. The chip's own grid above the feed points adds its
  drop to the block's, so the chip's budget must leave room for the block's.

Views
-----

The block is handed over as GDS, a LEF abstract, Liberty views at the slow
and fast corners, the netlist, SPEF and both SDCs, all built by ``make``.
The stack script ``stack/trim_stack.py`` writes the seven-metal set-up that
the chip's top also uses. Of these, the layout views wait for the clock tree,
routing and GDS stages, which the flow does not have yet.
