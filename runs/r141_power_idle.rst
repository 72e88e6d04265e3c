.. Written by scripts/power_table.py from the sign-off output of runs idle14 and idle141 (idle window).

Power of idle14
===============

Sign-off output build/signoff/idle14 (verdict PARTIAL). The report gives power_mw 23.974 mW at the typical corner on the workload test, of which macro_power_mw is 21.176 mW.

The instance table sums to 3.974 mW, which is Liberty power alone. The locked macro power (20.000 mW over 9 macros) is not in it and is added here, giving 23.974 mW.

Groups of idle14
----------------

========================================================  ======  ===========  ============  ==========  =========  ========  =======
Group                                                      Cells  Internal mW  Switching mW  Leakage mW  Locked mW  Total mW  Share %
========================================================  ======  ===========  ============  ==========  =========  ========  =======
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)       1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)       1        0.008         0.000       0.129      2.000     2.137      8.9
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)       1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)       1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)         1        0.008         0.000       0.129      4.000     4.137     17.3
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Clock gate cells                                              55        0.029         0.001       0.000                0.030      0.1
Clock tree, axil_clk, ungated                                 18        0.056         0.055       0.000                0.111      0.5
Clock tree, clk, behind gates                                342        0.062         0.113       0.000                0.175      0.7
Clock tree, clk, ungated                                     113        0.313         0.569       0.000                0.883      3.7
Registers behind clock gates                                7446        0.380         0.006       0.012                0.398      1.7
Registers on the ungated axil_clk tree                       183        0.136         0.003       0.000                0.139      0.6
Registers on the ungated clk tree                            476        0.722         0.000       0.000                0.723      3.0
Hold buffers (hold*)                                         487        0.076         0.016       0.000                0.092      0.4
Repair buffers and inverters                                2799        0.004         0.024       0.014                0.042      0.2
Port buffers                                                 287        0.024         0.018       0.000                0.043      0.2
Combinational cells                                        42589        0.035         0.046       0.081                0.162      0.7
Fill, decap and tap cells                                  63963        0.000         0.000       0.000                0.000      0.0
Total                                                     118767        1.854         0.852       1.267     20.000    23.974    100.0
========================================================  ======  ===========  ============  ==========  =========  ========  =======

Clock tree cells are the buffers and inverters met when tracing each clock port through the netlist to the gate and register clock pins. Those behind gates toggle only when their gate is open. The clock tree and gate rows add up to the report's clock_power_mw, the register rows to sequential_power_mw, and the buffer and combinational rows to combinational_power_mw. Repair buffers carry the resizer's names (rebuffer, split, wire, max_length, load_slew, max_cap, fanout, clone), and port buffers the names that the flow gives them (input, output, scan_in_buffer).

All 487 cells named hold* are buffers off the clock tree.

Buffers and inverters with a flat name outside the repair prefixes are counted as combinational cells: remap 62, scan_out_buffer 8, spare_g0000_bufx 2, spare_g0000_invx 2, spare_g0001_bufx 2, spare_g0001_invx 2, spare_g0002_bufx 2, spare_g0002_invx 2, spare_g0003_bufx 2, spare_g0003_invx 2, spare_g0004_bufx 2, spare_g0004_invx 2, spare_g0005_bufx 2, spare_g0005_invx 2, spare_g0100_bufx 2, spare_g0100_invx 2, spare_g0101_bufx 2, spare_g0101_invx 2, spare_g0102_bufx 2, spare_g0102_invx 2, spare_g0103_bufx 2, spare_g0103_invx 2, spare_g0200_bufx 2, spare_g0200_invx 2, spare_g0201_bufx 2, spare_g0201_invx 2, spare_g0202_bufx 2, spare_g0202_invx 2, spare_g0203_bufx 2, spare_g0203_invx 2, spare_g0204_bufx 2, spare_g0204_invx 2, spare_g0205_bufx 2, spare_g0205_invx 2, spare_g0300_bufx 2, spare_g0300_invx 2, spare_g0301_bufx 2, spare_g0301_invx 2, spare_g0302_bufx 2, spare_g0302_invx 2, spare_g0303_bufx 2, spare_g0303_invx 2, spare_g0400_bufx 2, spare_g0400_invx 2, spare_g0401_bufx 2, spare_g0401_invx 2, spare_g0402_bufx 2, spare_g0402_invx 2, spare_g0403_bufx 2, spare_g0403_invx 2, spare_g0404_bufx 2, spare_g0404_invx 2, spare_g0405_bufx 2, spare_g0405_invx 2, spare_g0500_bufx 2, spare_g0500_invx 2, spare_g0501_bufx 2, spare_g0501_invx 2, spare_g0502_bufx 2, spare_g0502_invx 2, spare_g0503_bufx 2, spare_g0503_invx 2, spare_g0600_bufx 2, spare_g0600_invx 2, spare_g0601_bufx 2, spare_g0601_invx 2, spare_g0602_bufx 2, spare_g0602_invx 2, spare_g0603_bufx 2, spare_g0603_invx 2, spare_g0604_bufx 2, spare_g0604_invx 2, spare_g0605_bufx 2, spare_g0605_invx 2, spare_g0700_bufx 2, spare_g0700_invx 2, spare_g0701_bufx 2, spare_g0701_invx 2, spare_g0702_bufx 2, spare_g0702_invx 2, spare_g0703_bufx 2, spare_g0703_invx 2, spare_g0704_bufx 2, spare_g0704_invx 2, spare_g0705_bufx 2, spare_g0705_invx 2, spare_g0800_bufx 2, spare_g0800_invx 2, spare_g0801_bufx 2, spare_g0801_invx 2, spare_g0802_bufx 2, spare_g0802_invx 2, spare_g0803_bufx 2, spare_g0803_invx 2, spare_g0804_bufx 2, spare_g0804_invx 2, spare_g0805_bufx 2, spare_g0805_invx 2, spare_g0904_bufx 2, spare_g0904_invx 2, spare_g0905_bufx 2, spare_g0905_invx 2, spare_i0_bufx 2, spare_i0_invx 2, spare_r0_bufx 2, spare_r0_invx 2, spare_r1_bufx 2, spare_r1_invx 2, spare_r2_bufx 2, spare_r2_invx 2, spare_r3_bufx 2, spare_r3_invx 2, spare_s0_bufx 2, spare_s0_invx 2.

Registers by clock gate of idle14
---------------------------------

=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
Gate                                       Clock  Registers  Registers mW  Clock pins mW  Macros  Macros mW  Tree cells  Tree mW  Gate mW  Open %
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
u_compact.u_param_gate                       clk        137         0.007          0.006       0      0.000           6    0.004    0.001     3.1
u_compact.u_pipe_gate                        clk        350         0.017          0.017       0      0.000          13    0.007    0.001     3.1
u_compact_buffer.u_bank0.u_clock_gate        clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_compact_buffer.u_bank1.u_clock_gate        clk          0         0.000          0.000       1      2.137           0    0.000    0.001     0.2
u_compact_buffer.u_bank2.u_clock_gate        clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_compact_buffer.u_bank3.u_clock_gate        clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_ingest.u_beat_gate                         clk         53         0.020          0.002       0      0.000           5    0.002    0.001     3.1
u_ingest.u_sum_gate                          clk       1063         0.066          0.049       0      0.000          39    0.023    0.000     3.1
u_pass_ctrl.g_lane[0].u_lane.u_clock_gate    clk        582         0.028          0.028       0      0.000          26    0.014    0.001     3.1
u_pass_ctrl.g_lane[1].u_lane.u_clock_gate    clk        582         0.029          0.028       0      0.000          20    0.011    0.001     3.1
u_pass_ctrl.g_lane[2].u_lane.u_clock_gate    clk        582         0.029          0.028       0      0.000          23    0.013    0.001     3.1
u_pass_ctrl.g_lane[3].u_lane.u_clock_gate    clk        582         0.029          0.028       0      0.000          20    0.011    0.001     3.1
u_pass_ctrl.g_prefetch[0].u_clock_gate       clk        125         0.006          0.006       0      0.000           5    0.003    0.000     3.1
u_pass_ctrl.g_prefetch[1].u_clock_gate       clk        125         0.006          0.006       0      0.000           6    0.003    0.000     3.1
u_pass_ctrl.g_prefetch[2].u_clock_gate       clk        125         0.006          0.006       0      0.000           6    0.003    0.001     3.1
u_pass_ctrl.g_prefetch[3].u_clock_gate       clk        125         0.006          0.006       0      0.000           5    0.003    0.001     3.1
u_pass_ctrl.u_hyp_sram.u_clock_gate          clk          0         0.000          0.000       1      4.137           0    0.000    0.001     0.2
u_raw_buffer.u_bank0.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_raw_buffer.u_bank1.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_raw_buffer.u_bank2.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_raw_buffer.u_bank3.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_select.u_best_gate                         clk        121         0.006          0.006       0      0.000           6    0.003    0.000     3.1
u_select.u_result_gate                       clk        258         0.012          0.012       0      0.000          10    0.006    0.001     3.1
u_solver.u_frame_gate                        clk        263         0.013          0.013       0      0.000          12    0.006    0.001     3.1
u_solver.u_seq.g_row[0].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.000     3.1
u_solver.u_seq.g_row[1].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           4    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           4    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.u_engine_gate                 clk       1293         0.068          0.062       0      0.000          48    0.029    0.001     3.1
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======

The table lists 55 gates (0 of them behind another gate). Open % is the share of clock edges that the gate passes, from the toggle rate of its gated clock. Clock pins are the registers' internal power at their clock pins (see the estimate below). Macro power includes the locked figure.

Registers on the ungated tree, by unit:

================  ========  =========  ============  =============
Unit                 Clock  Registers  Registers mW  Clock pins mW
================  ========  =========  ============  =============
u_select               clk        139         0.211          0.210
(top level)            clk        113         0.172          0.171
u_pass_ctrl            clk         95         0.145          0.144
u_csr             axil_clk        166         0.126          0.119
u_csr                  clk         63         0.096          0.095
u_compact              clk         33         0.050          0.050
u_ingest               clk         23         0.035          0.035
(top level)       axil_clk         17         0.013          0.013
u_compact_buffer       clk          7         0.011          0.010
u_raw_buffer           clk          3         0.005          0.005
Total                             659         0.862          0.852
================  ========  =========  ============  =============

Power by unit of idle14
-----------------------

=====================  ===========  ========  ===========  ========  ========  =======
Unit                   Named cells  Named mW  Other cells  Other mW  Total mW  Share %
=====================  ===========  ========  ===========  ========  ========  =======
u_compact_buffer                15     8.537          284     0.001     8.538     35.6
u_raw_buffer                    51     8.523          179     0.003     8.526     35.6
u_pass_ctrl                   2936     4.425        17091     0.029     4.454     18.6
u_ingest                      1145     0.122         8018     0.213     0.334      1.4
u_csr                          229     0.222          864     0.028     0.250      1.0
u_select                       520     0.230         1298     0.001     0.231      1.0
u_solver                      2668     0.148        13011     0.041     0.189      0.8
u_compact                      532     0.075         2634     0.005     0.080      0.3
(clock tree)                   473     1.169            0     0.000     1.169      4.9
(top level)                    130     0.184           94     0.000     0.184      0.8
(several units)                  0     0.000         1648     0.013     0.013      0.1
(ports)                          0     0.000          200     0.003     0.003      0.0
(no load)                        0     0.000          784     0.001     0.001      0.0
(fill, decap and tap)        63963     0.000            0     0.000     0.000      0.0
Total                        72662    23.635        46105     0.339    23.974    100.0
=====================  ===========  ========  ===========  ========  ========  =======

A unit is the first component of the instance name, and macros count with their locked figure. Synthesis and the layout flow leave most logic cells without a hierarchical name. Those cells (Other) are given the unit of the registers, macros and ports that their outputs reach through other such cells, and the ones that reach more than one unit are listed together. Clock tree buffers are kept apart.

Ungated register candidates of idle14
-------------------------------------

====  ========================  ========  ====  =============  ============  ===================
Rank  Register                  Clock     Bits  Clock pins mW  Registers mW  D toggles per cycle
====  ========================  ========  ====  =============  ============  ===================
1     u_csr.win_data            clk         32          0.048         0.048               0.0000
2     u_select.info_lo_b_q      clk         16          0.024         0.024               0.0000
3     u_select.info_lo_a_q      clk         16          0.024         0.024               0.0000
4     u_select.info_up_a_q      clk         16          0.024         0.024               0.0000
5     u_select.info_up_b_q      clk         16          0.024         0.024               0.0000
6     u_select.info_lo_c_q      clk         16          0.024         0.024               0.0000
7     u_select.info_up_c_q      clk         16          0.024         0.024               0.0000
8     u_csr.s_axil_rdata        axil_clk    32          0.023         0.024               0.0201
9     u_csr.w_data              axil_clk    27          0.019         0.020               0.0346
10    u_pass_ctrl.skid_u_q      clk         11          0.017         0.017               0.0000
11    u_pass_ctrl.skid_v_q      clk         11          0.017         0.017               0.0000
12    u_pass_ctrl.next_index_q  clk         11          0.017         0.017               0.0000
13    u_pass_ctrl.points_q      clk         11          0.017         0.017               0.0000
14    u_compact.count_q         clk         11          0.017         0.017               0.0000
15    u_pass_ctrl.read_index_q  clk         10          0.015         0.015               0.0000
====  ========================  ========  ====  =============  ============  ===================

Registers are grouped by their RTL name (the instance name without bit index and synthesis suffix). The D pin's toggle rate is taken against the register's own clock, so a figure near zero marks a register that holds for most of a frame. The clock-pin power is estimated from the Liberty clock-pin energy, weighted by the state probabilities from the activity file, at an input slew of 20 ps. On the 6930 clocked registers whose other pins never toggle, the sign-off internal power is 1.000 times the estimate (from 0.993 to 1.028).

Power of idle141
================

Sign-off output build/signoff/idle141 (verdict PARTIAL). The report gives power_mw 23.977 mW at the typical corner on the workload test, of which macro_power_mw is 21.176 mW.

The instance table sums to 3.977 mW, which is Liberty power alone. The locked macro power (20.000 mW over 9 macros) is not in it and is added here, giving 23.977 mW.

Groups of idle141
-----------------

========================================================  ======  ===========  ============  ==========  =========  ========  =======
Group                                                      Cells  Internal mW  Switching mW  Leakage mW  Locked mW  Total mW  Share %
========================================================  ======  ===========  ============  ==========  =========  ========  =======
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)       1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)       1        0.008         0.000       0.129      2.000     2.137      8.9
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)       1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)       1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)         1        0.008         0.000       0.129      4.000     4.137     17.3
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)           1        0.000         0.000       0.129      2.000     2.129      8.9
Clock gate cells                                              55        0.029         0.001       0.000                0.030      0.1
Clock tree, axil_clk, ungated                                 18        0.056         0.055       0.000                0.111      0.5
Clock tree, clk, behind gates                                342        0.062         0.113       0.000                0.175      0.7
Clock tree, clk, ungated                                     113        0.313         0.571       0.000                0.884      3.7
Registers behind clock gates                                7446        0.380         0.006       0.012                0.398      1.7
Registers on the ungated axil_clk tree                       183        0.136         0.003       0.000                0.139      0.6
Registers on the ungated clk tree                            476        0.722         0.000       0.000                0.723      3.0
Hold buffers (hold*)                                         487        0.076         0.016       0.000                0.092      0.4
Repair buffers and inverters                                2799        0.004         0.025       0.014                0.042      0.2
Port buffers                                                 287        0.024         0.018       0.000                0.043      0.2
Combinational cells                                        42589        0.035         0.047       0.081                0.163      0.7
Fill, decap and tap cells                                  63963        0.000         0.000       0.000                0.000      0.0
Total                                                     118767        1.854         0.856       1.267     20.000    23.977    100.0
========================================================  ======  ===========  ============  ==========  =========  ========  =======

Clock tree cells are the buffers and inverters met when tracing each clock port through the netlist to the gate and register clock pins. Those behind gates toggle only when their gate is open. The clock tree and gate rows add up to the report's clock_power_mw, the register rows to sequential_power_mw, and the buffer and combinational rows to combinational_power_mw. Repair buffers carry the resizer's names (rebuffer, split, wire, max_length, load_slew, max_cap, fanout, clone), and port buffers the names that the flow gives them (input, output, scan_in_buffer).

All 487 cells named hold* are buffers off the clock tree.

Buffers and inverters with a flat name outside the repair prefixes are counted as combinational cells: remap 62, scan_out_buffer 8, spare_g0000_bufx 2, spare_g0000_invx 2, spare_g0001_bufx 2, spare_g0001_invx 2, spare_g0002_bufx 2, spare_g0002_invx 2, spare_g0003_bufx 2, spare_g0003_invx 2, spare_g0004_bufx 2, spare_g0004_invx 2, spare_g0005_bufx 2, spare_g0005_invx 2, spare_g0100_bufx 2, spare_g0100_invx 2, spare_g0101_bufx 2, spare_g0101_invx 2, spare_g0102_bufx 2, spare_g0102_invx 2, spare_g0103_bufx 2, spare_g0103_invx 2, spare_g0200_bufx 2, spare_g0200_invx 2, spare_g0201_bufx 2, spare_g0201_invx 2, spare_g0202_bufx 2, spare_g0202_invx 2, spare_g0203_bufx 2, spare_g0203_invx 2, spare_g0204_bufx 2, spare_g0204_invx 2, spare_g0205_bufx 2, spare_g0205_invx 2, spare_g0300_bufx 2, spare_g0300_invx 2, spare_g0301_bufx 2, spare_g0301_invx 2, spare_g0302_bufx 2, spare_g0302_invx 2, spare_g0303_bufx 2, spare_g0303_invx 2, spare_g0400_bufx 2, spare_g0400_invx 2, spare_g0401_bufx 2, spare_g0401_invx 2, spare_g0402_bufx 2, spare_g0402_invx 2, spare_g0403_bufx 2, spare_g0403_invx 2, spare_g0404_bufx 2, spare_g0404_invx 2, spare_g0405_bufx 2, spare_g0405_invx 2, spare_g0500_bufx 2, spare_g0500_invx 2, spare_g0501_bufx 2, spare_g0501_invx 2, spare_g0502_bufx 2, spare_g0502_invx 2, spare_g0503_bufx 2, spare_g0503_invx 2, spare_g0600_bufx 2, spare_g0600_invx 2, spare_g0601_bufx 2, spare_g0601_invx 2, spare_g0602_bufx 2, spare_g0602_invx 2, spare_g0603_bufx 2, spare_g0603_invx 2, spare_g0604_bufx 2, spare_g0604_invx 2, spare_g0605_bufx 2, spare_g0605_invx 2, spare_g0700_bufx 2, spare_g0700_invx 2, spare_g0701_bufx 2, spare_g0701_invx 2, spare_g0702_bufx 2, spare_g0702_invx 2, spare_g0703_bufx 2, spare_g0703_invx 2, spare_g0704_bufx 2, spare_g0704_invx 2, spare_g0705_bufx 2, spare_g0705_invx 2, spare_g0800_bufx 2, spare_g0800_invx 2, spare_g0801_bufx 2, spare_g0801_invx 2, spare_g0802_bufx 2, spare_g0802_invx 2, spare_g0803_bufx 2, spare_g0803_invx 2, spare_g0804_bufx 2, spare_g0804_invx 2, spare_g0805_bufx 2, spare_g0805_invx 2, spare_g0904_bufx 2, spare_g0904_invx 2, spare_g0905_bufx 2, spare_g0905_invx 2, spare_i0_bufx 2, spare_i0_invx 2, spare_r0_bufx 2, spare_r0_invx 2, spare_r1_bufx 2, spare_r1_invx 2, spare_r2_bufx 2, spare_r2_invx 2, spare_r3_bufx 2, spare_r3_invx 2, spare_s0_bufx 2, spare_s0_invx 2.

Registers by clock gate of idle141
----------------------------------

=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
Gate                                       Clock  Registers  Registers mW  Clock pins mW  Macros  Macros mW  Tree cells  Tree mW  Gate mW  Open %
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======
u_compact.u_param_gate                       clk        137         0.007          0.006       0      0.000           6    0.004    0.001     3.1
u_compact.u_pipe_gate                        clk        350         0.017          0.017       0      0.000          13    0.007    0.001     3.1
u_compact_buffer.u_bank0.u_clock_gate        clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_compact_buffer.u_bank1.u_clock_gate        clk          0         0.000          0.000       1      2.137           0    0.000    0.001     0.2
u_compact_buffer.u_bank2.u_clock_gate        clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_compact_buffer.u_bank3.u_clock_gate        clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_ingest.u_beat_gate                         clk         53         0.020          0.002       0      0.000           5    0.002    0.001     3.1
u_ingest.u_sum_gate                          clk       1063         0.066          0.049       0      0.000          39    0.023    0.000     3.1
u_pass_ctrl.g_lane[0].u_lane.u_clock_gate    clk        582         0.028          0.028       0      0.000          26    0.014    0.001     3.1
u_pass_ctrl.g_lane[1].u_lane.u_clock_gate    clk        582         0.029          0.028       0      0.000          20    0.011    0.001     3.1
u_pass_ctrl.g_lane[2].u_lane.u_clock_gate    clk        582         0.029          0.028       0      0.000          23    0.013    0.001     3.1
u_pass_ctrl.g_lane[3].u_lane.u_clock_gate    clk        582         0.029          0.028       0      0.000          20    0.011    0.001     3.1
u_pass_ctrl.g_prefetch[0].u_clock_gate       clk        125         0.006          0.006       0      0.000           5    0.003    0.000     3.1
u_pass_ctrl.g_prefetch[1].u_clock_gate       clk        125         0.006          0.006       0      0.000           6    0.003    0.000     3.1
u_pass_ctrl.g_prefetch[2].u_clock_gate       clk        125         0.006          0.006       0      0.000           6    0.003    0.001     3.1
u_pass_ctrl.g_prefetch[3].u_clock_gate       clk        125         0.006          0.006       0      0.000           5    0.003    0.001     3.1
u_pass_ctrl.u_hyp_sram.u_clock_gate          clk          0         0.000          0.000       1      4.137           0    0.000    0.001     0.2
u_raw_buffer.u_bank0.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_raw_buffer.u_bank1.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_raw_buffer.u_bank2.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_raw_buffer.u_bank3.u_clock_gate            clk          0         0.000          0.000       1      2.129           0    0.000    0.001     0.0
u_select.u_best_gate                         clk        121         0.006          0.006       0      0.000           6    0.003    0.000     3.1
u_select.u_result_gate                       clk        258         0.012          0.012       0      0.000          10    0.006    0.001     3.1
u_solver.u_frame_gate                        clk        263         0.013          0.013       0      0.000          12    0.006    0.001     3.1
u_solver.u_seq.g_row[0].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[0].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.000     3.1
u_solver.u_seq.g_row[1].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[1].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           4    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[2].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           4    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[3].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[0].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[1].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[2].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[3].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[4].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.g_row[4].g_col[5].u_gate      clk         36         0.002          0.002       0      0.000           3    0.001    0.001     3.1
u_solver.u_seq.u_engine_gate                 clk       1293         0.068          0.062       0      0.000          48    0.029    0.001     3.1
=========================================  =====  =========  ============  =============  ======  =========  ==========  =======  =======  ======

The table lists 55 gates (0 of them behind another gate). Open % is the share of clock edges that the gate passes, from the toggle rate of its gated clock. Clock pins are the registers' internal power at their clock pins (see the estimate below). Macro power includes the locked figure.

Registers on the ungated tree, by unit:

================  ========  =========  ============  =============
Unit                 Clock  Registers  Registers mW  Clock pins mW
================  ========  =========  ============  =============
u_select               clk        139         0.211          0.210
(top level)            clk        113         0.172          0.171
u_pass_ctrl            clk         95         0.145          0.144
u_csr             axil_clk        166         0.126          0.119
u_csr                  clk         63         0.096          0.095
u_compact              clk         33         0.050          0.050
u_ingest               clk         23         0.035          0.035
(top level)       axil_clk         17         0.013          0.013
u_compact_buffer       clk          7         0.011          0.010
u_raw_buffer           clk          3         0.005          0.005
Total                             659         0.862          0.852
================  ========  =========  ============  =============

Power by unit of idle141
------------------------

=====================  ===========  ========  ===========  ========  ========  =======
Unit                   Named cells  Named mW  Other cells  Other mW  Total mW  Share %
=====================  ===========  ========  ===========  ========  ========  =======
u_compact_buffer                15     8.537          284     0.001     8.538     35.6
u_raw_buffer                    51     8.523          179     0.003     8.526     35.6
u_pass_ctrl                   2936     4.425        17091     0.029     4.454     18.6
u_ingest                      1145     0.122         8018     0.213     0.334      1.4
u_csr                          229     0.222          864     0.029     0.251      1.0
u_select                       520     0.230         1297     0.001     0.231      1.0
u_solver                      2668     0.148        13011     0.041     0.189      0.8
u_compact                      532     0.075         2634     0.005     0.080      0.3
(clock tree)                   473     1.171            0     0.000     1.171      4.9
(top level)                    130     0.184           99     0.000     0.184      0.8
(several units)                  0     0.000         1673     0.014     0.014      0.1
(ports)                          0     0.000          200     0.004     0.004      0.0
(no load)                        0     0.000          755     0.001     0.001      0.0
(fill, decap and tap)        63963     0.000            0     0.000     0.000      0.0
Total                        72662    23.637        46105     0.341    23.977    100.0
=====================  ===========  ========  ===========  ========  ========  =======

A unit is the first component of the instance name, and macros count with their locked figure. Synthesis and the layout flow leave most logic cells without a hierarchical name. Those cells (Other) are given the unit of the registers, macros and ports that their outputs reach through other such cells, and the ones that reach more than one unit are listed together. Clock tree buffers are kept apart.

Ungated register candidates of idle141
--------------------------------------

====  ========================  ========  ====  =============  ============  ===================
Rank  Register                  Clock     Bits  Clock pins mW  Registers mW  D toggles per cycle
====  ========================  ========  ====  =============  ============  ===================
1     u_csr.win_data            clk         32          0.048         0.048               0.0000
2     u_select.info_lo_b_q      clk         16          0.024         0.024               0.0000
3     u_select.info_lo_a_q      clk         16          0.024         0.024               0.0000
4     u_select.info_up_a_q      clk         16          0.024         0.024               0.0000
5     u_select.info_up_b_q      clk         16          0.024         0.024               0.0000
6     u_select.info_lo_c_q      clk         16          0.024         0.024               0.0000
7     u_select.info_up_c_q      clk         16          0.024         0.024               0.0000
8     u_csr.s_axil_rdata        axil_clk    32          0.023         0.024               0.0203
9     u_csr.w_data              axil_clk    27          0.019         0.020               0.0346
10    u_pass_ctrl.skid_u_q      clk         11          0.017         0.017               0.0000
11    u_pass_ctrl.skid_v_q      clk         11          0.017         0.017               0.0000
12    u_pass_ctrl.next_index_q  clk         11          0.017         0.017               0.0000
13    u_pass_ctrl.points_q      clk         11          0.017         0.017               0.0000
14    u_compact.count_q         clk         11          0.017         0.017               0.0000
15    u_pass_ctrl.read_index_q  clk         10          0.015         0.015               0.0000
====  ========================  ========  ====  =============  ============  ===================

Registers are grouped by their RTL name (the instance name without bit index and synthesis suffix). The D pin's toggle rate is taken against the register's own clock, so a figure near zero marks a register that holds for most of a frame. The clock-pin power is estimated from the Liberty clock-pin energy, weighted by the state probabilities from the activity file, at an input slew of 20 ps. On the 6929 clocked registers whose other pins never toggle, the sign-off internal power is 1.000 times the estimate (from 0.993 to 1.028).

Comparison
==========

Groups compared
---------------

========================================================  =========  ==========  =============
Group                                                     idle14 mW  idle141 mW  Difference mW
========================================================  =========  ==========  =============
Macro u_compact_buffer.u_bank0.u_macro (fakeram7_256x32)      2.129       2.129         +0.000
Macro u_compact_buffer.u_bank1.u_macro (fakeram7_256x32)      2.137       2.137         +0.000
Macro u_compact_buffer.u_bank2.u_macro (fakeram7_256x32)      2.129       2.129         +0.000
Macro u_compact_buffer.u_bank3.u_macro (fakeram7_256x32)      2.129       2.129         +0.000
Macro u_pass_ctrl.u_hyp_sram.u_macro (fakeram_256x128)        4.137       4.137         +0.000
Macro u_raw_buffer.u_bank0.u_macro (fakeram7_256x32)          2.129       2.129         +0.000
Macro u_raw_buffer.u_bank1.u_macro (fakeram7_256x32)          2.129       2.129         +0.000
Macro u_raw_buffer.u_bank2.u_macro (fakeram7_256x32)          2.129       2.129         +0.000
Macro u_raw_buffer.u_bank3.u_macro (fakeram7_256x32)          2.129       2.129         +0.000
Clock gate cells                                              0.030       0.030         +0.000
Clock tree, axil_clk, ungated                                 0.111       0.111         +0.000
Clock tree, clk, behind gates                                 0.175       0.175         +0.000
Clock tree, clk, ungated                                      0.883       0.884         +0.002
Registers behind clock gates                                  0.398       0.398         +0.000
Registers on the ungated axil_clk tree                        0.139       0.139         +0.000
Registers on the ungated clk tree                             0.723       0.723         -0.000
Hold buffers (hold*)                                          0.092       0.092         +0.000
Repair buffers and inverters                                  0.042       0.042         +0.000
Port buffers                                                  0.043       0.043         +0.000
Combinational cells                                           0.162       0.163         +0.001
Fill, decap and tap cells                                     0.000       0.000         +0.000
Total                                                        23.974      23.977         +0.004
========================================================  =========  ==========  =============

Units compared
--------------

=====================  =========  ==========  =============
Unit                   idle14 mW  idle141 mW  Difference mW
=====================  =========  ==========  =============
u_compact                  0.080       0.080         -0.000
u_compact_buffer           8.538       8.538         -0.000
u_csr                      0.250       0.251         +0.001
u_ingest                   0.334       0.334         +0.000
u_pass_ctrl                4.454       4.454         +0.000
u_raw_buffer               8.526       8.526         +0.000
u_select                   0.231       0.231         -0.000
u_solver                   0.189       0.189         +0.000
(clock tree)               1.169       1.171         +0.002
(fill, decap and tap)      0.000       0.000         +0.000
(no load)                  0.001       0.001         +0.000
(ports)                    0.003       0.004         +0.000
(several units)            0.013       0.014         +0.001
(top level)                0.184       0.184         +0.000
=====================  =========  ==========  =============

