.. Written by scripts/unit_slack.py from the sign-off reports of run final13.

Endpoint slack by unit, run final13
===================================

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
   * - compacted buffer
     - 186
     - 0
     - 0.0
     - 4
     - +9.4
     - ``u_compact.cmp_wr_index[1]$_DFF_P_`` to ``u_compact_buffer.u_bank1.u_macro/addr_in[5]``, 17 cells
   * - lanes
     - 4660
     - 0
     - 0.0
     - 54
     - +17.9
     - ``u_pass_ctrl.g_lane[3].u_lane.u_stage2_q[1]$_SDFF_PP0_`` to ``u_pass_ctrl.g_lane[3].u_lane.au_stage3_q[25]$_DFF_P_/D``, 18 cells
   * - solver engine
     - 2587
     - 0
     - 0.0
     - 11
     - +19.9
     - ``u_solver.u_seq.perm_q[2]$_DFF_P_`` to ``u_solver.u_seq.op_q[29]$_DFFE_PP_/D``, 16 cells
   * - ingest
     - 2276
     - 0
     - 0.0
     - 16
     - +20.4
     - ``u_ingest.s1_u[0][5]$_DFF_P_`` to ``u_ingest.s2_u3[0][24]$_DFF_P_/D``, 21 cells
   * - compaction
     - 1032
     - 0
     - 0.0
     - 9
     - +22.7
     - ``u_compact.p0_point_q[2]$_DFF_P_`` to ``u_compact.p1_lo_inner_q[24]$_DFF_P_/D``, 17 cells
   * - register block
     - 458
     - 0
     - 0.0
     - 0
     - +30.0
     - ``pt_tvalid`` to ``u_csr.core_busy$_SDFF_PP0_/D``, 9 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 0
     - +34.4
     - ``u_pass_ctrl.pass_base_q[0]$_DFFE_PP_`` to ``u_pass_ctrl.u_hyp_sram.u_macro/addr_in[4]``, 16 cells
   * - solver frame
     - 527
     - 0
     - 0.0
     - 0
     - +35.2
     - ``u_solver.xmax_q[5]$_DFFE_PP_`` to ``u_solver.extent_q[4]$_SDFFE_PP0P_/D``, 26 cells
   * - raw buffer
     - 138
     - 0
     - 0.0
     - 0
     - +40.5
     - ``u_ingest.beat_index_q[0]$_DFF_P_`` to ``u_raw_buffer.u_bank2.u_macro/wd_in[1]``, 21 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 0
     - +52.6
     - ``u_solver.u_seq.u_mul.high_q[1]$_DFF_P_`` to ``u_solver.u_seq.g_row[0].g_col[0].entry_q[25]$_DFF_P_/D``, 16 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 0
     - +86.9
     - ``u_pass_ctrl.slot_q[2]$_DFFE_PP_`` to ``u_select.best_word_q[49]$_DFFE_PP_/D``, 18 cells
   * - top level
     - 5
     - 0
     - 0.0
     - 0
     - +118.9
     - ``rst_n`` to ``rst$_DFF_P_/D``, 4 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +146.3
     - ``u_select.res_tdata_q[107]$_SDFFE_PP0P_`` to ``res_tdata[107]``, 2 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack (ps)
   * - point stream in
     - +24.0
   * - point stream out
     - +213.1
   * - result stream in
     - +113.1
   * - result stream out
     - +146.3
   * - interrupt
     - +170.6
   * - AXI4-Lite in
     - +264.1
   * - AXI4-Lite out
     - +333.2
   * - core reset
     - +118.9
   * - register reset
     - +568.2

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
     - 245
     - +6.9
     - ``s_axil_araddr[8]`` to ``u_csr.ar_word[6]$_DFFE_PP_/D``, 2 cells
   * - solver engine
     - 2587
     - 0
     - 0.0
     - 927
     - +8.8
     - ``u_csr.core_busy$_SDFF_PP0_`` to ``u_solver.u_seq.square_b_q[28]$_DFFE_PP_/SI``, 1 cells
   * - lanes
     - 4660
     - 0
     - 0.0
     - 1304
     - +10.6
     - ``u_pass_ctrl.g_lane[1].u_lane.v_stage2_q[5]$_SDFF_PP0_`` to ``u_pass_ctrl.g_lane[1].u_lane.coef_d_q[2]$_DFFE_PP_/SI``, 1 cells
   * - ingest
     - 2276
     - 0
     - 0.0
     - 507
     - +10.8
     - ``u_ingest.beat_data_q[6]$_DFF_P_`` to ``u_ingest.beat_data_q[10]$_DFF_P_/SI``, 1 cells
   * - compaction
     - 1032
     - 0
     - 0.0
     - 307
     - +12.6
     - ``u_compact.p1_u_q[3]$_DFF_P_`` to ``u_compact.p1_u_q[7]$_DFF_P_/SI``, 1 cells
   * - solver frame
     - 527
     - 0
     - 0.0
     - 211
     - +13.9
     - ``u_solver.xmax_q[6]$_DFFE_PP_`` to ``u_solver.cx[8]$_DFFE_PP_/SI``, 1 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 489
     - +14.1
     - ``u_pass_ctrl.g_prefetch[3].word_q[80]$_DFFE_PP_`` to ``u_pass_ctrl.g_prefetch[3].word_q[105]$_DFFE_PP_/SI``, 1 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 578
     - +15.0
     - ``u_solver.u_seq.g_row[3].g_col[3].entry_q[28]$_DFF_P_`` to ``u_solver.u_seq.g_row[2].g_col[3].entry_q[33]$_DFF_P_/SI``, 1 cells
   * - top level
     - 5
     - 0
     - 0.0
     - 2
     - +15.4
     - ``axil_rst_n`` to ``axil_rst$_DFF_P_/D``, 3 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 453
     - +17.0
     - ``u_select.info_lo_c_q[1]$_DFFE_PP_`` to ``u_select.res_tdata_q[117]$_SDFFE_PP0P_/SI``, 1 cells
   * - compacted buffer
     - 186
     - 0
     - 0.0
     - 9
     - +22.0
     - ``u_compact_buffer.rd_a_bank_q[1]$_SDFF_PP0_`` to ``u_compact_buffer.rd_b_bank_q[1]$_SDFF_PP0_/SI``, 1 cells
   * - raw buffer
     - 138
     - 0
     - 0.0
     - 1
     - +26.0
     - ``u_ingest.beat_count_q[5]$_SDFFE_PP0P_`` to ``u_raw_buffer.rd_a_valid$_SDFF_PP0_/SI``, 1 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +56.9
     - ``u_csr.s_axil_wready$_DFF_P_`` to ``s_axil_wready``, 2 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst hold slack (ps)
   * - point stream in
     - +26.8
   * - point stream out
     - +67.2
   * - result stream in
     - +37.2
   * - result stream out
     - +62.4
   * - interrupt
     - +65.6
   * - AXI4-Lite in
     - +6.9
   * - AXI4-Lite out
     - +56.9
   * - core reset
     - +39.0
   * - register reset
     - +15.4
