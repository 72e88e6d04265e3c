Release 1.2: power recovery
===========================

Release 1.2 gates the clock of each SRAM on its own chip enable and adds three register gates,
on the 1.0 outline, floorplan, pins, power grid and locked limits (plan in *Getxo-ETE
Specification*, section Power). It is a new full implementation from synthesis. Run full12 signed
it off with the power goal and recorded it; the figures below are full12's unless a row names
another run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Commit
     - What it showed
   * - p1
     - before ``a884d4a``
     - SRAM gates alone, hung straight on the tree: 42.39 mW, setup +11.1 ps, hold +11.7 ps.
       Failed ``clocks`` (port skew 47.4 ps against 44.5 at ``u_ingest.tready_q``) and
       ``electrical`` (``scan_out[1]`` without a port buffer)
   * - p2
     - before ``a884d4a``
     - register gates added, SRAM gates fed by their own buffers, scan outputs buffered:
       40.66 mW, ``clocks`` and ``electrical`` pass, ``rtl`` ERROR on the prefetch array
   * - p3
     - ``a769ef0``
     - the committed RTL and flow: 28 passed, only ``record`` failed (figures moved)
   * - full12
     - ``a769ef0``
     - ``signoff run signoff/getxo_ete.toml --record``, the signed-off run
   * - idle1
     - ``a769ef0``
     - ``signoff run signoff/getxo_ete_idle.toml --only power``: idle power
   * - mut2_12, mut3_12
     - ``a769ef0``
     - ``--only mutants --seed 2`` and ``--seed 3`` on the 1.2 RTL
   * - d12_N
     - ``a769ef0``
     - ``--only drc --seed N`` draws for the windows of the SRAM gates
   * - rebuild11
     - ``537994d``
     - ``make eco`` in a fresh clone of the 1.1 record commit
   * - m13
     - ``a769ef0``
     - own clock-gate check on a copy with seed 3, mutant 13

Why p1 failed
-------------

The gate cell that can drive the 25 fF macro clock pin (``ICGx8DC``, 34 ps of slew at TT) has a
5.6 fF clock input, five times a leaf buffer's. In p1 the flow hung each gate on the net that
fed the nearest register leaf buffer. Four raw-bank gates landed on one level-4 net driven by a
``BUFx5``, which then carried 38.9 fF, and the leaf of ``u_ingest.tready_q`` behind it arrived
47 ps after the mean of the port registers. The flow now feeds each gate from a copy of that
leaf buffer, the buffer that drove the macro pin in 1.1, so the tree's loads are 1.1's. Port
skew at SS fell to 11.3 ps.

In the same run the last flop of scan chain 1 also drove logic, so ``scan_out[1]`` met logic
without a buffer. Each scan output now has a buffer of its own, placed beside its pin. The scan
order step also starts each chain again from the net that fed its first flop, because placement
repair had replaced one scan input buffer by two inverters.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (workload run, TT)
     - 1.1 (eco2)
     - 1.2 (full12)
     - Plan
   * - ``power_mw``
     - 66.45
     - 40.61
     - 41.4 (goal at most 41.9)
   * - ``macro_power_mw``
     - 48.45
     - 24.39
     - 24.4
   * - ``clock_power_mw``
     - 3.53
     - 3.02
     - 3.5
   * - ``sequential_power_mw``
     - 8.70
     - 7.55
     - 7.6
   * - ``combinational_power_mw``
     - 5.77
     - 5.64
     -
   * - ``leakage_power_mw``
     - 1.23
     - 1.22
     -

The register gates saved 1.7 mW against the planned 1.0 mW, because the plan counted only the
registers' clock pins. The leaf buffers of the 879 newly gated registers now toggle at under
0.1 % of the edges, and the ungated part of the ``clk`` tree fell from 2.04 to 1.47 mW.

By group, from ``python3 scripts/power_table.py --run 1.1=<eco2 folder> --run 1.2=<full12
folder>``:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - 1.1 mW
     - 1.2 mW
     - Difference mW
   * - Raw buffer macros, each
     - 5.153
     - 2.212
     - -2.941
   * - Compacted buffer macros, each
     - 5.165 to 5.175
     - 2.844 to 2.848
     - -2.321 to -2.327
   * - Hypothesis macro
     - 7.155
     - 4.161
     - -2.994
   * - Clock gate cells (38, then 53)
     - 0.022
     - 0.052
     - +0.030
   * - Clock tree, ``clk``, behind gates
     - 1.383
     - 1.410
     - +0.027
   * - Clock tree, ``clk``, ungated
     - 2.039
     - 1.466
     - -0.573
   * - Clock tree, ``axil_clk``
     - 0.090
     - 0.095
     - +0.005
   * - Registers behind gates
     - 4.656
     - 4.658
     - +0.002
   * - Registers on the ungated trees
     - 4.041
     - 2.892
     - -1.150
   * - Hold, repair and port buffers
     - 0.490
     - 0.530
     - +0.040
   * - Combinational cells
     - 5.281
     - 5.113
     - -0.168
   * - Total
     - 66.449
     - 40.609
     - -25.840

Each macro figure holds the locked 2 or 4 mW, which no change moves. A macro's Liberty power is
now its clock energy at the share of edges with an access (2.7 % for a raw bank, 23.4 % for a
compacted bank, 1.0 % for the hypothesis SRAM, as counted by the clock-gate check) plus 0.13 mW
of leakage.

Idle power
~~~~~~~~~~

Run idle1 ran the same power check on the register run (``+test=registers``) from 20 to 760 ns,
after reset and before its first beat (769 ns): both clocks run, the register block serves the
run's first register reads, and no frame is processed. Idle power is 30.59 mW, of which
21.18 mW are macros (20 mW of them the locked figure), 3.05 mW the clock tree, 6.08 mW
registers and 1.24 mW leakage. The registers that still run at every edge (the solver's, the
lanes' and the ingest and compaction control) are most of what is left above the locked figure.

Clock branches of the SRAMs
---------------------------

``python3 scripts/macro_clocks.py`` gives, for each SRAM, the arrival of its gated clock and of the
registers on its worst input and read paths, and the slack at its gate's enable, with 5 % OCV.
Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 12 16

   * - SRAM
     - Macro clock (ps)
     - Launching register (ps)
     - Capturing register (ps)
     - Input slack (ps)
     - Read slack (ps)
     - Enable slack at gate (ps)
   * - raw bank 0
     - 278.7
     - 280.5
     - 237.9
     - 203.9
     - 366.3
     - 145.5
   * - raw bank 1
     - 279.0
     - 282.7
     - 237.9
     - 186.4
     - 366.2
     - 158.8
   * - raw bank 2
     - 280.1
     - 282.7
     - 233.5
     - 240.0
     - 423.5
     - 198.5
   * - raw bank 3
     - 280.6
     - 282.7
     - 233.5
     - 220.3
     - 426.3
     - 192.4
   * - compacted bank 0
     - 301.9
     - 280.8
     - 227.3
     - 153.5
     - 238.2
     - 216.3
   * - compacted bank 1
     - 291.9
     - 280.8
     - 227.3
     - 180.5
     - 251.4
     - 250.8
   * - compacted bank 2
     - 296.3
     - 280.8
     - 236.6
     - 118.1
     - 269.0
     - 242.9
   * - compacted bank 3
     - 296.9
     - 280.8
     - 239.7
     - 94.2
     - 270.5
     - 193.0
   * - hypothesis SRAM
     - 306.2
     - 277.8
     - 236.6
     - 105.7
     - 213.0
     - 148.8

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - SRAM
     - Macro clock (ps)
     - Launching register (ps)
     - Input hold slack (ps)
     - Read hold slack (ps)
   * - raw banks 0 to 3
     - 175.4 to 176.7
     - 128.8 to 129.2
     - 26.8 to 30.8
     - 212.4 to 235.5
   * - compacted banks 0 to 3
     - 176.7 to 182.5
     - 128.2 to 140.5
     - 27.0 to 30.0
     - 217.8 to 235.5
   * - hypothesis SRAM
     - 187.2
     - 125.9
     - 28.2
     - 213.1

At SS the gated branches arrive within 26 ps of the launching registers; at FF they come 35 to
61 ps after them, because the gate is a larger share of the branch there. Hold repair covered
that: the worst hold slack at a macro input is +26.8 ps, against +21 ps in eco2. The worst
enable path into an SRAM gate has 145.5 ps of setup slack (raw bank 0), above the 96 ps of the
p2 layout that the specification quotes.

Timing and other figures
------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 (eco2)
     - 1.2 (full12)
   * - Setup slack, func, SS
     - +25.9 ps
     - +28.2 ps
   * - Hold slack, worst corner
     - +11.4 ps
     - +10.5 ps
   * - Port skew, ``clk`` at SS
     - 31.7 ps
     - 11.3 ps
   * - Worst clock pin slew, TT
     - 31.1 ps
     - 30.8 ps
   * - IR drop, VDD / VSS
     - 1.97 % / 2.30 %
     - 1.35 % / 1.29 %
   * - Synthesized cells
     - 50,306
     - 50,178
   * - Cell area
     - 7,867 um2
     - 7,910 um2
   * - Coverage, lines / branches
     - 100 % / 100 %
     - 100 % / 99.8 % (``rtl/ete_select.sv`` line 199, else arm)
   * - Mutants, default draw
     - 29/30, 17/20
     - 29/30, 17/20

The worst setup path runs inside the solver sequencer (``runs/r12_worst_paths.rst``).
IR drop fell with the macros' power.

Mutant draws
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Draw
     - All (bar 26)
     - Control (bar 14)
     - Survivors
   * - default (full12)
     - 29 of 30
     - 17 of 20
     - 19; 93, 99, 101, as in 1.1
   * - seed 2 (mut2_12)
     - 29 of 30
     - 17 of 20
     - 26; 92, 99, 101, as in 1.1
   * - seed 3 (mut3_12)
     - 26 of 30
     - 18 of 20
     - 13, 19, 26, 29; 104, 107

Seed 3 is at its bar, as in 1.1. Every survivor is one of 1.1's except seed 3, 13, which now
holds the test enable of compacted bank 2's SRAM gate at 1: the macro is clocked at every edge
and the function does not change. Run m13 applied the same fault to bank 2 of both buffers in a
copy, and ``make check-clock-gates`` failed in every run (rule enable, first at edge 2). The
other survivors keep their rows in ``runs/r07_mutants.rst``.

DRC of the SRAM gates
---------------------

A draw judges 50 of the die's 247 windows. Beside full12's default draw we ran ``--only drc
--seed N`` for N from 2 to 19, each with its own ``--out`` (runs d12_N), and ``make drc-cells``
placed the nine SRAM gates and their nine feed buffers in the windows that the draws judged.
Every draw passed::

    draws: 19
    distinct windows judged: 182
    named cells: 18, judged: 15
      not judged: u_raw_buffer.u_bank0.u_clock_gate.u_icg
      not judged: u_raw_buffer.u_bank3.u_clock_gate.u_icg
      not judged: sram_clock_buffer_5

The gates and buffers lie in ten windows along the north edge and one beside the hypothesis
SRAM. Two of them, c01r12 (raw bank 0's gate and its buffer) and c06r12 (raw bank 3's gate),
were judged by none of the 19 draws.

Later draws (release 1.3 work). Run rebuild12 rebuilt this layout from ``a769ef0`` in a folder of
its own (``make gds``: the same DEF and netlist, SHA-256 ``103a7c33…`` and ``459e5687…``), and
further draws ran on it with seeds 20 on, each with its own ``--out`` (runs d12_N). Every draw
passed::

    draws: 40 (seeds 20 to 59)
    distinct windows judged: 199
    c06r12 judged by d37, d49, d54
    c01r12 judged by no draw

Window c06r12, with raw bank 3's gate, was judged by the draws with seeds 37, 49 and 54. Window
c01r12, with raw bank 0's gate and its feed buffer, was judged by none of these 40 further
draws, and stays open. The draw weights windows by their signal wires, and these top-row windows
come up rarely.

From a fresh clone
------------------

Run fresh12 cloned commit ``8911cff`` into a new folder with an empty ``build/`` and ran
``make signoff`` (80 min 27 s on a loaded machine, beside DRC draws). Synthesis and the flow
rebuilt the DEF and the synthesized netlist of full12 byte for byte (SHA-256 ``103a7c33…`` and
``459e5687…``). Sign-off gave::

    SIGNOFF PASS getxo_ete: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with every figure equal to full12's (the record check passed). The lock check had nothing to
judge, because that folder has no lock beside it. The own checks (SLVT, pins, utilization, macro
clocks, stall reach, inlier latency, solver cycles, clock gates and interrupt edges in all ten
runs, scan shift, four-state run) and the view checks passed.

CI
--

The CI test command (``.ci/run``) ran in a fresh clone of commit ``eea890d`` with an empty
``HOME`` (run ci12) and passed 12 of 12 steps in 23 min, with the new ``interrupt-edges`` step,
while DRC draws shared the machine.

Not run or open
---------------

- DRC window c01r12, which holds raw bank 0's gate and its feed buffer, was judged by no draw;
  c06r12 was judged by a later draw (section DRC of the SRAM gates).

- The model of the macros drives ``rd_out`` unknown at an edge without an access. A gated macro
  sees no such edge, so a late read of held data would no longer show as unknown in any run
  (design review, case 36). No monitor for it was written.
- The bench never raises ``scan_en``, so the gates' shift behaviour rests on the cell model and
  the clock-gate check's rule, not on a run.
- The zero-fill arm of the prefetch slots is constant at four lanes and never runs.
