.. Written by scripts/unit_slack.py from the sign-off reports of run final15.

Endpoint slack by unit, run final15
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
   * - lanes
     - 4660
     - 0
     - 0.0
     - 41
     - +17.7
     - ``u_pass_ctrl.g_lane[2].u_lane.u_stage2_q[2]$_SDFF_PP0_`` to ``u_pass_ctrl.g_lane[2].u_lane.au_stage3_q[19]$_DFF_P_/D``, 23 cells
   * - solver engine
     - 2587
     - 0
     - 0.0
     - 7
     - +18.7
     - ``u_solver.u_seq.coef_q[27]$_DFFE_PP_`` to ``u_solver.u_seq.exponent_q[5]$_DFFE_PP_/D``, 23 cells
   * - ingest
     - 2276
     - 0
     - 0.0
     - 11
     - +19.4
     - ``u_ingest.s1_u2[0][2]$_DFF_P_`` to ``u_ingest.s2_u4[0][26]$_DFF_P_/D``, 20 cells
   * - solver frame
     - 527
     - 0
     - 0.0
     - 2
     - +22.2
     - ``u_solver.cx[0]$_DFFE_PP_`` to ``u_solver.extent_q[5]$_SDFFE_PP0P_/D``, 25 cells
   * - compaction
     - 1032
     - 0
     - 0.0
     - 6
     - +23.6
     - ``u_compact.lo_a_q[0]$_DFF_P_`` to ``u_compact.p1_lo_inner_q[21]$_DFF_P_/D``, 19 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 0
     - +53.3
     - ``u_solver.u_seq.u_mul.middle_q[0]$_DFF_P_`` to ``u_solver.u_seq.g_row[3].g_col[2].entry_q[5]$_DFF_P_/D``, 21 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 0
     - +59.1
     - ``u_pass_ctrl.fetch_index_q[2]$_DFFE_PP_`` to ``u_pass_ctrl.u_hyp_sram.u_macro/addr_in[4]``, 15 cells
   * - compacted buffer
     - 322
     - 0
     - 0.0
     - 0
     - +70.1
     - ``u_pass_ctrl.read_index_q[1]$_DFFE_PP_`` to ``u_compact_buffer.u_bank1.u_macro/addr_in[2]``, 14 cells
   * - register block
     - 466
     - 0
     - 0.0
     - 0
     - +78.3
     - ``u_pass_ctrl.fetch_index_q[2]$_DFFE_PP_`` to ``u_csr.win_state[1]$_SDFFE_PP0P_/D``, 13 cells
   * - raw buffer
     - 280
     - 0
     - 0.0
     - 0
     - +99.4
     - ``u_compact.read_index_q[5]$_SDFFE_PP0P_`` to ``u_raw_buffer.u_bank0.u_clock_gate.u_icg/ENA``, 10 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 0
     - +103.2
     - ``u_pass_ctrl.g_lane[1].u_lane.count_q[0]$_SDFFE_PP0P_`` to ``u_select.best_word_q[64]$_DFFE_PP_/D``, 13 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +136.0
     - ``u_ingest.pair_u3_q[1][8]$_DFF_P_`` to ``scan_out[2]``, 3 cells
   * - top level
     - 132
     - 0
     - 0.0
     - 0
     - +197.8
     - ``rst_n`` to ``rst$_DFF_P_/D``, 3 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack (ps)
   * - point stream in
     - +72.2
   * - point stream out
     - +218.1
   * - result stream in
     - +112.4
   * - result stream out
     - +143.0
   * - interrupt
     - +165.9
   * - AXI4-Lite in
     - +263.8
   * - AXI4-Lite out
     - +301.8
   * - core reset
     - +197.8
   * - register reset
     - +552.3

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
   * - ingest
     - 2276
     - 0
     - 0.0
     - 529
     - +7.4
     - ``pt_tvalid`` to ``u_ingest.beat_valid_q$_SDFF_PP0_/D``, 3 cells
   * - register block
     - 466
     - 0
     - 0.0
     - 252
     - +8.9
     - ``s_axil_wdata[20]`` to ``u_csr.w_data[20]$_DFFE_PP_/D``, 3 cells
   * - compaction
     - 1032
     - 0
     - 0.0
     - 377
     - +10.7
     - ``u_compact.p1_u_q[5]$_DFF_P_`` to ``u_compact.p1_u_q[8]$_DFF_P_/SI``, 1 cells
   * - solver engine
     - 2587
     - 0
     - 0.0
     - 932
     - +11.4
     - ``scan_in[2]`` to ``u_solver.u_seq.candidate_q[28]$_DFF_P_/SI``, 2 cells
   * - lanes
     - 4660
     - 0
     - 0.0
     - 1388
     - +11.7
     - ``u_pass_ctrl.g_lane[0].u_lane.v_stage2_q[2]$_SDFF_PP0_`` to ``u_pass_ctrl.g_lane[0].u_lane.coef_c_q[0]$_DFFE_PP_/SI``, 1 cells
   * - pass controller
     - 1330
     - 0
     - 0.0
     - 473
     - +13.7
     - ``u_pass_ctrl.pass_base_q[0]$_DFFE_PP_`` to ``u_pass_ctrl.fetch_pending_q$_SDFF_PP0_/SI``, 1 cells
   * - selection
     - 1038
     - 0
     - 0.0
     - 457
     - +13.9
     - ``u_select.res_tvalid_q$_SDFFE_PP0P_`` to ``u_select.beat1_q[113]$_DFFE_PP_/SI``, 1 cells
   * - top level
     - 132
     - 0
     - 0.0
     - 100
     - +14.0
     - ``rst_n`` to ``rst$_DFF_P_/D``, 3 cells
   * - solver frame
     - 527
     - 0
     - 0.0
     - 205
     - +14.7
     - ``u_solver.ymax_q[0]$_DFFE_PP_`` to ``u_solver.ymax_q[4]$_DFFE_PP_/SI``, 1 cells
   * - compacted buffer
     - 322
     - 0
     - 0.0
     - 105
     - +16.0
     - ``u_select.res_tdata_q[46]$_SDFFE_PP0P_`` to ``u_compact_buffer.rd_a_half_q$_DFF_P_/SI``, 1 cells
   * - solver matrix
     - 2190
     - 0
     - 0.0
     - 584
     - +16.2
     - ``u_solver.u_seq.g_row[4].g_col[1].entry_q[11]$_DFF_P_`` to ``u_solver.u_seq.g_row[2].g_col[1].entry_q[18]$_DFF_P_/SI``, 1 cells
   * - raw buffer
     - 280
     - 0
     - 0.0
     - 131
     - +18.2
     - ``u_ingest.beat_index_q[8]$_DFF_P_`` to ``u_raw_buffer.u_bank0.u_macro/addr_in[7]``, 3 cells
   * - output ports
     - 179
     - 0
     - 0.0
     - 0
     - +58.1
     - ``u_csr.irq$_SDFF_PP0_`` to ``irq``, 2 cells

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst hold slack (ps)
   * - point stream in
     - +7.4
   * - point stream out
     - +71.2
   * - result stream in
     - +36.0
   * - result stream out
     - +66.4
   * - interrupt
     - +58.1
   * - AXI4-Lite in
     - +8.9
   * - AXI4-Lite out
     - +58.4
   * - core reset
     - +14.0
   * - register reset
     - +15.6
