RE ingress
----------

``re_ingress`` terminates the RE input link, counts the position of every
beat in its subframe, routes DMRS beats to the channel estimator and data
beats to the MRC combiner, and holds the subframe contexts of the two
staging banks. It runs on the ungated ``clk``, so it has no ``clk_en``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``block``
     - 1
     - in
     - first step of a core reset, holds ``re_ready`` low
   * - ``re_valid``, ``re_ready``, ``re_data``, ``re_sym``, ``re_alloc``
     - 1, 1, 128, 4, 1
     - in, out, in, in, in
     - the RE input link of the interface specification
   * - ``cfg_enable``, ``cfg_ctx``
     - 1, 122
     - in
     - enable and next-subframe configuration from the register file
   * - ``bank_free``
     - 2
     - in
     - staging bank free, from the staging unit
   * - ``sf_start``, ``sf_bank``
     - 1, 1
     - out
     - one-cycle pulse when a subframe claims a bank
   * - ``sc_valid``, ``sc_data``
     - 1, 128
     - out
     - beat to the estimator or the MRC combiner
   * - ``sc_dmrs``, ``sc_sym``, ``sc_alloc``, ``sc_index``, ``sc_last``, ``sc_bank``
     - 1, 4, 1, 8, 1, 1
     - out
     - counted position: DMRS flag, symbol (transmission index), allocation,
       subcarrier within the allocation, last subcarrier of the allocation in
       the symbol, bank
   * - ``sc_dmrs_ready``, ``sc_data_ready``
     - 1, 1
     - in
     - ready of the estimator (``sc_dmrs`` = 1) and of the MRC combiner
   * - ``est_wr``, ``est_bank``, ``est_alloc``, ``est_noise``
     - 1, 1, 1, 16
     - in
     - noise estimate of one allocation from the estimator
   * - ``ctx0``, ``ctx1``
     - 122, 122
     - out
     - subframe contexts of banks 0 and 1 (``aulrx_pkg`` layout)
   * - ``ev_seq_err``
     - 1
     - out
     - one-cycle pulse per beat whose tags disagree with the count

Link and buffer
~~~~~~~~~~~~~~~

The port has a link register and a skid buffer behind it:

- ``re_ready`` is a flop ANDed with ``block``. Its next value is decided at
  each edge from the state after that edge, so it never depends on
  ``re_valid`` in the same cycle.
- The link register takes the port signals at every edge, with no logic in
  front of it, because the input budget leaves only about 500 ps.
- The buffer has three entries: the output register that drives ``sc_*``
  and two skid entries. The ready flop is set only when the buffer and the
  link register together hold at most two beats after the edge, so the beat
  in the link register and one more always fit.

With a consumer that takes a beat every cycle the port accepts a beat every
cycle. At two combiner lanes the consumers take a beat every two cycles, so
``re_ready`` toggles in steady state. When the buffer is empty, a beat
appears on ``sc_*`` at the edge after the one that accepted it. A beat leaves when
``sc_valid`` and the ready of its consumer are high at an edge: the estimator's
ready for symbols 0 and 1, the combiner's for the others.

Sequencing
~~~~~~~~~~

The unit keeps its own symbol, allocation and subcarrier counters, which
hold the position of the next beat that the port will accept:

- The subcarriers per allocation and the number of allocations follow the
  mode table of the specification. The mode is taken from ``cfg_ctx`` at the
  first beat of the subframe and kept until its last beat. Mode 3 is not
  defined and counts as mode 1.
- Between subframes ``re_ready`` rises only when ``cfg_enable`` is 1 and
  ``bank_free`` of the next bank is 1. Both are sampled at the edge before
  the one that accepts the first beat, because the ready is registered. The
  first subframe after a core reset takes bank 0, and subframes alternate
  from there.
- Every beat leaves with its counted position. When ``re_sym`` or
  ``re_alloc`` differ from the count, ``ev_seq_err`` pulses for one cycle
  from the edge after the one that accepted the beat, and the beat keeps its
  counted position.
- ``cfg_enable`` is read only between subframes. A subframe that has
  started is always received in full.

Subframe contexts
~~~~~~~~~~~~~~~~~

One edge after the first beat of a subframe is accepted, the unit copies
``cfg_ctx`` into the context of the subframe's bank, with the noise fields
and ``est_valid`` bits cleared, and pulses ``sf_start`` with ``sf_bank``. The
copy lands at the same edge at which that beat can enter the output
register, so the context is in place before any unit sees the subframe.

``est_wr`` writes ``est_noise`` into the noise field of ``est_alloc`` in the
context of ``est_bank`` and sets that allocation's ``est_valid`` bit. A bank
is claimed only after the staging unit has released it, so an estimate
write and a copy never meet on one bank.

A core reset clears the counters, the buffer and both contexts. ``block``
holds ``re_ready`` low from the first edge of the reset, and beats in the
buffer are dropped.

Verification
~~~~~~~~~~~~

``make unit-ingress`` runs ``tb_ingress`` (``tests/units/ingress/``). The
testbench keeps its own count of positions, queues every accepted beat with
its expected position and bank, and compares every beat that leaves. It
covers:

- subframes of modes 0, 1 and 2 at full rate, where mode 0 must take exactly
  3,360 cycles for 3,360 beats;
- random gaps on ``re_valid`` (30%) with consumer readies at one in two and
  at random, and banks released 9,000 cycles after their last beat, so the
  first beat of a subframe waits on ``bank_free``;
- configuration and estimate writes in mid-subframe, with the context of
  each bank compared at every ``sf_start``;
- one wrong tag every 701 beats, each of which must give one ``ev_seq_err``;
- ``cfg_enable`` low between subframes, and a core reset in mid-subframe
  followed by a subframe that must take bank 0.

.. list-table::
   :header-rows: 1

   * - run
     - subframes
     - wrong tags
     - stall cycles on ``bank_free``
     - mode 0 at full rate
     - result
   * - simulator, seed 1
     - 11
     - 33
     - 13,315
     - 3,360 cycles
     - pass
   * - Verilator 5.046, seed 1
     - 11
     - 33
     - 13,293
     - 3,360 cycles
     - pass

The simulator run also passes from a random two-state start of
``re_ingress`` (seeds 3 and 7).

A trial synthesis of the unit alone at the slow corner with LVT cells gave
2,185 cells, 850 of them flops, and met 930 ps with 200 ps of input and
output delay on every port (an estimate before placement).
