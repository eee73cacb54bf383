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
