Mutant draws and their survivors
================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. The
default draw passed from the first bench, but two other draws, made with ``--seed 2`` and
``--seed 3`` to probe the bench, fell short of the bar of 26 of 30.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - default
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20
   * - seed 2
     - 25 of 30
     - 28 of 30
     - 16 of 20
     - 17 of 20
   * - seed 3
     - 23 of 30
     - 26 of 30
     - 16 of 20
     - 18 of 20

The bench gained the ``extremes`` and ``scores`` case sets and late configuration writes in
the registers run (commit ``aa5d06d``). Each new test was seen to fail on the mutants that it
targets. Seed 3 now sits exactly on its bar.

Survivors that remain, with the reason that no port shows them. None of these was proved;
the reasons come from reading the RTL.

- seed 2, ``ar_core_reset`` stuck at 0 in the register block: it shows only on a window read
  taken within two ``axil_clk`` cycles after the core leaves reset, where the interface
  allows SLVERR or OKAY. Listed in ``signoff/pending``.
- default 19, seed 3 19 and 26 (solver op register): the op register is always reloaded
  before it is used.
- control 93 and seed 2 92 (solver check step): the inputs are constant for the whole check.
- control 99 and 101, default and seed 2 (selector): the next frame's lid solve cannot start
  before this frame's result is loaded, and the found flag has settled by then.
- seed 3 13 (a lane one half cycle early): the count is read only after the drain.
- seed 3 29: invalid points never reach the inlier counter.
- control 104 (a begin on a zero pivot) and 107 (an ingest clock gate held open): believed
  harmless, not checked in detail.
- seed 2 26 (pending divide operand): a monitor counted 2,351 pending divides over the
  ordinary, workload and window runs, and the operand never differed; this is not a proof.
