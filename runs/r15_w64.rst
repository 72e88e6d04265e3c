Release 1.5: derivative getxo_ete_w64 on 256x64 macros
=======================================================

Release 1.5 is a derivative of release 1.4.1 whose raw and compacted point buffers are two
``fakeram_256x64`` macros each, with a held register for an even point written alone and a pair
register for port A's odd point. It keeps 1.4.1's function, ports, clocks, modes, budgets, outline
and pins. The plan is *Getxo-ETE Specification*, section Derivative W64 (1.5), and its review is in
the design review, cases 89 to 117. The figures below are run final15's unless a row names another
run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Commit
     - What it showed
   * - base15
     - ``1f19807``
     - ``make gds`` of release 1.4 into a new build folder with the flow and checks taking the
       macros from ``SRAM_MACROS``: synthesized netlist, DEF and final netlist of final14 byte for
       byte (SHA-256 ``0c5e5b9b…``, ``65744299…``, ``52bee6ff…``)
   * - freshw64
     - ``0b187fb``
     - ``make signoff-w64`` from a fresh clone with an empty ``build/``, 98 minutes: final15's DEF and
       synthesized netlist rebuilt byte for byte (SHA-256 ``f939e731…``, ``77961b9b…``), SIGNOFF
       PASS with 28 passed, the idle goal, the view record and view checks, the hand-off set and
       every own check but one pass. ``make w64-lef-pins`` failed because a clean checkout holds no
       1.4 LEF to compare with. Fixed at ``d40bca2`` (the check builds the 1.4 views first); in the
       same clone the fixed check then passed (332 pins), as did ``make check-w64-buffer``, which
       the failure had kept from running
   * - freshw64b
     - ``d40bca2``
     - ``make signoff-w64`` from another fresh clone with an empty ``build/``: 7,479 s, exit 0. The same DEF and synthesized netlist (``f939e731…``, ``77961b9b…``), SIGNOFF
       PASS with 28 passed, the idle goal (23.53 mW), every own check (the LEF pin check built the
       1.4 views for its reference and passed, 332 pins), the view checks and the hand-off set
   * - ci15, ci15b
     - ``ec078cb``, ``d7279ff``
     - the CI test command (``.ci/run``) in a fresh clone with an empty ``HOME``: ci15 passed 19 of
       20 steps (``w64-flow-placement`` failed, its constraint check counting nine macros), ci15b
       after the fix 20 of 20 in 939 s
   * - fresh15
     - ``8918b87``
     - ``make signoff`` from a fresh clone with an empty ``build/``: 1.4 and 1.4.1 rebuilt byte for
       byte (final14's and eco141's DEF and netlists), both configurations SIGNOFF PASS (28 and 29
       passed), both idle goals, own and view checks of both layouts pass, 11,007 s
   * - w64s900, w64s920, w64s950
     - ``8918b87``
     - synthesis of the derivative at 900, 920 and 950 ps: cell area 11,173, 11,127 and 11,049 um²
       against 11,211 um² at 889 ps
   * - w64p889, w64p920
     - ``8918b87``
     - the flow from each netlist: starting utilization 54.71% and 54.30%, final 59.78% and
       59.57%, worst setup by the router's timing +13.2 and +11.4 ps. The derivative is
       synthesized at 920 ps
   * - trial15a
     - ``8918b87``
     - ``signoff run signoff/getxo_ete_w64.toml``: every check passed but record, which had no row
       yet
   * - final15
     - ``8d5e0ae``
     - ``signoff run signoff/getxo_ete_w64.toml --record``: SIGNOFF PASS, 28 passed
   * - idle15
     - ``8d5e0ae``
     - ``signoff/getxo_ete_w64_idle.toml``, bench, placement, power and goals: 23.53 mW, goal
       passed
   * - release15
     - ``41fb653``
     - ``--release``: SIGNOFF PASS, 29 passed
   * - review15
     - ``0a7075b``
     - review of the plan and the buffer RTL (design review, cases 89 to 117), directed test of
       the buffer (``make check-w64-buffer``)
   * - checks15
     - ``f32216e``
     - ``make w64-checks`` on final15's layout: every check passes. Clock gates, SRAM reads,
       idle gates and interrupt edges in 12 of 12 bench runs; macro clocks 5 of 5; SLVT 12.55%;
       utilization 54.30% and 59.57%; 8 chains and 8,262 flops shift without error; inlier
       latency 9 cycles; solver 198 cycles; LEF pins equal to 1.4's (332 pins). On the workload
       the raw macros open at 1,536 edges each and the compacted ones at 13,545 and 13,524
   * - views15
     - ``ec078cb``
     - ``make w64-views-record W64_SIGNOFF_REPORT=build/signoff/final15/report.json``, ``make
       w64-views-check`` and ``make w64-views-handoff``: the views of final15 pass their checks,
       and the hand-off set names the cell ``getxo_ete_w64``
   * - d15_N
     - ``41fb653``
     - DRC draws of the final layout with ``--seed N`` (39 draws, seeds 2 to 44 less those
       left unclaimed): every draw passes with no violation. With final15's own draw, 40 draws
       judged 2,000 window files, 198 of the die's 247 windows (``make w64-drc-die``)

Plan against layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Placed (final15)
   * - macros
     - four ``fakeram_256x64``, one ``fakeram_256x128``, 4,213.4 um²
     - the same
   * - raw pair, compacted pair
     - x = 3.02 to 54.50 um and 90.57 to 142.05 um, tops 0.012 um below the core edge
     - the same (``w64/flow/floorplan.tcl``)
   * - starting utilization
     - at most 54.5%
     - 54.30% (synthesis at 920 ps; 54.71% at 889 ps)
   * - final utilization
     - about 59 to 60%
     - 59.57% by ``make check-util``, 59.96% by sign-off's count
   * - workload power
     - 39.56 mW, at most 40.0 mW
     - 39.67 mW
   * - idle power
     - 23.50 mW, at most 23.78 mW
     - 23.53 mW (idle15)
   * - latency
     - 18,763 cycles
     - 18,763 cycles
   * - macro accesses on the workload
     - raw 3,072, compacted 27,072 less the held samples
     - raw 3,072, compacted 27,069 (``make check-w64-buffer`` and the clock-gate monitor of
       checks15)
   * - spares
     - 56 clusters, two AO22 and two AOI21 in each register cluster
     - 56 clusters, 982 cells, 1.66% of the cell area; 10 ``AO22x1_R`` and 10 ``AOI21x1_R``

The placement follows the data flow as planned. Ingest stands under the raw pair, compaction fills
the 36 um between the pairs, the pass controller and the lanes take the east half under the
compacted pair and beside the hypothesis SRAM, and the selector sits between compaction and the
lanes. The solver takes the south-west and the south centre, as in the base.

.. image:: ../doc/floorplan_units_w64.png
   :width: 100%

Power against 1.4.1
-------------------

``scripts/power_table.py`` splits both runs' instance reports
(``runs/r15_power_workload.rst``). The macros' Liberty internal power falls from 3.574 to
1.833 mW and their leakage from 1.161 to 0.645 mW. The locked macro figure is 20 mW in both.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - eco141 mW
     - final15 mW
     - Difference mW
   * - macros, locked figure included
     - 24.758
     - 22.499
     - -2.259
   * - clock tree and gates
     - 3.252
     - 3.261
     - +0.009
   * - registers
     - 7.487
     - 7.528
     - +0.041
   * - hold, repair and port buffers
     - 0.589
     - 0.733
     - +0.144
   * - combinational cells
     - 5.643
     - 5.646
     - +0.003
   * - total
     - 41.729
     - 39.667
     - -2.063

Leakage in all falls from 1.242 to 0.731 mW. The repair buffers gain 0.14 mW, because the
slower synthesis leaves more repair to placement. Idle power falls from 23.98 mW (idle141) to
23.53 mW (idle15), nearly all of it the leakage of the four macros fewer.

Timing
------

Setup is +17.7 ps at SS (a lane multiplier) and hold +7.4 ps at FF (ingest), against 1.4.1's
+20.5 and +7.7 ps. The worst setup paths are in ``runs/r15_worst_paths.rst`` and the slack of
every unit in ``runs/r15_unit_slack_final15.rst``. By unit, the worst slack moves as below
(``scripts/unit_slack.py`` on eco141 and final15).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Setup eco141
     - Setup final15
     - Hold eco141
     - Hold final15
   * - lanes
     - +20.5
     - +17.7
     - +11.8
     - +11.7
   * - solver engine
     - +22.4
     - +18.7
     - +9.9
     - +11.4
   * - ingest
     - +22.0
     - +19.4
     - +10.6
     - +7.4
   * - solver frame
     - +28.9
     - +22.2
     - +13.5
     - +14.7
   * - compaction
     - +24.2
     - +23.6
     - +12.2
     - +10.7
   * - pass controller
     - +79.4
     - +59.1
     - +12.7
     - +13.7
   * - compacted buffer
     - +119.9
     - +70.1
     - +20.7
     - +16.0
   * - raw buffer
     - +138.7
     - +99.4
     - +21.8
     - +18.2
   * - register block
     - +100.3
     - +78.3
     - +7.7
     - +8.9

The buffers lose slack but keep 70 ps or more. Their paths now run through the held and pair
index compares into each macro's address and chip enable (design review, case 115). The table of
``scripts/macro_clocks.py`` (``runs/r15_macro_clocks_final15.rst``) gives each macro's input and
enable setup at SS and input hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM
     - Input setup, SS
     - Gate enable setup, SS
     - Input hold, FF
   * - ``u_raw_buffer.u_bank0``
     - +140.9
     - +99.4
     - +18.2
   * - ``u_raw_buffer.u_bank1``
     - +189.7
     - +115.8
     - +18.3
   * - ``u_compact_buffer.u_bank0``
     - +125.9
     - +119.1
     - +23.2
   * - ``u_compact_buffer.u_bank1``
     - +70.1
     - +87.5
     - +23.6
   * - ``u_pass_ctrl.u_hyp_sram``
     - +59.1
     - +121.3
     - +28.2

The layout has 760 hold buffers against 1.4.1's 487. Port skew of ``clk`` is 8.1 ps at SS and the
clock skew over all registers 30.7 ps. IR drop is 1.52% (10.6 mV).

Lines from final15::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  goals        5 of 5 items passed
  figures: bench_latency_cycles=18763 synth_cells=50113 die_area_um2=22151 ... power_mw=39.667
    period_ns=0.8 setup_slack_ns=0.0177 hold_slack_ns=0.007365
  SIGNOFF PASS getxo_ete_w64: 28 passed

Mutants and tests
-----------------

Mutants caught are 29 of 30 and 16 of 20 control mutants (bars 26 and 14). Survivors 19, 94, 100
and 102 are mutants of the base's RTL, which the record of the mutant draws lists. Survivor 108
holds the raw buffer's ``pair_valid_q`` at 0, so every odd raw point goes to its macro. The
function is unchanged and only the access count grows, so the locked bench cannot see it.
The derivative's own clock-gate monitor catches it: with
``tests/faults/w64_pair_never_valid.patch`` (the pair register never valid, in both buffers),
``make check-clock-gates`` on the derivative's sources fails in 12 of 12 bench runs, first at the
raw buffer's macro 0 (``rule hold: opened at an edge without an access to its macro``; 52,122
violations in the workload run). The survivor count of sign-off's mutants check stays as it is,
because sign-off does not run the own checks.

Not run or not checked
----------------------

- The bench never raises ``scan_en``. The held and pair gates' shift behaviour rests on the cell
  models and the scan shift simulation of ``make w64-checks``.
- Sign-off's DRC judges 50 of the 247 windows in a draw. After 40 draws, 49 windows were never
  judged: c00r00, c00r09 to c00r12, c01r00, c01r09 to c01r12, c02r00, c02r11, c02r12, c03r00,
  c04r09, c04r10, c04r12, c05r10, c05r11, c07r12, c10r00, c10r08 to c10r12, c13r12, c14r08,
  c14r10 to c14r12, c15r00, c16r00, c17r00 to c17r08, c18r00 to c18r02, c18r04, c18r06 to c18r08.
  Nearly all of them lie over the four buffer macros (columns 0, 1, 4, 5, 10 and 14 of the top
  rows), over the hypothesis SRAM on the east edge (columns 17 and 18) or on the die's south edge.
  How sign-off picks the windows of a draw was not examined. The macros are empty in the GDS, so these
  windows hold mostly the macros' halos, straps and the pin wiring at their edges.
- The macros have a typical timing view only, so every figure that rests on them is an estimate.
