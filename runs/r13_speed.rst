Release 1.3: 1.25 GHz speed grade
=================================

Release 1.3 runs ``clk`` at 800 ps and ``axil_clk`` at 1,600 ps with the corner, OCV,
uncertainties and port budgets of release 1.2, and adds three idle clock gates (plan in
*Getxo-ETE Specification*, section Speed grade). It is a new full implementation from synthesis
on the 1.0 outline, floorplan, pins, power grid and locked limits. The figures below are run
final13's unless a row names another run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Commit
     - What it showed
   * - trial13
     - ``4fe34e7`` with the constraints at 800 ps
     - the 1.2 RTL and flow laid out at 800 ps: no failing endpoint, setup +18.6 ps, hold
       +10.4 ps, 43.53 mW on the workload and 31.99 mW idle (``--only timing`` and ``power``)
   * - lanes3, lanes5
     - ``965b55f`` with ``NUM_LANES`` set
     - workload latency of the 1.3 RTL at three and five lanes: 24,770 and 15,857 cycles
   * - t13
     - ``225ba4b``
     - first layout of the 1.3 RTL, synthesized at 800 ps: setup +18.6 ps, hold +12.2 ps,
       41.64 mW (``--only timing,power``)
   * - full13
     - ``fe81967``
     - the same layout, ``--record``: SIGNOFF PASS 28. ``make check-util`` failed: the netlist
       started at 55.28% utilization, above 54.5%
   * - t13b
     - ``8be3977``
     - synthesis at 889 ps, layout at 800 ps: setup +9.4 ps, hold +6.9 ps, 41.20 mW
   * - final13
     - ``8be3977``
     - the same layout, ``signoff run signoff/getxo_ete.toml --record``: the signed-off run
   * - idle13
     - ``8f51ad8``
     - ``signoff run signoff/getxo_ete_idle.toml --only bench,placement,power,goals``: 23.51 mW,
       goals pass
   * - grade889
     - ``b2942a3``
     - ``make signoff-889``: the 1.3 layout judged at 889 ps, SIGNOFF PASS 28, recorded
   * - release13
     - ``b2942a3``
     - ``--release`` on the final13 layout: SIGNOFF PASS 29
   * - d13_N
     - ``8be3977``
     - ``--only drc --seed N`` draws for the windows of the SRAM gates
   * - mut2_13, mut3_13
     - ``8c0969f``
     - ``--only mutants --seed 2`` and ``--seed 3`` on the 1.3 RTL
   * - fresh13
     - ``8f51ad8``
     - ``make signoff`` in a fresh clone with an empty ``build/``: same DEF and netlist as
       final13, SIGNOFF PASS 28, every own and view check passes
   * - rebuild12
     - ``a769ef0``
     - ``make gds`` in a fresh clone of the 1.2 design commit
   * - m15
     - ``8c0969f``
     - ``make check-clock-gates`` on a copy with seed 2, mutant 15 applied
   * - ci13
     - ``8c0969f``
     - CI test command (``.ci/run``) in a fresh clone with an empty ``HOME``: 12 of 12 steps in
       17 min 16 s

Trial and attempts
------------------

The trial (run trial13) laid out the unchanged 1.2 RTL at 800 ps and met every endpoint. The
worst paths of six units lay within 6 ps of each other, from +18.6 ps in compaction to +24.9 ps
in the solver engine (`endpoint slack by unit, trial13 <r13_unit_slack_trial13.rst>`_), and the
flow closed them with sizing at 9.7% SLVT. No RTL change for timing was needed, so the RTL work
of 1.3 went into power: the lanes, the solver engine and the solver's frame registers stop their
clocks outside a frame.

- Attempt 1 (t13, full13). The 1.3 RTL synthesized at 800 ps gave SIGNOFF PASS with 41.64 mW and
  +18.6 ps. Synthesis had sized the logic for 800 ps by its own estimate (52,224 cells against
  50,178 in 1.2), and the netlist started at 55.28% of the core, so ``make check-util`` failed
  against its 54.5%.
- Attempt 2 (t13b, final13). Synthesis keeps 1.2's clock of 889 ps, and the repair after
  placement and after the tree takes the layout to 800 ps. The netlist starts at 54.35%
  (50,484 cells). The flow's report after placement resizing read -94.6 ps and after global
  route +8.5 ps, and sign-off measured +9.4 ps at SS and +6.9 ps at FF. Every check and goal passes, and the
  workload power fell to 41.20 mW because fewer cells were sized up.

No violation was left after routing, so no ECO stage was run. The margins are thinner than 1.2's
(+9.4 ps setup against +28.2 ps, +6.9 ps hold against +10.5 ps).

Final figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2 (full12, 889 ps)
     - 1.3 (final13, 800 ps)
   * - Setup slack, func, SS / TT / FF
     - +28.2 / n.r. / n.r. ps
     - +9.4 / +164.8 / +238.9 ps
   * - Setup slack, shift, SS
     - +2,222.0 ps
     - +2,226.5 ps
   * - Hold slack, func, SS / TT / FF
     - n.r. / n.r. / +10.5 ps
     - +27.0 / +14.2 / +6.9 ps
   * - Hold slack, shift, FF
     - +10.5 ps
     - +6.9 ps
   * - SLVT share of cells
     - 9.3%
     - 11.95%
   * - Synthesized cells (sign-off count)
     - 50,178
     - 50,484
   * - Placed cells, without fill
     - n.r.
     - 55,058
   * - Hold buffers
     - 1,316
     - 1,619 (1,190 on SRAM inputs)
   * - Utilization, start / final
     - 54.2% / 58.7%
     - 54.35% / 59.11%
   * - ``clk`` latency at the port registers, SS
     - n.r.
     - 258.2 ps
   * - Port skew, ``clk`` at SS (limit 5% of the period)
     - 11.3 ps (44.5)
     - 30.5 ps (40), at ``u_ingest.beat_valid_q``
   * - Worst clock pin slew, TT
     - 30.8 ps
     - 33.2 ps
   * - IR drop, worst rail
     - 1.35 %
     - 1.33 %
   * - Workload power, TT
     - 40.61 mW
     - 41.20 mW
   * - Idle power, TT
     - 30.59 mW (idle1)
     - 23.51 mW (idle13)

n.r.: not recorded for that run. Endpoint slack by unit, with each unit's worst path and the
worst slack of each port group, is in `endpoint slack by unit, final13
<r13_unit_slack_final13.rst>`_. The worst setup paths are the compaction write index into
compacted bank 1's address (+9.4 ps, 17 cells, of which 11 are hold buffers that the macro
input needs at FF), the lanes' first products (+17.9 ps) and the solver's op generator (+19.9 ps). The worst
port path is the point stream input (``pt_tvalid`` to the register block's busy flag, +24.0 ps
against its 311 ps budget). The five worst paths of each check and the hold buffers by class are
in `worst paths of final13 <r13_worst_paths.rst>`_.

Clock branches of the SRAMs
---------------------------

``python3 scripts/macro_clocks.py --run <final13 folder> --sdc constraints/getxo_ete_func.sdc``
gives each SRAM's gated clock against the registers that launch and capture its paths, in ps,
and the slack of its input, read and gate-enable paths, with 5 % OCV:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - SRAM
     - Macro clock SS
     - Launch SS
     - Capture SS
     - Input setup
     - Read setup
     - Enable setup
     - Input hold FF
     - Enable hold FF
   * - raw bank 0
     - 304.6
     - 312.1
     - 235.7
     - +86.6
     - +255.3
     - +43.2
     - +36.5
     - +147.1
   * - raw bank 1
     - 305.1
     - 312.1
     - 235.7
     - +164.5
     - +253.6
     - +54.8
     - +35.1
     - +144.3
   * - raw bank 2
     - 302.9
     - 289.9
     - 236.4
     - +40.5
     - +325.7
     - +170.2
     - +37.6
     - +136.3
   * - raw bank 3
     - 303.8
     - 289.9
     - 236.7
     - +262.6
     - +319.6
     - +157.2
     - +36.7
     - +140.7
   * - compacted bank 0
     - 293.3
     - 283.2
     - 231.6
     - +17.8
     - +173.4
     - +231.9
     - +30.6
     - +115.5
   * - compacted bank 1
     - 294.6
     - 280.9
     - 231.6
     - +9.4
     - +170.7
     - +231.9
     - +27.9
     - +83.5
   * - compacted bank 2
     - 298.1
     - 280.9
     - 235.6
     - +123.1
     - +205.7
     - +50.3
     - +33.7
     - +153.6
   * - compacted bank 3
     - 299.6
     - 276.3
     - 235.9
     - +143.5
     - +205.2
     - +213.8
     - +24.5
     - +117.0
   * - hypothesis SRAM
     - 300.4
     - 276.7
     - 235.9
     - +34.4
     - +167.6
     - +163.7
     - +39.2
     - +112.1

At SS each gated branch arrives within 24 ps of its launching registers. The enable slack at the
gates of raw bank 0 and compacted bank 2 fell to +43.2 and +50.3 ps at 800 ps, from +145.5 ps
or more in full12; the enables come from the port arbitration of each buffer. Hold at the macro
inputs rests on the 1,190 hold buffers that the flow places on the SRAM input paths.

Power
-----

``python3 scripts/power_table.py --run 1.2=<full12 folder> --run 1.3=<final13 folder>`` groups the
instance power of each sign-off run. The workload, 1.2 at 889 ps against 1.3 at 800 ps:

========================================================  ======  ======  =============
Group                                                     1.2 mW  1.3 mW  Difference mW
========================================================  ======  ======  =============
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)   2.848   2.929         +0.080
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)   2.846   2.927         +0.080
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)   2.844   2.924         +0.080
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)   2.846   2.929         +0.083
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)     4.161   4.164         +0.004
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)       2.212   2.221         +0.009
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)       2.212   2.221         +0.009
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)       2.212   2.221         +0.009
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)       2.212   2.221         +0.009
Clock gate cells                                           0.052   0.061         +0.009
Clock tree, axil_clk, ungated                              0.095   0.122         +0.026
Clock tree, clk, behind gates                              1.410   2.051         +0.641
Clock tree, clk, ungated                                   1.466   0.586         -0.880
Registers behind clock gates                               4.658   6.629         +1.970
Registers on the ungated axil_clk tree                     0.115   0.128         +0.013
Registers on the ungated clk tree                          2.777   0.555         -2.222
Hold buffers (hold*)                                       0.051   0.094         +0.043
Repair buffers and inverters                               0.469   0.567         +0.097
Port buffers                                               0.010   0.012         +0.001
Combinational cells                                        5.113   5.639         +0.527
Fill, decap and tap cells                                  0.000   0.000         +0.000
Total                                                     40.609  41.200         +0.591
========================================================  ======  ======  =============

The lanes, the engine and the frame registers now sit behind gates, so their registers moved from
the ungated rows to the gated ones. Against the trial's 43.53 mW at 800 ps the gates saved
1.89 mW on the workload (run t13, the plan's estimate was 1.82 mW), and the smaller netlist of the
889 ps synthesis another 0.44 mW. The plan gave 41.7 mW and the goal is 42.2 mW.

Idle, with both clocks running and no frame: the register run from cycle 23 to cycle 855, 20 to
760 ns at 889 ps in run idle1 and 18.4 to 684 ns at 800 ps in run idle13:

========================================================  ======  ======  =============
Group                                                     1.2 mW  1.3 mW  Difference mW
========================================================  ======  ======  =============
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)   2.129   2.129         +0.000
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)   2.136   2.137         +0.001
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)   2.129   2.129         +0.000
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)   2.129   2.129         +0.000
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)     4.136   4.137         +0.001
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)       2.129   2.129         +0.000
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)       2.129   2.129         +0.000
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)       2.129   2.129         +0.000
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)       2.129   2.129         +0.000
Clock gate cells                                           0.031   0.030         -0.001
Clock tree, axil_clk, ungated                              0.096   0.122         +0.026
Clock tree, clk, behind gates                              1.456   0.164         -1.292
Clock tree, clk, ungated                                   1.466   0.586         -0.880
Registers behind clock gates                               3.343   0.398         -2.945
Registers on the ungated axil_clk tree                     0.115   0.128         +0.013
Registers on the ungated clk tree                          2.619   0.552         -2.067
Hold buffers (hold*)                                       0.088   0.102         +0.014
Repair buffers and inverters                               0.032   0.042         +0.011
Port buffers                                               0.037   0.042         +0.005
Combinational cells                                        0.135   0.163         +0.028
Fill, decap and tap cells                                  0.000   0.000         +0.000
Total                                                     30.592  23.505         -7.087
========================================================  ======  ======  =============

Idle power fell by 7.09 mW against 1.2 at 889 ps and by 8.48 mW against the trial at 800 ps. The
plan gave 24.3 mW and the goal is 24.8 mW. What remains above the locked 20 mW is the macros'
Liberty power (1.2 mW), the register block and the other ungated registers, the ungated part of
the ``clk`` tree and leakage.

At 889 ps
---------

Run grade889 judged the final13 layout with ``signoff/getxo_ete_889.toml`` (``make
signoff-889``): the constraints at 889 and 1,778 ps through ``CLK_PERIOD_PS``, the design's clock
targets at the same periods and the workload at ``+period_ns=0.889``. It gave SIGNOFF PASS, 28
passed, and was recorded under its own name.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at 889 ps
     - 1.2 (full12)
     - 1.3 layout (grade889)
   * - Setup slack, func, SS
     - +28.2 ps
     - +98.4 ps
   * - Hold slack, FF
     - +10.5 ps
     - +6.9 ps
   * - Port skew, ``clk`` at SS (limit 44.5 ps)
     - 11.3 ps
     - 30.5 ps
   * - Workload power, TT
     - 40.61 mW
     - 39.18 mW
   * - IR drop, worst rail
     - 1.35 %
     - 1.29 %

One layout therefore serves both grades. Hold does not depend on the period, so it is the same
+6.9 ps in both runs. The first run of this configuration failed check ``sdc``, because it still
read the 800 ps clock targets from ``design.json``, and check ``record``, which had no row for it
yet; ``make signoff-889`` now writes a copy of the
design file with the 889 ps targets. Idle power at 889 ps was not measured.

Mutant draws
------------

Sign-off's default draw (final13) and the draws with seeds 2 and 3 (runs mut2_13, mut3_13) on
the 1.3 RTL:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Draw
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - default
     - 29 of 30
     - 17 of 20
     - 19; 93, 99, 101
   * - seed 2
     - 28 of 30 (1 set aside)
     - 17 of 20
     - 15, 26; 92, 98, 100
   * - seed 3
     - 27 of 30
     - 18 of 20
     - 13, 19, 27; 104, 106

Every draw clears its bar. Most survivors carry the text of the survivors listed in the record
of the mutant draws (``runs/r07_mutants.rst``), under the same or a shifted number, and keep the
status given there; their proofs were not run again on the 1.3 RTL. Two are new:

- Seed 2, 15 inverts the test enable of the new engine gate, so that gate is open at every edge
  in function. The function does not change, only the power. Run m15 applied the same change to a
  copy: ``make check-clock-gates`` failed in all ten runs (rule enable, first at edge 12).
- Seed 3, 27 inverts one bit of the op register's next value outside reset. Its text is that of
  1.2's seed 3, 26, which ``make check-solver`` caught; it was not applied to the 1.3 RTL.

DRC of the SRAM gates
---------------------

A draw judges 50 of the die's 247 windows. Beside final13's default draw we ran ``--only drc
--seed N`` for N from 2 on, each with its own ``--out`` (runs d13_N), one or two at a time beside
the other runs, and ``make drc-cells`` placed the nine SRAM gates and their nine feed buffers in
the windows that the draws judged. Every draw passed::

    draws: 28 (the default and seeds 2 to 19 and 25 to 33)
    distinct windows judged: 194
    named cells: 18, judged: 15
      not judged: u_raw_buffer.u_bank0.u_clock_gate.u_icg
      not judged: u_raw_buffer.u_bank3.u_clock_gate.u_icg
      not judged: sram_clock_buffer_5

The gates keep 1.2's places, so the two windows that no draw judged are again c01r12 (raw bank
0's gate and its feed buffer) and c06r12 (raw bank 3's gate), in the top row. On the 1.2 layout
seed 37 judged c06r12, and c01r12 was still unjudged after 40 further draws (record of release
1.2). On the 1.3 layout 28 of the 40 draws ran before the release was recorded, and both windows
stay open.

From a fresh clone
------------------

Run fresh13 cloned commit ``8f51ad8`` into a new folder with an empty ``build/`` and ran ``make
signoff`` (50 min 24 s, beside other runs). Synthesis and the flow rebuilt final13's DEF and
synthesized netlist byte for byte (SHA-256 ``9b220bff…`` and ``0c5e5b9b…``). Sign-off gave::

    SIGNOFF PASS getxo_ete: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check passing against final13's figures. The lock check had nothing to judge,
because that folder has no lock beside it; ``signoff lock`` passes on the checkout. The idle
configuration passed its power check and goals, and the own checks (SLVT, pins, utilization,
macro clocks, stall reach, inlier latency, solver cycles, clock gates, interrupt edges, idle gates
and pass stalls in all ten runs, scan shift, four-state run) and the view checks passed.

Run rebuild12 cloned ``a769ef0``, the design commit of release 1.2, into a new folder with an
empty ``build/`` and ran ``make gds``: it wrote full12's DEF and synthesized netlist byte for
byte (``103a7c33…`` and ``459e5687…``). That rebuild also carries the further DRC draws of the
1.2 record.

Not run or open
---------------

- The margins are thinner than 1.2's: setup +9.4 ps at SS on the compaction write index into
  compacted bank 1 (11 of its 17 cells hold buffers), hold +6.9 ps at FF on the AXI4-Lite read
  address, port skew 30.5 of 40 ps. No ECO stage was needed and none was run.
- DRC windows c01r12 and c06r12, which hold two SRAM gates and one feed buffer, were judged by no
  draw (section DRC of the SRAM gates).
- The branch of the solver's frame state machine that stays in ``FRAME_IDLE`` without sums is not
  reached any more, because the frame gate is closed there (branch coverage 611 of 613).
- The survivors of the three mutant draws are open as listed in the record of the mutant draws,
  and their proofs were not run again on the 1.3 RTL. Seed 3, 27 was not applied to the 1.3 RTL.
- Idle power at 889 ps was not measured.
- The bench never raises ``scan_en``, so the new gates' shift behaviour rests on the cell model and
  the scan shift check of the final netlist.
