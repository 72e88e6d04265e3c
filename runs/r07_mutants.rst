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
     - proved equivalent with invariants (``make prove-seed2-92``)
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
     - caught by ``make check-clock-gates`` (rule edge)
   * - seed 3, 19
     - ``start_lid | start_hyp`` stuck at 0 for the fields of the op register
     - NO ANSWER (exit 2)
     - proved equivalent with invariants (``make prove-seed3-19``)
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
     - caught by ``make check-clock-gates`` (rule hold)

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


The clock-gate check
--------------------

Two mutants of sign-off's seed-3 draw survived every bench run because nothing
looked at the clock gates (*Mutant draws and their survivors*, section
Survivors). In seed 3, 13 ``clk`` is inverted at the clock gate of lane 2, so
the whole lane runs on the falling edge. In seed 3, 107 ``s3_valid_q`` is stuck
at 1 in the enable of the ingest sum gate, which holds that gate open. Both
give the same results at the ports, so the top-level testbench cannot see them.

We added ``tb/clock_gates_tb.sv`` and ``make check-clock-gates``. The bench
instantiates the unchanged top-level testbench, so its stimulus and result
checks all run, and watches the 38 gates through hierarchical references: the
beat and sum gates of ingest, the parameter and pipe gates of compaction, the
four lane gates and the 30 matrix entry gates of the solver. At every ``clk``
edge it applies four rules:

- edge: a gated clock rises only at the time of a rising ``clk`` edge, and at
  most once a cycle,
- enable: it rises only when the gate's enable was high in the low phase
  before the edge, or ``rst`` or ``scan_en`` was,
- hold: it does not rise at an edge at which the gate must be closed,
- load: it rises at every edge at which the gate must be open.

The open conditions come from the new subsection Clock gates of the
specification. They are computed from the stream handshake, the frame start,
``compact_start``, the raw read requests, ``stall_q`` and the solver
scoreboard's written entries, not from the enables. A run fails when a rule is
broken, when a gate rises fewer than ``+gate_min_rises`` times outside reset
(default 1), when no core reset is seen, or when the top-level testbench counts
an error. The last line is ``CLOCK GATES PASS`` or ``CLOCK GATES FAIL`` with the
first violation. The make target runs all nine plusarg sets of the bench list
in ``design.json`` and fails when any log does not end in ``CLOCK GATES PASS``.

Results
~~~~~~~

The mutated copies were written by ``mutants/make_mutants.py`` into
``mutants/seed3_13`` and ``mutants/seed3_107``. Each differs from ``rtl/`` in
one line. For seed 3, 13 the inversion is made on the ``clk`` port of lane 2 in
``ete_pass_ctrl``, which is equivalent because the lane's ``clk`` feeds only its
clock gate. For seed 3, 107 ``s3_valid_q`` is replaced by ``1'b1`` in the sum
gate enable, its only reader. The commands were::

    make check-clock-gates CHECK_OUT=build/hG/checks_original
    make check-clock-gates CHECK_OUT=build/hG/checks_seed3_13 \
        CHECK_RTL="$(tr '\n' ' ' < build/hG/mutants/seed3_13.f)"
    make check-clock-gates CHECK_OUT=build/hG/checks_seed3_107 \
        CHECK_RTL="$(tr '\n' ' ' < build/hG/mutants/seed3_107.f)"

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - RTL
     - Bench runs
     - Check
     - First violation
   * - ``rtl/``
     - 9 of 9 pass
     - 9 of 9 pass
     - none
   * - seed 3, 13
     - 9 of 9 pass
     - 9 of 9 fail
     - lane 2 gate, rule edge, at clk edge 1
   * - seed 3, 107
     - 9 of 9 pass
     - 9 of 9 fail
     - sum gate, rule hold, at clk edge 12, the first edge after reset

The lines for ``+test=workload``::

    rtl/        +test=workload: CLOCK GATES PASS
    seed 3, 13  +test=workload: CLOCK GATES FAIL 56178 violations, first at time 0.445 ns,
                clk edge 1, gate u_pass_ctrl.g_lane[2].u_lane.u_clock_gate, rule edge:
                rose at 0.890 ns, not at the rising clk edge
    seed 3, 107 +test=workload: CLOCK GATES FAIL 54353 violations, first at time 10.235 ns,
                clk edge 12, gate u_ingest.u_sum_gate, rule hold: opened in a cycle in
                which its registers must hold

The other eight runs of each mutant fail with the same first violation. On the
unchanged RTL the gate with the fewest rises outside reset is the parameter
gate, which opens once a frame (3 times in ``test=workload``, 2 in
``test=overflow``, 42 in ``test=stalls``). The lane gates were closed at 960
edges of ``test=workload`` and 11,520 of each ``test=stalls`` run, which are the
stall cycles, and the sum gate was closed at 54,354 of the 56,946 edges of
``test=workload``.

The failure paths that no mutant reaches were run once by hand on the binary of
the unchanged RTL. ``+test=overflow +gate_min_rises=100000`` ended in
``CLOCK GATES FAIL gate u_ingest.u_beat_gate rose 514 times outside reset, fewer
than 100000``. ``+test=workload +cases=/nonexistent`` ended in ``CLOCK GATES
FAIL the main bench reported 4 errors``. ``timeout 1`` on ``+test=stalls
+seed=1`` left the log without a verdict line, so the target's grep fails.

Run times
~~~~~~~~~

Verilator builds the bench in 72 s on 2 threads for the unchanged RTL, and in
74 and 75 s for the two mutants built side by side. The nine runs take 0.15 s
(``test=overflow``) to 3.8 s (``test=ordinary``), 15.4 s together. The runs
``test=workload``, ``test=stalls +seed=1``, ``test=resets`` and
``test=window`` take 0.6, 3.6, 1.1 and 0.75 s. The whole target took 85 s on
the unchanged RTL and 91 to 94 s on the mutants.

Not checked
~~~~~~~~~~~

- ``scan_en`` stays low in every bench run, so the scan allowance of the rules
  was never exercised.
- The check runs on the RTL with the behavioural gate model in
  ``tests/models``, in two-state simulation, and not on a netlist.
- The entry gates of the solver are held to the scoreboard's written bits, and
  the lane and parameter gates to ``stall_q`` and ``compact_start``, which also
  drive their enables. These rules catch a change of the enable logic but not a
  wrong ``stall_q`` or ``compact_start``, which the top-level testbench covers.
- The edge just before the bench's ``$finish`` is not judged.
- Sign-off's mutant check was not run again. The check is one of the own
  checks and not a run of sign-off's bench, so sign-off's count for the seed-3
  draw stays at 26 of 30.


Invariant proofs
----------------

The ten survivors below had no answer, or a difference outside the interface rules, from the
one-way proofs in ``build/hB``. We gave the equivalence checker the invariants that the reasons
state, at the level of the unit that holds the mutant or of its parent, and ran each proof with
a limit of 900 s on two CPUs. Seed 3, 19 and seed 2, 92 are now proved equivalent in both
directions. The other eight are still open, and every attempt is listed here.

How the hints are given
~~~~~~~~~~~~~~~~~~~~~~~

``tools/hooks/prove_mutant.sh`` takes a hint file in ``HINTS`` (and ``HINTS_BACKWARD`` where the
backward proof needs other lines). ``tools/hooks/expand_hints.py`` puts it into the synthesis
stages of the side whose netlist is proved. The golden RTL is linked first to ``read.v``, the
stage that still holds every register of the text, and the hint's ``inv`` and ``map`` lines
belong to that link. The stages then lead to the netlist as in a plain proof. Register bits that
nothing reads get a ``map`` line onto their namesake, because the checker cannot pair them
otherwise. The checker proves every line that it uses, so a wrong invariant costs time and can
never make a pass. Each run is pinned with ``taskset`` (``CPUS``), since the checker starts more
workers than its thread count, and an outer ``timeout`` turns an overrun into NO ANSWER.

The mutated copies are written by ``scripts/survivor_mutants.py``. They are byte for byte the
copies in ``build/hB/mutants``. ``scripts/proofs.mk`` holds one target for each proof below.

The hint path was seen to fail where it must:

- Caught default 9 (``aw_held_next`` stuck at 0) on ``ete_csr``, with the true invariant that
  ``s_axil_awready`` and ``aw_held`` are never both set, ended NOT EQUIVALENT after 3 s, with the
  difference at ``s_axil_awready``.
- Seed 3, 19 on ``ete_solver_seq`` alone, where a start may arrive while the engine runs, ended
  NOT EQUIVALENT after 9 s at ``load_index[0]``. The same mutant passes one level up, where the
  frame control starts the engine only while it is idle, so that assumption is what the proof
  rests on.

The first three rounds of hints failed for reasons of form and say nothing about the mutants:
register names written straight into an ``inv`` line are refused (``A is not defined``), and
the golden's registers that synthesis merged or dropped had no partner in the netlist. Linking
to ``read.v`` removed the second problem.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Mutant
     - Level
     - Invariant given
     - Verdict and state
   * - seed 3, 19
     - ``ete_solver``
     - ``done`` implies the engine is idle, and outside ``FRAME_LID`` and ``FRAME_HYPOTHESES``
       the engine is idle with ``done`` low
     - EQUIVALENT both ways, 38 s and 39 s. Proved.
   * - seed 2, 92
     - ``ete_solver``
     - no ``MUL_SOLVE`` tag in the multiplier stages during the check, and ``exponent_q`` equals
       the largest nonzero coefficient exponent plus 8 whenever ``check_step_q`` is not 0
     - EQUIVALENT both ways, 38 s and 39 s. Proved.
   * - default 19
     - ``ete_solver_seq``, ``ete_solver``
     - a valid op outside ``ENGINE_RUN`` is ``OP_END`` (with the frame invariants of seed 3, 19
       in the third try)
     - NO ANSWER in 900 s, each try. Open.
   * - default 93
     - ``ete_solver_view``
     - those of seed 2, 92, and while a checked hypothesis is live the upper mantissas equal the
       shift lane values and the mutant's copy
     - NO ANSWER in 900 s. Open.
   * - seed 3, 29
     - ``ete_pass_ctrl``
     - each lane's v-dependent stage registers agree where that stage's ``valid_q`` bit is set
     - NO ANSWER in 900 s, two tries. Open.
   * - seed 2, 26
     - ``ete_solver``
     - ``best_q`` equals ``pending_value_q`` while ``pending_q`` is set
     - NO ANSWER in 900 s, invariant not shown. Open.
   * - seed 2, 99
     - ``getxo_ete_env``
     - frame order across ingest, compaction, solver and selector, with the point source held
     - NO ANSWER in 900 s (33,086 of 33,104 step goals). Open.
   * - default 99, seed 2, 101
     - none
     - same as seed 2, 99 with ``lo_b`` and ``up_c`` (hint files written)
     - not run. Open.
   * - default 101
     - none
     - none
     - not run. Open.

Proved survivors
~~~~~~~~~~~~~~~~

Seed 3, 19 needs only that the engine is never started while it runs, which ``ete_solver``
guarantees. The checker proved the two frame invariants together with the equivalence, so the
assumption is proved at the parent level in the same run::

    TOP=ete_solver CLOCKS=clk RESET="rst: 1" HELD="scan_en: 0" THREADS=2 BUDGET_S=900 CPUS=4-5 \
      HINTS=tools/hooks/hints/seed3_19.lec \
      sh tools/hooks/prove_mutant.sh build/hP/proofs/seed3_19_solver \
      build/hP/mutants/original.f build/hP/mutants/seed3_19.f
    prove_mutant: forward: EQUIVALENT (exit 0)
    prove_mutant: forward hints: data only. With them: A read: proved; end: they gave the proof; ...; read B: proved
    prove_mutant: backward: EQUIVALENT (exit 0)
    prove_mutant: PASS: the mutant is equivalent to the original after reset

Seed 2, 92 loads ``exponent_q`` in every cycle. The coefficients do not change during the check,
because no solve result is in flight then, so every load gives the value that step 0 loaded. The
same command with ``TOP=ete_solver`` and ``HINTS=tools/hooks/hints/seed2_92_solver.lec`` gave
EQUIVALENT in both directions. The checker's verdict line for both was::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run
    starts from a reset, 8 ticks of clk: rst=1; the golden powers up in whatever state serves;
    unset_registers: chosen_after_reset; control_rule: off

The same invariants on ``ete_solver_seq`` alone gave NO ANSWER in 900 s (below), so we keep the
parent-level proof.

Open survivors
~~~~~~~~~~~~~~

Default 19. On ``ete_solver_seq`` and on ``ete_solver`` the checker proved every goal of the
induction step of the first link (9,826 and 11,044 goals), then searched again with a weaker
pairing and ran out of time::

    A read, step: 11044 of 11044 goals proved; A read, step again: storage cells of A with no
    partner, in no map or inv line: ...; 9756 of 11044 goals proved
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...; no-proof no relation between the registers was found

The step with the hint closes, so the invariant is inductive, but the run gives no verdict and
the survivor stays open.

Default 93. The mantissa registers ``mantissa_q[5:3]`` of the mutant differ from the original's
while no hypothesis is live, and ``hyp_word`` shows them after a start of the next lid solve.
The pass controller reads ``hyp_wr_data`` only under ``hyp_wr_en`` (``sram_wdata`` in
``ete_pass_ctrl``), so the proof runs on ``tests/ete_solver_view.sv``, which masks the output in
the same way. That masking was read from the RTL and was not proved. The checker proved 11,009
of 11,062 step goals, left the mantissa invariants undecided and found one goal false under its
second pairing. The hint writes the shift lanes with ``>>>`` on 24-bit words, and we did not
check that the hint language reads that as the RTL does.

Seed 3, 29. With conditional equalities alone, the checker still paired ``v_stage2_q`` by name
and found bit 2 false (12,498 of 12,502 goals). A ``map`` line that gives the mutant's
``v_stage2_q`` as ``valid_q[0] ? v_stage2_q : 4`` of the original was then false in a state
where ``rst`` rises while a point is valid, because the lane captures that point's v with
``valid_q[0]`` cleared. On ``ete_pass_ctrl`` a one-cycle ``rst`` is a legal input, so no map of
the current state alone describes the mutant there. A proof needs a wrapper that holds ``rst``
as the reset rules do, or an extra register in the hint.

Seed 2, 26. The reason rests on timing: a pending pivot starts on the divider within 12 cycles,
before the first candidate of the next column can reach ``best_q``. That is not inductive in
``best_q`` and ``pending_value_q`` alone. An invariant that ties the divider's ``count_q`` to the
candidate tags in the multiplier and subtractor stages would be needed. The checker reported exactly that::

    not shown from the inv lines, which are too weak or want more time: next(~pending | best == pending_value)

Seed 2, 99, default 99 and seed 2, 101. The selector's copy of ``cx``, ``lo_b`` or ``up_c`` is
only read at the load, and the solver changes these values only in ``FRAME_LID``. The invariants
in ``tools/hooks/hints/seed2_99.lec`` state that ``pending_q`` of the selector covers the time
from the end of a frame's lid phase to its load, that no new sums or ``pt_tlast`` beat reach the
ingest meanwhile, that compaction is idle outside ``FRAME_COMPACT``, and that the mutant's copy
equals the solver output while ``pending_q`` is set after the first compaction cycle. They hold
only for a source that holds a waiting beat, which ``tests/getxo_ete_env.sv`` enforces at the
top-level ports. The checker proved 33,086 of the 33,104 step goals in 900 s and left
the frame-order invariants themselves undecided, so the survivor stays open. A longer budget,
or proving the frame-order lines on the unchanged design first and then the mutant with them,
would be the next attempt. The first try was refused because of an unread-register map line
for a register that ``read.v`` does not name. ``expand_hints.py`` now leaves such registers out.

Default 101. ``result_found`` is read by the register block only at ``result_event``. A proof
needs the frame-order invariants of seed 2, 99 and the pass controller's order of results and
``scoring_done``. No hint was written.

Not checked
~~~~~~~~~~~

- The masking of ``hyp_wr_data`` assumed for default 93 was not proved on ``ete_pass_ctrl``.
- Default 99, seed 2, 101 and default 101 were not run. No test was added, because none of the
  open survivors was shown to change behaviour at the ports within the interface rules.
- The proofs ran on the RTL of commit ``01ebf6a``, which equals the tree's ``rtl/`` at the time.
- The repository version of the targets was run once from the working tree, with
  ``PROOF_OUT=build/hP/mk`` and ``build/hP/mk2``. ``make -f scripts/proofs.mk prove-survivors``
  passed both proofs in both directions, and ``prove-caught-default-9 prove-seed3-19-alone``
  ended NOT EQUIVALENT for both, as it must (make exit 0 each). The open targets were not run
  again after the last hook changes.


Where the survivors stand
-------------------------

Of the fourteen survivors of the three draws, seed 2, 4 and seed 3, 26 and 104 were caught
earlier, seed 3, 13 and 107 are caught by ``make check-clock-gates``, and seed 3, 19 and seed 2,
92 are proved equivalent. Eight stay open with the attempts above: default 19, 93, 99 and 101,
and seed 2, 26, 99 and 101 and seed 3, 29. The own check and the proofs do not change sign-off's
count, which runs only the top-level bench, so the seed-3 draw stays at 26 of 30.


Draws on the release 1.2 RTL
----------------------------

Release 1.2 adds nine SRAM gates and six register gates, so sign-off drew its three sets again on
the RTL of commit ``a769ef0`` (runs full12, mut2_12 and mut3_12):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Draw
     - All
     - Control
     - Survivors
   * - default
     - 29 of 30
     - 17 of 20
     - 19; 93, 99, 101
   * - seed 2
     - 29 of 30
     - 17 of 20
     - 26; 92, 99, 101
   * - seed 3
     - 26 of 30
     - 18 of 20
     - 13, 19, 26, 29; 104, 107

Every survivor has the text of its 1.1 namesake, apart from seed 3, 13. That mutant now holds
the test enable of ``u_compact_buffer.u_bank2.u_clock_gate`` at 1, so the macro is clocked at
every edge and only the power changes. Run m13 made the same fault on bank 2 of a copy of the
point buffer (both buffers, since they share the module) and ran ``make check-clock-gates``: every
run failed, the first violation at edge 2 with rule enable on ``u_raw_buffer.u_bank2.u_clock_gate``.
The other survivors keep their rows above, so the same eight stay open. The seed-3 draw sits on
its bar of 26 of 30 in sign-off's count, as in 1.1. The proofs of the rows above were not run
again on the 1.2 RTL.
