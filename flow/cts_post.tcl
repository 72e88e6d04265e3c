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

# SRAM CLOCK GATES
# Each SRAM gate is fed by a buffer of its own, a copy of the leaf buffer of the nearest register on its
# old clock, on the same net. The gated branch then runs as deep as a register leaf. The gate's clock pin
# (5.6 fF) stays off the shared tree nets, where four gates on one net made a register leaf 47 ps late.
set index 0
dict for {gate_name entry} $sram_clock_gates {
  lassign $entry sram_name net_name
  set gate [$block findInst $gate_name]
  lassign [[[$block findInst $sram_name] findITerm clk] getAvgXY] found x y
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
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "the leaf net [$best getName] of $sram_name has no buffer to feed its gate beside"
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  lassign [$gate getLocation] gate_x gate_y
  set outward [expr {$gate_x < $x ? -3 : 3}]
  $buffer setLocation [expr {$gate_x + $outward * [$block getDbUnitsPerMicron]}] $gate_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
