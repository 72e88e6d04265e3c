global sram_clock_gates
set block [ord::get_db_block]

# The net above a clock net once its buffers and inverters are passed.
proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# INSERTION DELAY
# The tree builder takes no latency target, so clk is checked against one here and axil_clk is padded at its
# port until it arrives with clk. Paths between the two edge-aligned clocks then need little hold repair.
# The target is what the register tree reaches unaided (268 ps in this estimate). A lower one would need
# another tree, and a higher one would only add derated delay to the paths between the clocks.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

set clk_target 270            ;# ps, mean arrival at the slow corner
set clk_tolerance 20

proc pad_clock_root {clock target} {
  set arrival [mean_clock_arrival $clock slow]
  set half_step 10
  set pads 0
  while {$target - $arrival > $half_step} {
    if {$pads == 12} {
      error "$clock arrives at $arrival ps after $pads pad buffers, short of $target ps"
    }
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clock_pad_$clock \
      -net_name clock_pad_$clock
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
      error "the port net of $clock has [llength $loads] loads after padding, not one"
    }
    set pad [[lindex $loads 0] getInst]
    set pad_net [[$pad findITerm Y] getNet]
    $pad_net setSigType CLOCK
    set_dont_touch [list [$pad getName] [$pad_net getName]]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_clock_arrival $clock slow]
    set half_step [expr {($arrival - $previous) / 2}]
    incr pads
  }
  return $pads
}

set clk_arrival [mean_clock_arrival clk slow]
if {$clk_arrival > $clk_target + $clk_tolerance} {
  error "clk arrives at $clk_arrival ps, over its target of $clk_target ps"
}
set clk_pads [pad_clock_root clk $clk_target]
set axil_pads [pad_clock_root axil_clk [mean_clock_arrival clk slow]]
foreach corner {slow fast} {
  puts [format "Mean clock arrival at the %s corner: clk %.1f ps (%d pads), axil_clk %.1f ps (%d pads)" $corner \
    [mean_clock_arrival clk $corner] $clk_pads [mean_clock_arrival axil_clk $corner] $axil_pads]
}

# SRAM CLOCK BRANCHES
# Each SRAM gate is fed by a buffer of its own, a copy of the leaf buffer of the nearest register on its
# old clock. The macro's hold requirement is a flat 50 ps in its only, typical, view, and it applies in full
# at the fast corner. A gate fed from a register leaf clocked its SRAM 24 to 32 ps after the registers that
# launch into it, and hold repair then put 1,190 buffers on the SRAM inputs. Each branch is therefore
# tapped from the lowest tree net from which the SRAM clock arrives, at the fast corner, no later than the
# mean of its launch registers. The buffer stands beside the tap's driver and carries the wire to its gate,
# so the tree net sees one buffer input. A tap is taken only if setup into the SRAM inputs keeps 30 ps and
# the gate's enable keeps its setup at the slow corner, else the branch steps one net down.
set sram_setup_margin 30      ;# ps, slow corner, before hold repair

source $::env(FLOW_DIR)/sram_clocks.tcl

# Arrival of each clock pin at both corners: {corner {pin time}}.
proc clock_arrivals {} {
  set arrivals {}
  foreach clock {clk axil_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        dict set arrivals $corner [string map {\\ ""} [get_full_name $pin]] $time
      }
    }
  }
  return $arrivals
}

proc worst_setup {pins} {
  set paths [find_timing_paths -to $pins -path_delay max -corner slow]
  if {![llength $paths]} {
    error "no timed path ends at [get_full_name [lindex $pins 0]]"
  }
  return [get_property [lindex $paths 0] slack]
}

# CANDIDATE TAPS
# From the nearest register leaf up through the tree's buffers to the clock's root net.
set branches {}
set index 0
dict for {gate_name entry} $sram_clock_gates {
  lassign $entry sram_name net_name
  set gate [$block findInst $gate_name]
  set sram [$block findInst $sram_name]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {[[tree_root $leaf] getName] ne $net_name} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for the clock of $sram_name"
  }
  set leaf_buffer [driver_of $best]
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "the leaf net [$best getName] of $sram_name has no buffer to feed its gate beside"
  }
  set taps {}
  set net [[$leaf_buffer findITerm A] getNet]
  while {1} {
    lappend taps $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set launch [launch_registers $sram]
  if {![llength $launch]} {
    error "no register launches into $sram_name"
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set branch_net [odb::dbNet_create $block sram_clock_$index]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  [$gate findITerm CLK] connect $branch_net
  $buffer setPlacementStatus PLACED
  dict set branches $sram_name [dict create buffer $buffer gate $gate taps $taps launch $launch level 0 settled 0]
  incr index
}

proc tap {branch level} {
  set buffer [dict get $branch buffer]
  set net [lindex [dict get $branch taps] $level]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $buffer setLocation [expr {$x + [[ord::get_db_block] getDbUnitsPerMicron]}] $y
}

# SCHEDULE
# A level that names an allowance leads each macro for hold (flow/sram_clock_lead.tcl). Otherwise all branches
# step up together, one net a round, and each settles at the first net that is early enough.
if {[info exists ::env(SRAM_HOLD_ALLOWANCE)]} {
  source $::env(FLOW_DIR)/sram_clock_lead.tcl
} else {
  set rounds 0
  while {1} {
    dict for {sram_name branch} $branches {
      if {![dict get $branch settled]} {
        tap $branch [dict get $branch level]
      }
    }
    global_connect
    estimate_parasitics -placement
    set arrivals [clock_arrivals]
    set open 0
    dict for {sram_name branch} $branches {
      if {[dict get $branch settled]} {
        continue
      }
      set total 0.0
      foreach name [dict get $branch launch] {
        set total [expr {$total + [dict get $arrivals fast [clock_pin_name $name]]}]
      }
      set launch_mean [expr {$total / [llength [dict get $branch launch]]}]
      set sram_arrival [dict get $arrivals fast "$sram_name/clk"]
      set level [dict get $branch level]
      puts [format "SRAM schedule round %d: %s tap %d, fast corner %.1f ps against launch %.1f ps" $rounds $sram_name \
        $level $sram_arrival $launch_mean]
      if {$sram_arrival <= $launch_mean || $level == [llength [dict get $branch taps]] - 1} {
        dict set branches $sram_name settled 1
        dict set branches $sram_name fast [list $sram_arrival $launch_mean]
      } else {
        dict set branches $sram_name level [expr {$level + 1}]
        incr open
      }
    }
    incr rounds
    if {!$open} {
      break
    }
  }

  # SETUP AT THE SLOW CORNER
  set changed 1
  while {$changed} {
    set changed 0
    dict for {sram_name branch} $branches {
      set level [dict get $branch level]
      set gate_name [[dict get $branch gate] getName]
      set inputs [lsearch -all -inline -not -glob [lmap pin [get_pins -filter "direction == input" \
        "[string map {\\ ""} $sram_name]/*"] { get_full_name $pin }] */clk]
      set data_slack [worst_setup [get_pins $inputs]]
      set enable_slack [worst_setup [get_pins [string map {\\ ""} $gate_name]/ENA]]
      dict set branches $sram_name slow [list $data_slack $enable_slack]
      puts [format "SRAM schedule setup: %s tap %d, slow-corner setup %.1f ps at the inputs and %.1f ps at the gate" \
        $sram_name $level $data_slack $enable_slack]
      if {$level > 0 && ($data_slack < $sram_setup_margin || $enable_slack < 0)} {
        dict set branches $sram_name level [expr {$level - 1}]
        tap $branch [expr {$level - 1}]
        set changed 1
      }
    }
    if {$changed} {
      estimate_parasitics -placement
    }
  }
}
set arrivals [clock_arrivals]
dict for {sram_name branch} $branches {
  set total 0.0
  foreach name [dict get $branch launch] {
    set total [expr {$total + [dict get $arrivals fast [clock_pin_name $name]]}]
  }
  set launch_mean [expr {$total / [llength [dict get $branch launch]]}]
  set sram_arrival [dict get $arrivals fast "$sram_name/clk"]
  lassign [dict get $branch slow] data_slack enable_slack
  puts [format "SRAM branch %s: tap %d nets above its register leaf (%s), fast corner %.1f ps against launch\
    %.1f ps, slow-corner setup %.1f ps at the inputs and %.1f ps at the gate" $sram_name \
    [dict get $branch level] [[lindex [dict get $branch taps] [dict get $branch level]] getName] $sram_arrival \
    $launch_mean $data_slack $enable_slack]
}
global_connect

# SCHEDULE TRACE
set ::sram_trace::view schedule
dict for {sram_name branch} $branches {
  foreach corner {fast slow} {
    ::sram_trace::report_clocks $sram_name $corner [expr {$corner eq "fast"}] $::env(HOLD_SLACK_MARGIN)
    ::sram_trace::report_slacks $sram_name [[dict get $branch gate] getName] $corner
  }
}

# SCAN ORDER
# The chains were stitched by location before the tree existed. Now that each flop's leaf and arrival are
# known, they are ordered again so that few shift paths need hold buffers.
source $::env(FLOW_DIR)/scan_order.tcl

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which stands only now, so the constraints are read again.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(SRAM_HOLD_ALLOWANCE)]} {
  set branches [sram_lead_setup_after_repair $branches $sram_setup_margin]
}
set ::sram_trace::view hold_repair
dict for {sram_name branch} $branches {
  ::sram_trace::report_slacks $sram_name [[dict get $branch gate] getName] fast
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
