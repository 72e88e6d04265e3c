# PORT PATHS
# The worst path to each named port of a sign-off run at one corner, arc by arc, with the clock paths and
# nets of the ports in REPORT_EXPANDED written out in full.
source [file join [file dirname [info script]] signoff_session.tcl]

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set ports [get_ports $::env(REPORT_PORTS)]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "REFERENCE $key"
}

# EVERY PORT
# This timer knows the field as 'net' and drops 'nets' with a warning.
set fields {slew cap input_pins net fanout}
puts "SECTION ends"
report_checks -to $ports -path_delay $delay -format end -digits 1 -group_path_count 1000 -endpoint_path_count 1
foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
  puts "SECTION port $port"
  report_checks -to [get_ports $port] -path_delay $delay -fields $fields -digits 1
}

# CLOCK PATHS AND NETS
set nets [dict create]
if {[info exists ::env(REPORT_NETS)]} {
  foreach net $::env(REPORT_NETS) {
    dict set nets $net 1
  }
}
if {[info exists ::env(REPORT_EXPANDED)]} {
  foreach port $::env(REPORT_EXPANDED) {
    puts "SECTION expanded $port"
    with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay $delay \
      -format full_clock_expanded -fields $fields -digits 1]
    puts $text
    foreach {line net} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $text] {
      dict set nets $net 1
    }
  }
}
foreach net [lsort -dictionary [dict keys $nets]] {
  puts "SECTION net $net"
  report_net -digits 1 $net
}
puts "SECTION end"
