source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# CLOCK ARRIVAL
# Fast-corner arrival at each register clock pin, where the shift paths are checked for hold.
# The constraints' helper gives {corner {pin time}} in the router and {clock {pin {corner time}}} in OpenSTA.
proc pin_arrivals {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set found [::clock_arrival::sinks $clock]
  } else {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
      dict for {corner time} $corners { dict set found $corner $pin $time }
    }
  }
  if {![dict size $found]} {
    error "no clock arrivals for $clock"
  }
  set corner [expr {[dict exists $found fast] ? "fast" : [lindex [dict keys $found] 0]}]
  set arrivals {}
  dict for {pin time} [dict get $found $corner] {
    dict set arrivals [string map {\\ ""} [get_full_name [$pin instance]]] $time
  }
  return $arrivals
}

# ORDER BY LEAF
# A shift between two flops on one leaf of the tree needs no hold repair, while one between leaves often
# does, because the leaves arrive up to some 20 ps apart. Each chain therefore takes the flops of a leaf
# together, latest arrival first, and the leaves in a serpentine of their centres.
proc leaf_order {insts arrivals} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
  }
  set order {}
  foreach leaf [serpentine $centres 20] {
    set keyed [lmap inst [dict get $leaves $leaf] {
      set name [string map {\\ ""} [$inst getName]]
      if {![dict exists $arrivals $name]} {
        error "no clock arrival for scan flop $name"
      }
      list [dict get $arrivals $name] $inst
    }]
    lappend order {*}[lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }]
  }
  return $order
}

set flops [scan_flops_by_clock]
set core_flops [leaf_order [dict get $flops core_clock] [pin_arrivals clk]]
set register_flops [leaf_order [dict get $flops register_clock] [pin_arrivals axil_clk]]
set chains [cut_chains $register_flops $core_flops $chain_count]

# RESTITCH
# Each chain starts again from the net that fed its first flop, since placement repair may have replaced
# the input buffer with others.
set first_flops {}
set chain -1
set record [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $record] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain >= 0 && ![dict exists $first_flops $chain] && [regexp {^\s+(\S+)\s} $line -> name]} {
    dict set first_flops $chain $name
  }
}
close $record
set input_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend input_nets [[[$block findInst [dict get $first_flops $chain]] findITerm SI] getNet]
}
set lockup [$block findInst scan_lockup_0]
[$lockup findITerm D] disconnect
foreach inst [concat $register_flops $core_flops] {
  [$inst findITerm SI] disconnect
}
stitch_chains $chains $input_nets $register_flops $lockup \
  [file join [file dirname $::env(SCAN_CHAIN_FILE)] scan_chains_cts.txt]

# Buffers and inverters that repair put on the old scan wires now drive nothing.
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

set leaf_changes 0
foreach chain $chains {
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[[[lindex $chain $index] findITerm CLK] getNet] ne [[[lindex $chain $index-1] findITerm CLK] getNet]} {
      incr leaf_changes
    }
  }
}
utl::info FLW 912 "Ordered the scan chains by leaf and clock arrival: $leaf_changes shifts change leaf,\
  $removed dead buffers removed."
