set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$::env(REPORT_CORNER)_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(REPORT_DATABASE)
if {$::env(REPORT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
if {$::env(REPORT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# Extracted wires reach the timer through a SPEF file.
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(REPORT_SPEF)
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# SLACK
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -digits 1 -fields {fanout slew cap}
report_checks -path_delay min -digits 1 -fields {fanout slew cap}
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -format end
check_setup -verbose -unconstrained_endpoints
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set area 0
set slvt 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $area $macro_area $core_area [expr {100 * ($area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
