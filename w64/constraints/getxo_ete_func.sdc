set_units -time ps -capacitance fF

# CLOCKS
# Release 1.3 runs clk at 1.25 GHz (800 ps) and axil_clk at half that rate, edge-aligned with it. A timing
# session may set CLK_PERIOD_PS to judge the same layout at another speed grade (889 for 1.125 GHz).
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 800
}
set axil_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 53 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# MODE
# In function every scan flop takes its data input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of the 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

# POINT AND RESULT STREAMS
set stream_inputs [get_ports {pt_tdata[*] pt_tvalid pt_tlast res_tready}]
set stream_outputs [get_ports {pt_tready res_tdata[*] res_tvalid res_tlast}]
set_input_delay {*}$core_clock -max 311 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 356 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# INTERRUPT
set_output_delay {*}$core_clock -max 445 [get_ports irq]
set_output_delay {*}$core_clock -min 0 [get_ports irq]

# AXI4-LITE
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register_clock -max 978 $axil_inputs
set_input_delay {*}$register_clock -min 0 $axil_inputs
set_output_delay {*}$register_clock -max 978 $axil_outputs
set_output_delay {*}$register_clock -min 0 $axil_outputs

# RESETS
# Each reset feeds one entry register, so it is given half of its clock period and the rest is left to the
# reset distribution outside the block.
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max [expr {$axil_period / 2}] [get_ports axil_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports axil_rst_n]

# SCAN
# Every chain ends on a core register, so the scan ports count from the core clock and take the stream
# budgets. Their hold checks stay timed in function, because the flops check the scan input whatever
# scan_en holds.
set_input_delay {*}$core_clock -max 311 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 356 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
