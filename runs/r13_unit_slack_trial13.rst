.. Written by scripts/unit_slack.py from the sign-off reports of run trial13.

Endpoint slack by unit, run trial13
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
   * - compaction
     - 1032
     - 0
     - 0.0
     - 3
     - +18.6
     - ``u_compact.up_a_q[0]$_DFF_P_`` to ``u_compact.p1_up_inner_q[20]$_DFF_P_/D``, 14 cells
   * - compacted buffer
     - 186
     - 0
     - 0.0
     - 1
     - +20.4
     - ``u_compact.cmp_wr_index[1]$_DFF_P_`` to ``u_compact_buffer.u_bank1.u_macro/addr_in[7]``, 16 cells
   * - lanes
     - 4660
     - 0
     - 0.0
     - 22
     - +20.9
     - ``u_pass_ctrl.g_lane[3].u_lane.t2_stage5_q[1]$_DFF_P_`` to ``u_pass_ctrl.g_lane[3].u_lane.t2v_high_stage6_q[10]$_DFF_P_/D``, 16 cells
   * - solver frame
     - 526
     - 0
     - 0.0
     - 2
     - +21.9
     - ``u_solver.xmax_q[0]$_DFFE_PP_`` to ``u_solver.extent_q[4]$_SDFFE_PP0P_/D``, 24 cells
   * - ingest
     - 2276
     - 0
     - 0.0
     - 7
     - +23.0
     - ``u_ingest.s1_v[1][2]$_DFF_P_`` to ``u_ingest.s2_u2v[1][27]$_DFF_P_/D``, 18 cells
   * - solver engine
     - 2586
     - 0
     - 0.0
     - 4
     - +24.9
     - ``u_solver.u_seq.best_row_q[0]$_DFFE_PP_`` to ``u_solver.u_seq.op_q[14]$_DFFE_PP_/D``, 20 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 0
     - +47.0
     - ``u_solver.u_seq.u_sub.value_q[47]$_DFF_P_`` to ``u_solver.u_seq.g_row[4].g_col[2].entry_q[29]$_DFF_P_/D``, 19 cells
   * - raw buffer
     - 138
     - 0
     - 0.0
     - 0
     - +50.6
     - ``u_ingest.beat_store_q$_SDFF_PP0_`` to ``u_raw_buffer.u_bank2.u_macro/wd_in[3]``, 16 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 0
     - +57.9
     - ``u_pass_ctrl.fetch_index_q[0]$_DFFE_PP_`` to ``u_pass_ctrl.u_hyp_sram.u_macro/addr_in[4]``, 16 cells
   * - register block
     - 458
     - 0
     - 0.0
     - 0
     - +58.2
     - ``u_solver.u_seq.sample_index[0]$_DFFE_PP_`` to ``u_csr.win_state[1]$_SDFFE_PP0P_/D``, 14 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 0
     - +91.3
     - ``res_tready`` to ``u_select.u_result_gate.u_icg/ENA``, 4 cells
   * - top level
     - 5
     - 0
     - 0.0
     - 0
     - +148.0
     - ``rst_n`` to ``rst$_DFF_P_/D``, 3 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +155.5
     - ``u_ingest.beat_data_q[8]$_DFF_P_`` to ``scan_out[7]``, 4 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack (ps)
   * - point stream in
     - +62.7
   * - point stream out
     - +260.4
   * - result stream in
     - +91.3
   * - result stream out
     - +175.8
   * - interrupt
     - +170.4
   * - AXI4-Lite in
     - +219.2
   * - AXI4-Lite out
     - +349.4
   * - core reset
     - +148.0
   * - register reset
     - +579.7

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
   * - lanes
     - 4660
     - 0
     - 0.0
     - 1282
     - +10.4
     - ``scan_in[7]`` to ``u_pass_ctrl.g_lane[3].u_lane.u_stage2_q[10]$_SDFF_PP0_/SI``, 1 cells
   * - register block
     - 458
     - 0
     - 0.0
     - 247
     - +10.5
     - ``s_axil_wdata[15]`` to ``u_csr.w_data[15]$_DFFE_PP_/D``, 3 cells
   * - compaction
     - 1032
     - 0
     - 0.0
     - 388
     - +12.2
     - ``u_select.res_tdata_q[10]$_SDFFE_PP0P_`` to ``u_compact.p1_du_q[9]$_DFF_P_/SI``, 1 cells
   * - solver frame
     - 526
     - 0
     - 0.0
     - 220
     - +13.2
     - ``u_solver.ymax_q[0]$_DFFE_PP_`` to ``u_solver.ymax_q[2]$_DFFE_PP_/SI``, 1 cells
   * - solver engine
     - 2586
     - 0
     - 0.0
     - 850
     - +13.3
     - ``u_solver.u_seq.coef_q[74]$_DFFE_PP_`` to ``u_solver.u_seq.pending_value_q[24]$_DFFE_PP_/SI``, 1 cells
   * - ingest
     - 2276
     - 0
     - 0.0
     - 468
     - +13.4
     - ``u_ingest.beat_data_q[10]$_DFF_P_`` to ``u_ingest.beat_data_q[7]$_DFF_P_/SI``, 1 cells
   * - top level
     - 5
     - 0
     - 0.0
     - 3
     - +13.5
     - ``axil_rst_n`` to ``axil_rst$_DFF_P_/D``, 3 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 480
     - +13.6
     - ``u_select.res_tdata_q[31]$_SDFFE_PP0P_`` to ``u_select.beat1_q[39]$_DFFE_PP_/SI``, 1 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 626
     - +14.6
     - ``u_solver.u_seq.g_row[4].g_col[0].entry_q[27]$_DFF_P_`` to ``u_solver.u_seq.g_row[0].g_col[1].entry_q[32]$_DFF_P_/SI``, 1 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 483
     - +16.4
     - ``u_select.res_tdata_q[105]$_SDFFE_PP0P_`` to ``u_pass_ctrl.fetch_pending_slot_q[1]$_DFF_P_/SI``, 2 cells
   * - compacted buffer
     - 186
     - 0
     - 0.0
     - 8
     - +21.5
     - ``u_select.info_lo_c_q[4]$_DFFE_PP_`` to ``u_compact_buffer.rd_a_bank_q[0]$_SDFF_PP0_/SI``, 1 cells
   * - raw buffer
     - 138
     - 0
     - 0.0
     - 10
     - +25.7
     - ``u_ingest.beat_index_q[6]$_DFF_P_`` to ``u_raw_buffer.u_bank0.u_macro/addr_in[5]``, 6 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +56.2
     - ``u_select.res_tdata_q[5]$_SDFFE_PP0P_`` to ``res_tdata[5]``, 2 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst hold slack (ps)
   * - point stream in
     - +28.6
   * - point stream out
     - +59.9
   * - result stream in
     - +28.5
   * - result stream out
     - +56.2
   * - interrupt
     - +62.5
   * - AXI4-Lite in
     - +10.5
   * - AXI4-Lite out
     - +59.8
   * - core reset
     - +26.0
   * - register reset
     - +13.5
