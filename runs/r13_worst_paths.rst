.. Written by scripts/worst_paths.py from the sign-off timing reports and the final netlist of run final13.

Worst paths
-----------

The tables list the five worst paths of each check in run final13. They are taken from the sign-off timing reports, which give at least the five worst paths of each clock's path group. Cells are those on the data path after the start point. The unit follows from the instance names of the start and end points, and register names are shown without the suffix that synthesis appends. The last column is a hint drawn from the path itself.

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
   * - ``u_compact.cmp_wr_index[1]``
     - ``u_compact_buffer.u_bank1.u_macro``
     - +9.4
     - 16
     - compaction to point buffers
     - logic depth (16 cells)
   * - ``u_compact.cmp_wr_index[0]``
     - ``u_compact_buffer.u_bank0.u_macro``
     - +17.8
     - 15
     - compaction to point buffers
     - logic depth (15 cells)
   * - ``u_pass_ctrl.g_lane[3].u_lane.u_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[3].u_lane.au_stage3_q[25]``
     - +17.9
     - 18
     - lanes
     - multiplier depth (4 adder cells)
   * - ``u_pass_ctrl.g_lane[0].u_lane.shift_q[2]``
     - ``u_pass_ctrl.g_lane[0].u_lane.inlier_q``
     - +18.8
     - 17
     - lanes
     - logic depth (17 cells)
   * - ``u_pass_ctrl.g_lane[2].u_lane.v_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[2].u_lane.bv_stage3_q[17]``
     - +19.1
     - 19
     - lanes
     - multiplier depth (6 adder cells)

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
     - ``u_solver.u_seq.g_row[2].g_col[0].entry_q[4]``
     - +2226.5
     - 1
     - clock/scan to solver
     - lockup latch opens on the falling edge, then 1 cells
   * - ``u_csr.s_axil_rdata[28]``
     - ``scan_lockup_0``
     - +2354.6
     - 0
     - register block to clock/scan
     - half-period capture at the lockup latch
   * - ``pt_tvalid``
     - ``u_ingest.tready_q``
     - +3535.0
     - 12
     - ingest
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_csr.core_busy``
     - +3541.0
     - 9
     - ingest to register block
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[5]``
     - +3554.6
     - 11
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
   * - ``s_axil_araddr[8]``
     - ``u_csr.ar_word[6]``
     - +6.9
     - 2
     - register block
     - zero minimum input delay
   * - ``s_axil_araddr[6]``
     - ``u_csr.ar_word[4]``
     - +8.2
     - 2
     - register block
     - zero minimum input delay
   * - ``s_axil_araddr[4]``
     - ``u_csr.ar_word[2]``
     - +8.8
     - 2
     - register block
     - zero minimum input delay
   * - ``u_csr.core_busy``
     - ``u_solver.u_seq.square_b_q[28]``
     - +8.8
     - 0
     - register block to solver
     - scan shift, output to SI
   * - ``u_solver.u_seq.u_mul.middle_q[5]``
     - ``u_solver.u_seq.u_mul.low_q[15]``
     - +10.0
     - 0
     - solver
     - scan shift, output to SI

Hold at FF, shift
~~~~~~~~~~~~~~~~~

The shift reports give the same five paths with the same slacks as function.

Hold buffers
------------

The final netlist holds 1,619 hold buffers (980 BUFx2_ASAP7_75t_R, 634 BUFx4_ASAP7_75t_R, 4 BUFx2_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_SL). A chain is a run of hold buffers from one driver. Each chain is classed by the clocks of the start points behind its driver and of the end points that it reaches through logic, and by the pins at those end points. A chain that reaches an SRAM input counts as an SRAM chain (64 of them also reach register inputs).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - scan shift within clk
     - 98
     - 81
   * - SRAM inputs
     - 1,190
     - 397
   * - between the clocks
     - 15
     - 13
   * - other
     - 316
     - 161
   * - total
     - 1,619
     - 652

The other chains break down as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - functional within axil_clk
     - 50
     - 38
   * - functional within clk
     - 69
     - 59
   * - input port to register
     - 188
     - 60
   * - scan input port to SI
     - 9
     - 4
