set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
lassign $::env(SRAM_MACROS) bank_macro hypothesis_macro
set bank_height [expr {[[[ord::get_db] findMaster $bank_macro] getHeight] / double($dbu)}]
set hypothesis_width [expr {[[[ord::get_db] findMaster $hypothesis_macro] getWidth] / double($dbu)}]

# Pins stand on every n-th track (M4 and M5 both have a 48 nm pitch) between two coordinates along an
# edge, in the order given.
proc spread_pins {names edge layer first last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch 0.048
  set step [expr {floor(($last - $first) / [llength $names] / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on the $edge edge between $first and $last"
  }
  set position [expr {$first + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
    }
    if {$layer eq "M5"} {
      set size {0.024 0.4}
    } else {
      set size {0.4 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# NORTH
# The front end's order, west to east over the whole edge.
set order_file [file join [file dirname [info script]] north_pin_order.txt]
set channel [open $order_file]
set north [split [string trim [read $channel]] "\n"]
close $channel
spread_pins $north north M5 [expr {$die_left + 2}] [expr {$die_right - 2}]

# WEST
# AXI4-Lite and the interrupt sit below the macro row, whose M4 obstruction would block pins beside it.
set macro_row_bottom [expr {[$core yMax] / double($dbu) - $bank_height - 4.0}]
set west [concat \
  [bus s_axil_awaddr 14] s_axil_awvalid s_axil_awready \
  [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
  [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
  [bus s_axil_araddr 14] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready irq]
spread_pins $west west M4 [expr {$die_bottom + 2}] $macro_row_bottom

# SOUTH
# Clocks in the middle, between the scan ports, and clear of the hypothesis SRAM in the south-east corner.
set south [concat [bus scan_in 8] scan_en rst_n clk axil_clk axil_rst_n [bus scan_out 8]]
set south_right [expr {$die_right - $hypothesis_width - 8.0}]
set south_left [expr {$die_left + 0.25 * ($south_right - $die_left)}]
spread_pins $south south M5 $south_left $south_right
