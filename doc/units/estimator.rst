Reference sequences, channel estimation and MRC
-----------------------------------------------

Three units share the DMRS and data beats of a subframe. ``dmrs_gen``
makes the reference sequence of each allocation on chip. ``chan_est``
takes the two DMRS symbols, estimates the channel per antenna, smooths it,
writes one weight word per subcarrier into the weight macro of the slot, and
reports a noise estimate and a residual phase drift per allocation.
``mrc_combiner`` takes the data symbols, combines the four antennas with the
weights of their slot and removes the drift. ``dmrs_gen`` and ``chan_est``
share the gated clock ``gclk_est``, and ``mrc_combiner`` has its own.

Every figure below is integer arithmetic, and ``model/frontend.py`` is the
bit-exact model (``dmrs_sequence``, ``frontend_subframe``). The results do
not depend on ``COMBINER_LANES`` because antenna sums are formed without
intermediate rounding. "Round by s" means add ``1 << (s-1)`` and shift right
arithmetically by ``s``.

Ports between the units
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - description
   * - ``dmrs_start``, ``dmrs_ready``
     - 1, 1
     - estimator, generator
     - request of one sequence, taken when both are high
   * - ``dmrs_u``, ``dmrs_cs``, ``dmrs_m240``
     - 5, 4, 1
     - estimator, generator
     - group, cyclic shift and size of the requested sequence
   * - ``ref_valid``, ``ref_ready``, ``ref_i``, ``ref_q``
     - 1, 1, 16, 16
     - generator, estimator
     - reference values in order, one per DMRS beat
   * - ``wt_rd_en``, ``wt_rd_slot``, ``wt_rd_addr``
     - 1, 1, 8
     - combiner, estimator
     - weight read, data on ``wt_rd_data`` in the next cycle and held
   * - ``wt_rd_data``
     - 128
     - estimator, combiner
     - weight word of the last read
   * - ``rot_req``, ``rot_ready``, ``rot_angle``
     - 1, 1, 16
     - combiner, generator
     - rotation of a drift phasor, taken when both are high
   * - ``rot_valid`` (with ``ref_i``, ``ref_q``)
     - 1
     - generator, combiner
     - the rotated phasor, nine cycles after it was taken
   * - ``drift_valid``, ``drift_phase``, ``drift_h``
     - 1, 2, 32 x lanes
     - estimator, combiner
     - raw estimates of DMRS symbol 1 for the drift product
   * - ``drift_q_i``, ``drift_q_q``
     - 18, 18
     - combiner, estimator
     - drift product of a subcarrier, five cycles after its last ``drift_valid``
   * - ``est_wr``, ``est_bank``, ``est_alloc``, ``est_noise``, ``est_drift``
     - 1, 1, 1, 16, 16
     - estimator, ingress and combiner
     - estimates of one allocation, a one-cycle pulse

Reference sequences
~~~~~~~~~~~~~~~~~~~

The base sequence is LTE's for M = 120 (N_ZC = 113) and M = 240
(N_ZC = 239) with v = 0. The root is
``q = ((2 N_ZC (u + 1) + 31) div 62) mod N_ZC``, which equals
floor(N_ZC (u + 1) / 31 + 1/2) for u = 0 to 29. It is a table of 32 entries
per size. Code 30 gives q = 0 and code 31 repeats group 0. A cyclic shift
of 12 to 15 is taken modulo 12.

For subcarrier n of the allocation, with ``m = n mod N_ZC``,
``k = q m (m + 1) / 2 mod N_ZC`` and ``c = cs n mod 12``, the phase is
c/12 - k/N_ZC of a turn. The generator keeps m, k, c and q (m + 1) mod N_ZC
in counters with modular adders, forms
``j = (c N_ZC - 12 k) mod 12 N_ZC`` and scales it to a 16-bit turn as
``(j R + 2^22) >> 23`` modulo 65,536, with ``R = round(2^39 / (12 N_ZC))``
(405,424,642 for N_ZC = 113 and 191,686,128 for 239). This equals
round(65,536 j / (12 N_ZC)) for every j of both sizes.
The phase then goes through the rotation CORDIC.

The generator holds one sequence at a time and issues one phase per cycle at
most. Its three phase stages and the CORDIC stall together while the
estimator does not take ``ref_valid``. ``dmrs_ready`` is high when the
previous sequence has been issued, so the estimator requests the remaining
allocations and DMRS symbol 1 back to back behind the first.

CORDIC
~~~~~~

Both CORDICs follow section 3 of "An FPGA Approach for SNR Estimation Using
Phase-Only Data" (University of Arkansas, 1999). Angles are carried in
2^-20 turn, and the angle table holds round(atan(2^-i) 2^20 / 2 pi).

.. list-table::
   :header-rows: 1

   * - CORDIC
     - mode
     - iterations
     - x, y
     - folding
     - output
   * - ``cordic`` (generator)
     - rotation, direction by the sign of z
     - 14, two per stage
     - 18 bits with 2 fraction bits, x starts at 39,797 and y at 0
     - quadrant ``(p + 0x2000) >> 14`` taken out first, residual in
       -8,192 to 8,191, turned back by a multiple of 90 degrees at the end
     - x and y rounded by 2 and saturated to 16 bits
   * - ``est_vector``
     - vectoring, direction by the sign of y, y = 0 turns as y > 0
     - 12, two per stage
     - 18-bit input sign-extended to 20 bits
     - a vector with x < 0 is negated and z starts at half a turn
     - ``(z + 8) >> 4`` as a signed 16-bit turn

The gain of 14 iterations is 1.646760, so the start value 39,797 gives an
amplitude of 16,384 for unit modulus after rounding. Over every group,
shift and size the magnitude stays within 16,382.3 to 16,386.2, and each
value lies within 2.4e-4 of the exact sequence. The generator's CORDIC has
latency 9 and the vectoring CORDIC 8.

In the generator's CORDIC the angle runs one iteration ahead of x and y.
Each stage registers, beside z, the sign that z will have after the first
iteration of the next stage (``turn``), so both add-subtracts of x and y in
a stage take their directions from registers.

Channel estimate and smoothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DMRS beat is taken with its reference value r. For each antenna the least
squares estimate is ``h = y conj(r)`` rounded by 14 and saturated to 16 bits
per part, so h is in units of the received sample.

Smoothing is ``s(n) = (h(n-1) + 2 h(n) + h(n+1) + 2) >> 2`` per part and
never crosses a resource block, because the resource blocks of an interlace
lie 1.8 MHz apart. At ``n mod 12 = 0`` h(n) stands in for h(n-1), and at
``n mod 12 = 11`` for h(n+1). Each antenna keeps the estimates of the two
previous subcarriers, and s(n-1) is formed when h(n) arrives. After the last
beat of an allocation a flush slot of ``4 / COMBINER_LANES`` cycles forms
s(M-1).

Weights and reciprocal
~~~~~~~~~~~~~~~~~~~~~~

The weight of antenna a is ``w_a = conj(s_a) 2^23 / P`` with
``P = sum over a of (s_I^2 + s_Q^2)`` (34 bits). The combiner divides by
2^11 afterwards, so a noise-free channel gives the UE's symbol at 4,096 for
unit power. The reciprocal is formed in five stages and is exact in the
model:

- e is the position of the leading one of P (0 for P = 0), and the
  mantissa m is bits 33 to 18 of ``P << (33 - e)``.
- The seed is ``r0 = T[bits 14 to 10 of m]`` with
  ``T[i] = round(2^30 / (1024 (32 + i) + 512))``.
- One Newton step: ``r1 = (r0 ((2^31 - m r0) >> 14) + 2^15) >> 16``, close to
  2^30 / m within 2.6e-4. Each of its two products is registered as two
  partial products, split at bit 8 of r0 and at bit 9 of the error, which the
  following stage adds.
- With ``sh = max(e - 8, 0)``, ``w_I = sI r1`` and ``w_Q = -sQ r1`` are
  rounded by sh (not rounded when sh is 0) and saturated to 16 bits.

No weight saturates while the strongest antenna's smoothed estimate has a
magnitude of at least 256. The weight word of a subcarrier holds antenna a
with I in bits ``32a+15:32a`` and Q in bits ``32a+31:32a+16``. Weights from
DMRS symbol 0 go to macro ``u_weights0`` and those from symbol 1 to
``u_weights1`` (two ``sram_256x128``), at the allocation row, which is the
subcarrier index plus 120 for allocation 1.

Noise estimate
~~~~~~~~~~~~~~

The noise estimate measures phase only, as in section 5.3 of the reference,
where the spread of the phase error falls as one over the square root of the
SNR. In DMRS symbol 1 every subcarrier gives the drift product

``q(n) = sum over a of h1_a(n) w0_a(n)``

of the raw estimate of symbol 1 and the slot-0 weight of the same row. For a
static channel q(n) is about 2^23 times the drift phasor at every
subcarrier, since the weights undo the channel. It is shifted right by 8
(truncating) and saturated to 18 bits per part, and the vectoring CORDIC
gives its angle phi(n). Then

``est_noise = (sum for n = 1 to M-1 of |phi(n) - phi(n-1)|) >> 7`` for
M = 120, ``>> 8`` for M = 240,

where each difference is taken modulo a turn as a signed 16-bit value. A
noise-free channel gives 0, and a phase error of sigma radians per
subcarrier gives about 10,900 sigma. With the bench's channel simulation
(one interlace, four antennas, main path gains 1,500 to 5,000) the model
gives, over three draws each:

.. list-table::
   :header-rows: 1

   * - SNR per antenna
     - 0 dB
     - 5 dB
     - 10 dB
     - 15 dB
     - 20 dB
     - 25 dB
     - 30 dB
     - 40 dB
   * - est_noise
     - 4,637 to 6,954
     - 2,945 to 3,100
     - 1,531 to 1,930
     - 683 to 1,024
     - 413 to 536
     - 261 to 298
     - 125 to 170
     - 43 to 53

The combiner's lanes, idle in DMRS symbols, form q(n) from ``drift_h`` and
the slot-0 weights that the estimator reads onto ``wt_rd_data``.

Residual drift
~~~~~~~~~~~~~~

The sum D of the shifted and saturated q(n) over the allocation (26 bits) is
shifted right by one bit at a time, both parts together, until both fit 18
bits. The vectoring CORDIC gives its angle a, the phase turned between the
DMRS symbols, which are SC-FDMA symbols 3 and 10. Then

``est_drift = (a x 9,362 + 2^15) >> 16``

which is a / 7 rounded, a signed 16-bit turn per SC-FDMA symbol.

``est_wr`` follows the allocation's last slot-1 weight write and its drift,
27 cycles after its last DMRS beat at two lanes. With two allocations the
estimates of allocation 0 are held back and sent in the cycle before those
of allocation 1, so that the combiner cannot read macro 0 while the drift
reads of allocation 1 still use it.

MRC combiner
~~~~~~~~~~~~

Data symbol c (``sc_sym - 2``) uses the weights of slot 0 for c = 0 to 5 and
of slot 1 for c = 6 to 11. The combiner reads the weight word as it takes the
beat, and each lane then takes one antenna per cycle, so a subcarrier lasts
``4 / COMBINER_LANES`` cycles. For each subcarrier

- ``z = sum over a of w_a y_a``, complex and exact.
- ``zr = z`` rounded by 11 and saturated to 18 bits per part.
- ``p = CORDIC(-est_drift x d mod 2^16)`` with d = -3, -2, -1, 1, 2, 3 for
  ``c mod 6`` = 0 to 5, which is l - l_dmrs with l_dmrs = 3 in slot 0 and
  10 in slot 1.
- ``mrc = zr p`` rounded by 14 and saturated to 16 bits per part.

Operands and their pre-sums are registered before the lane multipliers,
products are registered and summed in the next stage, and the four products of zr and p share
``COMBINER_LANES`` multipliers over the cycles of the subcarrier.

The phasor of a (symbol, allocation) segment is rotated by the generator's
CORDIC, which is idle during data symbols. The generator takes a rotation
only while no sequence is on its way through its phase stages, and a
rotation leaves the CORDIC without waiting for ``ref_ready``. Two phasor
buffers serve the current segment and the next one. The combiner takes the
first beat of a segment only when its phasor is ready, and starts the
phasor of the following segment at once. The drift of an allocation is kept
from its ``est_wr`` until segment (13, allocation) starts, so the first
data beat of a subframe waits for the estimates and one phasor, 11 cycles
after ``est_wr``. An output leaves ``2 x 4 / COMBINER_LANES + 6`` cycles
after its beat is taken.

Flow control
~~~~~~~~~~~~

- The estimator takes one beat per ``4 / COMBINER_LANES`` cycles once
  references flow. ``sc_ready`` is low while the reference of the beat is
  missing (14 cycles at the first beat of a subframe, while the generator
  fills), during the flush slot after an allocation, and at the first beat
  of DMRS symbol 1 until the slot-0 writes of symbol 0 are done.
- The combiner takes one beat per ``4 / COMBINER_LANES`` cycles and has no
  back-pressure downstream.
- Every macro access of the estimator ends before its ``est_wr`` of the
  subframe, and the combiner reads only data symbols. An assertion in
  ``chan_est`` flags an estimator write or drift read in a cycle in which the
  combiner reads, and one in ``mrc_combiner`` flags a drift product during a
  data beat.

At two lanes and with beats always offered, a subframe of 3,360 beats was
taken in 6,776 cycles (mode 2) and 6,773 cycles (mode 0) from its first to
its last beat, against 6,720. The generator's fill at the next subframe's
first beat adds 14.

Each unit drives ``clk_en`` high while a beat is offered, a request, slot,
pipeline stage or pending estimate is live, and, for the estimator, while
the combiner reads a weight. The estimator keeps it high for 48 cycles after
its last slot, which covers its deepest pipeline.

Size
~~~~

The counts are from synthesis of the whole top, estimates before layout:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at two lanes
     - cells at one lane
   * - ``chan_est`` (with ``est_vector`` and the two macros)
     - 21,199
     - 16,237
   * - ``mrc_combiner``
     - 9,193
     - 6,216
   * - ``dmrs_gen`` (with ``cordic``)
     - 6,546
     - 6,479
   * - total
     - 36,938
     - 28,932

At two lanes this is more than twice the 12,000 to 16,000 cells planned. A registered
16 x 16 multiplier takes about 520 cells in this library, and the units hold
the equivalent of about 28 (least squares, power, weights and reciprocal in
the estimator, lanes and drift correction in the combiner, the phase
scaling in the generator), besides the two CORDICs of about 3,700 and 5,000
cells. The least squares products and the combiner's lanes take three
products per complex multiply, which saves about a tenth of each. Their
register to register multiplies are the units' latest paths, within a few
picoseconds of 930 ps in the synthesis estimate.

Verification
~~~~~~~~~~~~

``make unit-estimator`` runs ``tb_estimator``. It holds five copies of the
generator, estimator, combiner and macros and one generator alone:

- One lane and two lanes with clock gates and random gaps between beats.
- Two lanes on the free clock without gaps, which gives the times above.
- Two lanes with a reset of four cycles in DMRS symbol 1 of subframe 1, and
  one lane with one in the data of subframe 3, each going on with the next
  subframe.
- The generator over every group code at both sizes (cyclic shift 5u mod 12)
  with random stalls on ``ref_ready``.

``tests/units/estimator/gen_estimator.py`` writes the vectors in
``tests/cases/estimator`` from a channel simulation (two paths per antenna
with random gain and delay, a random drift between the slots, noise, the
exact DMRS, DFT-spread QPSK or 16QAM data) and the model. Every reference,
every MRC output with its tags and every estimate is compared exactly, and
every control output (readies, valids, requests and ``clk_en``) must be
known in every cycle after reset.

.. list-table::
   :header-rows: 1

   * - subframe
     - mode
     - SNR per antenna
     - channel
     - est_noise
     - est_drift
   * - 0
     - 2
     - 24 dB
     - gain 1,200 to 6,000
     - 307, 303
     - -260, -209
   * - 1
     - 0
     - 14 dB
     - gain 1,200 to 6,000
     - 935
     - -59
   * - 2
     - 1
     - 32 dB
     - gain 1,200 to 6,000
     - 128
     - -229
   * - 3
     - 2
     - 5 dB
     - gain 800 to 3,000
     - 3,084, 3,335
     - 52, 347
   * - 4
     - 1
     - 30 dB
     - gain 30 to 110 (186 weights saturate), 24 full-scale REs (24 outputs saturate)
     - 168
     - -232
   * - 5
     - 0
     - 20 dB
     - gain 12,000 to 26,000 (958 input parts clip)
     - 450
     - 174
   * - 6
     - 1
     - 33.2 dB
     - gain 500 to 8,000
     - 97
     - -154
   * - 7
     - 0
     - 28.7 dB
     - gain 500 to 8,000
     - 252
     - 216
   * - 8
     - 0
     - 31.8 dB
     - gain 500 to 8,000
     - 125
     - -388
   * - 9
     - 1
     - 14.6 dB
     - gain 500 to 8,000
     - 1,026
     - 258

Subframes 6 to 9 take random modes, groups, shifts and SNRs from a fixed
seed. Every copy passed, with 26,880 beats, 23,040 MRC outputs and 12
estimates each and 11,520 references in the sweep. This holds in the simulator, in a
Verilator build, and from two random start states of the three units'
registers. With ``+corrupt`` one expected MRC value is changed, each copy
then reports exactly that output as a mismatch, and the bench fails. With
the reset of the combiner's drift flags removed, every copy fails from the
first cycle after reset on an unknown control output. Before that check
was added, the same change failed only the copy with the reset in the data
symbols, on 1,198 outputs.

Every control register of the three units resets synchronously and the
gates are held open during reset, so one reset cycle should clear them, but
only resets of four cycles were run.
