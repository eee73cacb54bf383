Numeric conventions
-------------------

These rules hold at every internal interface. Each unit section gives the
exact arithmetic of the unit, so that the reference model and the RTL agree
bit for bit.

- Samples are 16-bit two's complement. In a beat of four antennas, antenna
  ``a`` has I in bits ``32a+15:32a`` and Q in bits ``32a+31:32a+16``.
- Rounding is "add half and shift right" (``(x + (1 << (s-1))) >> s`` with
  an arithmetic shift) unless a unit section says otherwise. Saturation
  clips to the range of the result width.
- A phase is an unsigned 16-bit fraction of a turn (65,536 = one turn).
- The MRC combiner output for a noise-free channel equals the UE's
  frequency-domain data symbol with unit mean power scaled to 4,096, for any
  channel gain within range. After the IDFT, a unit-power constellation point
  again has amplitude 4,096 (QPSK points at +-2,896, 16QAM levels at
  +-1,295 and +-3,886).
- An LLR is positive for bit 0. Staged LLRs are 4-bit two's complement
  (-8 to 7). HARQ soft values and combined LLRs are 8-bit two's complement,
  saturated to -128 to 127.
- QPSK and 16QAM bit mapping is LTE's: bit 0 gives the sign of I, bit 1 the
  sign of Q, and for 16QAM bit 2 and bit 3 select the outer level of I and Q.
- Data and UCI carry no bit scrambling on this interface.

Rules shared between units
--------------------------

Subframe context
~~~~~~~~~~~~~~~~

The register file holds the configuration of the next subframe. The ingress
copies it into the context of a staging bank when it accepts the first beat
of a subframe (``sf_start``), so a configuration write while a subframe is in
flight takes effect at the next subframe. Subframes take banks 0 and 1 in
turn, starting with bank 0 after reset. The field layout of a context is
given by ``aulrx_pkg``. The channel estimator adds the noise estimate of each
allocation after the second DMRS symbol (``est_wr``), and the ingress sets
that allocation's ``est_valid`` bit. Units downstream read the context of the
bank that their data carries (``*_bank``), so subframe n is scaled and
detected with its own estimates while the estimator works on subframe n+1.
Each allocation has its own noise estimate, detection threshold and phase
drift.

AUL-UCI position
~~~~~~~~~~~~~~~~

The AUL-UCI of an allocation occupies rows 0 to U-1 (U = ``uci_rows``, 1 to
15) of data symbols 1 to 10, where a row is a subcarrier index within the
allocation. These symbols are sent whatever the UE's start and end symbols.
Data symbols 0 and 11 of rows below U carry no data. The UCI LLR with bit
``b`` of the RE in row ``r`` and data symbol ``c`` has the index
``k = ((r * 10 + c - 1) * Qm + b)``, and it belongs to position ``k mod 78``
of the coded UCI sequence, so positions beyond 78 repeat the code and are
added. U x 10 x Qm should be at least 78 (U at least 4 in QPSK and 2 in
16QAM). U = 0 is not allowed: a subframe with U = 0 holds its staging bank
until a core reset.

AUL-UCI code
~~~~~~~~~~~~

The payload is 10 bits, ``a0`` first: HARQ process (4 bits, MSB first), new
data indicator, redundancy version (2 bits, MSB first), start symbol (0: the
PUSCH starts at symbol 0, 1: at symbol 1), end symbol (0: it ends at symbol
13, 1: at symbol 12) and the COT sharing indication. LTE's 16-bit CRC
(D^16 + D^12 + D^5 + 1, zero start) over the payload gives ``p0`` to
``p15``, and each ``p_i`` is XORed with bit ``15-i`` of the UE's RNTI. The
26 bits are coded with LTE's tail-biting convolutional code (constraint
length 7, generators 133, 171 and 165 octal, the register loaded with the
last six bits). Coded bit ``3i + s`` is output ``s`` of step ``i``; there is
no sub-block interleaver, and the 78 bits repeat cyclically over the UCI
REs.

Data LLR staging
~~~~~~~~~~~~~~~~

The data of row ``r`` (allocation 0 uses rows 0 to M-1, allocation 1 rows
120 to 239) and data symbol ``c`` takes LLR positions ``c * Qm`` to
``c * Qm + Qm - 1`` of that row. Position ``p`` of a row lies in word
``j = p / 16``, lane ``p mod 16`` (bits ``4l+3:4l``). A row has three words
in 16QAM and two in QPSK, the second QPSK word half filled. Word ``j`` of row
``r`` is stored at address ``r`` of macro ``(r + j) mod 3`` in 16QAM and
``(2r + j) mod 3`` in QPSK, within the bank's three macros. With this layout
three REs of one symbol in consecutive rows hit three different macros, and
three consecutive words of the read order also do. Only rows U and above of
an allocation are written. The first column of a word (``c * Qm`` a multiple
of 16) is written with the other lanes zero, and later columns by
read-modify-write.

De-rate-matching and HARQ passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data LLRs of an allocation form the sequence ``e``: rows U to M-1 in
order, within each row data symbols ``c0`` to ``c1``, within each RE bits 0
to Qm-1. ``c0`` is the UCI's start symbol (0 or 1) and ``c1`` is 11 less its
end symbol bit, so E = (M - U) x (c1 - c0 + 1) x Qm.

The soft buffer is the turbo code's circular buffer for a code block of
``K`` = ``cb_size`` bits: D = K + 4, R = ceil(D / 32), K_pi = 32R,
N_D = K_pi - D, N_cb = 3 K_pi, with LTE's sub-block interleaver column
permutation P. Position k < K_pi is null when ``k mod R = 0`` and
``P(k / R) < N_D``. Positions K_pi + 2k are the first parity stream under the
same rule. Positions K_pi + 2k + 1 are the second parity stream, null when
``(P(k / R) + 32 (k mod R) + 1) mod K_pi < N_D``. The start is
k0 = R (24 rv + 2). From k0 on, circularly, every position that is not null
takes the next LLR of ``e``, sign-extended to 8 bits and added with
saturation to the HARQ value; null positions and positions after the last
LLR keep their HARQ value. One turn of the buffer is a pass, and L, the
number of positions that are not null, are filled per pass. The number of
passes is ceil(E / L). An allocation with more than four passes is refused:
nothing is read or written for it, and the refusal is counted.

A beat holds positions 16b to 16b + 15 (lane ``l`` in bits ``8l+7:8l``), and
the buffer has N_cb / 16 = 6R beats. A pass visits beats k0 / 16 to the last,
then 0 to k0 / 16 - 1, and then beat k0 / 16 again when k0 is not a multiple
of 16. The first visit of that beat combines its positions from k0 on, and
the last visit the positions below k0. A pass, the first pass of a job
included, starts only when every earlier write to the store has been
accepted, and the last visit of the first beat is read only after its first
write has been accepted.

Every combined beat is written back to the store. Beats of the last pass also
go to the turbo decoder. New data (see the interface specification) is read
as zeros in the first pass.
