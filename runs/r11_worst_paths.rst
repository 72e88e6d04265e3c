.. Written by scripts/worst_paths.py from the sign-off timing reports and the final netlist of run eco2.

Worst paths
-----------

The tables list the five worst paths of each check in run eco2. They are taken from the sign-off timing reports, which give at least the five worst paths of each clock's path group. Cells are those on the data path after the start point. The unit follows from the instance names of the start and end points, and register names are shown without the suffix that synthesis appends. The last column is a hint drawn from the path itself.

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
   * - ``u_solver.u_seq.coef_q[16]``
     - ``u_solver.u_seq.exponent_q[6]``
     - +25.9
     - 23
     - solver
     - logic depth (23 cells)
   * - ``u_solver.cx[1]``
     - ``u_solver.extent_q[4]``
     - +27.1
     - 25
     - solver
     - logic depth (25 cells)
   * - ``u_ingest.s1_u2[1][2]``
     - ``u_ingest.s2_u4[1][30]``
     - +28.0
     - 24
     - ingest
     - multiplier depth (4 adder cells)
   * - ``u_compact.p0_point_q[1]``
     - ``u_compact.p1_up_inner_q[21]``
     - +28.7
     - 19
     - compaction
     - multiplier depth (5 adder cells)
   * - ``u_solver.u_seq.coef_q[16]``
     - ``u_solver.u_seq.exponent_q[10]``
     - +29.0
     - 24
     - solver
     - logic depth (24 cells)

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
     - ``u_solver.u_seq.op_q[7]``
     - +2248.1
     - 0
     - clock/scan to solver
     - lockup latch opens on the falling edge, then 0 cells
   * - ``u_csr.s_axil_rdata[19]``
     - ``scan_lockup_0``
     - +2364.7
     - 0
     - register block to clock/scan
     - half-period capture at the lockup latch
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[8]``
     - +3465.2
     - 20
     - ingest
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[7]``
     - +3479.5
     - 19
     - ingest
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[9]``
     - +3479.7
     - 20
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
   * - ``s_axil_araddr[13]``
     - ``u_csr.ar_word[11]``
     - +11.4
     - 3
     - register block
     - zero minimum input delay, 1 hold buffer
   * - ``axil_rst_n``
     - ``axil_rst``
     - +11.4
     - 3
     - top level
     - zero minimum input delay, 1 hold buffer
   * - ``u_solver.u_seq.u_mul.a_q[12]``
     - ``u_solver.u_seq.pivot_q[24]``
     - +12.5
     - 0
     - solver
     - scan shift, output to SI
   * - ``u_pass_ctrl.g_lane[3].u_lane.v_stage5_q[0]``
     - ``u_pass_ctrl.g_lane[3].u_lane.t2v_low_stage6_q[3]``
     - +12.7
     - 0
     - lanes
     - scan shift, output to SI
   * - ``u_pass_ctrl.g_lane[2].u_lane.shift_q[1]``
     - ``u_pass_ctrl.g_lane[2].u_lane.t2_stage5_q[5]``
     - +12.7
     - 0
     - lanes
     - scan shift, output to SI

Hold at FF, shift
~~~~~~~~~~~~~~~~~

The shift reports give the same five paths with the same slacks as function.

Hold buffers
------------

The final netlist holds 824 hold buffers (554 BUFx2_ASAP7_75t_R, 270 BUFx4_ASAP7_75t_R). A chain is a run of hold buffers from one driver. Each chain is classed by the clocks of the start points behind its driver and of the end points that it reaches through logic, and by the pins at those end points. A chain that reaches an SRAM input counts as an SRAM chain (24 of them also reach register inputs).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - scan shift within clk
     - 87
     - 79
   * - SRAM inputs
     - 428
     - 277
   * - between the clocks
     - 14
     - 10
   * - other
     - 295
     - 155
   * - total
     - 824
     - 521

The other chains break down as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - functional within axil_clk
     - 79
     - 49
   * - functional within clk
     - 52
     - 47
   * - input port to register
     - 155
     - 54
   * - scan input port to SI
     - 9
     - 5
