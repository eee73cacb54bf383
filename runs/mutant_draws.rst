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
