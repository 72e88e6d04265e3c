.. Written by scripts/unit_slack.py from the sign-off reports of run eco141.

Endpoint slack by unit, run eco141
==================================

Setup at SS
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Failing
     - TNS (ps)
     - Within 30 ps
     - Worst (ps)
     - Worst path
   * - lanes
     - 4660
     - 0
     - 0.0
     - 32
     - +20.5
     - ``u_pass_ctrl.g_lane[1].u_lane.v_stage2_q[1]$_SDFF_PP0_`` to ``u_pass_ctrl.g_lane[1].u_lane.bv_stage3_q[15]$_DFF_P_/D``, 14 cells
   * - ingest
     - 2276
     - 0
     - 0.0
     - 7
     - +22.0
     - ``u_ingest.s1_u[0][1]$_DFF_P_`` to ``u_ingest.s2_u3[0][26]$_DFF_P_/D``, 21 cells
   * - solver engine
     - 2587
     - 0
     - 0.0
     - 9
     - +22.4
     - ``u_solver.u_seq.u_divider.divisor_q[0]$_DFFE_PP_`` to ``u_solver.u_seq.u_divider.remainder_q[23]$_DFF_P_/D``, 27 cells
   * - compaction
     - 1032
     - 0
     - 0.0
     - 4
     - +24.2
     - ``u_compact.p0_point_q[5]$_DFF_P_`` to ``u_compact.p1_up_inner_q[21]$_DFF_P_/D``, 15 cells
   * - solver frame
     - 527
     - 0
     - 0.0
     - 1
     - +28.9
     - ``u_solver.xmax_q[1]$_DFFE_PP_`` to ``u_solver.extent_q[4]$_SDFFE_PP0P_/D``, 27 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 0
     - +50.9
     - ``u_solver.u_seq.u_mul.low_q[16]$_DFF_P_`` to ``u_solver.u_seq.g_row[3].g_col[2].entry_q[2]$_DFF_P_/D``, 18 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 0
     - +79.4
     - ``u_pass_ctrl.fetch_index_q[3]$_DFFE_PP_`` to ``u_pass_ctrl.u_hyp_sram.u_clock_gate.u_icg/ENA``, 10 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 0
     - +98.7
     - ``rst$_DFF_P_`` to ``u_select.u_result_gate.u_icg/ENA``, 9 cells
   * - register block
     - 458
     - 0
     - 0.0
     - 0
     - +100.3
     - ``pt_tvalid`` to ``u_csr.core_busy$_SDFF_PP0_/D``, 7 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +102.2
     - ``u_pass_ctrl.g_lane[2].u_lane.t1_stage5_q[8]$_DFF_P_`` to ``scan_out[6]``, 3 cells
   * - compacted buffer
     - 186
     - 0
     - 0.0
     - 0
     - +119.9
     - ``u_csr.core_sel$_DFFE_PP_`` to ``u_compact_buffer.u_bank1.u_clock_gate.u_icg/ENA``, 6 cells
   * - raw buffer
     - 138
     - 0
     - 0.0
     - 0
     - +138.7
     - ``u_ingest.beat_valid_q$_SDFF_PP0_`` to ``u_raw_buffer.u_bank0.u_clock_gate.u_icg/ENA``, 7 cells
   * - top level
     - 136
     - 0
     - 0.0
     - 0
     - +153.8
     - ``rst_n`` to ``rst$_DFF_P_/D``, 3 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack (ps)
   * - point stream in
     - +41.7
   * - point stream out
     - +239.6
   * - result stream in
     - +107.6
   * - result stream out
     - +135.0
   * - interrupt
     - +173.2
   * - AXI4-Lite in
     - +236.4
   * - AXI4-Lite out
     - +309.7
   * - core reset
     - +153.8
   * - register reset
     - +569.2

Hold at FF
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Failing
     - TNS (ps)
     - Within 30 ps
     - Worst (ps)
     - Worst path
   * - register block
     - 458
     - 0
     - 0.0
     - 242
     - +7.7
     - ``s_axil_araddr[4]`` to ``u_csr.ar_word[2]$_DFFE_PP_/D``, 2 cells
   * - solver engine
     - 2587
     - 0
     - 0.0
     - 943
     - +9.9
     - ``u_solver.u_seq.u_mul.middle_q[4]$_DFF_P_`` to ``u_solver.u_seq.u_mul.middle_q[5]$_DFF_P_/SI``, 1 cells
   * - ingest
     - 2276
     - 0
     - 0.0
     - 534
     - +10.6
     - ``u_ingest.s1_u2[1][0]$_DFF_P_`` to ``u_ingest.s2_u3[0][3]$_DFF_P_/SI``, 1 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 501
     - +11.5
     - ``u_select.frame_number_q[6]$_SDFFE_PP0P_`` to ``u_select.res_tdata_q[77]$_SDFFE_PP0P_/SI``, 1 cells
   * - lanes
     - 4660
     - 0
     - 0.0
     - 1339
     - +11.8
     - ``u_pass_ctrl.g_lane[1].u_lane.v_stage2_q[4]$_SDFF_PP0_`` to ``u_pass_ctrl.g_lane[1].u_lane.bv_stage3_q[4]$_DFF_P_/SI``, 1 cells
   * - compaction
     - 1032
     - 0
     - 0.0
     - 350
     - +12.2
     - ``u_compact.p1_u_q[8]$_DFF_P_`` to ``u_compact.p2_lo_low_q[24]$_DFF_P_/SI``, 1 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 498
     - +12.7
     - ``u_pass_ctrl.slot_q[0]$_DFFE_PP_`` to ``u_pass_ctrl.slot_q[1]$_DFFE_PP_/SI``, 1 cells
   * - solver frame
     - 527
     - 0
     - 0.0
     - 227
     - +13.5
     - ``u_solver.xmax_q[6]$_DFFE_PP_`` to ``u_solver.xmax_q[7]$_DFFE_PP_/SI``, 1 cells
   * - top level
     - 136
     - 0
     - 0.0
     - 83
     - +14.3
     - ``axil_rst_n`` to ``axil_rst$_DFF_P_/D``, 3 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 645
     - +14.6
     - ``u_solver.u_seq.g_row[1].g_col[4].entry_q[24]$_DFF_P_`` to ``u_solver.u_seq.g_row[0].g_col[5].entry_q[24]$_DFF_P_/SI``, 1 cells
   * - compacted buffer
     - 186
     - 0
     - 0.0
     - 7
     - +20.7
     - ``u_compact.cmp_wr_index[1]$_DFF_P_`` to ``u_compact_buffer.u_bank0.u_macro/we_in``, 2 cells
   * - raw buffer
     - 138
     - 0
     - 0.0
     - 21
     - +21.8
     - ``u_ingest.beat_data_q[43]$_DFF_P_`` to ``u_raw_buffer.u_bank3.u_macro/wd_in[21]``, 3 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +58.9
     - ``u_csr.irq$_SDFF_PP0_`` to ``irq``, 2 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst hold slack (ps)
   * - point stream in
     - +29.8
   * - point stream out
     - +61.8
   * - result stream in
     - +29.7
   * - result stream out
     - +65.2
   * - interrupt
     - +58.9
   * - AXI4-Lite in
     - +7.7
   * - AXI4-Lite out
     - +60.1
   * - core reset
     - +27.0
   * - register reset
     - +14.3
