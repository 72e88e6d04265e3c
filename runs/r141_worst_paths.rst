.. Written by scripts/worst_paths.py from the sign-off timing reports and the final netlist of run eco141.

Worst paths
-----------

The tables list the five worst paths of each check in run eco141. They are taken from the sign-off timing reports, which give at least the five worst paths of each clock's path group. Cells are those on the data path after the start point. The unit follows from the instance names of the start and end points, and register names are shown without the suffix that synthesis appends. The last column is a hint drawn from the path itself.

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
   * - ``u_pass_ctrl.g_lane[1].u_lane.v_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[1].u_lane.bv_stage3_q[15]``
     - +20.5
     - 14
     - lanes
     - multiplier depth (5 adder cells)
   * - ``u_pass_ctrl.g_lane[1].u_lane.v_stage2_q[1]``
     - ``u_pass_ctrl.g_lane[1].u_lane.bv_stage3_q[14]``
     - +21.9
     - 15
     - lanes
     - multiplier depth (6 adder cells)
   * - ``u_ingest.s1_u[0][1]``
     - ``u_ingest.s2_u3[0][26]``
     - +22.0
     - 22
     - ingest
     - multiplier depth (6 adder cells)
   * - ``u_pass_ctrl.g_lane[3].u_lane.u_stage2_q[2]``
     - ``u_pass_ctrl.g_lane[3].u_lane.au_stage3_q[19]``
     - +22.0
     - 21
     - lanes
     - multiplier depth (5 adder cells)
   * - ``u_ingest.s1_u2[0][2]``
     - ``u_ingest.s2_u4[0][25]``
     - +22.3
     - 20
     - ingest
     - multiplier depth (7 adder cells)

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
     - ``spare_g0000_flop_core_0``
     - +2261.5
     - 1
     - clock/scan to top level
     - lockup latch opens on the falling edge, then 1 cells
   * - ``u_csr.win_index[5]``
     - ``scan_lockup_0``
     - +2357.4
     - 0
     - register block to clock/scan
     - half-period capture at the lockup latch
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[6]``
     - +3552.7
     - 11
     - ingest
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[3]``
     - +3558.1
     - 11
     - ingest
     - input budget (1000 ps outside the block)
   * - ``pt_tvalid``
     - ``u_ingest.beat_count_q[2]``
     - +3565.7
     - 10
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
   * - ``s_axil_araddr[4]``
     - ``u_csr.ar_word[2]``
     - +7.7
     - 2
     - register block
     - zero minimum input delay
   * - ``s_axil_araddr[12]``
     - ``u_csr.ar_word[10]``
     - +8.7
     - 2
     - register block
     - zero minimum input delay
   * - ``s_axil_araddr[3]``
     - ``u_csr.ar_word[1]``
     - +8.8
     - 2
     - register block
     - zero minimum input delay
   * - ``u_solver.u_seq.u_mul.middle_q[4]``
     - ``u_solver.u_seq.u_mul.middle_q[5]``
     - +9.9
     - 0
     - solver
     - scan shift, output to SI
   * - ``u_solver.u_seq.u_mul.low_q[28]``
     - ``u_solver.u_seq.u_mul.high_q[26]``
     - +10.2
     - 0
     - solver
     - scan shift, output to SI

Hold at FF, shift
~~~~~~~~~~~~~~~~~

The shift reports give the same five paths with the same slacks as function.

Hold buffers
------------

The final netlist holds 487 hold buffers (282 BUFx2_ASAP7_75t_R, 205 BUFx4_ASAP7_75t_R). A chain is a run of hold buffers from one driver. Each chain is classed by the clocks of the start points behind its driver and of the end points that it reaches through logic, and by the pins at those end points. A chain that reaches an SRAM input counts as an SRAM chain (3 of them also reach register inputs).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - scan shift within clk
     - 166
     - 146
   * - SRAM inputs
     - 58
     - 54
   * - between the clocks
     - 17
     - 16
   * - other
     - 246
     - 121
   * - total
     - 487
     - 337

The other chains break down as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Chains
   * - functional within axil_clk
     - 57
     - 44
   * - functional within clk
     - 13
     - 13
   * - input port to register
     - 164
     - 59
   * - scan input port to SI
     - 12
     - 5
