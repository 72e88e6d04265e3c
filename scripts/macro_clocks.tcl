# SRAM CLOCK BRANCHES
# Paths into and out of each SRAM and into its gate's enable, at one corner, for
# scripts/macro_clocks.py to tabulate.
source [file join [file dirname [info script]] signoff_session.tcl]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set macros [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram*"] { get_full_name $cell }]]
foreach macro $macros {
  set gate [regsub {\.u_macro$} $macro .u_clock_gate.u_icg]
  set inputs [get_pins [list $macro/addr_in* $macro/wd_in* $macro/ce_in $macro/we_in]]
  puts "REPORT $macro input"
  report_checks -to $inputs -path_delay $delay -format full -digits 1
  puts "REPORT $macro read"
  report_checks -from [get_pins $macro/clk] -path_delay $delay -format full -digits 1
  puts "REPORT $macro enable"
  report_checks -to [get_pins $gate/ENA] -path_delay $delay -format full -digits 1
}
puts "REPORT END"
