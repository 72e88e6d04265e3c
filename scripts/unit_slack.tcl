# ENDPOINT SLACK
# Every endpoint's worst path at one corner, from a sign-off run's database and parasitics, for
# scripts/unit_slack.py. With REPORT_ENDS set, the full path to each of those endpoints instead.
source [file join [file dirname [info script]] signoff_session.tcl]

set delay [expr {$corner eq "FF" ? "min" : "max"}]
if {[info exists ::env(REPORT_ENDS)]} {
  foreach end [split $::env(REPORT_ENDS) " "] {
    puts "REPORT $end"
    set target [get_pins -quiet $end]
    if {[llength $target] == 0} {
      set target [get_ports $end]
    }
    report_checks -to $target -path_delay $delay -format full -digits 1
  }
} else {
  report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1

  # PORT GROUPS
  foreach {name direction pattern} {
    "point stream in" from {pt_tdata[*] pt_tvalid pt_tlast}
    "point stream out" to {pt_tready}
    "result stream in" from {res_tready}
    "result stream out" to {res_tdata[*] res_tvalid res_tlast}
    "interrupt" to {irq}
    "AXI4-Lite in" from {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_rready}
    "AXI4-Lite out" to {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
      s_axil_rresp[*] s_axil_rvalid}
    "core reset" from {rst_n}
    "register reset" from {axil_rst_n}
  } {
    puts "PORTS $name"
    report_checks -$direction [get_ports $pattern] -path_delay $delay -format end -digits 1
  }
}
puts "REPORT END"
