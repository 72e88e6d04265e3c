.. Written by scripts/worst_paths.py from the sign-off timing reports and the final netlist of run full12.

Worst paths
-----------

The tables list the five worst paths of each check in run full12. They are taken from the sign-off timing reports, which give at least the five worst paths of each clock's path group. Cells are those on the data path after the start point. The unit follows from the instance names of the start and end points, and register names are shown without the suffix that synthesis appends. The last column is a hint drawn from the path itself.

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
   * - ``u_solver.u_seq.hypothesis_q``
     - ``u_solver.u_seq.lid_saturated_q``
     - +28.2
     - 23
     - solver
     - logic depth (23 cells)
   * - ``u_pass_ctrl.g_lane[1].u_lane.v_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[1].u_lane.cv_stage3_q[17]``
     - +31.3
     - 19
     - lanes
     - multiplier depth (7 adder cells)
   * - ``u_pass_ctrl.g_lane[2].u_lane.v_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[2].u_lane.cv_stage3_q[25]``
     - +31.7
     - 19
     - lanes
     - multiplier depth (5 adder cells)
   * - ``u_pass_ctrl.g_lane[1].u_lane.v_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[1].u_lane.cv_stage3_q[16]``
     - +32.7
     - 20
     - lanes
     - multiplier depth (8 adder cells)
   * - ``u_pass_ctrl.g_lane[2].u_lane.v_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[2].u_lane.bv_stage3_q[25]``
     - +33.1
     - 19
     - lanes
     - multiplier depth (5 adder cells)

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
     - ``u_solver.u_seq.g_row[4].g_col[2].entry_q[28]``
     - +2222.0
     - 2
     - clock/scan to solver
     - lockup latch opens on the falling edge, then 2 cells
   * - ``u_csr.s_axil_rdata[26]``
     - ``scan_lockup_0``
     - +2355.2
     - 0
     - register block to clock/scan
     - half-period capture at the lockup latch
   * - ``s_axil_bready``
     - ``u_csr.s_axil_arready``
     - +3517.3
     - 8
     - register block
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[6]``
     - +3546.0
     - 10
     - ingest
     - input budget (1000 ps outside the block)
   * - ``s_axil_bready``
     - ``u_csr.s_axil_awready``
     - +3558.9
     - 7
     - register block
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
   * - ``s_axil_wdata[24]``
     - ``u_csr.w_data[24]``
     - +10.5
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer
   * - ``s_axil_wdata[12]``
     - ``u_csr.w_data[12]``
     - +11.4
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer
   * - ``s_axil_wdata[13]``
     - ``u_csr.w_data[13]``
     - +11.5
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer
   * - ``s_axil_wdata[0]``
     - ``u_csr.w_data[0]``
     - +11.5
     - 2
     - register block
     - zero minimum input delay
   * - ``s_axil_wdata[8]``
     - ``u_csr.w_data[8]``
     - +11.6
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer

Hold at FF, shift
~~~~~~~~~~~~~~~~~

The shift reports give the same five paths with the same slacks as function.

Hold buffers
------------

The final netlist holds 1,316 hold buffers (813 BUFx2_ASAP7_75t_R, 503 BUFx4_ASAP7_75t_R). A chain is a run of hold buffers from one driver. Each chain is classed by the clocks of the start points behind its driver and of the end points that it reaches through logic, and by the pins at those end points. A chain that reaches an SRAM input counts as an SRAM chain (45 of them also reach register inputs).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - scan shift within clk
     - 86
     - 78
   * - SRAM inputs
     - 912
     - 391
   * - between the clocks
     - 42
     - 37
   * - other
     - 276
     - 135
   * - total
     - 1,316
     - 641

The other chains break down as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - functional within axil_clk
     - 57
     - 42
   * - functional within clk
     - 24
     - 23
   * - input port to register
     - 183
     - 64
   * - scan input port to SI
     - 12
     - 6
