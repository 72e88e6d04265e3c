set_units -time ps -capacitance fF

# CLOCKS
# Both clocks shift at 200 MHz with rising edges together.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 53 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# MODE
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN
# The tester gets a fifth of the shift period on each side.
set_input_delay {*}$core_clock -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Shift loads no functional input, but the paths stay timed at the same fifth of the period.
set core_inputs [get_ports {pt_tdata[*] pt_tvalid pt_tlast res_tready rst_n}]
set core_outputs [get_ports {pt_tready res_tdata[*] res_tvalid res_tlast irq}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_rst_n}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$core_clock -max 1000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 1000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max 1000 $axil_inputs
set_input_delay {*}$register_clock -min 0 $axil_inputs
set_output_delay {*}$register_clock -max 1000 $axil_outputs
set_output_delay {*}$register_clock -min 0 $axil_outputs
