Frame idle branch and mutant seed 3, 27
=======================================

The solver's frame registers run on ``frame_clk`` from ``u_solver.u_frame_gate``, whose enable is
``sum_valid | (state_q != FRAME_IDLE) | rst``. In ``FRAME_IDLE`` the state machine tests
``sum_valid`` (``rtl/ete_solver.sv``, line 164), and the arm without ``sum_valid`` can only run at an
edge that the gate holds back. Coverage therefore reached 611 of 613 branches on the 1.3 RTL. We
proved that arm unreachable, excluded it from coverage with the proof as its reason, and applied
sign-off's seed-3 mutant 27 by hand to see which test catches it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Command
     - Result
   * - fidle
     - ``make prove-frame-idle-branch``
     - EQUIVALENT both ways, 96 s and 82 s, 413 compare points
   * - fidle_open
     - ``make prove-frame-idle-open``
     - NOT EQUIVALENT at ``idle_without_sums`` after 9 s, target passes
   * - cov14
     - ``signoff run signoff/getxo_ete.toml --only coverage``
     - PASS, branches 610 of 611, lines 1,407 of 1,407
   * - m27
     - locked bench, ``make check-solver``, ``check-idle-gates`` and ``check-clock-gates`` on a
       copy of the RTL with mutant 27
     - bench and ``check-clock-gates`` pass every run, ``check-solver`` and ``check-idle-gates``
       fail

Both proofs ran with ``PROOF_OUT=/var/cache/getxo/f3/proofs PROOF_CPUS=2-3`` (two threads, 900 s
limit), coverage with ``--out /var/cache/getxo/f3/cov``, and the mutant in
``/var/cache/getxo/f3/m27``. Every run used the RTL of the working tree at commit ``56b1f74``.

Proof of the frame idle branch
------------------------------

A plain equivalence proof cannot talk about a branch, so ``make frame-idle-copies`` writes two
copies of ``ete_solver`` that differ only in one new output:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Copy
     - Change to ``rtl/ete_solver.sv``
   * - tied
     - output ``idle_without_sums`` driven low
   * - flag
     - output ``idle_without_sums`` from a register in the frame state machine's block, cleared in
       the ``rst`` arm and set in a new ``else`` arm of ``if (sum_valid)`` in ``FRAME_IDLE``
   * - open_tied, open_flag
     - as tied and flag, with the gate enable held at ``1'b1``

The flag sits in the same ``always_ff`` on ``frame_clk`` as ``state_q``, so it is set at exactly
the edges at which the uncovered arm runs, and only ``rst`` clears it. Nothing reads it, so the
flag copy's other registers behave as the RTL's do. The forward proof takes the tied copy as the
golden and the flag copy's netlist as the design, and shows that every run of that netlist from
reset, for every input sequence and every start of the registers without a reset, has the tied
copy's outputs. The tied copy's ``idle_without_sums`` is always 0, so the flag never rises, and
no edge of the frame gate reaches the arm. The backward proof proved the same invariant on the flag
copy's RTL, where it is the golden. The proof holds after an 8-cycle reset with ``scan_en`` held
low, and it rests on the Liberty function of ``ICGx1_ASAP7_75t_R``.

The hints are one line each way (``inv ~flag``), on the netlist side forward
(``tools/hooks/hints/frame_idle_branch.lec``) and on the golden backward
(``frame_idle_branch_backward.lec``), because the flag register exists in only one of the two
designs. A first try without hints was stopped after 3 minutes without an answer. Without a hint
file the hook does not link the golden to ``read.v``. The hook's output::

    prove_mutant: forward: EQUIVALENT (exit 0)
    prove_mutant: forward hints: data only. With them: A read: proved; end: they gave the proof; ...; read B: proved
    prove_mutant: backward: EQUIVALENT (exit 0)
    prove_mutant: PASS: the mutant is equivalent to the original after reset

The control target proves open_tied against open_flag forward with the same hint. With the gate
held open, the first edge after reset without ``sum_valid`` takes the arm, and the checker found
it in 9 s::

    Found difference for PO: idle_without_sums (index 0)
    prove_mutant: forward: NOT EQUIVALENT (exit 1)

``make prove-frame-idle-open`` exits 0 only on that verdict, as ``prove-caught-default-9`` does.

Coverage with the exclusion
---------------------------

The exclusion in ``signoff/getxo_ete.common.toml`` names ``ete_solver`` and the text
``if (sum_valid) begin``. Sign-off matches text against the source line of a point, and both arms
of line 164 carry that line, so the exclusion also takes the ``if`` arm, which the runs reach. No
setting picks the ``else`` arm alone. Sign-off reported::

    exclude/ete_solver/if_(sum_valid)_begin | pass | this exclusion matches 2 points
    lines | pass | 100 % (at least 90), 1407 of 1407 covered
    branches | pass | 99.836 % (at least 90), 610 of 611 covered; not rtl/ete_select.sv:199 (else)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final13
     - cov14
   * - Branches
     - 611 of 613 (99.674%)
     - 610 of 611 (99.836%)
   * - Lines
     - 1,410 of 1,410
     - 1,407 of 1,407
   * - Written exclusions
     - 1
     - 2

The coverage check built only the RTL and the bench and took 72 s on two CPUs. The run also wrote
an export of ``build/getxo_ete/final`` into its ``layout`` folder, which coverage does not read.
The ``else`` arm of ``ete_select.sv`` line 199 stays uncovered and has no exclusion.

Mutant seed 3, 27
-----------------

Run mut3_13 lists mutant 27 as a survivor::

    27,all,survived,,"rtl/ete_solver_seq.sv:512: bit 21 of the value after 'end else if
    (start_lid | start_hyp) begin' inverted in 'if (rst) begin', in the logic of
    u_solver.u_seq.begin_dest (Yosys's $mux, pin A, bit 21 of 74)"

The 74-bit mux is the next value of ``op_q`` without its ``valid`` bit. In that run's mutated
netlist its fields load registers in the layout of ``op_reg_t``, and bit 21 goes to
``op_q.mask[21]``, the ready mask bit of entry (3, 3). Outside reset the engine therefore loads the inverse of that bit's normal next value at
every edge of ``engine_clk``: a held op toggles it, an abort sets it, and a loaded op takes the
inverse of ``gen_op.mask[21]``. We applied it to a copy of ``rtl/`` with three assignments in the op
register's block of ``ete_solver_seq.sv``, one in each arm below ``rst``.

We built the locked bench with the simulator (``--binary --timing``, the bench's timescale and
random initial values) and ran its ten runs with ``+period_ns=0.8``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - final13 cycles
     - Mutant cycles
     - Result
   * - workload
     - 56,947 (latency 18,763)
     - 57,009 (latency 18,786)
     - BENCH PASS
   * - ordinary
     - 442,198
     - 453,906
     - BENCH PASS
   * - stalls, seed 1 and 2
     - 442,946 and 442,774
     - 454,458 and 454,673
     - BENCH PASS
   * - the six others
     - 14,842 to 116,636
     - 15,220 to 119,836
     - BENCH PASS

No run shows a wrong result, and the runs with frames take up to 3% longer. ``make
check-solver`` on the copy fails::

    SOLVER solved    200 cycles  428 hypotheses
    SOLVER solved    205 cycles  972 hypotheses
    SOLVER all 2816 hypotheses  min 72  mean 187.3  max 205, first in set worst, frame 0, hypothesis 2
    SOLVER FAIL 1881 hypotheses took more than 200 cycles

against 198 cycles for every solved hypothesis in the last run on the unchanged RTL
(``build/getxo_ete/checks``). ``make check-idle-gates`` also fails, although every run ends in
IDLE GATES PASS. The case ``stall_held_load`` is reached 0 times against 5 on the unchanged RTL,
because the longer solves move the passes away from the bench's stalls. That is a missing case,
not a fault seen by the monitor. ``make check-clock-gates`` passes all ten runs.

Seed 3, 27 is therefore caught by ``make check-solver`` and survives the locked bench, which is
all that sign-off's count runs. The bench would catch it with a bound on the solver schedule (198
cycles a solved hypothesis, one length per pivot for a singular one) or on the workload latency
of 18,763 cycles, in place of the 20,000-cycle limit.

Not run
-------

- ``check-latency``, ``check-pass-stalls``, ``check-interrupt-edges``, ``check-xprop`` and the
  gate-level runs were not run on the mutant, since they watch the lanes, registers and reset,
  not the solver's op register.
- The proof covers function mode only. With ``scan_en`` high the gate opens at every edge and the
  arm can be reached, which the bench never does.
- The other survivors of mut3_13 were not run again.
