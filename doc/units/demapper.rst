Soft demapper
-------------

``soft_demap`` turns every IDFT output into Qm max-log LLRs of 4 bits,
scaled by the noise estimate and ``llr_gain`` of its allocation, and sends
them either to the UCI decoder or to the staging banks. It is a pipeline of
seven stages that can take a point every cycle, so the IDFT's rate of one
point every two cycles never stalls it. It has no back-pressure and no
state beyond the pipeline.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``in_valid``, ``in_i``, ``in_q``
     - 1, 16, 16
     - in
     - IDFT output in natural order
   * - ``in_sym``, ``in_alloc``, ``in_index``, ``in_last``, ``in_bank``
     - 4, 1, 8, 1, 1
     - in
     - data symbol c + 2, allocation, row r within the allocation, last row,
       bank
   * - ``ctx0``, ``ctx1``
     - 122, 122
     - in
     - contexts; the point uses ``ctx_qam16``, ``ctx_uci_rows``,
       ``ctx_llr_gain`` and ``ctx_noise`` of its bank and allocation
   * - ``ucil_valid``, ``ucil_bank``, ``ucil_alloc``, ``ucil_qam16``
     - 1, 1, 1, 1
     - out
     - one UCI RE
   * - ``ucil_idx``, ``ucil_llr``
     - 7, 16
     - out
     - k mod 78 of the RE's bit 0, and Qm LLRs with bit ``b`` in bits
       ``4b+3:4b`` (bits 15:8 zero in QPSK)
   * - ``ucil_first``, ``ucil_last``
     - 1, 1
     - out
     - first (r = 0, c = 1) and last (r = U-1, c = 10) UCI RE of the allocation
   * - ``stg_wr_valid``, ``stg_wr_bank``, ``stg_wr_qam16``
     - 1, 1, 1
     - out
     - one data RE to the staging banks
   * - ``stg_wr_row``, ``stg_wr_col``, ``stg_wr_llr``
     - 8, 4, 16
     - out
     - r (plus 120 for allocation 1), c, and the LLRs as on ``ucil_llr``
   * - ``stg_wr_last``
     - 1
     - out
     - last data RE of the subframe (c = 11, r = M-1 of the last allocation)
   * - ``clk_en``
     - 1
     - out
     - clock enable of the unit

LLR metrics
~~~~~~~~~~~

With I and Q of a point, the metrics before scaling are:

.. list-table::
   :header-rows: 1

   * - bit
     - QPSK
     - 16QAM
   * - 0
     - I
     - I
   * - 1
     - Q
     - Q
   * - 2
     - not used
     - 2,590 - \|I\|
   * - 3
     - not used
     - 2,590 - \|Q\|

2,590 is the midpoint between the 16QAM levels 1,295 and 3,886. For bits 2
and 3 this is the max-log LLR up to a constant factor. For bits 0 and 1 of
16QAM it is the max-log LLR for \|I\| up to 2,590, and we keep the linear
form beyond, as is usual.

Scaling
~~~~~~~

The gain is the reciprocal of the noise estimate n times ``llr_gain`` g:

- n = 0 is taken as 1. p is the position of the leading one of n (0 to 15),
  and m is n's six leading bits, the leading one included (32 to 63; n is
  padded with zeros below bit 0 when p < 5).
- A 32-entry table gives T(m) = round(4,096 / m), from 128 down to 65.
- The product is P = g x T(m) (at most 32,640) and the shift is s = p + 12.
- Each LLR is the metric times P, rounded by adding 2^(s-1) and shifting
  right by s, then saturated to -8 to 7.

The gain is therefore close to g / (32 n). The table and the shift are in
``model/demap.py`` (``noise_gain``), which the RTL follows bit for bit.

A point with I = Q = 0 carries no signal and gets a gain of 0, so all its
LLRs are 0. Without this rule the 16QAM metrics of bits 2 and 3 would give
such a point large positive LLRs, strongest at n = 0. An allocation with
zero DMRS has zero weights and every point at 0, so it gives zero LLRs in
either modulation.

.. list-table::
   :header-rows: 1

   * - I, Q
     - modulation
     - n
     - g
     - P, s
     - LLRs, bit 0 first
   * - 2,896, -2,896
     - QPSK
     - 1,870
     - 40
     - 2,840, 22
     - 2, -2
   * - 1,295, 3,886
     - 16QAM
     - 590
     - 64
     - 7,296, 21
     - 5, 7, 5, -5
   * - -3,886, -1,295
     - 16QAM
     - 590
     - 64
     - 7,296, 21
     - -8, -5, -5, 5
   * - 32,767, -32,768
     - 16QAM
     - 0
     - 255
     - 32,640, 12
     - 7, -8, -8, -8
   * - 0, 0
     - 16QAM
     - 0
     - 1
     - 0, 12
     - 0, 0, 0, 0

UCI split
~~~~~~~~~

With U = ``uci_rows`` of the allocation, row r and data symbol c:

.. list-table::
   :header-rows: 1

   * - RE
     - goes to
   * - r < U, c = 1 to 10
     - ``ucil_*``, with ``ucil_idx`` = ((10 r + c - 1) Qm) mod 78
   * - r < U, c = 0 or 11
     - dropped
   * - r >= U
     - ``stg_wr_*``

The REs of the two allocations of mode 2 alternate symbol by symbol, and
each allocation has its own first and last flags. The outputs of a point
become valid six edges after the edge that takes it in, and they hold their
last values while their valid is low.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - input register, context fields of the point's bank and allocation
   * - 2
     - leading one and table, routing of the RE, UCI row position
   * - 3
     - P = g x T (0 for a zero point), UCI index times Qm
   * - 4
     - products I x P, Q x P and 2,590 x P, index modulo 78
   * - 5
     - 16QAM metrics as 2,590 x P minus the magnitude of each product
   * - 6
     - arithmetic shift right by s - 1
   * - 7
     - saturation, final half step of the rounding, output registers

Each multiply has a stage of its own and is registered before the adds, as
the slow corner needs. ``clk_en`` is high whenever ``in_valid`` or any stage
or output valid is high.

Verification
~~~~~~~~~~~~

``tests/units/demap/gen_demap_cases.py`` draws six subframes through
``demap_subframe`` of ``model/demap.py`` and writes the inputs and the
expected UCI and staging writes, in output order, to ``tests/cases/demap/``.
The cases cover QPSK and 16QAM, modes 0, 1 and 2 with both allocations,
banks 0 and 1, U from 1 to 15, noise 0, 9, 37 and 65,535, ``llr_gain`` 1 and
255, and 2% of samples at or near full scale. The sixth subframe is 16QAM at
noise 0 and ``llr_gain`` 1 with values of 0, 1, -1 and 1,295, so a quarter
of its points are exactly zero and others are zero in I or Q alone. ``make unit-demap`` runs
``tb_demap``, which feeds the points with random gaps of at least one cycle,
clocks the unit through a clock gate driven by its ``clk_en``, and compares
every output write.

.. list-table::
   :header-rows: 1

   * - run
     - points
     - UCI writes
     - staging writes
     - result
   * - simulator, seed 1
     - 14,400
     - 420
     - 13,896
     - pass
   * - Verilator 5.046, seed 1
     - 14,400
     - 420
     - 13,896
     - pass
   * - simulator, ``+corrupt`` (one expected LLR changed)
     - 14,400
     - 420
     - 13,896
     - fails on staging write 100, as it must

The simulator run also passes from a random two-state start of
``soft_demap`` (seeds 3 and 7).

A trial synthesis of the unit alone at the slow corner with LVT cells gave
3,289 cells, 617 of them flops, and met 930 ps (an estimate before
placement).
