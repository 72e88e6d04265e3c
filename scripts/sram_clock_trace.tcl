# SRAM CLOCK TRACE
# Each SRAM's clock path against its launching registers, and its slacks, on a sign-off run at one corner.
source [file join [file dirname [info script]] signoff_session.tcl]
source [file join [file dirname [info script]] .. flow sram_clocks.tcl]

set ::sram_trace::view signoff
set margin $::env(HOLD_SLACK_MARGIN)
foreach sram [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram*"] { get_full_name $cell }]] {
  ::sram_trace::report_clocks $sram "" [expr {$corner eq "FF"}] $margin
  ::sram_trace::report_slacks $sram [regsub {\.u_macro$} $sram .u_clock_gate.u_icg] ""
}
puts "SRAM TRACE END"
