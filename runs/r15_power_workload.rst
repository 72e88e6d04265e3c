Power of eco141
===============

Sign-off output build/signoff/getxo_ete_eco (verdict PASS). The report gives power_mw 41.729 mW at the typical corner on the workload test, of which macro_power_mw is 24.757 mW.

The instance table sums to 21.729 mW, which is Liberty power alone. The locked macro power (20.000 mW over 9 macros) is not in it and is added here, giving 41.729 mW.

Groups of eco141
----------------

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
Clock tree, clk, behind gates                                342        0.763         1.434       0.000                2.196      5.3
Clock tree, clk, ungated                                     113        0.313         0.571       0.000                0.884      2.1
Registers behind clock gates                                7446        5.915         0.698       0.011                6.623     15.9
Registers on the ungated axil_clk tree                       183        0.139         0.000       0.000                0.139      0.3
Registers on the ungated clk tree                            476        0.719         0.005       0.000                0.725      1.7
Hold buffers (hold*)                                         487        0.032         0.007       0.000                0.039      0.1
Repair buffers and inverters                                2799        0.077         0.451       0.011                0.538      1.3
Port buffers                                                 287        0.007         0.005       0.000                0.012      0.0
Combinational cells                                        42589        2.556         3.029       0.059                5.643     13.5
Fill, decap and tap cells                                  63963        0.000         0.000       0.000                0.000      0.0
Total                                                     118767       14.189         6.298       1.242     20.000    41.729    100.0
========================================================  ======  ===========  ============  ==========  =========  ========  =======

Clock tree cells are the buffers and inverters met when tracing each clock port through the netlist to the gate and register clock pins. Those behind gates toggle only when their gate is open. The clock tree and gate rows add up to the report's clock_power_mw, the register rows to sequential_power_mw, and the buffer and combinational rows to combinational_power_mw. Repair buffers carry the resizer's names (rebuffer, split, wire, max_length, load_slew, max_cap, fanout, clone), and port buffers the names that the flow gives them (input, output, scan_in_buffer).

All 487 cells named hold* are buffers off the clock tree.

Buffers and inverters with a flat name outside the repair prefixes are counted as combinational cells: remap 62, scan_out_buffer 8, spare_g0000_bufx 2, spare_g0000_invx 2, spare_g0001_bufx 2, spare_g0001_invx 2, spare_g0002_bufx 2, spare_g0002_invx 2, spare_g0003_bufx 2, spare_g0003_invx 2, spare_g0004_bufx 2, spare_g0004_invx 2, spare_g0005_bufx 2, spare_g0005_invx 2, spare_g0100_bufx 2, spare_g0100_invx 2, spare_g0101_bufx 2, spare_g0101_invx 2, spare_g0102_bufx 2, spare_g0102_invx 2, spare_g0103_bufx 2, spare_g0103_invx 2, spare_g0200_bufx 2, spare_g0200_invx 2, spare_g0201_bufx 2, spare_g0201_invx 2, spare_g0202_bufx 2, spare_g0202_invx 2, spare_g0203_bufx 2, spare_g0203_invx 2, spare_g0204_bufx 2, spare_g0204_invx 2, spare_g0205_bufx 2, spare_g0205_invx 2, spare_g0300_bufx 2, spare_g0300_invx 2, spare_g0301_bufx 2, spare_g0301_invx 2, spare_g0302_bufx 2, spare_g0302_invx 2, spare_g0303_bufx 2, spare_g0303_invx 2, spare_g0400_bufx 2, spare_g0400_invx 2, spare_g0401_bufx 2, spare_g0401_invx 2, spare_g0402_bufx 2, spare_g0402_invx 2, spare_g0403_bufx 2, spare_g0403_invx 2, spare_g0404_bufx 2, spare_g0404_invx 2, spare_g0405_bufx 2, spare_g0405_invx 2, spare_g0500_bufx 2, spare_g0500_invx 2, spare_g0501_bufx 2, spare_g0501_invx 2, spare_g0502_bufx 2, spare_g0502_invx 2, spare_g0503_bufx 2, spare_g0503_invx 2, spare_g0600_bufx 2, spare_g0600_invx 2, spare_g0601_bufx 2, spare_g0601_invx 2, spare_g0602_bufx 2, spare_g0602_invx 2, spare_g0603_bufx 2, spare_g0603_invx 2, spare_g0604_bufx 2, spare_g0604_invx 2, spare_g0605_bufx 2, spare_g0605_invx 2, spare_g0700_bufx 2, spare_g0700_invx 2, spare_g0701_bufx 2, spare_g0701_invx 2, spare_g0702_bufx 2, spare_g0702_invx 2, spare_g0703_bufx 2, spare_g0703_invx 2, spare_g0704_bufx 2, spare_g0704_invx 2, spare_g0705_bufx 2, spare_g0705_invx 2, spare_g0800_bufx 2, spare_g0800_invx 2, spare_g0801_bufx 2, spare_g0801_invx 2, spare_g0802_bufx 2, spare_g0802_invx 2, spare_g0803_bufx 2, spare_g0803_invx 2, spare_g0804_bufx 2, spare_g0804_invx 2, spare_g0805_bufx 2, spare_g0805_invx 2, spare_g0904_bufx 2, spare_g0904_invx 2, spare_g0905_bufx 2, spare_g0905_invx 2, spare_i0_bufx 2, spare_i0_invx 2, spare_r0_bufx 2, spare_r0_invx 2, spare_r1_bufx 2, spare_r1_invx 2, spare_r2_bufx 2, spare_r2_invx 2, spare_r3_bufx 2, spare_r3_invx 2, spare_s0_bufx 2, spare_s0_invx 2.

Registers by clock gate of eco141
---------------------------------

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

Power by unit of eco141
-----------------------

=====================  ===========  ========  ===========  ========  ========  =======
Unit                   Named cells  Named mW  Other cells  Other mW  Total mW  Share %
=====================  ===========  ========  ===========  ========  ========  =======
u_pass_ctrl                   2936     8.815        17091     4.383    13.198     31.6
u_compact_buffer                15    11.747          284     0.042    11.789     28.2
u_raw_buffer                    51     8.894          179     0.007     8.901     21.3
u_solver                      2668     2.014        13011     1.607     3.621      8.7
u_ingest                      1145     0.129         8018     0.110     0.240      0.6
u_csr                          229     0.221          864     0.000     0.222      0.5
u_select                       520     0.209         1297     0.003     0.212      0.5
u_compact                      532     0.090         2634     0.051     0.141      0.3
(clock tree)                   473     3.192            0     0.000     3.192      7.6
(top level)                    130     0.184           99     0.003     0.187      0.4
(several units)                  0     0.000         1673     0.022     0.022      0.1
(ports)                          0     0.000          200     0.004     0.004      0.0
(no load)                        0     0.000          755     0.001     0.001      0.0
(fill, decap and tap)        63963     0.000            0     0.000     0.000      0.0
Total                        72662    35.497        46105     6.232    41.729    100.0
=====================  ===========  ========  ===========  ========  ========  =======

A unit is the first component of the instance name, and macros count with their locked figure. Synthesis and the layout flow leave most logic cells without a hierarchical name. Those cells (Other) are given the unit of the registers, macros and ports that their outputs reach through other such cells, and the ones that reach more than one unit are listed together. Clock tree buffers are kept apart.

Ungated register candidates of eco141
-------------------------------------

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

Power of final15
================

Sign-off output build/signoff/final15 (verdict PASS). The report gives power_mw 39.667 mW at the typical corner on the workload test, of which macro_power_mw is 22.499 mW.

The instance table sums to 19.667 mW, which is Liberty power alone. The locked macro power (20.000 mW over 5 macros) is not in it and is added here, giving 39.667 mW.

Groups of final15
-----------------

=======================================================  ======  ===========  ============  ==========  =========  ========  =======
Group                                                     Cells  Internal mW  Switching mW  Leakage mW  Locked mW  Total mW  Share %
=======================================================  ======  ===========  ============  ==========  =========  ========  =======
Macro u_compact_buffer.u_bank0.u_macro (fakeram_256x64)       1        0.808         0.008       0.129      4.000     4.945     12.5
Macro u_compact_buffer.u_bank1.u_macro (fakeram_256x64)       1        0.807         0.012       0.129      4.000     4.948     12.5
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)        1        0.034         0.001       0.129      4.000     4.164     10.5
Macro u_raw_buffer.u_bank0.u_macro (fakeram_256x64)           1        0.092         0.000       0.129      4.000     4.221     10.6
Macro u_raw_buffer.u_bank1.u_macro (fakeram_256x64)           1        0.092         0.000       0.129      4.000     4.221     10.6
Clock gate cells                                             55        0.036         0.014       0.000                0.049      0.1
Clock tree, axil_clk, ungated                                18        0.049         0.057       0.000                0.106      0.3
Clock tree, clk, behind gates                               358        0.764         1.412       0.000                2.176      5.5
Clock tree, clk, ungated                                    128        0.408         0.522       0.000                0.930      2.3
Registers behind clock gates                               7574        5.928         0.679       0.009                6.615     16.7
Registers on the ungated axil_clk tree                      185        0.140         0.000       0.000                0.140      0.4
Registers on the ungated clk tree                           504        0.764         0.008       0.000                0.773      1.9
Hold buffers (hold*)                                        760        0.026         0.012       0.000                0.038      0.1
Repair buffers and inverters                               2888        0.107         0.563       0.013                0.682      1.7
Port buffers                                                289        0.005         0.008       0.000                0.013      0.0
Combinational cells                                       42160        2.558         3.024       0.064                5.646     14.2
Fill, decap and tap cells                                 64071        0.000         0.000       0.000                0.000      0.0
Total                                                    118995       12.617         6.319       0.731     20.000    39.667    100.0
=======================================================  ======  ===========  ============  ==========  =========  ========  =======

Clock tree cells are the buffers and inverters met when tracing each clock port through the netlist to the gate and register clock pins. Those behind gates toggle only when their gate is open. The clock tree and gate rows add up to the report's clock_power_mw, the register rows to sequential_power_mw, and the buffer and combinational rows to combinational_power_mw. Repair buffers carry the resizer's names (rebuffer, split, wire, max_length, load_slew, max_cap, fanout, clone), and port buffers the names that the flow gives them (input, output, scan_in_buffer).

All 760 cells named hold* are buffers off the clock tree.

Buffers and inverters with a flat name outside the repair prefixes are counted as combinational cells: remap 51, scan_out_buffer 8, spare_g0000_bufx 2, spare_g0000_invx 2, spare_g0001_bufx 2, spare_g0001_invx 2, spare_g0002_bufx 2, spare_g0002_invx 2, spare_g0003_bufx 2, spare_g0003_invx 2, spare_g0100_bufx 2, spare_g0100_invx 2, spare_g0101_bufx 2, spare_g0101_invx 2, spare_g0102_bufx 2, spare_g0102_invx 2, spare_g0103_bufx 2, spare_g0103_invx 2, spare_g0104_bufx 2, spare_g0104_invx 2, spare_g0105_bufx 2, spare_g0105_invx 2, spare_g0200_bufx 2, spare_g0200_invx 2, spare_g0201_bufx 2, spare_g0201_invx 2, spare_g0202_bufx 2, spare_g0202_invx 2, spare_g0203_bufx 2, spare_g0203_invx 2, spare_g0300_bufx 2, spare_g0300_invx 2, spare_g0301_bufx 2, spare_g0301_invx 2, spare_g0302_bufx 2, spare_g0302_invx 2, spare_g0303_bufx 2, spare_g0303_invx 2, spare_g0304_bufx 2, spare_g0304_invx 2, spare_g0305_bufx 2, spare_g0305_invx 2, spare_g0400_bufx 2, spare_g0400_invx 2, spare_g0401_bufx 2, spare_g0401_invx 2, spare_g0402_bufx 2, spare_g0402_invx 2, spare_g0403_bufx 2, spare_g0403_invx 2, spare_g0404_bufx 2, spare_g0404_invx 2, spare_g0405_bufx 2, spare_g0405_invx 2, spare_g0500_bufx 2, spare_g0500_invx 2, spare_g0501_bufx 2, spare_g0501_invx 2, spare_g0502_bufx 2, spare_g0502_invx 2, spare_g0503_bufx 2, spare_g0503_invx 2, spare_g0600_bufx 2, spare_g0600_invx 2, spare_g0601_bufx 2, spare_g0601_invx 2, spare_g0602_bufx 2, spare_g0602_invx 2, spare_g0603_bufx 2, spare_g0603_invx 2, spare_g0604_bufx 2, spare_g0604_invx 2, spare_g0605_bufx 2, spare_g0605_invx 2, spare_g0700_bufx 2, spare_g0700_invx 2, spare_g0701_bufx 2, spare_g0701_invx 2, spare_g0702_bufx 2, spare_g0702_invx 2, spare_g0703_bufx 2, spare_g0703_invx 2, spare_g0704_bufx 2, spare_g0704_invx 2, spare_g0705_bufx 2, spare_g0705_invx 2, spare_g0800_bufx 2, spare_g0800_invx 2, spare_g0801_bufx 2, spare_g0801_invx 2, spare_g0802_bufx 2, spare_g0802_invx 2, spare_g0803_bufx 2, spare_g0803_invx 2, spare_g0804_bufx 2, spare_g0804_invx 2, spare_g0805_bufx 2, spare_g0805_invx 2, spare_g0904_bufx 2, spare_g0904_invx 2, spare_g0905_bufx 2, spare_g0905_invx 2, spare_i0_bufx 2, spare_i0_invx 2, spare_r0_bufx 2, spare_r0_invx 2, spare_r1_bufx 2, spare_r1_invx 2, spare_r2_bufx 2, spare_r2_invx 2, spare_r3_bufx 2, spare_r3_invx 2, spare_s0_bufx 2, spare_s0_invx 2.

Registers by clock gate of final15
----------------------------------

=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
Gate                                       Clock  Registers  Registers mW  Clock pins mW  Macros  Macros mW  Tree cells  Tree mW  Gate mW  Open %
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
u_compact.u_param_gate                       clk        137         0.000          0.000       0      0.000           6    0.000    0.000     0.0
u_compact.u_pipe_gate                        clk        350         0.039          0.028       0      0.000          14    0.013    0.001     5.4
u_compact_buffer.u_bank0.u_clock_gate        clk          0         0.000          0.000       1      4.945           0    0.000    0.006    23.8
u_compact_buffer.u_bank1.u_clock_gate        clk          0         0.000          0.000       1      4.948           0    0.000    0.006    23.7
u_compact_buffer.u_held_gate                 clk         42         0.003          0.002       0      0.000           4    0.001    0.001     2.7
u_compact_buffer.u_pair_gate                 clk         22         0.027          0.013       0      0.000           1    0.005    0.002    43.2
u_ingest.u_beat_gate                         clk         53         0.009          0.002       0      0.000           3    0.001    0.001     2.7
u_ingest.u_sum_gate                          clk       1063         0.086          0.073       0      0.000          39    0.031    0.001     4.6
u_pass_ctrl.g_lane[0].u_lane.u_clock_gate    clk        582         1.122          0.725       0      0.000          20    0.313    0.002    87.2
u_pass_ctrl.g_lane[1].u_lane.u_clock_gate    clk        582         1.116          0.724       0      0.000          20    0.312    0.003    87.2
u_pass_ctrl.g_lane[2].u_lane.u_clock_gate    clk        582         1.109          0.725       0      0.000          23    0.352    0.002    87.2
u_pass_ctrl.g_lane[3].u_lane.u_clock_gate    clk        582         1.135          0.725       0      0.000          23    0.340    0.002    87.2
u_pass_ctrl.g_prefetch[0].u_clock_gate       clk        125         0.000          0.000       0      0.000           5    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[1].u_clock_gate       clk        125         0.000          0.000       0      0.000           5    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[2].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.g_prefetch[3].u_clock_gate       clk        125         0.000          0.000       0      0.000           6    0.000    0.000     0.1
u_pass_ctrl.u_hyp_sram.u_clock_gate          clk          0         0.000          0.000       1      4.164           0    0.000    0.001     1.0
u_raw_buffer.u_bank0.u_clock_gate            clk          0         0.000          0.000       1      4.221           0    0.000    0.001     2.7
u_raw_buffer.u_bank1.u_clock_gate            clk          0         0.000          0.000       1      4.221           0    0.000    0.001     2.7
u_raw_buffer.u_held_gate                     clk         42         0.003          0.002       0      0.000           4    0.001    0.001     2.7
u_raw_buffer.u_pair_gate                     clk         22         0.002          0.001       0      0.000           1    0.000    0.001     2.7
u_select.u_best_gate                         clk        121         0.000          0.000       0      0.000           5    0.000    0.000     0.0
u_select.u_result_gate                       clk        258         0.000          0.000       0      0.000          10    0.000    0.000     0.0
u_solver.u_frame_gate                        clk        263         0.282          0.282       0      0.000          10    0.131    0.002    72.0
u_solver.u_seq.g_row[0].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.5
u_solver.u_seq.g_row[0].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[0].g_col[2].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[0].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           4    0.001    0.000     1.2
u_solver.u_seq.g_row[0].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.3
u_solver.u_seq.g_row[0].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     2.0
u_solver.u_seq.g_row[1].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.5
u_solver.u_seq.g_row[1].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[1].g_col[2].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[1].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.2
u_solver.u_seq.g_row[1].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[1].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     2.1
u_solver.u_seq.g_row[2].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.4
u_solver.u_seq.g_row[2].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[2].g_col[2].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.1
u_solver.u_seq.g_row[2].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.3
u_solver.u_seq.g_row[2].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[2].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     2.0
u_solver.u_seq.g_row[3].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.4
u_solver.u_seq.g_row[3].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[3].g_col[2].u_gate      clk         36         0.005          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[3].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.2
u_solver.u_seq.g_row[3].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[3].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.001     2.0
u_solver.u_seq.g_row[4].g_col[0].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.4
u_solver.u_seq.g_row[4].g_col[1].u_gate      clk         36         0.005          0.000       0      0.000           3    0.000    0.000     0.8
u_solver.u_seq.g_row[4].g_col[2].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.0
u_solver.u_seq.g_row[4].g_col[3].u_gate      clk         36         0.006          0.001       0      0.000           3    0.000    0.000     1.3
u_solver.u_seq.g_row[4].g_col[4].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.000     1.4
u_solver.u_seq.g_row[4].g_col[5].u_gate      clk         36         0.006          0.001       0      0.000           3    0.001    0.001     2.1
u_solver.u_seq.u_engine_gate                 clk       1293         1.515          1.233       0      0.000          62    0.663    0.002    66.6
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======

The table lists 55 gates (0 of them behind another gate). Open % is the share of clock edges that the gate passes, from the toggle rate of its gated clock. Clock pins are the registers' internal power at their clock pins (see the estimate below). Macro power includes the locked figure.

Registers on the ungated tree, by unit:

================  ========  =========  ============  =============
Unit                 Clock  Registers  Registers mW  Clock pins mW
================  ========  =========  ============  =============
u_select               clk        139         0.208          0.208
(top level)            clk        113         0.171          0.171
u_pass_ctrl            clk         95         0.147          0.137
u_csr             axil_clk        168         0.128          0.127
u_csr                  clk         65         0.099          0.098
u_compact              clk         33         0.050          0.049
u_compact_buffer       clk         21         0.040          0.030
u_ingest               clk         23         0.034          0.033
u_raw_buffer           clk         15         0.023          0.022
(top level)       axil_clk         17         0.013          0.013
Total                             689         0.913          0.888
================  ========  =========  ============  =============

Power by unit of final15
------------------------

=====================  ===========  ========  ===========  ========  ========  =======
Unit                   Named cells  Named mW  Other cells  Other mW  Total mW  Share %
=====================  ===========  ========  ===========  ========  ========  =======
u_pass_ctrl                   2936     8.805        17254     4.483    13.289     33.5
u_compact_buffer                91     9.978          309     0.049    10.027     25.3
u_raw_buffer                   115     8.473          183     0.006     8.479     21.4
u_solver                      2668     1.981        12833     1.630     3.611      9.1
u_ingest                      1145     0.130         7924     0.102     0.232      0.6
u_csr                          233     0.226          849     0.001     0.227      0.6
u_select                       520     0.209         1273     0.002     0.211      0.5
u_compact                      532     0.091         2628     0.050     0.141      0.4
(clock tree)                   504     3.211            0     0.000     3.211      8.1
(top level)                    130     0.184           68     0.000     0.184      0.5
(several units)                  0     0.000         1730     0.050     0.050      0.1
(ports)                          0     0.000          200     0.004     0.004      0.0
(no load)                        0     0.000          799     0.001     0.001      0.0
(fill, decap and tap)        64071     0.000            0     0.000     0.000      0.0
Total                        72945    33.288        46050     6.379    39.667    100.0
=====================  ===========  ========  ===========  ========  ========  =======

A unit is the first component of the instance name, and macros count with their locked figure. Synthesis and the layout flow leave most logic cells without a hierarchical name. Those cells (Other) are given the unit of the registers, macros and ports that their outputs reach through other such cells, and the ones that reach more than one unit are listed together. Clock tree buffers are kept apart.

Ungated register candidates of final15
--------------------------------------

====  ========================  ========  ====  =============  ============  ===================
Rank  Register                  Clock     Bits  Clock pins mW  Registers mW  D toggles per cycle
====  ========================  ========  ====  =============  ============  ===================
1     u_csr.win_data            clk         32          0.048         0.049               0.0000
2     u_select.info_lo_c_q      clk         16          0.024         0.024               0.0000
3     u_select.info_lo_b_q      clk         16          0.024         0.024               0.0000
4     u_select.info_up_a_q      clk         16          0.024         0.024               0.0000
5     u_select.info_up_b_q      clk         16          0.024         0.024               0.0000
6     u_select.info_up_c_q      clk         16          0.024         0.024               0.0000
7     u_select.info_lo_a_q      clk         16          0.024         0.024               0.0000
8     u_csr.s_axil_rdata        axil_clk    32          0.024         0.024               0.0000
9     u_csr.w_data              axil_clk    27          0.020         0.020               0.0000
10    u_pass_ctrl.points_q      clk         11          0.017         0.017               0.0000
11    u_compact.count_q         clk         11          0.016         0.017               0.0098
12    u_pass_ctrl.skid_u_q      clk         11          0.015         0.015               0.0017
13    u_pass_ctrl.next_index_q  clk         11          0.015         0.020               0.1569
14    u_pass_ctrl.skid_v_q      clk         11          0.015         0.015               0.0017
15    u_csr.core_index          clk         10          0.015         0.015               0.0000
====  ========================  ========  ====  =============  ============  ===================

Registers are grouped by their RTL name (the instance name without bit index and synthesis suffix). The D pin's toggle rate is taken against the register's own clock, so a figure near zero marks a register that holds for most of a frame. The clock-pin power is estimated from the Liberty clock-pin energy, weighted by the state probabilities from the activity file, at an input slew of 20 ps. On the 1821 clocked registers whose other pins never toggle, the sign-off internal power is 1.000 times the estimate (from 0.997 to 1.031).

Comparison
==========

Groups compared
---------------

========================================================  =========  ==========  =============
Group                                                     eco141 mW  final15 mW  Difference mW
========================================================  =========  ==========  =============
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)      2.929       0.000         -2.929
Macro u_compact_buffer.u_bank0.u_macro (fakeram_256x64)       0.000       4.945         +4.945
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)      2.927       0.000         -2.927
Macro u_compact_buffer.u_bank1.u_macro (fakeram_256x64)       0.000       4.948         +4.948
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)      2.925       0.000         -2.925
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)      2.929       0.000         -2.929
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)        4.164       4.164         +0.000
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)          2.221       0.000         -2.221
Macro u_raw_buffer.u_bank0.u_macro (fakeram_256x64)           0.000       4.221         +4.221
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)          2.221       0.000         -2.221
Macro u_raw_buffer.u_bank1.u_macro (fakeram_256x64)           0.000       4.221         +4.221
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)          2.221       0.000         -2.221
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)          2.221       0.000         -2.221
Clock gate cells                                              0.061       0.049         -0.012
Clock tree, axil_clk, ungated                                 0.111       0.106         -0.006
Clock tree, clk, behind gates                                 2.196       2.176         -0.020
Clock tree, clk, ungated                                      0.884       0.930         +0.045
Registers behind clock gates                                  6.623       6.615         -0.008
Registers on the ungated axil_clk tree                        0.139       0.140         +0.002
Registers on the ungated clk tree                             0.725       0.773         +0.048
Hold buffers (hold*)                                          0.039       0.038         -0.001
Repair buffers and inverters                                  0.538       0.682         +0.144
Port buffers                                                  0.012       0.013         +0.001
Combinational cells                                           5.643       5.646         +0.003
Fill, decap and tap cells                                     0.000       0.000         +0.000
Total                                                        41.729      39.667         -2.063
========================================================  =========  ==========  =============

Units compared
--------------

=====================  =========  ==========  =============
Unit                   eco141 mW  final15 mW  Difference mW
=====================  =========  ==========  =============
u_compact                  0.141       0.141         -0.000
u_compact_buffer          11.789      10.027         -1.761
u_csr                      0.222       0.227         +0.006
u_ingest                   0.240       0.232         -0.007
u_pass_ctrl               13.198      13.289         +0.090
u_raw_buffer               8.901       8.479         -0.422
u_select                   0.212       0.211         -0.001
u_solver                   3.621       3.611         -0.010
(clock tree)               3.192       3.211         +0.019
(fill, decap and tap)      0.000       0.000         +0.000
(no load)                  0.001       0.001         +0.000
(ports)                    0.004       0.004         +0.000
(several units)            0.022       0.050         +0.027
(top level)                0.187       0.184         -0.003
=====================  =========  ==========  =============

