Teesta-AULRX specification
==========================

Teesta-AULRX is the autonomous-uplink (AUL) receiver slice of an LTE-LAA
small-cell baseband. One block serves one unlicensed 20 MHz carrier, and the
chip carries four. It takes frequency-domain resource elements (REs) for four
receive antennas from the front end's slot buffer, estimates the channel from
the two DMRS symbols, combines the antennas, undoes the transform precoding,
demaps soft bits, decodes the AUL-UCI, and combines the data LLRs into the
HARQ soft buffer of the UE and process that the UCI names. The level is
``aulrx``, built flat on ASAP7 with the stack trimmed to seven metals, at
1,075.2 MHz.

The ports and registers are given in the interface specification
(``interface.rst``). This document gives the function, the sizes and the
plan of the layout.

Subframe and data flow
----------------------

A subframe arrives as 14 symbols in transmission order: the DMRS symbol of
slot 0, the DMRS symbol of slot 1, then data symbols 0 to 11. The symbol tag
``re_sym`` and every internal ``*_sym`` tag carry this transmission index
(0 and 1 for DMRS, 2 to 13 for data symbols 0 to 11). In SC-FDMA symbol
numbering the DMRS symbols are symbols 3 and 10, data symbols 0 to 5 are
symbols 0, 1, 2, 4, 5, 6 and data symbols 6 to 11 are symbols 7, 8, 9, 11,
12, 13.

Each symbol carries the subcarriers of every allocation, allocation 0 first,
one beat of four antennas per subcarrier. The allocation mode of a subframe
is one of:

.. list-table::
   :header-rows: 1

   * - mode
     - allocations
     - subcarriers per allocation (M)
     - IDFT size
   * - 0
     - one, two interlaces
     - 240
     - 240
   * - 1
     - one, one interlace
     - 120
     - 120
   * - 2
     - two, one interlace each
     - 120 and 120
     - 120 each

A subframe of mode 0 or 2 is 14 x 240 = 3,360 beats, and of mode 1 it is
1,680 beats.

With ``COMBINER_LANES`` = 2 each beat takes two cycles, so every unit after
the ingress must accept one subcarrier every two cycles for a whole subframe.
The units after the MRC combiner have no back-pressure. The only stall point
inside the block is the start of a subframe, which waits until the staging
bank that the subframe will fill is free.

.. include:: units/conventions.rst

.. include:: units/ingress.rst

.. include:: units/estimator.rst

.. include:: units/idft.rst

.. include:: units/demapper.rst

.. include:: units/uci.rst

.. include:: units/staging.rst

.. include:: units/combiner.rst

.. include:: units/config.rst

.. include:: units/resets.rst

.. include:: units/floorplan.rst

Sizes and budgets
-----------------

The unit sections derive their own sizes. The table gathers them with the
synthesis of the full RTL at two lanes (run ``synth_full`` of the runs
table, an estimate before layout).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - main storage
   * - soft combiner
     - 36,458
     - 32-beat output buffer (4,096 flops), new-data table (2,048 flops)
   * - AUL-UCI decoder
     - 26,929
     - 64 path metrics of 13 bits, register-exchange survivors, two
       accumulators of 78 soft values
   * - IDFT
     - 24,636
     - delay lines of about one symbol (8,950 bits), reorder macro
   * - channel estimator
     - 21,327
     - two weight macros, smoothing window, reciprocal
   * - MRC combiner
     - 10,789
     - lane products and accumulators
   * - reference sequences
     - 6,390
     - pipelined CORDIC
   * - register file
     - 4,285
     - UE table (64 x 17 flops), configuration
   * - soft demapper
     - 3,294
     -
   * - RE ingress
     - 2,315
     - link register, skid buffer, two subframe contexts
   * - LLR staging
     - 1,640
     - six staging macros
   * - other
     - 2,478
     - AXI front end, resets, clock gates, top buffers
   * - total
     - 140,541
     - 32,186 flops

We planned about 50,000 placed cells. The full RTL has 2.8 times as many,
most of it in the storage the plan fixes (the IDFT's symbol store, the
output buffer the credit rule needs, the one-cycle 64-state add-compare-
select) and in about 30 registered 16 x 16 multipliers in the estimator and
combiner. One lane (``COMBINER_LANES`` = 1) gives 130,763 cells, which is 7%
nearer the plan than two lanes. We still keep two lanes, because two is the
planned value, because neither count comes within 2.6 times of the plan, and
because one lane halves the throughput that the sustained workload needs.
The planned size is therefore corrected instead. Its corrected figure is the
count frozen with the RTL, 149,392 cells after synthesis. The table above
predates the bar on the full adder cell, which took the synthesized count
from 140,616 to 149,392. The outline follows from it in the floorplan
section.

The main budgets are:

- Throughput: 14 x 240 beats of two cycles, 6,720 cycles a subframe at two
  lanes. The workload of the top-level bench measures 6,786 (``FIGURE
  re_cycles``), against a goal of 7,056; the difference is the fill of the
  reference pipeline at the start of each DMRS symbol.
- Reorder macro: 0.25 writes and 0.5 reads a cycle, 0.75 in all.
- Staging macros: one read-modify-write (two accesses) per RE every two
  cycles, spread over three macros, so no macro sees more than two accesses
  in six cycles; the combiner reads at most two new words a beat from two
  different macros.
- Combining path: six cycles from a HARQ response beat at the pins to the
  combined beat at the pins, the staging read included.
- Add-compare-select: one trellis step per cycle over 64 states.
