Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit words. Address bits 1:0 are ignored.
Every address not listed is unmapped: a read returns 0 with SLVERR, and a
write has no effect and is answered SLVERR. Writes honour ``s_axi_wstrb``. A
write with no strobe set to a mapped address has no effect and is answered
OKAY. Bits not listed read as 0 and ignore writes. Every register is reset
by the core reset and by no other.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x41554C01
     - block identity
   * - 0x004
     - CTRL
     - RW
     - 0
     - enable
   * - 0x008
     - STATUS
     - RW1C
     - 0
     - sticky event bits
   * - 0x010
     - CNT_UCI_OK
     - RO, write clears
     - 0
     - AUL-UCI detected
   * - 0x014
     - CNT_CRC_FAIL
     - RO, write clears
     - 0
     - AUL-UCI decodes that the UCI decoder gives up as failed (``crc_fail``)
   * - 0x018
     - CNT_NO_MATCH
     - RO, write clears
     - 0
     - AUL-UCI with no matching UE table entry
   * - 0x01C
     - CNT_BELOW_THR
     - RO, write clears
     - 0
     - AUL-UCI below the detection threshold
   * - 0x020
     - CNT_REFUSED
     - RO, write clears
     - 0
     - allocations refused by the soft combiner
   * - 0x040
     - SF_MODE
     - RW
     - 0
     - allocation mode of the next subframe
   * - 0x050, 0x060
     - ALLOC0_MOD, ALLOC1_MOD
     - RW
     - 0
     - modulation, DMRS and UCI rows of allocation 0, 1
   * - 0x054, 0x064
     - ALLOC0_CB, ALLOC1_CB
     - RW
     - 0
     - code block size of allocation 0, 1
   * - 0x058, 0x068
     - ALLOC0_SCALE, ALLOC1_SCALE
     - RW
     - 0
     - detection threshold and LLR scale of allocation 0, 1
   * - 0x080
     - NOISE_BANK0
     - RO
     - 0
     - noise estimates in the context of staging bank 0
   * - 0x084
     - NOISE_BANK1
     - RO
     - 0
     - noise estimates in the context of staging bank 1
   * - 0x088
     - EST_VALID
     - RO
     - 0
     - ``est_valid`` bits of both contexts
   * - 0x100 + 4i
     - UE(i), i = 0 to 63
     - RW
     - 0
     - UE table entry i

SF_MODE, ALLOC0_* and ALLOC1_* hold the configuration of the next subframe.
The ingress copies them into the context of the subframe's staging bank
when it accepts the subframe's first RE beat, so a write while a subframe is
in flight takes effect at the next subframe. A mode of 1 uses ALLOC0_* only.

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - CTRL
     - 0
     - ``enable``
     - 1: a subframe may start. Read only between subframes, so a subframe
       that has started is received in full.
   * - STATUS
     - 0
     - ``seq_err``
     - an RE beat's ``re_sym`` or ``re_alloc`` disagreed with the count
   * - STATUS
     - 1
     - ``tag_err``
     - a HARQ response beat was dropped for its tag
   * - STATUS
     - 2
     - ``refused``
     - an allocation was refused by the soft combiner
   * - STATUS
     - 3
     - ``uci_ok``
     - an AUL-UCI was detected
   * - STATUS
     - 4
     - ``crc_fail``
     - the UCI decoder gave up a decode as failed, as its section defines
   * - STATUS
     - 5
     - ``no_match``
     - an AUL-UCI matched no valid UE table entry
   * - STATUS
     - 6
     - ``below_thr``
     - an AUL-UCI was below the detection threshold
   * - CNT_*
     - 15:0
     - ``count``
     - events counted, saturating at 65,535. A write with any strobe set
       clears it, whatever the data.
   * - SF_MODE
     - 1:0
     - ``alloc_mode``
     - 0: one allocation of 240 subcarriers, 1: one of 120, 2: two of 120.
       3 is not defined and is received as 1.
   * - ALLOCa_MOD
     - 0
     - ``qam16``
     - 0: QPSK, 1: 16QAM
   * - ALLOCa_MOD
     - 12:8
     - ``dmrs_u``
     - DMRS sequence group, 0 to 29
   * - ALLOCa_MOD
     - 19:16
     - ``dmrs_cs``
     - DMRS cyclic shift, 0 to 11
   * - ALLOCa_MOD
     - 27:24
     - ``uci_rows``
     - U, AUL-UCI rows, 1 to 15. 0 is not allowed: a subframe with U = 0
       holds its staging bank until a core reset.
   * - ALLOCa_CB
     - 12:0
     - ``cb_size``
     - code block size K in bits
   * - ALLOCa_SCALE
     - 7:0
     - ``thr_scale``
     - scale of the UCI detection threshold
   * - ALLOCa_SCALE
     - 15:8
     - ``llr_gain``
     - scale of the demapper's LLRs
   * - NOISE_BANKb
     - 15:0
     - ``noise0``
     - noise estimate of allocation 0 in the context of bank b
   * - NOISE_BANKb
     - 31:16
     - ``noise1``
     - noise estimate of allocation 1 in the context of bank b
   * - EST_VALID
     - 1:0
     - ``bank0``
     - ``est_valid`` of bank 0, where bit 2b + a is allocation a of bank b
   * - EST_VALID
     - 3:2
     - ``bank1``
     - ``est_valid`` of bank 1, where bit 2b + a is allocation a of bank b
   * - UE(i)
     - 15:0
     - ``rnti``
     - RNTI of entry i
   * - UE(i)
     - 16
     - ``valid``
     - 1: entry i takes part in the match

A STATUS bit is cleared by writing 1 to it with ``s_axi_wstrb[0]`` set.
STATUS and the counters take every event, one per allocation and event, and
an event in the cycle of a clearing write is kept. The noise estimates are
those of the last subframe that used the bank, and a context's fields are
cleared when a new subframe claims the bank.
