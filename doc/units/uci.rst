AUL-UCI decoder
---------------

The decoder (``uci_decoder``) adds the UCI LLRs of each allocation into an
accumulator of 78 soft values, decodes the tail-biting code with a 64-state
Viterbi decoder once the last UCI RE of the allocation has arrived, checks
the CRC against the UE table and compares a reliability metric with a
threshold from the noise estimate. Every allocation of every subframe gives
one result to the soft combiner. A detected allocation also gives a report
at the ``uci_`` ports and, like every other outcome, one status event.

The unit has three modules:

- ``uci_accum`` holds the two accumulators, their write pipeline and the
  read port of the decoder.
- ``uci_trellis`` holds the branch metrics, the 64 path metrics with their
  add-compare-select and the 64 survivor paths.
- ``uci_decoder`` sequences a decode and holds the CRC, the UE match, the
  re-encoder, the threshold and the result registers.

Interface
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - use
   * - ``ucil_valid``
     - 1
     - in
     - one UCI RE, at most one every two cycles
   * - ``ucil_bank``, ``ucil_alloc``
     - 1, 1
     - in
     - staging bank and allocation of the RE
   * - ``ucil_qam16``
     - 1
     - in
     - four LLRs in the RE, else two
   * - ``ucil_idx``
     - 7
     - in
     - code position of bit 0, ``k mod 78``
   * - ``ucil_llr``
     - 16
     - in
     - LLR of bit ``b`` in bits ``4b+3:4b``, for code position
       ``(idx + b) mod 78``
   * - ``ucil_first``
     - 1
     - in
     - first UCI RE of the allocation in the subframe
   * - ``ucil_last``
     - 1
     - in
     - last UCI RE of the allocation in the subframe
   * - ``ctx0``, ``ctx1``
     - 122 each
     - in
     - subframe contexts, read for ``ctx_noise`` and ``ctx_thr_scale``
   * - ``ue_table``
     - 64 x 17
     - in
     - entry ``i`` in bits ``17i+16:17i``, bit 16 valid, bits 15:0 RNTI
   * - ``res_valid`` and ``res_*``
     - 19
     - out
     - one result per allocation, see Results
   * - ``uci_valid`` and ``uci_*``
     - 24
     - out
     - report of a detected allocation (23 bits in release 1.0, which lacks
       ``uci_cot_share``)
   * - ``ev_uci_ok``, ``ev_crc_fail``, ``ev_no_match``, ``ev_below_thr``
     - 4
     - out
     - one-cycle status events, one per allocation
   * - ``clk_en``
     - 1
     - out
     - the unit needs the next clock edge

Accumulators
~~~~~~~~~~~~

Each allocation has its own accumulator of 78 soft values of 7 bits, two's
complement, added with saturation to -64 and 63. An allocation carries at
most 15 x 10 x 4 = 600 UCI LLRs, so a position receives at most eight LLRs
and never leaves the range -64 to 56. Saturation therefore engages only
for a stream that lacks its ``ucil_first``, and the sums do not depend on
the order of arrival.

Because ``k = (r * 10 + c - 1) * Qm + b`` and both Qm and 78 are even,
``ucil_idx`` is always even. The accumulator is organized in 39 pairs of
positions, and an RE adds to one pair in QPSK and to two neighbouring pairs
(``idx / 2`` and ``(idx / 2 + 1) mod 39``) in 16QAM. Bit 0 of ``ucil_idx``
is not used.

The write takes three stages: an input register, the read of the pairs and
the saturating add, and the write. With ``ucil_first`` every position that
the RE does not touch is cleared in the same write. The write of the RE
with ``ucil_last`` marks the allocation pending, with its bank. REs arrive
at most every two cycles, so a read never misses an earlier write of the
same allocation.

The accumulators are not reset, since ``ucil_first`` clears them before
use.

Code and trellis
~~~~~~~~~~~~~~~~

The code is the one given in "AUL-UCI code". We number its states by
the last six input bits, newest in bit 5: after step ``i`` the state is
``(u_i, u_i-1, ..., u_i-5)``. The register window of step ``i`` is the
7-bit word ``{S, d}`` of the new state ``S`` and the bit ``d`` that leaves
the register, and output ``s`` is the parity of the window ANDed
with generator ``s`` (133, 171 and 165 octal). The predecessors of ``S``
are ``2S mod 64`` (``d`` = 0) and ``2S mod 64 + 1`` (``d`` = 1). Every
generator taps both ends of the register, so the two branches into a state
carry complementary output patterns.

The branch metric of pattern ``(o0, o1, o2)`` at step ``i`` is the
correlation ``sum over s of (o_s ? -y : y)`` with ``y`` the soft value of
code position ``3i + s``. The eight metrics of a step are computed once and
registered, 9 bits each. The decoder maximizes the path metric.

Viterbi method
~~~~~~~~~~~~~~

We decode the tail-biting code by wrap-around over three turns of the 26
steps, 78 steps in all:

- Every path metric starts at zero. The first turn only trains the metrics.
- In the second turn every state takes the survivor path of the
  predecessor that it chose and writes its own input bit (bit 5 of the
  state) at the column of the step.
- In the third turn paths are only moved, never written.
- After the last step the state with the largest path metric is chosen,
  ties going to the lowest state, and its path is the decoded word
  ``u_0`` to ``u_25``.

This register exchange gives exactly the bits of a traceback from the best
final state over the third turn and then the second, without a decision
memory. It needs 64 x 26 path flops where the traceback would need 52 x 64
decision flops.

The add-compare-select of state ``S`` forms ``a = M(2S) + B(p)`` and
``b = M(2S+1) + B(~p)``, where ``p`` is the branch pattern from the even
predecessor, and takes ``b`` when bit 12 of ``a - b`` is set, else ``a``.
The same decision selects the survivor path.

Metric width
~~~~~~~~~~~~

Path metrics are 13 bits and wrap around, and no normalization is done.
The soft values are at most 64 in magnitude, so a branch metric is at most
B = 192. Any state can be reached from the best state of six steps earlier,
so no metric falls more than 2 x 6 x B = 2,304 below the best. The two sums
that a compare sees therefore differ by at most 2,304 + 2 x 192 = 2,688,
which is below 2^12 = 4,096, and the sign of their wrapped 13-bit
difference is always the sign of the true difference. The search for the
best state compares metrics that lie within 2,304 of each other in the same
way, taking a state only when the wrapped difference is positive.

We ran the model once with unbounded metrics beside the 13-bit ones on
2,000 random accumulators, a third of them at the extremes -64 and 63. The
decoded words were the same, and the largest spread seen was 1,140.

ACS timing
~~~~~~~~~~

One trellis step takes one cycle. The path runs from the branch metric
register and the path metric register through two 13-bit adders, the 13-bit
subtractor and the select into the path metric and survivor path registers,
and the decision fans out to 39 selects. A hierarchical synthesis of the
unit at the slow corner (SS, 0.63 V, 100 C, LVT) met a 760 ps clock in the
synthesis estimate of wires and buffers, with no scan flops and no
placement. That leaves about 170 ps of the 930 ps period for scan flops,
uncertainty and derate, and placed timing has not been run.

Sequence and latency
~~~~~~~~~~~~~~~~~~~~

A decode starts when the decoder is idle and an allocation is pending.
Allocation 0 goes first when both are pending. The bank, the noise
estimate and ``thr_scale`` of the allocation are latched at the start.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - work
   * - start
     - 1
     - latch the context, clear the path metrics
   * - Viterbi
     - 80
     - 78 accumulator reads, branch metrics, 78 trellis steps
   * - search
     - 65
     - compare the 64 path metrics one by one
   * - select
     - 1
     - load the best survivor path as the decoded word
   * - check
     - 1
     - CRC and RNTI, threshold as the sum of two half products of
       ``thr_scale`` that are registered during the Viterbi phase
   * - correlate
     - 28
     - 26 reads and re-encoded steps, UE match in the first two cycles
   * - report
     - 1
     - outcome into the result registers

A decode takes 177 cycles. When the decoder is idle, ``res_valid`` is high
179 cycles after the edge that takes ``ucil_last``. When the two
allocations end close together, the second result follows the first by 177
cycles, so both are out within 356 cycles of the first ``ucil_last``.

The accumulator of an allocation is read until its correlate phase ends.
The next ``ucil_first`` of the same allocation must therefore come at
least 360 cycles after its ``ucil_last``. The demapper's order gives far
more, because data symbol 11, both DMRS symbols and data symbol 0 of the
next subframe lie between them (at least 960 cycles at two lanes).

CRC and UE match
~~~~~~~~~~~~~~~~

The decoded word is the payload ``a0`` to ``a9`` followed by the masked
parity. The decoder computes LTE's CRC16 (D^16 + D^12 + D^5 + 1, zero
start) over the payload and XORs it with the decoded parity, ``p0`` in bit
15, which gives the RNTI as the UE's transmitter applied it. All 64
entries are compared with it in one cycle, and the lowest valid entry
whose RNTI equals it is the match in the next cycle. A UE table write
during a match can be seen or missed, as the interface specification
allows.

Reliability metric and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoded word is encoded again, and the metric is the correlation of the
78 soft values with the re-encoded bits, which is the sum of the branch
metrics of the re-encoded patterns over the 26 steps. It lies within
-4,992 and 4,992 and is kept in 14 bits.

The threshold is ``floor(noise * thr_scale / 1024)``, with ``noise`` from
``ctx_noise`` and ``thr_scale`` from ``ctx_thr_scale`` of the allocation's
bank, which gives 0 to 16,320. A ``thr_scale`` of 0 accepts every positive
metric.

The outcome is decided in this order:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
     - event
   * - metric of 0 or less
     - not detected (the decode has no soft information to trust, for
       example an accumulator of zeros)
     - ``ev_crc_fail``
   * - no valid entry matches the RNTI
     - not detected
     - ``ev_no_match``
   * - metric below the threshold
     - not detected
     - ``ev_below_thr``
   * - otherwise
     - detected
     - ``ev_uci_ok``

A CRC that fails for the UE that sent it gives an RNTI of no configured UE,
so it is counted as no match. An allocation that carries no signal has all
LLRs zero in either modulation, because the soft demapper gives a zero point
zero LLRs. It decodes to the all-zero word and an RNTI of 0 with a metric of
0, and the first row keeps it from being detected when a UE with RNTI 0 is
configured.

Results
~~~~~~~

Every decode gives one result, registered, with ``res_valid`` high for one
cycle. Results come in the order of the ``ucil_last`` REs, allocation 0
first within a subframe.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - value
   * - ``res_bank``, ``res_alloc``
     - 1, 1
     - bank and allocation of the decode
   * - ``res_detected``
     - 1
     - the allocation is detected
   * - ``res_ue``
     - 6
     - index of the matching entry
   * - ``res_harq``
     - 4
     - ``a0`` to ``a3``, ``a0`` most significant
   * - ``res_ndi``
     - 1
     - ``a4``
   * - ``res_rv``
     - 2
     - ``a5`` and ``a6``, ``a5`` most significant
   * - ``res_start``, ``res_end``
     - 1, 1
     - ``a7`` and ``a8``

All fields but bank, allocation and ``res_detected`` are zero for an
allocation that is not detected. The result does not carry the COT sharing
bit ``a9``, because the combiner has no use for it.

A detected allocation also raises ``uci_valid`` in the same cycle as
``res_valid``, with ``uci_alloc``, ``uci_ue``, ``uci_harq``, ``uci_rv`` and
``uci_ndi`` as above, ``uci_start_sym`` = ``a7`` (0 or 1),
``uci_end_sym`` = 13 - ``a8`` (13 or 12) and ``uci_cot_share`` = ``a9``.
All of them are loaded at the edge that ends the report phase of a detected
allocation. The ``uci_`` outputs are registered and hold their values until
the next report in functional mode, so an allocation that is not detected
leaves them unchanged. ``core_rst`` sets every one of them to 0, and at an
edge where it acts it takes priority over a report. The AXI reset does not
touch them. Exactly one event is raised with each result.

Release 1.0 decodes ``a9`` and checks it with the CRC but has no
``uci_cot_share`` port. Release 1.1 adds the port and its register as a
functional ECO on the 1.0 layout.

Clock enable and reset
~~~~~~~~~~~~~~~~~~~~~~

``clk_en`` is ``ucil_valid``, a valid stage of the accumulator pipeline, a
pending allocation, a decode in progress, or ``res_valid`` (so that the
pulse is cleared). Control flops and the result and report registers reset
synchronously. The accumulators, path metrics, survivor paths and other
data registers have no reset, because a decode writes them before it reads
them.

Size
~~~~

From the hierarchical synthesis of the unit at the slow corner at 840 ps,
without scan flops (an estimate):

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
     - area (um2)
   * - ``uci_accum``
     - 5,094
     - 1,193
     - 729
   * - ``uci_trellis``
     - 15,992
     - 2,594
     - 1,984
   * - ``uci_decoder`` (own logic)
     - 3,898
     - 263
     - 407
   * - total
     - 24,984
     - 4,050
     - 3,120

The flops are mainly the accumulators (2 x 78 x 7 = 1,092), the path
metrics (64 x 13 = 832) and the survivor paths (64 x 26 = 1,664).

Unit testbench
~~~~~~~~~~~~~~

``make unit-uci`` runs ``tb_uci`` in the simulator on
``tests/cases/uci/vectors.hex``, which ``tests/units/uci/gen_vectors.py``
writes from the model (``model/uci.py``). The generator encodes a random
payload for an RNTI, adds Gaussian noise to the LLRs, saturates them to 4
bits and orders the REs as the demapper does, symbol by symbol, allocation
0 then 1. The bench drives them and compares every result field, the
report and the event of every allocation with the model, checks the
latency against 1,000 cycles and fails on any unknown output bit after
reset. A second copy of the decoder runs on the
ungated clock, and the bench compares every output and ``clk_en`` of the
two in every cycle.

The vectors cover clean, noisy, punctured (40 and 60 LLRs), repeated (600
LLRs), no-match, invalid-entry, below-threshold and all-zero allocations,
two allocations interleaved at the demapper's spacing and with their last
REs close together, both modulations, duplicate RNTIs in the table, heavy
noise in which the decoder errs, a reset halfway through a subframe, a
reset during a decode, and an RE in the first cycle after each reset. Sixty
random subframes follow (``--random`` sets their number and ``--seed`` the
draw).

.. list-table::
   :header-rows: 1

   * - run
     - allocations
     - checks
     - result
   * - ``make unit-uci``, committed vectors
     - 133
     - 190,462
     - pass, results 179 to 350 cycles after the last RE
   * - the same bench built in Verilator
     - 133
     - 190,463
     - pass
   * - committed vectors from a random start state of both copies, three
       draws
     - 133
     - 190,462 each
     - pass
   * - ``--seed 7 --random 400``, once
     - 655
     - 1,123,029
     - pass
   * - committed vectors with one expected HARQ value changed
     - 133
     - 190,462
     - fail, ``res_harq`` and ``uci_harq`` reported
