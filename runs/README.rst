Runs
====

Each row is one run of the flow or of the sign-off command on the full design, at four lanes up to run
ci151, at five lanes (level ``getxo_ete_l5``) from run synth16 to d16_N, and on the level that each row
names from run rr142 on.
Slacks are at the SS corner unless noted; hold is the worst over the corners that the run
timed. Area is the standard-cell area without macros. Records of the runs that decided
something are linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth1
     - before ``d9a1adc``
     - synthesis
     - -145 (ideal clocks)
     - -29,669
     - n/a
     - n/a
     - n/a
     - 49,996
     - 11,087 with macros
     - `sizing <r01_sizing.rst>`_
   * - flow1
     - before ``d9a1adc``
     - GDS, own scan simulation
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
     - `scan enable of the solver gates <r02_scan_enable.rst>`_
   * - flow2
     - ``d9a1adc``
     - GDS, sign-off clocks
     - +31.8
     - 0
     - +10.3 (FF)
     - 0
     - 0 (router)
     - 55,021
     - 7,987
     - `SRAM clock pins <r03_sram_clock.rst>`_
   * - flow3
     - ``ea5484d``
     - GDS, equivalence
     - +28.4
     - 0
     - +8.0 (FF)
     - 0
     - 0 (router)
     - 55,335
     - 8,023
     - `equivalence with x in the reference <r04_equivalence.rst>`_
   * - full1
     - ``ea5484d``
     - full sign-off run
     - +28.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 55,335
     - 8,023
     - `first full sign-off <r05_full_signoff.rst>`_
   * - full2
     - ``3ca69ac``
     - full sign-off run, recorded
     - +23.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 55,171
     - 7,987
     - `first full sign-off <r05_full_signoff.rst>`_
   * - full3
     - ``3ca69ac``
     - full sign-off run, SIGNOFF PASS
     - +23.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 55,171
     - 7,987
     - `first full sign-off <r05_full_signoff.rst>`_
   * - clocks-base
     - ``3ca69ac``
     - GDS, sign-off slack and clocks
     - +23.9
     - 0
     - +8.8 (FF)
     - 0
     - not run
     - not recorded
     - not recorded
     - `clock balance <r06_clock_balance.rst>`_
   * - clocks-t1
     - ``3ca69ac``, new tree script
     - GDS, sign-off slack and clocks
     - +31.2
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - not recorded
     - not recorded
     - `clock balance <r06_clock_balance.rst>`_
   * - full4
     - ``3ca69ac``, new tree script
     - full sign-off run, recorded, SIGNOFF PASS
     - +31.2
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 55,056
     - 7,981
     - `clock balance <r06_clock_balance.rst>`_
   * - order-off
     - ``5cebc6b``, no scan order step
     - GDS, flow reports only
     - +14.2
     - 0
     - +10.3 (FF)
     - 0
     - not run
     - 54,822
     - 7,967
     - `scan order <r08_scan_order.rst>`_
   * - order-on
     - ``5cebc6b``, scan order step
     - GDS, flow reports, sign-off slack and clocks
     - +25.9
     - 0
     - +11.2 (FF)
     - 0
     - not run
     - 53,585
     - 7,864
     - `scan order <r08_scan_order.rst>`_
   * - full5
     - ``5cebc6b``, scan order step
     - full sign-off run, recorded, SIGNOFF PASS
     - +25.9
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 53,585
     - 7,864
     - `sign-off of the reviewed layout <r09_closure.rst>`_
   * - release1
     - ``01ebf6a``
     - sign-off run with the release bars, SIGNOFF PASS
     - +25.9
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 53,585
     - 7,864
     - `release 1.0 runs <r10_release.rst>`_
   * - fresh1
     - ``01ebf6a``
     - ``make signoff`` in a fresh clone, SIGNOFF PASS, own and view checks passed
     - +25.9
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 53,585
     - 7,864
     - `release 1.0 runs <r10_release.rst>`_
   * - rebuild10
     - ``d55279c``
     - ``make gds`` into a new build folder, 1.0 DEF and netlist equal to full5's
     - +25.9
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 53,585
     - 7,864
     - `release 1.1 ECO <r11_eco.rst>`_
   * - full6
     - ``01ebf6a`` (1.0)
     - full sign-off of the 1.0 layout, recorded, SIGNOFF PASS, figures equal to full5's
     - +25.9
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 53,585
     - 7,864
     - `release 1.1 ECO <r11_eco.rst>`_
   * - eco1
     - 1.1 patch
     - ECO layout, full sign-off with the 1.0 bench; every layout check passed, bench failed as expected
     - +25.9
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 53,611
     - 7,867
     - `release 1.1 ECO <r11_eco.rst>`_
   * - eco2
     - 1.1 patch
     - ECO layout, full sign-off with the 1.1 bench, recorded
     - +25.9
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 53,611
     - 7,867
     - `release 1.1 ECO <r11_eco.rst>`_
   * - ecodrc
     - 1.1 patch
     - 29 further DRC draws (seeds 2 to 30) of the ECO layout, 191 distinct windows judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 53,611
     - 7,867
     - `release 1.1 ECO <r11_eco.rst>`_
   * - ecorelease1
     - 1.1 patch
     - release bars on the ECO layout, SIGNOFF PASS, 30 passed
     - +25.9
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 53,611
     - 7,867
     - `release 1.1 ECO <r11_eco.rst>`_
   * - fresh11eco
     - ``d29c332``
     - ``make eco`` in a fresh clone, 1.0 and ECO DEF and netlists equal to those judged
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 53,611
     - 7,867
     - `release 1.1 ECO <r11_eco.rst>`_
   * - ci11
     - ``8377706``
     - CI test command (``.ci/run``) in a fresh clone with an empty ``HOME``, 13 of 13 steps passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.1 ECO <r11_eco.rst>`_
   * - fresh11
     - ``d29c332``
     - ``make signoff`` in the same fresh clone, both configurations SIGNOFF PASS, own and view checks passed
     - +25.9
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 53,611
     - 7,867
     - `release 1.1 ECO <r11_eco.rst>`_
   * - p1
     - before ``a884d4a``
     - sign-off, SRAM gates on the tree
     - +11.1
     - 0
     - +11.7
     - 0
     - 0 (router)
     - 49,942
     - 7,905
     - `release 1.2 <r12_power.rst>`_
   * - p3
     - ``a769ef0``
     - sign-off, 28 passed, record moved
     - +28.2
     - 0
     - +10.5
     - 0
     - 0 (router)
     - 50,178
     - 7,910
     - `release 1.2 <r12_power.rst>`_
   * - full12
     - ``a769ef0``
     - SIGNOFF PASS 28, recorded, 40.61 mW
     - +28.2
     - 0
     - +10.5
     - 0
     - 0
     - 50,178
     - 7,910
     - `release 1.2 <r12_power.rst>`_
   * - release12
     - ``a769ef0``
     - SIGNOFF PASS 29 with ``--release``
     - +28.2
     - 0
     - +10.5
     - 0
     - 0
     - 50,178
     - 7,910
     - `release 1.2 <r12_power.rst>`_
   * - idle1
     - ``a769ef0``
     - power window of the register run, 30.59 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.2 <r12_power.rst>`_
   * - rebuild11
     - ``537994d``
     - ``make eco`` in a fresh clone, four SHA-256 of fresh11eco
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - `release 1.2 <r12_power.rst>`_
   * - fresh12
     - ``8911cff``
     - ``make signoff`` in a fresh clone, SIGNOFF PASS 28, figures equal
     - +28.2
     - 0
     - +10.5
     - 0
     - 0
     - 50,178
     - 7,910
     - `release 1.2 <r12_power.rst>`_
   * - d12_2 to d12_19
     - ``a769ef0``
     - DRC draws, all pass, 182 windows judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `release 1.2 <r12_power.rst>`_
   * - ci12
     - ``eea890d``
     - CI test command (``.ci/run``) in a fresh clone, empty ``HOME``: 12 of 12 steps, 23 min beside DRC draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.2 <r12_power.rst>`_
   * - trial13
     - ``4fe34e7``, constraints at 800 ps
     - GDS, ``--only timing`` and ``power``: the 1.2 RTL at 800 ps, 43.53 mW
     - +18.6
     - 0
     - +10.4
     - 0
     - n/a
     - 52,316
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - t13
     - ``225ba4b``
     - GDS, ``--only timing,power``: 1.3 RTL synthesized at 800 ps, 41.64 mW
     - +18.6
     - 0
     - +12.2
     - n/a
     - n/a
     - 52,233
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - full13
     - ``fe81967``
     - SIGNOFF PASS 28, recorded; ``make check-util`` failed (55.28% at the start)
     - +18.6
     - 0
     - +12.2
     - n/a
     - 0
     - 52,224
     - 8,175
     - `release 1.3 <r13_speed.rst>`_
   * - t13b
     - ``8be3977``
     - GDS, ``--only timing,power``: synthesis at 889 ps, 41.20 mW
     - +9.4
     - 0
     - +6.9
     - 0
     - n/a
     - 50,484
     - 7,991
     - `release 1.3 <r13_speed.rst>`_
   * - final13
     - ``8be3977``
     - SIGNOFF PASS 28 at 800 ps with the goals, recorded, 41.20 mW
     - +9.4
     - 0
     - +6.9
     - 0
     - 0
     - 50,484
     - 7,991
     - `release 1.3 <r13_speed.rst>`_
   * - idle13
     - ``8f51ad8``
     - idle power goal, 23.51 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - grade889
     - ``b2942a3``
     - SIGNOFF PASS 28 at 889 ps (``make signoff-889``), recorded, 39.18 mW
     - +98.4
     - 0
     - +6.9
     - 0
     - 0
     - 50,484
     - 7,991
     - `release 1.3 <r13_speed.rst>`_
   * - release13
     - ``b2942a3``
     - SIGNOFF PASS 29 with ``--release``
     - +9.4
     - 0
     - +6.9
     - 0
     - 0
     - 50,484
     - 7,991
     - `release 1.3 <r13_speed.rst>`_
   * - fresh13
     - ``8f51ad8``
     - ``make signoff`` in a fresh clone, SIGNOFF PASS 28, same DEF and netlist as final13
     - +9.4
     - 0
     - +6.9
     - 0
     - 0
     - 50,484
     - 7,991
     - `release 1.3 <r13_speed.rst>`_
   * - rebuild12
     - ``a769ef0``
     - ``make gds`` in a fresh clone, full12's DEF and netlist
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 50,178
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - d13_2 to d13_19, d13_25 to d13_33
     - ``8be3977``
     - DRC draws on the final13 layout, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - d12_20 to d12_59
     - ``a769ef0``
     - DRC draws on the rebuild12 layout, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - mut2_13, mut3_13, m15
     - ``8c0969f``
     - mutant draws with seeds 2 and 3: 28/30, 17/20 and 27/30, 18/20; m15: check-clock-gates catches seed 2, 15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - ci13
     - ``8c0969f``
     - CI test command (``.ci/run``) in a fresh clone, empty ``HOME``: 12 of 12 steps, 17 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.3 <r13_speed.rst>`_
   * - trial14c
     - ``56b1f74`` with the spare flow
     - SIGNOFF FAIL on record only (1.3 figures), 29 passed, spare plan as placed, 41.78 mW
     - +25.9
     - 0
     - +10.0
     - 0
     - 0
     - 50,484
     - 8,104
     - `release 1.4 <r14_spares.rst>`_
   * - t14d
     - ``cefabf2``
     - SRAM branches scheduled, ``--only clocks,slack,electrical``: port skew 9.1 ps
     - +20.5
     - 0
     - +7.8
     - 0
     - n/a
     - 50,484
     - 8,029
     - `release 1.4 <r14_spares.rst>`_
   * - final14
     - ``8556158``
     - SIGNOFF PASS 28 at 800 ps with the goals, recorded, 41.73 mW
     - +20.5
     - 0
     - +7.8
     - 0
     - 0
     - 50,484
     - 8,029
     - `release 1.4 <r14_spares.rst>`_
   * - idle14
     - ``8556158``
     - idle power goal, 23.97 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.4 <r14_spares.rst>`_
   * - release14
     - ``8556158``
     - SIGNOFF PASS 29 with ``--release``
     - +20.5
     - 0
     - +7.8
     - 0
     - 0
     - 50,484
     - 8,029
     - `release 1.4 <r14_spares.rst>`_
   * - grade889 (1.4), grade889_idle
     - ``8556158``
     - SIGNOFF PASS 29 at 889 ps, 39.66 mW; idle at 889 ps 23.67 mW
     - +109.5
     - 0
     - +7.8
     - 0
     - 0
     - 50,484
     - 8,029
     - `release 1.4 <r14_spares.rst>`_
   * - checks14
     - ``ea4020d``
     - ``make checks`` and ``make views-check`` on final14's layout, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.4 <r14_spares.rst>`_
   * - eco141
     - ``4dee5a7``
     - metal-only ECO on final14 (second assignment), SIGNOFF PASS 29 recorded, 0 cells added, removed, moved or resized, 113 nets rerouted, 41.73 mW
     - +20.5
     - 0
     - +7.7
     - 0
     - 0
     - 50,586
     - 8,029
     - `release 1.4.1 <r141_metal_eco.rst>`_
   * - release141
     - ``4dee5a7``
     - SIGNOFF PASS 30 with ``--release``
     - +20.5
     - 0
     - +7.7
     - 0
     - 0
     - 50,586
     - 8,029
     - `release 1.4.1 <r141_metal_eco.rst>`_
   * - views141, checks141
     - ``4dee5a7``
     - ``make views-eco``, ``make checks-eco`` and ``make views-check-eco``, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.4.1 <r141_metal_eco.rst>`_
   * - d141_2 to d141_21
     - ``4dee5a7``
     - DRC draws of the ECO layout, all pass; with eco141's draw every changed window judged (36 of 36, 186 distinct)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `release 1.4.1 <r141_metal_eco.rst>`_
   * - ci141
     - ``8047b67``
     - CI test command (``.ci/run``) in a fresh clone, empty ``HOME``: 13 of 13 steps, 14 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.4.1 <r141_metal_eco.rst>`_
   * - fresh141
     - ``58a9269``
     - ``make signoff`` in a fresh clone with an empty ``build/``: final14's and eco141's DEF and netlists byte for byte, both configurations SIGNOFF PASS with the recorded figures, idle goal, own and view checks of both layouts
     - +20.5
     - 0
     - +7.7
     - 0
     - 0
     - 50,586
     - 8,029
     - `release 1.4.1 <r141_metal_eco.rst>`_
   * - idle141
     - ``4dee5a7``
     - idle power goal of the ECO layout with the patched testbench, 23.98 mW (idle14 23.97 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.4.1 <r141_metal_eco.rst>`_
   * - axi141
     - ``6a5e4e9``
     - timing sessions of final14 and eco141: the AXI4-Lite outputs lost 18 ps on s_axil_rdata[2], whose port-buffer net gained a spare AO22 input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `AXI outputs of 1.4.1 <r141_axi_outputs.rst>`_
   * - base15
     - ``1f19807``
     - make gds of 1.4 into a new build folder with the generalized scripts: DEF and netlists of final14 byte for byte
     - +20.5
     - 0
     - +7.8
     - 0
     - 0
     - 50,484
     - 8,029
     - `release 1.5 <r15_w64.rst>`_
   * - trial15a
     - ``8918b87``
     - derivative getxo_ete_w64, synthesis at 920 ps, full sign-off without a record row
     - +17.7
     - 0
     - +7.4
     - 0
     - 0
     - 50,113
     - 8,086
     - `release 1.5 <r15_w64.rst>`_
   * - final15
     - ``8d5e0ae``
     - derivative getxo_ete_w64, SIGNOFF PASS 28 recorded, 39.67 mW
     - +17.7
     - 0
     - +7.4
     - 0
     - 0
     - 50,113
     - 8,086
     - `release 1.5 <r15_w64.rst>`_
   * - release15
     - ``41fb653``
     - ``--release`` of final15's layout, SIGNOFF PASS 29
     - +17.7
     - 0
     - +7.4
     - 0
     - 0
     - 50,113
     - 8,086
     - `release 1.5 <r15_w64.rst>`_
   * - idle15
     - ``8d5e0ae``
     - idle power goal of the derivative, 23.53 mW (idle141 23.98 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.5 <r15_w64.rst>`_
   * - ref151
     - ``dc2541b``
     - release 1.5 rebuilt in a build of its own, netlist and DEFs of final15 byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - trace15
     - ``44183e1``
     - the same with the clock-tree stage's SRAM trace lines, the same DEFs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - lead1
     - ``dffca9d``
     - derivative 1.5.1 trial, SRAM branches led for hold, SIGNOFF PASS 29 (no record)
     - +15.8
     - 0
     - +8.9
     - 0
     - 0
     - 50,113
     - 8,069
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - final151
     - ``dffca9d``
     - derivative 1.5.1, SIGNOFF PASS 28 recorded, 39.72 mW
     - +15.8
     - 0
     - +8.9
     - 0
     - 0
     - 50,113
     - 8,069
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - release151
     - ``0e363f4``
     - ``--release`` of final151's layout, SIGNOFF PASS 29
     - +15.8
     - 0
     - +8.9
     - 0
     - 0
     - 50,113
     - 8,069
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - idle151
     - ``0e363f4``
     - idle power goal of the derivative, 23.59 mW (idle15 23.53 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - base151
     - ``0e363f4``
     - ``make gds`` and ``make eco`` from a clean clone, 1.4 and 1.4.1 byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - fresh151
     - ``dffca9d``
     - ``make signoff-w64`` from a fresh clone, 106 minutes: final151 byte for byte, SIGNOFF PASS 28, idle goal, every own and view check
     - +15.8
     - 0
     - +8.9
     - 0
     - 0
     - 50,113
     - 8,069
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - d151_N
     - ``0e363f4``
     - 40 DRC draws of final151 (seeds 1 to 20, 22, 40 to 57 and the default), all clean, 200 of 247 die windows judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.5.1 <r151_sram_clocks.rst>`_
   * - ci151
     - ``8c55752``
     - CI test command in a fresh clone with an empty ``HOME``: 20 of 20 steps in 1,005 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.5.1 <r151_sram_clocks.rst>`_

``runs/signoff.csv`` holds the figures of the last recorded sign-off run, which the
sign-off command's ``record`` check compares with each new run.

Mutant draws with other seeds and their survivors are recorded in
`mutant draws <r07_mutants.rst>`_.

The own checks (``make checks``) ran on the layouts as follows: ``checks1`` on flow3,
``checks2`` on full2/full3's layout, ``checks4`` on full4's layout, ``checks5`` on full5's layout, ``checks12`` on full12's layout
(with the clock-gate, interrupt-edge and macro-clock checks), ``checks13`` on final13's layout (with
the idle-gate and pass-stall checks).
The CI test command (``.ci/run``) passed 10 of 10 steps in a fresh clone with an empty
``HOME`` at commit ``01ebf6a``, in 8 minutes 26 seconds. Each passed every check
(SLVT share, pin order, utilization, stall reach, inlier latency, scan shift, four-state
reset run).

Runs from synth16 on:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth16
     - ``bfe8219``
     - synthesis of the five-lane level at 889 ps, 55,535 cells with the SRAMs, 8,688 registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,526
     - 7,717 (LEF areas)
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - full16
     - ``38d2f99``
     - GDS of the five-lane level, sign-off 28 passed, ``record`` failed (no row yet)
     - +17.3
     - 0
     - +8.9
     - 0
     - 0
     - 55,526
     - 8,829
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - rec16
     - ``38d2f99``
     - ``--record`` of full16's layout, SIGNOFF PASS 28
     - +17.3
     - 0
     - +8.9
     - 0
     - 0
     - 55,526
     - 8,829
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - idle16
     - ``38d2f99``
     - idle power goal of the five-lane level, 24.07 mW (goal 24.48 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - checks16
     - ``e44d38c``
     - ``make l5-checks`` on full16's layout, every check passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - review16
     - ``e286af3``
     - ``make l5-review l5-review-faults``, both tests passed and each failed on its fault or bad input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - rebuild16
     - ``41c5f8f``
     - ``make gds``, ``make eco`` and ``make w64-gds`` from a clean clone, 1.4, 1.4.1 and 1.5.1 byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - ci16
     - ``e286af3``
     - CI test command in a fresh clone with an empty ``HOME``: 30 of 30 steps in 1,314 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - fresh16
     - ``dbeb8a3``
     - ``make signoff-l5`` from a fresh clone, 103 minutes: the level byte for byte, SIGNOFF PASS 28, idle goal, every own check
     - +17.3
     - 0
     - +8.9
     - 0
     - 0
     - 55,526
     - 8,829
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - d16_N
     - ``38d2f99``
     - 23 DRC draws of full16's layout (seeds 1 to 23), all clean, 194 of 247 die windows judged with the default draw
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release 1.6, part 1 <r16_l5.rst>`_
   * - rr142
     - ``103b1a2``
     - ``make check-reset-ready`` on the patched sources of the base, W64 and L5: PASS each; ``make check-reset-ready-fault`` and the 1.4.1 sources: the test fails with 12 errors each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - try_b
     - before ``342777d``
     - first ECO of the ready fix, every changed cone copied: 63 spares, 157 nets; ``--only slack,electrical`` failed (``pt_tvalid`` into ``tready_q``). Not kept
     - -119.7
     - -127.9
     - +8.7
     - n/a
     - n/a
     - 50,586
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - eco142
     - ``ac85066``
     - release 1.4.2, metal ECO on final14 (54 spares, 134 nets), ``--record``: SIGNOFF PASS 29
     - +20.5
     - 0
     - +8.3
     - n/a
     - 0
     - 50,542
     - 8,029
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - idle142
     - ``ac85066``
     - idle configuration of eco142's layout: 23.98 mW, goal passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - views142
     - ``ac85066``
     - ``make views-eco``, view record against eco142, ``make views-check-eco``: every view check passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - checks142
     - ``ac85066``
     - ``make checks-eco`` on eco142's layout: every own check passes (monitors in 11 of 11 runs, readies at reset entry, scan 8,104 flops, SLVT 11.46%, utilization 54.34% and 59.29%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - release142
     - ``ac85066``
     - ``--release`` of the ECO configuration: SIGNOFF PASS, 30 passed (the first attempt was ended by the out-of-memory killer and run again)
     - +20.5
     - 0
     - +8.3
     - n/a
     - 0
     - 50,542
     - 8,029
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - d142_N
     - ``ac85066``
     - DRC draws of eco142's layout: seeds 1 to 34, all clean; with the default draw, 57 of the 59 changed windows judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - final152
     - ``ac85066``
     - release 1.5.2, new layout of ``getxo_ete_w64``, ``--record``: SIGNOFF PASS 28
     - +19.6
     - 0
     - +3.9
     - 0
     - 0
     - 49,865
     - 8,023
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - idle152
     - ``ac85066``
     - idle configuration of final152's layout: 23.58 mW, goal passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - checks152
     - ``ac85066``
     - ``make w64-checks``, view record against final152, ``make w64-views-check`` and the hand-off set: every own check passes (12 of 12 runs, W64 buffer test, LEF pins, readies at reset entry, scan 8,262 flops, SLVT 14.23%, utilization 54.18% and 59.26%), and the view checks and hand-off set
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - release152
     - ``ac85066``
     - ``--release`` of the derivative: SIGNOFF PASS, 29 passed
     - +19.6
     - 0
     - +3.9
     - 0
     - 0
     - 49,865
     - 8,023
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - l5rst
     - ``ac85066``
     - the five-lane level laid out again with the ready fix, ``--record``: SIGNOFF PASS 28
     - +21.1
     - 0
     - +8.1
     - 0
     - 0
     - 55,385
     - 8,812
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - idle_l5rst
     - ``ac85066``
     - idle configuration of l5rst's layout: 23.98 mW, goal passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - checks_l5rst
     - ``ac85066``
     - ``make l5-checks`` on l5rst's layout: every own check passes (clock gates 11 runs with five lane gates, stall reach 2,910, readies at reset entry, scan 8,778 flops, SLVT 10.89%, utilization 53.95% and 59.02%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - lidlat
     - ``ad84ec5``
     - the benches of eco142, final152 and l5rst on a frame set with both lids valid: 18,794, 18,794 and 15,907 cycles, BENCH PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - fresh142
     - ``b2e8d46``
     - ``make signoff`` from a fresh clone, 179 minutes: 1.4 and 1.4.2 byte for byte, SIGNOFF PASS for both configurations, idle goals, own and view checks
     - +20.5
     - 0
     - +8.3
     - n/a
     - 0
     - 50,542
     - 8,029
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - fresh152
     - ``b2e8d46``
     - ``make signoff-w64`` from a fresh clone, 129 minutes: byte for byte, idle goal, own and view checks and hand-off set; the sign-off run's routing rules were killed by the out-of-memory killer, and the routing check passed alone in the clone
     - +19.6
     - 0
     - +3.9
     - 0
     - 0
     - 49,865
     - 8,023
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
   * - ci142
     - ``b2e8d46``
     - ``.ci/run`` in a fresh clone with an empty ``HOME``: 32 of 32 steps in 26 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ready outputs at reset entry <r142_ready_reset.rst>`_
