Mutant draws and their survivors
================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. The
default draw passed from the first bench. Two other draws, made with ``--seed 2`` and
``--seed 3`` to probe the bench, first fell short of the bar of 26 of 30. The bench then
gained the ``extremes`` and ``scores`` case sets and late configuration writes in the
registers run (commit ``aa5d06d``), and each new test was seen to fail on the mutants that it
targets. The survivors that were left had only been judged harmless by reading the RTL, which
we no longer accept. This record now covers the draws on the current RTL and how each
survivor was settled.

Draws on the current RTL
------------------------

We ran the three draws again on commit ``01ebf6a``, after the solver's check step lost its
two unreachable branches (commit ``5cebc6b``) and the ``resets`` run gained its exact checks of
the first reads after each reset (commit ``4f6ead8``). The runs ``mut2_default``,
``mut2_seed2`` and ``mut2_seed3`` took 4.5 to 5.5 minutes each on 4 cores::

    signoff run signoff/getxo_ete.toml --only mutants -j 4 --out build/hB/mut2_default
    signoff run signoff/getxo_ete.toml --only mutants -j 4 --seed 2 --out build/hB/mut2_seed2
    signoff run signoff/getxo_ete.toml --only mutants -j 4 --seed 3 --out build/hB/mut2_seed3

The same draws on the working tree before those commits (runs ``mut_default``, ``mut_seed2``
and ``mut_seed3``) had the same survivors. The proofs below used copies of that RTL, which
equals the RTL of ``01ebf6a``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, after ``aa5d06d``
     - All modules, now
     - Control, after ``aa5d06d``
     - Control, now
   * - default
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20
   * - seed 2
     - 28 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20
   * - seed 3
     - 26 of 30
     - 26 of 30
     - 18 of 20
     - 18 of 20

Mutants that sign-off set aside (RAM pins while idle, scan mode) or proved equivalent itself
were redrawn and are not counted. Seed 2's mutant 4, ``ar_core_reset`` stuck at 0 in the
register block, survived before and is now caught by ``test=resets``::

    4,all,caught,test=resets,"rtl/ete_csr.sv:249: u_csr.ar_core_reset stuck at 0 in
      'ar_core_reset | core_in_reset', in the logic of u_csr.window_refused"

Proof method
------------

Each survivor's change was applied by hand to a copy of the RTL in ``build/hB/mutants``, so
that the copy differs from the tree in that one place. ``tools/hooks/prove_mutant.sh`` then
compared the copy with the tree. The script synthesizes both sides and proves each side's RTL
against the other side's netlist, in the equivalence checker's one-way mode from reset, with
both resets held for 8 ``clk`` cycles, both clocks ticking and ``scan_en`` held at 0.
Equivalence needs both directions. The forward proof (original RTL against the mutant's
netlist) runs first, and the backward one only when it passes. Each proof had a budget of 600 s
on 2 threads::

    BUDGET_S=600 THREADS=2 tools/hooks/prove_mutant.sh build/hB/proofs/NAME \
        build/hB/mutants/original.f build/hB/mutants/NAME.f

The checker's mode that resets both designs was tried first. It found the unchanged RTL
unequal to its own netlist at an SRAM write-data pin in the first step, a pin that registers
without a reset drive, so that mode cannot judge a mutant.

A copy that differs from the tree only in a comment passed in both directions in 50 s, so the
pass path works. To see that the script fails on a real difference, we gave it mutant 9 of the
default draw, which the bench catches (``aw_held_next`` stuck at 0 in the ``s_axil_awready``
logic)::

    prove_mutant: forward: NOT EQUIVALENT (exit 1), see .../caught_default_9/forward.txt
    prove_mutant: FAIL: NOT EQUIVALENT, the mutant differs from the original

The checker placed the difference at ``s_axil_awready``, 22 steps after the start of its run.
Mutant 4 of the default draw (``found`` stuck at 0), whose first difference needs a whole
frame, gave no answer after 955 s of search instead.

We also ran each survivor again in ``test=workload`` and ``test=window``, using the bench that
sign-off built for its draw in the first runs (``build/hB/mut_*/mutants/bench0/obj/bench``
with ``+signoff_mutant=N``), to see whether it changes the latency.

Survivors
---------

The proof column gives the verdict line of the script for the forward proof. No forward proof
passed, so no backward proof ran.

.. list-table::
   :header-rows: 1
   :widths: 12 40 20 28

   * - Mutant
     - Change
     - Proof
     - Settled
   * - default 19
     - ``state_q == ENGINE_RUN`` stuck at 1 in the solver's ``can_issue``
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - default 93 (control)
     - ``check_step_q == 3'd2`` stuck at 1 as the load condition of ``mantissa_q[5:3]``
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - default 99 (control)
     - ``frame_info_valid`` inverted as the load condition of the selector's ``info_lo_b_q``
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - default 101 (control)
     - ``load`` inverted as the load condition of the selector's ``result_found_q``
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - seed 2, 4
     - ``ar_core_reset`` stuck at 0 in the register block
     - not run
     - caught by ``test=resets``
   * - seed 2, 26
     - ``pending_q`` stuck at 0 in the divider's operand choice
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - seed 2, 92 (control)
     - ``check_step_q == 3'd0`` stuck at 1 as the load condition of ``exponent_q``
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - seed 2, 99 (control)
     - ``frame_info_valid`` inverted as the load condition of ``info_cx_q``
     - NOT EQUIVALENT (exit 1)
     - open, needs inputs outside the interface
   * - seed 2, 101 (control)
     - ``frame_info_valid`` inverted as the load condition of ``info_up_c_q``
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - seed 3, 13
     - ``clk`` inverted at the clock gate of lane 2
     - NO ANSWER (exit 2)
     - open, read only after the drain
   * - seed 3, 19
     - ``start_lid | start_hyp`` stuck at 0 for the fields of the op register
     - NO ANSWER (exit 2)
     - open, unreachable state
   * - seed 3, 26
     - the op register's ``mask[21]`` inverted in its next value outside reset
     - NOT EQUIVALENT (exit 1)
     - caught by ``make check-solver``
   * - seed 3, 29
     - ``broadcast_v`` is 4 instead of 0 while no point is valid
     - NO ANSWER (exit 2)
     - open, unread value
   * - seed 3, 104 (control)
     - ``best_q.m != '0`` stuck at 1 in ``begin_now``
     - NOT EQUIVALENT (exit 1)
     - caught by ``make check-solver``
   * - seed 3, 107 (control)
     - ``s3_valid_q`` stuck at 1 in the enable of the ingest sum clock gate
     - NO ANSWER (exit 2)
     - open, power only

Why the checker gave no answer
------------------------------

The checker proves two designs equal by finding a relation between their registers. For the
unchanged RTL against its own netlist it found one at once (21 s for the block, 7 s for the
pass controller alone). The mutants without an answer change a register or an SRAM pin only in
states that the block never reaches after a reset, by the reasons below, and a proof would need
an invariant that rules those states out. The checker found none within 600 s. Two longer tries
at the level of one unit gave no answer either: default 19 on the solver sequencer alone for
1,200 s, and seed 3, 29 on the pass controller alone for 300 s in each direction.

Reasons by survivor
-------------------

These come from reading the RTL, so they are not proofs. Every survivor passed all nine bench
runs in its sign-off draw.

- Default 19. The engine leaves ``ENGINE_RUN`` only through a valid ``OP_END``, and a start
  clears ``op_q.valid``. A valid op outside ``ENGINE_RUN`` is therefore always ``OP_END``, which
  issues in neither design.
- Default 93 and seed 2, 92. The engine enters the check only after every unit has drained,
  so ``coef_q``, and with it ``exponent_q``, stays fixed from the check until the next start.
  The shift lanes then give the same D, E and F in every cycle but check step 1, whose extra
  load is overwritten in step 2, before F is first read in step 4.
- Default 99, seed 2, 99 and seed 2, 101. A frame's centre and lid curves change only in its
  own lid phase. The next frame's lid phase cannot start before this frame's result is loaded,
  because its ``pt_tlast`` beat waits for that load, so capturing them in the other cycles
  gives the same values. The checker's difference for seed 2, 99 lies at ``res_tdata[0]`` after
  6,906 steps, with an incomplete witness. Its inputs hold ``rst_n`` low for single ``clk``
  cycles and tick ``axil_clk`` with nearly every ``clk`` edge, both outside *Getxo-ETE
  Interface*, section Resets and section Clocks. By reading, only a source that changes a
  waiting beat, which section Point stream forbids, lets the next frame's last beat in before
  the load. We replayed the witness inputs on the RTL in Verilator, and the RTL did not follow
  the checker's own outputs for the original (``pt_tready`` differs from step 21), so the trace
  was not confirmed.
- Default 101. The register block samples ``result_found`` one cycle after the load, when the
  mutant holds ``found`` of the cycle before the load. ``found`` is already settled then,
  because ``done_q`` rises two edges after the last score write, through ``scoring_done_q``.
  In a blink frame ``found`` is 0 in both cycles.
- Seed 2, 26. The mutant differs only if ``best_q`` changes while a pivot waits in the
  pending slot. The schedule of a solved system does not depend on its data (*Getxo-ETE
  Specification*, section Solver cycle schedule), and a monitor in the earlier draw counted
  2,351 pending divides in the ordinary, workload and window runs, at each of which ``best_q``
  still held the pending value.
- Seed 3, 13. Every register of lane 2 sits behind that clock gate, so the whole lane runs half
  a cycle early on the same inputs. The pass controller reads the lane's count and word only
  after the fixed drain. In a layout the lane's paths would become half-cycle paths, which no
  RTL simulation shows.
- Seed 3, 19. Starts come only while the engine is idle, where neither ``abort_now`` nor
  ``load_op`` can be true, so the op register keeps its fields in both designs.
- Seed 3, 29. A lane counts only points with ``point_valid`` set, so the v of an empty broadcast
  never reaches a count.
- Seed 3, 107. The stage registers behind the sum gate recompute the values they already hold
  from the held beat register, and the hit flags are 0 once the pipeline has drained, so the
  accumulators add zeros. The change costs power and nothing else.

Latency only
------------

Seed 3, 26 and 104 change the solver's timing. Mutant 26 flips the dependency bit of entry
(3, 3) in every cycle, so some ops wait a cycle longer. Mutant 104 starts a reciprocal of 0 at
a zero pivot, and the engine waits for the divider to drain before it ends the singular
hypothesis. The checker placed the first difference of both at the chip enable of raw buffer
bank 0, 138 steps after the reset, where compaction starts its reads later than in the
original. The latencies from sign-off's mutant bench were:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seed 3, 26
     - Seed 3, 104
   * - ``test=workload``, worst latency (cycles)
     - 18,763
     - 18,786
     - 18,787
   * - ``test=window``, set ``window``
     - 12,985
     - 13,349
     - 13,037
   * - ``test=window``, set ``scores``
     - 18,763
     - 18,784
     - 18,787

Results and window contents matched the model in every run, and ``test=stalls`` with seeds 3
to 8 passed on both mutants as well. The frame latency is given only as a limit, but the
specification gives the solver's schedule exactly (section Measured schedule): 198 cycles for
every solved hypothesis and 71, 96, 109 or 118 for a singular one. ``make check-solver`` now
holds every hypothesis to that schedule, and it fails on both mutants, built from the mutated
copies of the RTL::

    make check-solver CHECK_RTL="$(tr '\n' ' ' < build/hB/mutants/seed3_26.f)"
    SOLVER FAIL worst frame 0:   solved hypothesis 0 took 202 cycles, off the schedule
    make check-solver CHECK_RTL="$(tr '\n' ' ' < build/hB/mutants/seed3_104.f)"
    SOLVER FAIL worst frame 0: singular hypothesis 5 took 131 cycles, off the schedule

Mutant 26 also breaks the budget of 200 cycles. The check is a CI step and one of the own
checks, not a run of sign-off's bench, so sign-off's count of the seed-3 draw stays at 26 of 30.
The same check passed on the copies of default 19 and 93 and seed 2, 26 and 92, and seed 3, 19,
whose solver timing is unchanged.

Tests
-----

We added no test to the top-level testbench. The two survivors that change only the solver's
timing are caught by the schedule check of ``make check-solver`` (above). The test that would
catch each of the other open survivors needs a state that the block cannot reach after a legal
reset or a source that changes a waiting beat, and neither is defined behaviour. These 12
survivors therefore stay open, settled by reading only, as the table says.

Not checked
-----------

- The checker's hint files, which can state an invariant for the proof, were not tried.
- The witness of seed 2, 99 was not confirmed in simulation, as described above.
- At the level of the ingest unit alone, whose inputs are then free, the checker found seed 3,
  107 not equivalent after 28 steps. Its trace raises ``sum_take`` while beats are still in the
  pipeline, which the block never does, so the result was not carried over.
- The full sign-off run was not repeated for this record.
