Release 1.6, part 1: the five-lane level, its outline and first full pass
=========================================================================

``getxo_ete_l5`` is release 1.4.1 with ``NUM_LANES`` at 5. This record gives its first synthesis, the
outline sized from it, and the first full pass on that outline: floorplan, placement, clock tree, routing,
GDS and sign-off, with the level's own checks. The plan is the specification's section Derivative L5
(1.6), and the figures below are set against it and against release 1.4 (run final14) at the same stages.

The first pass closed without a fix. Run full16, the first sign-off run of the routed layout, passed every
check but ``record``, which fails until the configuration has a recorded row. Run rec16, the same layout
with ``--record``, gave SIGNOFF PASS. The outline is frozen with this pass.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - What it did
   * - synth16
     - ``bfe8219``
     - ``make l5-synth`` at 889 ps: 55,535 cells with the nine SRAMs, 8,688 registers, 11,844.9 um² with
       macros (sign-off counts 55,526 cells)
   * - full16
     - ``38d2f99``
     - ``make l5-gds`` from the synthesized netlist (floorplan, placement, clock tree, routing, GDS), then
       ``signoff run signoff/getxo_ete_l5.toml``: 28 passed, ``record`` failed (no row for the level yet)
   * - rec16
     - ``38d2f99``
     - the same layout with ``--record``: SIGNOFF PASS
   * - idle16
     - ``38d2f99``
     - ``signoff/getxo_ete_l5_idle.toml`` on the same layout: 24.066 mW, idle goal of 24.48 mW passed
   * - checks16
     - ``e44d38c``
     - ``make l5-checks`` on the same layout
   * - fresh16
     - ``dbeb8a3``
     - ``make signoff-l5`` in a fresh clone: the level rebuilt byte for byte (synthesized netlist ``ca9e79bd…``,
       placed DEF ``1490b0f0…``, clock-tree DEF ``50d5d925…``, final DEF ``e54469c5…``, final netlist
       ``d77a6956…``), SIGNOFF PASS 28 with every figure of rec16, idle goal, every own check, 6,200 s
   * - d16_N
     - ``38d2f99``
     - 23 DRC draws of full16's layout (seeds 1 to 23), all clean
   * - rebuild16
     - ``41c5f8f``
     - ``make gds``, ``make eco`` and ``make w64-gds`` from a clean clone: releases 1.4, 1.4.1 and 1.5.1 byte
       for byte

The layout's commits are those of the flow settings. Commits after ``38d2f99`` changed only checks, CI and
documents, so a rebuild from a later commit gives the same layout (``make l5-gds`` reruns a stage only when
the content of its inputs changes).

Sizing and outline
------------------

The specification's section Derivative L5 (1.6), subsections Size and Outline, gives the counts by unit and
the outline table. In short:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4.1
     - L5
   * - synthesized cells (sign-off count), registers
     - 50,586, 7,981
     - 55,526, 8,688
   * - cell area at synthesis, LEF areas (``make check-util``)
     - 7,008.1 um² (1.4 netlist)
     - 7,717.0 um²
   * - core
     - 176.202 x 117.180 um, 20,647.4 um²
     - 182.034 x 121.230 um, 22,068.0 um²
   * - die (``DIE_AREA``)
     - 0 0 182.278 121.525, 22,151.3 um²
     - 0 0 188.110 125.575, 23,621.9 um²
   * - core (``CORE_AREA``)
     - 3.024 2.160 179.226 119.340
     - 3.024 2.160 185.058 123.390
   * - starting and final utilization
     - 54.35%, 59.29% (final14)
     - 54.06%, 59.10% (checks16)

The count is 16 cells over the estimate of 55,510 (eco141's 50,586 and the fifth lane's step of 4,924).
Sizing from the synthesis log's own area would have given a core on which the check counts 54.51%, so the
rule takes the LEF areas that the check reads. The outline is now frozen: ``l5/flow/config.mk`` gives
``DIE_AREA`` and ``CORE_AREA``, and the level's floorplan check holds them.

Floorplan against release 1.4
-----------------------------

The macro row and the hypothesis SRAM stand where the plan put them, by the base's floorplan script. The
picture shows the placement of full16 by unit (``make l5-floorplan-images RUN=full16``).

.. image:: ../doc/floorplan_units_l5.png
   :width: 100%

Timing by stage
---------------

The level is compared with release 1.4 at the same stages. The placement and clock-tree figures come from
``flow/report_stage.tcl`` with placement parasitics on the stage databases (``3_place.odb`` and ``4_cts.odb``
of ``build/getxo_ete_l5`` and of ``build/getxo_ete``, which holds final14's stages), with ideal clocks after
placement and propagated clocks after the clock tree. The sign-off figures are those of ``report.json`` in
``build/signoff/full16`` and ``build/signoff/getxo_ete`` (final14), with extracted parasitics and 5% OCV.
Every figure is the functional mode, and TNS is 0 in every row.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage and check
     - Release 1.4 (ps)
     - L5 (ps)
     - Difference (ps)
   * - after placement, setup at SS
     - +12.96
     - +15.96
     - +3.00
   * - after placement, hold at SS
     - +19.49
     - +19.27
     - -0.22
   * - after placement, hold at FF
     - +2.52
     - +1.41
     - -1.11
   * - after the clock tree, setup at SS
     - +17.03
     - +12.65
     - -4.38
   * - after the clock tree, hold at SS
     - +27.58
     - +19.94
     - -7.64
   * - after the clock tree, hold at FF
     - +10.11
     - +10.53
     - +0.42
   * - sign-off, setup at SS (final14 and full16)
     - +20.5
     - +17.3
     - -3.2
   * - sign-off, hold at SS
     - +25.9
     - +27.6
     - +1.7
   * - sign-off, hold at FF
     - +7.8
     - +8.9
     - +1.1

The worst setup path at SS moves between units from stage to stage:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Release 1.4
     - L5
   * - placement
     - ingest, ``beat_data_q[27]`` to ``s1_uv[1][16]``, +13.0 ps
     - ingest, ``s1_u[0][1]`` to ``s2_u3[0][20]``, +16.0 ps
   * - clock tree
     - ingest, ``s1_u[0][5]`` to ``s2_u3[0][14]``, +17.0 ps
     - pass controller, ``fetch_index_q[3]`` to the hypothesis SRAM, +12.7 ps (estimate, typical-only
       SRAM view)
   * - sign-off
     - lane 1, ``v_stage2_q[1]`` to ``bv_stage3_q[15]``, +20.5 ps
     - lane 4, ``u_stage5_q[3]`` to ``t1u_low_stage6_q[27]``, +17.3 ps
   * - sign-off, hold at FF
     - ``s_axil_araddr[4]`` to ``u_csr.ar_word[2]``, +7.8 ps
     - ``s_axil_araddr[8]`` to ``u_csr.ar_word[6]``, +8.9 ps

Note that hold after placement is taken with ideal clocks and before hold repair. At FF it is set by the
point-stream inputs into ``u_ingest.beat_data_q`` on both levels, and it says nothing about the routed hold.

Slack by unit at sign-off
-------------------------

``scripts/unit_slack.py`` was run on full16 with the functional constraints (``--run build/signoff/full16
--sdc constraints/getxo_ete_func.sdc --name full16``) and is compared with its table of final14 (Endpoint
slack by unit, run final14). The timing session needs ``SRAM_MACROS`` and ``PLATFORM_DIR`` in the
environment, as the Makefile exports them.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Unit, setup at SS
     - Endpoints, final14
     - Worst, final14 (ps)
     - Endpoints, full16
     - Worst, full16 (ps)
     - Worst path in full16
   * - lanes
     - 4,660
     - +20.5
     - 5,825
     - +17.3
     - lane 4, ``u_stage5_q[3]`` to ``t1u_low_stage6_q[27]``, 18 cells
   * - ingest
     - 2,276
     - +22.0
     - 2,276
     - +18.0
     - ``s1_v[0][1]`` to ``s2_u2v[0][20]``, 23 cells
   * - solver engine
     - 2,587
     - +22.4
     - 2,587
     - +22.6
     - ``hypothesis_q`` to ``mantissa_q[1]``, 21 cells
   * - solver frame
     - 527
     - +28.9
     - 527
     - +23.5
     - ``xmax_q[3]`` to ``extent_q[5]``, 26 cells
   * - compaction
     - 1,032
     - +24.2
     - 1,032
     - +25.7
     - ``p0_point_q[2]`` to ``p1_up_inner_q[25]``, 16 cells
   * - pass controller
     - 1,330
     - +80.1
     - 1,581
     - +53.0
     - ``slot_q[0]`` to the hypothesis SRAM ``addr_in[4]``, 15 cells
   * - solver matrix
     - 2,190
     - +50.8
     - 2,190
     - +56.3
     - ``u_mul.middle_q[10]`` to ``g_row[1].g_col[2].entry_q[2]``, 16 cells
   * - register block
     - 458
     - +96.4
     - 466
     - +67.8
     - ``u_pass_ctrl.slot_q[0]`` to ``u_csr.win_state[1]``, 17 cells
   * - selection
     - 1,038
     - +106.9
     - 1,038
     - +71.0
     - ``res_tready`` to the result gate enable, 3 cells
   * - top level
     - 132
     - +152.5
     - 95
     - +103.1
     - ``rst_n`` to ``rst``, 4 cells
   * - raw buffer
     - 138
     - +138.9
     - 138
     - +133.7
     - ``beat_valid_q`` to the bank 3 gate enable, 7 cells
   * - compacted buffer
     - 186
     - +120.6
     - 186
     - +144.2
     - ``u_csr.win_state[0]`` to the bank 1 gate enable, 5 cells
   * - output ports
     - 179
     - +102.8
     - 179
     - +154.7
     - ``u_select.res_tdata_q[68]`` to ``res_tdata[68]``, 2 cells

The lanes hold 41 endpoints within 30 ps of the clock in full16, against 32 in final14, and the five worst
setup paths of full16 (``scripts/worst_paths.py``) all end in a multiplier: two in lane 4 (+17.3 and +18.4
ps), one in ingest (+18.0 ps) and two in lane 1 (+20.5 and +21.0 ps). The point-stream inputs stay the
tightest port group and fall from +40.4 to +28.6 ps, and the result-stream ready falls from +106.9 to
+71.0 ps. Hold at FF is led by the AXI4-Lite read address at +8.9 ps
(final14 +7.8 ps), then lane 3's scan path at +10.5 ps. No unit fails setup or hold.

Broadcast
---------

The broadcast was measured as in the plan's tables (Getxo-ETE Specification, section Broadcast in release
1.4): routed wire from ``layout/final.def`` of full16, and delays and slack from a timing session on
``layout/final.odb`` with ``parasitics/SS.spef`` and the functional constraints at 800 ps. Each of the 22
bits is still one ``AO32`` select driving all lanes through one repair buffer.

.. list-table::
   :header-rows: 1
   :widths: 32 24 22 22

   * - Per broadcast bit
     - final14, 22 bits (worst ``v[9]``)
     - full16, 22 bits
     - full16, worst bit ``v[10]``
   * - lane copies driven
     - 4
     - 5
     - 5
   * - buffers
     - one ``BUFx3`` (18 bits) or ``BUFx2`` (4 bits)
     - one ``BUFx3`` (15 bits), ``BUFx4`` (4) or ``BUFx2`` (3)
     - ``BUFx2``
   * - copies ahead of the buffer
     - lane 2 on ``u[0]`` and ``u[1]``
     - lane 0 on all 11 ``v`` bits, lane 1 also on ``v[3]``, ``v[8]`` and ``v[10]``
     - lanes 0 and 1
   * - routed wire
     - 89.0 to 119.8 um (median 101.0)
     - 96.3 to 131.4 um (median 114.6)
     - 120.1 um
   * - bounding box, half perimeter
     - 70.5 to 107.6 um
     - 78.6 to 93.9 um
     - 84.6 um
   * - select to farthest copy, Manhattan
     - 56.1 to 70.7 um
     - 41.0 to 73.4 um
     - 67.1 um (lane 3)
   * - load on the buffer
     - 15.0 to 22.5 fF
     - 11.2 to 23.0 fF
     - 11.2 fF
   * - select output to farthest copy
     - 68.4 to 101.5 ps
     - 69.4 to 101.5 ps
     - 101.5 ps (91.8 buffer, 9.7 wire)
   * - skid register clock to farthest copy
     - 271.4 to 312.4 ps
     - 267.4 to 346.7 ps
     - 344.2 ps
   * - macro clock to farthest copy (estimate)
     - 457.9 to 484.0 ps
     - 463.2 to 535.5 ps
     - 488.6 ps
   * - worst setup slack at SS
     - +216.2 to +254.9 ps
     - +146.6 to +227.6 ps
     - +146.6 ps

The worst path of every bit starts at a compacted bank select, ``rd_a_bank_q[0]`` for 21 bits and
``rd_a_bank_q[1]`` for ``v[10]``. Both registers now stand at (104.3, 79.0) um, 15 um west of the selects,
where final14 had them 30 um north. We lose 70 ps on the worst bit against final14, and the path shows
where:

* The ``AO32x1`` select of ``v[10]`` drives lane 0's and lane 1's copies directly as well as the buffer,
  11.2 fF through 53.9 um of wire. It takes 89.2 ps with a 142 ps output slew, against 41.8 ps for the
  select of final14's worst bit, which drove the buffer alone.
* The logic from the bank select to the select input (two inverters, ``NOR2``, ``AO221``) takes 257.8 ps,
  against 233.9 ps in final14.
* The buffer and the wire to lane 3's copy cost the same as before (101.5 ps in both).

Paths from the macros keep at least +189.3 ps (estimate) and paths from the skid registers at least
+352.3 ps. The broadcast holds 2,511 um of wire (final14 2,248 um), 46% on M4 and M5, 46% on M6 and M7 and
9% on M2 and M3.

Stall
-----

``stall_q`` is placed at (111.7, 66.3) um in full16, 1.2 um from its final14 place. Its output now drives a
repair buffer (``BUFx2``, SLVT), which drives the tree.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Net
     - final14
     - full16
   * - ``stall_q`` output
     - 15 logic inputs, 3 inverters, 97.3 um, farthest load 65.8 um
     - 15 logic inputs, one buffer and 2 inverters, 90.0 um, farthest load 63.1 um (``OR4x1`` at
       (95.6, 113.3) um beside compacted banks 0 and 1)
   * - gate enable of all lanes
     - one ``AO331x2``, 4 lane gates, 128.5 um, farthest 71.3 um (lane 3)
     - one ``OR2x6``, 5 lane gates, 156.7 um, farthest 69.1 um (lane 3)
   * - largest lane enable nets behind ``stall_q``
     - 594 loads, 35 buffers, 1,138.1 um, farthest 77.9 um, and 518 loads, 20 buffers, 895.3 um,
       farthest 71.4 um
     - 1,137 loads, 59 buffers, 1,888.6 um, farthest 87.6 um, and 363 loads, 17 buffers, 637.0 um,
       farthest 87.6 um

Synthesis split the lane enables differently at five lanes. The two largest nets carry 1,500 loads
(final14 1,112, or 1,390 scaled to five lanes), and the load enable that the plan expected at about 650 loads
is part of the net of 1,137. The nets are matched by size, because their cells carry no names.

In one cycle the stall reaches 1,073 timing endpoints (final14 909): 164 in each of the five lanes, 124 in
the selector, 87 in the pass controller, 40 in the compacted buffer and 2 in the register block.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Setup at SS through ``stall_q``
     - final14
     - full16
   * - worst endpoint
     - +129.4 ps, hypothesis SRAM gate enable
     - +110.8 ps, ``u_csr.win_state[1]``
   * - hypothesis SRAM gate enable
     - +129.4 ps
     - +155.7 ps
   * - hypothesis SRAM address
     - +162.8 ps
     - +140.4 ps (``addr_in[3]``)
   * - lane registers
     - +130.9 ps (lane 0, ``lower_q[14]``)
     - +155.7 ps (lane 1, ``upper_q[15]``)
   * - lane gates
     - +140.0 to +142.9 ps
     - +155.3 to +173.2 ps
   * - lane gates reached after the clock at ``stall_q``
     - 395.3 to 397.0 ps
     - 358.6 to 374.8 ps
   * - ``u_csr.win_state[1]``
     - +152.4 ps
     - +110.8 ps

The new worst path runs from ``stall_q`` to the read enables beside compacted banks 0 and 1, at about (96,
113) um, and back down to the window state of the register block at (47.8, 66.0) um, which stood at (74.7,
63.3) um in final14. It is not one of the plan's budget paths, and its 110.8 ps would still allow about 92 um
more wire at 1.2 ps/um.

Budgets
-------

The plan's budgets (Getxo-ETE Specification, section Wire delay) give each path the wire that its final14
slack buys at 1.2 ps/um. Every full16 path stands well inside its budget.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Path
     - Slack, final14
     - Farthest load allowed
     - Farthest load, full16
     - Slack, full16
   * - broadcast, worst bit
     - +216.2 ps
     - 244 um from the select
     - 73.4 um (``v[6]``)
     - +146.6 ps (``v[10]``)
   * - stall to the hypothesis SRAM gate
     - +129.4 ps
     - 173 um from ``stall_q``
     - 72.9 um
     - +155.7 ps
   * - stall to the lane registers
     - +130.9 ps
     - 180 um from ``stall_q``
     - 87.6 um
     - +155.7 ps
   * - stall to the lane gates
     - +140.0 ps
     - 188 um from ``stall_q``
     - 69.1 um (lane 3)
     - +155.3 ps

No path is short of its budget, so no copy of a broadcast register is added and the level keeps one select
for all lanes. Note that the broadcast margin of +146.6 ps is 23 ps below the plan's estimate of about
+170 ps, because lanes 0 and 1 now hang on the select ahead of the buffer on the ``v`` bits. It still allows
about 122 um of further wire. The worst stall paths into the lane registers and the lane gates gained 25 and
15 ps on final14, and they are far above the plan's floor of about +80 ps.

Register medians
----------------

The medians are taken over the flip-flops of each unit in ``layout/final.def`` of full16 and final14, with
the units named by the netlist, as in the plan (Getxo-ETE Specification, section Register medians). The
final14 column reproduces the plan's table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - Unit or register group
     - Registers, full16
     - Median, final14 (um)
     - Median, full16 (um)
   * - ingest
     - 1,139
     - 24.7, 63.9
     - 24.1, 68.2
   * - compaction
     - 520
     - 85.9, 78.6
     - 85.3, 81.9
   * - solver
     - 2,636
     - 56.9, 27.5
     - 61.3, 30.1
   * - pass controller (final14 595)
     - 720
     - 134.3, 51.4
     - 132.9, 58.7
   * - prefetch slot 4 (``g_prefetch[4]``)
     - 125
     -
     - 118.8, 35.2
   * - selector
     - 518
     - 106.0, 62.4
     - 112.5, 72.2
   * - register block (final14 229)
     - 233
     - 67.9, 55.5
     - 50.3, 66.3
   * - lane 0
     - 582
     - 157.7, 83.4
     - 146.4, 103.0
   * - lane 1
     - 582
     - 115.4, 35.5
     - 160.7, 83.2
   * - lane 2
     - 582
     - 133.6, 87.3
     - 128.9, 28.2
   * - lane 3
     - 582
     - 142.5, 18.0
     - 151.3, 32.8
   * - lane 4
     - 582
     -
     - 106.2, 31.3
   * - skid registers
     - 22
     - 117.7, 71.8
     - 119.3, 79.0
   * - broadcast selects (cells)
     - 22
     - 117.9, 71.6
     - 119.7, 78.7
   * - compacted bank select (``rd_a_bank_q``)
     - 2
     - 118.6, 101.0
     - 104.3, 79.0
   * - ``stall_q``
     - 1
     - 112.9, 66.6
     - 111.7, 66.3

The placer did not put the fifth lane in the east centre, as the plan expected (Getxo-ETE Specification,
section Five lanes in the new outline). The lanes were placed again as a group:

* Lanes 0 and 1 take the north-east, east of the macro row and above the hypothesis SRAM.
* Lanes 2, 3 and 4 form a row along the south, from lane 4 at x = 106 um to lane 3 at x = 151 um.
* Lane 4 sits in the south centre, east of the solver and below the pass controller, with its prefetch slot
  next to it. The east centre holds the pass controller and the other prefetch slots.
* The selects moved up 7 um, more than the 4 um by which the compacted banks moved, and ``stall_q`` stayed
  where it was.

Distances are Manhattan from the median of the 22 selects (the skid registers stand within 0.5 um of it)
and from ``stall_q``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 15 15 15 15

   * - Lane
     - Copies (um)
     - Gate (um)
     - Selects to median
     - Selects to copies
     - ``stall_q`` to median
     - ``stall_q`` to gate
   * - 0
     - 122.3, 92.9
     - 144.7, 99.5
     - 51.0 um
     - 16.8 um
     - 71.4 um
     - 66.2 um
   * - 1
     - 145.9, 73.2
     - 156.2, 82.2
     - 45.5 um
     - 31.8 um
     - 65.9 um
     - 60.5 um
   * - 2
     - 121.0, 45.8
     - 126.1, 30.1
     - 59.7 um
     - 34.2 um
     - 55.3 um
     - 50.6 um
   * - 3
     - 144.3, 46.0
     - 148.4, 33.9
     - 77.4 um
     - 57.2 um
     - 73.0 um
     - 69.1 um
   * - 4
     - 108.1, 45.9
     - 106.3, 34.2
     - 60.9 um
     - 44.5 um
     - 40.5 um
     - 37.6 um

Every lane median lies within 77.4 um of the selects and 73.0 um of ``stall_q``, inside the plan's "about 85
um". Lane 3 is again the farthest, now at 77.4 um from the selects (final14 78.2 um). Lane 4 stands 60.9 um
from the selects and 40.5 um from ``stall_q``, against the plan's estimate of about 55 um from both.

Congestion
----------

``build/getxo_ete_l5/reports/north_edge_usage.rst`` is written from the global route of full16 and is set
against the base's table (Getxo-ETE Specification, section Placement as built). Rows are matched by their
place below the north die edge: the first, the fifth and the tenth gcell row.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 8 8 8 26

   * - Gcell rows (um), run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Busiest gcell
   * - 120.84 to 121.53, final14
     - 41%
     - 26%
     - 43%
     - 27%
     - 44%
     - 35%
     - 60%
   * - 124.83 to 125.58, full16
     - 38%
     - 27%
     - 42%
     - 27%
     - 43%
     - 34%
     - 51% at x = 145.6 um
   * - 118.56 to 119.13, final14
     - 53%
     - 32%
     - 45%
     - 34%
     - 58%
     - 35%
     - 73%
   * - 122.55 to 123.12, full16
     - 49%
     - 34%
     - 42%
     - 34%
     - 52%
     - 35%
     - 70% at x = 134.8 um
   * - 115.71 to 116.28, final14
     - 47%
     - 39%
     - 38%
     - 37%
     - 87%
     - 42%
     - 90%
   * - 119.70 to 120.27, full16
     - 48%
     - 39%
     - 39%
     - 37%
     - 32%
     - 42%
     - 75% at x = 113.7 um
   * - rest of the die, mean, final14
     - 57%
     - 46%
     - 49%
     - 42%
     - 58%
     - 48%
     - 93%
   * - rest of the die, mean, full16
     - 58%
     - 46%
     - 50%
     - 42%
     - 59%
     - 48%
     - 93% at (113.7, 88.9) um

The north edge stays free of hot spots. M5, which carries the north pins, is at 27% to 37% in the twelve top
rows of full16 against 42% over the die. The M6 power strap falls in row 121.41 to 121.98 um on the level
(97% on M6), where final14 had it in the ninth and tenth rows (87%). The busiest gcell of the top rows reads
86% at x = 113.7 um (row 120.27 to 120.84 um), against 90% in final14.

The global route of the level (``build/getxo_ete_l5/orfs/logs/asap7/getxo_ete/base/5_1_grt.log``) ends
without overflow, as final14's does (``build/getxo_ete``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Global route
     - final14
     - full16
   * - overflow of the first routes
     - 1,040 tracks on 876 gcell edges, 458 edges short
     - 1,261 tracks on 1,027 gcell edges, 373 edges short
   * - overflow after the last iteration
     - 5 tracks on 5 gcell edges
     - 1 track on 1 gcell edge
   * - final congestion report
     - 0 on every layer, 21.07% used
     - 0 on every layer, 21.23% used
   * - global route wire length
     - 441,230 um
     - 480,816 um
   * - routed wire at sign-off (``wire_length_um``)
     - 335,718 um
     - 362,782 um

Power by group
--------------

``python3 scripts/power_table.py --run eco141=build/signoff/getxo_ete_eco --run full16=build/signoff/full16``
gives 41.729 and 44.748 mW, both equal to ``power_mw``. The groups below split the lanes, the solver and the
broadcast buffers by the unit that each cell's outputs reach, as the plan did (Getxo-ETE Specification,
section Workload by group). The same split of eco141 reproduces the plan's 1.4.1 column.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Group (workload run, mW)
     - 1.4.1 (eco141)
     - Estimate
     - full16
     - full16 less estimate
   * - SRAM macros, locked figure
     - 20.000
     - 20.000
     - 20.000
     - 0
   * - SRAM macros, leakage
     - 1.161
     - 1.161
     - 1.161
     - 0
   * - compacted buffer, macro clock energy and its four gates
     - 3.217
     - 3.140
     - 3.139
     - -0.001
   * - raw buffer and hypothesis SRAM, macro clock energy and their gates
     - 0.410
     - 0.484
     - 0.484
     - 0
   * - lanes (registers, gates, their trees and logic)
     - 10.161
     - 12.186
     - 12.313
     - +0.127
   * - buffers on the broadcast nets to the lanes
     - 0.074
     - 0.089
     - 0.080
     - -0.009
   * - pass controller outside the lanes
     - 0.159
     - 0.161
     - 0.162
     - +0.001
   * - solver (registers, 32 gates, their trees and logic)
     - 4.380
     - 5.172
     - 5.171
     - -0.001
   * - ungated ``clk`` and ``axil_clk`` trees
     - 0.995
     - 1.032
     - 1.035
     - +0.003
   * - registers on the ungated trees, spare flops among them
     - 0.717
     - 0.720
     - 0.667
     - -0.053
   * - ingest, compaction, selection, register block, hold and port buffers, and the allowance
     - 0.455
     - 0.577
     - 0.535
     - -0.042
   * - total
     - 41.729
     - 44.72
     - 44.748
     - +0.028

The routed level lands on the estimate before savings, 0.28 mW above the plan of 44.47 mW and 0.22 mW
under the workload goal of 44.97 mW. The run's energy is 1,726.6 nJ (38,584.8 ns), 575.5 nJ per frame,
against the estimate of 1,725.7 nJ. The lane group is 0.127 mW over its estimate, of which the lane trees
make 0.074 mW.

.. list-table::
   :header-rows: 1
   :widths: 24 13 38 25

   * - Planned saving
     - Plan
     - full16
     - Taken
   * - lane trees as short as the best lane of 1.4.1
     - -0.15 mW
     - Each lane's tree takes 0.361, 0.350, 0.351, 0.345 and 0.336 mW (35 to 40 tree cells), 1.743 mW in
       all. eco141's trees (0.309 to 0.389 mW, 20 to 26 cells) scaled to the level give 1.669 mW.
     - no, +0.074 mW over the unaided estimate
   * - one ``clk`` spare flop in each grid cluster
     - -0.10 mW
     - 90 spare flops (75 ``clk``, 15 ``axil_clk``) take 0.126 mW against 127 flops and 0.182 mW in
       eco141. The ungated trees take 1.035 mW against the unaided 1.032 mW.
     - in part, -0.056 mW on the flops and none on the tree
   * - hold buffers by the 1.5.1 rule
     - under 0.01 mW
     - 646 hold buffers take 0.052 mW (eco141 487 and 0.039 mW). 55 drive SRAM inputs through buffers alone
       (49 on the hypothesis SRAM) and 77 stand one logic cell back, 6 and 48 of them at the point buffers
       (``scripts/sram_hold_buffers.py``).
     - not a power item, +0.013 mW
   * - lane 4 held through the last pass
     - -0.08 mW
     - not applied, because it changes the level's sources
     -

The grid placed one spare flop in each of its 63 clusters. The level's core is tall enough for a seventh
row of grid clusters at the 18 um pitch, so the saving came to 37 flops instead of the 52 that the plan
counted.

The idle run idle16 (``build/signoff/idle16``, goals passed) gives 24.066 mW against the goal of 24.48 mW.
``scripts/power_table.py`` was run on idle141 and idle16 in the same way.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (idle window, mW)
     - 1.4.1 (idle141)
     - Estimate
     - idle16
   * - lanes, with the trees behind their gates
     - 0.194
     - 0.242
     - 0.252
   * - prefetch slots
     - 0.026
     - 0.033
     - 0.033
   * - ungated ``clk`` and ``axil_clk`` trees
     - 0.995
     - 1.032
     - 1.035
   * - spare flops of the fifth lane's cluster, wires
     -
     - 0.013
     - in the row below
   * - all other groups, the 20 mW locked figure among them
     - 22.762
     - 22.762
     - 22.746
   * - total
     - 23.977
     - 24.08
     - 24.066

The idle figure is 0.09 mW above the plan of 23.98 mW, because the spare flops saved 0.056 mW (0.182 to
0.126 mW) of the planned 0.10 mW and the hold buffers took 0.115 mW against 0.092 mW in idle141.

Spares and scan chains
----------------------

``scripts/spare_report.py`` on ``build/getxo_ete_l5/final/getxo_ete.def`` with
``build/getxo_ete_l5/cts/scan_chains.txt`` writes ``runs/r16_spares_table.rst``. It first stopped on the
level's lane cluster (``spare_l4_ao22x1_0``), because its name pattern knew the grid, register, interrupt
and selector clusters only, and it now takes unit clusters (``spare_l<N>``) as well. The final14 column is that of the record Release 1.4: spare cells and the 1.3 margin
findings, section Spare cells, plan against layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - final14
     - full16
   * - clusters (grid, register, interrupt, selector, lane 4)
     - 56 (50, 4, 1, 1, none)
     - 70 (63, 4, 1, 1, 1)
   * - spare cells (gates, flops, ties)
     - 972 (728, 127, 117)
     - 1,155 (920, 90, 145)
   * - spare area, share of the cell area
     - 125.7 um², 1.65%
     - 133.3 um², 1.60%
   * - ``AO22`` and ``AOI21``
     - 56 each
     - 75 each (two in each register and interrupt cluster)
   * - farthest register from a spare gate of each kind
     - 18.7 to 20.5 um
     - 13.4 to 15.0 um
   * - farthest register from a ``clk`` spare flop
     - 19.2 um
     - 13.9 um
   * - farthest ``axil_clk`` register from an ``axil_clk`` spare flop
     - 27.4 um
     - 55.0 um
   * - eighth ``clk`` spare flop from the register block's flops, median and worst
     - 11.0 and 28.4 um
     - 17.8 and 44.5 um
   * - eighth ``axil_clk`` spare flop from the register block's flops, median and worst
     - 11.4 and 83.0 um
     - 24.0 and 71.8 um
   * - nearest macro edge from a spare cell
     - 2.48 um
     - 2.11 um

``spare_l4`` is placed at (108.3, 32.5) um, 3.3 um from lane 4's register median.

The chains come from ``build/getxo_ete_l5/cts/scan_chains.txt`` and ``build/getxo_ete/cts/scan_chains.txt``
(final14).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chain
     - final14 (flops)
     - L5 (flops)
   * - 0 (all ``axil_clk`` flops, then ``clk`` behind the lockup latch)
     - 1,013 (183 ``axil_clk``)
     - 1,098 (185 ``axil_clk``)
   * - 1 to 6
     - 1,013 each
     - 1,098 each
   * - 7
     - 1,013
     - 1,092
   * - all
     - 8,104
     - 8,778 (8,688 registers and 90 spare flops)

The plan first had the chains within one flop of each other, and on the level they are not: the stitch
cuts every chain but the last at ceil(8,778 / 8) = 1,098 flops, so chain 7 is 6 flops shorter. The base's
8,104 flops divide by eight, which hid this. An even split would also need chains of 1,098 flops, so the
shift time does not change. The plan's section Scan now gives the lengths (design review case 125).

First sign-off run by class
---------------------------

Run full16 judged the routed layout with the level's configuration before any closure step. Its checks by
class:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Class and checks
     - Result
     - Figures and notes
   * - function: lock, design, bench, coverage, mutants, gatesim
     - pass
     - 15 of 15 bench runs, latency 15,857 cycles (bound 16,684), lines 100%, branches 99.84%, mutants 29/30
       and 17/20, 22 of 22 gate-level runs
   * - netlist: size, equiv, rtl, structure, crossings
     - pass
     - 55,526 synthesized cells (55,177 logic), 8,688 registers; the rtl check leaves 1,421 of 26,785
       compare points to its random cycles, as on the other levels
   * - layout: placement, macros, grid, routing, drc, lvs
     - pass
     - 60,388 placed cells, 0 router violations, 0 DRC on the default draw of 50 of 247 windows
   * - timing: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
     - setup +17.3 ps (lane 4 multiplier), hold +8.9 ps at FF (AXI4-Lite read address), clock skew 28.2 ps,
       port skew 11.2 ps, worst clock slew 26.2 ps
   * - power: power, ir, goals
     - pass
     - 44.748 mW against the goal of 44.97 mW, IR drop 1.41% on VDD and 1.88% on VSS
   * - record
     - error
     - ``runs/signoff.csv`` had no row for the level
   * - frozen, antenna, rebuilt, levels, faults
     - n/a
     - nothing frozen, no antenna rules in the kit, no views listed, no hardened block, no fault listed

The only failure is the missing record row. Run rec16 judged the same layout with ``--record``, wrote the
13 figures to ``runs/signoff.csv`` and gave SIGNOFF PASS with 28 passed. The four mutants that survive the
level's draw (19 of the default draw, and 94, 100 and 102 of the control draw) are the base's open
survivors, in the solver sequencer and the selector, which the lane count does not change (record Mutant
draws and their survivors, section Open survivors). The idle run idle16 gave 24.066 mW.

The plan expected the drop to stay near 1.4%. VDD gives 1.41%, but VSS peaks at 1.88% (13.1 mV) at
``sram_clock_buffer_2`` (131.355, 82.62 um), at the foot of the channel between compacted banks 2 and 3.
The base's worst VSS point was 1.33% on a compacted macro. The SRAM branches of compacted banks 2 and 3 and
of the hypothesis SRAM all tap ``clknet_leaf_4_clk`` (clock-tree stage log), and the stage places each
branch buffer beside the driver of the net it taps. So four clock drivers that toggle in every cycle stand
within 1.2 x 0.5 um at the east end of two rows, 2 um from the macro: ``clkbuf_leaf_4_clk`` (BUFx12f) and
``sram_clock_buffer_2``, ``_3`` and ``_4`` (BUFx4 each). The ten points of the die above 12 mV on VSS are
these cells and their neighbours. In final14 the branch buffers were BUFx2 and BUFx3 and stood in open
rows. Spreading the branch buffers along their nets is left to the closure of the level, since the figure
stays inside the 3% limit.

Own checks
----------

Run checks16 ran ``make l5-checks`` on full16's layout and the level's sources. Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - clock gates, five lane gates watched in every run
     - 11 of 11 runs
   * - idle gates, pass stalls, interrupt edges, SRAM reads
     - all runs, pass stalls with 78 stalls in the first run and the last drain and 376 on held loads
   * - register block's directed test (``check-csr-interrupt``)
     - 11 cases, 51 assertions
   * - macro clocks
     - 9 of 9 SRAMs behind their own gates
   * - stall reach
     - 2,910 lane registers (582 in each of five lanes) and 50 broadcast registers
   * - point read to inlier count, solver
     - 9 cycles in each of five lanes, at most 198 cycles a hypothesis
   * - four-state run
     - 0 unknown control outputs
   * - scan shift of the final netlist
     - 8 chains, 8,778 flops, 0 errors
   * - SLVT share, pin order, utilization
     - 13.80%, north order kept, 54.06% at the start and 59.10% final
   * - floorplan check on the placed DEF
     - frozen outline, 9 macros, chains of 1,098 (seven) and 1,092 flops

Design-review tests
-------------------

Run review16 ran ``make l5-review l5-review-faults`` on the level's sources (design review cases 118 to
126):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Result
   * - ``l5-review-zero-slot``, the pass controller alone at five lanes
     - ZERO SLOT PASS: 64 zero-slot loads, 9,045 stall cycles, 4,026 of them in a drain and 39 on the zero
       slot, no extra score write, lane 4's gate open in shift mode
   * - ``l5-review-solver-lead``, the bench's workload watched at every pass load
     - SOLVER LEAD PASS, bench passes: the solver led by 81 cycles at pass 1 and 826 at pass 11, and no
       pass waited
   * - the zero-slot test on ``tests/faults/l5_zero_slot_write.patch`` and ``l5_lane_scan_enable.patch``
     - caught by the score-write check and by the shift check
   * - the solver-lead monitor on short frames (``+test=ordinary +long_points=5``)
     - caught: passes of a 158-point frame waited up to 814 cycles

Other levels
------------

The level changed ``flow/spares.tcl``, which every level's placement reads (two settings that the base and
W64 leave unset), and the checks ``scripts/check_floorplan.tcl``, ``scripts/check_stall_reach.py``,
``scripts/spare_report.py`` and ``tests/latency_tb.sv``. Run rebuild16 cloned ``41c5f8f``, in which the
flow scripts are final for this part, into a clean folder and ran ``make gds``, ``make eco`` and
``make w64-gds`` (411 s). Every netlist and DEF came out byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File (SHA-256)
     - Recorded
     - rebuild16
   * - 1.4 synthesized netlist, final DEF, final netlist (final14)
     - ``0c5e5b9b…``, ``65744299…``, ``52bee6ff…``
     - the same
   * - 1.4.1 final DEF and netlist (eco141)
     - ``6eeeea0d…``, ``c00e320e…``
     - the same
   * - 1.5.1 synthesized netlist, final DEF, final netlist (final151)
     - ``77961b9b…``, ``3f163be8…``, ``ee894cd1…``
     - the same

The base's own checks that the changed scripts serve ran in CI on the base (stall reach, inlier latency,
floorplan check) in run ci16.

CI
--

Run ci16 ran the CI test command (``.ci/run``) in a fresh clone of ``e286af3`` with an empty ``HOME``: 30 of
30 steps passed in 1,314 s, against 20 steps in 1,005 s in run ci151. The level's ten steps (sources,
function with coverage and mutants, flow to global placement with its constraint checks, equivalence, the
early sign-off run, the floorplan check, stall reach, inlier latency, solver and clock gates) run in three
groups beside the base's and W64's. The machine also ran the level's own checks and review tests during
the run, so the time is an upper figure.

Not run and open
----------------

* The planned power savings were not all taken. The lane trees came out 0.074 mW over the unaided estimate
  instead of 0.15 mW under it, and the spare flops saved 0.056 of the planned 0.10 mW, so the workload
  lands at 44.748 mW, 0.28 mW over the plan and 0.22 mW under the goal. Lane 4's gate through the zero slot
  (an RTL change of the level) was not made.
* The placer put the fifth lane in the south centre, not in the east centre as the plan expected. Every
  budget holds with it, so no region was set.
* The broadcast's worst bit lost 70 ps on final14 (+146.6 ps), because lanes 0 and 1 hang on the select
  ahead of its buffer on the ``v`` bits. It stays far inside its budget, so no register copy was added.
* VSS drop 1.88% where three SRAM branch buffers stand with the leaf buffer that they tap. Not fixed in
  this part.
* DRC: the default draw and 23 more (run d16_N, seeds 1 to 23) found no violation and judged 194 of the 247
  die windows (``make l5-drc-die``). The 53 never judged lie over the macro row (rows 9 to 12), in the
  east columns beside the hypothesis SRAM (columns 17 and 18) and along the south edge (row 0). Seed 4
  first failed to start, because two of the draw loops copied the level's sources at the same moment. The
  copy came out identical, and the seed was drawn again after the loops took turns for that step.
* In the fresh clone of run fresh16 the ``lock`` check is not applicable, because the locked limits lie
  outside the clone. rec16 passed it in the working checkout.
* The views, the ``--release`` run, the integration
  notes for the new pins and the release entry belong to the next part.
* The scan shift simulation of the views was not run, since no views were written.
