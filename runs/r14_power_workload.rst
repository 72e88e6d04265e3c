.. Written by scripts/power_table.py from the sign-off output of runs release13 and final14 (workload).

Power of release13
==================

Sign-off output build/signoff/release13 (verdict PASS). The report gives power_mw 41.200 mW at the typical corner on the workload test, of which macro_power_mw is 24.757 mW.

The instance table sums to 21.200 mW, which is Liberty power alone. The locked macro power (20.000 mW over 9 macros) is not in it and is added here, giving 41.200 mW.

Groups of release13
-------------------

========================================================  ======  ===========  ============  ==========  =========  ========  =======
Group                                                      Cells  Internal mW  Switching mW  Leakage mW  Locked mW  Total mW  Share %
========================================================  ======  ===========  ============  ==========  =========  ========  =======
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)       1        0.793         0.006       0.129      2.000     2.929      7.1
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)       1        0.793         0.004       0.129      2.000     2.927      7.1
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)       1        0.793         0.003       0.129      2.000     2.924      7.1
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)       1        0.793         0.007       0.129      2.000     2.929      7.1
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)         1        0.034         0.001       0.129      4.000     4.164     10.1
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.4
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.4
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.4
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.4
Clock gate cells                                              55        0.039         0.022       0.000                0.061      0.1
Clock tree, axil_clk, ungated                                 18        0.068         0.054       0.000                0.122      0.3
Clock tree, clk, behind gates                                263        0.648         1.402       0.000                2.051      5.0
Clock tree, clk, ungated                                      66        0.211         0.375       0.000                0.586      1.4
Registers behind clock gates                                7446        5.916         0.702       0.011                6.629     16.1
Registers on the ungated axil_clk tree                       168        0.128         0.000       0.000                0.128      0.3
Registers on the ungated clk tree                            364        0.548         0.006       0.000                0.555      1.3
Hold buffers (hold*)                                        1619        0.062         0.031       0.000                0.094      0.2
Repair buffers and inverters                                2941        0.084         0.471       0.012                0.567      1.4
Port buffers                                                 288        0.006         0.006       0.000                0.012      0.0
Combinational cells                                        41830        2.565         3.014       0.060                5.639     13.7
Fill, decap and tap cells                                  66165        0.000         0.000       0.000                0.000      0.0
Total                                                     121232       13.852         6.105       1.243     20.000    41.200    100.0
========================================================  ======  ===========  ============  ==========  =========  ========  =======

Clock tree cells are the buffers and inverters met when tracing each clock port through the netlist to the gate and register clock pins. Those behind gates toggle only when their gate is open. The clock tree and gate rows add up to the report's clock_power_mw, the register rows to sequential_power_mw, and the buffer and combinational rows to combinational_power_mw. Repair buffers carry the resizer's names (rebuffer, split, wire, max_length, load_slew, max_cap, fanout, clone), and port buffers the names that the flow gives them (input, output, scan_in_buffer).

All 1619 cells named hold* are buffers off the clock tree.

Buffers and inverters with a flat name outside the repair prefixes are counted as combinational cells: remap 63, scan_out_buffer 8.

Registers by clock gate of release13
------------------------------------

=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
Gate                                       Clock  Registers  Registers mW  Clock pins mW  Macros  Macros mW  Tree cells  Tree mW  Gate mW  Open %
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
u_compact.u_param_gate                       clk        137         0.000          0.000       0      0.000           6    0.000    0.000     0.0
u_compact.u_pipe_gate                        clk        350         0.039          0.028       0      0.000          10    0.012    0.001     5.4
u_compact_buffer.u_bank0.u_clock_gate        clk          0         0.000          0.000       1      2.929           0    0.000    0.006    23.4
u_compact_buffer.u_bank1.u_clock_gate        clk          0         0.000          0.000       1      2.927           0    0.000    0.006    23.4
u_compact_buffer.u_bank2.u_clock_gate        clk          0         0.000          0.000       1      2.924           0    0.000    0.006    23.3
u_compact_buffer.u_bank3.u_clock_gate        clk          0         0.000          0.000       1      2.929           0    0.000    0.006    23.3
u_ingest.u_beat_gate                         clk         53         0.009          0.002       0      0.000           5    0.002    0.001     2.7
u_ingest.u_sum_gate                          clk       1063         0.085          0.073       0      0.000          30    0.031    0.001     4.6
u_pass_ctrl.g_lane[0].u_lane.u_clock_gate    clk        582         1.122          0.722       0      0.000          18    0.320    0.002    87.2
u_pass_ctrl.g_lane[1].u_lane.u_clock_gate    clk        582         1.109          0.723       0      0.000          16    0.303    0.002    87.2
u_pass_ctrl.g_lane[2].u_lane.u_clock_gate    clk        582         1.129          0.724       0      0.000          21    0.356    0.002    87.2
u_pass_ctrl.g_lane[3].u_lane.u_clock_gate    clk        582         1.133          0.724       0      0.000          17    0.309    0.002    87.2
u_pass_ctrl.g_prefetch[0].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[1].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[2].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[3].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.u_hyp_sram.u_clock_gate          clk          0         0.000          0.000       1      4.164           0    0.000    0.001     1.0
u_raw_buffer.u_bank0.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_raw_buffer.u_bank1.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_raw_buffer.u_bank2.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_raw_buffer.u_bank3.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_select.u_best_gate                         clk        121         0.000          0.000       0      0.000           5    0.000    0.000     0.0
u_select.u_result_gate                       clk        258         0.000          0.000       0      0.000           7    0.000    0.000     0.0
u_solver.u_frame_gate                        clk        263         0.283          0.283       0      0.000           8    0.135    0.002    72.0
u_solver.u_seq.g_row[0].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.5
u_solver.u_seq.g_row[0].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.8
u_solver.u_seq.g_row[0].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[0].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.2
u_solver.u_seq.g_row[0].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           1    0.000    0.000     1.3
u_solver.u_seq.g_row[0].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           1    0.001    0.001     2.0
u_solver.u_seq.g_row[1].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.5
u_solver.u_seq.g_row[1].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.8
u_solver.u_seq.g_row[1].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[1].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.2
u_solver.u_seq.g_row[1].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           1    0.000    0.000     1.4
u_solver.u_seq.g_row[1].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           1    0.001    0.001     2.1
u_solver.u_seq.g_row[2].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.4
u_solver.u_seq.g_row[2].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.8
u_solver.u_seq.g_row[2].g_col[2].u_gate      clk         36         0.006          0.001       0      0.000           1    0.000    0.000     1.1
u_solver.u_seq.g_row[2].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           4    0.000    0.000     1.3
u_solver.u_seq.g_row[2].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           4    0.000    0.000     1.4
u_solver.u_seq.g_row[2].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           1    0.000    0.001     2.0
u_solver.u_seq.g_row[3].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.4
u_solver.u_seq.g_row[3].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.8
u_solver.u_seq.g_row[3].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[3].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           4    0.000    0.000     1.2
u_solver.u_seq.g_row[3].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           1    0.000    0.000     1.4
u_solver.u_seq.g_row[3].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           1    0.000    0.001     2.0
u_solver.u_seq.g_row[4].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.4
u_solver.u_seq.g_row[4].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           1    0.000    0.000     0.8
u_solver.u_seq.g_row[4].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[4].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           4    0.000    0.000     1.3
u_solver.u_seq.g_row[4].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           4    0.001    0.000     1.4
u_solver.u_seq.g_row[4].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           1    0.000    0.001     2.1
u_solver.u_seq.u_engine_gate                 clk       1293         1.552          1.250       0      0.000          39    0.570    0.002    66.6
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======

The table lists 55 gates (0 of them behind another gate). Open % is the share of clock edges that the gate passes, from the toggle rate of its gated clock. Clock pins are the registers' internal power at their clock pins (see the estimate below). Macro power includes the locked figure.

Registers on the ungated tree, by unit:

================  ========  =========  ============  =============
Unit                 Clock  Registers  Registers mW  Clock pins mW
================  ========  =========  ============  =============
u_select               clk        139         0.208          0.208
u_pass_ctrl            clk         95         0.147          0.137
u_csr             axil_clk        166         0.126          0.126
u_csr                  clk         63         0.095          0.095
u_compact              clk         33         0.050          0.049
u_ingest               clk         23         0.034          0.034
u_compact_buffer       clk          7         0.014          0.010
u_raw_buffer           clk          3         0.005          0.004
(top level)            clk          1         0.002          0.002
(top level)       axil_clk          2         0.001          0.001
Total                             532         0.682          0.666
================  ========  =========  ============  =============

Power by unit of release13
--------------------------

=====================  ===========  ========  ===========  ========  ========  =======
Unit                   Named cells  Named mW  Other cells  Other mW  Total mW  Share %
=====================  ===========  ========  ===========  ========  ========  =======
u_pass_ctrl                   2936     8.817        17683     4.406    13.224     32.1
u_compact_buffer                15    11.746          638     0.078    11.824     28.7
u_raw_buffer                    51     8.894          361     0.010     8.904     21.6
u_solver                      2668     2.018        13074     1.623     3.642      8.8
u_ingest                      1145     0.129         8079     0.112     0.241      0.6
u_csr                          229     0.222          869     0.001     0.223      0.5
u_select                       520     0.209         1321     0.002     0.211      0.5
u_compact                      532     0.090         2650     0.050     0.141      0.3
(clock tree)                   347     2.759            0     0.000     2.759      6.7
(several units)                  0     0.000         1739     0.023     0.023      0.1
(ports)                          0     0.000          199     0.007     0.007      0.0
(top level)                      3     0.003            8     0.000     0.003      0.0
(fill, decap and tap)        66165     0.000            0     0.000     0.000      0.0
Total                        74611    34.888        46621     6.312    41.200    100.0
=====================  ===========  ========  ===========  ========  ========  =======

A unit is the first component of the instance name, and macros count with their locked figure. Synthesis and the layout flow leave most logic cells without a hierarchical name. Those cells (Other) are given the unit of the registers, macros and ports that their outputs reach through other such cells, and the ones that reach more than one unit are listed together. Clock tree buffers are kept apart.

Ungated register candidates of release13
----------------------------------------

====  ========================  ========  ====  =============  ============  ===================
Rank  Register                  Clock     Bits  Clock pins mW  Registers mW  D toggles per cycle
====  ========================  ========  ====  =============  ============  ===================
1     u_csr.win_data            clk         32          0.048         0.048               0.0000
2     u_select.info_up_b_q      clk         16          0.024         0.024               0.0000
3     u_select.info_up_a_q      clk         16          0.024         0.024               0.0000
4     u_select.info_lo_c_q      clk         16          0.024         0.024               0.0000
5     u_select.info_lo_a_q      clk         16          0.024         0.024               0.0000
6     u_select.info_lo_b_q      clk         16          0.024         0.024               0.0000
7     u_select.info_up_c_q      clk         16          0.024         0.024               0.0000
8     u_csr.s_axil_rdata        axil_clk    32          0.024         0.024               0.0000
9     u_csr.w_data              axil_clk    27          0.020         0.021               0.0000
10    u_pass_ctrl.points_q      clk         11          0.017         0.017               0.0000
11    u_compact.count_q         clk         11          0.016         0.017               0.0098
12    u_pass_ctrl.skid_u_q      clk         11          0.015         0.015               0.0017
13    u_pass_ctrl.next_index_q  clk         11          0.015         0.020               0.1569
14    u_pass_ctrl.skid_v_q      clk         11          0.015         0.015               0.0017
15    u_csr.core_index          clk         10          0.015         0.015               0.0000
====  ========================  ========  ====  =============  ============  ===================

Registers are grouped by their RTL name (the instance name without bit index and synthesis suffix). The D pin's toggle rate is taken against the register's own clock, so a figure near zero marks a register that holds for most of a frame. The clock-pin power is estimated from the Liberty clock-pin energy, weighted by the state probabilities from the activity file, at an input slew of 20 ps. On the 1727 clocked registers whose other pins never toggle, the sign-off internal power is 0.999 times the estimate (from 0.999 to 1.034).

Power of final14
================

Sign-off output build/signoff/getxo_ete (verdict PASS). The report gives power_mw 41.726 mW at the typical corner on the workload test, of which macro_power_mw is 24.757 mW.

The instance table sums to 21.726 mW, which is Liberty power alone. The locked macro power (20.000 mW over 9 macros) is not in it and is added here, giving 41.726 mW.

Groups of final14
-----------------

========================================================  ======  ===========  ============  ==========  =========  ========  =======
Group                                                      Cells  Internal mW  Switching mW  Leakage mW  Locked mW  Total mW  Share %
========================================================  ======  ===========  ============  ==========  =========  ========  =======
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)       1        0.793         0.007       0.129      2.000     2.929      7.0
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)       1        0.793         0.004       0.129      2.000     2.927      7.0
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)       1        0.793         0.003       0.129      2.000     2.925      7.0
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)       1        0.793         0.007       0.129      2.000     2.929      7.0
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)         1        0.034         0.001       0.129      4.000     4.164     10.0
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.3
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.3
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.3
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)           1        0.092         0.000       0.129      2.000     2.221      5.3
Clock gate cells                                              55        0.040         0.021       0.000                0.061      0.1
Clock tree, axil_clk, ungated                                 18        0.056         0.055       0.000                0.111      0.3
Clock tree, clk, behind gates                                342        0.763         1.433       0.000                2.196      5.3
Clock tree, clk, ungated                                     113        0.313         0.569       0.000                0.883      2.1
Registers behind clock gates                                7446        5.915         0.698       0.011                6.623     15.9
Registers on the ungated axil_clk tree                       183        0.139         0.000       0.000                0.139      0.3
Registers on the ungated clk tree                            476        0.719         0.005       0.000                0.725      1.7
Hold buffers (hold*)                                         487        0.032         0.007       0.000                0.039      0.1
Repair buffers and inverters                                2799        0.077         0.451       0.011                0.538      1.3
Port buffers                                                 287        0.007         0.005       0.000                0.012      0.0
Combinational cells                                        42589        2.556         3.028       0.059                5.643     13.5
Fill, decap and tap cells                                  63963        0.000         0.000       0.000                0.000      0.0
Total                                                     118767       14.189         6.295       1.242     20.000    41.726    100.0
========================================================  ======  ===========  ============  ==========  =========  ========  =======

Clock tree cells are the buffers and inverters met when tracing each clock port through the netlist to the gate and register clock pins. Those behind gates toggle only when their gate is open. The clock tree and gate rows add up to the report's clock_power_mw, the register rows to sequential_power_mw, and the buffer and combinational rows to combinational_power_mw. Repair buffers carry the resizer's names (rebuffer, split, wire, max_length, load_slew, max_cap, fanout, clone), and port buffers the names that the flow gives them (input, output, scan_in_buffer).

All 487 cells named hold* are buffers off the clock tree.

Buffers and inverters with a flat name outside the repair prefixes are counted as combinational cells: remap 62, scan_out_buffer 8, spare_g0000_bufx 2, spare_g0000_invx 2, spare_g0001_bufx 2, spare_g0001_invx 2, spare_g0002_bufx 2, spare_g0002_invx 2, spare_g0003_bufx 2, spare_g0003_invx 2, spare_g0004_bufx 2, spare_g0004_invx 2, spare_g0005_bufx 2, spare_g0005_invx 2, spare_g0100_bufx 2, spare_g0100_invx 2, spare_g0101_bufx 2, spare_g0101_invx 2, spare_g0102_bufx 2, spare_g0102_invx 2, spare_g0103_bufx 2, spare_g0103_invx 2, spare_g0200_bufx 2, spare_g0200_invx 2, spare_g0201_bufx 2, spare_g0201_invx 2, spare_g0202_bufx 2, spare_g0202_invx 2, spare_g0203_bufx 2, spare_g0203_invx 2, spare_g0204_bufx 2, spare_g0204_invx 2, spare_g0205_bufx 2, spare_g0205_invx 2, spare_g0300_bufx 2, spare_g0300_invx 2, spare_g0301_bufx 2, spare_g0301_invx 2, spare_g0302_bufx 2, spare_g0302_invx 2, spare_g0303_bufx 2, spare_g0303_invx 2, spare_g0400_bufx 2, spare_g0400_invx 2, spare_g0401_bufx 2, spare_g0401_invx 2, spare_g0402_bufx 2, spare_g0402_invx 2, spare_g0403_bufx 2, spare_g0403_invx 2, spare_g0404_bufx 2, spare_g0404_invx 2, spare_g0405_bufx 2, spare_g0405_invx 2, spare_g0500_bufx 2, spare_g0500_invx 2, spare_g0501_bufx 2, spare_g0501_invx 2, spare_g0502_bufx 2, spare_g0502_invx 2, spare_g0503_bufx 2, spare_g0503_invx 2, spare_g0600_bufx 2, spare_g0600_invx 2, spare_g0601_bufx 2, spare_g0601_invx 2, spare_g0602_bufx 2, spare_g0602_invx 2, spare_g0603_bufx 2, spare_g0603_invx 2, spare_g0604_bufx 2, spare_g0604_invx 2, spare_g0605_bufx 2, spare_g0605_invx 2, spare_g0700_bufx 2, spare_g0700_invx 2, spare_g0701_bufx 2, spare_g0701_invx 2, spare_g0702_bufx 2, spare_g0702_invx 2, spare_g0703_bufx 2, spare_g0703_invx 2, spare_g0704_bufx 2, spare_g0704_invx 2, spare_g0705_bufx 2, spare_g0705_invx 2, spare_g0800_bufx 2, spare_g0800_invx 2, spare_g0801_bufx 2, spare_g0801_invx 2, spare_g0802_bufx 2, spare_g0802_invx 2, spare_g0803_bufx 2, spare_g0803_invx 2, spare_g0804_bufx 2, spare_g0804_invx 2, spare_g0805_bufx 2, spare_g0805_invx 2, spare_g0904_bufx 2, spare_g0904_invx 2, spare_g0905_bufx 2, spare_g0905_invx 2, spare_i0_bufx 2, spare_i0_invx 2, spare_r0_bufx 2, spare_r0_invx 2, spare_r1_bufx 2, spare_r1_invx 2, spare_r2_bufx 2, spare_r2_invx 2, spare_r3_bufx 2, spare_r3_invx 2, spare_s0_bufx 2, spare_s0_invx 2.

Registers by clock gate of final14
----------------------------------

=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
Gate                                       Clock  Registers  Registers mW  Clock pins mW  Macros  Macros mW  Tree cells  Tree mW  Gate mW  Open %
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
u_compact.u_param_gate                       clk        137         0.000          0.000       0      0.000           6    0.000    0.000     0.0
u_compact.u_pipe_gate                        clk        350         0.039          0.028       0      0.000          13    0.013    0.001     5.4
u_compact_buffer.u_bank0.u_clock_gate        clk          0         0.000          0.000       1      2.929           0    0.000    0.006    23.4
u_compact_buffer.u_bank1.u_clock_gate        clk          0         0.000          0.000       1      2.927           0    0.000    0.006    23.4
u_compact_buffer.u_bank2.u_clock_gate        clk          0         0.000          0.000       1      2.925           0    0.000    0.006    23.3
u_compact_buffer.u_bank3.u_clock_gate        clk          0         0.000          0.000       1      2.929           0    0.000    0.006    23.3
u_ingest.u_beat_gate                         clk         53         0.009          0.002       0      0.000           5    0.002    0.001     2.7
u_ingest.u_sum_gate                          clk       1063         0.085          0.073       0      0.000          39    0.034    0.001     4.6
u_pass_ctrl.g_lane[0].u_lane.u_clock_gate    clk        582         1.124          0.722       0      0.000          26    0.389    0.002    87.2
u_pass_ctrl.g_lane[1].u_lane.u_clock_gate    clk        582         1.112          0.723       0      0.000          20    0.309    0.002    87.2
u_pass_ctrl.g_lane[2].u_lane.u_clock_gate    clk        582         1.130          0.724       0      0.000          23    0.374    0.002    87.2
u_pass_ctrl.g_lane[3].u_lane.u_clock_gate    clk        582         1.126          0.724       0      0.000          20    0.320    0.002    87.2
u_pass_ctrl.g_prefetch[0].u_clock_gate       clk        125         0.000          0.000       0      0.000           5    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[1].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[2].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[3].u_clock_gate       clk        125         0.000          0.000       0      0.000           5    0.000    0.000     0.1
u_pass_ctrl.u_hyp_sram.u_clock_gate          clk          0         0.000          0.000       1      4.164           0    0.000    0.001     1.0
u_raw_buffer.u_bank0.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_raw_buffer.u_bank1.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_raw_buffer.u_bank2.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_raw_buffer.u_bank3.u_clock_gate            clk          0         0.000          0.000       1      2.221           0    0.000    0.001     2.7
u_select.u_best_gate                         clk        121         0.000          0.000       0      0.000           6    0.000    0.000     0.0
u_select.u_result_gate                       clk        258         0.000          0.000       0      0.000          10    0.000    0.000     0.0
u_solver.u_frame_gate                        clk        263         0.283          0.283       0      0.000          12    0.134    0.002    72.0
u_solver.u_seq.g_row[0].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.5
u_solver.u_seq.g_row[0].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[0].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[0].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.2
u_solver.u_seq.g_row[0].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.3
u_solver.u_seq.g_row[0].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.001     2.0
u_solver.u_seq.g_row[1].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.5
u_solver.u_seq.g_row[1].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[1].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[1].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.2
u_solver.u_seq.g_row[1].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[1].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           4    0.001    0.001     2.1
u_solver.u_seq.g_row[2].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.4
u_solver.u_seq.g_row[2].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[2].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.1
u_solver.u_seq.g_row[2].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.3
u_solver.u_seq.g_row[2].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[2].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           4    0.001    0.001     2.0
u_solver.u_seq.g_row[3].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.4
u_solver.u_seq.g_row[3].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[3].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[3].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.2
u_solver.u_seq.g_row[3].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[3].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.001     2.0
u_solver.u_seq.g_row[4].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.4
u_solver.u_seq.g_row[4].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[4].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[4].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.3
u_solver.u_seq.g_row[4].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[4].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.001     2.1
u_solver.u_seq.u_engine_gate                 clk       1293         1.548          1.250       0      0.000          48    0.610    0.002    66.6
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======

The table lists 55 gates (0 of them behind another gate). Open % is the share of clock edges that the gate passes, from the toggle rate of its gated clock. Clock pins are the registers' internal power at their clock pins (see the estimate below). Macro power includes the locked figure.

Registers on the ungated tree, by unit:

================  ========  =========  ============  =============
Unit                 Clock  Registers  Registers mW  Clock pins mW
================  ========  =========  ============  =============
u_select               clk        139         0.208          0.208
(top level)            clk        113         0.172          0.171
u_pass_ctrl            clk         95         0.147          0.137
u_csr             axil_clk        166         0.126          0.126
u_csr                  clk         63         0.095          0.095
u_compact              clk         33         0.050          0.049
u_ingest               clk         23         0.035          0.034
u_compact_buffer       clk          7         0.014          0.010
(top level)       axil_clk         17         0.013          0.013
u_raw_buffer           clk          3         0.005          0.004
Total                             659         0.864          0.847
================  ========  =========  ============  =============

Power by unit of final14
------------------------

=====================  ===========  ========  ===========  ========  ========  =======
Unit                   Named cells  Named mW  Other cells  Other mW  Total mW  Share %
=====================  ===========  ========  ===========  ========  ========  =======
u_pass_ctrl                   2936     8.815        17091     4.383    13.198     31.6
u_compact_buffer                15    11.747          284     0.042    11.789     28.3
u_raw_buffer                    51     8.894          179     0.007     8.901     21.3
u_solver                      2668     2.014        13011     1.606     3.620      8.7
u_ingest                      1145     0.129         8018     0.110     0.240      0.6
u_csr                          229     0.221          864     0.000     0.222      0.5
u_select                       520     0.209         1298     0.003     0.212      0.5
u_compact                      532     0.090         2634     0.051     0.141      0.3
(clock tree)                   473     3.189            0     0.000     3.189      7.6
(top level)                    130     0.184           94     0.003     0.187      0.4
(several units)                  0     0.000         1648     0.022     0.022      0.1
(ports)                          0     0.000          200     0.004     0.004      0.0
(no load)                        0     0.000          784     0.001     0.001      0.0
(fill, decap and tap)        63963     0.000            0     0.000     0.000      0.0
Total                        72662    35.495        46105     6.232    41.726    100.0
=====================  ===========  ========  ===========  ========  ========  =======

A unit is the first component of the instance name, and macros count with their locked figure. Synthesis and the layout flow leave most logic cells without a hierarchical name. Those cells (Other) are given the unit of the registers, macros and ports that their outputs reach through other such cells, and the ones that reach more than one unit are listed together. Clock tree buffers are kept apart.

Ungated register candidates of final14
--------------------------------------

====  ========================  ========  ====  =============  ============  ===================
Rank  Register                  Clock     Bits  Clock pins mW  Registers mW  D toggles per cycle
====  ========================  ========  ====  =============  ============  ===================
1     u_csr.win_data            clk         32          0.048         0.048               0.0000
2     u_select.info_lo_b_q      clk         16          0.024         0.024               0.0000
3     u_select.info_up_a_q      clk         16          0.024         0.024               0.0000
4     u_select.info_up_b_q      clk         16          0.024         0.024               0.0000
5     u_select.info_lo_a_q      clk         16          0.024         0.024               0.0000
6     u_select.info_lo_c_q      clk         16          0.024         0.024               0.0000
7     u_select.info_up_c_q      clk         16          0.024         0.024               0.0000
8     u_csr.s_axil_rdata        axil_clk    32          0.024         0.024               0.0000
9     u_csr.w_data              axil_clk    27          0.020         0.021               0.0000
10    u_pass_ctrl.points_q      clk         11          0.017         0.017               0.0000
11    u_compact.count_q         clk         11          0.016         0.017               0.0098
12    u_pass_ctrl.skid_u_q      clk         11          0.015         0.015               0.0017
13    u_pass_ctrl.next_index_q  clk         11          0.015         0.020               0.1569
14    u_pass_ctrl.skid_v_q      clk         11          0.015         0.015               0.0017
15    u_csr.core_index          clk         10          0.015         0.015               0.0000
====  ========================  ========  ====  =============  ============  ===================

Registers are grouped by their RTL name (the instance name without bit index and synthesis suffix). The D pin's toggle rate is taken against the register's own clock, so a figure near zero marks a register that holds for most of a frame. The clock-pin power is estimated from the Liberty clock-pin energy, weighted by the state probabilities from the activity file, at an input slew of 20 ps. On the 1820 clocked registers whose other pins never toggle, the sign-off internal power is 1.000 times the estimate (from 0.997 to 1.020).

Comparison
==========

Groups compared
---------------

========================================================  ============  ==========  =============
Group                                                     release13 mW  final14 mW  Difference mW
========================================================  ============  ==========  =============
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)         2.929       2.929         +0.000
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)         2.927       2.927         +0.000
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)         2.924       2.925         +0.000
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)         2.929       2.929         -0.000
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)           4.164       4.164         -0.000
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)             2.221       2.221         +0.000
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)             2.221       2.221         +0.000
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)             2.221       2.221         -0.000
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)             2.221       2.221         -0.000
Clock gate cells                                                 0.061       0.061         -0.000
Clock tree, axil_clk, ungated                                    0.122       0.111         -0.011
Clock tree, clk, behind gates                                    2.051       2.196         +0.145
Clock tree, clk, ungated                                         0.586       0.883         +0.296
Registers behind clock gates                                     6.629       6.623         -0.006
Registers on the ungated axil_clk tree                           0.128       0.139         +0.011
Registers on the ungated clk tree                                0.555       0.725         +0.170
Hold buffers (hold*)                                             0.094       0.039         -0.055
Repair buffers and inverters                                     0.567       0.538         -0.029
Port buffers                                                     0.012       0.012         +0.000
Combinational cells                                              5.639       5.643         +0.003
Fill, decap and tap cells                                        0.000       0.000         +0.000
Total                                                           41.200      41.726         +0.526
========================================================  ============  ==========  =============

Units compared
--------------

=====================  ============  ==========  =============
Unit                   release13 mW  final14 mW  Difference mW
=====================  ============  ==========  =============
u_compact                     0.141       0.141         +0.000
u_compact_buffer             11.824      11.789         -0.036
u_csr                         0.223       0.222         -0.001
u_ingest                      0.241       0.240         -0.001
u_pass_ctrl                  13.224      13.198         -0.025
u_raw_buffer                  8.904       8.901         -0.003
u_select                      0.211       0.212         +0.002
u_solver                      3.642       3.620         -0.022
(clock tree)                  2.759       3.189         +0.431
(fill, decap and tap)         0.000       0.000         +0.000
(no load)                     0.000       0.001         +0.001
(ports)                       0.007       0.004         -0.003
(several units)               0.023       0.022         -0.001
(top level)                   0.003       0.187         +0.184
=====================  ============  ==========  =============

