.. Written by scripts/worst_paths.py from the sign-off timing reports and the final netlist of run final15.

Worst paths
-----------

The tables list the five worst paths of each check in run final15. They are taken from the sign-off timing reports, which give at least the five worst paths of each clock's path group. Cells are those on the data path after the start point. The unit follows from the instance names of the start and end points, and register names are shown without the suffix that synthesis appends. The last column is a hint drawn from the path itself.

Setup at SS, function
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 6 12 22

   * - Start
     - End
     - Slack (ps)
     - Cells
     - Unit
     - Limited by
   * - ``u_pass_ctrl.g_lane[2].u_lane.u_stage2_q[2]``
     - ``u_pass_ctrl.g_lane[2].u_lane.au_stage3_q[19]``
     - +17.7
     - 22
     - lanes
     - multiplier depth (5 adder cells)
   * - ``u_solver.u_seq.coef_q[27]``
     - ``u_solver.u_seq.exponent_q[5]``
     - +18.7
     - 22
     - solver
     - logic depth (22 cells)
   * - ``u_ingest.s1_u2[0][2]``
     - ``u_ingest.s2_u4[0][26]``
     - +19.4
     - 21
     - ingest
     - multiplier depth (5 adder cells)
   * - ``u_pass_ctrl.g_lane[2].u_lane.v_stage2_q[5]``
     - ``u_pass_ctrl.g_lane[2].u_lane.bv_stage3_q[23]``
     - +20.2
     - 17
     - lanes
     - multiplier depth (4 adder cells)
   * - ``u_pass_ctrl.g_lane[2].u_lane.v_stage2_q[5]``
     - ``u_pass_ctrl.g_lane[2].u_lane.bv_stage3_q[25]``
     - +20.6
     - 17
     - lanes
     - multiplier depth (4 adder cells)

Setup at SS, shift
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 6 12 22

   * - Start
     - End
     - Slack (ps)
     - Cells
     - Unit
     - Limited by
   * - ``scan_lockup_0``
     - ``u_ingest.pair_u4_q[1][34]``
     - +2233.5
     - 1
     - clock/scan to ingest
     - lockup latch opens on the falling edge, then 1 cells
   * - ``u_csr.s_axil_rdata[24]``
     - ``scan_lockup_0``
     - +2339.2
     - 0
     - register block to clock/scan
     - half-period capture at the lockup latch
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[8]``
     - +3583.2
     - 15
     - ingest
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[9]``
     - +3593.3
     - 15
     - ingest
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.tready_q``
     - +3613.7
     - 7
     - ingest
     - input budget (1000 ps outside the block)

Hold at FF, function
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 6 12 22

   * - Start
     - End
     - Slack (ps)
     - Cells
     - Unit
     - Limited by
   * - ``pt_tvalid``
     - ``u_ingest.beat_valid_q``
     - +7.4
     - 3
     - ingest
     - zero minimum input delay
   * - ``pt_tvalid``
     - ``u_ingest.overflow_q``
     - +8.7
     - 3
     - ingest
     - zero minimum input delay
   * - ``s_axil_wdata[20]``
     - ``u_csr.w_data[20]``
     - +8.9
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer
   * - ``s_axil_wdata[11]``
     - ``u_csr.w_data[11]``
     - +9.2
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer
   * - ``s_axil_wdata[19]``
     - ``u_csr.w_data[19]``
     - +9.3
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer

Hold at FF, shift
~~~~~~~~~~~~~~~~~

The shift reports give the same five paths with the same slacks as function.

Hold buffers
------------

The final netlist holds 760 hold buffers (540 BUFx2_ASAP7_75t_R, 220 BUFx4_ASAP7_75t_R). A chain is a run of hold buffers from one driver. Each chain is classed by the clocks of the start points behind its driver and of the end points that it reaches through logic, and by the pins at those end points. A chain that reaches an SRAM input counts as an SRAM chain (24 of them also reach register inputs).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - scan shift within clk
     - 113
     - 102
   * - SRAM inputs
     - 402
     - 241
   * - between the clocks
     - 4
     - 2
   * - other
     - 241
     - 150
   * - total
     - 760
     - 495

The other chains break down as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - functional within axil_clk
     - 68
     - 53
   * - functional within clk
     - 46
     - 46
   * - input port to register
     - 123
     - 48
   * - scan input port to SI
     - 4
     - 3
