Soft combiner
-------------

``soft_combiner`` turns each detected allocation into a combining job. It
reads the HARQ soft buffer of the job's UE and process in bursts, adds the
staged LLRs to it in the order of "De-rate-matching and HARQ passes", writes
every combined beat back and sends the beats of the last pass to the turbo
decoder. It has three parts:

- ``comb_walker`` works out the buffer geometry of a job and produces one
  descriptor per visited beat: the lanes that take an LLR, the staging words
  to read and where each lane's LLR sits among them.
- ``comb_datapath`` is the six-cycle combining path.
- ``soft_combiner`` itself holds the result queue, the job and bank control,
  the new-data table, the read requests, the response input and the output
  buffer.

Jobs and banks
~~~~~~~~~~~~~~

Every UCI result (``res_*``) enters a queue of four entries, which covers two
banks of two allocations. Results leave the queue in order:

- An allocation that was not detected leaves at once.
- A detected allocation waits until its bank is full, then becomes the job.
  The walker sets it up in eight cycles, and the job either is refused or
  runs to its end. Only one job runs at a time.
- A refused job pulses ``ev_refused`` for one cycle and makes no HARQ traffic.

Each result that leaves counts for its bank. When a bank is full and its
count equals the number of allocations in its context (two in mode 2, else
one), the combiner pulses ``release_req`` and the bank is free from the next
edge. A job has left the queue only when every one of its writes and decoder
beats was accepted, so the staging reads of a bank are over before its
release.

The job takes M, U, Qm and K from the context of its bank and rv, the start
and end symbols, the UE and the process from the result. The walker
computes, in registered steps:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - range
   * - E
     - (M - U) x (12 - start - end) x Qm
     - 2,100 to 11,472
   * - D, R, N_D
     - K + 4, ceil(D / 32), 32R - D
     - R from 2 to 193
   * - L
     - 3D, the positions that are not null
     - 132 to 18,444
   * - passes
     - ceil(E / L)
     - 1 to 4
   * - k0
     - R (24 rv + 2)
     - up to 14,282
   * - beats, visits
     - 6R, and 6R + 1 when k0 is not a multiple of 16
     - up to 1,159 visits

A job is refused when K is not an LTE turbo interleaver size (40 to 512 in
steps of 8, to 1024 in steps of 16, to 2048 in steps of 32, to 6144 in steps
of 64), when E is zero or when more than four passes are needed.

New data
~~~~~~~~

A table of flops keeps a seen bit and the last NDI for each of the 64 UEs and
16 processes. It is read in two registered steps while the walker sets up,
first the 16 processes of the UE, then the process. A job is new data when
the entry was not seen or its NDI differs. A job that runs then marks the
entry seen with its NDI. A refused job leaves the entry as it was, so that the
next transmission of that block is still taken as new. A core reset clears
every seen bit.

Every read burst of the first pass of new data has ``harq_rd_new`` high,
except the burst of the last visit of the first beat. That visit must read
back what the first visit wrote (its positions from k0 on), so the zero rule
of the store would lose them. That burst is always a burst of one beat.

Passes and bursts
~~~~~~~~~~~~~~~~~

A pass visits beats ``k0 / 16`` to ``6R - 1``, then ``0`` to
``k0 / 16 - 1``, and beat ``k0 / 16`` again when k0 is not a multiple of 16.
The read requests follow the visits in bursts:

- A burst holds at most 16 beats and never passes the last beat of the buffer
  or the end of the pass, and the last visit of the first beat is a burst of
  its own.
- A pass opens only when every beat requested so far has been written and
  accepted and no decoder beat is waiting, which covers the first pass of a
  job too.
- The burst of the last visit of the first beat is issued only after the
  first write of the pass has been accepted.
- ``harq_rd_addr`` is ``{ue, harq, beat}`` of the first beat and
  ``harq_rd_len`` the beats less one. ``harq_rd_tag`` counts bursts modulo 16,
  from 0 after a core reset.

Each burst is as long as these rules allow.

Credit rule
~~~~~~~~~~~

The output buffer has 32 entries in front of the output register. The
combiner keeps ``inflight``, the beats requested and not yet moved into the
output register, and issues a burst only when ``inflight`` plus its length is
at most 32. Every beat that can still arrive has a free entry waiting, so
``harq_rsp_ready`` is high in operation and a response never waits. At most
four bursts are outstanding, which keeps the tags of outstanding bursts
distinct.

A response beat is taken when its tag is that of the oldest burst whose
beats have not all been taken. Any other beat is dropped and pulses
``ev_tag_err``. Each taken beat pops one descriptor from the walker. A
request is issued only while the walker is ahead (two descriptors queued, or
every remaining descriptor queued), and the walker makes one descriptor a
cycle, so a descriptor is always waiting when a beat arrives.

The request timing that the interface specification gives (HARQ
soft-buffer store, read request timing) follows from ``issue``. A taken
response beat pops its descriptor two edges after the pins, and the walker
refills its queue one edge later, so for one cycle the walker is not ahead.
``bursts_out`` drops at the pop of a burst's last beat. Once the walker has
queued the last descriptor of the job its pipeline is empty and counts as
ahead, so a pop no longer holds the request. The burst of the last visit of
the first beat also needs ``first_written``, which is set at the edge that
accepts a write of the pass and cleared when the pass opens. Within a pass
the other terms of ``issue`` (the job running, a planned burst, the drain
over) already hold once the previous request has been accepted.

Walker
~~~~~~

The walker runs a seven-stage pipeline per visit, ahead of the responses and
over all passes of the job without a pause:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - visit
     - beat index, region, and ``k / R`` and ``k mod R`` of the beat's first
       position, stepped by 16 (systematic) or 8 (parity) positions a beat
   * - candidates
     - the positions of the beat that are multiples of R (at most eight),
       their columns and their null tests
   * - lanes
     - null lanes, and the lanes below or from k0 on the first and last
       visit of the first beat
   * - counts
     - number of lanes and the prefix count of each lane
   * - LLRs left
     - lanes beyond the last LLR of E are dropped
   * - stream
     - row and offset of the sequence, the words the beat touches and the
       two new words to read
   * - source
     - for each lane, the slot and lane of its LLR in the window
   * - queue
     - two descriptors

A null position always lies on row 0 of the interleaver matrix (``k mod R``
= 0) except the last position of the second parity stream. For row 0 the
systematic and first parity streams are null when ``P(k / R) < N_D`` and the
second parity stream when ``P(k / R) + 1 < N_D``. The last position of the
second parity stream is null whenever N_D is not zero. The walker only tests
these positions. The start point of the first beat (``k / R`` below 32) comes
from a five-step division during setup.

The sequence e takes, from each row, the LLR positions ``start x Qm`` to
``(12 - end) x Qm - 1``, which is 20 to 48 LLRs. A beat takes at most 16
LLRs. A partly used word of QPSK holds at least 6 of them and of 16QAM at
least 12, so a beat needs the word left over from the beat before (the held
word) and at most two new words. The window of a beat is the held word, the
first new word and the second new word.

Combining path
~~~~~~~~~~~~~~

From a response beat at the pins to the combined beat at the pins takes six
cycles:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work before the edge
   * - 1
     - response input register
     - none (valid, data and tag from the pins)
   * - 2
     - staging address (``rd_*``)
     - tag check, descriptor pop
   * - 3
     - macro read
     - macro selection in ``llr_stage``
   * - 4
     - staging words (``word_a``, ``word_b``)
     - port selection in ``llr_stage``
   * - 5
     - aligned LLRs, held word
     - a 48-to-1 selection per lane from the window
   * - 6
     - output register
     - sign extension and saturating add of the lanes that take an LLR,
       output buffer or bypass selection

The HARQ beat travels along in registers of its own. A beat that finds the
output buffer empty and the output register free goes straight into the
output register at edge 6. Otherwise it enters the buffer.

Every beat is written into the buffer's tail entry, and the tail advances
only when the beat does not go straight to the output register. The readies
arrive late from the east pins, so they select only between values formed
from registers (the head and tail pointers, the buffer and credit counts and
the output order counters) and set the load flags of the output register.

Output
~~~~~~

The output register drives ``harq_wr_*`` and, for beats of the last pass,
``dec_*``. Each side has its own pending bit, cleared by its own ready, and
the register takes the next beat only once both are clear.

The output register is built as a pair so that the readies do not enable
its 140 bits. The offered half (``data_offered``, ``beat_offered``,
``last_offered``) takes the beat that a load would bring, from registers
alone, and a load flag records whether the load took place. The pins show
the offered half while the flag is set and the shown half otherwise, and the
shown half takes the offered one whenever the flag is set. The pins therefore
change at the same edges as those of a single register. The data flag is
kept in 16 copies of 8 bits each, because each copy drives a multiplexer in
front of two output pins.

Beats leave in visit order, so the beat index, the pass and ``dec_last``
(the last visit of the last pass) are counted at the output register rather
than stored with the beat. ``harq_wr_addr`` and ``dec_ue``, ``dec_harq`` come
from registers set when the job starts, which is only after the outputs of
the job before have drained.

Reset drain
~~~~~~~~~~~

``harq_rsp_ready`` is the inverse of ``block``, so it is low from the first
edge of a core reset until the block is out of reset. For 256 cycles after
that the combiner takes every response beat and drops it, without a tag
error, and issues no request. A store answers within 200 cycles, so these
cycles drain the responses to requests made before the reset.

Clock enable
~~~~~~~~~~~~

``clk_en`` is high while a result arrives or waits, a job runs, a response
is presented or in the path, a request or an output is pending, the drain
counts, or a bank waits for its release.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - part
     - flops
     - derivation
   * - new-data table
     - 2,048
     - 64 UEs x 16 processes x (seen, NDI)
   * - output buffer
     - 4,096
     - 32 entries x 128 bits
   * - output register
     - 299
     - data, beat and last shown and offered, 17 load flags, two pending
       bits
   * - result queue
     - 72
     - 4 entries x 18 bits
   * - combining path
     - 1,153
     - four 128-bit HARQ stages, two staging words, the held word, the
       descriptor fields that travel along
   * - walker
     - 995
     - setup figures, seven stages and two descriptors of 136 bits
   * - control
     - 372
     - job, requests, bursts, counters, output order, drain

A synthesis of ``soft_combiner`` alone at the slow corner with the port
budgets of the east edge gave 36,723 cells, 8,878 of them registers, and met
930 ps by the layout estimate of the synthesis. At 800 ps the same run missed
by 27 ps, mostly on paths from ports, so the internal paths have about 100 ps
in hand. These are estimates without placement. The output buffer and the
new-data table are most of the flops. The buffer depth is ``FIFO_DEPTH``. At
16 entries only one burst can be in flight, which halves the rate at a store
latency of 16 cycles or more.

Verification
~~~~~~~~~~~~

The unit testbench (``make unit-combiner``) runs ``llr_stage`` and
``soft_combiner`` on their gated clocks, or on the free clock with
``+ungated``. It writes banks as the demapper does, one RE every two cycles,
with LLRs expanded from a seed in each record. It gives UCI results and
answers reads from a store model that takes the data when it accepts the
request, returns zeros for ``harq_rd_new`` and answers after a set latency.
Before a new-data job the model fills the job's buffer with garbage that the
zero rule must hide. Every HARQ write and decoder beat is compared with
``model/combiner.py``, and for two subframes every written staging word is
compared with the model's staging image. The records come from
``tests/units/combiner/gen_combiner.py``.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
   * - 1
     - mode 1, QPSK, rv 0, new data, staging words, a response beat with a
       wrong tag inside a burst
   * - 2
     - retransmission of the same process, rv 2, start and end symbol 1
   * - 3
     - mode 2, QPSK and 16QAM, rv 1 and 3, two passes each, staging words
   * - 4
     - mode 0, 16QAM, K 960, four passes (lowest code rate)
   * - 5
     - K 6144 in QPSK and 16QAM, back to back in both banks (highest code
       rate)
   * - 6
     - refusal by pass count and by code block size, an undetected
       allocation, a response beat while no burst is outstanding
   * - 7
     - new data on a seen process, long stalls of both readies and of the
       read request ready
   * - 8
     - store latency of 180 cycles, random stalls, three passes
   * - 9
     - core reset five beats into a burst at a latency of 150, then a new job
   * - 10
     - 40 random subframes over both banks: modes, modulations, U, start and
       end symbols, rv, code block sizes from the whole grid (some refused),
       undetected allocations, retransmissions, latencies of 1 to 120 cycles
       and random readies

.. list-table::
   :header-rows: 1

   * - result (gated and ungated runs alike)
     - figure
   * - staging words compared
     - 811
   * - HARQ writes compared
     - 27,043
   * - decoder beats compared
     - 20,049
   * - refusals seen and expected
     - 10
   * - stale response beats dropped after the reset
     - 26
   * - tag errors (both injected beats)
     - 2
   * - response to write with the outputs ready
     - 6 cycles

The run passes in the simulator of ``make unit-combiner`` and when built with
Verilator (``--binary --timing``). With one expected HARQ beat altered by one
bit, the run fails on that beat. The generator takes ``--seed`` and
``--output``, and the bench takes ``+records=FILE``. Records from seeds 11 to
46, run the same way but not kept, passed as well.
