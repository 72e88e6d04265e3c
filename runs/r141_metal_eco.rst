Release 1.4.1: the overflow interrupt as a metal-only ECO
=========================================================

Release 1.4.1 adds the overflow interrupt (*Getxo-ETE Interface*, section Interrupt) to the routed
database of release 1.4 with spare cells only. The plan is *Getxo-ETE Specification*, section
Release 1.4.1: overflow interrupt, and its review is in the design review, cases 69 to 88. The
figures below are run eco141's unless a row names another run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Commit
     - What it showed
   * - t14c_eco
     - trial layout t14c, RTL part of the patch
     - first pass of the ECO stage: 45 spares, 112 nets, ``--only
       frozen,equiv,structure,routing,lvs,slack,goals,design`` passed all but the goals that need
       the bench
   * - eco141
     - ``4dee5a7``
     - ``make eco`` on final14: the first assignment left 3 router violations (end-of-line spacing
       on M2 between two cone inputs at the pins of ``spare_g0203_ao22x1_0``); the second,
       without that AO22 and the inverter beside it, routed with none. ``signoff run
       signoff/getxo_ete_eco.toml --record``: SIGNOFF PASS, 29 passed
   * - release141
     - ``4dee5a7``
     - ``--release`` of the ECO configuration: SIGNOFF PASS, 30 passed
   * - review141
     - ``4dee5a7``
     - review of the plan on the patched RTL and the eco141 layout (design review, cases 69 to 88)
   * - views141, checks141
     - ``4dee5a7``
     - ``make views-eco``, ``make checks-eco`` and ``make views-check-eco`` on the ECO layout: every
       own check passes with the patched monitors (11 runs each; overflow pending rose at V + 1
       45 times, pending 159 and blink pending 82 times), and every view check passes
   * - d141_2 to d141_21
     - ``4dee5a7``
     - DRC draws of the ECO layout, seeds 2 to 21, each with its own ``--out``: all clean
   * - idle141
     - ``4dee5a7``, eco141 layout
     - idle power of the ECO layout with the patched testbench, ``signoff/getxo_ete_eco_idle.toml``
       with ``--only bench,placement,power,goals``: 23.98 mW, goal passed

Rebuild from a fresh clone
--------------------------

Run fresh141 cloned ``58a9269`` into a new folder with an empty ``build/`` and ran ``make signoff``
(121 minutes beside other runs). Synthesis, the flow and the ECO stage rebuilt final14's and
eco141's files byte for byte (SHA-256): 1.4 DEF ``65744299…`` and netlist ``0c5e5b9b…``, 1.4.1 DEF
``6eeeea0d…`` and patched netlist ``a38e3e7c…``; the ECO again took two attempts. Both sign-off
configurations gave SIGNOFF PASS with their record checks passing against the figures of eco141
and final14, the idle goal passed (23.97 mW), and the own checks and view checks of both layouts
passed. Run ci141 ran the CI test command in another fresh clone with an empty ``HOME``: 13 of 13
steps in 14 minutes, the ECO configuration's lock, design and bench checks among them.

Frozen figures
--------------

Sign-off's frozen check compared the ECO layout with the 1.4 DEF (``build/getxo_ete/final``) and
kept ports, pins, pin order, outline, placement, base layers and clock tree:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 153 s
    PASS  goals        10 of 10 items passed, 0 s
    goals cells_added 0 (at most 0)
    goals cells_removed 0 (at most 0)
    goals cells_resized 0 (at most 0)
    goals cells_moved 0 (at most 0)
    goals nets_rerouted 113 (at most 130)
    SIGNOFF PASS getxo_ete_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 113 nets are those that the edit touched: 41 new nets (the outputs of the used spares), 46
existing nets that gained or lost a pin, 22 tie nets that lost a pin and the 4 scan nets that leave
the used spare flops. Every other net's wiring is the same in the DEF, byte for byte. The new wiring
lies on M2 to M7; M1 appears only under the pin vias, and sign-off's M1 wire length stays 0. M8,
M9 and their vias do not change.

Equivalence (``equiv``) proved all 8,040 registers' next states, 173 outputs and 483 macro inputs
of the ECO netlist equal to the synthesized patched sources. The patched testbench passed all 11
runs (``bench``, 15 of 15 items) and the gate-level runs (``gatesim``, 22 of 22).

Spares used
-----------

The cones map onto 41 gates and 4 flops, each on the spare named in
``runs/r141_spares_table.rst``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Kind
     - Used
     - Nearest unused one to ``u_csr.irq_pending``
   * - NOR2
     - 11
     - ``spare_g0303_nor2x1_1``, 6.8 um
   * - AO22
     - 8
     - ``spare_g0403_ao22x1_0``, 19.4 um
   * - INV
     - 8
     - ``spare_i0_invx2_1``, 3.8 um
   * - NAND2
     - 7
     - ``spare_i0_nand2x1_0``, 0.8 um
   * - AOI21
     - 7
     - ``spare_g0403_aoi21x1_0``, 18.2 um
   * - AOI22, OAI21, XOR2, BUF
     - 0
     - ``spare_i0_aoi22x1_0`` 1.9 um, ``spare_i0_oai21x1_0`` 2.0 um, ``spare_i0_xor2x1_0`` 3.2 um,
       ``spare_i0_bufx4_0`` 0.4 um
   * - scan flop, ``clk``
     - 2
     - ``spare_i0_flop_core_1``, 1.4 um
   * - scan flop, ``axil_clk``
     - 2
     - ``spare_i0_flop_register_2``, 0.6 um

The gates come from eleven clusters, the four beside the interrupt register and the register block
first. Every AO22 and AOI21 within 18 um of the interrupt register is now used, so a further change
of that size would reach farther. The plan for the next base therefore asks for two AO22 and two
AOI21 in each register cluster (*Getxo-ETE Specification*, section Release 1.4.1).

``doc/eco_metal.png`` (``make eco-image RUN=eco141``) draws the used spares and the rerouted nets on
the layout. The long wires to the west edge are existing nets of the AXI4-Lite port registers that a
spare now reads.

Timing against 1.4
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 (final14)
     - 1.4.1 (eco141)
   * - Setup slack, SS, func
     - +20.5 ps
     - +20.5 ps (the same lane multiplier path)
   * - Hold slack, FF
     - +7.8 ps
     - +7.7 ps (the same AXI read address path)
   * - Worst setup and hold through a used spare
     -
     - +83.2 ps into ``irq`` at SS, +19.5 ps into ``overflow_clear_seen`` at FF (review141, case 79)
   * - Port slack, interrupt, setup and hold
     - +175.0 and +59.1 ps
     - +173.2 and +58.9 ps
   * - Port slack, AXI4-Lite out, setup
     - +328.1 ps
     - +309.7 ps
   * - Power, workload, TT
     - 41.726 mW
     - 41.729 mW
   * - Wire length
     - 335,718 um
     - 336,669 um

The five worst paths of each check are those of final14 (``runs/r141_worst_paths.rst`` against
``runs/r14_worst_paths.rst``), and the slack by unit and port is in
``runs/r141_unit_slack_eco141.rst``. The AXI4-Lite outputs lost 18 ps of setup (328.1 to
309.7 ps) although no port net was rerouted. Run axi141 traced it to the nets between two read-data registers and their port buffers, which the ECO rerouted to a spare AO22 (record of run axi141). The worst slew in the block is now on ``_017395_``,
which a spare reads, 278 ps against 320 ps at SS (case 87).

Mutants and coverage
--------------------

Coverage of the patched sources: lines 1,416 of 1,416, branches 610 of 611, with the two written
exclusions. The default mutant draw on the patched sources caught 28 of 30 and 17 of 20 control
mutants. The survivors 19, 94, 100 and 102 are release 1.3's default survivors 19, 93, 99 and 101
(the numbers moved by one with the patch). Survivor 24 (``op_q[70]`` stuck at 1 in the solver's draw
compare) was proved equivalent in run final14 on the same solver RTL; in eco141 the proof gave no
answer, so the draw counts it as a survivor. It is listed, and no test was changed for it.

DRC of the changed layout
-------------------------

A draw judges 50 of the 247 windows. Sign-off's default draw of eco141 and the draws with seeds 2
to 21 ran until ``make drc-windows`` found every used spare and every new or changed wire statement
inside a judged window; the loop stopped there, after 21 of the 40 draws allowed. Every draw
passed::

    draws: 21
    distinct windows judged: 186
    cells added: 0, changed: 0, removed: 0, spares taken into use: 45
    nets changed: 113 (72 rerouted, 41 added, 0 removed)
    new or changed routing statements: 2808
    windows that hold a change: 36, judged: 36
    changes in windows that no draw judged: 0

Idle power
----------

Idle power of 1.4.1 is judged by ``signoff/getxo_ete_eco_idle.toml``, which takes the ECO layout,
the patched design and testbench, the window of the 1.4 idle configuration (register run, cycles 23
to 855, 18.4 to 684 ns at 800 ps) and its goal of 24.8 mW. The patched register run differs from
the 1.4 one only in the IRQ_ENABLE mask that it expects. Simulated at 800 ps, it takes its first
point beat at cycle 874 (699.6 ns), the same edge as the 1.4 testbench, so the window still holds
no frame. Run idle141 ran the configuration as ``make signoff`` runs the 1.4 idle configuration:

.. code-block:: text

    PASS  placement    4 of 4 items passed, 14 s
    PASS  bench        15 of 15 items passed, 54 s
    PASS  power        4 of 4 items passed, 237 s
            note: activity is counted from 18.4 to 684 ns of the run's 24912
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_latency_cycles=18763 die_area_um2=22151 core_area_um2=20647 cell_area_um2=8029.1 power_mw=23.977
    SIGNOFF PARTIAL getxo_ete_eco_idle (not signed off): 4 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

The goal item reads ``power_mw 23.977 (at most 24.8)``. By group, from ``scripts/power_table.py``
on runs idle14 and idle141 (``runs/r141_power_idle.rst``), only two groups move by more than
rounding:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - idle14 (mW)
     - idle141 (mW)
     - Difference (mW)
   * - Clock tree, ``clk``, ungated
     - 0.883
     - 0.884
     - +0.002
   * - Combinational cells
     - 0.162
     - 0.163
     - +0.001
   * - Macros (locked figure included)
     - 21.176
     - 21.176
     - 0.000
   * - Total
     - 23.974
     - 23.977
     - +0.004

The four spare flops that the ECO uses were clocked and in the chains in 1.4 already, so the
registers and the ungated tree count the same 659 registers in both runs. The extra 0.004 mW is
switching power. Of it, 0.002 mW is in clock buffers (``clkbuf_1_0__f_clk`` and
``clkbuf_leaf_45_clk`` the largest), whose nets now see the rerouted wires beside them, since the
tree's own wiring is that of 1.4. The used spare cells add 0.0007 mW and other logic cells the rest.

Not run or not checked
----------------------

- The review's directed test of ``ete_csr`` is kept as ``make check-csr-interrupt``, which
  ``make checks-eco`` runs (design review, cases 69 to 77, 80 and 81). Its top-level run
  ``+test=review141`` is not kept.
- No bench run raises ``scan_en``; the used spare flops' shift is covered by ``make check-scan`` on
  the ECO netlist.
- Run idle141 judged only the bench, placement, power and goals checks, as the 1.4 idle run does,
  and its figures are not recorded in ``runs/signoff.csv``. That the idle window holds no frame
  rests on a simulation of the register run at 800 ps, which no check repeats.
