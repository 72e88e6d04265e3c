Sign-off of the reviewed layout
===============================

Run full5 is the sign-off run of the layout rebuilt from synthesis after the review of the full4
layout. The RTL is that of commit ``5cebc6b`` (the solver without its dead threshold
saturation and M_F sign arm), and the flow adds the fixed outline and the scan order after the
clock tree. The bench is that of commit ``4f6ead8``, with the exact first reads after each reset.
The run was made with ``signoff run signoff/getxo_ete.toml --record`` and wrote
``runs/signoff.csv``. Its last lines::

    PASS  drc          3 of 3 items passed, 976 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
            note: 24927 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1063 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_latency_cycles=18763 synth_cells=50253 die_area_um2=22151 core_area_um2=20647
      cell_area_um2=7863.6 wire_length_um=3.2849e+05 power_mw=66.444 period_ns=0.889
      setup_slack_ns=0.025945 hold_slack_ns=0.011203 timed_endpoints=33162 exceptions=2
    SIGNOFF PASS getxo_ete: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 50 of the die's 247 windows, which is how the sign-off command samples a die
of this size. The other 197 windows were not judged in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full4
     - full5
   * - Setup slack, ``func``, SS
     - +31.2 ps
     - +25.9 ps
   * - Hold slack, FF
     - +10.0 ps
     - +11.2 ps
   * - Synthesized cells (sign-off's count)
     - 50,186
     - 50,253
   * - Placed cells
     - 55,056
     - 53,585
   * - Hold buffers
     - 2,125
     - 825
   * - Cell area
     - 7,981 um²
     - 7,864 um²
   * - Die
     - 182.28 x 121.53 um
     - 182.28 x 121.53 um (22,151 um²)
   * - Clock arrival at the port registers, SS, ``clk`` / ``axil_clk``
     - 252 / 255 ps
     - 255 / 263 ps
   * - Skew over all registers, SS
     - 32.5 ps
     - 41.0 ps
   * - Static IR drop, VDD / VSS
     - 1.96% / 2.28%
     - 1.97% / 2.30%
   * - Power, workload run
     - 66.8 mW
     - 66.4 mW
   * - Latency, workload run
     - 18,763 cycles
     - 18,763 cycles
   * - Mutants caught, all / control
     - 29/30, 17/20
     - 29/30, 17/20

Setup slack fell by 5.3 ps, within the record check's 2% of the period. The worst path of full5
runs from ``coef_q[16]`` to ``exponent_q[6]`` in the solver sequencer, 23 cells deep, and its
capture clock arrives 54 ps before its launch clock in the flow's final report, as the gated
branch of its start point came out late in this tree. The scan order did not cause it, because the same netlist laid out without
the scan order step reached +14.2 ps by the flow's own report against +18.4 ps with it (record
`scan order <r08_scan_order.rst>`_).

Hold buffers by class
---------------------

Classes as ``scripts/worst_paths.py`` gives them, on the final netlists of both runs.

.. list-table::
   :header-rows: 1

   * - Class
     - full4
     - full5
   * - Scan shift within ``clk``
     - 1,263
     - 87
   * - SRAM inputs
     - 622
     - 428
   * - Between the clocks
     - 10
     - 15
   * - Input port to register
     - 109
     - 155
   * - Functional within ``axil_clk``
     - 90
     - 79
   * - Functional within ``clk``
     - 20
     - 52
   * - Scan input port to SI
     - 11
     - 9
   * - Total
     - 2,125
     - 825

The SRAM inputs now take half of the hold buffers. The macros' Liberty asks for 50 ps of hold
on every input, the same at every corner, which no reordering can remove.

Worst paths
-----------

The five worst setup paths at SS in both modes and the five worst hold paths at FF are listed in
`worst paths of run full5 <r09_worst_paths.rst>`_, which ``scripts/worst_paths.py`` writes from
this run's timing reports and final netlist. In ``func`` the worst setup paths are deep logic in
the solver sequencer and the ingest and compaction multipliers, all with 26 to 29 ps to spare. In
``shift`` the worst is the half cycle through the lockup latch, with over 2 ns left. The worst
hold paths at FF are two ports with a zero minimum input delay (11.2 ps) and scan shifts from
output to SI within a leaf (12.5 ps and up).

Own checks
----------

``make checks`` passed on this layout (run checks5): SLVT 10.3% of 53,585 cells, the north pins
in order, starting utilization 54.2% and final 58.5% by the check's count, 2,328 lane and 50
broadcast registers reached by the stall, 9 cycles from point read to inlier decision, 198 cycles
for the largest hypothesis, all eight chains shifted without error, and no unknown control output
in the four-state reset run.
