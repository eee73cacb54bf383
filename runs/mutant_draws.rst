Mutant draws
============

The sign-off mutants check draws 30 mutants over all modules and 20 in
control logic. The default draw met both bars with survivor 105, the inverted
next value of ``first_written`` in the soft combiner, among its five
survivors. That mutant only delays one read request a pass, and the interface
specification gave no cycle for it. We stated the request timing that the RTL
has (interface specification, read request timing) and made the bench check
it. We then drew two more sets with seeds 2 and 3 to see how the bench holds
up on mutants it was not tuned to.

Runs
----

All runs used the working tree with the frozen RTL, two at a time, with
these commands (N is the seed):

.. code-block:: sh

   signoff run signoff/aulrx.toml --only bench,mutants -j 4 --out build/signoff/verif
   signoff run signoff/aulrx.toml --only mutants --seed N -j 3 --out build/signoff-mutants-N

Later runs of the same draw went to folders of their own, since each run
empties its folder.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules (bar 26)
     - control (bar 14)
     - time
   * - default
     - as frozen (first whole sign-off run)
     - 29 of 30
     - 16 of 20
     - 14 min
   * - default
     - timing check
     - 29 of 30
     - 17 of 20
     - 20 min
   * - default
     - final
     - 29 of 30
     - 17 of 20
     - 14 min
   * - seed 2
     - as frozen
     - 27 of 30
     - 13 of 20 (fail)
     - 24 min
   * - seed 2
     - timing check
     - 27 of 30
     - 13 of 20 (fail)
     - 26 min
   * - seed 2
     - final
     - 28 of 30
     - 13 of 20 (fail)
     - 21 min
   * - seed 3
     - as frozen
     - 23 of 30 (fail), 2 proved equivalent
     - 16 of 20, 1 proved equivalent
     - 26 min
   * - seed 3
     - final
     - 24 of 30 (fail)
     - 17 of 20
     - 21 min

"Timing check" is the bench with the read request timing check alone.
"Final" adds the register checks of idle_reset, the silent allocation in
uci_fail and the R = 7 subframe in rates. With the frozen bench seed 2 missed
the control bar and seed 3 the bar over all modules::

  FAIL  mutants      1 of 2 items passed, 1436 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  FAIL  mutants      1 of 2 items passed, 1585 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The default draw with the timing check reported::

  PASS  bench        16 of 16 items passed, 164 s
  PASS  mutants      2 of 2 items passed, 1199 s

and its mutants list gives ``105,control,caught,test=idle_reset``. The same
draw on the final bench passed the bench step in 115 s and the mutants in
862 s, with the same four survivors, and names reset_phases as the run that
caught 105 (the list names one failing run, and every run fails).

Survivors as reported
---------------------

Default draw, frozen bench: 9, 91, 95, 96 and 105. With the timing check:

- 9 (all): rtl/idft_reorder.sv:317: u_idft.u_reorder.ready[0] stuck at 0 in
  'ready != 2'd0', in the logic of u_idft.u_reorder.busy
- 91 (control): rtl/mrc_combiner.sv:472: 'corr_active && corr_step ==
  LAST_PHASE' inverted as the condition of 'if (corr_active && corr_step ==
  LAST_PHASE) begin', in the logic of u_mrc.mrc_bank
- 95 (control): rtl/chan_est.sv:588: 'rc_valid[4]' stuck at 1 as the
  condition of 'if (rc_valid[4]) begin', in the logic of
  u_chan_est.recip_last
- 96 (control): rtl/chan_est.sv:156: u_chan_est.req_sym stuck at 0 as the
  condition of 'end else if (!req_sym) begin', in the logic of
  u_chan_est.req_sym

Seed 2, frozen bench and timing check alike:

- 6 (all): rtl/comb_walker.sv:372: bit 1 of a constant inverted in
  'candidate_offset[i]', in the logic of u_comb.u_walker.null_lanes
- 8 (all): rtl/cfg_regs.sv:139: bit 10 of '~mask' stuck at 1 in 'current &
  ~mask', in the logic of u_cfg.ue_table
- 19 (all): rtl/idft_radix5.sv:61: 'chain_first[k] <= chain_first[k-1]'
  stuck at 1, in the logic of u_idft.u_radix5.chain_first
- 93 (control): rtl/idft_rotate.sv:132: u_idft.u_rotate_boundary.run[0]
  inverted in 'run <= symbol_end ? 4'd0 : run + 4'd1;'
- 94 (control): rtl/idft_radix2.sv:76: '!(active && second_half)' stuck at
  1, in the logic of u_idft.u_stage_b.pending
- 95 (control): rtl/mrc_combiner.sv:391: u_mrc.z_load inverted as the
  condition of 'if (z_load) begin', in the logic of u_mrc.z_bank
- 99 (control): rtl/mrc_combiner.sv:168: u_mrc.eng_start stuck at 1 in
  'eng_busy <= 1'b1;', in the logic of u_mrc.eng_busy
- 101 (control): rtl/comb_walker.sv:281: u_reset_ctrl.core_rst stuck at 0 as
  the condition of 'visit_valid <= 1'b0;', in the logic of
  u_comb.u_walker.visit_r
- 105 (control): rtl/uci_decoder.sv:102: 'phase == IDLE' stuck at 1, in the
  logic of u_uci.start
- 107 (control): rtl/mrc_combiner.sv:175: u_mrc.eng_start stuck at 1 as the
  condition of 'if (eng_start) begin', in the logic of u_mrc.eng_sym

Seed 3, frozen bench:

- 1 (all): rtl/cfg_regs.sv:145: u_cfg.rst stuck at 0 as the condition of
  'if (rst) begin', in the logic of u_cfg.qam16
- 3 (all): rtl/comb_walker.sv:374: bit 1 of a constant inverted in
  'candidate_offset[i]', in the logic of u_comb.u_walker.null_lanes
- 7 (all): rtl/chan_est.sv:968: u_chan_est.held_valid inverted in the clock
  enable, in the logic of u_chan_est.clk_en
- 11 (all): rtl/soft_combiner.sv:353: bit 0 of a constant inverted in 'if
  (rst) begin', in the logic of u_comb.ev_tag_err
- 18 (all): rtl/uci_accum.sv:143: u_uci.u_accum.sum_valid inverted in
  'sum_valid && sum_alloc == 1'(a)', in the logic of
  u_uci.u_accum.g_alloc[1].g_pair[26].hit
- 21 (all): rtl/idft_radix5.sv:257: 'chain_valid[k]' stuck at 0 in 'busy ||
  chain_valid[k]', in the logic of u_idft.u_radix5.busy
- 23 (all): rtl/clock_gate.sv:9: u_idft.u_radix5.u_block_gate.test_en stuck
  at 1 at pin SE of u_cg_est.u_icg
- 91 (control): rtl/uci_decoder.sv:407: 'phase == CHECK' stuck at 1, in the
  logic of u_uci.threshold
- 102 (control): rtl/soft_combiner.sv:608: u_comb.job_ndi inverted
- 103 (control): rtl/chan_est.sv:968: 'linger != '0' stuck at 1 in the clock
  enable, in the logic of u_chan_est.clk_en
- 108 (control): rtl/uci_accum.sv:148:
  u_uci.u_accum.g_alloc[0].g_pair[4].hit stuck at 1 in 'hit && sum_wide', in
  the logic of u_uci.u_accum.pair_soft

On the final bench the default draw keeps 9, 91, 95 and 96. Seed 2 keeps all
of the above but 8, which idle_reset now catches::

  FAIL  mutants      1 of 2 items passed, 1250 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Seed 3 keeps all of the above but 1 and 108, which idle_reset and uci_fail
now catch::

  FAIL  mutants      1 of 2 items passed, 1288 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Cause and fix
-------------

The seed 2 and 3 draws show that the bench leaned on the default draw.
Three kinds of gap came up:

- Register writes only ever went over reset values, so a bit kept from the
  old value (seed 2, 8) or a register without its reset (seed 3, 1) went
  unseen. idle_reset now writes all ones over the configuration, writes it
  again and reads it back, and reads every configuration register as 0 after
  a core reset.
- The smallest R in any run was 8, so null lanes that only R of 6 or 7 puts
  on a second or third candidate were never tested. We found this while looking
  at seed 2, 6 and seed 3, 3, and the rates run gained a subframe with K 192
  and 208. Those two survivors turned out to change candidates 6 and 5,
  which no legal job has, so the new subframe does not catch them.
- Allocation 1 never wrote into allocation 0's AUL-UCI accumulator in a way
  that lowers allocation 0's metric (seed 3, 108). uci_fail gained a
  subframe where allocation 1 sends nothing in 16QAM beside allocation 0 at
  its threshold.

Each new check was seen to fail on a copy of the RTL with the mutation made
by hand under /var/cache/aulrx-build, built with Verilator from the bench of
this change, while the unmodified RTL passed all twelve runs in Verilator and
in the simulator:

.. list-table::
   :header-rows: 1

   * - copy
     - runs that fail
   * - ``first_written`` next value inverted (default 105)
     - all twelve, in Verilator and in the simulator
   * - credit bound 33 instead of 32
     - all twelve
   * - UE table write keeps bit 10 (seed 2, 8)
     - idle_reset
   * - ``qam16`` without reset (seed 3, 1)
     - idle_reset
   * - pair 4 of allocation 0 written by either allocation (seed 3, 108)
     - uci_fail, in Verilator and in the simulator (watchdog)
   * - parity lane 15, candidate 1 reads candidate 3
     - rates, in the R = 7 subframe
   * - systematic lane 7, candidate 1 reads candidate 3
     - rates, in the R = 7 subframe
   * - ``visit_valid`` kept through a core reset
     - reset_burst

The last three are our first reading of seed 2, 6, seed 3, 3 and seed 2,
101, and none of them is the sign-off mutant. The report does not name the
lane and candidate of the first two. The mutated netlists of the draws show
reads of candidates 6 and 5, which are never in span. The sign-off mutant 101
changes ``visit_r`` and not ``visit_valid``. The three copies show that the
new rates subframe and the reset_burst run catch those faults, not that the
survivors can be caught.

Survivors of seeds 2 and 3 answered
-----------------------------------

We drew both seeds once more on the frozen RTL with the bench of release
1.0, which is the "final" bench above, to get the mutated netlists. Once the
survivors were answered (below) we drew both seeds again with the final
bench, which had not changed. The draws ran one at a time at ``-j 3`` with
the commands above, on a machine shared with other work.

.. list-table::
   :header-rows: 1

   * - draw
     - folder under ``build/``
     - all modules (bar 26)
     - control (bar 14)
     - time
   * - seed 2
     - ``signoff-mutants-2``
     - 28 of 30, 1 proved equivalent
     - 13 of 20 (fail)
     - 16 min
   * - seed 3
     - ``signoff-mutants-3``
     - 24 of 30 (fail), 2 proved equivalent
     - 17 of 20, 1 proved equivalent
     - 17 min
   * - seed 2, final
     - ``signoff-mutants-2-final``
     - 28 of 30, 1 proved equivalent
     - 13 of 20 (fail)
     - 17 min
   * - seed 3, final
     - ``signoff-mutants-3-final``
     - 24 of 30 (fail), 2 proved equivalent
     - 17 of 20, 1 proved equivalent
     - 17 min

::

  FAIL  mutants      1 of 2 items passed, 958 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  FAIL  mutants      1 of 2 items passed, 1040 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The final draws reported the same two lines after 1006 s and 1046 s, and
every mutant of both seeds got the same verdict in both draws. The
survivors are those of the final bench above. Seed 2 keeps 6 and 19
over all modules and 93, 94, 95, 99, 101, 105 and 107 in control logic.
Seed 3 keeps 3, 7, 11, 18, 21 and 23 over all modules and 91, 102 and 103
in control logic. The mutants list names one failing run for each caught
mutant:

.. list-table::
   :header-rows: 1

   * - draw
     - set
     - caught by
   * - seed 2
     - all
     - both_resets 18, alloc 2, axi_reset 2, idle_reset 2, uci_fail 2,
       workload 1, core_reset 1
   * - seed 2
     - control
     - both_resets 10, workload 2, alloc 1
   * - seed 3
     - all
     - reset_valid 19, reset_phases 2, workload 2, idle_reset 1
   * - seed 3
     - control
     - reset_valid 12, reset_burst 2, uci_fail 2, alloc 1

Most of these mutants fail every run, and the list names whichever failing
run ended first. The final draws named reset_valid (seed 2) and axi_reset
(seed 3) for most of those that the first draws gave to both_resets and
reset_valid.

Recording the survivors
~~~~~~~~~~~~~~~~~~~~~~~

Each draw writes one netlist with all its mutants (``mutants/mutated.v``),
each behind one bit of a select module that reads ``+signoff_mutant=N``
(150 switches none on). ``mutants/runs/N.log.cmd`` shows the options of
every run (``+verilator+seed+1 +verilator+rand+reset+1``). We verilated the
draw's file list again with a copy of the testbench that also writes the
cycle and the value of every block output but ``scan_out`` whenever one
changes, sampled at the falling edge of ``clk``. Copy, build and records
stayed under /var/cache/aulrx-mutants. All twelve runs were recorded with
no mutant and with each survivor, and the records were compared byte for
byte.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - runs whose record differs
     - runs that fail
   * - seed 2
     - 6, 19, 93, 94, 95, 99, 101, 105, 107
     - none
     - none
   * - seed 2
     - 0 (caught)
     - alloc, rates, uci_fail, groups
     - the same four
   * - seed 3
     - 3, 7, 11, 18, 21, 23, 91, 102, 103
     - none
     - none
   * - seed 3
     - 0 (caught)
     - all twelve
     - all twelve

Each build took under a minute and each set of twelve runs about 8 s.

The IDFT survivors
~~~~~~~~~~~~~~~~~~

The mutated netlist puts 93 on the hold path of the boundary rotator's
``run`` (bit 0 toggles at each point of a run but the last), 94 on the
count-down of stage B's ``pending`` (it also counts down in a step with a
second-half input, and then wins over the load of 60), and 21 on the
radix-5 ``busy`` (``chain_valid[0]`` dropped). The verification notes give
the reasoning for each. We checked them two more ways:

- The IDFT unit testbench ran on copies of the RTL with each mutation made by
  hand, with a recorder of ``clk_en`` and every output in every cycle. All
  three passed with records identical to the unmodified unit (100,401
  cycles, 22,536 points). A copy whose stage B loads 59 instead of 60
  differs at cycle 1,009 and fails with a wrong point.
- A miter of the module and its mutated copy, from a start of zeros,
  compares the registers that the mutant feeds and the control outputs, and
  property-directed reachability (ABC's ``pdr``) solves it. 93 and 94 take
  free control inputs, with the data inputs and step strobes, which feed no
  compared register, held at 0, and were proved with 23 latches in 0.14 s and 31 latches in
  2.25 s. 21 was proved on the radix-3 and radix-5 stages together (56
  latches, 3.9 s), with one clock per step and blocks of 15 points in 15
  consecutive steps, any gap between blocks and a reset at any time. The
  same miters with a fault that does reach the outputs fail: bit 0 toggled
  at one position of a run only after 15 steps, a load of 59 after 120
  steps, and ``out_valid`` left out of the radix-5 ``busy`` after 50 steps.

``make mutant-proofs`` writes the copies from the frozen RTL and repeats the
three proofs and their failing counterparts, and CI runs it.

A proof of 21 on the whole IDFT, with legal 240-point symbols at its input
and the step clock gate in the model, had reached depth 314 without an answer
after 5 minutes and was stopped.

Cause and result
~~~~~~~~~~~~~~~~

No survivor of seeds 2 or 3 changes a port under the bench's inputs. 93
and 94 change none under any input, and 21 none while the radix-3 stage gets
whole blocks of 15, as the specification states. There was no check to add,
so the testbench is unchanged. It still passes ``make bench`` (the simulator
in four states, all twelve runs) and ``make check-units``. Seed 2 stays at
13 of 20 in control logic and seed 3 at 24 of 30 over all modules.

The default draw and coverage were run once more on the same bench:

.. code-block:: sh

   signoff run signoff/aulrx.toml --only bench,coverage,mutants -j 3 --out build/signoff-mutants-default

It took 13 minutes and passed every check it ran::

  PASS  bench        16 of 16 items passed, 110 s
  PASS  coverage     3 of 3 items passed, 117 s
  PASS  mutants      2 of 2 items passed, 774 s

Coverage is 2,689 of 2,700 lines and 1,186 of 1,193 branches, as before.
The draw caught 29 of 30 and 17 of 20, with the survivors 9, 91, 95 and 96
that the verification notes answer.

Left open
---------

- The draws of seeds 2 and 3 still miss a bar. Seed 2 has 13 of 20 in
  control logic (bar 14) and seed 3 has 24 of 30 over all modules (bar 26).
  Every survivor of both draws is answered and none changes a port, so we
  know of no test that would raise either figure. The bars are met by the
  default draw alone.
- Apart from 93, 94 and 21, the reasons rest on the RTL and the mutated
  netlist and were confirmed only on the bench's inputs, by recording. 21
  is proved for the radix-3 and radix-5 stages given whole blocks of 15, not
  from the inputs of the IDFT.

Release 1.2 RTL
---------------

Release 1.2 made each radix-2 delay line of the IDFT a circular buffer and
put a clock gate in each SRAM wrapper and on the combiner's seen and NDI
state. The draw follows the expressions of the RTL, so seeds 2 and 3 drew
new sets of mutants on it, and we ran both again with the locked bench,
one at a time at ``-j 3`` with the commands above. The default draw ran in
a CI dry run of the sign-off function checks at ``-j 6``.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 26)
     - control (bar 14)
     - time
   * - default
     - 29 of 30
     - 17 of 20
     - 10 min
   * - seed 2
     - 27 of 30, 1 proved equivalent
     - 13 of 20 (fail)
     - 19 min
   * - seed 3
     - 22 of 30 (fail), 1 set aside
     - 17 of 20, 1 proved equivalent
     - 20 min

::

  FAIL  mutants      1 of 2 items passed, 1128 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  FAIL  mutants      1 of 2 items passed, 1171 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
          note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The default draw keeps the four survivors of release 1.0 (9, 91, 95 and
96), which the verification notes answer. Seed 2 keeps 5, 18 and 24 over
all modules and 93, 94, 95, 99, 101, 105 and 107 in control logic. Seed 3
keeps 3, 7, 8, 11, 18, 21, 22 and 30 over all modules and 91, 102 and 103
in control logic. Mutant 24 of seed 3, which sign-off set aside, holds the
reorder buffer's SRAM gate open.

Seventeen survivors are the mutants of release 1.0 under new numbers or
lines. Their modules are unchanged since then, but for the SRAM ports of
the estimator and the ``uci_cot_share`` register of the UCI decoder, so
the reasons of the verification notes (Survivors, Seeds 2 and 3) still
hold. Two of them sit
in changed code: 94 in the radix-2 stage and 102 in the combiner's job
state. Four are new: the gate enables of two staging macros (seed 2, 24
and seed 3, 22), the bank state of the staging (seed 3, 8) and a walker
address (seed 3, 30).

We checked every survivor in two ways besides the reasoning below:

- The draw's bench was built again from its own file list, with a copy of
  the testbench that writes the cycle and the value of every block output
  but ``scan_out`` whenever one changes, sampled at the falling edge of
  ``clk``. All twelve runs were recorded with the draw's options for no
  mutant (150), for every survivor, for seed 3's 24 and for mutant 0. The
  copy, build and records stayed under ``build/mutant_work/``. Each build
  took under a minute and each set of twelve runs about 9 s.
- ``make mutant-proofs`` proves 93, 94 and 21 on the release 1.2 RTL, since
  it writes its copies from ``rtl/``, and now also 30 (below).

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - runs whose record differs
     - runs that fail
   * - seed 2
     - 5, 18, 24, 93, 94, 95, 99, 101, 105, 107
     - none
     - none
   * - seed 2
     - 0 (caught)
     - alloc, groups, rates, uci_fail
     - the same four
   * - seed 3
     - 3, 7, 8, 11, 18, 21, 22, 24, 30, 91, 102, 103
     - none
     - none
   * - seed 3
     - 0 (caught)
     - all twelve
     - all twelve

Survivors answered
~~~~~~~~~~~~~~~~~~

No survivor can change a port under the inputs that the specification
allows, so no unit bench gained a case and no other test catches one.
"Record" in the table below is the recording above.

.. list-table::
   :header-rows: 1
   :widths: 6 6 18 20 34 16

   * - seed
     - number
     - place
     - mutation
     - answer
     - evidence
   * - 2
     - 5
     - ``comb_walker.sv:372``
     - bit 1 of a ``candidate_offset`` index inverted
     - Equivalent for every job that is not refused. The changed read is
       of a candidate that no legal R puts in span, as seed 2, 6 of
       release 1.0.
     - reasoning, record
   * - 2
     - 18
     - ``idft_radix5.sv:61``
     - ``chain_first`` loaded during reset
     - Equivalent. Stage 2 takes stage 1, itself in reset, so it is 0 from
       the second edge of a 16-cycle reset, as seed 2, 19 of release 1.0.
     - reasoning, record
   * - 2
     - 24
     - ``sram_256x64.sv:20``
     - the gate of staging macro 3 held open
     - Equivalent, power only. The macro acts only on an edge with
       ``ce_in`` high, and ``ce_in`` is unchanged, so the extra edges do
       nothing.
     - reasoning, record
   * - 2
     - 93
     - ``idft_rotate.sv:132``
     - bit 0 of ``run`` inverted on its hold path
     - Equivalent, as in release 1.0.
     - proof, record
   * - 2
     - 94
     - ``idft_radix2.sv:85``
     - stage B's ``pending`` counts down in a second-half step
     - Equivalent. The circular buffer left ``count`` and ``pending`` as
       they were, and the proof of stage B passes on the new module.
     - proof, record
   * - 2
     - 95
     - ``mrc_combiner.sv:391``
     - ``z_bank`` loaded when ``z_load`` is low
     - Equivalent on legal input. Subcarriers of different banks are never
       adjacent, as in release 1.0.
     - reasoning, record
   * - 2
     - 99
     - ``mrc_combiner.sv:168``
     - ``eng_busy`` set in every cycle
     - Equivalent, power only. ``eng_busy`` feeds only the clock enable.
     - reasoning, record
   * - 2
     - 101
     - ``comb_walker.sv:281``
     - reset dropped from the load of ``visit_r``
     - Equivalent. Every job loads ``visit_r`` before a visit reads it.
     - reasoning, record
   * - 2
     - 105
     - ``uci_decoder.sv:103``
     - a decode started whatever the phase
     - Equivalent on legal input. The second allocation's last AUL-UCI RE
       comes at least 212 cycles after the first's, and a decode takes 176.
     - reasoning, record
   * - 2
     - 107
     - ``mrc_combiner.sv:175``
     - ``eng_sym`` loaded in every cycle
     - Equivalent. Its source changes only while the rotation engine is
       idle.
     - reasoning, record
   * - 3
     - 3
     - ``comb_walker.sv:374``
     - bit 1 of a ``candidate_offset`` index inverted
     - Equivalent for every job that is not refused, as seed 3, 3 of
       release 1.0.
     - reasoning, record
   * - 3
     - 7
     - ``chan_est.sv:973``
     - ``held_valid`` inverted in the clock enable
     - Equivalent. While an estimate is held the estimator waits for the
       second allocation, whose REs enable the clock again, as in release
       1.0.
     - reasoning, record
   * - 3
     - 8
     - ``llr_stage.sv:206``
     - ``in_bank`` compare inverted in the term that marks a bank full
       after a plain write
     - Equivalent. The demapper sets ``stg_wr_last`` only with column 11,
       and ``s6_final`` travels with ``s6_col`` through every stage, so a
       last write is always group 3 of its word and never plain. The term
       is 0 whatever the bank.
     - reasoning, record
   * - 3
     - 11
     - ``soft_combiner.sv:371``
     - ``ev_tag_err`` reset to 1
     - Equivalent. The register file's own reset comes two edges later
       and clears the status, as seed 3, 11 of release 1.0.
     - reasoning, record
   * - 3
     - 18
     - ``uci_accum.sv:143``
     - pair 26 of allocation 1 written only when ``sum_valid`` is low
     - Equivalent on legal input. The late write carries the same data and
       REs never come in adjacent cycles.
     - reasoning, record
   * - 3
     - 21
     - ``idft_radix5.sv:257``
     - chain element 0 left out of ``busy``
     - Equivalent for unbroken blocks of 15, as in release 1.0.
     - proof, record
   * - 3
     - 22
     - ``clock_gate.sv:9``
     - the gate of staging macro 2 held open
     - Equivalent, power only, as seed 2, 24.
     - reasoning, record
   * - 3
     - 30
     - ``comb_walker.sv:497``
     - ``walk_address1`` also loaded in a step that starts a run
     - Equivalent. A run starts only from an empty walker pipeline, so
       ``walk_valid`` is 0 then, and the next advance that sets it loads
       ``walk_address1`` again in both.
     - proof, record
   * - 3
     - 91
     - ``uci_decoder.sv:408``
     - ``threshold`` loaded in every cycle
     - Equivalent. Its inputs are held from the start of a decode to the
       report, the only cycle that reads it.
     - reasoning, record
   * - 3
     - 102
     - ``soft_combiner.sv:626``
     - ``job_ndi`` inverted at every reader, its own hold path included
     - Equivalent. The register now toggles on each edge it holds, and the
       walker's setup takes exactly eight edges of the same clock after
       the load, so the value read at ``setup_done`` is always the inverted
       NDI. The compare and the table write read it in that one cycle, so
       the table holds inverted NDIs and compares like with like.
     - reasoning, record
   * - 3
     - 103
     - ``chan_est.sv:973``
     - the linger term of the clock enable stuck at 1
     - Equivalent, power only. The estimator's clock stays on.
     - reasoning, record

The staging macro ``fakeram_256x64`` does nothing on an edge with
``ce_in`` low, in its simulation model and by the wrapper's rule that a
macro that is not enabled holds its output. Sign-off set aside the same
mutation on the reorder buffer (seed 3, 24) but drew and ran it on the
staging macros (seed 2, 24 and seed 3, 22).

Proof of survivor 30
~~~~~~~~~~~~~~~~~~~~

The mutated netlist holds ``walk_address1`` in a reset and otherwise loads
it in every advance step, while the RTL also holds it in the step that
starts a run. ``tests/cases/mutant_proofs/miter30.sv`` compares every
output of the walker and its mutated copy from a start of zeros, with the
job inputs, ``start``, ``desc_pop`` and the reset free and the code block
size held at 1,024. The same miter with all inputs free had no answer
after 10 minutes, because the multipliers of the setup stay in the model.
The proof took 29 s. Its fault, the same copy with ``walk_address1`` also
held in steps that keep a word, fails after 16 steps. The script that
``make mutant-proofs`` runs now proves four survivors and fails four faults
in about 67 s, here with its work folder under ``build/mutant_work/``::

  30_survivors: proved, as expected
  30_faults: failed, asserted in frame 16, as expected
  MUTANT_PROOFS PASS

Left open
~~~~~~~~~

- Seed 2 stays at 13 of 20 in control logic and seed 3 has 22 of 30 over
  all modules, so both draws miss a bar on the release 1.2 RTL as they did
  on 1.0. Seed 3 had 24 of 30 on release 1.0. Its new draw no longer
  holds the estimator's gate mutant (23 of 1.0) but holds a staging gate
  held open (22) and two masked mutants (8 and 30), and sign-off proved
  none of its mutants over all modules equivalent, against two before. We
  know of no test that would raise either figure. The default draw meets
  both bars.
- The proof of 30 holds for a code block of 1,024 only. The reasons for 8,
  102 and the SRAM gates rest on the RTL and the mutated netlist and were
  confirmed only on the bench's inputs, by recording. The proof of 21 still
  assumes whole blocks of 15.
- No single mutant was run again through sign-off, and the draws were not
  repeated.
