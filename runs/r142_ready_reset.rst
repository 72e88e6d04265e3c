Ready outputs at reset entry: releases 1.4.2 and 1.5.2, and the five-lane level
===============================================================================

Up to release 1.4.1 each ready output was a register cleared only by the registered reset. The
registered reset acts one edge after the edge E0 that first samples the reset input low, so
``pt_tready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stayed high for one
cycle after E0. A beat or AXI4-Lite request offered in that cycle was taken by the handshake at
E0 + 1 and then dropped by the reset: a frame that started there lost its first two points, and a
request lost there never got a response. The fix gives each of the four ready registers the
inverted reset input, the registered reset's next state, in its next state (``eco/ready_reset.patch``,
*Getxo-ETE Specification*, section Release 1.4.2). Every level is built from the patched sources,
so the base, W64 and L5 all take it:

* ``getxo_ete`` 1.4.2 is a metal-only ECO on the routed 1.4 database with the 1.4.1 overflow
  interrupt and the ready fix together;
* ``getxo_ete_w64`` 1.5.2 is a new layout run of the derivative from the patched sources, with its
  1.5.1 flow, outline and pins;
* ``getxo_ete_l5`` (release 1.6, still in progress) is a new layout run of the level in its frozen
  outline.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - What it showed
   * - rr142
     - ``103b1a2``
     - ``make check-reset-ready`` on the patched sources of all three levels: RESET READY PASS each,
       in 10 to 15 s. ``make check-reset-ready-fault``: the test fails with 12 errors on the readies
       made to fall one edge late, on all three levels, and on the 1.4.1 sources (``CHECK_DESIGN=design.json``)
       with the same 12 errors: the beat offered after E0 is taken at E0 + 1 and frame 0's beat 1
       comes out wrong, and the write and read are taken and never answered
   * - try_b
     - before ``342777d``
     - first ECO of the fix, with every changed cone copied from the new netlist: 63 spares and
       157 nets, and ``--only slack,electrical`` failed setup at SS on two endpoints, by 119.7 ps
       on ``pt_tvalid`` into ``tready_q`` and by 8.2 ps on ``s_axil_bready`` into
       ``s_axil_arready``, each through a chain of spare gates. Not kept
   * - eco142
     - ``ac85066``
     - ``make eco`` with the gated next states (54 spares, 134 nets, 0 router violations at the
       first attempt), ``signoff run signoff/getxo_ete_eco.toml --record``: SIGNOFF PASS, 29 passed
   * - idle142
     - ``ac85066``
     - idle configuration of the ECO layout: 23.98 mW, goal 24.8 mW passed
   * - views142
     - ``ac85066``
     - ``make views-eco``, the view record against eco142 and ``make views-check-eco``: every view
       check passes (LEF, timing models against the netlist at SS and FF, scan shift of 8,104 flops)
   * - final152
     - ``ac85066``
     - ``make w64-gds``, ``signoff run signoff/getxo_ete_w64.toml --record``: SIGNOFF PASS, 28 passed
   * - idle152
     - ``ac85066``
     - idle configuration of the derivative: 23.58 mW, goal 23.78 mW passed
   * - l5rst
     - ``ac85066``
     - ``make l5-gds``, ``signoff run signoff/getxo_ete_l5.toml --record``: SIGNOFF PASS, 28 passed
   * - idle_l5rst
     - ``ac85066``
     - idle configuration of the level: 23.98 mW, goal 24.48 mW passed
   * - lidlat
     - ``ad84ec5``
     - the signed-off benches of eco142 and l5rst with ``+test=workload`` on a scratch set written
       by the reference model's case writer: three frames of 1,018 pupil points on an ellipse and
       three points on each lid (x 300, 512 and 700, upper lid at y 100, 80 and 110, lower lid at
       y 950, 990 and 940), shuffled, both lids valid and every pupil point surviving. BENCH PASS,
       18,794 cycles at four lanes and 15,907 at five, against 18,763 and 15,857 on the workload.
       The set is not committed

The commit column gives the commit of the sources and scripts that built the layout. Later
commits change only documents and checks.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 1.4.1 (eco141)
     - 1.4.2 (eco142)
     - W64 1.5.1 (final151)
     - W64 1.5.2 (final152)
     - L5 (rec16)
     - L5 (l5rst)
   * - setup slack at SS
     - +20.5 ps
     - +20.5 ps
     - +15.8 ps
     - +19.6 ps
     - +17.3 ps
     - +21.1 ps
   * - hold slack, worst corner
     - +7.7 ps
     - +8.3 ps
     - +8.9 ps
     - +3.9 ps
     - +8.9 ps
     - +8.1 ps
   * - workload power at TT
     - 41.73 mW
     - 41.73 mW
     - 39.72 mW
     - 39.52 mW
     - 44.75 mW
     - 44.43 mW
   * - idle power
     - 23.98 mW
     - 23.98 mW
     - 23.59 mW
     - 23.58 mW
     - 24.07 mW
     - 23.98 mW
   * - port skew of ``clk`` at SS
     - 9.4 ps
     - 9.0 ps
     - 9.5 ps
     - 10.4 ps
     - 11.2 ps
     - 26.0 ps
   * - static IR drop, worst rail
     - 1.37%
     - 1.37%
     - 1.42%
     - 1.38%
     - 1.88%
     - 1.62%
   * - cells synthesized (sign-off count) and placed
     - 50,586 and 54,795
     - 50,542 and 54,795
     - 50,113 and 54,766
     - 49,865 and 54,398
     - 55,526 and 60,388
     - 55,385 and 60,322
   * - mutants caught, all and control
     - 28/30, 17/20
     - 29/30, 17/20
     - 29/30, 16/20
     - 29/30, 16/20
     - 29/30, 17/20
     - 29/30, 17/20
   * - workload latency
     - 18,763
     - 18,763
     - 18,763
     - 18,763
     - 15,857
     - 15,857

Coverage is 100% of lines and 99.84% of branches on every level, as before. The synthesized cell
counts move because synthesis restructures the ready and reset logic. The ECO keeps the 1.4
placement, so its placed count does not change.

Release 1.4.2 as a metal ECO
----------------------------

The first attempt (try_b) copied each changed register's cone from the new netlist, as for 1.4.1.
Synthesis had pushed the new reset term into the ready logic, so the cone stage rebuilt the four
ready cones from their leaves: 18 spares more than 1.4.1, 157 nets, and paths through chains of
spare gates that missed setup at SS by 119.7 ps (``pt_tvalid`` into ``tready_q``) and 8.2 ps
(``s_axil_bready`` into ``s_axil_arready``). The cone stage now
first tries each changed next state as the layout's own next state behind one AND or OR gate with
a net that the layout already has, proposed by the random patterns and proved by an exhaustive run
over the union of the supports. All four ready registers pass with the buffered reset input as the
second input (supports of 8, 19, 19 and 21 inputs), and each takes a NAND2 and an INV spare, while
the old cone stays in use::

    eco_spares: cone of 25 gates, 56 inputs (50 layout nets reused), 11 register inputs
      (4 as their layout next state behind one gate), 9 gates of the old cones left without a load
    [INFO ECO-0010] 54 spares in use, 134 nets touched, no cell added, removed, moved or resized.
    attempt 1: 0 router violations

The proof was seen to refuse a wrong gate (OR for AND), an inverted side and the other reset's net
on ``tready_q``. Synthesis names the three AXI4-Lite ready registers after another cell kind than
the 1.4 netlist (``$_SDFF_PP0_`` for ``$_DFF_P_``), so the change list gives their layout names.

The ECO was made from 1.4 with both patches, not on top of 1.4.1. The overflow cones were mapped
again together with the ready gates and took 29 of the 45 spares that 1.4.1 used, so the metal of
1.4.2 is not 1.4.1's plus a delta. Every base layer is still that of 1.4 (frozen check:
``base_layers`` and ``placement`` 0 changes). The nets goal follows the plan at 155 (134 used).

The ready gates stand on grid spares up to 11.6 um from their connections, since the NAND2 and
INV spares of the register clusters go to the overflow cones first. That costs AXI4-Lite input
setup: the worst path, ``s_axil_arvalid`` into ``s_axil_arready``, has +57.9 ps at SS in eco142,
where the AXI4-Lite inputs had +236.1 ps in final14. ``rst_n`` now reaches ``tready_q`` and has
+108.9 ps of setup in the hand-off views (final14 +152.5 ps). Both are inside their budgets.

The derivative and the level
----------------------------

W64 and L5 were laid out again from the patched sources with their committed flows. Both signed
off at the first pass. In final152 the worst hold is +3.9 ps at FF on ``axil_rst_n`` into the
``axil_rst`` register, whose minimum input delay is 0 ps. The derivative has 415 hold buffers
(final151: 598), 20 of them driving SRAM inputs through buffers alone and 41 one logic cell back
(``scripts/sram_hold_buffers.py``). In l5rst the ``clk`` port skew is 26.0 ps at SS, against 11.2 ps
in rec16, because ``u_ingest.beat_count_q[8]`` is clocked 25.9 ps after the mean of the port
registers. It stays inside the 40 ps limit, and it was not traced further. The L5 VSS drop is
1.62%, at ``clkbuf_leaf_38_clk``.

Own checks and views
--------------------

Every own check passes on every level with the patched monitors:

* checks142 (``make checks-eco``): clock gates, interrupt edges, idle gates and SRAM reads in 11 of 11
  bench runs, pass stalls, stall reach (2,328 lane registers), 9 cycles from a point read to its
  count, 198 solver cycles, the register block's interrupt cases, the readies at reset entry, the scan
  shift of 8,104 flops, 0 unknown control outputs, SLVT 11.46% and utilization 54.34% and 59.29%;
* checks152 (``make w64-checks`` and the view checks of final152's views): the same monitors in 12 of
  12 runs, the W64 buffer test, the LEF pins against 1.4's, SLVT 14.23%, utilization 54.18% and
  59.26%, the scan shift of 8,262 flops, and the hand-off set;
* checks_l5rst (``make l5-checks``): clock gates in 11 runs with five lane gates each, stall reach of
  582 registers in each of five lanes, 9 cycles in each lane, the scan shift of 8,778 flops, SLVT
  10.89%, utilization 53.95% and 59.02%, and the floorplan check of the frozen outline.

Runs release142 and release152 (``--release``) gave SIGNOFF PASS with 30 and 29 passed.

Rebuild from fresh clones and CI
--------------------------------

Run fresh142 cloned ``b2e8d46`` into a new folder with an empty ``build/`` and ran ``make signoff``
(179 minutes, exit 0, on a machine shared with the other runs). It rebuilt final14 (DEF ``65744299…``,
netlist ``0c5e5b9b…``) and eco142 (DEF ``e1990c10…``, patched synthesized netlist ``752e6e23…``, final
netlist ``29d8098d…``) byte for byte. Both configurations gave SIGNOFF PASS (28 and 29 passed; ``lock``
has nothing to judge in a clone without the locked limits beside it), both idle goals passed, and the
own checks and view checks of both layouts passed.

Run fresh152 cloned ``b2e8d46`` and ran ``make signoff-w64`` (129 minutes). It rebuilt final152's
synthesized netlist (``bf1d094e…``), placed DEF (``becd9ebf…``), final DEF (``c7ba31b4…``) and final
netlist (``a4ad5aa4…``) byte for byte, and the idle goal, every own check, the view checks and the
hand-off set passed. Its sign-off run failed one item: the routing check's rule run ended with exit -9,
killed by the kernel's out-of-memory killer while three sign-off runs shared the machine, so the make
target exited 1. ``signoff run signoff/getxo_ete_w64.toml --only routing`` run alone in the same clone
then passed 5 of 5 items. The first run of release142 was ended by the same killer and was run again.

Run ci142 ran the CI test command (``.ci/run``) in a fresh clone of ``b2e8d46`` with an empty ``HOME``:
32 of 32 steps in 26 minutes, with ``reset-ready`` and ``reset-ready-fault`` among them.

The five-lane level was not rebuilt from a clone in this change. Its layout was built once (l5rst), and
run fresh16 rebuilt the level before the fix.

DRC of the changed layout
-------------------------

A draw judges 50 of the 247 windows. Sign-off's default draw of eco142 and the draws with seeds 1 to
34 (run d142_N, each ``signoff run signoff/getxo_ete_eco.toml --only drc --seed N`` with its own
``--out``) were all clean. ``make drc-windows`` over the 35 draws::

    draws: 35
    distinct windows judged: 196
    windows that hold a change: 59, judged: 57

The loop was stopped at 35 draws for time, with two changed windows never drawn: c06r12 (13 wire
statements) and c06r08 (one wire statement). Window c06r12 also stayed undrawn on the 1.2 and 1.3
layouts. Draws that were stopped unfinished are not counted.

Not done or not checked
-----------------------

* The test covers each reset alone, idle and with one transfer offered. A result beat or response
  that completes at E0 + 1, a reset while ``pt_tready`` is in its every-other-cycle mode, a reset
  after only the write address has been taken and both resets together are not in it.
* The ID stays 0x4554_4503, so software cannot tell 1.4.2 from 1.4.1.
* L5's views, ``--release`` run and release entry are still to come with the level's release.
